// ==========================================================================
// di_pointers.sv : ring pointers shared by the three deinterleavers
// ==========================================================================

module di_pointers (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]     in_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]      cfg_mode,

  input  logic [2:0]      request,
  input  logic [2:0][6:0] read_class,
  output logic [2:0][6:0] read_pointer,
  output logic [8:0]      count
);

  localparam int Classes = 96;

  // Tag fields
  logic tag_last;
  logic tag_emit;
  logic tag_data;

  assign tag_last = in_tag[15];
  assign tag_emit = in_tag[13];
  assign tag_data = ~in_tag[12];

  // Symbol boundaries
  // Any emitted data carrier counts, whatever its segment, so the one count and
  // array serve all three segments.
  logic symbol_emitted;
  logic end_seen;
  logic end_emitted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_emitted <= 1'b0;
      end_seen       <= 1'b0;
      end_emitted    <= 1'b0;
    end else begin
      end_seen    <= in_valid & tag_last;
      end_emitted <= symbol_emitted | (in_valid & tag_data & tag_emit);
      if (in_valid & tag_last) begin
        symbol_emitted <= 1'b0;
      end else if (in_valid & tag_data & tag_emit) begin
        symbol_emitted <= 1'b1;
      end
    end
  end

  // Emitted symbol count
  // c saturates at 384 and above, beyond every fill span (at most 380), while its two
  // low bits keep counting for the quarter
  logic count_carry;
  logic pointer_step;

  assign count_carry = (count[1:0] == 2'd3) & (count[8:7] != 2'b11);

  always_comb begin
    case (cfg_mode)
      2'd3:    pointer_step = 1'b1;
      2'd2:    pointer_step = count[0];
      default: pointer_step = (count[1:0] == 2'd3);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 9'd0;
    end else if (end_seen) begin
      if (end_emitted) begin
        count[1:0] <= count[1:0] + 2'd1;
        count[8:2] <= count[8:2] + {6'd0, count_carry};
      end else begin
        count <= 9'd0;
      end
    end
  end

  // Ring pointer walk
  // The pointers step one class a cycle after the symbol's last carrier, in two
  // stages: a class's pointer is read in one cycle and its stepped value written in
  // the next, so that the read multiplexer and the write fan-out to the entries lie
  // on separate register-to-register paths. The next delayed symbol starts at least
  // 240 cycles later, so the walk of 96 cycles (95 reads, the last write one cycle
  // behind) ends first.
  logic       walk_busy;
  logic [6:0] walk_class;
  logic [6:0] walk_limit;
  logic       clear_all;

  assign clear_all = end_seen & ~end_emitted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_busy  <= 1'b0;
      walk_class <= 7'd0;
      walk_limit <= 7'd0;
    end else if (end_seen & end_emitted & pointer_step) begin
      walk_busy  <= 1'b1;
      walk_class <= 7'd0;
      walk_limit <= 7'd94;
    end else if (walk_busy) begin
      walk_busy  <= (walk_class != 7'd94);
      walk_class <= walk_class + 7'd1;
      walk_limit <= walk_limit - 7'd1;
    end
  end

  // Read ports
  // Every port reads the walk's class while the walk runs, as each deinterleaver's own
  // port did, so a carrier that broke the walk rule would still see the same pointer
  logic [6:0] pointer [Classes];
  logic [6:0] port_class [3];

  for (genvar s = 0; s < 3; s++) begin : g_port
    assign port_class[s]   = walk_busy ? walk_class : read_class[s];
    assign read_pointer[s] = pointer[port_class[s]];
  end

  // Walk write stage: the class read in the previous cycle, its pointer and its limit
  logic       walk_write;
  logic [6:0] write_class;
  logic [6:0] write_limit;
  logic [6:0] walk_pointer;
  logic [6:0] walk_next;
  logic [6:0] write_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_write   <= 1'b0;
      write_class  <= 7'd0;
      write_limit  <= 7'd0;
      walk_pointer <= 7'd0;
    end else begin
      walk_write <= walk_busy;
      if (walk_busy) begin
        write_class  <= walk_class;
        write_limit  <= walk_limit;
        walk_pointer <= read_pointer[0];
      end
    end
  end

  assign walk_next     = (walk_pointer == write_limit) ? 7'd0 : walk_pointer + 7'd1;
  assign write_pointer = clear_all ? 7'd0 : walk_next;

  // Each entry is as wide as its ring needs. Classes 94 and 95 keep no pointer, because
  // the ring of class 94 is one word and class 95 bypasses the banks.
  for (genvar k = 0; k < Classes; k++) begin : g_pointer
    if (k < 94) begin : g_entry
      localparam int Width = $clog2(95 - k);

      logic             entry_clk;
      logic [Width-1:0] entry;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (clear_all | (walk_write & (write_class == 7'(k)))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= write_pointer[Width-1:0];
        end
      end

      assign pointer[k] = 7'(entry);
    end else begin : g_fixed
      assign pointer[k] = 7'd0;
    end
  end

  // Pointer walk must not overlap a carrier or the next symbol end
  walk_clear : assert property (@(posedge clk) disable iff (!rst_n)
                               !((walk_busy || walk_write) && ((|request) || end_seen)))
    else $error("di_pointers: carrier or symbol end during pointer walk");

endmodule

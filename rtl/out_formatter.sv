// ==========================================================================
// out_formatter.sv : AC/TMCC head buffer and output carrier queue
// ==========================================================================

module out_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [5:0]  in_i,
  input  logic [5:0]  in_q,
  input  logic [3:0]  in_csi,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] in_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  cfg_mode,
  input  logic        cfg_three,

  input  logic        di_valid,
  input  logic [15:0] di_data,

  output logic        of_valid,
  output logic [15:0] of_data,
  output logic        of_start,
  input  logic        of_take
);

  localparam int HeadEntries = 36;
  localparam int QueueDepth  = 4;

  // The deinterleaved carrier leaves eq_core 8 cycles before it reaches di_data. The head
  // marker is delayed 12 cycles, so the symbol's last data carrier is queued ahead of it
  // even after an arbitration wait of up to 3 cycles.
  localparam int MarkerDelay = 12;

  // AC/TMCC buffer
  // Entries arrive in head index order, so the buffer is a shift register on one gated
  // clock. A write enters at entry 0, and the head is sent from entry L-1 while the
  // buffer shifts on each take. Older entries of an aborted or early symbol are pushed
  // beyond entry L-1 and never sent.
  logic        head_write;
  logic [5:0]  head_write_index;
  logic        head_shift;
  logic        head_clk;
  logic [15:0] head_buffer [HeadEntries];
  logic        head_active;
  logic [5:0]  head_last;
  logic [15:0] head_out;

  assign head_write       = in_valid & in_tag[12];
  assign head_write_index = in_tag[5:0];
  assign head_shift       = head_write | (head_active & of_take);

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_shift),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < HeadEntries; k++) begin
        head_buffer[k] <= 16'd0;
      end
    end else begin
      head_buffer[0] <= {in_i, in_q, in_csi};
      for (int k = 1; k < HeadEntries; k++) begin
        head_buffer[k] <= head_buffer[k-1];
      end
    end
  end

  // Send tap at entry L-1
  always_comb begin
    case (head_last)
      6'd2:    head_out = head_buffer[2];
      6'd5:    head_out = head_buffer[5];
      6'd8:    head_out = head_buffer[8];
      6'd11:   head_out = head_buffer[11];
      6'd17:   head_out = head_buffer[17];
      default: head_out = head_buffer[35];
    endcase
  end

  // Head length, 3 x 2^(mode-1) x G
  logic [5:0] head_length;

  always_comb begin
    case (cfg_mode)
      2'd3:    head_length = cfg_three ? 6'd36 : 6'd12;
      2'd2:    head_length = cfg_three ? 6'd18 : 6'd6;
      default: head_length = cfg_three ? 6'd9  : 6'd3;
    endcase
  end

  // Head marker delay
  logic                   trigger;
  logic [MarkerDelay-1:0] marker_line;
  logic [5:0]             marker_length;
  logic                   marker_pending;
  logic                   marker_push;

  assign trigger     = in_valid & in_tag[15] & in_tag[14];
  assign marker_push = marker_pending & ~di_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_line    <= '0;
      marker_length  <= 6'd0;
      marker_pending <= 1'b0;
    end else begin
      marker_line <= {marker_line[MarkerDelay-2:0], trigger};
      if (trigger) begin
        marker_length <= head_length;
      end
      if (marker_line[MarkerDelay-1]) begin
        marker_pending <= 1'b1;
      end else if (marker_push) begin
        marker_pending <= 1'b0;
      end
    end
  end

  // Output queue
  // An entry is a data carrier or a head marker that holds the head length
  logic                  queue_push;
  logic                  queue_pop;
  logic [16:0]           queue_in;
  logic [16:0]           queue_entry [QueueDepth];
  logic [1:0]            write_slot;
  logic [1:0]            read_slot;
  logic [2:0]            queue_count;
  logic [16:0]           queue_head;
  logic                  queue_ready;

  assign queue_push  = di_valid | marker_push;
  assign queue_in    = di_valid ? {1'b0, di_data} : {1'b1, 10'd0, marker_length};
  assign queue_head  = queue_entry[read_slot];
  assign queue_ready = (queue_count != 3'd0);

  for (genvar k = 0; k < QueueDepth; k++) begin : g_queue
    logic        entry_clk;
    logic [16:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push & (write_slot == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 17'd0;
      end else begin
        entry <= queue_in;
      end
    end

    assign queue_entry[k] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot  <= 2'd0;
      read_slot   <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        write_slot <= write_slot + 2'd1;
      end
      if (queue_pop) begin
        read_slot <= read_slot + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  // Output select
  logic [5:0] head_index;

  assign queue_pop = ~head_active & queue_ready & (queue_head[16] | of_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_active <= 1'b0;
      head_index  <= 6'd0;
      head_last   <= 6'd0;
    end else if (head_active) begin
      if (of_take) begin
        head_index  <= head_index + 6'd1;
        head_active <= (head_index != head_last);
      end
    end else if (queue_ready & queue_head[16]) begin
      head_active <= 1'b1;
      head_index  <= 6'd0;
      head_last   <= queue_head[5:0] - 6'd1;
    end
  end

  always_comb begin
    if (head_active) begin
      of_valid = 1'b1;
      of_data  = head_out;
      of_start = (head_index == 6'd0);
    end else begin
      of_valid = queue_ready & ~queue_head[16];
      of_data  = queue_head[15:0];
      of_start = 1'b0;
    end
  end

  // Queue and buffer hazards
  queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(queue_push && !queue_pop && queue_count == 3'(QueueDepth)))
    else $error("out_formatter: output queue overflow");

  // The queue is sized one entry above the worst case of two data carriers and a marker
  queue_bound : assert property (@(posedge clk) disable iff (!rst_n) queue_count <= 3'd3)
    else $error("out_formatter: output queue above its worst case of 3 entries");

  head_stable : assert property (@(posedge clk) disable iff (!rst_n) !(head_write && head_active))
    else $error("out_formatter: AC/TMCC buffer written while its head is sent");

  head_range : assert property (@(posedge clk) disable iff (!rst_n)
    !(head_write && head_write_index >= 6'(HeadEntries)))
    else $error("out_formatter: head index out of range");

  // Write order
  // The shift register sends the last L writes as head entries 0 to L-1, which holds
  // only if a symbol writes indices 0, 1, 2 and so on and the head starts right after
  // index L-1. Only the assertions read these registers.
  logic       order_seen;
  logic [5:0] order_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_seen  <= 1'b0;
      order_index <= 6'd0;
    end else if (head_write) begin
      order_seen  <= 1'b1;
      order_index <= head_write_index;
    end
  end

  head_order : assert property (@(posedge clk) disable iff (!rst_n)
    !(head_write && head_write_index != 6'd0 && !(order_seen && head_write_index == order_index + 6'd1)))
    else $error("out_formatter: head write out of index order");

  head_complete : assert property (@(posedge clk) disable iff (!rst_n)
    !(!head_active && queue_ready && queue_head[16] && !(order_seen && order_index == queue_head[5:0] - 6'd1)))
    else $error("out_formatter: head sent without its last entry written just before");

endmodule

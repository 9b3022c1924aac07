// ==========================================================================
// time_deint.sv : time deinterleaver address generation for one segment
// ==========================================================================

module time_deint #(
  parameter int SEGMENT = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [5:0]  in_i,
  input  logic [5:0]  in_q,
  input  logic [3:0]  in_csi,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] in_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  cfg_mode,
  input  logic        cfg_interleave,

  output logic        req_valid,
  output logic        req_bypass,
  output logic        req_erase,
  output logic [2:0]  req_bank,
  output logic [10:0] req_row,
  output logic [1:0]  req_quarter,
  output logic [15:0] req_data,

  output logic        dr3_request,

  // Shared ring pointers and symbol count
  output logic [6:0]  pointer_class,
  input  logic [6:0]  pointer_value,
  input  logic [8:0]  count
);

  localparam int Classes = 96;

  // Tag fields
  logic       tag_emit;
  logic       tag_data;
  logic [1:0] tag_origin;
  logic [8:0] tag_index;
  logic       take;

  assign tag_emit   = in_tag[13];
  assign tag_data   = ~in_tag[12];
  assign tag_origin = in_tag[11:10];
  assign tag_index  = in_tag[8:0];
  assign take       = in_valid & tag_data & tag_emit & (tag_origin == 2'(SEGMENT));

  // Class and sub-index
  // m = (5 i) mod 96 is formed as 32 ((5 i div 32) mod 3) + (5 i mod 32), and q = i div 96
  logic [10:0] index_times5;
  logic [3:0]  digit_sum;
  logic [1:0]  high_mod3;
  logic [6:0]  index_class;
  logic [1:0]  index_sub;

  assign index_times5 = {2'b00, tag_index} + {tag_index, 2'b00};
  assign digit_sum    = {2'b00, index_times5[6:5]} + {2'b00, index_times5[8:7]} + {2'b00, index_times5[10:9]};

  always_comb begin
    case (digit_sum)
      4'd1, 4'd4, 4'd7: high_mod3 = 2'd1;
      4'd2, 4'd5, 4'd8: high_mod3 = 2'd2;
      default:          high_mod3 = 2'd0;
    endcase
  end

  assign index_class = {high_mod3, index_times5[4:0]};

  always_comb begin
    if (tag_index[8:5] >= 4'd9) begin
      index_sub = 2'd3;
    end else if (tag_index[8:5] >= 4'd6) begin
      index_sub = 2'd2;
    end else if (tag_index[8:5] >= 4'd3) begin
      index_sub = 2'd1;
    end else begin
      index_sub = 2'd0;
    end
  end

  // Request stage (E12)
  logic        a_valid;
  logic [6:0]  a_class;
  logic [1:0]  a_sub;
  logic [15:0] a_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_class <= 7'd0;
      a_sub   <= 2'd0;
      a_data  <= 16'd0;
    end else begin
      a_valid <= take;
      if (take) begin
        a_class <= index_class;
        a_sub   <= index_sub;
        a_data  <= {in_i, in_q, in_csi};
      end
    end
  end

  assign dr3_request = a_valid;

  // Pointer of the request's class, read from the shared array
  assign pointer_class = a_class;

  // Ring base per class within this segment's region
  logic [13:0] ring_base [Classes];

  for (genvar k = 0; k < Classes; k++) begin : g_base
    assign ring_base[k] = 14'(4560 * SEGMENT + 95 * k - (k * (k - 1)) / 2);
  end

  // Quarter, fill and bypass
  logic [6:0] span;
  logic [8:0] fill_span;
  logic [1:0] quarter;
  logic       bypass;

  assign span = 7'd95 - a_class;

  always_comb begin
    case (cfg_mode)
      2'd3: begin
        fill_span = {2'b00, span};
        quarter   = a_sub;
      end
      2'd2: begin
        fill_span = {1'b0, span, 1'b0};
        quarter   = {count[0], a_sub[0]};
      end
      default: begin
        fill_span = {span, 2'b00};
        quarter   = count[1:0];
      end
    endcase
  end

  assign bypass = ~cfg_interleave | (a_class == 7'd95);

  // Address stage (E13)
  logic        b_valid;
  logic        b_bypass;
  logic        b_erase;
  logic [6:0]  b_pointer;
  logic [13:0] b_base;
  logic [1:0]  b_quarter;
  logic [15:0] b_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid   <= 1'b0;
      b_bypass  <= 1'b0;
      b_erase   <= 1'b0;
      b_pointer <= 7'd0;
      b_base    <= 14'd0;
      b_quarter <= 2'd0;
      b_data    <= 16'd0;
    end else begin
      b_valid <= a_valid;
      if (a_valid) begin
        b_bypass  <= bypass;
        b_erase   <= ~bypass & (count < fill_span);
        b_pointer <= pointer_value;
        b_base    <= ring_base[a_class];
        b_quarter <= quarter;
        b_data    <= a_data;
      end
    end
  end

  // Request to the arbiter
  logic [13:0] word;

  assign word        = b_base + {7'd0, b_pointer};
  assign req_valid   = b_valid;
  assign req_bypass  = b_bypass;
  assign req_erase   = b_erase;
  assign req_bank    = word[13:11];
  assign req_row     = word[10:0];
  assign req_quarter = b_quarter;
  assign req_data    = b_data;

endmodule

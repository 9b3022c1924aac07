// ==========================================================================
// equalizer_checked.sv : equalizer with a wrong invariant, must fail
// ==========================================================================

module equalizer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               carrier_valid,
  input  logic signed [11:0] carrier_i,
  input  logic signed [11:0] carrier_q,
  input  logic        [15:0] carrier_tag,
  input  logic signed [11:0] h,
  output logic               result_valid,
  output logic signed [5:0]  result_i,
  output logic signed [5:0]  result_q,
  output logic        [3:0]  result_csi,
  output logic        [15:0] result_tag
);

  // Stage registers are named by the edge that loads them, except the scale
  // registers shared by I and Q. The carrier is registered at E2, beside H_i,
  // and H_q follows one cycle later.
  logic        [10:3] valid;
  logic        [15:0] tag [10:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      for (int stage = 3; stage <= 10; stage++) begin
        tag[stage] <= '0;
      end
    end else begin
      valid    <= {valid[9:3], carrier_valid};
      tag[3]   <= carrier_tag;
      for (int stage = 4; stage <= 10; stage++) begin
        tag[stage] <= tag[stage - 1];
      end
    end
  end

  // ------------------------------------------------------------------------
  // E3, E4: Y conj(H) and |H|^2
  // ------------------------------------------------------------------------

  // Carriers are at least two cycles apart, so the three multipliers take
  // the H_i terms in the first cycle and the H_q terms in the second.
  logic               second;
  logic signed [11:0] operand_a;
  logic signed [11:0] operand_b;
  logic signed [23:0] product_a;
  logic signed [23:0] product_b;
  logic signed [23:0] product_h;
  logic signed [11:0] carrier_i_e3;
  logic signed [11:0] carrier_q_e3;
  logic signed [23:0] first_a_e3;
  logic signed [23:0] first_b_e3;
  logic signed [23:0] first_h_e3;
  logic signed [24:0] z_i_e4;
  logic signed [24:0] z_q_e4;
  logic        [23:0] power_e4;

  assign second    = valid[3];
  assign operand_a = second ? carrier_q_e3 : carrier_i;
  assign operand_b = second ? carrier_i_e3 : carrier_q;
  assign product_a = operand_a * h;
  assign product_b = operand_b * h;
  assign product_h = h * h;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_i_e3 <= '0;
      carrier_q_e3 <= '0;
      first_a_e3   <= '0;
      first_b_e3   <= '0;
      first_h_e3   <= '0;
      z_i_e4       <= '0;
      z_q_e4       <= '0;
      power_e4     <= '0;
    end else begin
      carrier_i_e3 <= carrier_i;
      carrier_q_e3 <= carrier_q;
      first_a_e3   <= product_a;
      first_b_e3   <= product_b;
      first_h_e3   <= product_h;
      z_i_e4       <= 25'(first_a_e3) + 25'(product_a);
      z_q_e4       <= 25'(first_b_e3) - 25'(product_b);
      power_e4     <= 24'(first_h_e3) + 24'(product_h);
    end
  end

  // ------------------------------------------------------------------------
  // E5: normalize and seed
  // ------------------------------------------------------------------------

  // round(65536 / (1 + (index + 0.5) / 64)) in integers
  function automatic logic [15:0] seed_value(int index);
    int denominator;
    denominator = 129 + 2 * index;
    seed_value  = 16'((2 * 65536 * 128 + denominator) / (2 * denominator));
  endfunction

  logic        [15:0] seed_table [64];
  logic        [4:0]  exponent;
  logic        [15:0] mantissa;
  logic               zero_e5;
  logic        [4:0]  exponent_e5;
  logic        [15:0] mantissa_e5;
  logic        [15:0] seed_e5;
  logic signed [24:0] z_i_e5;
  logic signed [24:0] z_q_e5;

  for (genvar index = 0; index < 64; index++) begin : g_seed
    assign seed_table[index] = seed_value(index);
  end

  always_comb begin
    exponent = '0;
    for (int position = 0; position < 24; position++) begin
      if (power_e4[position]) begin
        exponent = 5'(position);
      end
    end
  end

  assign mantissa = 16'((power_e4 << (5'd23 - exponent)) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_e5     <= 1'b0;
      exponent_e5 <= '0;
      mantissa_e5 <= '0;
      seed_e5     <= '0;
      z_i_e5      <= '0;
      z_q_e5      <= '0;
    end else begin
      zero_e5     <= power_e4 == '0;
      exponent_e5 <= exponent;
      mantissa_e5 <= mantissa;
      seed_e5     <= seed_table[mantissa[14:9]];
      z_i_e5      <= z_i_e4;
      z_q_e5      <= z_q_e4;
    end
  end

  // ------------------------------------------------------------------------
  // E6, E7: Newton-Raphson step
  // ------------------------------------------------------------------------

  logic        [16:0] estimate;
  logic        [16:0] correction;
  logic        [15:0] refined;
  logic               zero_e6;
  logic        [4:0]  exponent_e6;
  logic        [15:0] seed_e6;
  logic        [16:0] correction_e6;
  logic signed [24:0] z_i_e6;
  logic signed [24:0] z_q_e6;
  logic               zero_e7;
  logic        [4:0]  exponent_e7;
  logic        [15:0] reciprocal_e7;
  logic signed [24:0] z_i_e7;
  logic signed [24:0] z_q_e7;

  // The product of seed and mantissa lies within 0.5% of 2^31, so the
  // correction and the refined reciprocal keep 17 and 16 bits.
  assign estimate   = 17'((32'(mantissa_e5) * 32'(seed_e5)) >> 15);
  assign correction = 17'(18'd131072 - {1'b0, estimate});
  assign refined    = 16'((33'(seed_e6) * 33'(correction_e6)) >> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_e6       <= 1'b0;
      exponent_e6   <= '0;
      seed_e6       <= '0;
      correction_e6 <= '0;
      z_i_e6        <= '0;
      z_q_e6        <= '0;
      zero_e7       <= 1'b0;
      exponent_e7   <= '0;
      reciprocal_e7 <= '0;
      z_i_e7        <= '0;
      z_q_e7        <= '0;
    end else begin
      zero_e6       <= zero_e5;
      exponent_e6   <= exponent_e5;
      seed_e6       <= seed_e5;
      correction_e6 <= correction;
      z_i_e6        <= z_i_e5;
      z_q_e6        <= z_q_e5;
      zero_e7       <= zero_e6;
      exponent_e7   <= exponent_e6;
      reciprocal_e7 <= refined;
      z_i_e7        <= z_i_e6;
      z_q_e7        <= z_q_e6;
    end
  end

  // ------------------------------------------------------------------------
  // E8 to E10: scale and round, I then Q
  // ------------------------------------------------------------------------

  // I enters the scale multipliers at E7 and Q one cycle later, so one pair
  // of 25x8 multipliers, one adder and one quantizer serve both. The 25x16
  // product is split on the reciprocal byte boundary over two stages.
  logic               scale_second;
  logic signed [24:0] scale_z;
  logic        [15:0] scale_reciprocal;
  logic signed [32:0] scale_high;
  logic signed [32:0] scale_low;
  logic signed [24:0] z_q_e8;
  logic        [15:0] reciprocal_e8;
  logic        [4:0]  exponent_e8;
  logic               zero_e8;
  logic        [4:0]  round_exponent;
  logic signed [40:0] round_bit;
  logic signed [28:0] scaled;
  logic signed [28:0] scaled_sum;
  logic        [4:0]  exponent_e9;
  logic               zero_e9;
  logic        [4:0]  exponent_e10;
  logic               zero_e10;
  logic        [4:0]  quantize_shift;
  logic               quantize_zero;
  logic signed [5:0]  quantized;
  logic signed [5:0]  result_i_e10;

  assign scale_second     = valid[8];
  assign scale_z          = scale_second ? z_q_e8 : z_i_e7;
  assign scale_reciprocal = scale_second ? reciprocal_e8 : reciprocal_e7;
  assign round_exponent   = valid[9] ? exponent_e9 : exponent_e8;
  assign round_bit        = 41'sd1 <<< (6'd11 + {1'b0, round_exponent});
  assign scaled           = 29'(((41'(scale_high) <<< 8) + 41'(scale_low) + round_bit) >>> 12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_high       <= '0;
      scale_low        <= '0;
      z_q_e8        <= '0;
      reciprocal_e8 <= '0;
      exponent_e8   <= '0;
      zero_e8       <= 1'b0;
      scaled_sum    <= '0;
      exponent_e9   <= '0;
      zero_e9       <= 1'b0;
      exponent_e10  <= '0;
      zero_e10      <= 1'b0;
      result_i_e10  <= '0;
    end else begin
      scale_high       <= scale_z * signed'({1'b0, scale_reciprocal[15:8]});
      scale_low        <= scale_z * signed'({1'b0, scale_reciprocal[7:0]});
      z_q_e8        <= z_q_e7;
      reciprocal_e8 <= reciprocal_e7;
      exponent_e8   <= exponent_e7;
      zero_e8       <= zero_e7;
      scaled_sum    <= scaled;
      exponent_e9   <= exponent_e8;
      zero_e9       <= zero_e8;
      exponent_e10  <= exponent_e9;
      zero_e10      <= zero_e9;
      result_i_e10  <= quantized;
    end
  end

  // ------------------------------------------------------------------------
  // Quantize, I into E10 and Q into the output register of eq_core
  // ------------------------------------------------------------------------

  assign quantize_shift = valid[10] ? exponent_e10 : exponent_e9;
  assign quantize_zero  = valid[10] ? zero_e10 : zero_e9;
  assign quantized      = quantize(scaled_sum, quantize_shift, quantize_zero);

  function automatic logic signed [5:0] quantize(logic signed [28:0] value, logic [4:0] shift,
                                                 logic zero);
    logic signed [28:0] shifted;
    shifted = value >>> shift;
    if (zero) begin
      quantize = 6'sd0;
    end else if (shifted > 29'sd31) begin
      quantize = 6'sd31;
    end else if (shifted < -29'sd32) begin
      quantize = -6'sd32;
    end else begin
      quantize = shifted[5:0];
    end
  endfunction

  assign result_valid = valid[10];
  assign result_tag   = tag[10];
  assign result_i     = result_i_e10;
  assign result_q     = quantized;

  always_comb begin
    if (zero_e10 || exponent_e10 < 5'd6) begin
      result_csi = 4'd0;
    end else if (exponent_e10 > 5'd21) begin
      result_csi = 4'd15;
    end else begin
      result_csi = 4'(exponent_e10 - 5'd6);
    end
  end

  always_comb begin
    lemma_e3    : assert (first_h_e3 >= 0 && first_h_e3 <= 24'sd4194304 && (first_h_e3 != 0 || (first_a_e3 == 0 && first_b_e3 == 0)));
    lemma_e4    : assert (power_e4 != 0 || (z_i_e4 == 0 && z_q_e4 == 0));
    lemma_e5    : assert (!zero_e5 || (z_i_e5 == 0 && z_q_e5 == 0 && exponent_e5 == 0 && mantissa_e5 == 0));
    lemma_e6    : assert (!zero_e6 || (z_i_e6 == 1 && z_q_e6 == 0 && exponent_e6 == 0 && correction_e6 == 0));
    lemma_e7    : assert (!zero_e7 || (z_i_e7 == 0 && z_q_e7 == 0 && exponent_e7 == 0 && reciprocal_e7 == 0));
    lemma_e8    : assert (!zero_e8 || (z_q_e8 == 0 && exponent_e8 == 0 && reciprocal_e8 == 0));
    lemma_e9    : assert (!zero_e9 || exponent_e9 == 0);
    lemma_e10   : assert (!zero_e10 || exponent_e10 == 0);
    lemma_scale : assert (!(valid[9] ? zero_e9 : zero_e8) || (scale_high == 0 && scale_low == 0));
    lemma_sum   : assert (!(valid[10] ? zero_e10 : zero_e9) || scaled_sum == 0);
  end

endmodule

// ==========================================================================
// pilot_path.sv : pilot PRBS strip and time interpolation
// ==========================================================================

module pilot_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Pilot position of an input pair, from bin_capture
  input  logic        pl_go,
  input  logic        pl_first,
  input  logic        pl_group_end,
  input  logic [11:0] pl_i,
  input  logic [11:0] pl_q,
  input  logic        pl_prbs,
  input  logic [1:0]  pl_class,
  input  logic [1:0]  pl_symbol,
  input  logic [1:0]  pl_segment,

  // History words captured at the banks
  input  logic [47:0] bank0_word,
  input  logic [47:0] bank1_word,
  input  logic [47:0] bank2_word,
  output logic [23:0] history_obs,

  // Estimates to eq_core
  output logic        est_valid,
  output logic        est_first,
  output logic [11:0] est_i,
  output logic [11:0] est_q,

  output logic [1:0]  phase_offset,
  output logic        lock,
  output logic        lock_gain
);

  // ------------------------------------------------------------------------
  // Observation
  // ------------------------------------------------------------------------

  logic [11:0] negated_i;
  logic [11:0] negated_q;
  logic [11:0] obs_i;
  logic [11:0] obs_q;
  logic [1:0]  delta;
  logic        first_1;
  logic [1:0]  segment_1;
  logic        go_1;
  logic        go_2;
  logic        go_3;
  logic        go_4;
  logic        observation_clk;

  // -2048 negates to 2047
  assign negated_i = (pl_i == 12'h800) ? 12'h7FF : 12'd0 - pl_i;
  assign negated_q = (pl_q == 12'h800) ? 12'h7FF : 12'd0 - pl_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_1 <= 1'b0;
      go_2 <= 1'b0;
      go_3 <= 1'b0;
      go_4 <= 1'b0;
    end else begin
      go_1 <= pl_go;
      go_2 <= go_1;
      go_3 <= go_2;
      go_4 <= go_3;
    end
  end

  clock_gate u_observation_gate (
    .clk         (clk),
    .enable      (pl_go),
    .test_enable (scan_en),
    .gated_clk   (observation_clk)
  );

  always_ff @(posedge observation_clk or negedge rst_n) begin
    if (!rst_n) begin
      obs_i     <= 12'd0;
      obs_q     <= 12'd0;
      delta     <= 2'd0;
      first_1   <= 1'b0;
      segment_1 <= 2'd0;
    end else begin
      obs_i     <= pl_prbs ? negated_i : pl_i;
      obs_q     <= pl_prbs ? negated_q : pl_q;
      delta     <= pl_symbol + phase_offset - pl_class;
      first_1   <= pl_first;
      segment_1 <= pl_segment;
    end
  end

  assign history_obs = {obs_i, obs_q};

  // ------------------------------------------------------------------------
  // History word, two cycles after the go
  // ------------------------------------------------------------------------

  logic [47:0] bank_word;
  logic [11:0] h1_i;
  logic [11:0] h1_q;
  logic [11:0] h0_i;
  logic [11:0] h0_q;
  logic        first_2;
  logic        history_clk;

  always_comb begin
    case (segment_1)
      2'd1:    bank_word = bank1_word;
      2'd2:    bank_word = bank2_word;
      default: bank_word = bank0_word;
    endcase
  end

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (go_2),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      h1_i    <= 12'd0;
      h1_q    <= 12'd0;
      h0_i    <= 12'd0;
      h0_q    <= 12'd0;
      first_2 <= 1'b0;
    end else begin
      h1_i    <= bank_word[47:36];
      h1_q    <= bank_word[35:24];
      h0_i    <= bank_word[23:12];
      h0_q    <= bank_word[11:0];
      first_2 <= first_1;
    end
  end

  // ------------------------------------------------------------------------
  // Interpolation
  // ------------------------------------------------------------------------

  // Operands a x u and b x v of the weighted sum, with a + b = 4
  logic [13:0] weight_a_i;
  logic [13:0] weight_a_q;
  logic [13:0] weight_b_i;
  logic [13:0] weight_b_q;
  logic [13:0] triple_h1_i;
  logic [13:0] triple_h1_q;
  logic        first_3;
  logic        weight_clk;

  assign triple_h1_i = {{2{h1_i[11]}}, h1_i} + {h1_i[11], h1_i, 1'b0};
  assign triple_h1_q = {{2{h1_q[11]}}, h1_q} + {h1_q[11], h1_q, 1'b0};

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (go_3),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_a_i <= 14'd0;
      weight_a_q <= 14'd0;
      weight_b_i <= 14'd0;
      weight_b_q <= 14'd0;
      first_3    <= 1'b0;
    end else begin
      first_3 <= first_2;
      case (delta)
        2'd0: begin
          weight_a_i <= triple_h1_i;
          weight_a_q <= triple_h1_q;
          weight_b_i <= {{2{obs_i[11]}}, obs_i};
          weight_b_q <= {{2{obs_q[11]}}, obs_q};
        end
        2'd1: begin
          weight_a_i <= {h0_i[11], h0_i, 1'b0};
          weight_a_q <= {h0_q[11], h0_q, 1'b0};
          weight_b_i <= {h1_i[11], h1_i, 1'b0};
          weight_b_q <= {h1_q[11], h1_q, 1'b0};
        end
        2'd2: begin
          weight_a_i <= {{2{h0_i[11]}}, h0_i};
          weight_a_q <= {{2{h0_q[11]}}, h0_q};
          weight_b_i <= triple_h1_i;
          weight_b_q <= triple_h1_q;
        end
        default: begin
          weight_a_i <= {h1_i, 2'b00};
          weight_a_q <= {h1_q, 2'b00};
          weight_b_i <= 14'd0;
          weight_b_q <= 14'd0;
        end
      endcase
    end
  end

  // The rounded quarter of a sum of two in-range weights always fits 12 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] sum_i;
  logic [13:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        estimate_clk;

  assign sum_i = weight_a_i + weight_b_i + 14'd2;
  assign sum_q = weight_a_q + weight_b_q + 14'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= go_4;
    end
  end

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (go_4),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_first <= 1'b0;
      est_i     <= 12'd0;
      est_q     <= 12'd0;
    end else begin
      est_first <= first_3;
      est_i     <= sum_i[13:2];
      est_q     <= sum_q[13:2];
    end
  end

  // ------------------------------------------------------------------------
  // Phase search
  // ------------------------------------------------------------------------

  phase_search u_phase_search (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pilot_valid  (pl_go),
    .pilot_first  (pl_first),
    .pilot_class  (pl_class),
    .pilot_i      (pl_i),
    .pilot_q      (pl_q),
    .group_end    (pl_group_end),
    .group_symbol (pl_symbol),
    .phase_offset (phase_offset),
    .lock         (lock),
    .lock_gain    (lock_gain)
  );

endmodule

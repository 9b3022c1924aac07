// ==========================================================================
// eq_core.sv : frequency interpolator and equalizer partition
// ==========================================================================

module eq_core #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  // The protocol assertions are disabled by rst_n as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  // Scan flops and chains are inserted by the flow, and the partition has no
  // SRAM or reset mux for test_mode to act on.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic [1:0]  cfg_fir_set,
  input  logic [8:0]  cfg_last_pilot,
  input  logic        est_valid,
  input  logic        est_first,
  input  logic [11:0] est_i,
  input  logic [11:0] est_q,
  input  logic        pos_valid,
  input  logic        pos_first,
  input  logic        pos_last,
  input  logic        car_valid,
  input  logic [11:0] car_i,
  input  logic [11:0] car_q,
  input  logic [15:0] car_tag,
  output logic        out_valid,
  output logic [5:0]  out_i,
  output logic [5:0]  out_q,
  output logic [3:0]  out_csi,
  output logic [15:0] out_tag
);

  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------------

  logic        [1:0]  fir_set;
  logic        [8:0]  last_pilot;
  logic               estimate_valid;
  logic               estimate_first;
  logic        [11:0] estimate_i;
  logic        [11:0] estimate_q;
  logic               position_valid;
  logic               position_first;
  logic               position_last;
  logic               carrier_valid;
  logic signed [11:0] carrier_i;
  logic signed [11:0] carrier_q;
  logic        [15:0] carrier_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_set        <= '0;
      last_pilot     <= '0;
      estimate_valid <= 1'b0;
      estimate_first <= 1'b0;
      estimate_i     <= '0;
      estimate_q     <= '0;
      position_valid <= 1'b0;
      position_first <= 1'b0;
      position_last  <= 1'b0;
      carrier_valid  <= 1'b0;
      carrier_i      <= '0;
      carrier_q      <= '0;
      carrier_tag    <= '0;
    end else begin
      fir_set        <= cfg_fir_set;
      last_pilot     <= cfg_last_pilot;
      estimate_valid <= est_valid;
      estimate_first <= est_first;
      estimate_i     <= est_i;
      estimate_q     <= est_q;
      position_valid <= pos_valid;
      position_first <= pos_first;
      position_last  <= pos_last;
      carrier_valid  <= car_valid;
      carrier_i      <= car_i;
      carrier_q      <= car_q;
      carrier_tag    <= car_tag;
    end
  end

  // ------------------------------------------------------------------------
  // Frequency interpolator and equalizer
  // ------------------------------------------------------------------------

  logic signed [11:0] h;
  logic               result_valid;
  logic signed [5:0]  result_i;
  logic signed [5:0]  result_q;
  logic        [3:0]  result_csi;
  logic        [15:0] result_tag;

  freq_interp #(
    .TAPS (TAPS)
  ) u_freq_interp (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .fir_set    (fir_set),
    .last_pilot (last_pilot),
    .est_valid  (estimate_valid),
    .est_first  (estimate_first),
    .est_i      (estimate_i),
    .est_q      (estimate_q),
    .pos_valid  (position_valid),
    .pos_first  (position_first),
    .pos_last   (position_last),
    .h          (h)
  );

  equalizer u_equalizer (
    .clk           (clk),
    .rst_n         (rst_n),
    .carrier_valid (carrier_valid),
    .carrier_i     (carrier_i),
    .carrier_q     (carrier_q),
    .carrier_tag   (carrier_tag),
    .h             (h),
    .result_valid  (result_valid),
    .result_i      (result_i),
    .result_q      (result_q),
    .result_csi    (result_csi),
    .result_tag    (result_tag)
  );

  // ------------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i     <= '0;
      out_q     <= '0;
      out_csi   <= '0;
      out_tag   <= '0;
    end else begin
      out_valid <= result_valid;
      out_i     <= result_i;
      out_q     <= result_q;
      out_csi   <= result_csi;
      out_tag   <= result_tag;
    end
  end

  // ------------------------------------------------------------------------
  // Carrier protocol
  // ------------------------------------------------------------------------

  logic [1:0] token_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_history <= '0;
    end else begin
      token_history <= {token_history[0], position_valid};
    end
  end

  carrier_after_token : assert property (@(posedge clk) disable iff (!rst_n)
    !carrier_valid || token_history[1]);

endmodule

// ==========================================================================
// freq_interp_checked.sv : freq_interp with a wrong invariant, must fail
// ==========================================================================

module freq_interp #(
  parameter int TAPS = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         fir_set,
  input  logic [8:0]         last_pilot,
  input  logic               est_valid,
  input  logic               est_first,
  input  logic [11:0]        est_i,
  input  logic [11:0]        est_q,
  input  logic               pos_valid,
  input  logic               pos_first,
  input  logic               pos_last,
  output logic signed [11:0] h
);

  localparam int DEPTH      = 16;
  localparam int LOOK_AHEAD = TAPS / 2;
  localparam int LOAD       = LOOK_AHEAD + 1;

  typedef struct packed {
    logic        first;
    logic [11:0] i;
    logic [11:0] q;
  } estimate_t;

  // ------------------------------------------------------------------------
  // Position tracking
  // ------------------------------------------------------------------------

  logic       token;
  logic       token_delayed;
  logic       symbol_start;
  logic       advance;
  logic       fetch;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic [9:0] fetch_index;
  logic [8:0] last_held;
  logic [1:0] set_held;

  assign token        = pos_valid;
  assign symbol_start = pos_valid & pos_first;
  assign advance      = pos_valid & ~pos_first & (phase == 2'd2);
  assign fetch        = advance & (fetch_index <= {1'b0, last_held});

  always_comb begin
    if (symbol_start || phase == 2'd2) begin
      phase_next = 2'd0;
    end else begin
      phase_next = phase + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_delayed <= 1'b0;
      phase         <= 2'd2;
      fetch_index   <= '0;
      last_held     <= '0;
      set_held      <= '0;
    end else begin
      token_delayed <= token;
      if (token) begin
        phase <= phase_next;
      end
      if (symbol_start) begin
        fetch_index <= 10'(LOAD);
        last_held   <= last_pilot;
        set_held    <= fir_set;
      end else if (advance) begin
        fetch_index <= fetch_index + 10'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Estimate FIFO
  // ------------------------------------------------------------------------

  estimate_t         fifo [DEPTH];
  estimate_t         fifo_next [DEPTH];
  estimate_t         incoming;
  logic        [4:0] fifo_count;
  logic        [4:0] fifo_pop;
  logic        [4:0] fifo_count_next;
  logic              flush;
  logic              fifo_enable;
  logic              fifo_clk;

  assign incoming = '{first: est_first, i: est_i, q: est_q};

  // A first estimate empties the FIFO before it is written, to drop what a
  // symbol cut by a framing error left behind. In normal operation the FIFO
  // is already empty then, because the last fetch of the previous symbol
  // comes earlier.
  assign flush = est_valid & est_first;

  always_comb begin
    if (symbol_start) begin
      fifo_pop = 5'(LOAD);
    end else if (fetch) begin
      fifo_pop = 5'd1;
    end else begin
      fifo_pop = 5'd0;
    end
  end

  assign fifo_count_next = flush ? 5'd1 : fifo_count - fifo_pop + {4'd0, est_valid};
  assign fifo_enable     = est_valid | symbol_start | fetch;

  // Entries shift toward the head, so the window always loads from fixed places
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      fifo_next[j] = incoming;
      if (symbol_start) begin
        if (j + LOAD < DEPTH && 5'(j + LOAD) < fifo_count) begin
          fifo_next[j] = fifo[(j + LOAD) % DEPTH];
        end
      end else if (fetch) begin
        if (j + 1 < DEPTH && 5'(j + 1) < fifo_count) begin
          fifo_next[j] = fifo[(j + 1) % DEPTH];
        end
      end else if (5'(j) < fifo_count) begin
        fifo_next[j] = fifo[j];
      end
    end
    if (flush) begin
      fifo_next[0] = incoming;
    end
  end

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (fifo_enable),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < DEPTH; j++) begin
        fifo[j] <= '0;
      end
    end else begin
      for (int j = 0; j < DEPTH; j++) begin
        fifo[j] <= fifo_next[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count_next;
    end
  end

  // ------------------------------------------------------------------------
  // Tap window
  // ------------------------------------------------------------------------

  // Tap t holds the estimate of pilot b - TAPS/2 + 1 + t, clamped to the symbol
  estimate_t window [TAPS];
  estimate_t window_next [TAPS];
  logic      window_enable;
  logic      window_clk;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      if (symbol_start) begin
        window_next[t] = fifo[t < LOOK_AHEAD ? 0 : t - LOOK_AHEAD + 1];
      end else if (!advance) begin
        window_next[t] = window[t];
      end else if (t < TAPS - 1) begin
        window_next[t] = window[(t + 1) % TAPS];
      end else if (fetch) begin
        window_next[t] = fifo[0];
      end else begin
        window_next[t] = window[t];
      end
    end
  end

  assign window_enable = symbol_start | advance;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        window[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        window[t] <= window_next[t];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Multipliers, shared by I and Q
  // ------------------------------------------------------------------------

  // I is multiplied in the cycle after the token, from the window being
  // loaded, and Q in the next cycle from the loaded window.
  logic        [1:0]       rom_set;
  logic        [1:0]       rom_phase;
  logic [TAPS-1:0][11:0]   coefficient;
  logic signed [11:0]      operand [TAPS];
  logic signed [22:0]      product [TAPS];
  logic                    product_enable;
  logic                    product_clk;

  assign rom_set   = symbol_start ? fir_set : set_held;
  assign rom_phase = token ? phase_next : phase;

  fir_coefficients #(
    .TAPS (TAPS)
  ) u_coefficients (
    .fir_set     (rom_set),
    .phase       (rom_phase),
    .coefficient (coefficient)
  );

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      operand[t] = token ? signed'(window_next[t].i) : signed'(window[t].q);
    end
  end

  assign product_enable = token | token_delayed;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  logic [TAPS-1:0][11:0] lemma_coefficient;

  fir_coefficients #(
    .TAPS (TAPS)
  ) u_lemma_coefficients (
    .fir_set     (set_held),
    .phase       (phase),
    .coefficient (lemma_coefficient)
  );

  // Each multiplier is as wide as its tap's largest coefficient
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    localparam int WIDTH = fir_coefficients_pkg::tap_width(TAPS, t);

    logic signed [WIDTH-1:0]  tap_coefficient;
    logic signed [WIDTH+11:0] tap_product;

    assign tap_coefficient = coefficient[t][WIDTH-1:0];
    assign product[t]      = 23'(tap_product);

    always_comb begin
      held_product : assert (token_delayed || tap_product == signed'(window[t].i) * signed'(lemma_coefficient[t][WIDTH-1:0]));
    end

    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_product <= '0;
      end else begin
        tap_product <= operand[t] * tap_coefficient;
      end
    end

    coefficient_width : assert property (@(posedge clk) disable iff (!rst_n)
      !product_enable || coefficient[t] == 12'(tap_coefficient));
  end

  // ------------------------------------------------------------------------
  // Adder tree, round and saturate
  // ------------------------------------------------------------------------

  logic signed [25:0] sum;
  logic signed [15:0] rounded;

  always_comb begin
    sum = 26'sd512;
    for (int t = 0; t < TAPS; t++) begin
      sum = sum + 26'(product[t]);
    end
  end

  assign rounded = sum[25:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h <= '0;
    end else if (rounded > 16'sd2047) begin
      h <= 12'sd2047;
    end else if (rounded < -16'sd2048) begin
      h <= -12'sd2048;
    end else begin
      h <= rounded[11:0];
    end
  end

  // ------------------------------------------------------------------------
  // Protocol assertions
  // ------------------------------------------------------------------------

  logic [8:0] pilot_index;

  assign pilot_index = 9'(fetch_index - 10'(LOAD));

  fifo_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    fifo_pop <= fifo_count);

  fifo_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    flush || fifo_count - fifo_pop + {4'd0, est_valid} <= 5'(DEPTH));

  // Every estimate is fetched before its symbol's last token and the next
  // symbol's first one comes later, so a flush never drops a live estimate
  fifo_drained : assert property (@(posedge clk) disable iff (!rst_n)
    !(pos_valid && pos_last) || (fifo_count == 5'd0 && !est_valid));

  token_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    !(token && token_delayed));

  symbol_start_estimate : assert property (@(posedge clk) disable iff (!rst_n)
    !symbol_start || fifo[0].first);

  fetched_estimate : assert property (@(posedge clk) disable iff (!rst_n)
    !fetch || !fifo[0].first);

  last_position : assert property (@(posedge clk) disable iff (!rst_n)
    !(pos_valid && pos_last) || (phase == 2'd1 && pilot_index == last_held && !pos_first));

  enough_pilots : assert property (@(posedge clk) disable iff (!rst_n)
    !symbol_start || last_pilot >= 9'(LOOK_AHEAD));

endmodule

// ==========================================================================
// phase_search.sv : scattered-pilot phase search and lock
// ==========================================================================

module phase_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pilot_valid,
  input  logic        pilot_first,
  input  logic [1:0]  pilot_class,
  input  logic [11:0] pilot_i,
  input  logic [11:0] pilot_q,
  input  logic        group_end,
  input  logic [1:0]  group_symbol,

  output logic [1:0]  phase_offset,
  output logic        lock,
  output logic        lock_gain
);

  // ------------------------------------------------------------------------
  // Energy a phase
  // ------------------------------------------------------------------------

  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;
  logic [12:0] magnitude;
  logic [19:0] energy [4];

  assign magnitude_i = pilot_i[11] ? 12'd0 - pilot_i : pilot_i;
  assign magnitude_q = pilot_q[11] ? 12'd0 - pilot_q : pilot_q;
  assign magnitude   = {1'b0, magnitude_i} + {1'b0, magnitude_q};

  // Each accumulator adds its own class and clears at the group's first pilot
  for (genvar c = 0; c < 4; c++) begin : g_energy
    logic        own_class;
    logic        energy_clk;
    logic [19:0] accumulator;

    assign own_class = (pilot_class == 2'(c));

    clock_gate u_energy_gate (
      .clk         (clk),
      .enable      (pilot_valid & (own_class | pilot_first)),
      .test_enable (scan_en),
      .gated_clk   (energy_clk)
    );

    always_ff @(posedge energy_clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator <= 20'd0;
      end else if (own_class) begin
        accumulator <= (pilot_first ? 20'd0 : accumulator) + {7'd0, magnitude};
      end else begin
        accumulator <= 20'd0;
      end
    end

    assign energy[c] = accumulator;
  end

  // ------------------------------------------------------------------------
  // Candidate, lowest phase on a tie
  // ------------------------------------------------------------------------

  logic        end_1;
  logic        end_2;
  logic [1:0]  symbol_1;
  logic [1:0]  symbol_2;
  logic        low_pick;
  logic        high_pick;
  logic [19:0] low_best;
  logic [19:0] high_best;
  logic [1:0]  low_phase;
  logic [1:0]  high_phase;
  logic [1:0]  candidate;
  logic        best_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_1    <= 1'b0;
      end_2    <= 1'b0;
      symbol_1 <= 2'd0;
      symbol_2 <= 2'd0;
    end else begin
      end_1    <= group_end;
      end_2    <= end_1;
      symbol_1 <= group_symbol;
      symbol_2 <= symbol_1;
    end
  end

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (end_1),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_best   <= 20'd0;
      high_best  <= 20'd0;
      low_phase  <= 2'd0;
      high_phase <= 2'd0;
    end else begin
      low_best   <= low_pick ? energy[1] : energy[0];
      low_phase  <= {1'b0, low_pick};
      high_best  <= high_pick ? energy[3] : energy[2];
      high_phase <= {1'b1, high_pick};
    end
  end

  assign low_pick  = (energy[1] > energy[0]);
  assign high_pick = (energy[3] > energy[2]);
  assign candidate = (high_best > low_best) ? high_phase : low_phase;

  // ------------------------------------------------------------------------
  // Lock
  // ------------------------------------------------------------------------

  logic       previous_valid;
  logic [1:0] previous_candidate;
  logic [2:0] run;
  logic [2:0] run_next;
  logic [2:0] miss;
  logic [1:0] symbol_phase;

  assign run_next     = (previous_valid && candidate == previous_candidate + 2'd1) ?
                        ((run == 3'd4) ? 3'd4 : run + 3'd1) : 3'd1;
  assign symbol_phase = symbol_2 + phase_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid     <= 1'b0;
      previous_candidate <= 2'd0;
      run                <= 3'd0;
      miss               <= 3'd0;
      lock               <= 1'b0;
      lock_gain          <= 1'b0;
      phase_offset       <= 2'd0;
    end else begin
      lock_gain <= 1'b0;
      if (end_2) begin
        previous_valid     <= 1'b1;
        previous_candidate <= candidate;
        run                <= run_next;
        if (!lock) begin
          if (run_next == 3'd4) begin
            // phi of the next symbol continues the candidate sequence
            lock         <= 1'b1;
            lock_gain    <= 1'b1;
            phase_offset <= candidate - symbol_2;
            miss         <= 3'd0;
          end
        end else if (candidate != symbol_phase) begin
          if (miss == 3'd3) begin
            lock <= 1'b0;
            miss <= 3'd0;
          end else begin
            miss <= miss + 3'd1;
          end
        end else begin
          miss <= 3'd0;
        end
      end
    end
  end

endmodule

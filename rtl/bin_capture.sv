// ==========================================================================
// bin_capture.sv : bin counter, group capture and frame sequencer
// ==========================================================================

module bin_capture (
  input  logic        clk,
  // The frame assertion is disabled by rst_n as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,

  // Bin FIFO read side
  output logic        rd_en,
  input  logic [25:0] rd_data,
  input  logic        rd_empty,

  // Configuration from regs
  input  logic [1:0]  cfg_mode,
  input  logic        cfg_three,
  input  logic [5:0]  cfg_first_seg,
  input  logic        cfg_interleave,
  input  logic [1:0]  cfg_fir_set,

  // Pilot path
  input  logic [1:0]  phase_offset,
  input  logic        lock_gain,
  output logic        pl_go,
  output logic        pl_first,
  output logic        pl_group_end,
  output logic [11:0] pl_i,
  output logic [11:0] pl_q,
  output logic        pl_prbs,
  output logic [1:0]  pl_class,
  output logic [1:0]  pl_symbol,
  output logic [1:0]  pl_segment,

  // Symbol bank access for the next cycle
  output logic        acc_read,
  output logic        acc_write,
  output logic        acc_history,
  output logic [1:0]  acc_segment,
  output logic [9:0]  acc_addr,
  output logic [47:0] acc_data,
  input  logic [47:0] bank0_word,
  input  logic [47:0] bank1_word,
  input  logic [47:0] bank2_word,

  // eq_core
  output logic        pos_valid,
  output logic        pos_first,
  output logic        pos_last,
  output logic        car_valid,
  output logic [11:0] car_i,
  output logic [11:0] car_q,
  output logic [15:0] car_tag,
  output logic [1:0]  dly_fir_set,
  output logic [8:0]  dly_last_pilot,
  output logic [1:0]  dly_mode,
  output logic        dly_three,
  output logic        dly_interleave,

  // Events and budget check
  output logic        evt_symbol,
  output logic        evt_framing,
  output logic        evt_restart,
  output logic        dr3_read_first,
  output logic        dr3_read_second
);

  // ========================================================================
  // Configuration staging
  // ========================================================================

  logic [1:0] next_mode;
  logic       next_three;
  logic [5:0] next_first;
  logic       next_interleave;
  logic [1:0] next_fir_set;
  logic [5:0] first_limit;

  assign first_limit = cfg_three ? 6'd30 : 6'd32;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_mode       <= 2'd1;
      next_three      <= 1'b0;
      next_first      <= 6'd0;
      next_interleave <= 1'b0;
      next_fir_set    <= 2'd0;
    end else begin
      next_mode       <= (cfg_mode == 2'd0) ? 2'd1 : cfg_mode;
      next_three      <= cfg_three;
      next_first      <= (cfg_first_seg > first_limit) ? first_limit : cfg_first_seg;
      next_interleave <= cfg_interleave;
      next_fir_set    <= cfg_fir_set;
    end
  end

  // Input symbol configuration, copied at din_start
  logic [1:0] in_mode;
  logic       in_three;
  logic [5:0] in_first;
  logic       in_interleave;
  logic [1:0] in_fir_set;
  logic [8:0] in_index_last;
  logic [5:0] in_last_segment;

  always_comb begin
    case (in_mode)
      2'd2:    in_index_last = 9'd215;
      2'd3:    in_index_last = 9'd431;
      default: in_index_last = 9'd107;
    endcase
  end

  assign in_last_segment = in_first + {4'd0, in_three, 1'b0};

  // ========================================================================
  // FIFO head
  // ========================================================================

  logic        head_valid;
  logic [25:0] head_word;
  logic        head_start;
  logic        head_mismatch;
  logic        head_in_group;
  logic        head_take;
  logic        group_hold;

  logic        symbol_active;
  logic [5:0]  next_segment;
  logic [8:0]  next_index;
  logic [3:0]  next_mod12;
  logic [7:0]  next_pilot;
  logic        next_in_group;
  logic        next_beyond;

  assign head_start    = head_word[25];
  assign head_mismatch = head_word[24];
  assign next_beyond   = (next_segment > 6'd33) | ((next_segment == 6'd33) & (next_index != 9'd0));

  // A group bin is taken at most every second cycle, and not while the tail of the delayed symbol runs
  assign head_in_group = head_valid & ~head_mismatch &
                         (head_start ? (next_first == 6'd0) : (symbol_active & next_in_group));
  assign head_take     = head_valid & ~(head_in_group & group_hold);
  assign rd_en         = ~rd_empty & (~head_valid | (head_take & ~head_in_group));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      if (rd_en) begin
        head_valid <= 1'b1;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
    end
  end

  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_word <= 26'd0;
    end else begin
      head_word <= rd_data;
    end
  end

  // ========================================================================
  // Bin position
  // ========================================================================

  logic       position_ok;
  logic [5:0] position_segment;
  logic [8:0] position_index;
  logic [3:0] position_mod12;
  logic [7:0] position_pilot;
  logic [1:0] position_mode;
  logic [5:0] position_first;
  logic [1:0] position_group_segment;
  logic       position_pilot_flag;
  logic       position_group_first;
  logic       position_group_last;
  logic       index_wrap;
  logic [5:0] segment_after;
  logic       in_range_after;

  assign position_ok            = head_take & ~head_mismatch & (head_start | (symbol_active & ~next_beyond));
  assign position_segment       = head_start ? 6'd0 : next_segment;
  assign position_index         = head_start ? 9'd0 : next_index;
  assign position_mod12         = head_start ? 4'd0 : next_mod12;
  assign position_pilot         = head_start ? 8'd0 : next_pilot;
  assign position_mode          = head_start ? next_mode : in_mode;
  assign position_first         = head_start ? next_first : in_first;
  assign position_group_segment = position_segment[1:0] - position_first[1:0];
  assign position_pilot_flag    = (position_mod12 == 4'd0) | (position_mod12 == 4'd3) |
                                  (position_mod12 == 4'd6) | (position_mod12 == 4'd9);
  assign position_group_first   = head_in_group & (position_segment == position_first) & (position_index == 9'd0);
  assign position_group_last    = head_in_group & ~head_start & (next_segment == in_last_segment) &
                                  (next_index == in_index_last);
  assign index_wrap             = (next_index == in_index_last);
  assign segment_after          = next_segment + 6'd1;
  assign in_range_after         = (segment_after >= in_first) & (segment_after <= in_last_segment);

  // Prbs seed for the segment of the bin
  logic [10:0] seed_value;

  prbs_init_rom u_prbs_init_rom (
    .mode    (position_mode),
    .segment (position_segment),
    .init    (seed_value)
  );

  // Framing and restart bookkeeping
  logic       group_started;
  logic       group_done;
  logic       beyond_reported;
  logic       symbol_seen;
  logic       restart_pending;
  logic [2:0] since_restart;
  logic [1:0] symbol_number;
  logic       start_taken;
  logic       start_error;
  logic       abort;
  logic       config_changed;
  logic       framing_now;

  assign start_taken    = head_take & ~head_mismatch & head_start;
  assign start_error    = start_taken & symbol_active & ~group_done;
  assign abort          = start_error & group_started;
  assign config_changed = symbol_seen & ((next_mode != in_mode) | (next_three != in_three) |
                                         (next_first != in_first) | (next_interleave != in_interleave));
  assign framing_now    = (head_take & head_mismatch) | start_error |
                          (head_take & ~head_mismatch & ~head_start & symbol_active & next_beyond & ~beyond_reported);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_active   <= 1'b0;
      symbol_seen     <= 1'b0;
      symbol_number   <= 2'd0;
      next_segment    <= 6'd0;
      next_index      <= 9'd0;
      next_mod12      <= 4'd0;
      next_pilot      <= 8'd0;
      next_in_group   <= 1'b0;
      group_started   <= 1'b0;
      group_done      <= 1'b0;
      beyond_reported <= 1'b0;
      restart_pending <= 1'b1;
      since_restart   <= 3'd0;
      evt_symbol      <= 1'b0;
      evt_framing     <= 1'b0;
      evt_restart     <= 1'b0;
    end else begin
      evt_symbol  <= start_taken;
      evt_framing <= framing_now;
      evt_restart <= 1'b0;

      if (framing_now || lock_gain) begin
        restart_pending <= 1'b1;
      end

      if (start_taken) begin
        symbol_active   <= 1'b1;
        symbol_seen     <= 1'b1;
        symbol_number   <= symbol_number + 2'd1;
        group_started   <= 1'b0;
        group_done      <= 1'b0;
        beyond_reported <= 1'b0;
        next_segment    <= 6'd0;
        next_index      <= 9'd1;
        next_mod12      <= 4'd1;
        next_pilot      <= 8'd1;
        next_in_group   <= (next_first == 6'd0);
        if (config_changed) begin
          restart_pending <= 1'b1;
        end
      end else if (head_take && !head_mismatch && symbol_active && next_beyond) begin
        beyond_reported <= 1'b1;
      end else if (position_ok) begin
        if (index_wrap) begin
          next_segment  <= segment_after;
          next_index    <= 9'd0;
          next_mod12    <= 4'd0;
          next_pilot    <= 8'd0;
          next_in_group <= in_range_after;
        end else begin
          next_index <= next_index + 9'd1;
          next_mod12 <= (next_mod12 == 4'd11) ? 4'd0 : next_mod12 + 4'd1;
          next_pilot <= next_pilot + {7'd0, position_pilot_flag};
        end
      end

      // Restart takes effect at the first group bin of a symbol
      if (position_ok && position_group_first) begin
        group_started <= 1'b1;
        if (restart_pending || framing_now || lock_gain || (head_start && config_changed)) begin
          restart_pending <= 1'b0;
          since_restart   <= 3'd0;
          evt_restart     <= 1'b1;
        end else if (since_restart != 3'd7) begin
          since_restart <= since_restart + 3'd1;
        end
      end
      if (position_ok && position_group_last) begin
        group_done <= 1'b1;
      end
    end
  end

  // Input symbol configuration copy
  logic start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_taken),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_mode       <= 2'd1;
      in_three      <= 1'b0;
      in_first      <= 6'd0;
      in_interleave <= 1'b0;
      in_fir_set    <= 2'd0;
    end else begin
      in_mode       <= next_mode;
      in_three      <= next_three;
      in_first      <= next_first;
      in_interleave <= next_interleave;
      in_fir_set    <= next_fir_set;
    end
  end

  // ========================================================================
  // Group bins
  // ========================================================================

  logic        g_valid;
  logic [1:0]  g_segment;
  logic [8:0]  g_index;
  logic [3:0]  g_mod12;
  logic [7:0]  g_pilot;
  logic        g_first;
  logic        g_last;
  logic [1:0]  g_symbol;
  logic [23:0] g_sample;
  logic [10:0] g_seed;
  logic [10:0] prbs_state;
  logic [10:0] prbs_current;
  logic        g_prbs;
  logic        g_pilot_flag;
  logic        group_take;
  logic        group_clk;
  logic        prbs_clk;

  assign group_take = position_ok & head_in_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
    end else begin
      g_valid <= group_take;
    end
  end

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_take),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      g_segment <= 2'd0;
      g_index   <= 9'd0;
      g_mod12   <= 4'd0;
      g_pilot   <= 8'd0;
      g_first   <= 1'b0;
      g_last    <= 1'b0;
      g_symbol  <= 2'd0;
      g_sample  <= 24'd0;
      g_seed    <= 11'd0;
    end else begin
      g_segment <= position_group_segment;
      g_index   <= position_index;
      g_mod12   <= position_mod12;
      g_pilot   <= position_pilot;
      g_first   <= position_group_first;
      g_last    <= position_group_last;
      g_symbol  <= head_start ? symbol_number + 2'd1 : symbol_number;
      g_sample  <= head_word[23:0];
      g_seed    <= seed_value;
    end
  end

  // Pilot PRBS, loaded at local index 0 and stepped once a carrier
  assign prbs_current = (g_index == 9'd0) ? g_seed : prbs_state;
  assign g_prbs       = prbs_current[10];
  assign g_pilot_flag = (g_mod12 == 4'd0) | (g_mod12 == 4'd3) | (g_mod12 == 4'd6) | (g_mod12 == 4'd9);

  clock_gate u_prbs_gate (
    .clk         (clk),
    .enable      (g_valid),
    .test_enable (scan_en),
    .gated_clk   (prbs_clk)
  );

  always_ff @(posedge prbs_clk or negedge rst_n) begin
    if (!rst_n) begin
      prbs_state <= 11'd0;
    end else begin
      prbs_state <= {prbs_current[9:0], prbs_current[10] ^ prbs_current[8]};
    end
  end

  // ========================================================================
  // Pair collection
  // ========================================================================

  logic [23:0] even_sample;
  logic        even_pilot_flag;
  logic        even_prbs;
  logic [1:0]  even_class;
  logic [7:0]  even_pilot;
  logic        even_first;

  logic        pair_ready;
  logic [47:0] pair_word;
  logic [1:0]  pair_segment;
  logic [1:0]  pair_symbol;
  logic [9:0]  pair_addr;
  logic [9:0]  pair_count;
  logic [9:0]  pair_index;
  logic        pair_last;
  logic        pair_pilot_flag;
  logic [23:0] pair_pilot_sample;
  logic        pair_prbs;
  logic [1:0]  pair_class;
  logic        pair_first;
  logic        pair_sp;
  logic [9:0]  pair_history_addr;
  logic [9:0]  slot_base;
  logic [1:0]  g_class;
  logic [1:0]  pilot_class;
  logic [7:0]  pilot_number;
  logic        even_take;
  logic        odd_take;
  logic        even_clk;
  logic        pair_clk;

  always_comb begin
    case (g_mod12)
      4'd3:    g_class = 2'd1;
      4'd6:    g_class = 2'd2;
      4'd9:    g_class = 2'd3;
      default: g_class = 2'd0;
    endcase
  end

  assign pilot_class  = g_pilot_flag ? g_class : even_class;
  assign pilot_number = g_pilot_flag ? g_pilot : even_pilot;

  always_comb begin
    case (g_symbol)
      2'd1:    slot_base = 10'd216;
      2'd2:    slot_base = 10'd432;
      2'd3:    slot_base = 10'd648;
      default: slot_base = 10'd0;
    endcase
  end

  assign even_take = g_valid & ~g_index[0];
  assign odd_take  = g_valid & g_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_ready <= 1'b0;
    end else begin
      pair_ready <= odd_take;
    end
  end

  // Even position
  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_take),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_sample     <= 24'd0;
      even_pilot_flag <= 1'b0;
      even_prbs       <= 1'b0;
      even_class      <= 2'd0;
      even_pilot      <= 8'd0;
      even_first      <= 1'b0;
    end else begin
      even_sample     <= g_sample;
      even_pilot_flag <= g_pilot_flag;
      even_prbs       <= g_prbs;
      even_class      <= g_class;
      even_pilot      <= g_pilot;
      even_first      <= g_first;
    end
  end

  // Completed pair
  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (odd_take),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_word         <= 48'd0;
      pair_segment      <= 2'd0;
      pair_symbol       <= 2'd0;
      pair_addr         <= 10'd0;
      pair_count        <= 10'd0;
      pair_index        <= 10'd0;
      pair_last         <= 1'b0;
      pair_pilot_flag   <= 1'b0;
      pair_pilot_sample <= 24'd0;
      pair_prbs         <= 1'b0;
      pair_class        <= 2'd0;
      pair_first        <= 1'b0;
      pair_sp           <= 1'b0;
      pair_history_addr <= 10'd0;
    end else begin
      pair_word         <= {even_sample, g_sample};
      pair_segment      <= g_segment;
      pair_symbol       <= g_symbol;
      pair_addr         <= slot_base + {2'd0, g_index[8:1]};
      pair_index        <= even_first ? 10'd0 : pair_count;
      pair_count        <= (even_first ? 10'd0 : pair_count) + 10'd1;
      pair_last         <= g_last;
      pair_pilot_flag   <= g_pilot_flag | even_pilot_flag;
      pair_pilot_sample <= g_pilot_flag ? g_sample : even_sample;
      pair_prbs         <= g_pilot_flag ? g_prbs : even_prbs;
      pair_class        <= pilot_class;
      pair_first        <= even_first;
      pair_sp           <= (pilot_class == g_symbol + phase_offset);
      pair_history_addr <= 10'd864 + {2'd0, pilot_number};
    end
  end

  // ========================================================================
  // Frame sequencer
  // ========================================================================

  // phase[k] is high in cycle G0+k+1 of a frame that starts in G0. Bank accesses f0 to f3 happen in G0+4 to G0+7.
  logic       frame_go;
  logic       tail_go;
  logic       tail_active;
  logic [4:0] tail_left;
  logic [7:0] phase;
  logic       frame_busy;
  logic       delayed_frame;
  logic       delayed_start;

  assign frame_busy = phase[0] | phase[1] | phase[2];
  assign tail_go    = tail_active & ~frame_busy & ~pair_ready;
  assign frame_go   = pair_ready | tail_go;
  assign group_hold = tail_active;

  // Group bins are at least two cycles apart, so a completed pair never waits for a frame
  pair_never_waits : assert property (@(posedge clk) disable iff (!rst_n) !(pair_ready && frame_busy));

  // Delayed symbol state and own configuration copy
  logic       delayed_active;
  logic [1:0] d_mode;
  logic       d_three;
  logic [5:0] d_first;
  logic [1:0] d_slot;
  logic [1:0] d_phase;
  logic       d_head_enable;
  logic       d_emit_enable;
  logic [1:0] d_group_segment;
  logic [7:0] d_pair;
  logic [2:0] d_pair_mod6;
  logic [7:0] d_pair_last;
  logic [1:0] d_segment_last;
  logic [9:0] d_slot_base;

  assign delayed_start = pair_ready & (pair_index == 10'd16);
  assign delayed_frame = (pair_ready & (delayed_active | delayed_start)) | tail_go;

  always_comb begin
    case (d_mode)
      2'd2:    d_pair_last = 8'd107;
      2'd3:    d_pair_last = 8'd215;
      default: d_pair_last = 8'd53;
    endcase
  end

  logic [1:0] d_slot_use;

  assign d_slot_use = delayed_start ? pair_symbol + 2'd1 : d_slot;

  always_comb begin
    case (d_slot_use)
      2'd1:    d_slot_base = 10'd216;
      2'd2:    d_slot_base = 10'd432;
      2'd3:    d_slot_base = 10'd648;
      default: d_slot_base = 10'd0;
    endcase
  end

  assign d_segment_last = {d_three, 1'b0};

  // Frame registers: stage 1 from G0+1, stage 2 from G0+4
  logic       f1_input;
  logic       f1_delayed;
  logic [9:0] f1_delayed_addr;
  logic [1:0] f1_delayed_segment;
  logic       f1_delayed_first;
  logic       f1_delayed_last;
  logic [7:0] f1_delayed_pair;
  logic [2:0] f1_delayed_mod6;

  logic        f2_input;
  logic        f2_delayed;
  logic [1:0]  f2_delayed_segment;
  logic        f2_delayed_first;
  logic        f2_delayed_last;
  logic [47:0] f2_word;
  logic [1:0]  f2_segment;
  logic [9:0]  f2_addr;
  logic        f2_last;
  logic        f2_pilot_flag;
  logic        f2_sp;
  logic [9:0]  f2_history_addr;
  logic [23:0] f2_pilot_sample;
  logic        f2_prbs;
  logic [1:0]  f2_class;
  logic [1:0]  f2_symbol;
  logic        f2_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= 8'd0;
      tail_active     <= 1'b0;
      tail_left       <= 5'd0;
      delayed_active  <= 1'b0;
      d_group_segment <= 2'd0;
      d_pair          <= 8'd0;
      d_pair_mod6     <= 3'd0;
      f1_input        <= 1'b0;
      f1_delayed      <= 1'b0;
    end else begin
      phase <= {phase[6:0], frame_go};

      // Tail frames finish the delayed symbol after the last input pair
      if (pair_ready && pair_last) begin
        tail_active <= 1'b1;
        tail_left   <= 5'd16;
      end else if (tail_go) begin
        tail_left <= tail_left - 5'd1;
        if (tail_left == 5'd1) begin
          tail_active <= 1'b0;
        end
      end

      if (delayed_start) begin
        delayed_active <= 1'b1;
      end

      // Delayed pair counters
      if (frame_go) begin
        f1_input   <= pair_ready;
        f1_delayed <= delayed_frame;
        if (delayed_frame) begin
          if (d_group_segment == d_segment_last && d_pair == d_pair_last) begin
            delayed_active  <= 1'b0;
            d_group_segment <= 2'd0;
            d_pair          <= 8'd0;
            d_pair_mod6     <= 3'd0;
          end else if (d_pair == d_pair_last) begin
            d_group_segment <= d_group_segment + 2'd1;
            d_pair          <= 8'd0;
            d_pair_mod6     <= 3'd0;
          end else begin
            d_pair      <= d_pair + 8'd1;
            d_pair_mod6 <= (d_pair_mod6 == 3'd5) ? 3'd0 : d_pair_mod6 + 3'd1;
          end
        end
      end

      // A din_start inside the group abandons the input group and the delayed symbol
      if (abort) begin
        tail_active     <= 1'b0;
        delayed_active  <= 1'b0;
        d_group_segment <= 2'd0;
        d_pair          <= 8'd0;
        d_pair_mod6     <= 3'd0;
      end
    end
  end

  // Delayed configuration copy, taken as the delayed symbol starts
  logic delayed_config_clk;

  clock_gate u_delayed_config_gate (
    .clk         (clk),
    .enable      (delayed_start),
    .test_enable (scan_en),
    .gated_clk   (delayed_config_clk)
  );

  always_ff @(posedge delayed_config_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_mode         <= 2'd1;
      d_three        <= 1'b0;
      d_first        <= 6'd0;
      d_slot         <= 2'd0;
      d_phase        <= 2'd0;
      d_head_enable  <= 1'b0;
      d_emit_enable  <= 1'b0;
      dly_fir_set    <= 2'd0;
      dly_interleave <= 1'b0;
    end else begin
      d_mode         <= in_mode;
      d_three        <= in_three;
      d_first        <= in_first;
      d_slot         <= pair_symbol + 2'd1;
      d_phase        <= pair_symbol + phase_offset + 2'd1;
      d_head_enable  <= (since_restart >= 3'd6);
      d_emit_enable  <= (since_restart == 3'd7);
      dly_fir_set    <= in_fir_set;
      dly_interleave <= in_interleave;
    end
  end

  // Delayed read address of the frame
  logic delayed_frame_clk;

  clock_gate u_delayed_frame_gate (
    .clk         (clk),
    .enable      (delayed_frame),
    .test_enable (scan_en),
    .gated_clk   (delayed_frame_clk)
  );

  always_ff @(posedge delayed_frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_delayed_addr    <= 10'd0;
      f1_delayed_segment <= 2'd0;
      f1_delayed_first   <= 1'b0;
      f1_delayed_last    <= 1'b0;
      f1_delayed_pair    <= 8'd0;
      f1_delayed_mod6    <= 3'd0;
    end else begin
      f1_delayed_addr    <= d_slot_base + {2'd0, d_pair};
      f1_delayed_segment <= d_group_segment;
      f1_delayed_first   <= (d_group_segment == 2'd0) & (d_pair == 8'd0);
      f1_delayed_last    <= (d_group_segment == d_segment_last) & (d_pair == d_pair_last);
      f1_delayed_pair    <= d_pair;
      f1_delayed_mod6    <= d_pair_mod6;
    end
  end

  // Stage 2 and the pilot path hand-off, loaded in G0+3
  logic stage2_clk;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (phase[2]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_input           <= 1'b0;
      f2_delayed         <= 1'b0;
      f2_delayed_segment <= 2'd0;
      f2_delayed_first   <= 1'b0;
      f2_delayed_last    <= 1'b0;
      f2_word            <= 48'd0;
      f2_segment         <= 2'd0;
      f2_addr            <= 10'd0;
      f2_last            <= 1'b0;
      f2_pilot_flag      <= 1'b0;
      f2_sp              <= 1'b0;
      f2_history_addr    <= 10'd0;
      f2_pilot_sample    <= 24'd0;
      f2_prbs            <= 1'b0;
      f2_class           <= 2'd0;
      f2_symbol          <= 2'd0;
      f2_first           <= 1'b0;
    end else begin
      f2_input           <= f1_input;
      f2_delayed         <= f1_delayed;
      f2_delayed_segment <= f1_delayed_segment;
      f2_delayed_first   <= f1_delayed_first;
      f2_delayed_last    <= f1_delayed_last;
      f2_word            <= pair_word;
      f2_segment         <= pair_segment;
      f2_addr            <= pair_addr;
      f2_last            <= pair_last;
      f2_pilot_flag      <= pair_pilot_flag;
      f2_sp              <= pair_sp;
      f2_history_addr    <= pair_history_addr;
      f2_pilot_sample    <= pair_pilot_sample;
      f2_prbs            <= pair_prbs;
      f2_class           <= pair_class;
      f2_symbol          <= pair_symbol;
      f2_first           <= pair_first;
    end
  end

  // ========================================================================
  // Bank accesses, one cycle ahead of the pin registers
  // ========================================================================

  logic access_input_history;
  logic access_delayed;
  logic access_input;
  logic access_history_write;
  logic access_clk;
  logic access_data_clk;

  assign access_input_history = phase[1] & f1_input & pair_pilot_flag;
  assign access_delayed       = phase[2] & f1_delayed;
  assign access_input         = phase[3] & f2_input;
  assign access_history_write = phase[4] & f2_input & f2_pilot_flag & f2_sp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_read    <= 1'b0;
      acc_write   <= 1'b0;
      acc_history <= 1'b0;
    end else begin
      acc_read    <= access_input_history | access_delayed;
      acc_write   <= access_input | access_history_write;
      acc_history <= access_history_write;
    end
  end

  // Access address and data
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_input_history | access_delayed | access_input | access_history_write),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_segment <= 2'd0;
      acc_addr    <= 10'd0;
    end else if (access_history_write) begin
      acc_segment <= f2_segment;
      acc_addr    <= f2_history_addr;
    end else if (access_input) begin
      acc_segment <= f2_segment;
      acc_addr    <= f2_addr;
    end else if (access_delayed) begin
      acc_segment <= f1_delayed_segment;
      acc_addr    <= f1_delayed_addr;
    end else begin
      acc_segment <= pair_segment;
      acc_addr    <= pair_history_addr;
    end
  end

  clock_gate u_access_data_gate (
    .clk         (clk),
    .enable      (access_input),
    .test_enable (scan_en),
    .gated_clk   (access_data_clk)
  );

  always_ff @(posedge access_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_data <= 48'd0;
    end else begin
      acc_data <= f2_word;
    end
  end

  // ========================================================================
  // Pilot path hand-off, in G0+4
  // ========================================================================

  assign pl_go        = phase[3] & f2_input & f2_pilot_flag;
  assign pl_group_end = phase[3] & f2_input & f2_last;
  assign pl_first     = f2_first;
  assign pl_i         = f2_pilot_sample[23:12];
  assign pl_q         = f2_pilot_sample[11:0];
  assign pl_prbs      = f2_prbs;
  assign pl_class     = f2_class;
  assign pl_symbol    = f2_symbol;
  assign pl_segment   = f2_segment;

  // ========================================================================
  // Delayed positions: tokens, class and carriers
  // ========================================================================

  logic        map_valid;
  logic [1:0]  map_segment;
  logic [8:0]  map_index;
  logic [3:0]  map_mod12;
  logic        map_first;
  logic        map_last;
  logic        class_valid;
  logic        class_emit_data;
  logic        map_car_valid;
  logic [15:0] map_car_tag;
  logic        map_load;
  logic        map_clk;

  // First position at G0+1, second at G0+3
  assign map_load = (frame_go & delayed_frame) | (phase[1] & f1_delayed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
    end else begin
      map_valid <= map_load;
    end
  end

  clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_load),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_segment <= 2'd0;
      map_index   <= 9'd0;
      map_mod12   <= 4'd0;
      map_first   <= 1'b0;
      map_last    <= 1'b0;
    end else if (phase[1]) begin
      map_segment <= f1_delayed_segment;
      map_index   <= {f1_delayed_pair, 1'b1};
      map_mod12   <= {f1_delayed_mod6, 1'b1};
      map_first   <= 1'b0;
      map_last    <= f1_delayed_last;
    end else begin
      map_segment <= d_group_segment;
      map_index   <= {d_pair, 1'b0};
      map_mod12   <= {d_pair_mod6, 1'b0};
      map_first   <= (d_group_segment == 2'd0) & (d_pair == 8'd0);
      map_last    <= 1'b0;
    end
  end

  carrier_mapper u_carrier_mapper (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .mode              (d_mode),
    .three             (d_three),
    .first_segment     (d_first),
    .phase             (d_phase),
    .head_enable       (d_head_enable),
    .emit_enable       (d_emit_enable),
    .pos_valid         (map_valid),
    .pos_group_segment (map_segment),
    .pos_index         (map_index),
    .pos_mod12         (map_mod12),
    .pos_first         (map_first),
    .pos_last          (map_last),
    .class_valid       (class_valid),
    .class_emit_data   (class_emit_data),
    .car_valid         (map_car_valid),
    .car_tag           (map_car_tag)
  );

  // Tokens in G0+5 and G0+7, carriers two cycles later
  logic       first_emit_data;
  logic [1:0] car_segment;
  logic       car_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_valid       <= 1'b0;
      pos_first       <= 1'b0;
      pos_last        <= 1'b0;
      first_emit_data <= 1'b0;
      dr3_read_first  <= 1'b0;
      dr3_read_second <= 1'b0;
      car_segment     <= 2'd0;
      car_second      <= 1'b0;
    end else begin
      pos_valid       <= (phase[3] | phase[5]) & f2_delayed;
      pos_first       <= phase[3] & f2_delayed & f2_delayed_first;
      pos_last        <= phase[5] & f2_delayed & f2_delayed_last;
      if (phase[1]) begin
        first_emit_data <= class_valid & class_emit_data;
      end
      dr3_read_first  <= phase[3] & f2_delayed & first_emit_data;
      dr3_read_second <= phase[3] & f2_delayed & class_valid & class_emit_data;
      if (phase[5]) begin
        car_segment <= f2_delayed_segment;
        car_second  <= 1'b0;
      end
      if (phase[7]) begin
        car_second <= 1'b1;
      end
    end
  end

  assign car_valid = map_car_valid;
  assign car_tag   = map_car_tag;

  // Read data moves from the bank capture registers straight into the eq_core input registers
  logic [47:0] car_word;

  always_comb begin
    case (car_segment)
      2'd1:    car_word = bank1_word;
      2'd2:    car_word = bank2_word;
      default: car_word = bank0_word;
    endcase
  end

  assign car_i = car_second ? car_word[23:12] : car_word[47:36];
  assign car_q = car_second ? car_word[11:0]  : car_word[35:24];

  always_comb begin
    case ({d_three, d_mode})
      3'b010:  dly_last_pilot = 9'd71;
      3'b011:  dly_last_pilot = 9'd143;
      3'b101:  dly_last_pilot = 9'd107;
      3'b110:  dly_last_pilot = 9'd215;
      3'b111:  dly_last_pilot = 9'd431;
      default: dly_last_pilot = 9'd35;
    endcase
  end

  assign dly_mode  = d_mode;
  assign dly_three = d_three;

endmodule

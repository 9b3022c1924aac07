// ==========================================================================
// bin_fifo_tb.sv : bin FIFO soft reset, din_clk stop and rst_n sweep
// ==========================================================================

module bin_fifo_tb;

  localparam real         CLK_PERIOD    = 11.764;
  localparam real         DIN_HIGH      = 11.765;
  localparam real         DIN_LOW       = 11.764;
  localparam real         DIN_PERIOD    = DIN_HIGH + DIN_LOW;
  localparam real         SETUP_WINDOW  = 1.0;
  localparam real         SAME_TIME     = 0.0005;
  localparam int          PULSE_CYCLES  = 8;
  localparam int          QUIET_CYCLES  = 48;
  localparam int          SETTLE_CYCLES = 16;
  localparam int          STOP_SETTLE   = 8;
  localparam int          MIN_PHASES    = 24;
  localparam int          MIN_DROPS     = 6;
  localparam int          MAX_DROPS     = 8;
  localparam logic [25:0] FILLER        = 26'h200_0000;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk        = 1'b0;
  logic        din_clk    = 1'b0;
  logic        rst_n      = 1'b0;
  logic        clk_rst_n;
  logic        wr_rst_n;
  logic        bin_write  = 1'b0;
  logic [25:0] bin_word   = FILLER;
  logic        soft_reset = 1'b0;
  logic        soft_end;
  logic        rd_en;
  logic [25:0] rd_data;
  logic        rd_empty;
  logic [3:0]  rd_level;
  logic        rd_drop;

  // Both domain resets come from rst_n through two flops, as in the chip
  sync_cell u_clk_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (clk_rst_n)
  );

  sync_cell u_din_reset (
    .clk   (din_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (wr_rst_n)
  );

  bin_fifo dut (
    .wr_clk     (din_clk),
    .wr_rst_n   (wr_rst_n),
`ifndef NO_PIN_RST
    .pin_rst_n  (rst_n),
`endif
    .bin_write  (bin_write),
    .bin_word   (bin_word),
    .scan_en    (1'b0),
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .soft_reset (soft_reset),
`ifndef NO_SOFT_END
    .soft_end   (soft_end),
`endif
    .rd_en      (rd_en),
    .rd_data    (rd_data),
    .rd_empty   (rd_empty),
    .rd_level   (rd_level),
    .rd_drop    (rd_drop)
  );

  // ==========================================================================
  // Run settings and state
  // ==========================================================================
  int unsigned seed       = 1;
  int          segments   = 32;
  int          episodes   = 24;
  int          timeout_us = 100000;
  int          max_errors = 60;
  bit          trace      = 1'b0;

  int          errors     = 0;
  int          rule_errors [string];
  longint      cycle      = 0;
  logic [31:0] random_state;
  logic [31:0] traffic_state;

  // Stimulus, changed by the sequence at falling clk edges
  bit          din_run      = 1'b0;
  bit          din_active   = 1'b0;
  bit          traffic_on   = 1'b0;
  bit          every_edge   = 1'b1;
  int          bin_permille = 1000;
  int          consumer     = 1;
  bit          stall        = 1'b0;
  bit          soft_request = 1'b0;
  logic [2:0]  soft_count   = 3'd0;
  bit          soft_first   = 1'b0;
  bit          took_last    = 1'b0;
  int          segment      = 0;
  real         segment_phase = 0.0;

  // Every din_clk rising edge, and the bin that it sampled (-1 for none)
  real         edge_time [$];
  int          edge_seq  [$];

  // Every presented bin, indexed by its sequence number
  int          bin_edge  [$];
  bit          bin_taken [$];
  int          bin_epoch [$];
  int          next_seq  = 0;

  real         drop_time   [$];
  real         stall_begin [$];
  real         stall_end   [$];

  // An epoch runs from one rst_n assertion to the next
  int          epoch          = 0;
  int          accepted_count = 0;
  int          read_count     = 0;
  int          drop_count     = 0;
  int          held_count     = 0;
  int          last_read      = -1;
  bit          over_reported  = 1'b0;

  // Soft reset pulses and rst_n releases
  typedef struct {
    bit  pulse;
    int  number;
    int  epoch;
    int  segment;
    int  consumer;
    real phase;
    real t_start;
    real t_end;
    int  edge_hint;
    int  held;
    int  last_read;
    int  first_read;
    real first_read_time;
    bit  first_kept;
    bit  stopped;
    real last_edge;
    bit  judged;
  } barrier_t;

  barrier_t    barriers [$];
  int          judged_from = 0;
  int          pulse_number = 0;
  int          reset_number = 0;

  // Coverage
  int          phases_run       = 0;
  int          first_checked    = 0;
  int          window_checked   = 0;
  int          superseded       = 0;
  int          identity_checked = 0;
  int          band_checked     = 0;
  int          stop_checked     = 0;
  int          reset_checked    = 0;
  int          reset_window     = 0;
  int          reset_stopped    = 0;
  int          reset_quiet      = 0;
  int          checkpoints      = 0;
  int          stopped_drops    = 0;
  int          full_pulses      = 0;
  int          one_edge_doubles = 0;
  int          quick_repeats    = 0;
  int          pulse_consumers [4];
  int          band_low         = 99;
  int          band_high        = 0;
  int          stall_drops      = 0;

  // ==========================================================================
  // Clocks, watchdog and reporting
  // ==========================================================================
  initial begin : core_clock
    real next_edge;
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + CLK_PERIOD / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  // Rising edges stop as soon as din_run falls, and din_clk rests low
  initial begin : din_clock
    forever begin
      din_active = 1'b0;
      wait (din_run);
      din_active = 1'b1;
      while (din_run) begin
        din_clk = 1'b1;
        #(DIN_HIGH);
        din_clk = 1'b0;
        #(DIN_LOW);
      end
    end
  end

  initial begin : watchdog
    void'($value$plusargs("timeout_us=%d", timeout_us));
    #(1000.0 * timeout_us);
    fail("bench", $sformatf("watchdog: no verdict after %0d us", timeout_us));
    finish();
  end

  task automatic fail(input string rule, input string text);
    errors++;
    if (rule_errors.exists(rule))
      rule_errors[rule]++;
    else
      rule_errors[rule] = 1;
    if (errors <= max_errors)
      $display("ERROR %0.3f ns cycle %0d: %s %s", $realtime, cycle, rule, text);
  endtask

  task automatic note(input string text);
    $display("NOTE  %s", text);
  endtask

  task automatic finish();
    string rules;
    rules = "";
    foreach (rule_errors[rule])
      rules = {rules, $sformatf(" %s:%0d", rule, rule_errors[rule])};
    $display("SUMMARY bin_fifo seed %0d: %0d errors%s, %0d bins, %0d pulses, %0d rst_n, %0.1f us",
             seed, errors, rules, next_seq, pulse_number, reset_number, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  function automatic logic [31:0] step(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_below(input int count);
    random_state = step(random_state);
    return int'(random_state % count);
  endfunction

  function automatic real random_real(input real low, input real high);
    random_state = step(random_state);
    return low + (high - low) * real'(random_state % 1000000) / 1000000.0;
  endfunction

  // ==========================================================================
  // Record lookups
  // ==========================================================================
  // First din_clk rising edge at or after a time, -1 while it has not come
  function automatic int edge_at_or_after(input real when, input int hint);
    for (int index = (hint > 2 ? hint - 2 : 0); index < edge_time.size(); index++)
      if (edge_time[index] >= when - SAME_TIME)
        return index;
    return -1;
  endfunction

  function automatic int first_edge(input int b);
    if (barriers[b].t_end < 0.0)
      return -1;
    return edge_at_or_after(barriers[b].t_end, barriers[b].edge_hint);
  endfunction

  function automatic bit in_window(input int b, input int e1);
    return edge_time[e1] - barriers[b].t_end < SETUP_WINDOW;
  endfunction

  function automatic int first_bin_from(input int index);
    for (int at = index; at < edge_seq.size(); at++)
      if (edge_seq[at] >= 0 && bin_taken[edge_seq[at]])
        return edge_seq[at];
    return -1;
  endfunction

  function automatic int drops_between(input real from_time, input real to_time);
    int count;
    count = 0;
    for (int index = drop_time.size() - 1; index >= 0 && drop_time[index] > from_time + SAME_TIME; index--)
      if (drop_time[index] <= to_time + SAME_TIME)
        count++;
    return count;
  endfunction

  function automatic bit stalled_between(input real from_time, input real to_time);
    for (int index = stall_begin.size() - 1; index >= 0; index--) begin
      if (stall_begin[index] <= to_time && (index >= stall_end.size() || stall_end[index] >= from_time))
        return 1'b1;
      if (index < stall_end.size() && stall_end[index] < from_time)
        return 1'b0;
    end
    return 1'b0;
  endfunction

  function automatic int edges_between(input real from_time, input real to_time);
    int count;
    count = 0;
    for (int index = edge_time.size() - 1; index >= 0 && edge_time[index] >= from_time - SAME_TIME; index--)
      if (edge_time[index] < to_time - SAME_TIME)
        count++;
    return count;
  endfunction

  function automatic string edge_text(input int index);
    if (index < 0 || index >= edge_time.size())
      return "not yet";
    return $sformatf("%0.3f", edge_time[index]);
  endfunction

  function automatic string bin_text(input int seq);
    if (seq < 0)
      return "none";
    if (seq >= bin_edge.size())
      return $sformatf("%0d (never presented)", seq);
    return $sformatf("%0d (edge %0d at %0.3f ns)", seq, bin_edge[seq], edge_time[bin_edge[seq]]);
  endfunction

  function automatic string kept_text(input int seq, input int index);
    if (seq < 0)
      return $sformatf("the first bin from edge %0d at %s ns, none presented yet", index, edge_text(index));
    return bin_text(seq);
  endfunction

  function automatic string barrier_text(input int b);
    int    e1;
    string text;
    e1 = first_edge(b);
    if (barriers[b].pulse)
      text = $sformatf("pulse %0d [segment %0d phase %0.3f, consumer %0d]: start %0.3f ns, end %0.3f ns, held %0d",
                       barriers[b].number, barriers[b].segment, barriers[b].phase, barriers[b].consumer,
                       barriers[b].t_start, barriers[b].t_end, barriers[b].held);
    else
      text = $sformatf("rst_n %0d [segment %0d phase %0.3f, consumer %0d]: low %0.3f ns, high %0.3f ns",
                       barriers[b].number, barriers[b].segment, barriers[b].phase, barriers[b].consumer,
                       barriers[b].t_start, barriers[b].t_end);
    if (barriers[b].stopped)
      text = {text, $sformatf(", din_clk stopped from %0.3f ns", barriers[b].last_edge)};
    if (b > 0 && barriers[b - 1].pulse && barriers[b - 1].t_end >= 0.0
        && barriers[b].t_start - barriers[b - 1].t_end < 40.0 * CLK_PERIOD)
      text = {text, $sformatf(", pulse %0d ended at %0.3f ns, %0d din_clk edges from then to this start and %0d to this end",
                              barriers[b - 1].number, barriers[b - 1].t_end,
                              edges_between(barriers[b - 1].t_end, barriers[b].t_start),
                              edges_between(barriers[b - 1].t_end, barriers[b].t_end))};
    if (e1 >= 0)
      text = {text, $sformatf(", edges after it %s %s %s %s ns", edge_text(e1), edge_text(e1 + 1),
                              edge_text(e1 + 2), edge_text(e1 + 3))};
    return text;
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================
  always @(posedge din_clk) begin
    edge_time.push_back($realtime);
    if (bin_write) begin
      if (int'(bin_word) != bin_edge.size())
        fail("bench", $sformatf("bin %0d presented out of turn", bin_word));
      edge_seq.push_back(int'(bin_word));
      bin_edge.push_back(edge_time.size() - 1);
      bin_taken.push_back(wr_rst_n);
      bin_epoch.push_back(epoch);
      if (wr_rst_n)
        accepted_count++;
    end else
      edge_seq.push_back(-1);

    traffic_state = step(traffic_state);
    if (traffic_on && (every_edge || int'(traffic_state % 1000) < bin_permille)) begin
      bin_write <= 1'b1;
      bin_word  <= 26'(next_seq);
      next_seq++;
    end else begin
      bin_write <= 1'b0;
      bin_word  <= FILLER | 26'(traffic_state >> 7);
    end
  end

  // ==========================================================================
  // Consumers
  // ==========================================================================
  // 1 takes every bin, 2 takes at most every second cycle, 3 holds rd_en
  // high throughout, soft resets included
  always_comb begin
    case (consumer)
      2:       rd_en = ~stall & ~rd_empty & ~took_last;
      3:       rd_en = ~stall;
      default: rd_en = ~stall & ~rd_empty;
    endcase
  end

  // ==========================================================================
  // Read side and the soft reset register
  // ==========================================================================
  assign soft_end = soft_reset && soft_count == 3'd0;

  always @(posedge clk) begin
    cycle++;
    if (clk_rst_n) begin
      if (rd_drop) begin
        drop_time.push_back($realtime);
        drop_count++;
        if (stall)
          stall_drops++;
      end
      if (rd_en && !rd_empty)
        take_bin(int'(rd_data));
      if (soft_reset && soft_first) begin
        barriers[barriers.size() - 1].held = int'(rd_level);
        held_count += int'(rd_level);
        if (rd_level == 4'd8)
          full_pulses++;
      end
      took_last <= rd_en && !rd_empty;

      soft_first <= 1'b0;
      if (soft_reset) begin
        if (soft_end) begin
          soft_reset <= 1'b0;
          close_pulse();
        end else
          soft_count <= soft_count - 3'd1;
      end else if (soft_request) begin
        soft_request = 1'b0;
        soft_reset <= 1'b1;
        soft_count <= 3'(PULSE_CYCLES - 1);
        soft_first <= 1'b1;
        open_pulse();
      end
    end else begin
      took_last  <= 1'b0;
      soft_reset <= 1'b0;
      soft_count <= 3'd0;
      soft_first <= 1'b0;
      soft_request = 1'b0;
    end

    if (read_count + drop_count + held_count > accepted_count && !over_reported) begin
      over_reported = 1'b1;
      fail("(a)", $sformatf("counted twice: %0d read + %0d dropped + %0d held exceed %0d bins accepted since rst_n",
                            read_count, drop_count, held_count, accepted_count));
    end
  end

  function automatic barrier_t new_barrier(input bit pulse);
    barrier_t b;
    b.pulse           = pulse;
    b.number          = pulse ? pulse_number : reset_number;
    b.epoch           = epoch;
    b.segment         = segment;
    b.consumer        = consumer;
    b.phase           = segment_phase;
    b.t_start         = $realtime;
    b.t_end           = -1.0;
    b.edge_hint       = edge_time.size();
    b.held            = 0;
    b.last_read       = last_read;
    b.first_read      = -1;
    b.first_read_time = -1.0;
    b.first_kept      = 1'b0;
    b.stopped         = 1'b0;
    b.last_edge       = -1.0;
    b.judged          = 1'b0;
    return b;
  endfunction

  task automatic open_pulse();
    pulse_number++;
    barriers.push_back(new_barrier(1'b1));
    pulse_consumers[consumer]++;
  endtask

  task automatic close_pulse();
    int b;
    b = barriers.size() - 1;
    barriers[b].t_end     = $realtime;
    barriers[b].edge_hint = edge_time.size();
    barriers[b].stopped   = !din_run;
    barriers[b].last_edge = edge_time.size() > 0 ? edge_time[edge_time.size() - 1] : -1.0;
    if (b > 0 && barriers[b - 1].pulse && edges_between(barriers[b - 1].t_end, barriers[b].t_end) < 2)
      quick_repeats++;
    if (trace)
      note($sformatf("pulse %s", barrier_text(b)));
  endtask

  // A read is checked against the latest pulse or rst_n before it
  task automatic take_bin(input int seq);
    int    b;
    int    e1;
    int    e3;
    int    expected;
    int    later;
    string rule;

    read_count++;
    if (seq >= int'(FILLER) || seq >= bin_edge.size()) begin
      fail("(a)", $sformatf("word %0h read, never presented", seq));
      return;
    end
    if (!bin_taken[seq])
      fail("(e)", $sformatf("bin %s read, presented while the write side was in reset", bin_text(seq)));
    else if (bin_epoch[seq] != epoch)
      fail("(e)", $sformatf("bin %s read, presented before the last rst_n", bin_text(seq)));
    if (seq <= last_read)
      fail("(a)", $sformatf("bin %s read after bin %0d, twice or out of order", bin_text(seq), last_read));
    last_read = seq;

    b = barriers.size() - 1;
    if (b < 0)
      return;
    rule = barriers[b].pulse ? "(b)" : "(e)";
    e1   = first_edge(b);
    if (e1 < 0 || e1 + 2 >= edge_time.size()) begin
      fail(rule, $sformatf("bin %s read before the third din_clk edge after %s", bin_text(seq), barrier_text(b)));
      if (barriers[b].first_read < 0) begin
        barriers[b].first_read      = seq;
        barriers[b].first_read_time = $realtime;
        fail(barriers[b].pulse ? "(c)" : "(e)",
             $sformatf("first bin read is %s, before the third edge; %s", bin_text(seq), barrier_text(b)));
      end
      return;
    end
    e3 = e1 + 2;
    if (bin_edge[seq] < e3) begin
      if (bin_edge[seq] < e1 && edge_time[bin_edge[seq]] < barriers[b].t_start)
        fail(rule, $sformatf("stale bin %s read, presented before %s", bin_text(seq), barrier_text(b)));
      else
        fail(rule, $sformatf("bin %s read, presented up to the release of %s", bin_text(seq), barrier_text(b)));
    end

    if (barriers[b].first_read >= 0)
      return;
    barriers[b].first_read      = seq;
    barriers[b].first_read_time = $realtime;
    barriers[b].first_kept      = bin_edge[seq] >= e3;
    expected = first_bin_from(e3);
    later    = in_window(b, e1) ? first_bin_from(e3 + 1) : expected;
    if (barriers[b].pulse) begin
      first_checked++;
      if (later != expected)
        window_checked++;
    end else begin
      reset_checked++;
      if (later != expected)
        reset_window++;
      if (barriers[b].stopped)
        reset_stopped++;
    end
    if (seq != expected && seq != later)
      fail(barriers[b].pulse ? "(c)" : "(e)",
           $sformatf("first bin read is %s, expected %s%s; %s", bin_text(seq), kept_text(expected, e3),
                     in_window(b, e1) ? $sformatf(" or, in the setup window, %s", kept_text(later, e3 + 1)) : "",
                     barrier_text(b)));
  endtask

  // ==========================================================================
  // Checks after the first read of each pulse and rst_n
  // ==========================================================================
  // Drops are attributed to one pulse only when nothing else can drop
  // around it: no stall, no drop just before it and no pulse or rst_n
  // before its first read has settled.
  task automatic judge(input int b);
    real window_end;
    real next_start;
    bit  alone;
    int  e1;
    int  between;
    int  drops;
    int  lead;
    bit  every;

    window_end = barriers[b].first_read_time + SETTLE_CYCLES * CLK_PERIOD;
    next_start = b + 1 < barriers.size() ? barriers[b + 1].t_start : 1.0e30;
    alone      = next_start > window_end
                 && !stalled_between(barriers[b].t_start - 40.0 * CLK_PERIOD, window_end);
    e1         = first_edge(b);
    barriers[b].judged = 1'b1;

    if (!barriers[b].pulse) begin
      if (alone) begin
        reset_quiet++;
        drops = drops_between(barriers[b].t_end, window_end);
        if (drops != 0)
          fail("(e)", $sformatf("%0d drops counted after the release, first bin read %s; %s", drops,
                                bin_text(barriers[b].first_read), barrier_text(b)));
      end
      return;
    end

    // din_clk stopped at the end of the pulse and restarted well after it
    if (alone && barriers[b].stopped && e1 >= 0 && e1 + 1 < edge_time.size()
        && edge_time[e1] >= barriers[b].t_end + STOP_SETTLE * CLK_PERIOD
        && edge_time[e1] >= barriers[b].last_edge + STOP_SETTLE * CLK_PERIOD) begin
      int expected;
      expected = 0;
      for (int index = e1; index <= e1 + 1; index++)
        if (edge_seq[index] >= 0 && bin_taken[edge_seq[index]])
          expected++;
      drops = drops_between(edge_time[e1], window_end);
      stop_checked++;
      if (drops != expected)
        fail("(d)", $sformatf("%0d drops counted after the restart for bins %s and %s at its first two edges, %0d expected; %s",
                              drops, bin_text(edge_seq[e1]), bin_text(edge_seq[e1 + 1]), expected, barrier_text(b)));
    end

    // The bins before the pulse must belong to it alone, and the first
    // bin read must not be one that it let through
    if (!alone || !barriers[b].first_kept || (b > 0 && barriers[b - 1].first_read < 0)
        || drops_between(barriers[b].t_start - 16.0 * CLK_PERIOD, barriers[b].t_start + CLK_PERIOD) != 0)
      return;

    // Bins neither read before the pulse nor after it, less the words held
    between = 0;
    for (int seq = barriers[b].last_read + 1; seq < barriers[b].first_read; seq++)
      if (seq >= 0 && bin_taken[seq] && bin_epoch[seq] == barriers[b].epoch)
        between++;
    drops = drops_between(barriers[b].t_start, window_end);
    identity_checked++;
    if (drops != between - barriers[b].held)
      fail("(a)", $sformatf("%0d drops counted for the %0d bins between bin %0d and bin %0d, %0d of them held; %s",
                            drops, between, barriers[b].last_read, barriers[b].first_read, barriers[b].held,
                            barrier_text(b)));

    // With din_clk running and a bin at every edge from two periods before
    // the pulse on
    lead   = edge_at_or_after(barriers[b].t_start - 2.0 * DIN_PERIOD, barriers[b].edge_hint - 8);
    every  = lead > 0 && e1 >= lead && e1 + 3 < edge_seq.size();
    for (int index = lead; every && index <= e1 + 3; index++)
      if (edge_seq[index] < 0 || edge_time[index] - edge_time[index - 1] > DIN_PERIOD + SAME_TIME)
        every = 1'b0;
    if (every) begin
      band_checked++;
      if (drops < band_low)
        band_low = drops;
      if (drops > band_high)
        band_high = drops;
      if (drops < MIN_DROPS || drops > MAX_DROPS)
        fail("(a)", $sformatf("%0d bins dropped by a pulse with a bin at every edge, %0d to %0d expected; %s",
                              drops, MIN_DROPS, MAX_DROPS, barrier_text(b)));
    end
  endtask

  task automatic judge_barriers(input bit final_call);
    int b;
    for (b = judged_from; b < barriers.size(); b++) begin
      if (barriers[b].judged)
        continue;
      if (barriers[b].first_read < 0) begin
        if (b + 1 < barriers.size() || final_call) begin
          barriers[b].judged = 1'b1;
          if (barriers[b].pulse)
            superseded++;
        end
        continue;
      end
      if (barriers[b].first_read_time + SETTLE_CYCLES * CLK_PERIOD <= $realtime)
        judge(b);
    end
    while (judged_from < barriers.size() && barriers[judged_from].judged)
      judged_from++;
  endtask

  // Every bin accepted since rst_n was read, dropped or held by a pulse
  task automatic checkpoint();
    bit stopped;
    checkpoints++;
    stopped = !din_run;
    if (accepted_count != read_count + drop_count + held_count)
      fail(stopped ? "(f)" : "(a)",
           $sformatf("%0d bins accepted since rst_n, but %0d read + %0d dropped + %0d held%s; last pulse: %s",
                     accepted_count, read_count, drop_count, held_count,
                     stopped ? $sformatf(", din_clk stopped since %0.3f ns", edge_time[edge_time.size() - 1]) : "",
                     barriers.size() > 0 ? barrier_text(barriers.size() - 1) : "none"));
    else if (stopped && drop_time.size() > 0 && drop_time[drop_time.size() - 1] > edge_time[edge_time.size() - 1])
      stopped_drops++;
    judge_barriers(1'b0);
  endtask

  // ==========================================================================
  // Sequence actions
  // ==========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(input real when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  function automatic real next_rise(input real after);
    real count;
    count = $ceil((after - CLK_PERIOD / 2.0) / CLK_PERIOD);
    return CLK_PERIOD / 2.0 + count * CLK_PERIOD;
  endfunction

  // Moves a time off the clk rising edges, where the bench would race
  function automatic real off_clk(input real when);
    real rise;
    rise = next_rise(when - CLK_PERIOD / 2.0);
    if (when > rise - 0.003 && when < rise + 0.003)
      return rise + 0.003;
    return when;
  endfunction

  task automatic stall_on();
    stall = 1'b1;
    stall_begin.push_back($realtime);
  endtask

  task automatic stall_off();
    if (stall) begin
      stall = 1'b0;
      stall_end.push_back($realtime);
    end
  endtask

  task automatic stop_din();
    din_run = 1'b0;
    wait (!din_active);
  endtask

  // Restart at the segment's phase to clk, or at a random time
  task automatic restart_din(input bit at_phase, input real earliest);
    real when;
    if (din_active)
      wait (!din_active);
    if (at_phase) begin
      when = next_rise(earliest) + segment_phase;
      if (when - DIN_PERIOD >= earliest)
        when = when - DIN_PERIOD;
    end else
      when = off_clk(earliest + random_real(0.0, DIN_PERIOD));
    wait_until(when);
    din_run = 1'b1;
    wait_cycles(1);
  endtask

  task automatic assert_reset();
    wait_cycles(1);
    #(random_real(0.5, 4.0));
    rst_n = 1'b0;
    reset_number++;
    epoch++;
    accepted_count = 0;
    read_count     = 0;
    drop_count     = 0;
    held_count     = 0;
    over_reported  = 1'b0;
    barriers.push_back(new_barrier(1'b0));
  endtask

  // A release within the setup window lands up to 1 ns before a din_clk edge
  task automatic release_reset(input bit near_edge);
    real when;
    int  b;
    if (near_edge && din_run && edge_time.size() > 0) begin
      when = edge_time[edge_time.size() - 1];
      while (when < $realtime + 2.0)
        when = when + DIN_PERIOD;
      when = off_clk(when - random_real(0.0, SETUP_WINDOW));
    end else
      when = off_clk($realtime + random_real(0.0, DIN_PERIOD));
    wait_until(when);
    rst_n = 1'b1;
    b = barriers.size() - 1;
    barriers[b].t_end     = $realtime;
    barriers[b].edge_hint = edge_time.size();
    barriers[b].stopped   = !din_run;
    barriers[b].last_edge = edge_time.size() > 0 ? edge_time[edge_time.size() - 1] : -1.0;
    wait_cycles(1);
  endtask

  task automatic start_pulse();
    wait (clk_rst_n);
    @(negedge clk);
    soft_request = 1'b1;
    @(posedge soft_reset);
    @(negedge clk);
  endtask

  task automatic finish_pulse();
    if (soft_reset)
      @(negedge soft_reset);
    @(negedge clk);
  endtask

  function automatic real pulse_end();
    return barriers[barriers.size() - 1].t_start + PULSE_CYCLES * CLK_PERIOD;
  endfunction

  // Restart after a pulse: near its end, soon after it, or much later
  task automatic restart_after_pulse();
    real when;
    case (random_below(4))
      0:       when = pulse_end() + random_real(-0.5, SETUP_WINDOW);
      1:       when = pulse_end() + random_real(1.0, 30.0 * CLK_PERIOD);
      default: when = pulse_end() + random_real(STOP_SETTLE * CLK_PERIOD + DIN_PERIOD, 200.0 * CLK_PERIOD);
    endcase
    if (din_active)
      wait (!din_active);
    wait_until(off_clk(when));
    din_run = 1'b1;
    finish_pulse();
  endtask

  task automatic quiet_checkpoint(input bit stop_first);
    if (stop_first)
      stop_din();
    traffic_on = 1'b0;
    stall_off();
    wait_cycles(QUIET_CYCLES);
    checkpoint();
  endtask

  // ==========================================================================
  // Episodes
  // ==========================================================================
  task automatic pulse_episode();
    case (random_below(4))
      0: begin
        start_pulse();
        finish_pulse();
      end

      // din_clk stopped before the pulse
      1: begin
        stop_din();
        wait_cycles(random_below(6));
        start_pulse();
        restart_after_pulse();
      end

      // din_clk stopped inside the pulse
      2: begin
        start_pulse();
        wait_cycles(random_below(PULSE_CYCLES - 1));
        #(random_real(0.0, CLK_PERIOD));
        din_run = 1'b0;
        restart_after_pulse();
      end

      // Full FIFO as the pulse starts
      3: begin
        stall_on();
        wait_cycles(20 + random_below(60));
        start_pulse();
        wait_cycles(random_below(30));
        stall_off();
        finish_pulse();
      end
    endcase
  endtask

  task automatic double_pulse_episode();
    real finished;
    int  edges;
    int  wanted;

    start_pulse();
    finish_pulse();
    finished = barriers[barriers.size() - 1].t_end;
    case (random_below(3))
      0: begin
        wait_cycles(random_below(12));
        start_pulse();
        finish_pulse();
      end

      // Second pulse while din_clk is stopped 0, 1 or 2 edges after the first
      default: begin
        wanted = random_below(3);
        edges  = edges_between(finished, $realtime + 1.0);
        while (edges < wanted) begin
          @(posedge din_clk);
          edges++;
        end
        din_run = 1'b0;
        if (edges == 1)
          one_edge_doubles++;
        wait (!din_active);
        wait_cycles(1 + random_below(4));
        start_pulse();
        restart_after_pulse();
      end
    endcase
  endtask

  task automatic stall_episode();
    stall_on();
    wait_cycles(20 + random_below(150));
    case (random_below(3))
      // Full FIFO, then din_clk stops after the last dropped bin
      0: begin
        stop_din();
        wait_cycles(random_below(4));
        traffic_on = 1'b0;
        stall_off();
      end

      1: begin
        start_pulse();
        wait_cycles(random_below(40));
        stall_off();
        finish_pulse();
      end

      default:
        stall_off();
    endcase
  endtask

  task automatic stop_episode();
    stop_din();
    wait_cycles(2 + random_below(200));
    restart_din(random_below(4) != 0, $realtime);
  endtask

  task automatic reset_episode();
    case (random_below(4))
      0: begin
        assert_reset();
        wait_cycles(4 + random_below(8));
        release_reset(random_below(2) == 0);
      end

      // Released with din_clk stopped
      1: begin
        stop_din();
        assert_reset();
        wait_cycles(4 + random_below(8));
        release_reset(1'b0);
        wait_cycles(random_below(30));
        restart_din(random_below(2) == 0, $realtime);
      end

      // A pulse after the release, din_clk still stopped
      2: begin
        stop_din();
        assert_reset();
        wait_cycles(4 + random_below(8));
        release_reset(1'b0);
        wait_cycles(3 + random_below(6));
        start_pulse();
        restart_after_pulse();
      end

      // din_clk stopped inside rst_n
      default: begin
        assert_reset();
        wait_cycles(1 + random_below(3));
        stop_din();
        wait_cycles(random_below(6));
        restart_din(random_below(2) == 0, $realtime);
        wait_cycles(4);
        release_reset(random_below(2) == 0);
      end
    endcase
  endtask

  task automatic run_episode();
    int pick;
    consumer     = 1 + random_below(3);
    every_edge   = random_below(2);
    bin_permille = 150 + random_below(800);
    if (!din_run) begin
      wait_cycles(random_below(8));
      restart_din(random_below(4) != 0, $realtime);
    end
    traffic_on = 1'b1;
    wait_cycles(10 + random_below(120));

    pick = random_below(100);
    if (pick < 30)
      pulse_episode();
    else if (pick < 45)
      stall_episode();
    else if (pick < 55)
      stop_episode();
    else if (pick < 70)
      reset_episode();
    else if (pick < 90)
      double_pulse_episode();
    else
      wait_cycles(random_below(100));

    if (din_run)
      wait_cycles(random_below(5) == 0 ? random_below(4) : 30 + random_below(150));
    quiet_checkpoint(random_below(4) == 0);
  endtask

  // Each segment starts din_clk at its own phase to clk inside rst_n
  task automatic start_segment();
    traffic_on = 1'b0;
    stall_off();
    segment_phase = segment * CLK_PERIOD / segments + (segment % 2) * CLK_PERIOD + 0.001 * (1 + random_below(20));
    phases_run++;
    stop_din();
    if (rst_n)
      assert_reset();
    wait_cycles(4 + random_below(8));
    consumer   = 1 + random_below(3);
    every_edge = 1'b1;
    traffic_on = 1'b1;
    case (random_below(3))
      0: begin
        restart_din(1'b1, $realtime);
        wait_cycles(2 + random_below(10));
        release_reset(random_below(3) == 0);
      end
      1: begin
        release_reset(1'b0);
        wait_cycles(random_below(20));
        restart_din(1'b1, $realtime);
      end
      default: begin
        release_reset(1'b0);
        wait_cycles(3 + random_below(6));
        start_pulse();
        finish_pulse();
        wait_cycles(random_below(30));
        restart_din(1'b1, $realtime);
      end
    endcase
    wait_cycles(40);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin : sequence_run
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("segments=%d", segments));
    void'($value$plusargs("episodes=%d", episodes));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
    random_state  = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    traffic_state = 32'h2545_F491 ^ (seed * 32'hC2B2_AE35);
    if (random_state == 0)
      random_state = 32'h1;
    if (traffic_state == 0)
      traffic_state = 32'h1;

    barriers.push_back(new_barrier(1'b0));
    reset_number = 1;
    epoch        = 1;
    for (segment = 0; segment < segments; segment++) begin
      start_segment();
      for (int episode = 0; episode < episodes; episode++)
        run_episode();
    end
    quiet_checkpoint(1'b0);
    judge_barriers(1'b1);

    note($sformatf("%0d din_clk phases to clk, %0d checkpoints (%0d with drops counted after the last din_clk edge)",
                   phases_run, checkpoints, stopped_drops));
    note($sformatf("%0d pulses (consumers 1/2/3: %0d/%0d/%0d), first read checked after %0d (%0d in the setup window), %0d superseded",
                   pulse_number, pulse_consumers[1], pulse_consumers[2], pulse_consumers[3], first_checked,
                   window_checked, superseded));
    note($sformatf("drops per pulse checked for %0d pulses, %0d with a bin at every edge (%0d to %0d dropped), %0d held 8 words",
                   identity_checked, band_checked, band_low, band_high, full_pulses));
    note($sformatf("%0d restarts after a stopped pulse checked, %0d second pulses after one edge and a stop, %0d pulses ending less than two edges after the one before",
                   stop_checked, one_edge_doubles, quick_repeats));
    note($sformatf("%0d rst_n releases checked (%0d in the setup window, %0d with din_clk stopped), %0d without drops",
                   reset_checked, reset_window, reset_stopped, reset_quiet));
    note($sformatf("%0d drops while the consumer stalled", stall_drops));

    // A sweep that missed a case has not checked it
    if (phases_run < MIN_PHASES)
      fail("coverage", $sformatf("%0d din_clk phases, %0d needed", phases_run, MIN_PHASES));
    if (first_checked == 0 || window_checked == 0 || identity_checked == 0 || band_checked == 0)
      fail("coverage", "pulse first reads, setup window or drop counts not reached");
    if (stop_checked == 0 || one_edge_doubles == 0 || full_pulses == 0)
      fail("coverage", "stopped pulses, second pulse after one edge or full FIFO pulse not reached");
    if (reset_checked == 0 || reset_window == 0 || reset_stopped == 0 || reset_quiet == 0)
      fail("coverage", "rst_n releases not reached in every case");
    if (stopped_drops == 0 || stall_drops == 0)
      fail("coverage", "drops with din_clk stopped not reached");
    for (int mode = 1; mode <= 3; mode++)
      if (pulse_consumers[mode] == 0)
        fail("coverage", $sformatf("no pulse with consumer %0d", mode));
    finish();
  end

endmodule

// ==========================================================================
// eq_core_tb.sv : eq_core bench with early and late estimates
// ==========================================================================

module eq_core_tb;

  // ==========================================================================
  // Limits
  // ==========================================================================
  // The estimate lead follows the default of eight taps: position 0 needs
  // estimates 0 to 4, and the token of position 3m fetches estimate m + 4.
  localparam int LOOK_AHEAD    = 4;
  localparam int LOAD          = LOOK_AHEAD + 1;
  localparam int DEPTH         = 16;
  localparam int LATENCY       = 10;
  localparam int RESET_CYCLES  = 4;
  localparam int FIRST_TOKEN   = 24;
  localparam int MAX_POSITIONS = 1296;
  localparam int MAX_PILOTS    = MAX_POSITIONS / 3;
  localparam int MAX_CYCLES    = 4 * MAX_POSITIONS + 64;
  localparam int MAX_WORDS     = 1 << 17;
  localparam int ERROR_LIMIT   = 20;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk            = 1'b0;
  logic        rst_n          = 1'b0;
  logic [1:0]  cfg_fir_set    = 2'd0;
  logic [8:0]  cfg_last_pilot = 9'd0;
  logic        est_valid      = 1'b0;
  logic        est_first      = 1'b0;
  logic [11:0] est_i          = 12'd0;
  logic [11:0] est_q          = 12'd0;
  logic        pos_valid      = 1'b0;
  logic        pos_first      = 1'b0;
  logic        pos_last       = 1'b0;
  logic        car_valid      = 1'b0;
  logic [11:0] car_i          = 12'd0;
  logic [11:0] car_q          = 12'd0;
  logic [15:0] car_tag        = 16'd0;

  wire  [3:0]  scan_out;
  wire         out_valid;
  wire  [5:0]  out_i;
  wire  [5:0]  out_q;
  wire  [3:0]  out_csi;
  wire  [15:0] out_tag;

  eq_core dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'h0),
    .scan_out       (scan_out),
    .cfg_fir_set    (cfg_fir_set),
    .cfg_last_pilot (cfg_last_pilot),
    .est_valid      (est_valid),
    .est_first      (est_first),
    .est_i          (est_i),
    .est_q          (est_q),
    .pos_valid      (pos_valid),
    .pos_first      (pos_first),
    .pos_last       (pos_last),
    .car_valid      (car_valid),
    .car_i          (car_i),
    .car_q          (car_q),
    .car_tag        (car_tag),
    .out_valid      (out_valid),
    .out_i          (out_i),
    .out_q          (out_q),
    .out_csi        (out_csi),
    .out_tag        (out_tag)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  real         period_ns    = 11.764;
  int unsigned seed         = 1;
  int          errors       = 0;
  longint      carriers     = 0;
  logic [31:0] random_state = 32'h1;

  // Vectors
  logic [31:0] in_words  [0:MAX_WORDS-1];
  logic [31:0] out_words [0:MAX_WORDS-1];
  int          in_count     = 0;
  int          out_count    = 0;
  int          in_index     = 0;
  int          out_index    = 0;

  // One symbol
  int          positions    = 0;
  int          pilots       = 0;
  logic [1:0]  fir_set      = 2'd0;
  logic [23:0] estimate     [0:MAX_PILOTS-1];
  logic [24:0] carrier      [0:MAX_POSITIONS-1];
  logic [15:0] tag          [0:MAX_POSITIONS-1];
  int          token_cycle  [0:MAX_POSITIONS-1];
  int          deadline     [0:MAX_PILOTS-1];
  int          delivery     [0:MAX_PILOTS-1];
  int          token_at     [0:MAX_CYCLES-1];
  int          carrier_at   [0:MAX_CYCLES-1];
  int          estimate_at  [0:MAX_CYCLES-1];
  int          pop_at       [0:MAX_CYCLES-1];
  int          last_cycle   = 0;

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================
  initial begin : core_clock
    real next_edge_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    next_edge_ns = 0.0;
    forever begin
      next_edge_ns = next_edge_ns + period_ns / 2.0;
      #(next_edge_ns - $realtime);
      clk = ~clk;
    end
  end

  initial begin : watchdog
    #(20.0e6);
    fail("watchdog: no verdict after 20 ms");
    finish();
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================
  task automatic fail(input string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors > ERROR_LIMIT) begin
      $display("ERROR more than %0d errors, stopping", ERROR_LIMIT);
      finish();
    end
  endtask

  task automatic finish();
    $display("SUMMARY eq_core seed %0d: %0d errors, %0d carriers, %0.1f us", seed, errors, carriers,
             $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================
  task automatic load_words(input string name, output int count, ref logic [31:0] words [0:MAX_WORDS-1]);
    int fd;
    logic [31:0] word;
    count = 0;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      return;
    end
    while ($fscanf(fd, "%h\n", word) == 1 && count < MAX_WORDS) begin
      words[count] = word;
      count++;
    end
    $fclose(fd);
  endtask

  // Reads the next symbol, false at the end word
  function automatic bit next_symbol();
    logic [31:0] word;
    if (in_index >= in_count)
      return 1'b0;
    word = in_words[in_index];
    if (word[31:30] != 2'd1)
      return 1'b0;
    positions = int'(word[10:0]);
    fir_set   = word[17:16];
    pilots    = positions / 3;
    in_index++;
    for (int k = 0; k < pilots; k++) begin
      estimate[k] = in_words[in_index][23:0];
      in_index++;
    end
    for (int p = 0; p < positions; p++) begin
      carrier[p] = in_words[in_index][24:0];
      tag[p]     = in_words[in_index + 1][15:0];
      in_index   = in_index + 2;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Schedules
  // ==========================================================================
  // Tokens come two to four cycles apart with the carrier two cycles after
  // its token. Estimate k must be written before the token that first needs
  // it, and the FIFO count after a write never exceeds its 16 entries.
  task automatic plan_tokens();
    int cycle;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      token_at[c]    = -1;
      carrier_at[c]  = -1;
      estimate_at[c] = -1;
      pop_at[c]      = 0;
    end
    cycle = FIRST_TOKEN;
    for (int p = 0; p < positions; p++) begin
      token_cycle[p]   = cycle;
      token_at[cycle]  = p;
      if (carrier[p][24])
        carrier_at[cycle + 2] = p;
      cycle = cycle + ((random32() % 3 == 0) ? random_range(3, 4) : 2);
    end
    last_cycle = cycle + LATENCY + 8;

    pop_at[token_cycle[0]] = LOAD;
    for (int k = 0; k < pilots; k++)
      deadline[k] = (k < LOAD) ? token_cycle[0] - 1 : token_cycle[3 * (k - LOOK_AHEAD)] - 1;
    for (int k = LOAD; k < pilots; k++)
      pop_at[token_cycle[3 * (k - LOOK_AHEAD)]] = 1;
  endtask

  // Each estimate one to three cycles before the token that needs it
  task automatic plan_late();
    int cycle;
    int latest;
    cycle = last_cycle;
    for (int k = pilots - 1; k >= 0; k--) begin
      latest      = deadline[k] - random_range(0, 2);
      cycle       = (latest < cycle - 1) ? latest : cycle - 1;
      delivery[k] = cycle;
    end
    for (int k = 0; k < pilots; k++)
      estimate_at[delivery[k]] = k;
  endtask

  // Estimates as early as the FIFO count allows, up to a target count,
  // either only in the cycles of tokens or never with the first token
  task automatic plan_early(input int target, input bit on_tokens, input bit skip_first);
    int k;
    int count;
    k     = 0;
    count = 0;
    for (int c = 1; c < last_cycle && k < pilots; c++) begin
      count = count - pop_at[c];
      if (c == deadline[k] ||
          (count + 1 <= target && (!on_tokens || token_at[c] >= 0 || c < token_cycle[0]) &&
           !(skip_first && c == token_cycle[0]))) begin
        if (count + 1 > DEPTH)
          fail($sformatf("schedule: estimate %0d finds the FIFO full at its deadline", k));
        estimate_at[c] = k;
        delivery[k]    = c;
        count++;
        k++;
      end
    end
  endtask

  // ==========================================================================
  // Symbol pass: drive on the falling edge, compare on the falling edge
  // ==========================================================================
  task automatic run_symbol(input string what, input int first_output);
    int     index;
    int     seen;
    int     position;
    logic [31:0] word;
    cfg_fir_set    = fir_set;
    cfg_last_pilot = 9'(pilots - 1);
    seen = 0;
    for (int c = 0; c <= last_cycle; c++) begin
      @(negedge clk);

      // Output of the carrier driven LATENCY cycles ago
      position = (c >= LATENCY) ? carrier_at[c - LATENCY] : -1;
      if (out_valid !== (position >= 0))
        fail($sformatf("%s cycle %0d: out_valid %b, carrier expected %0d", what, c, out_valid, position >= 0));
      else if (position >= 0) begin
        index = first_output + seen;
        word  = out_words[index];
        if ({out_tag, out_i, out_q, out_csi} !== word)
          fail($sformatf("%s position %0d: expected tag 0x%04h word 0x%04h, got tag 0x%04h word 0x%04h",
                         what, position, word[31:16], word[15:0], out_tag, {out_i, out_q, out_csi}));
        seen++;
        carriers++;
      end

      // The block copies its configuration at the first token, so the
      // inputs take random values after it. Flags are random without their
      // valid, as their data are.
      if (c > token_cycle[0]) begin
        cfg_fir_set    = 2'(random32());
        cfg_last_pilot = 9'(random32());
      end

      // Inputs of this cycle
      est_valid = (estimate_at[c] >= 0);
      est_first = (estimate_at[c] >= 0) ? (estimate_at[c] == 0) : 1'(random32());
      est_i     = (estimate_at[c] >= 0) ? estimate[estimate_at[c]][23:12] : 12'(random32());
      est_q     = (estimate_at[c] >= 0) ? estimate[estimate_at[c]][11:0] : 12'(random32());
      pos_valid = (token_at[c] >= 0);
      pos_first = (token_at[c] >= 0) ? (token_at[c] == 0) : 1'(random32());
      pos_last  = (token_at[c] >= 0) ? (token_at[c] == positions - 1) : 1'(random32());
      car_valid = (carrier_at[c] >= 0);
      car_i     = (carrier_at[c] >= 0) ? carrier[carrier_at[c]][23:12] : 12'(random32());
      car_q     = (carrier_at[c] >= 0) ? carrier[carrier_at[c]][11:0] : 12'(random32());
      car_tag   = (carrier_at[c] >= 0) ? tag[carrier_at[c]] : 16'(random32());
    end
  endtask

  // ==========================================================================
  // Reset with transfers offered: none may be taken
  // ==========================================================================
  task automatic reset_offered(input string what);
    @(negedge clk);
    rst_n = 1'b0;
    for (int c = 0; c < RESET_CYCLES; c++) begin
      est_valid = 1'b1;
      est_first = 1'b1;
      pos_valid = 1'b1;
      pos_first = 1'b1;
      car_valid = 1'b1;
      car_tag   = 16'(random32());
      car_i     = 12'(random32());
      car_q     = 12'(random32());
      @(negedge clk);
      if (out_valid !== 1'b0)
        fail($sformatf("%s: out_valid %b in reset", what, out_valid));
    end
    // Released in the same half cycle as the offers end
    rst_n     = 1'b1;
    est_valid = 1'b0;
    est_first = 1'b0;
    pos_valid = 1'b0;
    pos_first = 1'b0;
    car_valid = 1'b0;
    for (int c = 0; c < LATENCY + 4; c++) begin
      @(negedge clk);
      if (out_valid !== 1'b0)
        fail($sformatf("%s: out_valid %b %0d cycles after the release, from a carrier offered in reset",
                       what, out_valid, c + 1));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    int symbol;
    int first_output;
    int target;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1;

    load_words("tests/cases/eq_core_in.hex", in_count, in_words);
    load_words("tests/cases/eq_core_out.hex", out_count, out_words);
    if (out_count == 0 || out_words[0] != out_count - 1)
      fail($sformatf("eq_core_out.hex holds %0d words for %0d carriers", out_count, out_words[0]));

    #(1.0);
    reset_offered("power-up reset");

    // Each symbol twice, estimates late and then early, both against the model
    symbol    = 0;
    in_index  = 0;
    out_index = 1;
    while (next_symbol()) begin
      first_output = out_index;
      plan_tokens();
      plan_late();
      run_symbol($sformatf("symbol %0d late", symbol), first_output);
      target = (symbol % 2 == 0) ? DEPTH : random_range(8, DEPTH - 1);
      for (int c = 0; c < MAX_CYCLES; c++)
        estimate_at[c] = -1;
      plan_early(target, symbol % 3 == 1, symbol % 3 == 2);
      run_symbol($sformatf("symbol %0d early to %0d", symbol, target), first_output);
      for (int p = 0; p < positions; p++)
        if (carrier[p][24])
          out_index++;
      if (symbol == 5)
        reset_offered("reset between symbols");
      symbol++;
    end
    if (out_index != out_count)
      fail($sformatf("%0d of %0d expected carriers reached", out_index - 1, out_count - 1));
    // The RTL ties scan_out low and the netlist ends a chain there, so only
    // a known level is required of both
    if ($isunknown(scan_out))
      fail($sformatf("scan_out 0x%h is unknown", scan_out));
    repeat (4) @(negedge clk);
    finish();
  end

endmodule

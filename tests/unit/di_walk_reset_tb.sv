// ==========================================================================
// di_walk_reset_tb.sv : resets inside the deinterleavers' pointer walk
// ==========================================================================

module di_walk_reset_tb;

  localparam logic [6:0] ADDR_CTRL      = 7'h01;
  localparam logic [6:0] ADDR_IRQ_MASK  = 7'h07;

  localparam int MAX_WORDS    = 1 << 17;
  localparam int RESET_CYCLES = 4;
  localparam int SOFT_CYCLES  = 8;
  localparam int WALK_CYCLES  = 96;
  localparam int EXTRA_WINDOW = 2000;

  // ==========================================================================
  // Ports and bus models
  // ==========================================================================
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic [3:0]  scan_in   = 4'h0;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;

  wire  [11:0] din_data;
  wire         din_clk;
  wire         din_valid;
  wire         din_start;
  wire  [7:0]  dout_data;
  wire         dout_clk;
  wire         dout_valid;
  wire         dout_start;
  wire         spi_sck;
  wire         spi_csn;
  wire         spi_mosi;
  wire         spi_miso;
  wire  [3:0]  scan_out;
  wire         lock;
  wire         irq;

  pullup (spi_miso);

  din_driver u_din (
    .din_clk   (din_clk),
    .din_data  (din_data),
    .din_valid (din_valid),
    .din_start (din_start)
  );

  spi_master u_spi (
    .spi_sck  (spi_sck),
    .spi_csn  (spi_csn),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  dout_monitor u_mon (
    .clk        (clk),
    .rst_n      (rst_n),
    .dout_clk   (dout_clk),
    .dout_data  (dout_data),
    .dout_valid (dout_valid),
    .dout_start (dout_start)
  );

  jibe_dem dut (
    .din_data   (din_data),
    .din_clk    (din_clk),
    .din_valid  (din_valid),
    .din_start  (din_start),
    .dout_data  (dout_data),
    .dout_clk   (dout_clk),
    .dout_valid (dout_valid),
    .dout_start (dout_start),
    .clk        (clk),
    .rst_n      (rst_n),
    .spi_sck    (spi_sck),
    .spi_csn    (spi_csn),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .scan_in    (scan_in),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_out   (scan_out),
    .lock       (lock),
    .irq        (irq)
  );

  // Datapath reset of plan 3.3 and the pointer unit's state, read by name
  wire       datapath_rst_n = dut.datapath_rst_n;
  wire [8:0] unit_count     = dut.u_di_pointers.count;
  wire       walk_busy      = dut.u_di_pointers.walk_busy;
  wire       walk_write     = dut.u_di_pointers.walk_write;
  wire [6:0] walk_class     = dut.u_di_pointers.walk_class;

  // ==========================================================================
  // Run settings and state
  // ==========================================================================
  real         period_ns    = 11.764;
  string       case_name    = "di_walk_mode1";
  string       case_dir     = "build/unit/cases";
  string       reset_kind   = "rst_n";
  int          walk_number  = 2;
  int unsigned seed         = 1;
  int          timeout_us   = 20000;

  int          errors       = 0;
  longint      cycle        = 0;
  logic [31:0] random_state;

  logic [31:0] in_words [0:MAX_WORDS-1];
  int          in_count     = 0;
  int          case_mode    = 1;
  bit          stream_stop  = 1'b0;

  // Walks and symbol starts seen
  int          walks_started = 0;
  real         walk_start_ns [$];
  real         symbol_start_ns [$];
  bit          busy_previous = 1'b0;
  bit          busy_sampled  = 1'b0;
  int          class_sampled = 0;
  bit          reset_in_walk = 1'b0;
  int          reset_class   = -1;
  int          datapath_resets = 0;

  // ==========================================================================
  // Clock, watchdog and reporting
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

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin : watchdog
    void'($value$plusargs("timeout_us=%d", timeout_us));
    #(1000.0 * timeout_us);
    fail($sformatf("watchdog: no verdict after %0d us", timeout_us));
    finish();
  end

  function automatic int total_errors();
    return errors + u_spi.errors + u_mon.errors;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endtask

  task automatic note(input string text);
    $display("NOTE  %0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endtask

  task automatic finish();
    int total;
    total = total_errors();
    $display("SUMMARY case %s reset %s walk %0d: %0d errors, %0d carriers, reset at walk class %0d",
             case_name, reset_kind, walk_number, total, u_mon.carriers, reset_class);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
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
  // Walk and reset observers
  // ==========================================================================
  always @(posedge clk) begin
    if (walk_busy === 1'b1 && !busy_previous) begin
      walks_started++;
      walk_start_ns.push_back($realtime);
    end
    busy_previous = (walk_busy === 1'b1);
    busy_sampled  = (walk_busy === 1'b1) || (walk_write === 1'b1);
    class_sampled = (walk_busy === 1'b1) ? int'(walk_class) : 0;
  end

  // I half of each bin, sampled where the part samples it
  always @(negedge din_clk)
    if (din_valid === 1'b1 && din_start === 1'b1)
      symbol_start_ns.push_back($realtime);

  // Count and walk clear while the datapath reset is low
  always @(negedge datapath_rst_n) begin
    datapath_resets++;
    if (busy_sampled) begin
      reset_in_walk = 1'b1;
      reset_class   = class_sampled;
    end
    #(0.1);
    if (unit_count !== 9'd0 || walk_busy !== 1'b0 || walk_write !== 1'b0)
      fail($sformatf("in reset: count %0d, walk_busy %b, walk_write %b", unit_count, walk_busy, walk_write));
  end

  // First cycles after the datapath reset ends
  always @(posedge datapath_rst_n)
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      @(posedge clk);
      #(0.1);
      if (unit_count !== 9'd0 || walk_busy !== 1'b0 || walk_write !== 1'b0)
        fail($sformatf("cycle %0d after reset: count %0d, walk_busy %b, walk_write %b",
                       edge_index, unit_count, walk_busy, walk_write));
    end

  // ==========================================================================
  // Case vectors and stream
  // ==========================================================================
  task automatic load_case();
    int fd;
    string in_file;
    in_file = {case_dir, "/", case_name, "_in.hex"};
    fd = $fopen(in_file, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", in_file));
      return;
    end
    $fclose(fd);
    for (int n = 0; n < MAX_WORDS; n++)
      in_words[n] = 32'hFFFF_FFFF;
    $readmemh(in_file, in_words);
    in_count = 0;
    while (in_count < MAX_WORDS && in_words[in_count][31:30] != 2'd3)
      in_count++;
    if (in_count == MAX_WORDS)
      fail($sformatf("%s has no end-of-stream word", in_file));
    for (int n = in_count - 1; n >= 0; n--)
      if (in_words[n][31:30] == 2'd1 && in_words[n][22:16] == 7'h02)
        case_mode = (in_words[n][1:0] == 2'd0) ? 1 : int'(in_words[n][1:0]);
    u_mon.load(case_name, {case_dir, "/", case_name, "_out.hex"});
    note($sformatf("case %s: %0d input words, %0d expected carriers, mode %0d",
                   case_name, in_count, u_mon.expected_count, case_mode));
  endtask

  task automatic stream_case();
    logic [31:0] word;
    for (int index = 0; index < in_count && !stream_stop; index++) begin
      word = in_words[index];
      case (word[31:30])
        2'd0:
          u_din.push_bin(word[24], word[23:12], word[11:0]);
        2'd1: begin
          u_din.wait_empty();
          u_din.wait_rises(2);
          if (!stream_stop) begin
            u_spi.write(word[22:16], word[7:0]);
            repeat (6) @(posedge clk);
          end
        end
        2'd2:
          u_din.push_idle(int'(word[15:0]));
        default: ;
      endcase
    end
    u_din.wait_empty();
    u_din.wait_rises(2);
  endtask

  // Rest of the expected carriers, then a window for extra ones
  task automatic drain(input string what);
    longint last_progress;
    int     last_index;
    last_progress = cycle;
    last_index    = u_mon.next_index;
    while (!u_mon.complete()) begin
      @(posedge clk);
      if (u_mon.next_index != last_index) begin
        last_index    = u_mon.next_index;
        last_progress = cycle;
      end
      if (cycle - last_progress > 60000) begin
        fail($sformatf("%s: output stopped at carrier %0d of %0d", what, u_mon.next_index, u_mon.expected_count));
        break;
      end
    end
    repeat (EXTRA_WINDOW) @(posedge clk);
    u_mon.set_mode(u_mon.FREE);
    note($sformatf("%s: %0d of %0d expected carriers compared", what, u_mon.next_index, u_mon.expected_count));
  endtask

  // ==========================================================================
  // Resets inside the walk
  // ==========================================================================

  // rst_n at its minimum length from a drawn class of the chosen walk
  task automatic reset_pin_in_walk();
    int target;
    target = random_range(1, WALK_CYCLES - 4);
    wait (walks_started >= walk_number);
    while (!(walk_busy === 1'b1 && int'(walk_class) >= target))
      @(posedge clk);
    #(1.0);
    stream_stop = 1'b1;
    u_din.close();
    u_mon.set_mode(u_mon.FREE);
    rst_n = 1'b0;
    #(RESET_CYCLES * period_ns);
    rst_n = 1'b1;
  endtask

  // CTRL SOFT_RESET timed from the previous walk. Every symbol of the group
  // has the same length, so walk n starts the symbols of one pointer step
  // after walk n - 1.
  task automatic soft_reset_in_walk(input real edge24_lead_ns);
    int  step_symbols;
    int  last_start;
    real symbol_ns;
    real target_ns;
    real write_ns;
    step_symbols = (case_mode == 1) ? 4 : (case_mode == 2) ? 2 : 1;
    wait (walks_started >= walk_number - 1);
    last_start = symbol_start_ns.size() - 1;
    if (last_start < 1) begin
      fail("soft reset: fewer than two symbol starts before the walk");
      return;
    end
    symbol_ns = symbol_start_ns[last_start] - symbol_start_ns[last_start - 1];
    target_ns = walk_start_ns[walk_number - 2] + step_symbols * symbol_ns
                + random_range(16, WALK_CYCLES - 32) * period_ns;

    // The pulse starts one to five cycles after edge 24
    write_ns = target_ns - edge24_lead_ns - 3.0 * period_ns;
    if (write_ns <= $realtime) begin
      fail("soft reset: the walk comes too soon for the CTRL write");
      return;
    end
    #(write_ns - $realtime);
    fork
      u_spi.write(ADDR_CTRL, 8'h02);
      begin
        @(u_spi.edge24);
        stream_stop = 1'b1;
        u_din.close();
        u_mon.set_mode(u_mon.FREE);
      end
    join
    repeat (SOFT_CYCLES + 4) @(posedge clk);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : run
    real frame_ns;
    real edge24_lead_ns;
    int  resets_before;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("walk=%d", walk_number));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    if (reset_kind != "rst_n" && reset_kind != "soft")
      fail($sformatf("unknown +reset=%s", reset_kind));
    if (walk_number < 2)
      fail("+walk must be 2 or more");

    rst_n = 1'b0;
    #(10 * period_ns);
    rst_n = 1'b1;
    #(200.0);
    load_case();
    if (total_errors() > 0)
      finish();

    // Lead of edge 24 over the start of a write frame
    frame_ns = $realtime;
    u_spi.write(ADDR_IRQ_MASK, 8'h00);
    edge24_lead_ns = u_spi.edge24_ns - frame_ns;
    #(200.0);

    // Pass 1: the case up to a reset inside the walk
    resets_before = datapath_resets;
    u_mon.start_compare();
    stream_stop = 1'b0;
    fork
      stream_case();
      begin
        if (reset_kind == "rst_n")
          reset_pin_in_walk();
        else
          soft_reset_in_walk(edge24_lead_ns);
      end
    join
    repeat (4) @(posedge clk);
    u_mon.set_mode(u_mon.FORBID);
    note($sformatf("pass 1: %0d walks seen, %0d carriers compared before the %s reset",
                   walks_started, u_mon.next_index, reset_kind));
    if (datapath_resets - resets_before != 1)
      fail($sformatf("%0d datapath resets in pass 1, expected one", datapath_resets - resets_before));
    if (!reset_in_walk)
      fail($sformatf("the %s reset did not fall inside walk %0d", reset_kind, walk_number));
    else
      note($sformatf("%s reset asserted at walk class %0d", reset_kind, reset_class));

    // Pass 2: the whole case again, compared from its first output symbol
    repeat (20) @(posedge clk);
    u_din.open();
    u_din.wait_rises(3);
    walks_started = 0;
    walk_start_ns.delete();
    symbol_start_ns.delete();
    stream_stop = 1'b0;
    u_mon.start_compare();
    stream_case();
    drain("pass 2, after the reset");
    if (walks_started == 0)
      fail("pass 2: no pointer walk after the restart");
    finish();
  end

endmodule

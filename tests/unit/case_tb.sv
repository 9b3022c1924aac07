// ==========================================================================
// case_tb.sv : one model case through jibe_dem, every carrier compared
// ==========================================================================

module case_tb;

  localparam logic [6:0] ADDR_MODE       = 7'h02;
  localparam logic [6:0] ADDR_FIRST_SEG  = 7'h03;
  localparam logic [6:0] ADDR_FIR_SET    = 7'h04;
  localparam logic [6:0] ADDR_STATUS     = 7'h05;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h06;
  localparam logic [6:0] ADDR_DROP       = 7'h08;
  localparam logic [6:0] ADDR_FRAMING    = 7'h0A;
  localparam logic [6:0] ADDR_SYMBOLS    = 7'h0B;

  localparam logic [7:0] RESET_MODE      = 8'h17;
  localparam logic [7:0] RESET_FIRST_SEG = 8'h0F;

  localparam int          MAX_WORDS    = 1 << 18;
  localparam logic [31:0] FILL_WORD    = 32'hFFFF_FFFF;
  localparam int          ERROR_LIMIT  = 20;
  localparam int          RESET_CYCLES = 10;
  localparam int          WRITE_CYCLES = 4;
  localparam int          LOCK_GROUPS  = 4;
  localparam int          STALL_CYCLES = 20000;
  localparam int          EXTRA_WINDOW = 4000;
  localparam int          SEGMENTS     = 33;
  localparam real         DIN_FAST_PPM = 200.0;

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

  // ==========================================================================
  // Run settings and state
  // ==========================================================================
  real         period_ns        = 11.764;
  string       case_dir         = "";
  string       case_name        = "";
  int unsigned seed             = 1;
  int          timeout_us       = 10000;

  int          errors           = 0;
  longint      cycle            = 0;
  longint      complete_cycle   = 0;
  logic [31:0] random_state;
  bit          finished         = 1'b0;

  // Case vectors
  logic [31:0] in_words [0:MAX_WORDS-1];
  int          in_count         = 0;
  int          case_bins        = 0;
  int          case_starts      = 0;
  int          planned_framing  = 0;

  // Stream progress and register shadow
  logic [7:0]  mode_register    = RESET_MODE;
  logic [7:0]  first_register   = RESET_FIRST_SEG;
  int          bins_sent        = 0;
  int          starts_sent      = 0;
  int          groups_sent      = 0;

  // Pin observers
  bit          checking         = 1'b0;
  bit          lock_level       = 1'b0;
  bit          lock_due         = 1'b0;
  bit          lock_late        = 1'b0;
  int          lock_changes     = 0;
  int          lock_rise_groups = -1;
  bit          irq_reported     = 1'b0;
  longint      idle_data_count  = 0;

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
    fail($sformatf("watchdog: no verdict after %0d us, %0d of %0d bins sent, %0d of %0d carriers compared",
                   timeout_us, bins_sent, case_bins, u_mon.next_index, u_mon.expected_count));
    finish();
  end

  function automatic int total_errors();
    return errors + u_spi.errors + u_mon.errors;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endtask

  task automatic note(input string text);
    $display("NOTE  %0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endtask

  task automatic finish();
    int    total;
    string lock_text;
    if (finished)
      return;
    finished = 1'b1;
    total = total_errors();
    lock_text = (lock_rise_groups < 0) ? "never rose" : $sformatf("rose at group %0d", lock_rise_groups);
    $display("SUMMARY case %s: %0d errors, %0d carriers, %0d of %0d expected compared, %0d symbols, lock %s, %0.1f us",
             case_name, total, u_mon.carriers, u_mon.next_index, u_mon.expected_count, starts_sent,
             lock_text, $realtime / 1000.0);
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
  // Pin observers
  // ==========================================================================
  // Every pin is sampled just before a rising clk edge, where the registers
  // behind lock, irq and the output bus hold the value of the cycle before.

  // Lock needs four consecutive candidates, each from a complete group. The
  // cases carry the standard's pilot sequence, so lock rises after the
  // fourth group and never falls. It is due once the fifth group has been
  // sent, which leaves every pipeline and FIFO latency a whole group.
  always @(posedge clk) begin
    if (checking) begin
      if (lock === 1'b1 && !lock_level) begin
        lock_changes++;
        if (lock_rise_groups < 0) begin
          lock_rise_groups = groups_sent;
          note($sformatf("lock rose, %0d complete groups sent", groups_sent));
        end
        if (groups_sent < LOCK_GROUPS)
          fail($sformatf("lock rose with only %0d complete groups sent, %0d consecutive candidates are needed",
                         groups_sent, LOCK_GROUPS));
      end else if (lock !== 1'b1 && lock_level) begin
        lock_changes++;
        fail($sformatf("lock fell with %0d complete groups sent, no reset and the pilot sequence unbroken",
                       groups_sent));
      end
      if (lock_due && lock !== 1'b1 && !lock_late) begin
        lock_late = 1'b1;
        fail($sformatf("lock low with %0d complete groups sent", groups_sent));
      end
      lock_level = (lock === 1'b1);
    end
  end

  // IRQ_MASK keeps its reset value of 0 in every case
  always @(posedge clk)
    if (checking && irq !== 1'b0 && !irq_reported) begin
      irq_reported = 1'b1;
      fail("irq high with IRQ_MASK 0");
    end

  // Output data is 0 between carriers
  always @(posedge clk)
    if (checking && dout_valid === 1'b0 && dout_data !== 8'h00) begin
      if (idle_data_count == 0)
        fail($sformatf("dout_data 0x%02h while dout_valid is low", dout_data));
      idle_data_count++;
    end

  // ==========================================================================
  // Case vectors
  // ==========================================================================
  task automatic load_case();
    int          fd;
    int          malformed;
    bit          bad;
    string       in_file;
    logic [31:0] word;
    in_file = {case_dir, "/", case_name, "_in.hex"};
    fd = $fopen(in_file, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", in_file));
      return;
    end
    $fclose(fd);

    // Words past the file keep the fill, which is no valid word
    for (int n = 0; n < MAX_WORDS; n++)
      in_words[n] = FILL_WORD;
    $readmemh(in_file, in_words);

    // Word scan up to the end word
    in_count  = 0;
    malformed = 0;
    word      = FILL_WORD;
    while (in_count < MAX_WORDS) begin
      word = in_words[in_count];
      if (word[31:30] == 2'd3)
        break;
      case (word[31:30])
        2'd0:    bad = (word[29:25] != 5'd0);
        2'd1:    bad = (word[29:23] != 7'd0) || (word[15:8] != 8'd0);
        default: bad = (word[29:16] != 14'd0);
      endcase
      if (bad && malformed == 0)
        fail($sformatf("%s: word %0d (0x%08h) has bits set outside its fields", in_file, in_count, word));
      if (bad)
        malformed++;
      if (word[31:30] == 2'd0) begin
        case_bins++;
        if (word[24])
          case_starts++;
      end
      in_count++;
    end
    if (in_count == MAX_WORDS)
      fail($sformatf("%s holds more than %0d words", in_file, MAX_WORDS - 1));
    else if (word[31:30] != 2'd3 || word[29:8] != 22'd0)
      fail($sformatf("%s has no end-of-stream word", in_file));
    else
      planned_framing = int'(word[7:0]);
    if (malformed > 1)
      fail($sformatf("%s: %0d malformed words in all", in_file, malformed));
    if (case_starts == 0)
      fail($sformatf("%s holds no start bin", in_file));

    u_mon.load(case_name, {case_dir, "/", case_name, "_out.hex"});
    if (u_mon.expected_count == 0)
      fail($sformatf("case %s expects no carrier", case_name));
    note($sformatf("case %s: %0d input words, %0d bins, %0d symbols, %0d framing errors planned, %0d expected carriers",
                   case_name, in_count, case_bins, case_starts, planned_framing, u_mon.expected_count));
  endtask

  // Bins of a symbol up to the end of its group, from the registers that
  // the symbol's start bin takes
  function automatic int group_end_bin();
    int mode;
    int segments;
    int first;
    mode     = (mode_register[1:0] == 2'd0) ? 1 : int'(mode_register[1:0]);
    segments = mode_register[2] ? 3 : 1;
    first    = int'(first_register[5:0]);
    if (first > SEGMENTS - segments)
      first = SEGMENTS - segments;
    return (first + segments) * (108 << (mode - 1));
  endfunction

  // The write takes effect before the next start bin is pushed, so it
  // applies to the next symbol
  task automatic write_register(input logic [6:0] address, input logic [7:0] data);
    case (address)
      ADDR_MODE:      mode_register  = data;
      ADDR_FIRST_SEG: first_register = data;
      ADDR_FIR_SET:   ;
      default: begin
        fail($sformatf("register write 0x%02h to 0x%02h: only MODE, FIRST_SEG and FIR_SET are expected in a case",
                       data, address));
        return;
      end
    endcase
    u_din.wait_empty();
    u_din.wait_rises(random_range(2, 5));
    #(random_range(0, 99) * period_ns / 100.0);
    u_spi.write(address, data);
    repeat (WRITE_CYCLES + 2) @(posedge clk);
  endtask

  task automatic stream_case();
    logic [31:0] word;
    int          symbol_bins;
    int          group_end;
    symbol_bins = 0;
    group_end   = -1;
    for (int index = 0; index < in_count; index++) begin
      word = in_words[index];
      case (word[31:30])
        2'd0: begin
          if (word[24]) begin
            starts_sent++;
            symbol_bins = 0;
            group_end   = group_end_bin();
          end
          u_din.push_bin(word[24], word[23:12], word[11:0]);
          bins_sent++;
          if (starts_sent > 0)
            symbol_bins++;
          if (symbol_bins == group_end) begin
            groups_sent++;
            if (groups_sent == LOCK_GROUPS + 1)
              lock_due = 1'b1;
          end
        end
        2'd1:
          write_register(word[22:16], word[7:0]);
        2'd2:
          u_din.push_idle(int'(word[15:0]));
        default: ;
      endcase
    end
    u_din.wait_empty();
    u_din.wait_rises(2);
    note($sformatf("stream sent: %0d bins, %0d symbols, %0d complete groups", bins_sent, starts_sent, groups_sent));
  endtask

  // Rest of the expected carriers after the input has ended
  task automatic drain();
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
      if (cycle - last_progress > STALL_CYCLES) begin
        fail($sformatf("output stopped at carrier %0d of %0d, none for %0d cycles",
                       u_mon.next_index, u_mon.expected_count, STALL_CYCLES));
        break;
      end
    end
    complete_cycle = cycle;
  endtask

  // ==========================================================================
  // Registers after the case
  // ==========================================================================
  task automatic expect_register(input logic [6:0] address, input logic [7:0] value, input string name);
    logic [7:0] data;
    u_spi.read(address, data);
    if (data !== value)
      fail($sformatf("%s (0x%02h) reads 0x%02h, expected 0x%02h", name, address, data, value));
  endtask

  task automatic check_registers();
    logic [7:0] status;
    logic [7:0] irq_status;
    irq_status = {4'd0, lock_changes > 0, groups_sent > 0, planned_framing > 0, 1'b0};
    expect_register(ADDR_DROP, 8'h00, "DROP_COUNT");
    expect_register(ADDR_FRAMING, (planned_framing > 255) ? 8'hFF : 8'(planned_framing), "FRAMING_COUNT");
    expect_register(ADDR_SYMBOLS, 8'(starts_sent), "SYMBOL_COUNT");
    expect_register(ADDR_IRQ_STATUS, irq_status, "IRQ_STATUS");

    // STATUS bit 1 depends on when the last restart fell against the last
    // carrier, which the bench does not know, so it is left out
    u_spi.read(ADDR_STATUS, status);
    if (status[0] !== lock || status[7:2] !== 6'd0)
      fail($sformatf("STATUS (0x%02h) reads 0x%02h with the lock pin at %b", ADDR_STATUS, status, lock));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : run
    int errors_before;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0)
      random_state = 32'h1;
    u_din.core_half_ns = period_ns / 2.0;

    // Power-up reset
    #(1.0);
    rst_n = 1'b0;
    #(RESET_CYCLES * period_ns);
    rst_n    = 1'b1;
    checking = 1'b1;
    #(200.0);

    // A case that cannot be streamed as given ends the run here
    errors_before = total_errors();
    if (case_dir == "" || case_name == "")
      fail("+cases=DIR and +case=NAME are both needed");
    else if (period_ns > u_din.period_ns / 2.0 * (1.0 + DIN_FAST_PPM * 1.0e-6))
      fail($sformatf("din_clk %0.3f ns is more than %0.0f ppm fast of half of clk %0.3f ns, bins would be dropped",
                     u_din.period_ns, DIN_FAST_PPM, period_ns));
    else
      load_case();
    if (total_errors() > errors_before)
      finish();
    note($sformatf("clk %0.3f ns, din_clk %0.3f ns, seed %0d", period_ns, u_din.period_ns, seed));

    u_mon.start_compare();
    u_din.wait_rises(random_range(0, 63));
    stream_case();
    drain();
    if (groups_sent >= LOCK_GROUPS)
      lock_due = 1'b1;

    // The monitor keeps comparing, so an extra carrier is still an error
    // while the registers are read
    check_registers();
    while (cycle < complete_cycle + EXTRA_WINDOW)
      @(posedge clk);
    u_mon.set_mode(u_mon.FREE);
    if (u_mon.skipped > 0)
      note($sformatf("%0d carriers of cut groups not compared", u_mon.skipped));
    if (idle_data_count > 0)
      note($sformatf("%0d samples of nonzero dout_data with dout_valid low", idle_data_count));
    if (groups_sent < LOCK_GROUPS)
      note($sformatf("only %0d complete groups, lock not expected", groups_sent));
    else if (lock !== 1'b1)
      fail("lock low at the end of the case");
    finish();
  end

endmodule

// ==========================================================================
// din_stop_tb.sv : bins around din_clk stops and reset releases
// ==========================================================================

module din_stop_tb;

  localparam logic [6:0] ADDR_CTRL       = 7'h01;
  localparam logic [6:0] ADDR_STATUS     = 7'h05;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h06;
  localparam logic [6:0] ADDR_IRQ_MASK   = 7'h07;
  localparam logic [6:0] ADDR_DROP       = 7'h08;
  localparam logic [6:0] ADDR_FRAMING    = 7'h0A;
  localparam logic [6:0] ADDR_SYMBOLS    = 7'h0B;

  localparam int MAX_WORDS     = 1 << 17;
  localparam int RESET_CYCLES  = 6;
  localparam int WRITE_CYCLES  = 4;
  localparam int EXTRA_WINDOW  = 2000;
  localparam int BIN_LEAD      = 12;
  localparam int SOFT_STOP_US  = 100;
  localparam int READ_AFTER_NS = 2000;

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
  real         period_ns    = 11.764;
  string       test_name    = "group_stop";
  string       case_dir     = "build/unit/din_stop/cases";
  int unsigned seed         = 1;
  int          timeout_us   = 2000;

  int          errors       = 0;
  longint      cycle        = 0;
  logic [31:0] random_state;

  logic [31:0] in_words [0:MAX_WORDS-1];
  int          in_count     = 0;
  int          symbols_sent = 0;
  int          stops_done   = 0;

  // Plain bins, one a din_clk cycle, while traffic_on
  bit          traffic_on   = 1'b0;
  bit          mismatch_due = 1'b0;

  // irq must stay low while irq_quiet is set
  bit          irq_quiet    = 1'b0;
  string       quiet_reason = "";
  bit          irq_reported = 1'b0;

  // Lock must hold once it is gained
  bit          lock_watch   = 1'b0;
  bit          lock_rose    = 1'b0;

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
    $display("SUMMARY test %s: %0d errors, %0d carriers, %0d SPI frames, %0d din_clk stops, %0.1f us",
             test_name, total, u_mon.carriers, u_spi.frames, stops_done, $realtime / 1000.0);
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

  // ==========================================================================
  // Basic actions
  // ==========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  task automatic read_reg(input logic [6:0] address, output int value);
    logic [7:0] data;
    u_spi.read(address, data);
    value = int'(data);
  endtask

  task automatic expect_reg(input logic [6:0] address, input int value, input string what);
    int data;
    read_reg(address, data);
    if (data != value)
      fail($sformatf("%s: register 0x%02h reads 0x%02h, expected 0x%02h", what, address, data, value));
  endtask

  task automatic pulse_rst_n(input int cycles);
    rst_n = 1'b0;
    #(cycles * period_ns);
    rst_n = 1'b1;
  endtask

  always @(posedge clk)
    if (irq_quiet && irq !== 1'b0 && !irq_reported) begin
      irq_reported = 1'b1;
      fail($sformatf("irq rises %s", quiet_reason));
    end

  always @(posedge lock)
    lock_rose = 1'b1;

  always @(negedge lock)
    if (lock_watch && lock_rose)
      fail("lock falls after it was gained");

  // Bins that the datapath discards before its first start bin, so the FIFO
  // never fills. A requested mismatch sends one bin whose Q half is idle.
  task automatic plain_traffic();
    while (traffic_on) begin
      if (mismatch_due) begin
        u_din.push({1'b1, 1'b0, 1'b0, 1'b0, 4'h0, 12'(random32()), 12'h000});
        mismatch_due = 1'b0;
      end else
        u_din.push_bin(1'b0, 12'(random32()), 12'(random32()));
    end
  endtask

  // Ends the traffic after the rising edge sampled here, so the last bin's
  // Q half is sampled at the next rising edge, which is returned
  task automatic last_bin_next(output real last_ns);
    traffic_on = 1'b0;
    u_din.close();
    @(posedge din_clk);
    last_ns = $realtime;
  endtask

  // din_clk falls once more, with din_valid low, and is then held low
  task automatic stop_din_clk(output real stop_ns);
    u_din.stop_request = 1'b1;
    wait (!u_din.running);
    stop_ns = $realtime;
    stops_done++;
  endtask

  // ==========================================================================
  // Test: din_clk stopped after a group
  // ==========================================================================
  task automatic load_case(input string name);
    int fd;
    string in_file;
    in_file = {case_dir, "/", name, "_in.hex"};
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
    u_mon.load(name, {case_dir, "/", name, "_out.hex"});
    note($sformatf("case %s: %0d input words, %0d expected carriers", name, in_count, u_mon.expected_count));
  endtask

  // Held stop after the last bin of the symbol just pushed. Every carrier
  // that the model sends up to the end of that symbol must leave before
  // din_clk runs again.
  task automatic stop_after_symbol(input int length_us, input int due);
    real    last_ns;
    real    stop_ns;
    real    due_ns;
    int     at_stop;
    longint rises;

    // The last bin becomes current at one rising edge, and its Q half is
    // sampled at the next
    u_din.wait_empty();
    @(posedge din_clk);
    last_ns = $realtime;
    stop_din_clk(stop_ns);
    if (stop_ns - last_ns > 0.75 * u_din.period_ns)
      fail($sformatf("bench: din_clk stopped %0.3f ns after the last bin", stop_ns - last_ns));
    at_stop = u_mon.next_index;
    rises   = u_din.rise_count;
    due_ns  = -1.0;
    if (u_mon.next_index >= due)
      due_ns = $realtime;
    while ($realtime < stop_ns + 1000.0 * length_us) begin
      @(posedge clk);
      if (due_ns < 0.0 && u_mon.next_index >= due)
        due_ns = $realtime;
    end
    if (u_din.rise_count != rises)
      fail("bench: din_clk rose during the stop");
    if (lock !== 1'b1)
      fail($sformatf("stop after symbol %0d: lock is %b", symbols_sent - 1, lock));
    if (due_ns < 0.0)
      fail($sformatf("stop after symbol %0d: %0d of the %0d carriers due by its end have left after %0d us of stop (%0d when it began)",
                     symbols_sent - 1, u_mon.next_index, due, length_us, at_stop));
    else
      note($sformatf("stop after symbol %0d: carriers 0 to %0d out %0.1f ns after the last bin, %0d of them during the stop",
                     symbols_sent - 1, due - 1, due_ns - last_ns, due - at_stop));
    u_din.restart();
  endtask

  task automatic test_group_stop();
    logic [31:0] word;
    int          value;

    load_case("group_stop");
    if (total_errors() > 0)
      return;
    lock_watch = 1'b1;
    u_mon.start_compare();
    for (int index = 0; index < in_count; index++) begin
      word = in_words[index];
      case (word[31:30])
        2'd0: begin
          u_din.push_bin(word[24], word[23:12], word[11:0]);
          if (word[24])
            symbols_sent++;
        end
        2'd1: begin
          u_din.wait_empty();
          u_din.wait_rises(2);
          u_spi.write(word[22:16], word[7:0]);
          wait_cycles(WRITE_CYCLES + 2);
        end
        2'd2:
          stop_after_symbol(int'(word[27:16]), int'(word[15:0]));
        default: ;
      endcase
    end
    u_din.wait_empty();
    u_din.wait_rises(2);

    // Rest of the stream, then a window for extra carriers
    begin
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
          fail($sformatf("output stopped at carrier %0d of %0d", u_mon.next_index, u_mon.expected_count));
          break;
        end
      end
    end
    wait_cycles(EXTRA_WINDOW);
    u_mon.set_mode(u_mon.FREE);
    note($sformatf("%0d of %0d expected carriers compared", u_mon.next_index, u_mon.expected_count));

    // Counters and status after the stream
    read_reg(ADDR_DROP, value);
    if (value != 0)
      fail($sformatf("DROP_COUNT %0d after the stream", value));
    read_reg(ADDR_FRAMING, value);
    if (value != 0)
      fail($sformatf("FRAMING_COUNT %0d after the stream", value));
    expect_reg(ADDR_SYMBOLS, symbols_sent & 255, "SYMBOL_COUNT after the stream");
    expect_reg(ADDR_STATUS, 8'h03, "STATUS after the stream, lock and output enabled");
    expect_reg(ADDR_IRQ_STATUS, 8'h0C, "IRQ_STATUS after the stream, restart and lock changed");
    if (!lock_rose)
      fail("lock never rose");
  endtask

  // ==========================================================================
  // Test: soft reset, then din_clk stopped
  // ==========================================================================
  task automatic test_soft_stop();
    real    edge24_ns;
    real    last_ns;
    real    stop_ns;
    int     late;
    int     value;
    longint rises;

    u_mon.set_mode(u_mon.FORBID);
    u_spi.write(ADDR_IRQ_MASK, 8'h01);
    expect_reg(ADDR_IRQ_MASK, 8'h01, "IRQ_MASK");
    if (irq !== 1'b0)
      fail("irq high before the soft reset");

    // A bin at every edge, the last one sampled at the din_clk rising edge
    // nearest to 12 core cycles after edge 24, while the write side is in reset
    traffic_on = 1'b1;
    fork
      plain_traffic();
      begin
        #(1000.0);
        u_din.write_time_ns.delete();
        u_din.record_writes = 1'b1;
        fork
          u_spi.write(ADDR_CTRL, 8'h02);
          begin
            @(u_spi.edge24);
            edge24_ns = $realtime;
            wait_until(edge24_ns + BIN_LEAD * period_ns - 1.5 * u_din.period_ns);
            @(posedge din_clk);
            last_bin_next(last_ns);
            stop_din_clk(stop_ns);
          end
        join
      end
    join
    u_din.record_writes = 1'b0;
    u_din.open();
    rises = u_din.rise_count;

    // The bench's own timing
    if (u_din.write_time_ns.size() == 0 || u_din.write_time_ns[u_din.write_time_ns.size() - 1] != last_ns)
      fail("bench: the last bin was not sampled at the edge expected");
    if (last_ns < edge24_ns + BIN_LEAD * period_ns - 0.5 * u_din.period_ns
        || last_ns >= edge24_ns + BIN_LEAD * period_ns + 0.5 * u_din.period_ns)
      fail($sformatf("bench: last bin %0.3f ns after edge 24", last_ns - edge24_ns));
    late = 0;
    for (int n = 0; n < u_din.write_time_ns.size(); n++)
      if (u_din.write_time_ns[n] > edge24_ns)
        late++;
    note($sformatf("last bin sampled %0.3f ns (%0.1f core cycles) after edge 24, %0d bins after edge 24, din_clk low from %0.3f ns",
                   last_ns - edge24_ns, (last_ns - edge24_ns) / period_ns, late, stop_ns));

    // Counted while din_clk is stopped
    wait_until(stop_ns + READ_AFTER_NS);
    if (irq !== 1'b1)
      fail("irq low 2 us into the stop, a dropped bin is not flagged");
    expect_reg(ADDR_IRQ_STATUS, 8'h01, "IRQ_STATUS 2 us into the stop");
    read_reg(ADDR_DROP, value);
    if (value == 0)
      fail("DROP_COUNT 0 2 us into the stop, the bins of the pulse are not counted");
    else if (value > late + 1)
      fail($sformatf("DROP_COUNT %0d 2 us into the stop, more than the %0d bins sent from edge 24 on and one before",
                     value, late));
    else
      note($sformatf("DROP_COUNT %0d 2 us into the stop", value));
    u_spi.write(ADDR_DROP, 8'h00);
    u_spi.write(ADDR_IRQ_STATUS, 8'h01);
    expect_reg(ADDR_DROP, 8'h00, "DROP_COUNT after the clear, din_clk stopped");
    expect_reg(ADDR_IRQ_STATUS, 8'h00, "IRQ_STATUS after the clear, din_clk stopped");
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS was cleared");
    quiet_reason = "after the clear with no bin sent";
    irq_quiet = 1'b1;
    if ($realtime >= stop_ns + 1000.0 * SOFT_STOP_US)
      fail("bench: the register accesses outlast the stop");

    // din_clk runs with din_valid low
    wait_until(stop_ns + 1000.0 * SOFT_STOP_US);
    if (u_din.rise_count != rises)
      fail("bench: din_clk rose during the stop");
    u_din.restart();
    u_din.wait_rises(200);
    expect_reg(ADDR_IRQ_STATUS, 8'h00, "IRQ_STATUS after din_clk ran with no bin");
    expect_reg(ADDR_DROP, 8'h00, "DROP_COUNT after din_clk ran with no bin");
    wait_cycles(20);
  endtask

  // ==========================================================================
  // Test: rst_n in mid-traffic, FIFO write side released late or in time
  // ==========================================================================

  // The force point is the only internal name the bench uses. The write
  // side's release is found at the first din_clk rising edge after which
  // the port is high, and the force holds it low through one more edge,
  // as a synchronizer resolving one edge late would.
  task automatic watch_write_release(input bit hold_late);
    int release_rise;
    release_rise = 0;
    for (int rise = 1; rise <= 6 && release_rise == 0; rise++) begin
      @(posedge din_clk);
      #(0.001);
      if (dut.u_bin_fifo.wr_rst_n === 1'b1) begin
        release_rise = rise;
        if (hold_late)
          force dut.u_bin_fifo.wr_rst_n = 1'b0;
      end
    end
    if (release_rise == 0) begin
      fail("FIFO write side not released within six din_clk rising edges of rst_n");
      return;
    end
    if (!hold_late) begin
      note($sformatf("FIFO write side released at din_clk rising edge %0d after rst_n", release_rise));
      return;
    end
    @(posedge din_clk);
    #(1.0);
    if (dut.u_bin_fifo.wr_rst_n !== 1'b0)
      fail("bench: the force on the FIFO write reset did not hold");
    // A net released in this simulator keeps its forced value until its
    // driver changes, so the port is forced to the driver's level first
    force dut.u_bin_fifo.wr_rst_n = 1'b1;
    #(0.001);
    release dut.u_bin_fifo.wr_rst_n;
    #(0.001);
    if (dut.u_bin_fifo.wr_rst_n !== 1'b1)
      fail("bench: the FIFO write reset is low after the force is released");
    note($sformatf("FIFO write side released by itself at din_clk rising edge %0d after rst_n, forced to edge %0d",
                   release_rise, release_rise + 1));
  endtask

  function automatic real modulo(input real value, input real base);
    return value - $floor(value / base) * base;
  endfunction

  task automatic test_pin_release(input bit hold_late);
    int  value;
    real release_ns;

    u_mon.set_mode(u_mon.FORBID);
    u_spi.write(ADDR_IRQ_MASK, 8'h03);
    traffic_on = 1'b1;
    fork
      plain_traffic();
      begin
        // State that rst_n must clear: a framing error and the drops of a soft reset
        #(1000.0);
        mismatch_due = 1'b1;
        #(1000.0);
        u_spi.write(ADDR_CTRL, 8'h02);
        #(2000.0);
        if (irq !== 1'b1)
          fail("before rst_n: irq low with IRQ_MASK 0x03");
        expect_reg(ADDR_IRQ_STATUS, 8'h03, "IRQ_STATUS before rst_n");
        expect_reg(ADDR_FRAMING, 8'h01, "FRAMING_COUNT before rst_n");
        read_reg(ADDR_DROP, value);
        if (value == 0)
          fail("before rst_n: DROP_COUNT 0 after a soft reset with a bin at every edge");
        else
          note($sformatf("before rst_n: DROP_COUNT %0d", value));

        // rst_n released half way between two clk edges and 3 to 9 ns after
        // a din_clk rising edge, clear of every edge of both clocks
        @(posedge din_clk);
        release_ns = $realtime + 3.0 + RESET_CYCLES * period_ns;
        release_ns = release_ns + modulo(period_ns / 4.0 - modulo(release_ns, period_ns / 2.0), period_ns / 2.0);
        #(release_ns - RESET_CYCLES * period_ns - $realtime);
        pulse_rst_n(RESET_CYCLES);
        note($sformatf("rst_n released %0.3f ns after a din_clk rising edge, %0.3f ns after a clk edge",
                       $realtime - u_din.last_rise_ns,
                       modulo($realtime, period_ns / 2.0)));
        watch_write_release(hold_late);

        // Reset values, bins still at every edge
        #(1000.0);
        expect_reg(ADDR_IRQ_STATUS, 8'h00, "IRQ_STATUS after rst_n");
        expect_reg(ADDR_DROP, 8'h00, "DROP_COUNT after rst_n");
        expect_reg(ADDR_FRAMING, 8'h00, "FRAMING_COUNT after rst_n");
        expect_reg(ADDR_IRQ_MASK, 8'h00, "IRQ_MASK after rst_n");
        if (lock !== 1'b0 || irq !== 1'b0)
          fail($sformatf("after rst_n: lock %b irq %b", lock, irq));
        u_spi.write(ADDR_IRQ_MASK, 8'h01);
        wait_cycles(WRITE_CYCLES + 2);
        quiet_reason = "with IRQ_MASK 0x01 after rst_n";
        irq_quiet = 1'b1;
        #(2000.0);
        expect_reg(ADDR_IRQ_STATUS, 8'h00, "IRQ_STATUS 2 us after IRQ_MASK 0x01");
        expect_reg(ADDR_DROP, 8'h00, "DROP_COUNT 2 us after IRQ_MASK 0x01");
        traffic_on = 1'b0;
      end
    join
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;

    pulse_rst_n(10);
    #(200.0);
    case (test_name)
      "group_stop":       test_group_stop();
      "soft_stop":        test_soft_stop();
      "pin_release":      test_pin_release(1'b0);
      "pin_release_late": test_pin_release(1'b1);
      default:            fail($sformatf("unknown +test=%s", test_name));
    endcase
    finish();
  end

endmodule

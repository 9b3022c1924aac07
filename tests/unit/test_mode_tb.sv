// ==========================================================================
// test_mode_tb.sv : SPI and bin capture on clk in test mode
// ==========================================================================

module test_mode_tb;

  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_IRQ_STATUS    = 7'h06;
  localparam logic [6:0] ADDR_IRQ_MASK      = 7'h07;
  localparam logic [6:0] ADDR_FRAMING_COUNT = 7'h0A;

  localparam logic [7:0] PART_ID = 8'h4A;

  localparam int RESET_CYCLES = 8;
  localparam int WRITE_CYCLES = 4;
  localparam int IRQ_CYCLES   = 16;
  localparam int HOLD_CYCLES  = 16;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic [3:0]  scan_in   = 4'h0;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b1;

  logic [11:0] din_data  = 12'd0;
  logic        din_clk   = 1'b0;
  logic        din_valid = 1'b0;
  logic        din_start = 1'b0;
  logic        spi_sck   = 1'b0;
  logic        spi_csn   = 1'b1;
  logic        spi_mosi  = 1'b0;

  wire  [7:0]  dout_data;
  wire         dout_clk;
  wire         dout_valid;
  wire         dout_start;
  wire         spi_miso;
  wire  [3:0]  scan_out;
  wire         lock;
  wire         irq;

  pullup (spi_miso);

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
  real         period_ns  = 11.764;
  real         quarter_ns;
  int unsigned seed       = 1;
  int          timeout_us = 100;

  int          errors     = 0;
  longint      cycle      = 0;
  logic [31:0] random_state;
  string       session    = "start";

  bit          irq_allowed = 1'b0;
  int          irq_high_cycles = 0;

  // ==========================================================================
  // Clock, watchdog and reporting
  // ==========================================================================
  initial begin : core_clock
    real next_edge_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    quarter_ns   = period_ns / 4.0;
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

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns cycle %0d, %s: %s", $realtime, cycle, session, text);
  endtask

  task automatic note(input string text);
    $display("NOTE  %0.3f ns cycle %0d, %s: %s", $realtime, cycle, session, text);
  endtask

  task automatic finish();
    $display("SUMMARY test mode, seed %0d: %0d errors", seed, errors);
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
  // irq watch
  // ==========================================================================

  // irq leaves a clk register, so it is sampled at the falling edge
  always @(negedge clk) begin
    if (irq !== 1'b0 && irq !== 1'b1)
      fail($sformatf("irq is %b", irq));
    else if (irq === 1'b1 && rst_n === 1'b0)
      fail("irq high while rst_n is low");
    else if (irq === 1'b1 && !irq_allowed)
      fail("irq high without a framing error under IRQ_MASK bit 1");
    irq_high_cycles = (irq === 1'b1) ? irq_high_cycles + 1 : 0;
  end

  // ==========================================================================
  // Pin drivers
  // ==========================================================================

  // rst_n pulse, ending a quarter period after a falling edge
  task automatic reset_pulse(input string name);
    session = name;
    @(negedge clk);
    #(quarter_ns);
    rst_n       = 1'b0;
    spi_csn     = 1'b1;
    spi_mosi    = 1'b0;
    din_valid   = 1'b0;
    din_start   = 1'b0;
    irq_allowed = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    #(quarter_ns);
  endtask

  // Bin halves. I, din_valid and din_start are launched a quarter period
  // after the rising edge and sampled at the falling edge, Q a quarter
  // period after the falling edge and sampled at the next rising edge. Bin
  // bad_index has din_valid at bad_first_valid in its first half only,
  // every other bin is valid in both halves, and none is a start bin.
  task automatic bin_half(input bit second, input int bin_index, input int bad_index,
                          input logic bad_first_valid);
    din_data  = 12'(random32());
    din_start = 1'b0;
    if (bin_index != bad_index)
      din_valid = 1'b1;
    else
      din_valid = second ? ~bad_first_valid : bad_first_valid;
  endtask

  // In test mode the SPI frame reset is rst_n itself and the frame clock is
  // clk, so a frame starts at the first clk rising edge after the release
  // and every later bit is ignored. One frame is sent after each rst_n
  // pulse, with bin_count bins from the same rising edge on. The frame and
  // the bins share one loop over the clk cycles, because Verilator's C++
  // for a fork inside a task fails to compile in the sign-off's build.
  task automatic release_with_frame(input logic read, input logic [6:0] address, input logic [7:0] data,
                                    input int bin_count, input int bad_index, input logic bad_first_valid,
                                    output logic [7:0] miso_byte);
    logic [23:0] mosi_bits;
    logic [23:0] miso_bits;
    int          cycles;
    mosi_bits = {read, address, 8'h00, data};
    miso_bits = '0;
    cycles    = (bin_count > 24) ? bin_count : 24;
    spi_mosi  = mosi_bits[23];
    spi_csn   = 1'b0;
    rst_n     = 1'b1;

    for (int cycle_index = 0; cycle_index < cycles; cycle_index++) begin
      @(posedge clk);
      if (cycle_index < 24)
        miso_bits[23 - cycle_index] = spi_miso;
      #(quarter_ns);
      if (cycle_index == 24)
        spi_csn = 1'b1;
      if (cycle_index < bin_count)
        bin_half(1'b0, cycle_index, bad_index, bad_first_valid);
      @(negedge clk);
      #(quarter_ns);
      if (cycle_index < bin_count)
        bin_half(1'b1, cycle_index, bad_index, bad_first_valid);
      spi_mosi = (cycle_index < 23) ? mosi_bits[22 - cycle_index] : 1'b0;
    end
    @(posedge clk);
    #(quarter_ns);
    spi_csn   = 1'b1;
    din_valid = 1'b0;

    if (miso_bits[23:8] !== 16'h0000)
      fail($sformatf("spi_miso %h in bytes 0 and 1, expected 0", miso_bits[23:8]));
    miso_byte = miso_bits[7:0];
  endtask

  // Bins after the frame
  task automatic drive_bins(input int count, input int bad_index, input logic bad_first_valid);
    for (int bin_index = 0; bin_index < count; bin_index++) begin
      @(posedge clk);
      #(quarter_ns);
      bin_half(1'b0, bin_index, bad_index, bad_first_valid);
      @(negedge clk);
      #(quarter_ns);
      bin_half(1'b1, bin_index, bad_index, bad_first_valid);
    end
    @(posedge clk);
    #(quarter_ns);
    din_valid = 1'b0;
  endtask

  // ==========================================================================
  // Sessions
  // ==========================================================================

  task automatic expect_byte(input string what, input logic [7:0] seen, input logic [7:0] expected);
    if (seen !== expected)
      fail($sformatf("%s read 0x%h, expected 0x%h", what, seen, expected));
    else
      note($sformatf("%s read 0x%h", what, seen));
  endtask

  // A register read in a frame of its own, with bins running beside it
  task automatic read_session(input string name, input logic [6:0] address, input string what,
                              input logic [7:0] expected, input int bin_count, input int bad_index,
                              input logic bad_first_valid);
    logic [7:0] value;
    reset_pulse(name);
    if (irq !== 1'b0)
      fail($sformatf("irq %b at the end of the rst_n pulse, expected 0", irq));
    release_with_frame(1'b1, address, 8'h00, bin_count, bad_index, bad_first_valid, value);
    expect_byte(what, value, expected);
    repeat (HOLD_CYCLES) @(posedge clk);
  endtask

  // IRQ_MASK 0x02 written, then good bins with irq low, then one bin with
  // din_valid only in its first half, which must raise irq and keep it high
  task automatic mask_session();
    logic [7:0] value;
    int         good_bins;
    int         wait_cycles;
    reset_pulse("irq");
    good_bins = random_range(24, 40);
    release_with_frame(1'b0, ADDR_IRQ_MASK, 8'h02, good_bins, -1, 1'b0, value);
    if (value !== 8'h00)
      fail($sformatf("spi_miso 0x%h in byte 2 of a write, expected 0", value));
    note($sformatf("IRQ_MASK write of 0x02 sent, irq low through %0d bins without a framing error", good_bins));

    repeat (WRITE_CYCLES) @(posedge clk);
    irq_allowed = 1'b1;
    drive_bins(1, 0, 1'b1);
    wait_cycles = 0;
    while (irq !== 1'b1 && wait_cycles < IRQ_CYCLES) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (irq !== 1'b1) begin
      fail($sformatf("irq still low %0d cycles after the bin with din_valid in its first half only",
                     IRQ_CYCLES));
      return;
    end
    note($sformatf("irq high %0d cycles after the Q half of the mismatched bin was sampled", wait_cycles));

    drive_bins(random_range(8, 16), -1, 1'b0);
    repeat (HOLD_CYCLES) @(posedge clk);
    @(negedge clk);
    if (irq !== 1'b1 || irq_high_cycles < HOLD_CYCLES)
      fail($sformatf("irq %b after staying high for %0d cycles, IRQ_STATUS bit 1 must hold it",
                     irq, irq_high_cycles));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : run
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;

    // Read path on clk
    read_session("id", ADDR_ID, "ID", PART_ID, 0, -1, 1'b0);

    // Framing error of a din_valid mismatch, on irq with IRQ_MASK bit 1
    mask_session();

    // The mismatched bin goes first after the release, so that it is
    // counted before the clk side takes the read value, at most four cycles
    // after the 8th rising edge
    read_session("count", ADDR_FRAMING_COUNT, "FRAMING_COUNT", 8'h01, random_range(8, 12), 0, 1'b0);
    read_session("status", ADDR_IRQ_STATUS, "IRQ_STATUS", 8'h02, random_range(8, 12), 0, 1'b1);
    read_session("mask", ADDR_IRQ_MASK, "IRQ_MASK after rst_n", 8'h00, 0, -1, 1'b0);

    // The same bins without the mismatch
    read_session("clean count", ADDR_FRAMING_COUNT, "FRAMING_COUNT", 8'h00, random_range(8, 12), -1, 1'b0);
    read_session("clean status", ADDR_IRQ_STATUS, "IRQ_STATUS", 8'h00, random_range(8, 12), -1, 1'b0);

    finish();
  end

endmodule

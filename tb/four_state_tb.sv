// ==========================================================================
// four_state_tb.sv : no unknown output after reset, in four states
// ==========================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_NS        = 11.764;
  localparam real DIN_CLK_NS    = 23.529;
  localparam real SCK_NS        = 100.0;
  localparam real LAUNCH_NS     = 3.0;
  localparam int  RESET_CYCLES  = 8;
  localparam int  SETTLE_CYCLES = 2;
  localparam int  REPORT_MAX    = 20;
  localparam int  MAX_WORDS     = 1 << 16;

  localparam logic [6:0] ADDR_ID         = 7'h00;
  localparam logic [6:0] ADDR_CTRL       = 7'h01;
  localparam logic [6:0] ADDR_STATUS     = 7'h05;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h06;
  localparam logic [6:0] ADDR_IRQ_MASK   = 7'h07;
  localparam logic [6:0] ADDR_DROP       = 7'h08;
  localparam logic [6:0] ADDR_SYMBOLS    = 7'h0B;

  // ==========================================================================
  // Chip and its pins
  // ==========================================================================
  // Inputs start unknown and are driven to known values at 1 ns, so that
  // every asynchronous reset sees an edge.
  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [11:0] din_data;
  logic        din_clk;
  logic        din_valid;
  logic        din_start;
  logic        spi_sck;
  logic        spi_csn;
  logic        spi_mosi;

  wire  [7:0]  dout_data;
  wire         dout_clk;
  wire         dout_valid;
  wire         dout_start;
  wire         spi_miso;
  wire  [3:0]  scan_out;
  wire         lock;
  wire         irq;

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
  // Reporting
  // ==========================================================================
  int  errors        = 0;
  int  checks        = 0;
  int  reset_x       = 0;
  int  valid_samples = 0;
  bit  judging       = 1'b0;
  bit  in_reset      = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= REPORT_MAX)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endtask

  function automatic bit known(input logic [15:0] value, input int width);
    for (int b = 0; b < width; b++)
      if (value[b] !== 1'b0 && value[b] !== 1'b1)
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================
  // On a netlist, the flops with a reset are watched through parity trees of
  // their Q pins, which turn unknown when any Q is. Control registers must
  // stay known. Data registers are only counted, because they may carry
  // SRAM words that were never written.
  int unknown_control = 0;
  int unknown_data    = 0;

`ifdef FOUR_STATE_FLOPS
  `include "four_state_flops.svh"

  task automatic check_registers();
    int reported;
    if (data_parity !== 1'b0 && data_parity !== 1'b1)
      unknown_data++;
    if (control_parity === 1'b0 || control_parity === 1'b1)
      return;
    reported = 0;
    unknown_control++;
    if (unknown_control <= 3)
      report_unknown_flops(reported);
    fail("unknown control register after reset");
  endtask
`else
  localparam int CONTROL_FLOPS = 0;
  localparam int DATA_FLOPS    = 0;

  task automatic check_registers();
  endtask
`endif

  // ==========================================================================
  // Output monitor
  // ==========================================================================
  // Outputs are sampled just before every clk edge, where every output
  // register has settled. spi_miso must be driven while spi_csn is low and
  // released while it is high.
  task automatic check_outputs();
    string bad;
    bad = "";
    if (!known(16'(dout_data), 8))  bad = {bad, $sformatf(" dout_data=%b", dout_data)};
    if (!known(16'(dout_clk), 1))   bad = {bad, $sformatf(" dout_clk=%b", dout_clk)};
    if (!known(16'(dout_valid), 1)) bad = {bad, $sformatf(" dout_valid=%b", dout_valid)};
    if (!known(16'(dout_start), 1)) bad = {bad, $sformatf(" dout_start=%b", dout_start)};
    if (!known(16'(lock), 1))       bad = {bad, $sformatf(" lock=%b", lock)};
    if (!known(16'(irq), 1))        bad = {bad, $sformatf(" irq=%b", irq)};
    if (!known(16'(scan_out), 4))   bad = {bad, $sformatf(" scan_out=%b", scan_out)};
    if (spi_csn === 1'b0 && !known(16'(spi_miso), 1))
      bad = {bad, $sformatf(" spi_miso=%b in a frame", spi_miso)};
    if (spi_csn === 1'b1 && spi_miso !== 1'bz)
      bad = {bad, $sformatf(" spi_miso=%b outside a frame", spi_miso)};
    if (dout_valid === 1'b0 && dout_data !== 8'h00)
      bad = {bad, $sformatf(" dout_data=%b while dout_valid is low", dout_data)};
    if (judging) begin
      checks++;
      if (bad != "")
        fail({"unknown or wrong output:", bad});
      check_registers();
    end else if (in_reset && bad != "") begin
      reset_x++;
    end
  endtask

  initial begin : monitor
    #1;
    forever begin
      #(CLK_NS / 2.0 - 0.05);
      check_outputs();
      if (dout_valid === 1'b1)
        valid_samples++;
      @(clk);
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin : core_clock
    #1;
    clk = 1'b0;
    forever begin
      #(CLK_NS / 2.0);
      clk = ~clk;
    end
  end

  // din_clk is asynchronous to clk and runs from the start
  initial begin : input_clock
    #1;
    din_clk = 1'b0;
    #(6.3);
    forever begin
      #(DIN_CLK_NS / 2.0);
      din_clk = ~din_clk;
    end
  end

  // ==========================================================================
  // Input bus
  // ==========================================================================
  // An entry is {valid, start, i[11:0], q[11:0]}, launched I half after a
  // rising edge of din_clk and Q half after the falling edge.
  logic [25:0] bin_queue [$];

  initial begin : input_bus
    logic [25:0] bin;
    #1;
    forever begin
      @(posedge din_clk);
      bin = (bin_queue.size() > 0) ? bin_queue.pop_front() : 26'h0;
      #(LAUNCH_NS);
      din_valid = bin[25];
      din_start = bin[24];
      din_data  = bin[23:12];
      @(negedge din_clk);
      #(LAUNCH_NS);
      din_data  = bin[11:0];
    end
  end

  task automatic push_bin(input logic start, input logic [11:0] i, input logic [11:0] q);
    while (bin_queue.size() >= 4)
      @(posedge din_clk);
    bin_queue.push_back({1'b1, start, i, q});
  endtask

  task automatic wait_bus_idle();
    while (bin_queue.size() > 0)
      @(posedge din_clk);
    repeat (2) @(posedge din_clk);
  endtask

  // ==========================================================================
  // SPI master, mode 0
  // ==========================================================================
  bit spi_busy = 1'b0;

  task automatic spi_frame(input logic [23:0] frame, output logic [7:0] read_data);
    while (spi_busy)
      @(posedge clk);
    spi_busy = 1'b1;
    spi_csn  = 1'b0;
    #(SCK_NS);
    for (int b = 23; b >= 0; b--) begin
      spi_mosi = frame[b];
      #(SCK_NS / 2.0);
      spi_sck = 1'b1;
      if (b < 8)
        read_data[b] = spi_miso;
      #(SCK_NS / 2.0);
      spi_sck = 1'b0;
    end
    #(SCK_NS / 2.0);
    spi_csn  = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SCK_NS);
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [7:0] data);
    logic [7:0] unused;
    spi_frame({1'b0, address, 8'h00, data}, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [7:0] data);
    spi_frame({1'b1, address, 8'h00, 8'h00}, data);
    if (!known(16'(data), 8))
      fail($sformatf("register 0x%02h read as %b", address, data));
  endtask

  // ==========================================================================
  // Case stream
  // ==========================================================================
  // Words as the case files hold them: bin, register write, idle bins, end
  logic [31:0] words [MAX_WORDS];

  task automatic stream_case(input string name, input int symbols);
    int fd;
    int count;
    int starts;
    logic [31:0] word;
    fd = $fopen({"tests/cases/", name, "_in.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open case ", name});
      return;
    end
    count = 0;
    while (count < MAX_WORDS && $fscanf(fd, "%h\n", word) == 1) begin
      words[count] = word;
      count++;
    end
    $fclose(fd);
    starts = 0;
    for (int n = 0; n < count; n++) begin
      word = words[n];
      if (word[31:30] == 2'd0) begin
        if (word[24])
          starts++;
        if (starts > symbols)
          break;
        push_bin(word[24], word[23:12], word[11:0]);
      end else if (word[31:30] == 2'd1) begin
        wait_bus_idle();
        spi_write(word[22:16], word[7:0]);
      end else if (word[31:30] == 2'd2) begin
        wait_bus_idle();
        repeat (int'(word[15:0])) @(posedge din_clk);
      end else begin
        break;
      end
    end
    wait_bus_idle();
    $display("NOTE  %0.3f ns: case %s, %0d symbols streamed", $realtime, name, starts > symbols ? symbols : starts);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic assert_reset(input int cycles);
    judging  = 1'b0;
    in_reset = 1'b1;
    rst_n    = 1'b0;
    repeat (cycles) @(posedge clk);
    #(CLK_NS / 4.0);
    rst_n    = 1'b1;
    in_reset = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk);
    judging  = 1'b1;
  endtask

  initial begin : run
    string      case_name;
    int         symbols;
    int         tail_cycles;
    logic [7:0] data;

    case_name   = "short_mode1";
    symbols     = 24;
    tail_cycles = 3000;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("symbols=%d", symbols));
    void'($value$plusargs("tail=%d", tail_cycles));

    // Known inputs, reset asserted
    #1;
    rst_n     = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 4'h0;
    din_data  = 12'h000;
    din_valid = 1'b0;
    din_start = 1'b0;
    spi_sck   = 1'b0;
    spi_csn   = 1'b1;
    spi_mosi  = 1'b0;
    assert_reset(RESET_CYCLES);

    // Registers
    spi_read(ADDR_ID, data);
    if (data !== 8'h4A)
      fail($sformatf("ID reads %h", data));
    spi_write(ADDR_IRQ_MASK, 8'h0F);
    spi_read(ADDR_STATUS, data);

    // Traffic through to the output
    stream_case(case_name, symbols);
    repeat (tail_cycles) @(posedge clk);
    spi_read(ADDR_IRQ_STATUS, data);
    $display("NOTE  %0.3f ns: IRQ_STATUS 0x%02h, dout_valid high in %0d samples so far", $realtime, data, valid_samples);
    spi_read(ADDR_SYMBOLS, data);
    $display("NOTE  %0.3f ns: SYMBOL_COUNT %0d", $realtime, data);

    // Soft reset, then rst_n, each in traffic
    fork
      stream_case(case_name, 2);
      begin
        repeat (600) @(posedge clk);
        spi_write(ADDR_CTRL, 8'h02);
      end
    join
    repeat (500) @(posedge clk);
    fork
      stream_case(case_name, 2);
      begin
        repeat (700) @(posedge clk);
        assert_reset(4);
      end
    join
    repeat (tail_cycles) @(posedge clk);
    spi_read(ADDR_DROP, data);

    $display("NOTE  %0d output samples checked, dout_valid high in %0d, %0d samples with unknowns during rst_n (not judged)",
             checks, valid_samples, reset_x);
    if (CONTROL_FLOPS > 0) begin
      $display("NOTE  %0d control register bits judged, unknown in %0d samples", CONTROL_FLOPS, unknown_control);
      $display("NOTE  %0d data register bits counted, unknown in %0d samples (not judged)", DATA_FLOPS, unknown_data);
    end
    if (valid_samples == 0)
      fail("no carrier reached the output, so the outputs were never exercised");
    if (errors == 0 && checks > 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #(20_000_000.0);
    $display("FOUR STATE FAIL watchdog");
    $finish;
  end

endmodule

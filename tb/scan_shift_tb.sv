// ==========================================================================
// scan_shift_tb.sv : scan shift and capture through every chain
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS  = 50.0;
  localparam int  CHAINS     = 4;
  localparam int  EXTRA      = 16;
  localparam int  REPORT_MAX = 20;
  localparam int  HISTORY    = 1 << 14;

  // ==========================================================================
  // Chip and its pins
  // ==========================================================================
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        scan_en   = 1'b1;
  logic        test_mode = 1'b1;
  logic [3:0]  scan_in   = 4'h0;
  logic [11:0] din_data  = 12'h000;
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
  // Chain cells
  // ==========================================================================
  // The include gives CELLS, load_layout, which sets the place of every
  // chain in the cell list, and sample_cells, which copies each cell's Q
  // and CLK pins in shift order into cell_q and cell_clk.
  int chain_first [CHAINS];
  int chain_cells [CHAINS];

  `include "scan_chains.svh"

  int stage [CELLS];
  int latency [CHAINS];
  int falling [CHAINS];

  // ==========================================================================
  // Shift data and checks
  // ==========================================================================
  logic        history [CHAINS][HISTORY];
  int          cycle         = 0;
  int          errors        = 0;
  int          unknown_out   = 0;
  int          checked_bits  = 0;
  int          checked_cells = 0;
  int          wrong_cells   = 0;
  int          captured_x    = 0;
  logic [31:0] random_state  = 32'h2545_f491;

  task automatic fail(input string text);
    errors++;
    if (errors <= REPORT_MAX)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Inputs change and outputs are sampled a quarter period after each
  // rising edge, so that a falling-edge cell sees stable data
  task automatic next_cycle();
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    cycle++;
  endtask

  function automatic logic random_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[16];
  endfunction

  task automatic apply_bits();
    for (int c = 0; c < CHAINS; c++) begin
      history[c][cycle % HISTORY] = random_bit();
      scan_in[c] = history[c][cycle % HISTORY];
    end
  endtask

  task automatic check_outputs(input int valid_from);
    int  index;
    for (int c = 0; c < CHAINS; c++) begin
      index = cycle - latency[c];
      if (index < valid_from)
        continue;
      checked_bits++;
      if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1)
        unknown_out++;
      if (scan_out[c] !== history[c][index % HISTORY])
        fail($sformatf("scan_out[%0d] is %b, expected %b (bit of cycle %0d)",
                       c, scan_out[c], history[c][index % HISTORY], index));
    end
  endtask

  // Every cell against the bit it must hold by its stage
  task automatic check_cells(input int valid_from);
    int index;
    sample_cells();
    for (int c = 0; c < CHAINS; c++)
      for (int n = chain_first[c]; n < chain_first[c] + chain_cells[c]; n++) begin
        index = cycle - stage[n];
        if (index < valid_from)
          continue;
        checked_cells++;
        if (cell_q[n] !== history[c][index % HISTORY]) begin
          wrong_cells++;
          fail($sformatf("cell %0d (chain %0d position %0d) holds %b, expected %b",
                         n, c, n - chain_first[c], cell_q[n], history[c][index % HISTORY]));
        end
      end
  endtask

  // Shift random bits, with the cells checked in the last cycles
  task automatic shift(input int cycles, input int valid_from, input int capture_cycle);
    int last;
    last = cycle + cycles;
    while (cycle < last) begin
      for (int c = 0; c < CHAINS; c++)
        if (capture_cycle >= 0 && cycle - latency[c] <= capture_cycle && scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1)
          captured_x++;
      check_outputs(valid_from);
      if (last - cycle <= EXTRA)
        check_cells(valid_from);
      apply_bits();
      next_cycle();
    end
  endtask

  // ==========================================================================
  // Clock edge of each cell
  // ==========================================================================
  // Taken with clk high: a cell on an inverted clock reads 0. A falling-edge
  // cell takes its predecessor's bit in the same cycle, so it adds a cycle
  // only behind another falling-edge cell or at the chain's input.
  task automatic find_stages();
    for (int c = 0; c < CHAINS; c++) begin
      int  previous_stage;
      bit  previous_falling;
      previous_stage   = 0;
      previous_falling = 1'b0;
      falling[c]       = 0;
      for (int n = chain_first[c]; n < chain_first[c] + chain_cells[c]; n++) begin
        if (cell_clk[n] === 1'b1) begin
          stage[n] = previous_falling ? previous_stage : previous_stage + 1;
          previous_falling = 1'b0;
        end else if (cell_clk[n] === 1'b0) begin
          stage[n] = previous_stage + 1;
          previous_falling = 1'b1;
          falling[c]++;
        end else begin
          fail($sformatf("cell %0d (chain %0d position %0d) has clock %b in shift",
                         n, c, n - chain_first[c], cell_clk[n]));
          stage[n] = previous_stage + 1;
          previous_falling = 1'b0;
        end
        previous_stage = stage[n];
      end
      latency[c] = previous_stage;
      $display("NOTE  chain %0d: %0d cells, %0d on the falling edge, %0d shift cycles",
               c, chain_cells[c], falling[c], latency[c]);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin : run
    int longest;
    int load_start;
    int capture_cycle;
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ 32'(seed);
    load_layout();

    // Shift mode from the start, rst_n held high
    next_cycle();
    next_cycle();
    sample_cells();
    find_stages();
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      if (latency[c] > longest)
        longest = latency[c];
    if (longest + 2 * EXTRA >= HISTORY)
      fail("chains longer than the bench's history");

    // Load random data, each bit checked on its way out
    load_start = cycle;
    shift(longest + 2 * EXTRA, load_start, -1);
    $display("NOTE  cycle %0d: loaded, %0d scan_out bits and %0d cell states checked, %0d cells wrong",
             cycle, checked_bits, checked_cells, wrong_cells);

    // One capture cycle, then shift on
    capture_cycle = cycle;
    scan_en = 1'b0;
    apply_bits();
    next_cycle();
    scan_en = 1'b1;
    shift(longest + 2 * EXTRA, capture_cycle + 1, capture_cycle);
    $display("NOTE  cycle %0d: captured and reloaded, %0d scan_out bits and %0d cell states checked, %0d cells wrong",
             cycle, checked_bits, checked_cells, wrong_cells);

    $display("NOTE  %0d unknown bits at scan_out, %0d unknown bits in the captured unload (not judged)",
             unknown_out, captured_x);
    if (unknown_out > 0)
      fail($sformatf("%0d unknown bits at scan_out", unknown_out));
    if (errors == 0 && checked_bits > 0 && checked_cells > 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #(PERIOD_NS * 2 * HISTORY);
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule

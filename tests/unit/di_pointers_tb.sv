// ==========================================================================
// di_pointers_tb.sv : pointer walk, count, reset and scan capture
// ==========================================================================

module di_pointers_tb;

  localparam int CLASSES     = 96;
  localparam int ENTRIES     = 94;
  localparam int WALK_CYCLES = 96;
  localparam int SYMBOL_GAP  = 140;

  logic            clk      = 1'b0;
  logic            rst_n    = 1'b0;
  logic            scan_en  = 1'b0;
  logic            in_valid = 1'b0;
  logic [15:0]     in_tag   = 16'h0;
  logic [1:0]      cfg_mode = 2'd3;
  logic [2:0]      request  = 3'b000;
  logic [2:0][6:0] read_class = '0;
  logic [2:0][6:0] read_pointer;
  logic [8:0]      count;

  di_pointers dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_tag       (in_tag),
    .cfg_mode     (cfg_mode),
    .request      (request),
    .read_class   (read_class),
    .read_pointer (read_pointer),
    .count        (count)
  );

  // Walk stages of plan 4.9, read by name
  wire       walk_busy  = dut.walk_busy;
  wire       walk_write = dut.walk_write;
  wire [6:0] walk_class = dut.walk_class;

  int          errors = 0;
  logic [31:0] random_state = 32'h2545_F491;

  // ==========================================================================
  // Clock, watchdog and reporting
  // ==========================================================================
  always #5 clk = ~clk;

  initial begin : watchdog
    #(50_000_000);
    fail("watchdog: no verdict after 50 ms");
    finish();
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, text);
  endtask

  task automatic finish();
    $display("SUMMARY di_pointers: %0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  function automatic int random_range(input int low, input int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return low + int'(random_state % (high - low + 1));
  endfunction

  // ==========================================================================
  // Expected values from plan 4.9
  // ==========================================================================
  function automatic int ring_words(input int class_index);
    return 95 - class_index;
  endfunction

  function automatic int entry_bits(input int class_index);
    return $clog2(ring_words(class_index));
  endfunction

  // Word in ring from the emitted-symbol count; classes 94 and 95 keep none
  function automatic int expected_pointer(input int mode, input int emitted, input int class_index);
    int word;
    if (class_index >= ENTRIES)
      return 0;
    word = (mode == 3) ? emitted : (mode == 2) ? emitted / 2 : emitted / 4;
    return word % ring_words(class_index);
  endfunction

  // c saturates at 384 in its upper bits while its two low bits count on
  function automatic int expected_count(input int emitted);
    return (emitted < 384) ? emitted : 384 + (emitted % 4);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // One delayed symbol: a few data carriers two cycles apart, the last one
  // tagged last, then the gap in which the walk runs
  task automatic send_symbol(input bit emit, input int carriers = 3);
    for (int n = 0; n < carriers; n++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_tag   = {(n == carriers - 1), 1'b0, emit, 1'b0, 2'(n % 3), 10'(random_range(0, 383))};
      @(negedge clk);
      in_valid = 1'b0;
      in_tag   = 16'(random_range(0, 65535));
    end
    repeat (SYMBOL_GAP) @(negedge clk);
  endtask

  task automatic read_entry(input int class_index, output int value);
    int port;
    port = class_index % 3;
    read_class[port] = 7'(class_index);
    #(1);
    value = int'(read_pointer[port]);
  endtask

  // Every class through each of the three read ports
  task automatic check_pointers(input string what, input int mode, input int emitted);
    int expected;
    @(negedge clk);
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      expected = expected_pointer(mode, emitted, class_index);
      for (int port = 0; port < 3; port++) begin
        read_class[port] = 7'(class_index);
        #(1);
        if (int'(read_pointer[port]) != expected)
          fail($sformatf("%s: mode %0d, %0d emitted, class %0d port %0d reads %0d, expected %0d",
                         what, mode, emitted, class_index, port, read_pointer[port], expected));
      end
    end
    if (int'(count) != expected_count(emitted))
      fail($sformatf("%s: count %0d after %0d emitted symbols, expected %0d",
                     what, count, emitted, expected_count(emitted)));
  endtask

  task automatic check_idle(input string what);
    if (count !== 9'd0 || walk_busy !== 1'b0 || walk_write !== 1'b0)
      fail($sformatf("%s: count %0d, walk_busy %b, walk_write %b", what, count, walk_busy, walk_write));
  endtask

  // rst_n of a drawn length from a drawn class of the next walk. Symbols
  // are sent until a walk starts, and the reset ends within the gap.
  task automatic reset_in_walk(input string what);
    int target;
    bit reset_done;
    target     = random_range(0, WALK_CYCLES - 2);
    reset_done = 1'b0;
    fork
      while (!reset_done)
        send_symbol(1'b1);
      begin
        wait (walk_busy === 1'b1);
        while (int'(walk_class) < target && walk_busy === 1'b1)
          @(posedge clk);
        #(2);
        if (walk_busy !== 1'b1 && walk_write !== 1'b1)
          fail($sformatf("%s: the walk ended before class %0d", what, target));
        rst_n = 1'b0;
        #(1);
        check_idle({what, ", in reset"});
        repeat (random_range(1, 6)) @(posedge clk);
        #(2);
        rst_n = 1'b1;
        #(1);
        check_idle({what, ", at release"});
        @(posedge clk);
        #(1);
        check_idle({what, ", first cycle after reset"});
        reset_done = 1'b1;
      end
    join
    check_pointers({what, ", after reset"}, int'(cfg_mode), 0);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  initial begin : run
    int emitted;
    int symbols;
    int captured;
    int value;
    int moved;
    int previous [ENTRIES];
    bit all_held;

    #(23);
    rst_n = 1'b1;
    check_pointers("after power-up reset", 3, 0);

    // Walk and count in each mode, and rst_n inside a walk
    for (int mode = 1; mode <= 3; mode++) begin
      cfg_mode = 2'(mode);
      emitted  = 0;
      symbols  = random_range(5, 11);
      for (int n = 0; n < symbols; n++) begin
        send_symbol(1'b1);
        emitted++;
      end
      check_pointers("after the walks", mode, emitted);

      for (int trial = 0; trial < 3; trial++) begin
        reset_in_walk($sformatf("mode %0d, rst_n in walk %0d", mode, trial));
        emitted = 0;
        symbols = random_range(1, 9);
        for (int n = 0; n < symbols; n++) begin
          send_symbol(1'b1);
          emitted++;
        end
        check_pointers($sformatf("mode %0d, %0d symbols after rst_n in walk", mode, symbols), mode, emitted);
      end

      // A symbol that emitted nothing clears c
      send_symbol(1'b0);
      if (count !== 9'd0)
        fail($sformatf("mode %0d: count %0d after a symbol that emitted nothing", mode, count));
      rst_n = 1'b0;
      @(posedge clk);
      #(2);
      rst_n = 1'b1;
    end

    // Saturation of c in mode 3
    cfg_mode = 2'd3;
    for (emitted = 0; emitted < 390; emitted++)
      send_symbol(1'b1, 1);
    check_pointers("after saturation", 3, emitted);

    // Scan capture. With scan_en high every entry's gate is open, so each
    // captures the shared write value, cut to its own width, at every edge.
    // The pointers of 390 symbols differ between classes, so no common
    // value can match them all unless every entry was clocked.
    for (int class_index = 0; class_index < ENTRIES; class_index++)
      read_entry(class_index, previous[class_index]);
    @(negedge clk);
    scan_en = 1'b1;
    @(negedge clk);
    scan_en = 1'b0;
    read_entry(0, captured);
    moved = 0;
    for (int class_index = 0; class_index < ENTRIES; class_index++) begin
      read_entry(class_index, value);
      if (value != previous[class_index])
        moved++;
      previous[class_index] = value;
      if (value != (captured & ((1 << entry_bits(class_index)) - 1)))
        fail($sformatf("scan capture: class %0d holds %0d, class 0 captured %0d",
                       class_index, value, captured));
    end
    $display("NOTE  scan capture: %0d of %0d entries changed, class 0 captured %0d", moved, ENTRIES, captured);
    if (moved == 0)
      fail("scan capture: no entry changed with scan_en high");

    // With scan_en low again the gates close and the entries hold
    all_held = 1'b1;
    repeat (20) @(negedge clk);
    for (int class_index = 0; class_index < ENTRIES; class_index++) begin
      read_entry(class_index, value);
      if (value != previous[class_index])
        all_held = 1'b0;
    end
    if (!all_held)
      fail("scan capture: an entry changed with scan_en low and no walk");
    finish();
  end

endmodule

// ==========================================================================
// dout_monitor.sv : DDR output bus monitor and carrier checker
// ==========================================================================

module dout_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       dout_clk,
  input logic [7:0] dout_data,
  input logic       dout_valid,
  input logic       dout_start
);

  localparam int MAX_CARRIERS = 1 << 20;

  // Check modes
  localparam int FREE    = 0;
  localparam int COMPARE = 1;
  localparam int FORBID  = 2;

  logic [16:0] expected [0:MAX_CARRIERS-1];
  int          expected_count = 0;
  int          next_index     = 0;
  int          mode           = FREE;
  string       case_name      = "";

  int          errors         = 0;
  longint      carriers       = 0;
  longint      starts         = 0;
  longint      cycle          = 0;

  real         period_ns      = 11.764;
  real         last_edge_ns   = 0.0;
  bit          edge_seen      = 1'b0;
  bit          reset_seen     = 1'b0;
  longint      release_cycle  = 0;

  logic [7:0]  high_byte      = 8'h00;
  logic        high_valid     = 1'b0;
  logic        high_start     = 1'b0;
  bit          high_taken     = 1'b0;

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns cycle %0d dout: %s", $realtime, cycle, text);
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------------
  // Expected carriers
  // ------------------------------------------------------------------------
  task automatic load(input string name, input string file_name);
    int fd;
    logic [31:0] word;
    int code;
    fd = $fopen(file_name, "r");
    if (fd == 0) begin
      report($sformatf("cannot open %s", file_name));
      expected_count = 0;
      return;
    end
    expected_count = 0;
    forever begin
      code = $fscanf(fd, "%h\n", word);
      if (code != 1)
        break;
      if (word == 32'hFFFF_FFFF)
        break;
      if (expected_count < MAX_CARRIERS)
        expected[expected_count] = word[16:0];
      expected_count++;
    end
    $fclose(fd);
    if (expected_count > MAX_CARRIERS)
      report($sformatf("%s holds more than %0d carriers", file_name, MAX_CARRIERS));
    if (word != 32'hFFFF_FFFF)
      report($sformatf("%s has no end marker", file_name));
    case_name = name;
  endtask

  task automatic start_compare();
    next_index = 0;
    mode       = COMPARE;
  endtask

  task automatic set_mode(input int value);
    mode = value;
  endtask

  function automatic bit complete();
    return next_index >= expected_count;
  endfunction

  // ------------------------------------------------------------------------
  // Carrier check
  // ------------------------------------------------------------------------
  task automatic carrier(input logic [15:0] data, input logic start);
    carriers++;
    if (start)
      starts++;
    if (!rst_n)
      report("carrier sent while rst_n is low");
    case (mode)
      COMPARE: begin
        if (next_index >= expected_count)
          report($sformatf("%s: extra carrier %0d, got start %0d data 0x%04h",
                           case_name, next_index, start, data));
        else if ({start, data} !== expected[next_index])
          report($sformatf("%s: carrier %0d expected start %0d data 0x%04h, got start %0d data 0x%04h",
                           case_name, next_index, expected[next_index][16], expected[next_index][15:0],
                           start, data));
        next_index++;
      end
      FORBID:
        report($sformatf("carrier where none may be sent: start %0d data 0x%04h", start, data));
      default: ;
    endcase
  endtask

  // ------------------------------------------------------------------------
  // DDR sampling
  // ------------------------------------------------------------------------
  always @(posedge dout_clk) begin
    high_byte  = dout_data;
    high_valid = dout_valid;
    high_start = dout_start;
    high_taken = rst_n;
  end

  always @(negedge dout_clk) begin
    if (high_taken && rst_n) begin
      if (dout_valid !== high_valid || dout_start !== high_start)
        report($sformatf("flags differ between halves: valid %b/%b start %b/%b",
                         high_valid, dout_valid, high_start, dout_start));
      else if (dout_start === 1'b1 && dout_valid !== 1'b1)
        report("dout_start without dout_valid");
      else if (dout_valid === 1'b1)
        carrier({high_byte, dout_data}, dout_start);
      else if (dout_valid !== 1'b0)
        report("dout_valid unknown");
    end
    high_taken = 1'b0;
  end

  // ------------------------------------------------------------------------
  // Reset behaviour and dout_clk continuity
  // ------------------------------------------------------------------------
  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    #(0.1);
    if (!rst_n && dout_valid !== 1'b0)
      report("dout_valid not low in reset");
  end

  always @(posedge dout_valid)
    if (reset_seen && !rst_n)
      report("dout_valid rises in reset");

  always @(posedge rst_n) begin
    edge_seen     = 1'b0;
    release_cycle = cycle;
  end

  always @(dout_clk) begin
    if (reset_seen && rst_n) begin
      if (edge_seen && ($realtime - last_edge_ns > period_ns + 0.01 || $realtime - last_edge_ns < period_ns - 0.01))
        report($sformatf("dout_clk half period %0.3f ns, not %0.3f ns", $realtime - last_edge_ns, period_ns));
      edge_seen    = 1'b1;
      last_edge_ns = $realtime;
    end
  end

  // dout_clk starts within a few cycles of the release and never stops
  // rst_n is taken one cycle late to avoid a race with its own release
  logic rst_n_late = 1'b0;

  always @(posedge clk) begin
    if (reset_seen && rst_n && rst_n_late) begin
      if (!edge_seen && cycle - release_cycle > 8)
        report("dout_clk does not start after the release of rst_n");
      if (edge_seen && $realtime - last_edge_ns > 2.5 * period_ns)
        report("dout_clk stopped");
    end
    rst_n_late = rst_n;
  end

endmodule

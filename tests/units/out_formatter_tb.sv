// ==========================================================================
// out_formatter_tb.sv : out_formatter head and queue unit bench
// ==========================================================================

module out_formatter_tb;

  localparam int SYMBOLS       = 12;
  localparam int DATA_CARRIERS = 7;
  localparam int MAX_CYCLES    = 20000;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        in_valid  = 1'b0;
  logic [5:0]  in_i      = 6'd0;
  logic [5:0]  in_q      = 6'd0;
  logic [3:0]  in_csi    = 4'd0;
  logic [15:0] in_tag    = 16'd0;
  logic [1:0]  cfg_mode  = 2'd3;
  logic        cfg_three = 1'b1;
  logic        di_valid  = 1'b0;
  logic [15:0] di_data   = 16'd0;
  logic        of_valid;
  logic [15:0] of_data;
  logic        of_start;
  logic        of_take;
  logic        high_half = 1'b1;

  out_formatter dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_csi    (in_csi),
    .in_tag    (in_tag),
    .cfg_mode  (cfg_mode),
    .cfg_three (cfg_three),
    .di_valid  (di_valid),
    .di_data   (di_data),
    .of_valid  (of_valid),
    .of_data   (of_data),
    .of_start  (of_start),
    .of_take   (of_take)
  );

  always #5 clk = ~clk;

  // Carrier boundary every second cycle, as in ddr_out
  always_ff @(posedge clk) begin
    high_half <= rst_n ? ~high_half : 1'b1;
  end

  assign of_take = of_valid & ~high_half;

  // ==========================================================================
  // Expected stream
  // ==========================================================================
  logic [15:0] expected [$];
  logic        expected_start [$];
  int          errors = 0;
  int          taken  = 0;

  always_ff @(posedge clk) begin
    if (rst_n && of_take) begin
      taken <= taken + 1;
      if (expected.size() == 0) begin
        $display("out_formatter_tb: carrier %0d: %h sent, none expected", taken, of_data);
        errors <= errors + 1;
      end else begin
        if (of_data !== expected[0] || of_start !== expected_start[0]) begin
          $display("out_formatter_tb: carrier %0d: %h start %0b sent, %h start %0b expected",
                   taken, of_data, of_start, expected[0], expected_start[0]);
          errors <= errors + 1;
        end
        void'(expected.pop_front());
        void'(expected_start.pop_front());
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  function automatic int head_length(input logic [1:0] mode, input logic three);
    int base;
    base = (mode == 2'd3) ? 12 : (mode == 2'd2) ? 6 : 3;
    return three ? 3 * base : base;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Head entries in index order; +order_fault=1 sends entries 0 and 1 swapped
  task automatic write_head(input int length, input bit swap, ref logic [15:0] head [36]);
    for (int k = 0; k < length; k++) begin
      int index;
      index = k;
      if (swap && k < 2) begin
        index = 1 - k;
      end
      head[index] = 16'($urandom);
      @(negedge clk);
      in_valid = 1'b1;
      {in_i, in_q, in_csi} = head[index];
      in_tag = {3'b000, 1'b1, 6'd0, 6'(index)};
      @(negedge clk);
      in_valid = 1'b0;
      in_tag   = 16'd0;
      @(negedge clk);
    end
  endtask

  task automatic send_data(input int count);
    for (int k = 0; k < count; k++) begin
      logic [15:0] value;
      value = 16'($urandom);
      @(negedge clk);
      di_valid = 1'b1;
      di_data  = value;
      expected.push_back(value);
      expected_start.push_back(1'b0);
      @(negedge clk);
      di_valid = 1'b0;
    end
  endtask

  // The symbol's last carrier, whose tag starts the head marker
  task automatic end_symbol();
    @(negedge clk);
    in_valid = 1'b1;
    in_tag   = 16'hC000;
    @(negedge clk);
    in_valid = 1'b0;
    in_tag   = 16'd0;
  endtask

  initial begin
    logic [15:0] head [36];
    bit          order_fault;
    int          length;

    order_fault = $test$plusargs("order_fault");
    idle(4);
    rst_n = 1'b1;
    idle(4);

    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      cfg_mode  = 2'(1 + symbol % 3);
      cfg_three = ((symbol / 3) % 2) == 0;
      length    = head_length(cfg_mode, cfg_three);

      // An abandoned partial head, which the next one must push out
      if (symbol % 4 == 1) begin
        write_head(length / 3 + 1, 1'b0, head);
      end

      write_head(length, order_fault && symbol == 2, head);
      send_data(DATA_CARRIERS);
      end_symbol();
      for (int k = 0; k < length; k++) begin
        expected.push_back(head[k]);
        expected_start.push_back(k == 0);
      end
      idle(2 * length + 40);
    end

    idle(40);
    if (expected.size() != 0) begin
      $display("out_formatter_tb: %0d carriers not sent", expected.size());
      errors++;
    end
    $display("out_formatter_tb: %0d carriers checked, %0d errors", taken, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    idle(MAX_CYCLES);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

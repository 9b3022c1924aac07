// ==========================================================================
// carrier_budget_check.sv : read-to-request latency assertions
// ==========================================================================

module carrier_budget_check (
  input  logic clk,
  // The assertions are disabled by rst_n as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic dr3_read_first,
  input  logic dr3_read_second,
  input  logic dr3_request
);

  localparam int FIRST_EDGES  = 12;
  localparam int SECOND_EDGES = 14;

  // dr3_request is the output of the request register, so a request
  // registered at edge E12 is sampled here at E13. The lines are one
  // stage longer than the budget for that reason.
  localparam int FIRST_LINE  = FIRST_EDGES + 1;
  localparam int SECOND_LINE = SECOND_EDGES + 1;

  logic [FIRST_LINE-1:0]  first_line;
  logic [SECOND_LINE-1:0] second_line;
  logic                   expected;

  // Reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_line  <= '0;
      second_line <= '0;
    end else begin
      first_line  <= {first_line[FIRST_LINE-2:0], dr3_read_first};
      second_line <= {second_line[SECOND_LINE-2:0], dr3_read_second};
    end
  end

  assign expected = first_line[FIRST_LINE-1] | second_line[SECOND_LINE-1];

  // A late or early request fails here, and so does one with no read
  always @(posedge clk) begin
    if (rst_n) begin
      request_on_time : assert (dr3_request == expected);
    end
  end

endmodule

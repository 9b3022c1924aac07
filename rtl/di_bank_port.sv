// ==========================================================================
// di_bank_port.sv : deinterleaver bank pin fan-out and read capture
// ==========================================================================

// BANK names the instance for placement only
/* verilator lint_off UNUSEDPARAM */
module di_bank_port #(
  parameter int BANK = 0
) (
/* verilator lint_on UNUSEDPARAM */
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bus_men,
  input  logic        bus_wen,
  input  logic        bus_ren,
  input  logic [10:0] bus_addr,
  input  logic [15:0] bus_data,
  input  logic [3:0]  bus_quarter,

  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [10:0] mem_addr,
  output logic [63:0] mem_din,
  output logic [63:0] mem_bm,
  input  logic [63:0] mem_dout,

  output logic [15:0] rdata
);

  // Pin fan-out
  assign mem_men  = bus_men;
  assign mem_wen  = bus_wen;
  assign mem_ren  = bus_ren;
  assign mem_addr = bus_addr;
  assign mem_din  = {4{bus_data}};
  assign mem_bm   = {{16{bus_quarter[3]}}, {16{bus_quarter[2]}}, {16{bus_quarter[1]}}, {16{bus_quarter[0]}}};

  // Read tracking
  logic       read_done;
  logic [3:0] read_quarter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done    <= 1'b0;
      read_quarter <= 4'd0;
    end else begin
      read_done <= bus_men & bus_ren;
      if (bus_men & bus_ren) begin
        read_quarter <= bus_quarter;
      end
    end
  end

  // Read word capture at the pin edge
  logic        capture_clk;
  logic [63:0] read_word;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 64'd0;
    end else begin
      read_word <= mem_dout;
    end
  end

  // Quarter select
  logic [15:0] quarter_word;

  always_comb begin
    quarter_word = 16'd0;
    for (int k = 0; k < 4; k++) begin
      if (read_quarter[k]) begin
        quarter_word = quarter_word | read_word[16*k +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= 16'd0;
    end else begin
      rdata <= quarter_word;
    end
  end

endmodule

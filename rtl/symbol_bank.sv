// ==========================================================================
// symbol_bank.sv : symbol bank access registers and read capture
// ==========================================================================

module symbol_bank #(
  parameter logic [1:0] SEGMENT = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Access for the next cycle, from the frame sequencer
  input  logic        acc_read,
  input  logic        acc_write,
  input  logic        acc_history,
  input  logic [1:0]  acc_segment,
  input  logic [9:0]  acc_addr,
  input  logic [47:0] acc_data,
  input  logic [23:0] history_obs,

  // Macro pins
  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [9:0]  mem_addr,
  output logic [63:0] mem_din,
  output logic [63:0] mem_bm,
  // Bits 63:48 are written as zero and never used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] mem_dout,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [47:0] read_word
);

  logic        selected;
  logic        write_selected;
  logic        read_done;
  logic [47:0] write_word;
  logic        address_clk;
  logic        data_clk;
  logic        capture_clk;

  assign selected       = (acc_read | acc_write) & (acc_segment == SEGMENT);
  assign write_selected = selected & acc_write;
  assign mem_bm         = {64{1'b1}};
  assign mem_din        = {16'd0, write_word};

  // Pin registers beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
    end else begin
      mem_men <= selected;
      mem_wen <= write_selected;
      mem_ren <= selected & acc_read;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (selected),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= 10'd0;
    end else begin
      mem_addr <= acc_addr;
    end
  end

  // The history write keeps the newest stored observation, read by this bank two cycles earlier
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_selected),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= 48'd0;
    end else if (acc_history) begin
      write_word <= {history_obs, read_word[47:24]};
    end else begin
      write_word <= acc_data;
    end
  end

  // Read capture at the pin edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= mem_men & mem_ren;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 48'd0;
    end else begin
      read_word <= mem_dout[47:0];
    end
  end

endmodule

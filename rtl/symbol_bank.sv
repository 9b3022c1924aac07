// ==========================================================================
// symbol_bank.sv : symbol bank access registers and read capture
// ==========================================================================

module symbol_bank #(
  parameter logic [1:0] SEGMENT = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,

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

  logic selected;
  logic read_done;

  assign selected = (acc_read | acc_write) & (acc_segment == SEGMENT);
  assign mem_bm   = {64{1'b1}};

  // Pin registers beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men  <= 1'b0;
      mem_wen  <= 1'b0;
      mem_ren  <= 1'b0;
      mem_addr <= 10'd0;
      mem_din  <= 64'd0;
    end else begin
      mem_men <= selected;
      mem_wen <= selected & acc_write;
      mem_ren <= selected & acc_read;
      if (selected) begin
        mem_addr <= acc_addr;
      end
      // The history write keeps the newest stored observation, read by this bank two cycles earlier
      if (selected && acc_write) begin
        if (acc_history) begin
          mem_din <= {16'd0, history_obs, read_word[47:24]};
        end else begin
          mem_din <= {16'd0, acc_data};
        end
      end
    end
  end

  // Read capture at the pin edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      read_word <= 48'd0;
    end else begin
      read_done <= mem_men & mem_ren;
      if (read_done) begin
        read_word <= mem_dout[47:0];
      end
    end
  end

endmodule

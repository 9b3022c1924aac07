// ==========================================================================
// din_capture.sv : DDR input capture and bin assembly
// ==========================================================================

module din_capture (
  input  logic        din_clk,
  input  logic        din_rst_n,
  input  logic [11:0] din_data,
  input  logic        din_valid,
  input  logic        din_start,
  output logic        bin_write,
  output logic [25:0] bin_word
);

  // First half, sampled at the falling edge
  logic [11:0] fall_i;
  logic        fall_valid;
  logic        fall_start;

  always_ff @(negedge din_clk or negedge din_rst_n) begin
    if (!din_rst_n) begin
      fall_i     <= 12'd0;
      fall_valid <= 1'b0;
      fall_start <= 1'b0;
    end else begin
      fall_i     <= din_data;
      fall_valid <= din_valid;
      fall_start <= din_start;
    end
  end

  // Bin word
  // The second half comes straight from the pins, so the FIFO takes the
  // bin at the rising edge that samples its Q half, and a bin never waits
  // for a later din_clk edge.
  logic mismatch;

  assign mismatch  = (fall_valid ^ din_valid) | (fall_start ^ din_start);
  assign bin_write = fall_valid | din_valid;
  assign bin_word  = {fall_start, mismatch, fall_i, din_data};

endmodule

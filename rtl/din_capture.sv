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

  // Second half at the next rising edge, first half moved beside it
  logic [11:0] rise_q;
  logic        rise_valid;
  logic        rise_start;
  logic [11:0] held_i;
  logic        held_valid;
  logic        held_start;

  always_ff @(posedge din_clk or negedge din_rst_n) begin
    if (!din_rst_n) begin
      rise_q     <= 12'd0;
      rise_valid <= 1'b0;
      rise_start <= 1'b0;
      held_i     <= 12'd0;
      held_valid <= 1'b0;
      held_start <= 1'b0;
    end else begin
      rise_q     <= din_data;
      rise_valid <= din_valid;
      rise_start <= din_start;
      held_i     <= fall_i;
      held_valid <= fall_valid;
      held_start <= fall_start;
    end
  end

  // Bin word
  logic mismatch;

  assign mismatch  = (held_valid ^ rise_valid) | (held_start ^ rise_start);
  assign bin_write = held_valid | rise_valid;
  assign bin_word  = {held_start, mismatch, held_i, rise_q};

endmodule

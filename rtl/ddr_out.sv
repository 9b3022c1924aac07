// ==========================================================================
// ddr_out.sv : DDR output bus registers and forwarded clock
// ==========================================================================

module ddr_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        of_valid,
  input  logic [15:0] of_data,
  input  logic        of_start,
  output logic        of_take,

  output logic [7:0]  dout_data,
  output logic        dout_valid,
  output logic        dout_start,
  output logic        dout_clk
);

  logic       high_half;
  logic [7:0] low_byte;
  logic       clock_reg;

  // Carrier boundary every second cycle
  // high_half is 1 while the bus shows the high byte, so the next edge is
  // a carrier boundary when it is 0. It resets to 1 so that no carrier is
  // taken while rst_n holds the bus idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_half <= 1'b1;
    end else begin
      high_half <= ~high_half;
    end
  end

  assign of_take = of_valid & ~high_half;

  // Output registers beside the pads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_data  <= 8'd0;
      dout_valid <= 1'b0;
      dout_start <= 1'b0;
      low_byte   <= 8'd0;
    end else if (!high_half) begin
      dout_data  <= of_valid ? of_data[15:8] : 8'd0;
      dout_valid <= of_valid;
      dout_start <= of_valid & of_start;
      low_byte   <= of_data[7:0];
    end else begin
      dout_data <= dout_valid ? low_byte : 8'd0;
    end
  end

  // Forwarded clock
  // The falling-edge register puts each dout_clk edge half a core period
  // after a data change. Two delay cells then move the edge later by about
  // 0.9 ns at the slow corner, so the decoder's setup and hold margins both
  // stay positive over the duty-cycle range of clk (I/O budget table). The
  // buffer after them carries the generated clock.
  logic clock_delayed;
  logic clock_delayed_more;

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_reg <= 1'b0;
    end else begin
      clock_reg <= high_half;
    end
  end

  sg13g2_dlygate4sd3_1 u_clock_delay_0 (
    .A (clock_reg),
    .X (clock_delayed)
  );

  sg13g2_dlygate4sd1_1 u_clock_delay_1 (
    .A (clock_delayed),
    .X (clock_delayed_more)
  );

  sg13g2_buf_4 u_clock_buffer (
    .A (clock_delayed_more),
    .X (dout_clk)
  );

endmodule

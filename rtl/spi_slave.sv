// ==========================================================================
// spi_slave.sv : SPI mode 0 slave, 24-bit register frame
// ==========================================================================

module spi_slave (
  input  logic       spi_sck,
  input  logic       spi_csn,
  input  logic       spi_mosi,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       spi_miso,
  output logic       spi_miso_enable,
  output logic       read_toggle,
  input  logic       read_done_toggle,
  input  logic [7:0] read_data,
  output logic [6:0] read_address,
  output logic       write_toggle,
  output logic [6:0] write_address,
  output logic [7:0] write_data
);

  logic       frame_rst_n;
  logic       csn_rst_n;
  logic [4:0] bit_count;
  logic [6:0] shift_in;
  logic       frame_read;
  logic [6:0] frame_address;
  logic       ignore;
  logic       read_done_sync;
  logic       read_ready;
  logic [7:0] miso_shift;

  // Frame reset
  // spi_csn high holds the frame logic in reset. In test mode the reset
  // comes from rst_n, because spi_csn is not held during shift.
  assign csn_rst_n = ~spi_csn;

  reset_mux u_frame_reset_mux (
    .reset0_n (csn_rst_n),
    .reset1_n (rst_n),
    .select   (test_mode),
    .reset_n  (frame_rst_n)
  );

  // Bit counter and shift register
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= 5'd0;
      shift_in  <= 7'd0;
    end else begin
      if (bit_count != 5'd24) begin
        bit_count <= bit_count + 5'd1;
      end
      shift_in <= {shift_in[5:0], spi_mosi};
    end
  end

  // Ignore flag
  // Set while rst_n is low and cleared by the first spi_sck edge of a frame,
  // so a frame in which rst_n is released after that edge commits nothing.
  // No spi_csn edge is used as a clock, to keep spi_sck the only SPI clock.
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      ignore <= 1'b1;
    end else if (bit_count == 5'd0) begin
      ignore <= 1'b0;
    end
  end

  // Command byte
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      frame_read    <= 1'b0;
      frame_address <= 7'd0;
    end else if (bit_count == 5'd7) begin
      frame_read    <= shift_in[6];
      frame_address <= {shift_in[5:0], spi_mosi};
    end
  end

  // Read request
  // The toggle and the address live through spi_csn, so the clk side never
  // sees a change made by the frame reset.
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle  <= 1'b0;
      read_address <= 7'd0;
    end else if (bit_count == 5'd7 && shift_in[6] && !ignore) begin
      read_toggle  <= ~read_toggle;
      read_address <= {shift_in[5:0], spi_mosi};
    end
  end

  sync_cell u_read_done_sync (
    .clk   (spi_sck),
    .rst_n (rst_n),
    .d     (read_done_toggle),
    .q     (read_done_sync)
  );

  assign read_ready = frame_read && !ignore && (read_done_sync == read_toggle);

  // Write request
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle  <= 1'b0;
      write_address <= 7'd0;
      write_data    <= 8'd0;
    end else if (bit_count == 5'd23 && !frame_read && !ignore) begin
      write_toggle  <= ~write_toggle;
      write_address <= frame_address;
      write_data    <= {shift_in, spi_mosi};
    end
  end

  // Read data, launched on the falling edge
  always_ff @(negedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_shift <= 8'd0;
    end else if (bit_count == 5'd16) begin
      miso_shift <= read_ready ? read_data : 8'd0;
    end else if (bit_count > 5'd16) begin
      miso_shift <= {miso_shift[6:0], 1'b0};
    end
  end

  assign spi_miso        = miso_shift[7];
  assign spi_miso_enable = ~spi_csn;

endmodule

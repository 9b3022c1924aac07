// ==========================================================================
// spi_master.sv : SPI mode 0 master for the register port
// ==========================================================================

module spi_master (
  output logic spi_sck,
  output logic spi_csn,
  output logic spi_mosi,
  input  logic spi_miso
);

  real    half_ns      = 50.0;
  real    lead_ns      = 50.0;
  real    gap_ns       = 100.0;
  real    last_rise_ns = -1000.0;
  real    edge24_ns    = 0.0;
  bit     busy         = 1'b0;
  event   edge24;
  bit     check_miso   = 1'b1;
  int     errors       = 0;
  longint frames       = 0;

  initial begin
    spi_sck  = 1'b0;
    spi_csn  = 1'b1;
    spi_mosi = 1'b0;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns spi: %s", $realtime, text);
  endtask

  // spi_miso is pulled up in the bench, so a released line reads 1
  always @(posedge spi_csn) begin
    #(20.0);
    if (spi_csn && check_miso && spi_miso !== 1'b1)
      report("spi_miso driven while spi_csn is high");
  end

  // ------------------------------------------------------------------------
  // One frame
  // ------------------------------------------------------------------------
  // edges is the number of spi_sck rising edges before spi_csn rises:
  // 24 for a whole frame, fewer to abort it, more to send extra bits.
  task automatic frame(input bit read, input logic [6:0] address, input logic [7:0] data,
                       input int edges, output logic [7:0] read_data);
    logic [23:0] shift_out;
    logic [23:0] shift_in;
    while (busy)
      wait (!busy);
    busy = 1'b1;
    if ($realtime < last_rise_ns + gap_ns)
      #(last_rise_ns + gap_ns - $realtime);
    shift_out = {read, address, 8'h00, data};
    shift_in  = 24'h0;
    spi_csn   = 1'b0;
    spi_mosi  = shift_out[23];
    #(lead_ns);
    for (int bit_index = 0; bit_index < edges; bit_index++) begin
      spi_sck = 1'b1;
      if (bit_index < 24)
        shift_in[23 - bit_index] = spi_miso;
      if (bit_index == 23) begin
        edge24_ns = $realtime;
        -> edge24;
      end
      #(half_ns);
      spi_sck = 1'b0;
      if (bit_index + 1 < 24)
        spi_mosi = shift_out[22 - bit_index];
      else
        spi_mosi = 1'b0;
      #(bit_index + 1 < edges ? half_ns : 10.0);
    end
    spi_csn      = 1'b1;
    last_rise_ns = $realtime;
    frames++;
    read_data = shift_in[7:0];
    if (check_miso && edges >= 24) begin
      if (shift_in[23:8] !== 16'h0)
        report($sformatf("spi_miso not 0 in bytes 0 and 1 (addr 0x%02h): 0x%04h", address, shift_in[23:8]));
      if (!read && shift_in[7:0] !== 8'h0)
        report($sformatf("spi_miso not 0 in byte 2 of a write (addr 0x%02h): 0x%02h", address, shift_in[7:0]));
    end
    busy = 1'b0;
  endtask

  task automatic write(input logic [6:0] address, input logic [7:0] data);
    logic [7:0] unused;
    frame(1'b0, address, data, 24, unused);
  endtask

  task automatic read(input logic [6:0] address, output logic [7:0] data);
    frame(1'b1, address, 8'h00, 24, data);
  endtask

  // Frame of any bit pattern, MSB first, with edges rising edges
  task automatic raw_frame(input logic [63:0] bits, input int edges);
    while (busy)
      wait (!busy);
    busy = 1'b1;
    if ($realtime < last_rise_ns + gap_ns)
      #(last_rise_ns + gap_ns - $realtime);
    spi_csn  = 1'b0;
    spi_mosi = bits[edges - 1];
    #(lead_ns);
    for (int bit_index = 0; bit_index < edges; bit_index++) begin
      spi_sck = 1'b1;
      #(half_ns);
      spi_sck = 1'b0;
      spi_mosi = (bit_index + 1 < edges) ? bits[edges - 2 - bit_index] : 1'b0;
      #(bit_index + 1 < edges ? half_ns : 10.0);
    end
    spi_csn      = 1'b1;
    last_rise_ns = $realtime;
    frames++;
    busy = 1'b0;
  endtask

  // Aborted frame, spi_csn raised after the given number of rising edges
  task automatic abort(input bit read_frame, input logic [6:0] address, input logic [7:0] data, input int edges);
    logic [7:0] unused;
    frame(read_frame, address, data, edges, unused);
  endtask

endmodule

// ==========================================================================
// regs.sv : register file, soft reset and interrupt
// ==========================================================================

module regs (
  input  logic       clk,
  input  logic       rst_n,

  // SPI requests
  input  logic       read_toggle,
  input  logic [6:0] read_address,
  output logic       read_done_toggle,
  output logic [7:0] read_data,
  input  logic       write_toggle,
  input  logic [6:0] write_address,
  // Bits 7:6 have no register behind them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Configuration
  output logic [1:0] cfg_mode,
  output logic       cfg_three,
  output logic [5:0] cfg_first_seg,
  output logic       cfg_interleave,
  output logic [1:0] cfg_fir_set,
  output logic       soft_reset,
  output logic       soft_reset_end,

  // Status
  input  logic       lock,
  input  logic       carrier_sent,
  input  logic       evt_drop,
  input  logic       evt_framing,
  input  logic       evt_restart,
  input  logic       evt_symbol,
  input  logic [3:0] fifo_level,

  // Status pads
  output logic       lock_out,
  output logic       irq_out
);

  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_CTRL          = 7'h01;
  localparam logic [6:0] ADDR_MODE          = 7'h02;
  localparam logic [6:0] ADDR_FIRST_SEG     = 7'h03;
  localparam logic [6:0] ADDR_FIR_SET       = 7'h04;
  localparam logic [6:0] ADDR_STATUS        = 7'h05;
  localparam logic [6:0] ADDR_IRQ_STATUS    = 7'h06;
  localparam logic [6:0] ADDR_IRQ_MASK      = 7'h07;
  localparam logic [6:0] ADDR_DROP_COUNT    = 7'h08;
  localparam logic [6:0] ADDR_FIFO_PEAK     = 7'h09;
  localparam logic [6:0] ADDR_FRAMING_COUNT = 7'h0A;
  localparam logic [6:0] ADDR_SYMBOL_COUNT  = 7'h0B;

  localparam logic [7:0] PART_ID = 8'h4A;

  logic       read_sync;
  logic       read_seen;
  logic       write_sync;
  logic       write_seen;
  logic       write_strobe;
  logic [2:0] soft_count;
  logic       lock_seen;
  logic [3:0] irq_status;
  logic [3:0] irq_mask;
  logic [3:0] irq_events;
  logic [7:0] drop_count;
  logic [3:0] fifo_peak;
  logic [7:0] framing_count;
  logic [7:0] symbol_count;
  logic [7:0] read_value;
  logic       output_enabled;

  // SPI request synchronizers
  sync_cell u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_toggle),
    .q     (read_sync)
  );

  sync_cell u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_toggle),
    .q     (write_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen  <= 1'b0;
      write_seen <= 1'b0;
    end else begin
      read_seen  <= read_sync;
      write_seen <= write_sync;
    end
  end

  assign write_strobe = write_sync != write_seen;

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_mode       <= 2'd3;
      cfg_three      <= 1'b1;
      cfg_interleave <= 1'b1;
      cfg_first_seg  <= 6'd15;
      cfg_fir_set    <= 2'd0;
      irq_mask       <= 4'd0;
    end else if (write_strobe) begin
      case (write_address)
        ADDR_MODE: begin
          cfg_mode       <= (write_data[1:0] == 2'd0) ? 2'd1 : write_data[1:0];
          cfg_three      <= write_data[2];
          cfg_interleave <= write_data[4];
        end
        ADDR_FIRST_SEG: cfg_first_seg <= write_data[5:0];
        ADDR_FIR_SET:   cfg_fir_set   <= write_data[1:0];
        ADDR_IRQ_MASK:  irq_mask      <= write_data[3:0];
        default: ;
      endcase
    end
  end

  // Soft reset pulse, eight cycles
  logic soft_write;

  assign soft_write     = write_strobe && write_address == ADDR_CTRL && write_data[1];
  assign soft_reset_end = soft_reset && soft_count == 3'd0 && !soft_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
      soft_count <= 3'd0;
    end else if (soft_write) begin
      soft_reset <= 1'b1;
      soft_count <= 3'd7;
    end else if (soft_count != 3'd0) begin
      soft_count <= soft_count - 3'd1;
    end else begin
      soft_reset <= 1'b0;
    end
  end

  // Interrupt status, an event wins over a clear in the same cycle
  assign irq_events = {lock != lock_seen, evt_restart, evt_framing, evt_drop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_seen  <= 1'b0;
      irq_status <= 4'd0;
    end else begin
      lock_seen <= lock;
      if (write_strobe && write_address == ADDR_IRQ_STATUS) begin
        irq_status <= (irq_status & ~write_data[3:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
    end
  end

  // Output enabled, from the first carrier sent after a restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_enabled <= 1'b0;
    end else if (evt_restart) begin
      output_enabled <= 1'b0;
    end else if (carrier_sent) begin
      output_enabled <= 1'b1;
    end
  end

  // Counters, a write clears and the event of that cycle counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 8'd0;
    end else if (write_strobe && write_address == ADDR_DROP_COUNT) begin
      drop_count <= {7'd0, evt_drop};
    end else if (evt_drop && drop_count != 8'hFF) begin
      drop_count <= drop_count + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_count <= 8'd0;
    end else if (write_strobe && write_address == ADDR_FRAMING_COUNT) begin
      framing_count <= {7'd0, evt_framing};
    end else if (evt_framing && framing_count != 8'hFF) begin
      framing_count <= framing_count + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_peak <= 4'd0;
    end else if (write_strobe && write_address == ADDR_FIFO_PEAK) begin
      fifo_peak <= fifo_level;
    end else if (fifo_level > fifo_peak) begin
      fifo_peak <= fifo_level;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= 8'd0;
    end else if (evt_symbol) begin
      symbol_count <= symbol_count + 8'd1;
    end
  end

  // Read data, held for the SPI side
  always_comb begin
    case (read_address)
      ADDR_ID:            read_value = PART_ID;
      ADDR_MODE:          read_value = {3'd0, cfg_interleave, 1'b0, cfg_three, cfg_mode};
      ADDR_FIRST_SEG:     read_value = {2'd0, cfg_first_seg};
      ADDR_FIR_SET:       read_value = {6'd0, cfg_fir_set};
      ADDR_STATUS:        read_value = {6'd0, output_enabled, lock};
      ADDR_IRQ_STATUS:    read_value = {4'd0, irq_status};
      ADDR_IRQ_MASK:      read_value = {4'd0, irq_mask};
      ADDR_DROP_COUNT:    read_value = drop_count;
      ADDR_FIFO_PEAK:     read_value = {4'd0, fifo_peak};
      ADDR_FRAMING_COUNT: read_value = framing_count;
      ADDR_SYMBOL_COUNT:  read_value = symbol_count;
      default:            read_value = 8'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data        <= 8'd0;
      read_done_toggle <= 1'b0;
    end else if (read_sync != read_seen) begin
      read_data        <= read_value;
      read_done_toggle <= read_sync;
    end
  end

  // Status outputs, registers beside their pads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_out <= 1'b0;
      irq_out  <= 1'b0;
    end else begin
      lock_out <= lock;
      irq_out  <= |(irq_status & irq_mask);
    end
  end

endmodule

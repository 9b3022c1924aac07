// ==========================================================================
// bin_fifo.sv : asynchronous bin FIFO, Gray-coded pointers
// ==========================================================================

module bin_fifo (
  // Write side, din_clk
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        pin_rst_n,
  input  logic        bin_write,
  input  logic [25:0] bin_word,
  input  logic        scan_en,

  // Read side, clk
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        soft_end,
  input  logic        rd_en,
  output logic [25:0] rd_data,
  output logic        rd_empty,
  output logic [3:0]  rd_level,
  output logic        rd_drop
);

  // Each word carries the write side's phase beside the bin
  logic [27:0] storage [8];

  // ------------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------------

  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray;
  logic [3:0] rd_gray_at_wr;
  logic [1:0] wr_phase;
  logic [1:0] rd_phase;
  logic       wr_full;
  logic       wr_accept;
  logic       wr_reject;
  logic [3:0] wr_bin_next;

  assign wr_full     = (wr_gray == {~rd_gray_at_wr[3:2], rd_gray_at_wr[1:0]});
  assign wr_accept   = bin_write & ~wr_full;
  assign wr_reject   = bin_write & wr_full;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else if (wr_accept) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // One gate a word, so a write clocks only its own word
  for (genvar k = 0; k < 8; k++) begin : g_storage
    logic        word_clk;
    logic [27:0] word;

    clock_gate u_word_gate (
      .clk         (wr_clk),
      .enable      (wr_accept & (wr_bin[2:0] == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {wr_phase, bin_word};
    end

    assign storage[k] = word;
  end

  // Drop count of a full FIFO, Gray coded for the crossing
  logic [3:0] drop_bin;
  logic [3:0] drop_gray;
  logic [3:0] drop_bin_next;

  assign drop_bin_next = drop_bin + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      drop_bin  <= 4'd0;
      drop_gray <= 4'd0;
    end else if (wr_reject) begin
      drop_bin  <= drop_bin_next;
      drop_gray <= drop_bin_next ^ (drop_bin_next >> 1);
    end
  end

  // ------------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------------

  logic [3:0] wr_gray_at_rd;
  logic [3:0] drop_gray_at_rd;
  logic [1:0] wr_phase_at_rd;

  for (genvar b = 0; b < 4; b++) begin : g_sync
    sync_cell u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[b]),
      .q     (rd_gray_at_wr[b])
    );

    sync_cell u_wr_to_rd (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_gray[b]),
      .q     (wr_gray_at_rd[b])
    );

    sync_cell u_drop_to_rd (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (drop_gray[b]),
      .q     (drop_gray_at_rd[b])
    );
  end

  // The write side's phase, a two-bit Gray count, follows the read side's
  // two din_clk edges late. Its synchronizers are released by rst_n itself,
  // so that a request made while din_clk is stopped after rst_n takes
  // effect at the first two edges, as after a pulse. Their input is at its
  // reset value then.
  for (genvar b = 0; b < 2; b++) begin : g_phase_sync
    sync_cell u_phase_to_wr (
      .clk   (wr_clk),
      .rst_n (pin_rst_n),
      .d     (rd_phase[b]),
      .q     (wr_phase[b])
    );

    sync_cell u_phase_to_rd (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_phase[b]),
      .q     (wr_phase_at_rd[b])
    );
  end

  // ------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------

  logic [3:0]  rd_bin;
  logic [3:0]  rd_bin_next;
  logic [3:0]  wr_bin_at_rd;
  logic [27:0] head;
  logic        rd_none;
  logic        draining;
  logic        rd_pop;

  assign wr_bin_at_rd[3] = wr_gray_at_rd[3];
  assign wr_bin_at_rd[2] = wr_bin_at_rd[3] ^ wr_gray_at_rd[2];
  assign wr_bin_at_rd[1] = wr_bin_at_rd[2] ^ wr_gray_at_rd[1];
  assign wr_bin_at_rd[0] = wr_bin_at_rd[1] ^ wr_gray_at_rd[0];

  assign rd_none  = (wr_gray_at_rd == rd_gray);
  assign rd_level = wr_bin_at_rd - rd_bin;
  assign head     = storage[rd_bin[2:0]];

  // Bins are discarded while the soft reset lasts, and after it until the
  // first bin written in the write side's new phase
  assign draining = soft_reset | (head[27:26] != rd_phase);
  assign rd_empty = rd_none | draining;
  assign rd_data  = head[25:0];
  assign rd_pop   = ~rd_none & (rd_en | draining);

  assign rd_bin_next = rd_bin + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Soft reset
  // The bins that the FIFO holds as the pulse starts are discarded without
  // count. Every later bin up to the write side's change of phase, two
  // din_clk edges after the pulse, is dropped and counted. The next phase
  // is asked for at the edge at which the pulse ends, so no bin is taken
  // between them. A pulse that ends while the write side has yet to take
  // the last change still asks for a new phase, so the write side goes to
  // it directly once din_clk runs. One that finds the write side two
  // changes behind asks for none, which keeps the count from wrapping
  // while din_clk is stopped.
  logic       soft_seen;
  logic       soft_start;
  logic [1:0] phase_next;
  logic [1:0] phase_behind;
  logic       phase_room;
  logic [3:0] held;
  logic [3:0] held_now;
  logic       soft_drop;

  assign soft_start   = soft_reset & ~soft_seen;
  assign phase_next   = {rd_phase[0], ~rd_phase[1]};
  assign phase_behind = {~rd_phase[0], rd_phase[1]};
  assign phase_room   = (wr_phase_at_rd == rd_phase) | (wr_phase_at_rd == phase_behind);
  assign held_now   = soft_start ? rd_level : held;
  assign soft_drop  = rd_pop & draining & (held_now == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_seen <= 1'b0;
      rd_phase  <= 2'd0;
      held      <= 4'd0;
    end else begin
      soft_seen <= soft_reset;
      if (soft_end && phase_room) begin
        rd_phase <= phase_next;
      end
      if (rd_pop && draining && held_now != 4'd0) begin
        held <= held_now - 4'd1;
      end else begin
        held <= held_now;
      end
    end
  end

  // Drop pulses, one a counted bin. A soft-reset drop goes first, and a
  // drop of a full FIFO in the same cycle waits one cycle.
  logic [3:0] drop_at_rd;
  logic [3:0] drop_seen;
  logic       drop_pending;

  assign drop_at_rd[3] = drop_gray_at_rd[3];
  assign drop_at_rd[2] = drop_at_rd[3] ^ drop_gray_at_rd[2];
  assign drop_at_rd[1] = drop_at_rd[2] ^ drop_gray_at_rd[1];
  assign drop_at_rd[0] = drop_at_rd[1] ^ drop_gray_at_rd[0];
  assign drop_pending  = (drop_at_rd != drop_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen <= 4'd0;
      rd_drop   <= 1'b0;
    end else begin
      rd_drop <= soft_drop | drop_pending;
      if (drop_pending && !soft_drop) begin
        drop_seen <= drop_seen + 4'd1;
      end
    end
  end

endmodule

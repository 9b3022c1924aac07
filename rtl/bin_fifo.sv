// ==========================================================================
// bin_fifo.sv : asynchronous bin FIFO, Gray-coded pointers
// ==========================================================================

module bin_fifo (
  // Write side, din_clk
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        din_rst_n,
  input  logic        bin_write,
  input  logic [25:0] bin_word,
  input  logic        scan_en,

  // Read side, clk
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sys_rst_n,
  input  logic        rd_en,
  output logic [25:0] rd_data,
  output logic        rd_empty,
  output logic [3:0]  rd_level,
  output logic        rd_drop
);

  logic [25:0] storage [8];

  // ------------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------------

  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray;
  logic [3:0] rd_gray_at_wr;
  logic       wr_ready;
  logic       wr_full;
  logic       wr_accept;
  logic       wr_reject;
  logic [3:0] wr_bin_next;

  // Bins that arrive while the write side is held in reset are dropped and counted
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= 1'b1;
    end
  end

  assign wr_full     = (wr_gray == {~rd_gray_at_wr[3:2], rd_gray_at_wr[1:0]});
  assign wr_accept   = bin_write & wr_ready & ~wr_full;
  assign wr_reject   = bin_write & ~wr_accept;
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
    logic [25:0] word;

    clock_gate u_word_gate (
      .clk         (wr_clk),
      .enable      (wr_accept & (wr_bin[2:0] == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= bin_word;
    end

    assign storage[k] = word;
  end

  // Drop count, Gray coded for the crossing
  logic [3:0] drop_bin;
  logic [3:0] drop_gray;
  logic [3:0] drop_bin_next;

  assign drop_bin_next = drop_bin + 4'd1;

  always_ff @(posedge wr_clk or negedge din_rst_n) begin
    if (!din_rst_n) begin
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
      .rst_n (sys_rst_n),
      .d     (drop_gray[b]),
      .q     (drop_gray_at_rd[b])
    );
  end

  // ------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------

  logic [3:0] rd_bin;
  logic [3:0] rd_bin_next;
  logic [3:0] wr_bin_at_rd;

  assign rd_bin_next = rd_bin + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_en && !rd_empty) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  assign wr_bin_at_rd[3] = wr_gray_at_rd[3];
  assign wr_bin_at_rd[2] = wr_bin_at_rd[3] ^ wr_gray_at_rd[2];
  assign wr_bin_at_rd[1] = wr_bin_at_rd[2] ^ wr_gray_at_rd[1];
  assign wr_bin_at_rd[0] = wr_bin_at_rd[1] ^ wr_gray_at_rd[0];

  assign rd_empty = (wr_gray_at_rd == rd_gray);
  assign rd_level = wr_bin_at_rd - rd_bin;
  assign rd_data  = storage[rd_bin[2:0]];

  // Drop pulses, one a counted bin
  logic [3:0] drop_at_rd;
  logic [3:0] drop_seen;
  logic       drop_pending;

  assign drop_at_rd[3] = drop_gray_at_rd[3];
  assign drop_at_rd[2] = drop_at_rd[3] ^ drop_gray_at_rd[2];
  assign drop_at_rd[1] = drop_at_rd[2] ^ drop_gray_at_rd[1];
  assign drop_at_rd[0] = drop_at_rd[1] ^ drop_gray_at_rd[0];
  assign drop_pending  = (drop_at_rd != drop_seen);

  always_ff @(posedge clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      drop_seen <= 4'd0;
      rd_drop   <= 1'b0;
    end else begin
      rd_drop <= drop_pending;
      if (drop_pending) begin
        drop_seen <= drop_seen + 4'd1;
      end
    end
  end

endmodule

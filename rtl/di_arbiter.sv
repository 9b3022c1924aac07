// ==========================================================================
// di_arbiter.sv : deinterleaver bank arbiter and in-order return merge
// ==========================================================================

module di_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [2:0]       req_valid,
  input  logic [2:0]       req_bypass,
  input  logic [2:0]       req_erase,
  input  logic [2:0][2:0]  req_bank,
  input  logic [2:0][10:0] req_row,
  input  logic [2:0][1:0]  req_quarter,
  input  logic [2:0][15:0] req_data,

  output logic [6:0]       bank_men,
  output logic [6:0]       bank_wen,
  output logic [6:0]       bank_ren,
  output logic [6:0][10:0] bank_addr,
  output logic [6:0][15:0] bank_data,
  output logic [6:0][3:0]  bank_quarter,
  input  logic [6:0][15:0] bank_rdata,

  output logic             di_valid,
  output logic [15:0]      di_data
);

  localparam int Sources = 3;
  localparam int Banks   = 7;
  localparam int Track   = 4;

  // Request slots (E14)
  logic [Sources-1:0]       slot_valid;
  logic [Sources-1:0]       slot_bypass;
  logic [Sources-1:0]       slot_erase;
  logic [Sources-1:0][2:0]  slot_bank;
  logic [Sources-1:0][10:0] slot_row;
  logic [Sources-1:0][1:0]  slot_quarter;
  logic [Sources-1:0][15:0] slot_data;
  logic [Sources-1:0]       issue;

  for (genvar s = 0; s < Sources; s++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[s]   <= 1'b0;
        slot_bypass[s]  <= 1'b0;
        slot_erase[s]   <= 1'b0;
        slot_bank[s]    <= 3'd0;
        slot_row[s]     <= 11'd0;
        slot_quarter[s] <= 2'd0;
        slot_data[s]    <= 16'd0;
      end else begin
        slot_valid[s] <= req_valid[s] | (slot_valid[s] & ~issue[s]);
        if (req_valid[s]) begin
          slot_bypass[s]  <= req_bypass[s];
          slot_erase[s]   <= req_erase[s];
          slot_bank[s]    <= req_bank[s];
          slot_row[s]     <= req_row[s];
          slot_quarter[s] <= req_quarter[s];
          slot_data[s]    <= req_data[s];
        end
      end
    end
  end

  // Slot age
  // older01 is set when slot 0 holds the older request. Requests loaded in the same
  // cycle are ordered by source number, so the lower segment wins a tie.
  logic older01;
  logic older02;
  logic older12;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older01 <= 1'b0;
      older02 <= 1'b0;
      older12 <= 1'b0;
    end else begin
      if (req_valid[1]) begin
        older01 <= 1'b1;
      end else if (req_valid[0]) begin
        older01 <= 1'b0;
      end
      if (req_valid[2]) begin
        older02 <= 1'b1;
      end else if (req_valid[0]) begin
        older02 <= 1'b0;
      end
      if (req_valid[2]) begin
        older12 <= 1'b1;
      end else if (req_valid[1]) begin
        older12 <= 1'b0;
      end
    end
  end

  // Oldest slot
  logic [Sources-1:0] head;

  assign head[0] = slot_valid[0] & (~slot_valid[1] | older01) & (~slot_valid[2] | older02);
  assign head[1] = slot_valid[1] & (~slot_valid[0] | ~older01) & (~slot_valid[2] | older12);
  assign head[2] = slot_valid[2] & (~slot_valid[0] | ~older02) & (~slot_valid[1] | ~older12);

  logic        head_valid;
  logic        head_bypass;
  logic        head_erase;
  logic [2:0]  head_bank;
  logic [10:0] head_row;
  logic [1:0]  head_quarter;
  logic [15:0] head_data;

  always_comb begin
    head_valid   = 1'b0;
    head_bypass  = 1'b0;
    head_erase   = 1'b0;
    head_bank    = 3'd0;
    head_row     = 11'd0;
    head_quarter = 2'd0;
    head_data    = 16'd0;
    for (int s = 0; s < Sources; s++) begin
      if (head[s]) begin
        head_valid   = 1'b1;
        head_bypass  = slot_bypass[s];
        head_erase   = slot_erase[s];
        head_bank    = slot_bank[s];
        head_row     = slot_row[s];
        head_quarter = slot_quarter[s];
        head_data    = slot_data[s];
      end
    end
  end

  // Issue
  // A bank that writes this cycle completes the carrier read in the cycle before, so a
  // read for it waits, and every younger slot waits behind it to keep the output order.
  logic       write_valid;
  logic [2:0] write_bank;
  logic       head_blocked;
  logic       head_issue;

  assign head_blocked = ~head_bypass & write_valid & (write_bank == head_bank);
  assign head_issue   = head_valid & ~head_blocked;
  assign issue        = head & {Sources{~head_blocked}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_bank  <= 3'd0;
    end else begin
      write_valid <= head_issue & ~head_bypass;
      write_bank  <= head_bank;
    end
  end

  // Bank output registers (E15)
  for (genvar b = 0; b < Banks; b++) begin : g_bank
    logic        bank_issue;
    logic        bank_write;
    logic        bank_clk;
    logic [10:0] addr;
    logic [15:0] data;
    logic [3:0]  quarter;

    assign bank_issue = head_issue & ~head_bypass & (head_bank == 3'(b));
    assign bank_write = write_valid & (write_bank == 3'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_men[b] <= 1'b0;
        bank_ren[b] <= 1'b0;
        bank_wen[b] <= 1'b0;
      end else begin
        bank_men[b] <= bank_issue | bank_write;
        bank_ren[b] <= bank_issue;
        bank_wen[b] <= bank_write;
      end
    end

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_issue),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        addr    <= 11'd0;
        data    <= 16'd0;
        quarter <= 4'd0;
      end else begin
        addr    <= head_row;
        data    <= head_data;
        quarter <= 4'b0001 << head_quarter;
      end
    end

    assign bank_addr[b]    = addr;
    assign bank_data[b]    = data;
    assign bank_quarter[b] = quarter;
  end

  // Return tracking (E15 to E18)
  logic [Track-1:0]       track_valid;
  logic [Track-1:0]       track_bypass;
  logic [Track-1:0]       track_erase;
  logic [Track-1:0][2:0]  track_bank;
  logic [Track-1:0][15:0] track_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid  <= '0;
      track_bypass <= '0;
      track_erase  <= '0;
      track_bank   <= '0;
      track_data   <= '0;
    end else begin
      track_valid  <= {track_valid[Track-2:0], head_issue};
      track_bypass <= {track_bypass[Track-2:0], head_bypass};
      track_erase  <= {track_erase[Track-2:0], head_erase};
      track_bank   <= {track_bank[Track-2:0], head_bank};
      track_data   <= {track_data[Track-2:0], head_data};
    end
  end

  // Return merge (E19)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      di_valid <= 1'b0;
      di_data  <= 16'd0;
    end else begin
      di_valid <= track_valid[Track-1];
      if (track_erase[Track-1]) begin
        di_data <= 16'd0;
      end else if (track_bypass[Track-1]) begin
        di_data <= track_data[Track-1];
      end else begin
        di_data <= bank_rdata[track_bank[Track-1]];
      end
    end
  end

  // Slot overflow loses a carrier
  slot_kept : assert property (@(posedge clk) disable iff (!rst_n) (req_valid & slot_valid & ~issue) == '0)
    else $error("di_arbiter: request slot overflow");

endmodule

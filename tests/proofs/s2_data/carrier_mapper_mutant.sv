// ==========================================================================
// carrier_mapper_mutant.sv : carrier_mapper with s2_data never reset
// ==========================================================================

module carrier_mapper_mutant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Delayed symbol configuration
  input  logic [1:0]  mode,
  input  logic        three,
  input  logic [5:0]  first_segment,
  input  logic [1:0]  phase,
  input  logic        head_enable,
  input  logic        emit_enable,

  // One position every two cycles at most
  input  logic        pos_valid,
  input  logic [1:0]  pos_group_segment,
  input  logic [8:0]  pos_index,
  input  logic [3:0]  pos_mod12,
  input  logic        pos_first,
  input  logic        pos_last,

  // Class, one cycle after the position
  output logic        class_valid,
  output logic        class_emit_data,

  // Carrier, six cycles after the position
  output logic        car_valid,
  output logic [15:0] car_tag
);

  // ------------------------------------------------------------------------
  // Stage 0: position tables
  // ------------------------------------------------------------------------

  logic [5:0] segment;
  logic       rom_tmcc;
  logic       rom_ac;

  assign segment = first_segment + {4'd0, pos_group_segment};

  carrier_position_rom u_position_rom (
    .mode    (mode),
    .segment (segment),
    .index   (pos_index),
    .is_tmcc (rom_tmcc),
    .is_ac   (rom_ac)
  );

  logic       s1_valid;
  logic       s1_special;
  logic       s1_first;
  logic       s1_last;
  logic       s1_segment_start;
  logic       s1_pilot;
  logic [1:0] s1_group_segment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid         <= 1'b0;
      s1_special       <= 1'b0;
      s1_first         <= 1'b0;
      s1_last          <= 1'b0;
      s1_segment_start <= 1'b0;
      s1_pilot         <= 1'b0;
      s1_group_segment <= 2'd0;
    end else begin
      s1_valid <= pos_valid;
      if (pos_valid) begin
        s1_special       <= rom_tmcc | rom_ac;
        s1_first         <= pos_first;
        s1_last          <= pos_last;
        s1_segment_start <= (pos_index == 9'd0);
        s1_pilot         <= (pos_mod12 == {phase, 2'b00} - {2'b00, phase});
        s1_group_segment <= pos_group_segment;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stage 1: class and running counts
  // ------------------------------------------------------------------------

  logic       is_data;
  logic       is_special;
  logic [8:0] data_count;
  logic [8:0] data_index;
  logic [5:0] head_count;
  logic [5:0] head_index;

  // Scattered pilots take priority over the position tables
  assign is_special = s1_valid & ~s1_pilot & s1_special;
  assign is_data    = s1_valid & ~s1_pilot & ~s1_special;
  assign data_index = s1_segment_start ? 9'd0 : data_count;
  assign head_index = s1_first ? 6'd0 : head_count;

  assign class_valid     = s1_valid;
  assign class_emit_data = is_data & emit_enable;

  logic       s2_valid;
  logic       s2_data;
  logic       s2_last;
  logic [8:0] s2_rank;
  logic [5:0] s2_head;
  logic [1:0] s2_group_segment;
  logic       s2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= is_data | is_special;
    end
  end

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_count       <= 9'd0;
      head_count       <= 6'd0;
      s2_last          <= 1'b0;
      s2_rank          <= 9'd0;
      s2_head          <= 6'd0;
      s2_group_segment <= 2'd0;
    end else begin
      data_count       <= data_index + {8'd0, is_data};
      head_count       <= head_index + {5'd0, is_special};
      s2_last          <= s1_last;
      s2_rank          <= data_index;
      s2_head          <= head_index;
      s2_group_segment <= s1_group_segment;
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_data <= is_data;
  end

  // ------------------------------------------------------------------------
  // Stage 2: carrier randomization
  // ------------------------------------------------------------------------

  logic [8:0] random_value;

  carrier_random_rom u_random_rom (
    .mode  (mode),
    .index (s2_rank),
    .value (random_value)
  );

  logic       s3_valid;
  logic       s3_data;
  logic       s3_last;
  logic [8:0] s3_value;
  logic [5:0] s3_head;
  logic [1:0] s3_group_segment;
  logic       s3_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_data          <= 1'b0;
      s3_last          <= 1'b0;
      s3_value         <= 9'd0;
      s3_head          <= 6'd0;
      s3_group_segment <= 2'd0;
    end else begin
      s3_data          <= s2_data;
      s3_last          <= s2_last;
      s3_value         <= random_value;
      s3_head          <= s2_head;
      s3_group_segment <= s2_group_segment;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 3: intra-segment rotation
  // ------------------------------------------------------------------------

  logic [8:0] data_count_max;
  logic [9:0] rotated;
  logic [9:0] rotated_wrapped;
  logic [5:0] segment_of_s3;

  assign segment_of_s3 = first_segment + {4'd0, s3_group_segment};

  always_comb begin
    case (mode)
      2'd2:    data_count_max = 9'd192;
      2'd3:    data_count_max = 9'd384;
      default: data_count_max = 9'd96;
    endcase
  end

  // One subtraction wraps the sum, because S < 64 < Nd
  assign rotated         = {1'b0, s3_value} + {4'd0, segment_of_s3};
  assign rotated_wrapped = rotated - {1'b0, data_count_max};

  logic       s4_valid;
  logic       s4_data;
  logic       s4_last;
  logic [8:0] s4_rotated;
  logic [5:0] s4_head;
  logic [1:0] s4_group_segment;
  logic       s4_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_data          <= 1'b0;
      s4_last          <= 1'b0;
      s4_rotated       <= 9'd0;
      s4_head          <= 6'd0;
      s4_group_segment <= 2'd0;
    end else begin
      s4_data          <= s3_data;
      s4_last          <= s3_last;
      s4_rotated       <= rotated_wrapped[9] ? rotated[8:0] : rotated_wrapped[8:0];
      s4_head          <= s3_head;
      s4_group_segment <= s3_group_segment;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 4: group index
  // ------------------------------------------------------------------------

  logic [10:0] group_index;

  assign group_index = three ? {1'b0, s4_rotated, 1'b0} + {2'd0, s4_rotated} + {9'd0, s4_group_segment} : {2'd0, s4_rotated};

  logic        s5_valid;
  logic        s5_data;
  logic        s5_last;
  logic [10:0] s5_group_index;
  logic [5:0]  s5_head;
  logic        s5_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_data        <= 1'b0;
      s5_last        <= 1'b0;
      s5_group_index <= 11'd0;
      s5_head        <= 6'd0;
    end else begin
      s5_data        <= s4_data;
      s5_last        <= s4_last;
      s5_group_index <= group_index;
      s5_head        <= s4_head;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 5: inter-segment order and tag
  // ------------------------------------------------------------------------

  logic [10:0] segment_size;
  logic [10:0] two_segment_size;
  logic        in_second;
  logic        in_third;
  logic [10:0] segment_base;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] origin_offset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  origin_index;
  logic [1:0]  origin_segment;

  always_comb begin
    case (mode)
      2'd2: begin
        segment_size     = 11'd192;
        two_segment_size = 11'd384;
      end
      2'd3: begin
        segment_size     = 11'd384;
        two_segment_size = 11'd768;
      end
      default: begin
        segment_size     = 11'd96;
        two_segment_size = 11'd192;
      end
    endcase
  end

  assign in_second        = s5_group_index >= segment_size;
  assign in_third         = s5_group_index >= two_segment_size;
  assign segment_base     = in_third ? two_segment_size : (in_second ? segment_size : 11'd0);
  assign origin_offset    = s5_group_index - segment_base;
  assign origin_index     = origin_offset[8:0];
  assign origin_segment   = {in_third, in_second & ~in_third};

  logic tag_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      car_valid <= 1'b0;
    end else begin
      car_valid <= s5_valid;
    end
  end

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      car_tag <= 16'd0;
    end else begin
      car_tag[15] <= s5_last;
      car_tag[14] <= s5_last & head_enable;
      car_tag[13] <= s5_data & emit_enable;
      car_tag[12] <= ~s5_data;
      if (s5_data) begin
        car_tag[11:0] <= {origin_segment, 1'b0, origin_index};
      end else begin
        car_tag[11:0] <= {6'd0, s5_head};
      end
    end
  end

endmodule

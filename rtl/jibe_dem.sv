// ==========================================================================
// jibe_dem.sv : Jibe-DEM chip top with pad ring
// ==========================================================================

module jibe_dem (
  input  wire [11:0] din_data,
  input  wire        din_clk,
  input  wire        din_valid,
  input  wire        din_start,
  output wire [7:0]  dout_data,
  output wire        dout_clk,
  output wire        dout_valid,
  output wire        dout_start,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        spi_sck,
  input  wire        spi_csn,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire [3:0]  scan_in,
  input  wire        scan_en,
  input  wire        test_mode,
  output wire [3:0]  scan_out,
  output wire        lock,
  output wire        irq
);

  // ========================================================================
  // Pad ring
  // ========================================================================

  logic [11:0] din_data_core;
  logic        din_clk_core;
  logic        din_valid_core;
  logic        din_start_core;
  logic [7:0]  dout_data_core;
  logic        dout_clk_core;
  logic        dout_valid_core;
  logic        dout_start_core;
  logic        clk_core;
  logic        rst_n_core;
  logic        spi_sck_core;
  logic        spi_csn_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        spi_miso_enable;
  logic [3:0]  scan_in_core;
  logic        scan_en_core;
  logic        test_mode_core;
  logic        lock_core;
  logic        irq_core;

  // Input bus
  pad_in  u_pad_din_data0      (.to_core (din_data_core[0]), .pad (din_data[0]));
  pad_in  u_pad_din_data1      (.to_core (din_data_core[1]), .pad (din_data[1]));
  pad_in  u_pad_din_data2      (.to_core (din_data_core[2]), .pad (din_data[2]));
  pad_in  u_pad_din_data3      (.to_core (din_data_core[3]), .pad (din_data[3]));
  pad_in  u_pad_din_data4      (.to_core (din_data_core[4]), .pad (din_data[4]));
  pad_in  u_pad_din_data5      (.to_core (din_data_core[5]), .pad (din_data[5]));
  pad_in  u_pad_din_data6      (.to_core (din_data_core[6]), .pad (din_data[6]));
  pad_in  u_pad_din_data7      (.to_core (din_data_core[7]), .pad (din_data[7]));
  pad_in  u_pad_din_data8      (.to_core (din_data_core[8]), .pad (din_data[8]));
  pad_in  u_pad_din_data9      (.to_core (din_data_core[9]), .pad (din_data[9]));
  pad_in  u_pad_din_data10     (.to_core (din_data_core[10]), .pad (din_data[10]));
  pad_in  u_pad_din_data11     (.to_core (din_data_core[11]), .pad (din_data[11]));
  pad_in  u_pad_din_clk        (.to_core (din_clk_core), .pad (din_clk));
  pad_in  u_pad_din_valid      (.to_core (din_valid_core), .pad (din_valid));
  pad_in  u_pad_din_start      (.to_core (din_start_core), .pad (din_start));

  // Output bus
  pad_out u_pad_dout_data0     (.from_core (dout_data_core[0]), .pad (dout_data[0]));
  pad_out u_pad_dout_data1     (.from_core (dout_data_core[1]), .pad (dout_data[1]));
  pad_out u_pad_dout_data2     (.from_core (dout_data_core[2]), .pad (dout_data[2]));
  pad_out u_pad_dout_data3     (.from_core (dout_data_core[3]), .pad (dout_data[3]));
  pad_out u_pad_dout_data4     (.from_core (dout_data_core[4]), .pad (dout_data[4]));
  pad_out u_pad_dout_data5     (.from_core (dout_data_core[5]), .pad (dout_data[5]));
  pad_out u_pad_dout_data6     (.from_core (dout_data_core[6]), .pad (dout_data[6]));
  pad_out u_pad_dout_data7     (.from_core (dout_data_core[7]), .pad (dout_data[7]));
  pad_out u_pad_dout_clk       (.from_core (dout_clk_core), .pad (dout_clk));
  pad_out u_pad_dout_valid     (.from_core (dout_valid_core), .pad (dout_valid));
  pad_out u_pad_dout_start     (.from_core (dout_start_core), .pad (dout_start));

  // Core clock, reset and status
  pad_in  u_pad_clk            (.to_core (clk_core), .pad (clk));
  pad_in  u_pad_rst_n          (.to_core (rst_n_core), .pad (rst_n));
  pad_out u_pad_lock           (.from_core (lock_core), .pad (lock));
  pad_out u_pad_irq            (.from_core (irq_core), .pad (irq));

  // SPI
  pad_in  u_pad_spi_sck        (.to_core (spi_sck_core), .pad (spi_sck));
  pad_in  u_pad_spi_csn        (.to_core (spi_csn_core), .pad (spi_csn));
  pad_in  u_pad_spi_mosi       (.to_core (spi_mosi_core), .pad (spi_mosi));
  pad_tristate u_pad_spi_miso (.from_core (spi_miso_core), .enable (spi_miso_enable), .pad (spi_miso));

  // Scan, chains are stitched by the flow
  pad_in  u_pad_scan_in0       (.to_core (scan_in_core[0]), .pad (scan_in[0]));
  pad_in  u_pad_scan_in1       (.to_core (scan_in_core[1]), .pad (scan_in[1]));
  pad_in  u_pad_scan_in2       (.to_core (scan_in_core[2]), .pad (scan_in[2]));
  pad_in  u_pad_scan_in3       (.to_core (scan_in_core[3]), .pad (scan_in[3]));
  pad_in  u_pad_scan_en        (.to_core (scan_en_core), .pad (scan_en));
  pad_in  u_pad_test_mode      (.to_core (test_mode_core), .pad (test_mode));
  pad_out u_pad_scan_out0      (.from_core (1'b0), .pad (scan_out[0]));
  pad_out u_pad_scan_out1      (.from_core (1'b0), .pad (scan_out[1]));
  pad_out u_pad_scan_out2      (.from_core (1'b0), .pad (scan_out[2]));
  pad_out u_pad_scan_out3      (.from_core (1'b0), .pad (scan_out[3]));

  // Supplies
  pad_supply #(.KIND ("VDD")) u_pad_vdd0 ();
  pad_supply #(.KIND ("VDD")) u_pad_vdd1 ();
  pad_supply #(.KIND ("VDD")) u_pad_vdd2 ();
  pad_supply #(.KIND ("VDD")) u_pad_vdd3 ();
  pad_supply #(.KIND ("VDD")) u_pad_vdd4 ();
  pad_supply #(.KIND ("VDD")) u_pad_vdd5 ();
  pad_supply #(.KIND ("VDD")) u_pad_vdd6 ();
  pad_supply #(.KIND ("VDD")) u_pad_vdd7 ();
  pad_supply #(.KIND ("VSS")) u_pad_vss0 ();
  pad_supply #(.KIND ("VSS")) u_pad_vss1 ();
  pad_supply #(.KIND ("VSS")) u_pad_vss2 ();
  pad_supply #(.KIND ("VSS")) u_pad_vss3 ();
  pad_supply #(.KIND ("VSS")) u_pad_vss4 ();
  pad_supply #(.KIND ("VSS")) u_pad_vss5 ();
  pad_supply #(.KIND ("VSS")) u_pad_vss6 ();
  pad_supply #(.KIND ("VSS")) u_pad_vss7 ();
  pad_supply #(.KIND ("IOVDD")) u_pad_iovdd0 ();
  pad_supply #(.KIND ("IOVDD")) u_pad_iovdd1 ();
  pad_supply #(.KIND ("IOVDD")) u_pad_iovdd2 ();
  pad_supply #(.KIND ("IOVDD")) u_pad_iovdd3 ();
  pad_supply #(.KIND ("IOVSS")) u_pad_iovss0 ();
  pad_supply #(.KIND ("IOVSS")) u_pad_iovss1 ();
  pad_supply #(.KIND ("IOVSS")) u_pad_iovss2 ();
  pad_supply #(.KIND ("IOVSS")) u_pad_iovss3 ();

  // ========================================================================
  // Clocks and resets
  // ========================================================================

  logic din_clk_muxed;
  logic spi_sck_muxed;
  logic clk_rst_n;
  logic datapath_rst_n;
  logic din_rst_n;
  logic spi_rst_n;
  logic soft_reset;
  logic soft_reset_end;

  clock_reset u_clock_reset (
    .clk              (clk_core),
    .din_clk_pad      (din_clk_core),
    .spi_sck_pad      (spi_sck_core),
    .rst_n            (rst_n_core),
    .soft_reset       (soft_reset),
    .test_mode        (test_mode_core),
    .din_clk          (din_clk_muxed),
    .spi_sck          (spi_sck_muxed),
    .clk_rst_n        (clk_rst_n),
    .datapath_rst_n   (datapath_rst_n),
    .din_rst_n        (din_rst_n),
    .spi_rst_n        (spi_rst_n)
  );

  // ========================================================================
  // Input capture and bin FIFO
  // ========================================================================

  logic        bin_write;
  logic [25:0] bin_word;
  logic        rd_en;
  logic [25:0] rd_data;
  logic        rd_empty;
  logic [3:0]  rd_level;
  logic        rd_drop;

  din_capture u_din_capture (
    .din_clk   (din_clk_muxed),
    .din_rst_n (din_rst_n),
    .din_data  (din_data_core),
    .din_valid (din_valid_core),
    .din_start (din_start_core),
    .bin_write (bin_write),
    .bin_word  (bin_word)
  );

  bin_fifo u_bin_fifo (
    .wr_clk     (din_clk_muxed),
    .wr_rst_n   (din_rst_n),
    .pin_rst_n  (rst_n_core),
    .bin_write  (bin_write),
    .bin_word   (bin_word),
    .scan_en    (scan_en_core),
    .clk        (clk_core),
    .rst_n      (clk_rst_n),
    .soft_reset (soft_reset),
    .soft_end   (soft_reset_end),
    .rd_en      (rd_en),
    .rd_data    (rd_data),
    .rd_empty   (rd_empty),
    .rd_level   (rd_level),
    .rd_drop    (rd_drop)
  );

  // ========================================================================
  // Bin capture and pilot path
  // ========================================================================

  logic [1:0]  cfg_mode;
  logic        cfg_three;
  logic [5:0]  cfg_first_seg;
  logic        cfg_interleave;
  logic [1:0]  cfg_fir_set;

  logic [1:0]  phase_offset;
  logic        lock_gain;
  logic        lock_state;
  logic        pl_go;
  logic        pl_first;
  logic        pl_group_end;
  logic [11:0] pl_i;
  logic [11:0] pl_q;
  logic        pl_prbs;
  logic [1:0]  pl_class;
  logic [1:0]  pl_symbol;
  logic [1:0]  pl_segment;
  logic [23:0] history_obs;

  logic        acc_read;
  logic        acc_write;
  logic        acc_history;
  logic [1:0]  acc_segment;
  logic [9:0]  acc_addr;
  logic [47:0] acc_data;
  logic [47:0] bank_word [3];

  logic        est_valid;
  logic        est_first;
  logic [11:0] est_i;
  logic [11:0] est_q;
  logic        pos_valid;
  logic        pos_first;
  logic        pos_last;
  logic        car_valid;
  logic [11:0] car_i;
  logic [11:0] car_q;
  logic [15:0] car_tag;
  logic [1:0]  dly_fir_set;
  logic [8:0]  dly_last_pilot;
  logic [1:0]  dly_mode;
  logic        dly_three;
  logic        dly_interleave;

  logic        evt_symbol;
  logic        evt_framing;
  logic        evt_restart;
  logic        dr3_read_first;
  logic        dr3_read_second;

  bin_capture u_bin_capture (
    .clk             (clk_core),
    .rst_n           (datapath_rst_n),
    .scan_en         (scan_en_core),
    .rd_en           (rd_en),
    .rd_data         (rd_data),
    .rd_empty        (rd_empty),
    .cfg_mode        (cfg_mode),
    .cfg_three       (cfg_three),
    .cfg_first_seg   (cfg_first_seg),
    .cfg_interleave  (cfg_interleave),
    .cfg_fir_set     (cfg_fir_set),
    .phase_offset    (phase_offset),
    .lock_gain       (lock_gain),
    .pl_go           (pl_go),
    .pl_first        (pl_first),
    .pl_group_end    (pl_group_end),
    .pl_i            (pl_i),
    .pl_q            (pl_q),
    .pl_prbs         (pl_prbs),
    .pl_class        (pl_class),
    .pl_symbol       (pl_symbol),
    .pl_segment      (pl_segment),
    .acc_read        (acc_read),
    .acc_write       (acc_write),
    .acc_history     (acc_history),
    .acc_segment     (acc_segment),
    .acc_addr        (acc_addr),
    .acc_data        (acc_data),
    .bank0_word      (bank_word[0]),
    .bank1_word      (bank_word[1]),
    .bank2_word      (bank_word[2]),
    .pos_valid       (pos_valid),
    .pos_first       (pos_first),
    .pos_last        (pos_last),
    .car_valid       (car_valid),
    .car_i           (car_i),
    .car_q           (car_q),
    .car_tag         (car_tag),
    .dly_fir_set     (dly_fir_set),
    .dly_last_pilot  (dly_last_pilot),
    .dly_mode        (dly_mode),
    .dly_three       (dly_three),
    .dly_interleave  (dly_interleave),
    .evt_symbol      (evt_symbol),
    .evt_framing     (evt_framing),
    .evt_restart     (evt_restart),
    .dr3_read_first  (dr3_read_first),
    .dr3_read_second (dr3_read_second)
  );

  pilot_path u_pilot_path (
    .clk          (clk_core),
    .rst_n        (datapath_rst_n),
    .scan_en      (scan_en_core),
    .pl_go        (pl_go),
    .pl_first     (pl_first),
    .pl_group_end (pl_group_end),
    .pl_i         (pl_i),
    .pl_q         (pl_q),
    .pl_prbs      (pl_prbs),
    .pl_class     (pl_class),
    .pl_symbol    (pl_symbol),
    .pl_segment   (pl_segment),
    .bank0_word   (bank_word[0]),
    .bank1_word   (bank_word[1]),
    .bank2_word   (bank_word[2]),
    .history_obs  (history_obs),
    .est_valid    (est_valid),
    .est_first    (est_first),
    .est_i        (est_i),
    .est_q        (est_q),
    .phase_offset (phase_offset),
    .lock         (lock_state),
    .lock_gain    (lock_gain)
  );

  // ========================================================================
  // Symbol banks
  // ========================================================================

  logic        sbank_men  [3];
  logic        sbank_wen  [3];
  logic        sbank_ren  [3];
  logic [9:0]  sbank_addr [3];
  logic [63:0] sbank_din  [3];
  logic [63:0] sbank_bm   [3];
  logic [63:0] sbank_dout [3];

  symbol_bank #(.SEGMENT (2'd0)) u_symbol_bank0 (
    .clk         (clk_core),
    .rst_n       (datapath_rst_n),
    .scan_en     (scan_en_core),
    .acc_read    (acc_read),
    .acc_write   (acc_write),
    .acc_history (acc_history),
    .acc_segment (acc_segment),
    .acc_addr    (acc_addr),
    .acc_data    (acc_data),
    .history_obs (history_obs),
    .mem_men     (sbank_men[0]),
    .mem_wen     (sbank_wen[0]),
    .mem_ren     (sbank_ren[0]),
    .mem_addr    (sbank_addr[0]),
    .mem_din     (sbank_din[0]),
    .mem_bm      (sbank_bm[0]),
    .mem_dout    (sbank_dout[0]),
    .read_word   (bank_word[0])
  );

  symbol_bank #(.SEGMENT (2'd1)) u_symbol_bank1 (
    .clk         (clk_core),
    .rst_n       (datapath_rst_n),
    .scan_en     (scan_en_core),
    .acc_read    (acc_read),
    .acc_write   (acc_write),
    .acc_history (acc_history),
    .acc_segment (acc_segment),
    .acc_addr    (acc_addr),
    .acc_data    (acc_data),
    .history_obs (history_obs),
    .mem_men     (sbank_men[1]),
    .mem_wen     (sbank_wen[1]),
    .mem_ren     (sbank_ren[1]),
    .mem_addr    (sbank_addr[1]),
    .mem_din     (sbank_din[1]),
    .mem_bm      (sbank_bm[1]),
    .mem_dout    (sbank_dout[1]),
    .read_word   (bank_word[1])
  );

  symbol_bank #(.SEGMENT (2'd2)) u_symbol_bank2 (
    .clk         (clk_core),
    .rst_n       (datapath_rst_n),
    .scan_en     (scan_en_core),
    .acc_read    (acc_read),
    .acc_write   (acc_write),
    .acc_history (acc_history),
    .acc_segment (acc_segment),
    .acc_addr    (acc_addr),
    .acc_data    (acc_data),
    .history_obs (history_obs),
    .mem_men     (sbank_men[2]),
    .mem_wen     (sbank_wen[2]),
    .mem_ren     (sbank_ren[2]),
    .mem_addr    (sbank_addr[2]),
    .mem_din     (sbank_din[2]),
    .mem_bm      (sbank_bm[2]),
    .mem_dout    (sbank_dout[2]),
    .read_word   (bank_word[2])
  );

  sram_1024x64 u_sbank0 (
    .clk       (clk_core),
    .test_mode (test_mode_core),
    .men       (sbank_men[0]),
    .wen       (sbank_wen[0]),
    .ren       (sbank_ren[0]),
    .addr      (sbank_addr[0]),
    .din       (sbank_din[0]),
    .bm        (sbank_bm[0]),
    .dout      (sbank_dout[0])
  );

  sram_1024x64 u_sbank1 (
    .clk       (clk_core),
    .test_mode (test_mode_core),
    .men       (sbank_men[1]),
    .wen       (sbank_wen[1]),
    .ren       (sbank_ren[1]),
    .addr      (sbank_addr[1]),
    .din       (sbank_din[1]),
    .bm        (sbank_bm[1]),
    .dout      (sbank_dout[1])
  );

  sram_1024x64 u_sbank2 (
    .clk       (clk_core),
    .test_mode (test_mode_core),
    .men       (sbank_men[2]),
    .wen       (sbank_wen[2]),
    .ren       (sbank_ren[2]),
    .addr      (sbank_addr[2]),
    .din       (sbank_din[2]),
    .bm        (sbank_bm[2]),
    .dout      (sbank_dout[2])
  );

  // ========================================================================
  // Equalizer partition
  // ========================================================================

  logic        out_valid;
  logic [5:0]  out_i;
  logic [5:0]  out_q;
  logic [3:0]  out_csi;
  logic [15:0] out_tag;

  // Its scan_out pins are joined to the chains by the flow
  /* verilator lint_off PINCONNECTEMPTY */
  eq_core u_eq_core (
    .clk            (clk_core),
    .rst_n          (datapath_rst_n),
    .test_mode      (test_mode_core),
    .scan_en        (scan_en_core),
    .scan_in        (scan_in_core),
    .scan_out       (),
    .cfg_fir_set    (dly_fir_set),
    .cfg_last_pilot (dly_last_pilot),
    .est_valid      (est_valid),
    .est_first      (est_first),
    .est_i          (est_i),
    .est_q          (est_q),
    .pos_valid      (pos_valid),
    .pos_first      (pos_first),
    .pos_last       (pos_last),
    .car_valid      (car_valid),
    .car_i          (car_i),
    .car_q          (car_q),
    .car_tag        (car_tag),
    .out_valid      (out_valid),
    .out_i          (out_i),
    .out_q          (out_q),
    .out_csi        (out_csi),
    .out_tag        (out_tag)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ========================================================================
  // Time deinterleavers
  // ========================================================================

  logic [2:0]       req_valid;
  logic [2:0]       req_bypass;
  logic [2:0]       req_erase;
  logic [2:0][2:0]  req_bank;
  logic [2:0][10:0] req_row;
  logic [2:0][1:0]  req_quarter;
  logic [2:0][15:0] req_data;
  logic [2:0]       dr3_request;
  logic [2:0][6:0]  pointer_class;
  logic [2:0][6:0]  pointer_value;
  logic [8:0]       symbol_count;

  time_deint #(.SEGMENT (0)) u_time_deint0 (
    .clk            (clk_core),
    .rst_n          (datapath_rst_n),
    .in_valid       (out_valid),
    .in_i           (out_i),
    .in_q           (out_q),
    .in_csi         (out_csi),
    .in_tag         (out_tag),
    .cfg_mode       (dly_mode),
    .cfg_interleave (dly_interleave),
    .req_valid      (req_valid[0]),
    .req_bypass     (req_bypass[0]),
    .req_erase      (req_erase[0]),
    .req_bank       (req_bank[0]),
    .req_row        (req_row[0]),
    .req_quarter    (req_quarter[0]),
    .req_data       (req_data[0]),
    .dr3_request    (dr3_request[0]),
    .pointer_class  (pointer_class[0]),
    .pointer_value  (pointer_value[0]),
    .count          (symbol_count)
  );

  time_deint #(.SEGMENT (1)) u_time_deint1 (
    .clk            (clk_core),
    .rst_n          (datapath_rst_n),
    .in_valid       (out_valid),
    .in_i           (out_i),
    .in_q           (out_q),
    .in_csi         (out_csi),
    .in_tag         (out_tag),
    .cfg_mode       (dly_mode),
    .cfg_interleave (dly_interleave),
    .req_valid      (req_valid[1]),
    .req_bypass     (req_bypass[1]),
    .req_erase      (req_erase[1]),
    .req_bank       (req_bank[1]),
    .req_row        (req_row[1]),
    .req_quarter    (req_quarter[1]),
    .req_data       (req_data[1]),
    .dr3_request    (dr3_request[1]),
    .pointer_class  (pointer_class[1]),
    .pointer_value  (pointer_value[1]),
    .count          (symbol_count)
  );

  time_deint #(.SEGMENT (2)) u_time_deint2 (
    .clk            (clk_core),
    .rst_n          (datapath_rst_n),
    .in_valid       (out_valid),
    .in_i           (out_i),
    .in_q           (out_q),
    .in_csi         (out_csi),
    .in_tag         (out_tag),
    .cfg_mode       (dly_mode),
    .cfg_interleave (dly_interleave),
    .req_valid      (req_valid[2]),
    .req_bypass     (req_bypass[2]),
    .req_erase      (req_erase[2]),
    .req_bank       (req_bank[2]),
    .req_row        (req_row[2]),
    .req_quarter    (req_quarter[2]),
    .req_data       (req_data[2]),
    .dr3_request    (dr3_request[2]),
    .pointer_class  (pointer_class[2]),
    .pointer_value  (pointer_value[2]),
    .count          (symbol_count)
  );

  di_pointers u_di_pointers (
    .clk            (clk_core),
    .rst_n          (datapath_rst_n),
    .scan_en        (scan_en_core),
    .in_valid       (out_valid),
    .in_tag         (out_tag),
    .cfg_mode       (dly_mode),
    .request        (dr3_request),
    .read_class     (pointer_class),
    .read_pointer   (pointer_value),
    .count          (symbol_count)
  );

  // ========================================================================
  // Deinterleaver banks
  // ========================================================================

  logic [6:0]       bank_men;
  logic [6:0]       bank_wen;
  logic [6:0]       bank_ren;
  logic [6:0][10:0] bank_addr;
  logic [6:0][15:0] bank_data;
  logic [6:0][3:0]  bank_quarter;
  logic [6:0][15:0] bank_rdata;
  logic             di_valid;
  logic [15:0]      di_data;

  logic             dibank_men  [7];
  logic             dibank_wen  [7];
  logic             dibank_ren  [7];
  logic [10:0]      dibank_addr [7];
  logic [63:0]      dibank_din  [7];
  logic [63:0]      dibank_bm   [7];
  logic [63:0]      dibank_dout [7];

  di_arbiter u_di_arbiter (
    .clk          (clk_core),
    .rst_n        (datapath_rst_n),
    .scan_en      (scan_en_core),
    .req_valid    (req_valid),
    .req_bypass   (req_bypass),
    .req_erase    (req_erase),
    .req_bank     (req_bank),
    .req_row      (req_row),
    .req_quarter  (req_quarter),
    .req_data     (req_data),
    .bank_men     (bank_men),
    .bank_wen     (bank_wen),
    .bank_ren     (bank_ren),
    .bank_addr    (bank_addr),
    .bank_data    (bank_data),
    .bank_quarter (bank_quarter),
    .bank_rdata   (bank_rdata),
    .di_valid     (di_valid),
    .di_data      (di_data)
  );

  di_bank_port #(.BANK (0)) u_di_bank_port0 (
    .clk         (clk_core),
    .rst_n       (datapath_rst_n),
    .scan_en     (scan_en_core),
    .bus_men     (bank_men[0]),
    .bus_wen     (bank_wen[0]),
    .bus_ren     (bank_ren[0]),
    .bus_addr    (bank_addr[0]),
    .bus_data    (bank_data[0]),
    .bus_quarter (bank_quarter[0]),
    .mem_men     (dibank_men[0]),
    .mem_wen     (dibank_wen[0]),
    .mem_ren     (dibank_ren[0]),
    .mem_addr    (dibank_addr[0]),
    .mem_din     (dibank_din[0]),
    .mem_bm      (dibank_bm[0]),
    .mem_dout    (dibank_dout[0]),
    .rdata       (bank_rdata[0])
  );

  di_bank_port #(.BANK (1)) u_di_bank_port1 (
    .clk         (clk_core),
    .rst_n       (datapath_rst_n),
    .scan_en     (scan_en_core),
    .bus_men     (bank_men[1]),
    .bus_wen     (bank_wen[1]),
    .bus_ren     (bank_ren[1]),
    .bus_addr    (bank_addr[1]),
    .bus_data    (bank_data[1]),
    .bus_quarter (bank_quarter[1]),
    .mem_men     (dibank_men[1]),
    .mem_wen     (dibank_wen[1]),
    .mem_ren     (dibank_ren[1]),
    .mem_addr    (dibank_addr[1]),
    .mem_din     (dibank_din[1]),
    .mem_bm      (dibank_bm[1]),
    .mem_dout    (dibank_dout[1]),
    .rdata       (bank_rdata[1])
  );

  di_bank_port #(.BANK (2)) u_di_bank_port2 (
    .clk         (clk_core),
    .rst_n       (datapath_rst_n),
    .scan_en     (scan_en_core),
    .bus_men     (bank_men[2]),
    .bus_wen     (bank_wen[2]),
    .bus_ren     (bank_ren[2]),
    .bus_addr    (bank_addr[2]),
    .bus_data    (bank_data[2]),
    .bus_quarter (bank_quarter[2]),
    .mem_men     (dibank_men[2]),
    .mem_wen     (dibank_wen[2]),
    .mem_ren     (dibank_ren[2]),
    .mem_addr    (dibank_addr[2]),
    .mem_din     (dibank_din[2]),
    .mem_bm      (dibank_bm[2]),
    .mem_dout    (dibank_dout[2]),
    .rdata       (bank_rdata[2])
  );

  di_bank_port #(.BANK (3)) u_di_bank_port3 (
    .clk         (clk_core),
    .rst_n       (datapath_rst_n),
    .scan_en     (scan_en_core),
    .bus_men     (bank_men[3]),
    .bus_wen     (bank_wen[3]),
    .bus_ren     (bank_ren[3]),
    .bus_addr    (bank_addr[3]),
    .bus_data    (bank_data[3]),
    .bus_quarter (bank_quarter[3]),
    .mem_men     (dibank_men[3]),
    .mem_wen     (dibank_wen[3]),
    .mem_ren     (dibank_ren[3]),
    .mem_addr    (dibank_addr[3]),
    .mem_din     (dibank_din[3]),
    .mem_bm      (dibank_bm[3]),
    .mem_dout    (dibank_dout[3]),
    .rdata       (bank_rdata[3])
  );

  di_bank_port #(.BANK (4)) u_di_bank_port4 (
    .clk         (clk_core),
    .rst_n       (datapath_rst_n),
    .scan_en     (scan_en_core),
    .bus_men     (bank_men[4]),
    .bus_wen     (bank_wen[4]),
    .bus_ren     (bank_ren[4]),
    .bus_addr    (bank_addr[4]),
    .bus_data    (bank_data[4]),
    .bus_quarter (bank_quarter[4]),
    .mem_men     (dibank_men[4]),
    .mem_wen     (dibank_wen[4]),
    .mem_ren     (dibank_ren[4]),
    .mem_addr    (dibank_addr[4]),
    .mem_din     (dibank_din[4]),
    .mem_bm      (dibank_bm[4]),
    .mem_dout    (dibank_dout[4]),
    .rdata       (bank_rdata[4])
  );

  di_bank_port #(.BANK (5)) u_di_bank_port5 (
    .clk         (clk_core),
    .rst_n       (datapath_rst_n),
    .scan_en     (scan_en_core),
    .bus_men     (bank_men[5]),
    .bus_wen     (bank_wen[5]),
    .bus_ren     (bank_ren[5]),
    .bus_addr    (bank_addr[5]),
    .bus_data    (bank_data[5]),
    .bus_quarter (bank_quarter[5]),
    .mem_men     (dibank_men[5]),
    .mem_wen     (dibank_wen[5]),
    .mem_ren     (dibank_ren[5]),
    .mem_addr    (dibank_addr[5]),
    .mem_din     (dibank_din[5]),
    .mem_bm      (dibank_bm[5]),
    .mem_dout    (dibank_dout[5]),
    .rdata       (bank_rdata[5])
  );

  di_bank_port #(.BANK (6)) u_di_bank_port6 (
    .clk         (clk_core),
    .rst_n       (datapath_rst_n),
    .scan_en     (scan_en_core),
    .bus_men     (bank_men[6]),
    .bus_wen     (bank_wen[6]),
    .bus_ren     (bank_ren[6]),
    .bus_addr    (bank_addr[6]),
    .bus_data    (bank_data[6]),
    .bus_quarter (bank_quarter[6]),
    .mem_men     (dibank_men[6]),
    .mem_wen     (dibank_wen[6]),
    .mem_ren     (dibank_ren[6]),
    .mem_addr    (dibank_addr[6]),
    .mem_din     (dibank_din[6]),
    .mem_bm      (dibank_bm[6]),
    .mem_dout    (dibank_dout[6]),
    .rdata       (bank_rdata[6])
  );

  sram_2048x64 u_dibank0 (
    .clk       (clk_core),
    .test_mode (test_mode_core),
    .men       (dibank_men[0]),
    .wen       (dibank_wen[0]),
    .ren       (dibank_ren[0]),
    .addr      (dibank_addr[0]),
    .din       (dibank_din[0]),
    .bm        (dibank_bm[0]),
    .dout      (dibank_dout[0])
  );

  sram_2048x64 u_dibank1 (
    .clk       (clk_core),
    .test_mode (test_mode_core),
    .men       (dibank_men[1]),
    .wen       (dibank_wen[1]),
    .ren       (dibank_ren[1]),
    .addr      (dibank_addr[1]),
    .din       (dibank_din[1]),
    .bm        (dibank_bm[1]),
    .dout      (dibank_dout[1])
  );

  sram_2048x64 u_dibank2 (
    .clk       (clk_core),
    .test_mode (test_mode_core),
    .men       (dibank_men[2]),
    .wen       (dibank_wen[2]),
    .ren       (dibank_ren[2]),
    .addr      (dibank_addr[2]),
    .din       (dibank_din[2]),
    .bm        (dibank_bm[2]),
    .dout      (dibank_dout[2])
  );

  sram_2048x64 u_dibank3 (
    .clk       (clk_core),
    .test_mode (test_mode_core),
    .men       (dibank_men[3]),
    .wen       (dibank_wen[3]),
    .ren       (dibank_ren[3]),
    .addr      (dibank_addr[3]),
    .din       (dibank_din[3]),
    .bm        (dibank_bm[3]),
    .dout      (dibank_dout[3])
  );

  sram_2048x64 u_dibank4 (
    .clk       (clk_core),
    .test_mode (test_mode_core),
    .men       (dibank_men[4]),
    .wen       (dibank_wen[4]),
    .ren       (dibank_ren[4]),
    .addr      (dibank_addr[4]),
    .din       (dibank_din[4]),
    .bm        (dibank_bm[4]),
    .dout      (dibank_dout[4])
  );

  sram_2048x64 u_dibank5 (
    .clk       (clk_core),
    .test_mode (test_mode_core),
    .men       (dibank_men[5]),
    .wen       (dibank_wen[5]),
    .ren       (dibank_ren[5]),
    .addr      (dibank_addr[5]),
    .din       (dibank_din[5]),
    .bm        (dibank_bm[5]),
    .dout      (dibank_dout[5])
  );

  sram_2048x64 u_dibank6 (
    .clk       (clk_core),
    .test_mode (test_mode_core),
    .men       (dibank_men[6]),
    .wen       (dibank_wen[6]),
    .ren       (dibank_ren[6]),
    .addr      (dibank_addr[6]),
    .din       (dibank_din[6]),
    .bm        (dibank_bm[6]),
    .dout      (dibank_dout[6])
  );

  // ========================================================================
  // Output
  // ========================================================================

  logic        of_valid;
  logic [15:0] of_data;
  logic        of_start;
  logic        of_take;

  out_formatter u_out_formatter (
    .clk       (clk_core),
    .rst_n     (datapath_rst_n),
    .scan_en   (scan_en_core),
    .in_valid  (out_valid),
    .in_i      (out_i),
    .in_q      (out_q),
    .in_csi    (out_csi),
    .in_tag    (out_tag),
    .cfg_mode  (dly_mode),
    .cfg_three (dly_three),
    .di_valid  (di_valid),
    .di_data   (di_data),
    .of_valid  (of_valid),
    .of_data   (of_data),
    .of_start  (of_start),
    .of_take   (of_take)
  );

  ddr_out u_ddr_out (
    .clk        (clk_core),
    .rst_n      (clk_rst_n),
    .of_valid   (of_valid),
    .of_data    (of_data),
    .of_start   (of_start),
    .of_take    (of_take),
    .dout_data  (dout_data_core),
    .dout_valid (dout_valid_core),
    .dout_start (dout_start_core),
    .dout_clk   (dout_clk_core)
  );

  // ========================================================================
  // SPI and registers
  // ========================================================================

  logic       read_toggle;
  logic       read_done_toggle;
  logic [7:0] read_data;
  logic [6:0] read_address;
  logic       write_toggle;
  logic [6:0] write_address;
  logic [7:0] write_data;

  spi_slave u_spi_slave (
    .spi_sck          (spi_sck_muxed),
    .spi_csn          (spi_csn_core),
    .spi_mosi         (spi_mosi_core),
    .rst_n            (spi_rst_n),
    .test_mode        (test_mode_core),
    .spi_miso         (spi_miso_core),
    .spi_miso_enable  (spi_miso_enable),
    .read_toggle      (read_toggle),
    .read_done_toggle (read_done_toggle),
    .read_data        (read_data),
    .read_address     (read_address),
    .write_toggle     (write_toggle),
    .write_address    (write_address),
    .write_data       (write_data)
  );

  regs u_regs (
    .clk              (clk_core),
    .rst_n            (clk_rst_n),
    .read_toggle      (read_toggle),
    .read_address     (read_address),
    .read_done_toggle (read_done_toggle),
    .read_data        (read_data),
    .write_toggle     (write_toggle),
    .write_address    (write_address),
    .write_data       (write_data),
    .cfg_mode         (cfg_mode),
    .cfg_three        (cfg_three),
    .cfg_first_seg    (cfg_first_seg),
    .cfg_interleave   (cfg_interleave),
    .cfg_fir_set      (cfg_fir_set),
    .soft_reset       (soft_reset),
    .soft_reset_end   (soft_reset_end),
    .lock             (lock_state),
    .carrier_sent     (of_take),
    // Drops come from the FIFO, which counts them through a soft reset
    .evt_drop         (rd_drop),
    .evt_framing      (evt_framing),
    .evt_restart      (evt_restart),
    .evt_symbol       (evt_symbol),
    .fifo_level       (rd_level),
    .lock_out         (lock_core),
    .irq_out          (irq_core)
  );

  // ========================================================================
  // Carrier budget assertions
  // ========================================================================

  // A carrier has one deinterleaver, so at most one request a cycle
  logic dr3_any_request;

  assign dr3_any_request = |dr3_request;

  carrier_budget_check u_budget_check (
    .clk             (clk_core),
    .rst_n           (datapath_rst_n),
    .dr3_read_first  (dr3_read_first),
    .dr3_read_second (dr3_read_second),
    .dr3_request     (dr3_any_request)
  );

endmodule

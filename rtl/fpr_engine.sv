module fpr_engine #(
  parameter int LANES = 16
) (
  input  logic        core_clk,
  input  logic        hclk,
  input  logic        core_rst_n,
  input  logic        hresetn,

  input  logic        afe_in_valid,
  input  logic [47:0] afe_in_data,
  input  logic        afe_in_band_start,
  input  logic        afe_in_frame_start,
  output logic [62:0] afe_row_drive,
  output logic        afe_row_strobe,
  output logic        afe_row_group,
  output logic        afe_row_park,
  output logic [2:0]  afe_col_band,
  output logic        afe_row_band_start,
  output logic        afe_row_frame_start,

  output logic        pix_valid,
  output logic [11:0] pix_data,
  output logic        pix_band_start,
  output logic        pix_frame_start,
  output logic [3:0]  pix_band,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic link_reset_n;
  logic h_up;

  fpr_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .test_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (core_reset_n)
  );

  fpr_reset_sync u_link_reset (
    .clk        (core_clk),
    .rst_in_n   (h_up),
    .test_rst_n (hresetn),
    .scan_mode  (scan_mode),
    .rst_out_n  (link_reset_n)
  );

  // host link
  logic        h_req;
  logic [15:2] h_addr;
  logic        h_write;
  logic [31:0] h_wdata;
  logic        c_ack;
  logic [31:0] c_rdata;
  logic        c_error;
  logic        c_ready;
  logic        c_link_ready;

  fpr_ahb_port u_ahb_port (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .h_up          (h_up),
    .h_req         (h_req),
    .h_addr        (h_addr),
    .h_write       (h_write),
    .h_wdata       (h_wdata),
    .c_ack         (c_ack),
    .c_rdata       (c_rdata),
    .c_error       (c_error),
    .c_ready       (c_ready),
    .c_link_ready  (c_link_ready)
  );

  // configuration and status
  logic        cfg_run;
  logic        cfg_listen_en;
  logic        cfg_freeze;
  logic [3:0]  cfg_bands;
  logic [11:0] cfg_chip_period;
  logic [11:0] cfg_frame_gap;
  logic [3:0]  cfg_shift;
  logic [9:0]  cfg_hysteresis;
  logic [3:0]  cfg_holdoff;
  logic [7:0]  cfg_set_valid;
  logic        force_req;
  logic        mon_take;
  logic [2:0]  force_set;
  logic [2:0]  active_set;
  logic        seq_loaded;
  logic        kernel_loaded;
  logic        frame_busy;
  logic        decode_busy;
  logic [79:0] scores;
  logic        ev_short;
  logic        ev_long;
  logic        ev_unmarked;
  logic        ev_overrun;
  logic        ev_listen_short;
  logic        ev_force_reject;
  logic        ev_hop;
  logic        ev_hop_held;
  logic        ev_clip;
  logic        ev_band;
  logic        ev_frame;

  // code table port
  logic        tbl_req;
  logic [9:0]  tbl_addr;
  logic        tbl_gnt;
  logic [15:0] tbl_rdata;
  logic        tbl_rvalid;
  logic        host_tbl_wr;
  logic [2:0]  host_tbl_set;
  logic        table_en;
  logic        table_wr;
  logic [9:0]  table_addr;
  logic [15:0] table_wr_data;
  logic [15:0] table_rd_data;

  // host access to the calibration memory
  logic        cal_host_req;
  logic        cal_host_wr;
  logic [12:0] cal_host_addr;
  logic [31:0] cal_host_wdata;
  logic        cal_host_ack;
  logic [31:0] cal_host_rdata;

  fpr_csr u_csr (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .rst_n           (core_reset_n),
    .link_rst_n      (link_reset_n),
    .h_req           (h_req),
    .h_addr          (h_addr),
    .h_write         (h_write),
    .h_wdata         (h_wdata),
    .c_ack           (c_ack),
    .c_rdata         (c_rdata),
    .c_error         (c_error),
    .c_ready         (c_ready),
    .c_link_ready    (c_link_ready),
    .cfg_run         (cfg_run),
    .cfg_listen_en   (cfg_listen_en),
    .cfg_freeze      (cfg_freeze),
    .cfg_bands       (cfg_bands),
    .cfg_chip_period (cfg_chip_period),
    .cfg_frame_gap   (cfg_frame_gap),
    .cfg_shift       (cfg_shift),
    .cfg_hysteresis  (cfg_hysteresis),
    .cfg_holdoff     (cfg_holdoff),
    .cfg_set_valid   (cfg_set_valid),
    .force_req       (force_req),
    .force_set       (force_set),
    .hop_decision    (mon_take),
    .active_set      (active_set),
    .seq_loaded      (seq_loaded),
    .kernel_loaded   (kernel_loaded),
    .frame_busy      (frame_busy),
    .decode_busy     (decode_busy),
    .scores          (scores),
    .ev_short        (ev_short),
    .ev_long         (ev_long),
    .ev_unmarked     (ev_unmarked),
    .ev_overrun      (ev_overrun),
    .ev_listen_short (ev_listen_short),
    .ev_force_reject (ev_force_reject),
    .ev_hop          (ev_hop),
    .ev_hop_held     (ev_hop_held),
    .ev_clip         (ev_clip),
    .ev_band         (ev_band),
    .ev_frame        (ev_frame),
    .tbl_req         (tbl_req),
    .tbl_addr        (tbl_addr),
    .tbl_gnt         (tbl_gnt),
    .tbl_rdata       (tbl_rdata),
    .tbl_rvalid      (tbl_rvalid),
    .host_tbl_wr     (host_tbl_wr),
    .host_tbl_set    (host_tbl_set),
    .table_en        (table_en),
    .table_wr        (table_wr),
    .table_addr      (table_addr),
    .table_wr_data   (table_wr_data),
    .table_rd_data   (table_rd_data),
    .cal_host_req    (cal_host_req),
    .cal_host_wr     (cal_host_wr),
    .cal_host_addr   (cal_host_addr),
    .cal_host_wdata  (cal_host_wdata),
    .cal_host_ack    (cal_host_ack),
    .cal_host_rdata  (cal_host_rdata)
  );

  fpr_table_ram u_table_ram (
    .clk     (core_clk),
    .scan_en (scan_en),
    .en      (table_en),
    .wr      (table_wr),
    .addr    (table_addr),
    .wr_data (table_wr_data),
    .rd_data (table_rd_data)
  );

  // frame schedule and code set control
  logic        boundary;
  logic        frame_ready;
  logic [62:0] sequence_bits;
  logic [3:0]  frame_bands;
  logic        frame_listen_en;
  logic        frame_new_kernel;
  logic        kload_valid;
  logic [5:0]  kload_tap;
  logic [9:0]  kload_data;
  logic        mload_valid;
  logic [4:0]  mload_index;
  logic [15:0] mload_data;
  logic        mon_busy;
  logic        mon_scores_valid;
  logic        swap_queued;

  fpr_row_seq u_row_seq (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .cfg_run             (cfg_run),
    .cfg_bands           (cfg_bands),
    .cfg_listen_en       (cfg_listen_en),
    .cfg_chip_period     (cfg_chip_period),
    .cfg_frame_gap       (cfg_frame_gap),
    .frame_ready         (frame_ready),
    .sequence_bits       (sequence_bits),
    .boundary            (boundary),
    .frame_bands         (frame_bands),
    .frame_listen_en     (frame_listen_en),
    .frame_busy          (frame_busy),
    .ev_frame            (ev_frame),
    .afe_row_drive       (afe_row_drive),
    .afe_row_strobe      (afe_row_strobe),
    .afe_row_group       (afe_row_group),
    .afe_row_park        (afe_row_park),
    .afe_col_band        (afe_col_band),
    .afe_row_band_start  (afe_row_band_start),
    .afe_row_frame_start (afe_row_frame_start)
  );

  fpr_hop u_hop (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .rst_n            (core_reset_n),
    .boundary         (boundary),
    .frame_ready      (frame_ready),
    .sequence_bits    (sequence_bits),
    .frame_new_kernel (frame_new_kernel),
    .cfg_freeze       (cfg_freeze),
    .cfg_hysteresis   (cfg_hysteresis),
    .cfg_holdoff      (cfg_holdoff),
    .cfg_set_valid    (cfg_set_valid),
    .force_req        (force_req),
    .force_set        (force_set),
    .host_tbl_wr      (host_tbl_wr),
    .host_tbl_set     (host_tbl_set),
    .mon_busy         (mon_busy),
    .mon_scores_valid (mon_scores_valid),
    .mon_take         (mon_take),
    .scores           (scores),
    .swap_queued      (swap_queued),
    .tbl_req          (tbl_req),
    .tbl_addr         (tbl_addr),
    .tbl_gnt          (tbl_gnt),
    .tbl_rdata        (tbl_rdata),
    .tbl_rvalid       (tbl_rvalid),
    .kload_valid      (kload_valid),
    .kload_tap        (kload_tap),
    .kload_data       (kload_data),
    .mload_valid      (mload_valid),
    .mload_index      (mload_index),
    .mload_data       (mload_data),
    .active_set       (active_set),
    .seq_loaded       (seq_loaded),
    .kernel_loaded    (kernel_loaded),
    .ev_hop           (ev_hop),
    .ev_force_reject  (ev_force_reject),
    .ev_hop_held      (ev_hop_held)
  );

  // ingress and band buffers
  logic [1:0]  buf_busy;
  logic [1:0]  buf_wr_en;
  logic [7:0]  buf_wr_addr;
  logic [47:0] buf_wr_data;
  logic [1:0]  buf_rd_en;
  logic [7:0]  buf_rd_addr;
  logic [47:0] buf_rd_data0;
  logic [47:0] buf_rd_data1;
  logic        band_done;
  logic        band_buf;
  logic [3:0]  band_index;
  logic        band_swap;
  logic        lis_start;
  logic        lis_valid;
  logic [47:0] lis_data;
  logic        lis_abort;

  fpr_ingress u_ingress (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .rst_n              (core_reset_n),
    .afe_in_valid       (afe_in_valid),
    .afe_in_data        (afe_in_data),
    .afe_in_band_start  (afe_in_band_start),
    .afe_in_frame_start (afe_in_frame_start),
    .frame_bands        (frame_bands),
    .frame_listen_en    (frame_listen_en),
    .frame_new_kernel   (frame_new_kernel),
    .buf_busy           (buf_busy),
    .buf_wr_en          (buf_wr_en),
    .buf_wr_addr        (buf_wr_addr),
    .buf_wr_data        (buf_wr_data),
    .band_done          (band_done),
    .band_buf           (band_buf),
    .band_index         (band_index),
    .band_swap          (band_swap),
    .lis_start          (lis_start),
    .lis_valid          (lis_valid),
    .lis_data           (lis_data),
    .lis_abort          (lis_abort),
    .ev_short           (ev_short),
    .ev_long            (ev_long),
    .ev_unmarked        (ev_unmarked),
    .ev_overrun         (ev_overrun)
  );

  fpr_band_ram u_band_ram0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .wr_en   (buf_wr_en[0]),
    .wr_addr (buf_wr_addr),
    .wr_data (buf_wr_data),
    .rd_en   (buf_rd_en[0]),
    .rd_addr (buf_rd_addr),
    .rd_data (buf_rd_data0)
  );

  fpr_band_ram u_band_ram1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .wr_en   (buf_wr_en[1]),
    .wr_addr (buf_wr_addr),
    .wr_data (buf_wr_data),
    .rd_en   (buf_rd_en[1]),
    .rd_addr (buf_rd_addr),
    .rd_data (buf_rd_data1)
  );

  // monitor
  fpr_monitor u_monitor (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .rst_n            (core_reset_n),
    .lis_start        (lis_start),
    .lis_valid        (lis_valid),
    .lis_data         (lis_data),
    .lis_abort        (lis_abort),
    .slot_timeout     (boundary),
    .mload_valid      (mload_valid),
    .mload_index      (mload_index),
    .mload_data       (mload_data),
    .mon_busy         (mon_busy),
    .mon_scores_valid (mon_scores_valid),
    .mon_take         (mon_take),
    .scores           (scores),
    .ev_listen_short  (ev_listen_short)
  );

  // decoder
  logic [11:0]       sample;
  logic              coef_load;
  logic              prod_load;
  logic              acc_load;
  logic              acc_first;
  logic              kernel_rotate;
  logic              kernel_swap;
  logic [LANES*10-1:0] taps;
  logic [LANES*28-1:0] lane_acc;
  logic              pass_done;
  logic [5:0]        pass_row_base;
  logic [3:0]        pass_column;
  logic [3:0]        pass_band;
  logic [3:0]        pass_shift;
  logic              corr_prefetch;
  logic [3:0]        corr_band;
  logic [3:0]        corr_column;
  logic [5:0]        corr_row_base;

  fpr_decode_ctrl #(
    .LANES (LANES)
  ) u_decode_ctrl (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .rst_n         (core_reset_n),
    .cfg_shift     (cfg_shift),
    .band_done     (band_done),
    .band_buf      (band_buf),
    .band_index    (band_index),
    .band_swap     (band_swap),
    .buf_busy      (buf_busy),
    .swap_queued   (swap_queued),
    .decode_busy   (decode_busy),
    .buf_rd_en     (buf_rd_en),
    .buf_rd_addr   (buf_rd_addr),
    .buf_rd_data0  (buf_rd_data0),
    .buf_rd_data1  (buf_rd_data1),
    .sample        (sample),
    .coef_load     (coef_load),
    .prod_load     (prod_load),
    .acc_load      (acc_load),
    .acc_first     (acc_first),
    .kernel_rotate (kernel_rotate),
    .kernel_swap   (kernel_swap),
    .pass_done     (pass_done),
    .pass_row_base (pass_row_base),
    .pass_column   (pass_column),
    .pass_band     (pass_band),
    .pass_shift    (pass_shift),
    .corr_prefetch (corr_prefetch),
    .corr_band     (corr_band),
    .corr_column   (corr_column),
    .corr_row_base (corr_row_base)
  );

  fpr_kernel #(
    .LANES (LANES)
  ) u_kernel (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .rst_n       (core_reset_n),
    .kload_valid (kload_valid),
    .kload_tap   (kload_tap),
    .kload_data  (kload_data),
    .rotate      (kernel_rotate),
    .swap        (kernel_swap),
    .taps        (taps)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fpr_mac_lane u_lane (
      .clk       (core_clk),
      .scan_en   (scan_en),
      .rst_n     (core_reset_n),
      .sample    (sample),
      .coef_in   (taps[lane*10 +: 10]),
      .coef_load (coef_load),
      .prod_load (prod_load),
      .acc_load  (acc_load),
      .acc_first (acc_first),
      .acc       (lane_acc[lane*28 +: 28])
    );
  end

  logic              sc_valid;
  logic [15:0]       sc_data;
  logic [5:0]        sc_row;
  logic [3:0]        sc_column;
  logic [3:0]        sc_band;

  fpr_scaler #(
    .LANES (LANES)
  ) u_scaler (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .rst_n         (core_reset_n),
    .lane_acc      (lane_acc),
    .pass_done     (pass_done),
    .pass_row_base (pass_row_base),
    .pass_column   (pass_column),
    .pass_band     (pass_band),
    .pass_shift    (pass_shift),
    .sc_valid      (sc_valid),
    .sc_data       (sc_data),
    .sc_row        (sc_row),
    .sc_column     (sc_column),
    .sc_band       (sc_band)
  );

  // correction and calibration memory
  logic [2:0]  cal_en;
  logic        cal_wr;
  logic [9:0]  cal_addr;
  logic [63:0] cal_wr_data;
  logic [63:0] cal_wr_mask;
  logic [63:0] cal_rd_data0;
  logic [63:0] cal_rd_data1;
  logic [63:0] cal_rd_data2;
  logic        px_valid;
  logic [11:0] px_data;
  logic [3:0]  px_band;
  logic        px_band_start;

  fpr_correct #(
    .LANES (LANES)
  ) u_correct (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .rst_n          (core_reset_n),
    .corr_prefetch  (corr_prefetch),
    .corr_band      (corr_band),
    .corr_column    (corr_column),
    .corr_row_base  (corr_row_base),
    .sc_valid       (sc_valid),
    .sc_data        (sc_data),
    .sc_row         (sc_row),
    .sc_column      (sc_column),
    .sc_band        (sc_band),
    .cal_host_req   (cal_host_req),
    .cal_host_wr    (cal_host_wr),
    .cal_host_addr  (cal_host_addr),
    .cal_host_wdata (cal_host_wdata),
    .cal_host_ack   (cal_host_ack),
    .cal_host_rdata (cal_host_rdata),
    .cal_en         (cal_en),
    .cal_wr         (cal_wr),
    .cal_addr       (cal_addr),
    .cal_wr_data    (cal_wr_data),
    .cal_wr_mask    (cal_wr_mask),
    .cal_rd_data0   (cal_rd_data0),
    .cal_rd_data1   (cal_rd_data1),
    .cal_rd_data2   (cal_rd_data2),
    .px_valid       (px_valid),
    .px_data        (px_data),
    .px_band        (px_band),
    .px_band_start  (px_band_start),
    .ev_clip        (ev_clip)
  );

  fpr_cal_ram u_cal_ram0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .en      (cal_en[0]),
    .wr      (cal_wr),
    .addr    (cal_addr),
    .wr_data (cal_wr_data),
    .wr_mask (cal_wr_mask),
    .rd_data (cal_rd_data0)
  );

  fpr_cal_ram u_cal_ram1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .en      (cal_en[1]),
    .wr      (cal_wr),
    .addr    (cal_addr),
    .wr_data (cal_wr_data),
    .wr_mask (cal_wr_mask),
    .rd_data (cal_rd_data1)
  );

  fpr_cal_ram u_cal_ram2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .en      (cal_en[2]),
    .wr      (cal_wr),
    .addr    (cal_addr),
    .wr_data (cal_wr_data),
    .wr_mask (cal_wr_mask),
    .rd_data (cal_rd_data2)
  );

  fpr_pixel_out u_pixel_out (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .px_valid        (px_valid),
    .px_data         (px_data),
    .px_band         (px_band),
    .px_band_start   (px_band_start),
    .ev_band         (ev_band),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_band_start  (pix_band_start),
    .pix_frame_start (pix_frame_start),
    .pix_band        (pix_band)
  );

endmodule

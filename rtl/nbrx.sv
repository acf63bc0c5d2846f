module nbrx #(
  parameter int CORR_TAPS = 64
) (
  // south edge, clk_nb
  input  logic [63:0] dfe_i,
  input  logic [63:0] dfe_q,
  input  logic [7:0]  dfe_strobe,
  output logic [63:0] frame_data,
  output logic        frame_valid,
  input  logic        frame_ready,

  // south edge, clk_uwb
  input  logic [47:0] uwb_time,
  output logic [71:0] epoch_data,
  output logic        epoch_valid,
  input  logic        epoch_ready,
  output logic [47:0] hop_chan,
  output logic [7:0]  hop_strobe,

  // west edge, apb
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // west edge, scan
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // north edge
  input  logic        clk_nb,
  input  logic        rst_nb_n,

  // east edge
  input  logic        clk_uwb,
  input  logic        rst_uwb_n
);

  // clocks at the registers
  logic nb_clk;
  logic uwb_clk;
  logic p_clk;
  logic [3:0] occ_mask_nb;
  logic [3:0] occ_mask_uwb;

  nbrx_occ u_occ_nb (
    .pll_clk   (clk_nb),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .mask      (occ_mask_nb),
    .clk_out   (nb_clk)
  );

  nbrx_occ u_occ_uwb (
    .pll_clk   (clk_uwb),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .mask      (occ_mask_uwb),
    .clk_out   (uwb_clk)
  );

  nbrx_clkmux u_pclk_mux (
    .pclk      (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (p_clk)
  );

  // resets, own domain and partner domains
  logic nb_rst;
  logic uwb_rst;
  logic p_rst;
  logic nb_rst_u;
  logic nb_rst_p;
  logic uwb_rst_n;
  logic uwb_rst_p;
  logic p_rst_n;
  logic p_rst_u;

  nbrx_rst_sync u_rst_nb    (.clk(nb_clk),  .rst_n(rst_nb_n),  .rst(nb_rst));
  nbrx_rst_sync u_rst_uwb   (.clk(uwb_clk), .rst_n(rst_uwb_n), .rst(uwb_rst));
  nbrx_rst_sync u_rst_p     (.clk(p_clk),   .rst_n(presetn),   .rst(p_rst));
  nbrx_rst_sync u_rst_nb_u  (.clk(uwb_clk), .rst_n(rst_nb_n),  .rst(nb_rst_u));
  nbrx_rst_sync u_rst_nb_p  (.clk(p_clk),   .rst_n(rst_nb_n),  .rst(nb_rst_p));
  nbrx_rst_sync u_rst_uwb_n (.clk(nb_clk),  .rst_n(rst_uwb_n), .rst(uwb_rst_n));
  nbrx_rst_sync u_rst_uwb_p (.clk(p_clk),   .rst_n(rst_uwb_n), .rst(uwb_rst_p));
  nbrx_rst_sync u_rst_p_n   (.clk(nb_clk),  .rst_n(presetn),   .rst(p_rst_n));
  nbrx_rst_sync u_rst_p_u   (.clk(uwb_clk), .rst_n(presetn),   .rst(p_rst_u));

  // configuration from the register file
  logic [7:0]   cfg_rx_enable;
  logic [127:0] cfg_nco_freq;
  logic [15:0]  cfg_bin_step;
  logic [12:0]  cfg_thresh;
  logic [15:0]  cfg_holdoff;
  logic [47:0]  cfg_start;
  logic [7:0]   cfg_ch_ctrl_we;
  logic [8:0]   cfg_ch_ctrl_data;

  // nb timebase
  logic [31:0] nb_time;
  logic [31:0] nb_gray;

  nbrx_nbtime u_nbtime (
    .clk     (nb_clk),
    .rst     (nb_rst),
    .nb_time (nb_time),
    .nb_gray (nb_gray)
  );

  // front end
  logic       fe_valid;
  logic [2:0] fe_chan;
  logic [5:0] fe_idx;
  logic [7:0] fe_i;
  logic [7:0] fe_q;

  nbrx_fe u_fe (
    .clk           (nb_clk),
    .rst           (nb_rst),
    .dfe_i         (dfe_i),
    .dfe_q         (dfe_q),
    .dfe_strobe    (dfe_strobe),
    .cfg_rx_enable (cfg_rx_enable),
    .cfg_nco_freq  (cfg_nco_freq),
    .fe_valid      (fe_valid),
    .fe_chan       (fe_chan),
    .fe_idx        (fe_idx),
    .fe_i          (fe_i),
    .fe_q          (fe_q)
  );

  // bin rotator
  logic        rot_valid;
  logic [2:0]  rot_chan;
  logic [5:0]  rot_idx;
  logic [79:0] rot_iq;

  nbrx_binrot u_binrot (
    .clk          (nb_clk),
    .rst          (nb_rst),
    .fe_valid     (fe_valid),
    .fe_chan      (fe_chan),
    .fe_idx       (fe_idx),
    .fe_i         (fe_i),
    .fe_q         (fe_q),
    .cfg_bin_step (cfg_bin_step),
    .rot_valid    (rot_valid),
    .rot_chan     (rot_chan),
    .rot_idx      (rot_idx),
    .rot_iq       (rot_iq)
  );

  // correlator
  logic        upd_valid;
  logic [2:0]  upd_chan;
  logic [2:0]  upd_bin;
  logic [5:0]  upd_idx;
  logic [23:0] upd_lag0;
  logic        upd_last;
  logic        corr_update_inc;
  logic        corr_busy_inc;
  logic        corr_drop_inc;

  nbrx_corr #(
    .CORR_TAPS (CORR_TAPS)
  ) u_corr (
    .clk             (nb_clk),
    .rst             (nb_rst),
    .rot_valid       (rot_valid),
    .rot_chan        (rot_chan),
    .rot_idx         (rot_idx),
    .rot_iq          (rot_iq),
    .upd_valid       (upd_valid),
    .upd_chan        (upd_chan),
    .upd_bin         (upd_bin),
    .upd_idx         (upd_idx),
    .upd_lag0        (upd_lag0),
    .upd_last        (upd_last),
    .corr_update_inc (corr_update_inc),
    .corr_busy_inc   (corr_busy_inc),
    .corr_drop_inc   (corr_drop_inc)
  );

  // preamble detector
  logic        dec_valid;
  logic [2:0]  dec_chan;
  logic [2:0]  dec_bin;
  logic [5:0]  dec_idx;
  logic [12:0] dec_metric;
  logic [31:0] dec_stamp;
  logic [7:0]  dm_busy;

  nbrx_pdet u_pdet (
    .clk         (nb_clk),
    .rst         (nb_rst),
    .upd_valid   (upd_valid),
    .upd_chan    (upd_chan),
    .upd_bin     (upd_bin),
    .upd_idx     (upd_idx),
    .upd_lag0    (upd_lag0),
    .upd_last    (upd_last),
    .nb_time     (nb_time),
    .dm_busy     (dm_busy),
    .cfg_thresh  (cfg_thresh),
    .cfg_holdoff (cfg_holdoff),
    .dec_valid   (dec_valid),
    .dec_chan    (dec_chan),
    .dec_bin     (dec_bin),
    .dec_idx     (dec_idx),
    .dec_metric  (dec_metric),
    .dec_stamp   (dec_stamp)
  );

  // demodulator
  logic       dm_sym_valid;
  logic [2:0] dm_sym_chan;
  logic [3:0] dm_sym;
  logic       dm_sb_valid;
  logic [2:0] dm_sb_chan;
  logic       dm_sb_first;
  logic [7:0] dm_sb;
  logic [7:0] fr_coded;
  logic [7:0] fr_done;

  nbrx_demod u_demod (
    .clk          (nb_clk),
    .rst          (nb_rst),
    .fe_valid     (fe_valid),
    .fe_chan      (fe_chan),
    .fe_idx       (fe_idx),
    .fe_i         (fe_i),
    .fe_q         (fe_q),
    .dec_valid    (dec_valid),
    .dec_chan     (dec_chan),
    .dec_bin      (dec_bin),
    .dec_idx      (dec_idx),
    .cfg_bin_step (cfg_bin_step),
    .fr_coded     (fr_coded),
    .fr_done      (fr_done),
    .dm_busy      (dm_busy),
    .dm_sym_valid (dm_sym_valid),
    .dm_sym_chan  (dm_sym_chan),
    .dm_sym       (dm_sym),
    .dm_sb_valid  (dm_sb_valid),
    .dm_sb_chan   (dm_sb_chan),
    .dm_sb_first  (dm_sb_first),
    .dm_sb        (dm_sb)
  );

  // viterbi decoder
  logic       vit_valid;
  logic [2:0] vit_chan;
  logic       vit_bit;

  nbrx_vit u_vit (
    .clk         (nb_clk),
    .rst         (nb_rst),
    .dm_sb_valid (dm_sb_valid),
    .dm_sb_chan  (dm_sb_chan),
    .dm_sb_first (dm_sb_first),
    .dm_sb       (dm_sb),
    .vit_valid   (vit_valid),
    .vit_chan    (vit_chan),
    .vit_bit     (vit_bit)
  );

  // framer
  logic frame_drop_inc;
  logic frame_abort_inc;

  nbrx_framer u_framer (
    .clk             (nb_clk),
    .rst             (nb_rst),
    .dm_sym_valid    (dm_sym_valid),
    .dm_sym_chan     (dm_sym_chan),
    .dm_sym          (dm_sym),
    .vit_valid       (vit_valid),
    .vit_chan        (vit_chan),
    .vit_bit         (vit_bit),
    .dec_valid       (dec_valid),
    .dec_chan        (dec_chan),
    .dec_bin         (dec_bin),
    .dec_stamp       (dec_stamp),
    .frame_data      (frame_data),
    .frame_valid     (frame_valid),
    .frame_ready     (frame_ready),
    .fr_coded        (fr_coded),
    .fr_done         (fr_done),
    .frame_drop_inc  (frame_drop_inc),
    .frame_abort_inc (frame_abort_inc)
  );

  // event crossing
  logic        ev_valid;
  logic [2:0]  ev_chan;
  logic [2:0]  ev_bin;
  logic [31:0] ev_stamp;
  logic        event_drop_inc;

  nbrx_evx u_evx (
    .nb_clk         (nb_clk),
    .nb_rst         (nb_rst),
    .uwb_rst_n      (uwb_rst_n),
    .uwb_clk        (uwb_clk),
    .uwb_rst        (uwb_rst),
    .nb_rst_u       (nb_rst_u),
    .dec_valid      (dec_valid),
    .dec_chan       (dec_chan),
    .dec_bin        (dec_bin),
    .dec_stamp      (dec_stamp),
    .event_drop_inc (event_drop_inc),
    .ev_valid       (ev_valid),
    .ev_chan        (ev_chan),
    .ev_bin         (ev_bin),
    .ev_stamp       (ev_stamp)
  );

  // timing engine
  logic        tbl_req;
  logic        tbl_we;
  logic        tbl_sched;
  logic [7:0]  tbl_addr;
  logic [63:0] tbl_wdata;
  logic        tbl_ack;
  logic [63:0] tbl_rdata;
  logic        epoch_drop_inc;
  logic [7:0]  te_running;

  nbrx_te u_te (
    .clk              (uwb_clk),
    .rst              (uwb_rst),
    .nb_rst_u         (nb_rst_u),
    .ev_valid         (ev_valid),
    .ev_chan          (ev_chan),
    .ev_bin           (ev_bin),
    .ev_stamp         (ev_stamp),
    .nb_gray          (nb_gray),
    .uwb_time         (uwb_time),
    .epoch_data       (epoch_data),
    .epoch_valid      (epoch_valid),
    .epoch_ready      (epoch_ready),
    .hop_chan         (hop_chan),
    .hop_strobe       (hop_strobe),
    .cfg_start        (cfg_start),
    .cfg_ch_ctrl_we   (cfg_ch_ctrl_we),
    .cfg_ch_ctrl_data (cfg_ch_ctrl_data),
    .tbl_req          (tbl_req),
    .tbl_we           (tbl_we),
    .tbl_sched        (tbl_sched),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_ack          (tbl_ack),
    .tbl_rdata        (tbl_rdata),
    .epoch_drop_inc   (epoch_drop_inc),
    .te_running       (te_running)
  );

  // register file
  nbrx_apb u_apb (
    .p_clk            (p_clk),
    .p_rst            (p_rst),
    .nb_rst_p         (nb_rst_p),
    .uwb_rst_p        (uwb_rst_p),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .occ_mask_nb      (occ_mask_nb),
    .occ_mask_uwb     (occ_mask_uwb),
    .nb_clk           (nb_clk),
    .nb_rst           (nb_rst),
    .p_rst_n          (p_rst_n),
    .cfg_rx_enable    (cfg_rx_enable),
    .cfg_nco_freq     (cfg_nco_freq),
    .cfg_bin_step     (cfg_bin_step),
    .cfg_thresh       (cfg_thresh),
    .cfg_holdoff      (cfg_holdoff),
    .corr_update_inc  (corr_update_inc),
    .corr_busy_inc    (corr_busy_inc),
    .corr_drop_inc    (corr_drop_inc),
    .frame_drop_inc   (frame_drop_inc),
    .frame_abort_inc  (frame_abort_inc),
    .event_drop_inc   (event_drop_inc),
    .upd_valid        (upd_valid),
    .upd_chan         (upd_chan),
    .upd_bin          (upd_bin),
    .upd_lag0         (upd_lag0),
    .dec_valid        (dec_valid),
    .dec_chan         (dec_chan),
    .dec_bin          (dec_bin),
    .dec_metric       (dec_metric),
    .dec_stamp        (dec_stamp),
    .uwb_clk          (uwb_clk),
    .uwb_rst          (uwb_rst),
    .p_rst_u          (p_rst_u),
    .cfg_start        (cfg_start),
    .cfg_ch_ctrl_we   (cfg_ch_ctrl_we),
    .cfg_ch_ctrl_data (cfg_ch_ctrl_data),
    .tbl_req          (tbl_req),
    .tbl_we           (tbl_we),
    .tbl_sched        (tbl_sched),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_ack          (tbl_ack),
    .tbl_rdata        (tbl_rdata),
    .epoch_drop_inc   (epoch_drop_inc),
    .te_running       (te_running)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule

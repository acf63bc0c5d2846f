module nbrx_apb (
  // apb, pclk
  input  logic         p_clk,
  input  logic         p_rst,
  input  logic         nb_rst_p,
  input  logic         uwb_rst_p,
  // byte address, bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic [3:0]   occ_mask_nb,
  output logic [3:0]   occ_mask_uwb,

  // nb domain
  input  logic         nb_clk,
  input  logic         nb_rst,
  input  logic         p_rst_n,
  output logic [7:0]   cfg_rx_enable,
  output logic [127:0] cfg_nco_freq,
  output logic [15:0]  cfg_bin_step,
  output logic [12:0]  cfg_thresh,
  output logic [15:0]  cfg_holdoff,
  input  logic         corr_update_inc,
  input  logic         corr_busy_inc,
  input  logic         corr_drop_inc,
  input  logic         frame_drop_inc,
  input  logic         frame_abort_inc,
  input  logic         event_drop_inc,
  input  logic         upd_valid,
  input  logic [2:0]   upd_chan,
  input  logic [2:0]   upd_bin,
  input  logic [23:0]  upd_lag0,
  input  logic         dec_valid,
  input  logic [2:0]   dec_chan,
  input  logic [2:0]   dec_bin,
  input  logic [12:0]  dec_metric,
  input  logic [31:0]  dec_stamp,

  // uwb domain
  input  logic         uwb_clk,
  input  logic         uwb_rst,
  input  logic         p_rst_u,
  output logic [47:0]  cfg_start,
  output logic [7:0]   cfg_ch_ctrl_we,
  output logic [8:0]   cfg_ch_ctrl_data,
  output logic         tbl_req,
  output logic         tbl_we,
  output logic         tbl_sched,
  output logic [7:0]   tbl_addr,
  output logic [63:0]  tbl_wdata,
  input  logic         tbl_ack,
  input  logic [63:0]  tbl_rdata,
  input  logic         epoch_drop_inc,
  input  logic [7:0]   te_running
);

  localparam logic [31:0] BLOCK_ID = 32'h4E42_5258;

  // address decode
  logic [9:0] word;
  logic       nb_hit;
  logic       uwb_hit;
  logic       low_write;
  logic       low_hit;

  assign word = paddr[11:2];
  assign nb_hit = word[9:6] == 4'h0 && word[5:0] >= 6'd4 && word[5:0] <= 6'd40;
  assign low_hit = word[9] & ~word[0];
  assign low_write = low_hit & pwrite;
  assign uwb_hit = (word[9:6] == 4'h1 && (word[5:0] <= 6'd4 || word[5:3] == 3'd1))
                 || (word[9:8] != 2'd0 && !low_write);

  // access decode
  logic decode;
  logic taken;

  // decode on psel until the access completes, not in the setup phase alone,
  // so that a setup phase lost to p_rst is taken up in the access phase
  assign decode = psel & ~taken;

  always_ff @(posedge p_clk) begin
    if (p_rst) begin
      taken <= 1'b0;
    end else begin
      taken <= psel & ~pready;
    end
  end

  // local registers
  logic        write_done;
  logic [31:0] local_word;
  logic [31:0] sched_low;

  assign write_done = psel & penable & pready & ~pslverr & pwrite;

  always_ff @(posedge p_clk) begin
    if (p_rst) begin
      occ_mask_nb <= '0;
      occ_mask_uwb <= '0;
      sched_low <= '0;
    end else if (write_done) begin
      if (word == 10'd2) begin
        occ_mask_nb <= pwdata[3:0];
        occ_mask_uwb <= pwdata[7:4];
      end
      if (low_write) begin
        sched_low <= pwdata;
      end
    end
  end

  always_comb begin
    case (word)
      10'd0:   local_word = BLOCK_ID;
      10'd1:   local_word = {30'd0, uwb_rst_p, nb_rst_p};
      10'd2:   local_word = {24'd0, occ_mask_uwb, occ_mask_nb};
      default: local_word = '0;
    endcase
  end

  // held requests, one per crossing, each loaded only when its crossing
  // starts a request: a refused or local access, a request on the other
  // crossing or p_rst leaves it as it is, since a request that a reset cut
  // short may still be taken by its domain when that domain's clock starts.
  // The uwb request carries its own copy of the held low word for the same
  // reason, because p_rst clears sched_low
  logic [5:0]  nb_hold_word;
  logic        nb_hold_write;
  logic [15:0] nb_hold_wdata;
  logic [9:0]  uwb_hold_word;
  logic        uwb_hold_write;
  logic [31:0] uwb_hold_wdata;
  logic [31:0] uwb_hold_low;
  logic        nb_start;
  logic        uwb_start;

  always_ff @(posedge p_clk) begin
    if (nb_start) begin
      nb_hold_word <= word[5:0];
      nb_hold_write <= pwrite;
      nb_hold_wdata <= pwdata[15:0];
    end
  end

  always_ff @(posedge p_clk) begin
    if (uwb_start) begin
      uwb_hold_word <= word;
      uwb_hold_write <= pwrite;
      uwb_hold_wdata <= pwdata;
      uwb_hold_low <= sched_low;
    end
  end

  // nb crossing, pclk half
  logic        nb_req;
  logic        nb_busy;
  logic        nb_ack;
  logic        nb_ack_sync;
  logic [31:0] nb_rdata;
  logic        nb_done;
  logic        nb_abort;

  nbrx_sync #(
    .WIDTH (1)
  ) u_nb_ack_sync (
    .clk (p_clk),
    .d   (nb_ack),
    .q   (nb_ack_sync)
  );

  assign nb_start = decode & nb_hit & ~nb_rst_p;
  assign nb_done = nb_busy & ~nb_rst_p & (nb_ack_sync == nb_req);
  assign nb_abort = nb_busy & nb_rst_p;

  always_ff @(posedge p_clk) begin
    if (p_rst || nb_rst_p) begin
      nb_req <= 1'b0;
      nb_busy <= 1'b0;
    end else if (nb_start) begin
      nb_req <= ~nb_req;
      nb_busy <= 1'b1;
    end else if (nb_done) begin
      nb_busy <= 1'b0;
    end
  end

  // uwb crossing, pclk half
  logic        uwb_req;
  logic        uwb_busy;
  logic        uwb_ack;
  logic        uwb_ack_sync;
  logic [31:0] uwb_rdata;
  logic        uwb_done;
  logic        uwb_abort;

  nbrx_sync #(
    .WIDTH (1)
  ) u_uwb_ack_sync (
    .clk (p_clk),
    .d   (uwb_ack),
    .q   (uwb_ack_sync)
  );

  assign uwb_start = decode & uwb_hit & ~uwb_rst_p;
  assign uwb_done = uwb_busy & ~uwb_rst_p & (uwb_ack_sync == uwb_req);
  assign uwb_abort = uwb_busy & uwb_rst_p;

  always_ff @(posedge p_clk) begin
    if (p_rst || uwb_rst_p) begin
      uwb_req <= 1'b0;
      uwb_busy <= 1'b0;
    end else if (uwb_start) begin
      uwb_req <= ~uwb_req;
      uwb_busy <= 1'b1;
    end else if (uwb_done) begin
      uwb_busy <= 1'b0;
    end
  end

  // response
  logic refused;

  assign refused = (nb_hit & nb_rst_p) | ((uwb_hit | low_write) & uwb_rst_p);

  always_ff @(posedge p_clk) begin
    if (p_rst) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= (decode & ~nb_start & ~uwb_start) | nb_done | nb_abort | uwb_done | uwb_abort;
      pslverr <= (decode & refused) | nb_abort | uwb_abort;
      if (decode) begin
        prdata <= local_word;
      end else if (nb_done) begin
        prdata <= nb_rdata;
      end else if (uwb_done) begin
        prdata <= uwb_rdata;
      end
    end
  end

  // domain halves
  nbrx_apb_nb u_nb (
    .clk             (nb_clk),
    .rst             (nb_rst),
    .link_rst        (p_rst_n),
    .req             (nb_req),
    .addr            (nb_hold_word),
    .write           (nb_hold_write),
    .wdata           (nb_hold_wdata),
    .ack             (nb_ack),
    .rdata           (nb_rdata),
    .cfg_rx_enable   (cfg_rx_enable),
    .cfg_nco_freq    (cfg_nco_freq),
    .cfg_bin_step    (cfg_bin_step),
    .cfg_thresh      (cfg_thresh),
    .cfg_holdoff     (cfg_holdoff),
    .corr_update_inc (corr_update_inc),
    .corr_busy_inc   (corr_busy_inc),
    .corr_drop_inc   (corr_drop_inc),
    .frame_drop_inc  (frame_drop_inc),
    .frame_abort_inc (frame_abort_inc),
    .event_drop_inc  (event_drop_inc),
    .upd_valid       (upd_valid),
    .upd_chan        (upd_chan),
    .upd_bin         (upd_bin),
    .upd_lag0        (upd_lag0),
    .dec_valid       (dec_valid),
    .dec_chan        (dec_chan),
    .dec_bin         (dec_bin),
    .dec_metric      (dec_metric),
    .dec_stamp       (dec_stamp)
  );

  nbrx_apb_uwb u_uwb (
    .clk              (uwb_clk),
    .rst              (uwb_rst),
    .link_rst         (p_rst_u),
    .req              (uwb_req),
    .addr             (uwb_hold_word),
    .write            (uwb_hold_write),
    .wdata            (uwb_hold_wdata),
    .low_word         (uwb_hold_low),
    .ack              (uwb_ack),
    .rdata            (uwb_rdata),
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

endmodule

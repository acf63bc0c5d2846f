module nbrx_evx (
  input  logic        nb_clk,
  input  logic        nb_rst,
  input  logic        uwb_rst_n,
  input  logic        uwb_clk,
  input  logic        uwb_rst,
  input  logic        nb_rst_u,
  input  logic        dec_valid,
  input  logic [2:0]  dec_chan,
  input  logic [2:0]  dec_bin,
  input  logic [31:0] dec_stamp,
  output logic        event_drop_inc,
  output logic        ev_valid,
  output logic [2:0]  ev_chan,
  output logic [2:0]  ev_bin,
  output logic [31:0] ev_stamp
);

  // nb side
  logic        nb_clear;
  logic [7:0]  pend_valid;
  logic [2:0]  pend_bin [8];
  logic [31:0] pend_stamp [8];
  logic [7:0]  dec_hit;
  logic [7:0]  waiting;
  logic [7:0]  pick;
  logic [2:0]  pick_chan;
  logic [2:0]  pick_bin;
  logic [31:0] pick_stamp;
  logic        hold_free;
  logic        req;
  logic        ack_nb;
  logic [2:0]  hold_chan;
  logic [2:0]  hold_bin;
  logic [31:0] hold_stamp;

  // uwb side
  logic uwb_clear;
  logic req_uwb;
  logic ack;
  logic arrived;

  assign nb_clear = nb_rst | uwb_rst_n;
  assign hold_free = (req == ack_nb);
  assign dec_hit = dec_valid ? (8'd1 << dec_chan) : 8'd0;
  assign waiting = pend_valid | dec_hit;
  assign pick = hold_free ? (waiting & (~waiting + 8'd1)) : 8'd0;

  // lowest waiting channel, pending entry before the new decision
  always_comb begin
    pick_chan = '0;
    pick_bin = '0;
    pick_stamp = '0;
    for (int c = 0; c < 8; c++) begin
      pick_chan = pick_chan | ({3{pick[c]}} & 3'(c));
      pick_bin = pick_bin | ({3{pick[c]}} & (pend_valid[c] ? pend_bin[c] : dec_bin));
      pick_stamp = pick_stamp | ({32{pick[c]}} & (pend_valid[c] ? pend_stamp[c] : dec_stamp));
    end
  end

  always_ff @(posedge nb_clk) begin
    if (nb_clear) begin
      pend_valid <= '0;
      req <= 1'b0;
      event_drop_inc <= 1'b0;
    end else begin
      pend_valid <= waiting & ~pick;
      event_drop_inc <= |(dec_hit & pend_valid);
      if (|pick) begin
        req <= ~req;
      end
    end
  end

  always_ff @(posedge nb_clk) begin
    for (int c = 0; c < 8; c++) begin
      if (dec_hit[c] && !pend_valid[c]) begin
        pend_bin[c] <= dec_bin;
        pend_stamp[c] <= dec_stamp;
      end
    end
    if (|pick) begin
      hold_chan <= pick_chan;
      hold_bin <= pick_bin;
      hold_stamp <= pick_stamp;
    end
  end

  nbrx_sync u_ack_sync (
    .clk (nb_clk),
    .d   (ack),
    .q   (ack_nb)
  );

  // uwb side: edge detect, capture of the held record, acknowledge
  nbrx_sync u_req_sync (
    .clk (uwb_clk),
    .d   (req),
    .q   (req_uwb)
  );

  assign uwb_clear = uwb_rst | nb_rst_u;
  assign arrived = req_uwb ^ ack;

  always_ff @(posedge uwb_clk) begin
    if (uwb_clear) begin
      ack <= 1'b0;
      ev_valid <= 1'b0;
    end else begin
      ack <= req_uwb;
      ev_valid <= arrived;
    end
  end

  // the held record has been stable since the toggle, so no synchronizer
  always_ff @(posedge uwb_clk) begin
    if (arrived) begin
      ev_chan <= hold_chan;
      ev_bin <= hold_bin;
      ev_stamp <= hold_stamp;
    end
  end

endmodule

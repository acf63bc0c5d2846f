module nbrx_te (
  input  logic        clk,
  input  logic        rst,
  input  logic        nb_rst_u,
  input  logic        ev_valid,
  input  logic [2:0]  ev_chan,
  input  logic [2:0]  ev_bin,
  input  logic [31:0] ev_stamp,
  input  logic [31:0] nb_gray,
  input  logic [47:0] uwb_time,
  output logic [71:0] epoch_data,
  output logic        epoch_valid,
  input  logic        epoch_ready,
  output logic [47:0] hop_chan,
  output logic [7:0]  hop_strobe,
  input  logic [47:0] cfg_start,
  input  logic [7:0]  cfg_ch_ctrl_we,
  input  logic [8:0]  cfg_ch_ctrl_data,
  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic        tbl_sched,
  input  logic [7:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [63:0] tbl_rdata,
  output logic        epoch_drop_inc,
  output logic [7:0]  te_running
);

  // time references
  logic [31:0] gray_sync;
  logic [31:0] gray_bin;
  logic [31:0] nb_now;
  logic [47:0] time_now;
  logic [47:0] time_late;
  logic [2:0]  settle;
  logic        discard;

  // channels
  logic [7:0]  armed;
  logic [7:0]  refill_want;
  logic [7:0]  entry [8];
  logic [8:0]  hop_index [8];
  logic [47:0] prev [8];
  logic [47:0] next [8];

  // epoch pipeline
  logic        s1_valid;
  logic [2:0]  s1_chan;
  logic [2:0]  s1_bin;
  logic [15:0] s1_stamp;
  logic [31:0] s1_age;
  logic [47:0] s1_prev;
  logic [47:0] s1_next;
  logic [23:0] age;
  logic [34:0] term [6];
  logic [34:0] sum_a;
  logic [34:0] carry_a;
  logic [34:0] sum_b;
  logic [34:0] carry_b;
  logic [34:0] sum_c;
  logic [34:0] carry_c;
  logic [34:0] sum_d;
  logic [34:0] carry_d;
  logic        s2_valid;
  logic [2:0]  s2_chan;
  logic [2:0]  s2_bin;
  logic [15:0] s2_stamp;
  logic [23:0] s2_age;
  logic [34:0] s2_sum;
  logic [34:0] s2_carry;
  logic [24:0] s2_low;
  logic [23:0] s2_high;
  logic [47:0] s2_prev;
  logic [47:0] s2_next;
  // only the bits above 2^20 are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        s3_valid;
  logic [2:0]  s3_chan;
  logic [2:0]  s3_bin;
  logic [15:0] s3_stamp;
  logic [14:0] s3_scale;
  logic [24:0] s3_low;
  logic [23:0] s3_high;
  logic [47:0] s3_prev;
  logic [47:0] s3_next;
  logic        s4_valid;
  logic [2:0]  s4_chan;
  logic [2:0]  s4_bin;
  logic [15:0] s4_stamp;
  logic [25:0] s4_low;
  logic        s4_high_zero;
  logic        s4_high_one;
  logic        s4_high_ones;
  logic        s4_sign;
  logic        s4_sign_up;
  logic        s4_sign_down;
  logic [47:0] s4_prev;
  logic [47:0] s4_next;
  logic        step_up;
  logic        step_down;
  logic        diff_sign;
  logic        diff_zero;
  logic        s5_valid;
  logic [2:0]  s5_chan;
  logic [2:0]  s5_bin;
  logic [15:0] s5_stamp;
  logic [47:0] s5_epoch;

  // finished epochs
  logic [7:0]  held_valid;
  logic [47:0] held_epoch [8];
  logic [2:0]  held_bin [8];
  logic [15:0] held_stamp [8];
  logic [7:0]  held_pick;
  logic [71:0] held_word;
  logic        out_free;
  logic        result_live;
  logic        bypass;
  logic [7:0]  result_hit;

  // refill and table access
  logic [7:0]  fetch_pick;
  logic [2:0]  fetch_chan;
  logic        fetch_go;
  logic        table_want;
  logic        table_go;
  logic        table_done;
  logic        table_wait;
  logic        table_read;
  logic [5:0]  rf_valid;
  logic [2:0]  rf_chan [6];
  logic        sched_ce;
  logic        sched_we;
  logic [7:0]  sched_addr;
  logic [63:0] sched_rdata;
  logic        hop_ce;
  logic        hop_we;
  logic [7:0]  hop_addr;
  logic [31:0] hop_rdata;
  logic [55:0] sched_q;
  logic [5:0]  hop_q;
  logic [8:0]  fetch_index;
  logic        fetch_wrap;
  logic [47:0] fetch_next;
  logic [24:0] add_low;
  logic [24:0] sub_low;
  logic [23:0] add_high;
  logic [47:0] bound_next;
  logic [47:0] bound_prev;
  logic [8:0]  sess_hop_index;

  // nb timebase copy and uwb time
  nbrx_sync #(
    .WIDTH (32)
  ) u_gray_sync (
    .clk (clk),
    .d   (nb_gray),
    .q   (gray_sync)
  );

  always_comb begin
    gray_bin = gray_sync;
    gray_bin = gray_bin ^ (gray_bin >> 1);
    gray_bin = gray_bin ^ (gray_bin >> 2);
    gray_bin = gray_bin ^ (gray_bin >> 4);
    gray_bin = gray_bin ^ (gray_bin >> 8);
    gray_bin = gray_bin ^ (gray_bin >> 16);
  end

  always_ff @(posedge clk) begin
    nb_now <= gray_bin;
    time_now <= uwb_time;
    time_late <= time_now;
  end

  // records are dropped in nb reset and until the timebase copy is valid again
  always_ff @(posedge clk) begin
    if (rst || nb_rst_u) begin
      settle <= 3'd7;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  assign discard = nb_rst_u || (settle != 3'd0);

  // channels
  for (genvar c = 0; c < 8; c++) begin : g_chan
    nbrx_te_chan u_chan (
      .clk            (clk),
      .rst            (rst),
      .time_now       (time_now),
      .ctrl_we        (cfg_ch_ctrl_we[c]),
      .ctrl_data      (cfg_ch_ctrl_data),
      .cfg_start      (cfg_start),
      .refill_taken   (fetch_pick[c]),
      .sess_we        (rf_valid[2] && rf_chan[2] == 3'(c)),
      .sess_link      (sched_q[47:40]),
      .sess_count     (sched_q[55:48]),
      .sess_hop_index (sess_hop_index),
      .bound_we       (rf_valid[3] && rf_chan[3] == 3'(c)),
      .bound_next     (bound_next),
      .bound_prev     (bound_prev),
      .hop_we         (rf_valid[5] && rf_chan[5] == 3'(c)),
      .hop_number     (hop_q),
      .running        (te_running[c]),
      .armed          (armed[c]),
      .refill_want    (refill_want[c]),
      .entry          (entry[c]),
      .hop_index      (hop_index[c]),
      .prev           (prev[c]),
      .next           (next[c]),
      .hop_strobe     (hop_strobe[c]),
      .hop_chan       (hop_chan[6*c+5:6*c])
    );
  end

  // stage 1: age of the record, boundaries of its channel
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= ev_valid && armed[ev_chan] && !cfg_ch_ctrl_we[ev_chan] && !discard;
    end
    s1_chan <= ev_chan;
    s1_bin <= ev_bin;
    s1_stamp <= ev_stamp[15:0];
    s1_age <= nb_now - ev_stamp;
    s1_prev <= prev[ev_chan];
    s1_next <= next[ev_chan];
  end

  // stage 2: clamp, 1678 * age as carry-save, time since the previous boundary
  assign age = s1_age[23:0] | {24{|s1_age[31:24]}};
  assign term[0] = 35'(age) << 10;
  assign term[1] = 35'(age) << 9;
  assign term[2] = 35'(age) << 7;
  assign term[3] = 35'(age) << 3;
  assign term[4] = 35'(age) << 2;
  assign term[5] = 35'(age) << 1;
  assign sum_a = term[0] ^ term[1] ^ term[2];
  assign carry_a = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
  assign sum_b = term[3] ^ term[4] ^ term[5];
  assign carry_b = ((term[3] & term[4]) | (term[3] & term[5]) | (term[4] & term[5])) << 1;
  assign sum_c = sum_a ^ carry_a ^ sum_b;
  assign carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
  assign sum_d = sum_c ^ carry_c ^ carry_b;
  assign carry_d = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !cfg_ch_ctrl_we[s1_chan] && !discard;
    end
    s2_chan <= s1_chan;
    s2_bin <= s1_bin;
    s2_stamp <= s1_stamp;
    s2_age <= age;
    s2_sum <= sum_d;
    s2_carry <= carry_d;
    s2_low <= {1'b0, time_late[23:0]} - {1'b0, s1_prev[23:0]};
    s2_high <= time_late[47:24] - s1_prev[47:24];
    s2_prev <= s1_prev;
    s2_next <= s1_next;
  end

  // stage 3: scale term, low half minus age, high half borrow
  assign product = s2_sum + s2_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !cfg_ch_ctrl_we[s2_chan] && !discard;
    end
    s3_chan <= s2_chan;
    s3_bin <= s2_bin;
    s3_stamp <= s2_stamp;
    s3_scale <= product[34:20];
    s3_low <= {1'b0, s2_low[23:0]} - {1'b0, s2_age};
    s3_high <= s2_high - 24'(s2_low[24]);
    s3_prev <= s2_prev;
    s3_next <= s2_next;
  end

  // stage 4: low half of T - prev, flags of the high half
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && !cfg_ch_ctrl_we[s3_chan] && !discard;
    end
    s4_chan <= s3_chan;
    s4_bin <= s3_bin;
    s4_stamp <= s3_stamp;
    s4_low <= {s3_low[24], s3_low} + 26'(s3_scale);
    s4_high_zero <= s3_high == 24'd0;
    s4_high_one <= s3_high == 24'd1;
    s4_high_ones <= &s3_high;
    s4_sign <= s3_high[23];
    s4_sign_up <= s3_high[23] ^ (&s3_high[22:0]);
    s4_sign_down <= s3_high[23] ^ ~|s3_high[22:0];
    s4_prev <= s3_prev;
    s4_next <= s3_next;
  end

  // stage 5: sign and zero of T - prev, epoch choice
  assign step_up = s4_low[25:24] == 2'b01;
  assign step_down = s4_low[25];
  assign diff_sign = step_up ? s4_sign_up : (step_down ? s4_sign_down : s4_sign);
  assign diff_zero = (s4_low[23:0] == 24'd0)
                     && (step_up ? s4_high_ones : (step_down ? s4_high_one : s4_high_zero));

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid && !cfg_ch_ctrl_we[s4_chan] && !discard;
    end
    s5_chan <= s4_chan;
    s5_bin <= s4_bin;
    s5_stamp <= s4_stamp;
    s5_epoch <= (diff_sign || diff_zero) ? s4_prev : s4_next;
  end

  // channel epoch registers and the output register
  assign out_free = !epoch_valid || epoch_ready;
  assign held_pick = out_free ? (held_valid & (~held_valid + 8'd1)) : 8'd0;
  assign result_live = s5_valid && !cfg_ch_ctrl_we[s5_chan] && !discard;
  assign bypass = result_live && out_free && !(|held_valid);
  assign result_hit = (result_live && !bypass) ? (8'd1 << s5_chan) : 8'd0;

  always_comb begin
    held_word = '0;
    for (int c = 0; c < 8; c++) begin
      held_word = held_word | ({72{held_pick[c]}} & {held_stamp[c], 2'b00, held_bin[c], 3'(c), held_epoch[c]});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
      epoch_valid <= 1'b0;
      epoch_drop_inc <= 1'b0;
    end else begin
      held_valid <= discard ? 8'd0 : ((held_valid & ~held_pick) | result_hit) & ~cfg_ch_ctrl_we;
      epoch_drop_inc <= |(result_hit & held_valid);
      if (out_free) begin
        epoch_valid <= (|held_valid) || bypass;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (result_hit[c] && !held_valid[c]) begin
        held_epoch[c] <= s5_epoch;
        held_bin[c] <= s5_bin;
        held_stamp[c] <= s5_stamp;
      end
    end
    if (out_free) begin
      epoch_data <= (|held_valid) ? held_word : {s5_stamp, 2'b00, s5_bin, s5_chan, s5_epoch};
    end
  end

  // refill start, one session read per cycle, lowest channel first
  // a waiting table access holds off new refills, so that a catch-up after a jump of uwb_time
  // cannot starve it
  assign table_want = tbl_req && !table_done;
  assign fetch_pick = table_want ? 8'd0 : refill_want & (~refill_want + 8'd1);
  assign fetch_go = |refill_want && !table_want;

  always_comb begin
    fetch_chan = '0;
    for (int c = 0; c < 8; c++) begin
      fetch_chan = fetch_chan | ({3{fetch_pick[c]}} & 3'(c));
    end
  end

  assign table_go = table_want && !rf_valid[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      rf_valid <= '0;
    end else begin
      rf_valid[0] <= fetch_go && !cfg_ch_ctrl_we[fetch_chan];
      for (int s = 1; s < 6; s++) begin
        rf_valid[s] <= rf_valid[s-1] && !cfg_ch_ctrl_we[rf_chan[s-1]];
      end
    end
    rf_chan[0] <= fetch_chan;
    for (int s = 1; s < 6; s++) begin
      rf_chan[s] <= rf_chan[s-1];
    end
  end

  // macro inputs from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      sched_ce <= 1'b0;
      sched_we <= 1'b0;
      hop_ce <= 1'b0;
      hop_we <= 1'b0;
    end else begin
      sched_ce <= fetch_go || (table_go && tbl_sched);
      sched_we <= table_go && tbl_sched && tbl_we;
      hop_ce <= rf_valid[2] || (table_go && !tbl_sched);
      hop_we <= table_go && !tbl_sched && tbl_we;
    end
    sched_addr <= fetch_go ? entry[fetch_chan] : tbl_addr;
    hop_addr <= rf_valid[2] ? (fetch_wrap ? sched_q[31:24] : sched_q[31:24] + fetch_index[7:0]) : tbl_addr;
  end

  // the register file holds tbl_wdata stable while tbl_req is high
  nbrx_sram_256x64 u_sched (
    .clk   (clk),
    .ce    (sched_ce),
    .we    (sched_we),
    .addr  (sched_addr),
    .wdata (tbl_wdata),
    .rdata (sched_rdata)
  );

  nbrx_sram_256x32 u_hop (
    .clk   (clk),
    .ce    (hop_ce),
    .we    (hop_we),
    .addr  (hop_addr),
    .wdata (tbl_wdata[31:0]),
    .rdata (hop_rdata)
  );

  always_ff @(posedge clk) begin
    sched_q <= sched_rdata[55:0];
    hop_q <= hop_rdata[5:0];
  end

  // session entry returned: hop index wrap, hop address, boundary sums
  // the channel's working registers are selected one stage early, because only the refill
  // itself changes them while it is in flight
  always_ff @(posedge clk) begin
    fetch_index <= hop_index[rf_chan[1]];
    fetch_next <= next[rf_chan[1]];
  end

  assign fetch_wrap = fetch_index >= {sched_q[39:32] == 8'd0, sched_q[39:32]};
  assign sess_hop_index = fetch_wrap ? 9'd0 : fetch_index;

  always_ff @(posedge clk) begin
    add_low <= {1'b0, fetch_next[23:0]} + {1'b0, sched_q[23:0]};
    sub_low <= {1'b0, fetch_next[23:0]} - {1'b0, sched_q[23:0]};
    add_high <= fetch_next[47:24];
  end

  assign bound_next = {add_high + 24'(add_low[24]), add_low[23:0]};
  assign bound_prev = {add_high - 24'(sub_low[24]), sub_low[23:0]};

  // table access: two cycles to tbl_ack, then wait for tbl_req to fall
  always_ff @(posedge clk) begin
    if (rst) begin
      table_done <= 1'b0;
      table_wait <= 1'b0;
      table_read <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      if (table_go) begin
        table_done <= 1'b1;
      end else if (!tbl_req) begin
        table_done <= 1'b0;
      end
      table_wait <= table_go;
      table_read <= table_wait;
      tbl_ack <= table_read;
    end
    tbl_rdata <= tbl_sched ? sched_rdata : {32'd0, hop_rdata};
  end

endmodule

module nbrx_demod (
  input  logic        clk,
  input  logic        rst,
  input  logic        fe_valid,
  input  logic [2:0]  fe_chan,
  input  logic [5:0]  fe_idx,
  input  logic [7:0]  fe_i,
  input  logic [7:0]  fe_q,
  input  logic        dec_valid,
  input  logic [2:0]  dec_chan,
  input  logic [2:0]  dec_bin,
  input  logic [5:0]  dec_idx,
  input  logic [15:0] cfg_bin_step,
  input  logic [7:0]  fr_coded,
  input  logic [7:0]  fr_done,
  output logic [7:0]  dm_busy,
  output logic        dm_sym_valid,
  output logic [2:0]  dm_sym_chan,
  output logic [3:0]  dm_sym,
  output logic        dm_sb_valid,
  output logic [2:0]  dm_sb_chan,
  output logic        dm_sb_first,
  output logic [7:0]  dm_sb
);

  // channel contexts
  logic [7:0]  active;
  logic [7:0]  coded;
  logic [7:0]  waiting;
  logic [7:0]  fresh;
  logic [7:0]  first_pair;
  logic [7:0][2:0]  bin;
  logic [7:0][5:0]  base;
  logic [7:0][1:0]  settle;
  logic [7:0][15:0] phase;
  logic [7:0][3:0]  turn;
  logic [7:0][4:0]  freq;
  logic [7:0][9:0]  prev;
  logic [7:0][31:0] track;

  // a decision or the end of a frame cancels work in flight for that channel
  function automatic logic hit(input logic [2:0] chan);
    hit = fr_done[chan] || (dec_valid && dec_chan == chan);
  endfunction

  // sample queue, at most one entry per active channel, entry 0 is the oldest
  logic [7:0][2:0]  queue_chan;
  logic [7:0][7:0]  queue_i;
  logic [7:0][7:0]  queue_q;
  logic [7:0][5:0]  queue_idx;
  logic [3:0]  fill;
  logic [3:0]  slot;
  logic        push;
  logic        pop;
  logic        a_busy;

  assign push = fe_valid && active[fe_chan];
  assign pop = !a_busy && fill != 4'd0;
  assign slot = pop ? fill - 4'd1 : fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      queue_chan <= '0;
      queue_i <= '0;
      queue_q <= '0;
      queue_idx <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (push && slot == 4'(e)) begin
          queue_chan[e] <= fe_chan;
          queue_i[e] <= fe_i;
          queue_q[e] <= fe_q;
          queue_idx[e] <= fe_idx;
        end else if (pop && e < 7) begin
          queue_chan[e] <= queue_chan[e + 1];
          queue_i[e] <= queue_i[e + 1];
          queue_q[e] <= queue_q[e + 1];
          queue_idx[e] <= queue_idx[e + 1];
        end
      end
      fill <= fill + 4'(push) - 4'(pop);
    end
  end

  // sample stage: job registers and context snapshot
  logic [3:0]  a_step;
  logic        a_live;
  logic        a_hold;
  logic        a_ring;
  logic        ring_load;
  logic [2:0]  job_chan;
  logic [7:0]  job_i;
  logic [7:0]  job_q;
  logic [5:0]  job_idx;
  logic        x_coded;
  logic [2:0]  x_bin;
  logic        x_waiting;
  logic        x_fresh;
  logic [1:0]  x_settle;
  logic [5:0]  x_base;
  logic [15:0] x_phase;
  logic [3:0]  x_turn;
  logic [4:0]  x_freq;
  logic signed [4:0] x_prev_i;
  logic signed [4:0] x_prev_q;
  logic [31:0] x_track;
  logic        x_first_pair;

  // wide fields are read in place, only the sample stage and the decision write them
  assign x_base = base[job_chan];
  assign x_phase = phase[job_chan];
  assign x_turn = turn[job_chan];
  assign x_freq = freq[job_chan];
  assign x_prev_i = prev[job_chan][4:0];
  assign x_prev_q = prev[job_chan][9:5];
  assign x_track = track[job_chan];

  always_ff @(posedge clk) begin
    if (rst) begin
      a_busy <= 1'b0;
      a_step <= '0;
      a_live <= 1'b0;
      a_hold <= 1'b0;
      job_chan <= '0;
      job_i <= '0;
      job_q <= '0;
      job_idx <= '0;
      x_coded <= 1'b0;
      x_bin <= '0;
      x_waiting <= 1'b0;
      x_fresh <= 1'b0;
      x_settle <= '0;
      x_first_pair <= 1'b0;
    end else begin
      if (pop) begin
        a_busy <= 1'b1;
        a_step <= 4'd1;
        a_live <= 1'b1;
        job_chan <= queue_chan[0];
        job_i <= queue_i[0];
        job_q <= queue_q[0];
        job_idx <= queue_idx[0];
      end else if (a_busy) begin
        if (hit(job_chan)) begin
          a_live <= 1'b0;
        end
        if (!a_hold) begin
          a_step <= a_step + 4'd1;
        end
        if (a_step == 4'd1 && !active[job_chan]) begin
          a_busy <= 1'b0;
          a_step <= '0;
        end
        if (a_step == 4'd14 && !a_hold) begin
          if (ring_load || !(a_live && a_ring)) begin
            a_busy <= 1'b0;
            a_step <= '0;
          end else begin
            a_hold <= 1'b1;
          end
        end
        if (a_hold && (ring_load || !a_live)) begin
          a_busy <= 1'b0;
          a_hold <= 1'b0;
          a_step <= '0;
        end
      end
      if (a_busy && a_step == 4'd1) begin
        x_coded <= coded[job_chan];
        x_bin <= bin[job_chan];
        x_waiting <= waiting[job_chan];
        x_fresh <= fresh[job_chan];
        x_settle <= settle[job_chan];
        x_first_pair <= first_pair[job_chan];
      end
    end
  end

  // window position, angle and phase step
  logic [5:0]  a_pos;
  logic [5:0]  a_angle;
  logic        a_accept;
  logic        a_last;
  logic [15:0] freq_sum;
  logic [15:0] new_phase;
  logic [15:0] add_left;
  logic [15:0] add_right;
  logic        add_sub;
  logic [15:0] add_out;

  always_comb begin
    add_left = freq_sum;
    add_right = '0;
    add_sub = 1'b0;
    case (a_step)
      4'd2: begin
        add_left = 16'($signed(x_freq)) <<< 5;
        add_right = cfg_bin_step;
      end
      4'd3: begin
        add_right = cfg_bin_step << 3;
        add_sub = 1'b1;
      end
      4'd4: add_right = x_bin[0] ? cfg_bin_step << 1 : 16'd0;
      4'd5: add_right = x_bin[1] ? cfg_bin_step << 2 : 16'd0;
      4'd6: add_right = x_bin[2] ? cfg_bin_step << 3 : 16'd0;
      4'd7: begin
        add_left = x_phase;
        add_right = freq_sum;
      end
      default: ;
    endcase
  end

  assign add_out = add_left + (add_right ^ {16{add_sub}}) + 16'(add_sub);

  always_ff @(posedge clk) begin
    if (rst) begin
      a_pos <= '0;
      a_angle <= '0;
      a_accept <= 1'b0;
      a_last <= 1'b0;
      a_ring <= 1'b0;
      freq_sum <= '0;
      new_phase <= '0;
    end else begin
      if (a_step == 4'd2) begin
        a_pos <= job_idx - x_base;
        a_angle <= {x_phase[15:12] + x_turn, x_phase[11:10]};
      end
      if (a_step == 4'd3) begin
        a_accept <= !x_waiting || a_pos == 6'd0;
        a_last <= !x_coded && (!x_waiting || a_pos == 6'd0) && a_pos == 6'd63;
        a_ring <= !x_coded && (!x_waiting || a_pos == 6'd0);
      end
      if (a_step >= 4'd2 && a_step <= 4'd6) begin
        freq_sum <= add_out;
      end
      if (a_step == 4'd7) begin
        new_phase <= add_out;
      end
    end
  end

  // derotation
  logic signed [4:0] rot_i;
  logic signed [4:0] rot_q;

  nbrx_demod_rot u_rot (
    .clk   (clk),
    .rst   (rst),
    .start (a_busy && a_step == 4'd3),
    .angle (a_angle),
    .in_i  (job_i),
    .in_q  (job_q),
    .out_i (rot_i),
    .out_q (rot_q)
  );

  // chip decisions, early and late sums, fm discriminator
  logic signed [5:0]  pair_i;
  logic signed [5:0]  pair_q;
  logic        decide;
  logic        chip_neg;
  logic        old_neg;
  logic        edge_seen;
  logic signed [4:0]  edge_last;
  logic signed [4:0]  edge_first;
  logic signed [4:0]  last_new;
  logic signed [4:0]  first_new;
  logic        chip_i_new;
  logic        chip_q_new;
  logic signed [9:0]  cross_a;
  logic signed [9:0]  cross_b;
  logic signed [9:0]  swing;
  logic signed [9:0]  late_old;
  logic signed [9:0]  early_old;
  logic signed [9:0]  late_new;
  logic signed [9:0]  early_new;
  logic signed [12:0] fm_new;
  logic signed [12:0] fm_old;
  logic [3:0]  held;
  logic        move_late;
  logic        move_early;

  assign pair_i = 6'(rot_i) + 6'(x_prev_i);
  assign pair_q = 6'(rot_q) + 6'(x_prev_q);
  assign late_old = x_track[9:0];
  assign early_old = x_track[19:10];
  assign edge_first = x_track[24:20];
  assign edge_last = x_track[29:25];
  assign fm_old = x_track[12:0];
  assign held = x_track[16:13];

  // the i chip is decided at pos 2 and the q chip at pos 0, each over its two centre samples
  always_ff @(posedge clk) begin
    if (rst) begin
      decide <= 1'b0;
      chip_neg <= 1'b0;
      old_neg <= 1'b0;
      cross_a <= '0;
      cross_b <= '0;
      swing <= '0;
      edge_seen <= 1'b0;
      last_new <= '0;
      first_new <= '0;
      chip_i_new <= 1'b0;
      chip_q_new <= 1'b0;
      late_new <= '0;
      early_new <= '0;
      fm_new <= '0;
    end else begin
      if (a_step == 4'd11) begin
        decide <= !a_pos[0];
        chip_neg <= a_pos[1] ? pair_i < 6'sd0 : pair_q < 6'sd0;
        old_neg <= a_pos[1] ? x_track[30] : x_track[31];
        cross_a <= 10'(rot_q) * 10'(x_prev_i);
        cross_b <= 10'(rot_i) * 10'(x_prev_q);
      end
      if (a_step == 4'd12) begin
        swing <= cross_a - cross_b;
        edge_seen <= decide && chip_neg != old_neg;
        chip_i_new <= (decide && a_pos[1]) ? chip_neg : x_track[30];
        chip_q_new <= (decide && !a_pos[1]) ? chip_neg : x_track[31];

        // the samples on either side of the next chip boundary wait for the chip after it
        if (x_fresh) begin
          last_new <= '0;
          first_new <= '0;
        end else if (decide) begin
          last_new <= a_pos[1] ? x_prev_q : x_prev_i;
          first_new <= a_pos[1] ? rot_q : rot_i;
        end else begin
          last_new <= edge_last;
          first_new <= edge_first;
        end
      end
      if (a_step == 4'd13) begin
        fm_new <= ((a_pos[2:0] == 3'd0 || x_fresh) ? 13'sd0 : fm_old) + 13'(swing);
        if (x_fresh) begin
          late_new <= '0;
          early_new <= '0;
        end else if (edge_seen) begin
          late_new <= old_neg ? late_old + 10'(edge_first) : late_old - 10'(edge_first);
          early_new <= old_neg ? early_old - 10'(edge_last) : early_old + 10'(edge_last);
        end else begin
          late_new <= late_old;
          early_new <= early_old;
        end
      end
    end
  end

  // a negative sum means that its correlation beats the on-time one, a tie moves late
  assign move_late = late_new < 10'sd0 && late_new <= early_new;
  assign move_early = early_new < 10'sd0 && early_new < late_new;

  // soft code bit
  logic signed [8:0] fm_scaled;
  logic [3:0]  soft_value;
  logic        bit_end;
  logic        pair_end;

  assign fm_scaled = 9'(fm_new >>> 4);
  assign soft_value = fm_scaled > 9'sd7 ? 4'sd7 : (fm_scaled < -9'sd7 ? -4'sd7 : fm_scaled[3:0]);
  assign bit_end = x_coded && a_accept && a_pos[2:0] == 3'd7;
  assign pair_end = bit_end && a_pos[3];

  logic a_write;

  assign a_write = a_busy && a_live && a_step == 4'd14 && !hit(job_chan);

  always_ff @(posedge clk) begin
    if (rst) begin
      dm_sb_valid <= 1'b0;
      dm_sb_chan <= '0;
      dm_sb_first <= 1'b0;
      dm_sb <= '0;
    end else begin
      dm_sb_valid <= a_write && pair_end;
      if (a_write && pair_end) begin
        dm_sb_chan <= job_chan;
        dm_sb_first <= x_first_pair;
        dm_sb <= {soft_value, held};
      end
    end
  end

  // handover to the rings at the slot boundary
  logic [3:0]  ring_step;
  logic        pair_valid;
  logic [2:0]  pair_index;
  logic [21:0] pair_a;
  logic [21:0] pair_b;

  assign ring_load = a_busy && a_live && a_ring && (a_hold || a_step == 4'd14) && ring_step == 4'd15 && !hit(job_chan);

  nbrx_demod_ring u_ring (
    .clk        (clk),
    .rst        (rst),
    .load       (ring_load),
    .load_chan  (job_chan),
    .load_i     (rot_i),
    .load_q     (rot_q),
    .load_pos   (a_pos),
    .load_fresh (x_fresh),
    .load_last  (a_last),
    .step       (ring_step),
    .pair_valid (pair_valid),
    .pair_index (pair_index),
    .pair_a     (pair_a),
    .pair_b     (pair_b)
  );

  // job tags for the slot in the rings and for the slot being decided
  logic        slot_live;
  logic [2:0]  slot_chan;
  logic [1:0]  slot_settle;
  logic [1:0]  slot_move;
  logic [3:0]  slot_turn;
  logic [4:0]  slot_freq;
  logic [5:0]  slot_base;
  logic        pick_live;
  logic [2:0]  pick_chan;
  logic [1:0]  pick_settle;
  logic [1:0]  pick_move;
  logic [3:0]  pick_turn;
  logic [4:0]  pick_freq;
  logic [5:0]  pick_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_live <= 1'b0;
      slot_chan <= '0;
      slot_settle <= '0;
      slot_move <= '0;
      slot_turn <= '0;
      slot_freq <= '0;
      slot_base <= '0;
      pick_live <= 1'b0;
      pick_chan <= '0;
      pick_settle <= '0;
      pick_move <= '0;
      pick_turn <= '0;
      pick_freq <= '0;
      pick_base <= '0;
    end else begin
      if (ring_step == 4'd15) begin
        slot_live <= ring_load && a_last;
        slot_chan <= job_chan;
        slot_settle <= x_settle;
        slot_move <= {move_late, move_early};
        slot_turn <= x_turn;
        slot_freq <= x_freq;
        slot_base <= x_base;
        pick_live <= slot_live && !hit(slot_chan);
        pick_chan <= slot_chan;
        pick_settle <= slot_settle;
        pick_move <= slot_move;
        pick_turn <= slot_turn;
        pick_freq <= slot_freq;
        pick_base <= slot_base;
      end else begin
        if (hit(slot_chan)) begin
          slot_live <= 1'b0;
        end
        if (hit(pick_chan)) begin
          pick_live <= 1'b0;
        end
      end
    end
  end

  // symbol decision
  logic        win_valid;
  logic [3:0]  win_sym;
  logic        win_re_neg;
  logic        win_im_neg;
  logic [10:0] win_re_abs;
  logic [10:0] win_im_abs;

  nbrx_demod_pick u_pick (
    .clk        (clk),
    .rst        (rst),
    .pair_valid (pair_valid),
    .pair_index (pair_index),
    .pair_a     (pair_a),
    .pair_b     (pair_b),
    .win_valid  (win_valid),
    .win_sym    (win_sym),
    .win_re_neg (win_re_neg),
    .win_im_neg (win_im_neg),
    .win_re_abs (win_re_abs),
    .win_im_abs (win_im_abs)
  );

  logic win_live;

  assign win_live = win_valid && pick_live && !hit(pick_chan);

  always_ff @(posedge clk) begin
    if (rst) begin
      dm_sym_valid <= 1'b0;
      dm_sym_chan <= '0;
      dm_sym <= '0;
    end else begin
      dm_sym_valid <= win_live;
      if (win_live) begin
        dm_sym_chan <= pick_chan;
        dm_sym <= win_sym;
      end
    end
  end

  // angle of the winner in steps of 22.5 degrees
  logic        t1_valid;
  logic [2:0]  t1_chan;
  logic [1:0]  t1_settle;
  logic [1:0]  t1_move;
  logic        t1_re_neg;
  logic        t1_im_neg;
  logic        t1_swap;
  logic [10:0] t1_big;
  logic [10:0] t1_small;
  logic        t2_valid;
  logic [2:0]  t2_chan;
  logic [1:0]  t2_settle;
  logic [1:0]  t2_move;
  logic        t2_re_neg;
  logic        t2_im_neg;
  logic        t2_swap;
  logic [10:0] t2_big;
  logic [13:0] t2_small5;
  logic [12:0] t2_small3;
  logic        t3_valid;
  logic [2:0]  t3_chan;
  logic [1:0]  t3_settle;
  logic [1:0]  t3_move;
  logic [3:0]  t3_theta;
  logic [3:0]  old_turn;
  logic [4:0]  old_freq;
  logic [5:0]  old_base;
  logic [2:0]  octant;
  logic [2:0]  sector;
  logic [3:0]  theta;

  assign octant = 3'(t2_small5 > 14'(t2_big)) + 3'(t2_small3 > {1'b0, t2_big, 1'b0});
  assign sector = t2_swap ? 3'd4 - octant : octant;

  always_comb begin
    case ({t2_re_neg, t2_im_neg})
      2'b00: theta = 4'(sector);
      2'b10: theta = 4'd8 - 4'(sector);
      2'b11: theta = 4'd8 + 4'(sector);
      default: theta = -4'(sector);
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
      t1_chan <= '0;
      t1_settle <= '0;
      t1_move <= '0;
      t1_re_neg <= 1'b0;
      t1_im_neg <= 1'b0;
      t1_swap <= 1'b0;
      t1_big <= '0;
      t1_small <= '0;
      t2_valid <= 1'b0;
      t2_chan <= '0;
      t2_settle <= '0;
      t2_move <= '0;
      t2_re_neg <= 1'b0;
      t2_im_neg <= 1'b0;
      t2_swap <= 1'b0;
      t2_big <= '0;
      t2_small5 <= '0;
      t2_small3 <= '0;
      t3_valid <= 1'b0;
      t3_chan <= '0;
      t3_settle <= '0;
      t3_move <= '0;
      t3_theta <= '0;
      old_turn <= '0;
      old_freq <= '0;
      old_base <= '0;
    end else begin
      t1_valid <= win_live;
      if (win_live) begin
        old_turn <= pick_turn;
        old_freq <= pick_freq;
        old_base <= pick_base;
      end
      t1_chan <= pick_chan;
      t1_settle <= pick_settle;
      t1_move <= pick_move;
      t1_re_neg <= win_re_neg;
      t1_im_neg <= win_im_neg;
      t1_swap <= win_im_abs > win_re_abs;
      t1_big <= (win_im_abs > win_re_abs) ? win_im_abs : win_re_abs;
      t1_small <= (win_im_abs > win_re_abs) ? win_re_abs : win_im_abs;
      t2_valid <= t1_valid && !hit(t1_chan);
      t2_chan <= t1_chan;
      t2_settle <= t1_settle;
      t2_move <= t1_move;
      t2_re_neg <= t1_re_neg;
      t2_im_neg <= t1_im_neg;
      t2_swap <= t1_swap;
      t2_big <= t1_big;
      t2_small5 <= {1'b0, t1_small, 2'b0} + 14'(t1_small);
      t2_small3 <= {1'b0, t1_small, 1'b0} + 13'(t1_small);
      t3_valid <= t2_valid && !hit(t2_chan);
      t3_chan <= t2_chan;
      t3_settle <= t2_settle;
      t3_move <= t2_move;
      t3_theta <= theta;
    end
  end

  // tracking update
  logic        track_write;
  logic signed [5:0]  freq_step;
  logic signed [5:0]  freq_raw;
  logic [4:0]  freq_next;
  logic        shift_late;
  logic        shift_early;
  logic [3:0]  turn_next;
  logic [5:0]  base_next;

  assign track_write = t3_valid && !hit(t3_chan);
  assign freq_step = (t3_settle == 2'd1) ? 6'($signed(t3_theta)) <<< 1 : 6'($signed(t3_theta));
  assign freq_raw = 6'($signed(old_freq)) + freq_step;
  assign freq_next = freq_raw > 6'sd15 ? 5'sd15 : (freq_raw < -6'sd15 ? -5'sd15 : freq_raw[4:0]);
  assign shift_late = t3_settle == 2'd2 && t3_theta == 4'd0 && t3_move[1];
  assign shift_early = t3_settle == 2'd2 && t3_theta == 4'd0 && t3_move[0];
  assign turn_next = old_turn + t3_theta;
  assign base_next = shift_late ? old_base + 6'd1 : old_base - 6'd1;

  // context writes, the decision last so it wins
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
      coded <= '0;
      waiting <= '0;
      fresh <= '0;
      first_pair <= '0;
      for (int c = 0; c < 8; c++) begin
        bin[c] <= '0;
        base[c] <= '0;
        settle[c] <= '0;
        phase[c] <= '0;
        turn[c] <= '0;
        freq[c] <= '0;
        prev[c] <= '0;
        track[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (a_write && job_chan == 3'(c)) begin
          phase[c] <= new_phase;
          prev[c] <= {rot_q, rot_i};
          if (a_accept) begin
            waiting[c] <= 1'b0;
            fresh[c] <= a_last;
            track[c] <= x_coded ? {15'b0, (bit_end && !a_pos[3]) ? soft_value : held, fm_new}
                               : {chip_q_new, chip_i_new, last_new, first_new, early_new, late_new};
            if (a_last) begin
              settle[c] <= (x_settle == 2'd0) ? 2'd1 : 2'd2;
            end
          end
          if (pair_end) begin
            first_pair[c] <= 1'b0;
          end
        end
        if (track_write && t3_chan == 3'(c)) begin
          turn[c] <= turn_next;
          if (t3_settle != 2'd0) begin
            freq[c] <= freq_next;
          end
          if (shift_late || shift_early) begin
            base[c] <= base_next;
          end
          if (shift_late) begin
            waiting[c] <= 1'b1;
          end
        end
        if (fr_coded[c]) begin
          coded[c] <= 1'b1;
          first_pair[c] <= 1'b1;
        end
        if (fr_done[c]) begin
          active[c] <= 1'b0;
        end
        if (dec_valid && dec_chan == 3'(c)) begin
          active[c] <= 1'b1;
          coded[c] <= 1'b0;
          bin[c] <= dec_bin;
          base[c] <= dec_idx + 6'd1;
          waiting[c] <= 1'b1;
          fresh[c] <= 1'b1;
          settle[c] <= '0;
          turn[c] <= '0;
          freq[c] <= '0;
        end
      end
    end
  end

  assign dm_busy = active;

endmodule

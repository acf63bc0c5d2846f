  // dfe stimulus
  bit     dfe_on;
  bit     dfe_mute;
  int     dfe_ptr = 1;
  int     dfe_sent [8];
  bit     dfe_late_seen;

  always @(negedge clk_nb) begin
    logic [7:0] strobe;
    longint at;
    int c;
    strobe = '0;
    dfe_i = {$urandom, $urandom};
    dfe_q = {$urandom, $urandom};
    if (dfe_on && tb_edge >= 1) begin
      while (dfe_ptr <= dfe_count && dfe_cycle(dfe_ptr) + cyc_offset <= tb_edge) begin
        at = dfe_cycle(dfe_ptr) + cyc_offset;
        c = int'(dfe_mem[dfe_ptr][18:16]);
        if (at < tb_edge) begin
          if (!dfe_late_seen)
            fail($sformatf("dfe.hex strobe for cycle %0d could not be driven in time (configuration still running?)", dfe_cycle(dfe_ptr)));
          dfe_late_seen = 1'b1;
        end else if (!dfe_mute) begin
          strobe[c] = 1'b1;
          dfe_i[8 * c +: 8] = dfe_mem[dfe_ptr][15:8];
          dfe_q[8 * c +: 8] = dfe_mem[dfe_ptr][7:0];
          dfe_sent[c]++;
        end
        dfe_ptr++;
      end
    end
    dfe_strobe = strobe;
  end

  task automatic dfe_start(longint offset);
    dfe_on = 1'b0;
    cyc_offset = offset;
    dfe_ptr = 1;
    dfe_late_seen = 1'b0;
    for (int c = 0; c < 8; c++)
      dfe_sent[c] = 0;
    dfe_on = 1'b1;
  endtask

  // frame port
  int          fexp [8][$];
  int          fpos [8];
  int          fstate [8];
  int          fbytes [8];
  int          flen [8];
  bit          fcmp_off [8];
  int          frame_cmp;
  bit          frames_replay;
  bit          fr_ready_want = 1'b1;
  bit          fr_prev_pending;
  logic [63:0] fr_hold_data;
  int          frames_done;
  int          frames_aborted;
  int          frames_skipped;
  int          frame_words;

  task automatic frames_index();
    for (int c = 0; c < 8; c++) begin
      fexp[c].delete();
      fpos[c] = 0;
    end
    for (int i = 1; i <= frame_count; i++)
      fexp[int'(frame_mem[i][67:65])].push_back(i);
  endtask

  function automatic void frames_restart();
    for (int c = 0; c < 8; c++) begin
      if (frames_replay) begin
        fpos[c] = 0;
        fcmp_off[c] = 1'b0;
      end else if (fstate[c] != 0) begin
        fcmp_off[c] = 1'b1;
      end
      fstate[c] = 0;
    end
  endfunction

  always @(negedge clk_nb) begin
    bit valid;
    bit exempt;
    logic [63:0] data;
    valid = (frame_valid === 1'b1);
    data = frame_data;
    exempt = (rst_nb_n === 1'b0) || ($realtime < nb_rel_at + 4.0 * nb_period);
    if (armed && !scan_hold) begin
      if ((rst_nb_n === 1'b0) && ($realtime - nb_rst_at >= 3.5 * nb_period)) begin
        if (frame_valid !== 1'b0)
          fail("frame_valid high during the nb reset");
        frames_restart();
      end
      if (fr_prev_pending && !exempt && (!valid || data !== fr_hold_data))
        fail("frame word changed or withdrawn before it was taken");
    end
    frame_ready = fr_ready_want;
    if (armed && !scan_hold && valid && fr_ready_want)
      frame_take(data);
    fr_prev_pending = armed && !scan_hold && valid && !fr_ready_want;
    fr_hold_data = data;
  end

  function automatic bit is_header(int index);
    return frame_mem[index][3];
  endfunction

  task automatic frame_take(logic [63:0] word);
    int c;
    int n;
    c = int'(word[2:0]);
    frame_words++;
    if (word[3]) begin
      if (word[4] || word[7:5] != 3'd0 || word[23:20] != 4'd0 || word[63:56] != 8'd0 || word[15:8] == 8'd0 || word[15])
        fail($sformatf("malformed header word 0x%016h", word));
      if (fstate[c] != 0)
        fail($sformatf("header on channel %0d before its previous frame ended", c));
      fstate[c] = 1;
      fbytes[c] = 0;
      flen[c] = int'(word[15:8]);
      if (frame_cmp != 0 && !fcmp_off[c])
        frame_header_match(c, word);
      return;
    end
    if (fstate[c] == 0) begin
      fail($sformatf("data word 0x%016h on channel %0d outside a frame", word, c));
      return;
    end
    if (word[4] && word[7:5] == 3'd0) begin
      if (word[63:8] != '0)
        fail($sformatf("abort word 0x%016h carries data", word));
      frames_aborted++;
      fstate[c] = 0;
      if (frame_cmp != 0 && !fcmp_off[c]) begin
        if (frame_cmp != 2)
          fail($sformatf("frame on channel %0d aborted in a run without backpressure", c));
        while (fpos[c] < fexp[c].size() && !is_header(fexp[c][fpos[c]]))
          fpos[c]++;
      end
      return;
    end
    n = int'(word[7:5]);
    if (n == 0) begin
      fail($sformatf("data word 0x%016h with byte count 0 and last clear", word));
      return;
    end
    for (int i = n; i < 7; i++)
      if (word[8 * i + 8 +: 8] != 8'd0)
        fail($sformatf("data word 0x%016h has unused byte %0d set", word, i));
    fbytes[c] += n;
    if (frame_cmp != 0 && !fcmp_off[c]) begin
      if (fpos[c] >= fexp[c].size() || frame_mem[fexp[c][fpos[c]]][63:0] !== word) begin
        fail($sformatf("data word 0x%016h on channel %0d, expected 0x%016h", word, c,
                       (fpos[c] < fexp[c].size()) ? frame_mem[fexp[c][fpos[c]]][63:0] : 64'h0));
        fcmp_off[c] = 1'b1;
      end
      fpos[c]++;
    end
    if (word[4]) begin
      if (fbytes[c] != flen[c])
        fail($sformatf("frame on channel %0d ended after %0d bytes, PHR length %0d", c, fbytes[c], flen[c]));
      fstate[c] = 0;
      frames_done++;
    end else if (fbytes[c] >= flen[c]) begin
      fail($sformatf("frame on channel %0d reached %0d bytes without a last word", c, fbytes[c]));
    end
  endtask

  task automatic frame_header_match(int c, logic [63:0] word);
    logic [63:0] mask;
    logic [63:0] expected;
    longint stamp_lo;
    longint stamp;
    int k;
    mask = ~(64'hFFFF_FFFF << 24);
    if (fpos[c] < fexp[c].size() && !is_header(fexp[c][fpos[c]])) begin
      fail($sformatf("header on channel %0d where the model continues a frame", c));
      fcmp_off[c] = 1'b1;
      return;
    end
    k = fpos[c];
    if (frame_cmp == 2) begin
      while (k < fexp[c].size() && (!is_header(fexp[c][k]) || (frame_mem[fexp[c][k]][63:0] & mask) !== (word & mask)))
        k++;
      if (k < fexp[c].size()) begin
        for (int i = fpos[c]; i < k; i++)
          if (is_header(fexp[c][i]))
            frames_skipped++;
      end
    end
    if (k >= fexp[c].size()) begin
      fail($sformatf("header 0x%016h on channel %0d matches no expected frame", word, c));
      fcmp_off[c] = 1'b1;
      return;
    end
    expected = frame_mem[fexp[c][k]][63:0];
    if ((expected & mask) !== (word & mask)) begin
      fail($sformatf("header 0x%016h on channel %0d, expected 0x%016h (timestamp field aside)", word, c, expected));
      fcmp_off[c] = 1'b1;
      return;
    end
    stamp_lo = longint'(expected[55:24]) + cyc_offset - 4 + 1;
    stamp = longint'(word[55:24]);
    if (stamp < stamp_lo || stamp > stamp_lo + 255)
      fail($sformatf("header timestamp %0d on channel %0d outside %0d to %0d", stamp, c, stamp_lo, stamp_lo + 255));
    fpos[c] = k + 1;
  endtask

  // frames still open or never seen at the end of a run
  task automatic frames_final(bit all_expected);
    int missing;
    for (int c = 0; c < 8; c++) begin
      if (fstate[c] != 0)
        fail($sformatf("frame on channel %0d still open at the end of the run", c));
      missing = 0;
      for (int i = fpos[c]; i < fexp[c].size(); i++)
        if (is_header(fexp[c][i]))
          missing++;
      if (frame_cmp == 2)
        frames_skipped += missing;
      else if (frame_cmp == 1 && all_expected && !fcmp_off[c] && missing != 0)
        fail($sformatf("%0d expected frames on channel %0d never appeared", missing, c));
    end
    $display("frames: %0d complete, %0d aborted, %0d expected but not seen, %0d words", frames_done, frames_aborted, frames_skipped, frame_words);
  endtask

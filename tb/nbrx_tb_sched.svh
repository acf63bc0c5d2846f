  // timing engine schedule, derived from the bench's own table and register writes
  logic [63:0] sched_tab [256];
  bit          sched_ok [256];
  logic [5:0]  hop_tab [256];
  bit          hop_ok [256];
  logic [47:0] te_start;

  bit          ch_run [8];
  bit          ch_ever [8];
  logic [7:0]  ch_entry [8];
  int          ch_idx [8];
  int          ch_taken [8];
  logic [47:0] ch_next [8];
  real         seg_at [8];
  real         stop_at [8];
  logic [47:0] bq [8][$];
  logic [5:0]  hq [8][$];
  logic [47:0] old_bq [8][$];
  int          hp [8];
  int          hop_lag = 2;
  int          hops_seen;

  // channels catching up after a jump of uwb_time
  localparam int CatchGapMin = 8;
  localparam int CatchGapMax = 26;
  bit          catching [8];
  bit          catch_first [8];
  longint      catch_last [8];
  int          catch_strobes;
  int          catch_gap_worst;

  // channels of the tables run whose session entry is rewritten
  bit          mix [8];
  int          mix_i [8];
  logic [47:0] mix_next [8];
  int          mix_ver [8];
  real         mix_prev_t [8];
  int          mix_slots [8][2];
  int          mix_old [8][$];
  int          mix_new [8][$];
  real         rw_t0 = 1.0e18;
  real         rw_t1 = 1.0e18;

  // epoch bookkeeping
  bit          ep_ready_want = 1'b1;
  bit          ep_prev_pending;
  logic [71:0] ep_hold_data;
  bit          ep_nb_hold;
  real         ep_raise_t;
  real         ready_low_at = -1.0e9;
  int          epochs_taken;
  int          epochs_checked;
  int          ep_chan [$];
  longint      ep_stamp [$];
  real         ep_dec_t [$];
  real         ep_take_t [$];
  int          ep_dec_index [$];
  logic [47:0] ep_epoch [$];
  int          dec_hit [DecSize];
  real         lat_dec [$];
  real         lat_take [$];
  int          lat_val [$];
  bit          lat_cont [$];
  int          lat_worst = -1;
  int          lat_measured;
  bit          stamp_by_decisions;

  function automatic longint sdiff48(logic [47:0] a, logic [47:0] b);
    logic [47:0] d;
    d = a - b;
    return longint'($signed(d));
  endfunction

  function automatic void sched_write(int entry, logic [63:0] value, real t_start, real t_done);
    sched_tab[entry] = value;
    sched_ok[entry] = 1'b1;
  endfunction

  function automatic void hop_write(int entry, logic [31:0] value, real t_start, real t_done);
    hop_tab[entry] = value[5:0];
    hop_ok[entry] = 1'b1;
  endfunction

  function automatic int hop_length(logic [63:0] entry);
    return (entry[39:32] == 8'd0) ? 256 : int'(entry[39:32]);
  endfunction

  task automatic channel_ctrl(int c, logic [31:0] data, real t_start, real t_done);
    logic [47:0] length;
    logic [47:0] now_whole;
    real now_frac;
    old_bq[c] = bq[c];
    bq[c].delete();
    hq[c].delete();
    seg_at[c] = t_start;
    ch_run[c] = 1'b0;
    stop_at[c] = data[8] ? 0.0 : t_done;
    if (!data[8])
      return;
    if (!sched_ok[data[7:0]]) begin
      fail($sformatf("channel %0d started on session entry %0d, which was never written", c, data[7:0]));
      return;
    end
    length = 48'(sched_tab[data[7:0]][23:0]);
    ch_entry[c] = data[7:0];
    ch_idx[c] = 0;
    ch_taken[c] = 0;
    ch_next[c] = te_start;
    bq[c].push_back(te_start - length);
    hq[c].push_back(6'd0);
    hp[c] = 1;
    ch_run[c] = 1'b1;
    ch_ever[c] = 1'b1;
    uwb_at($realtime, now_whole, now_frac);
    if (sdiff48(te_start, now_whole) < 64)
      note($sformatf("channel %0d started with TE_START 0x%012h not ahead of uwb_time 0x%012h", c, te_start, now_whole));
  endtask

  // one slot boundary of channel c
  task automatic sched_step(int c);
    logic [63:0] entry;
    int addr;
    if (!sched_ok[ch_entry[c]]) begin
      fail($sformatf("channel %0d reached session entry %0d, which was never written", c, ch_entry[c]));
      ch_run[c] = 1'b0;
      return;
    end
    entry = sched_tab[ch_entry[c]];
    addr = (int'(entry[31:24]) + ch_idx[c]) % 256;
    if (!hop_ok[addr])
      note($sformatf("channel %0d uses hop entry %0d, which was never written", c, addr));
    bq[c].push_back(ch_next[c]);
    hq[c].push_back(hop_tab[addr]);
    ch_next[c] = ch_next[c] + 48'(entry[23:0]);
    ch_taken[c]++;
    if (entry[55:48] != 8'd0 && ch_taken[c] == int'(entry[55:48])) begin
      ch_entry[c] = entry[47:40];
      ch_idx[c] = 0;
      ch_taken[c] = 0;
    end else begin
      ch_idx[c] = (ch_idx[c] + 1) % hop_length(entry);
    end
  endtask

  task automatic sched_extend(int c, logic [47:0] upto);
    int guard;
    guard = 0;
    while (ch_run[c] && sdiff48(bq[c][bq[c].size() - 1], upto) < 0 && guard < 100000) begin
      sched_step(c);
      guard++;
    end
  endtask

  // slots.hex against the schedule from config.hex
  task automatic check_slots_file();
    int pos [8];
    int c;
    int checked;
    checked = 0;
    for (int k = 0; k < 8; k++)
      pos[k] = 1;
    for (int i = 1; i <= slot_count; i++) begin
      c = int'(slot_mem[i][63:61]);
      if (!ch_run[c]) begin
        fail($sformatf("slots.hex lists channel %0d, which config.hex does not start", c));
        return;
      end
      while (bq[c].size() <= pos[c] && ch_run[c])
        sched_step(c);
      if (bq[c][pos[c]] !== slot_mem[i][47:0] || hq[c][pos[c]] !== slot_mem[i][60:55]) begin
        fail($sformatf("slots.hex line %0d (channel %0d, 0x%012h, hop %0d) differs from the schedule of config.hex (0x%012h, hop %0d)",
                       i + 1, c, slot_mem[i][47:0], slot_mem[i][60:55], bq[c][pos[c]], hq[c][pos[c]]));
        return;
      end
      pos[c]++;
      checked++;
    end
    $display("slots.hex: %0d boundaries agree with config.hex", checked);
  endtask

  // hop strobes, one check per clk_uwb cycle
  always @(negedge clk_uwb) begin
    logic [47:0] now;
    longint late;
    bit quiet;
    if (armed && !scan_hold) begin
      now = uwb0 + 48'(uwb_abs - uwb1_abs);
      quiet = (rst_uwb_n === 1'b0) && ($realtime - uwb_rst_at >= 3.5 * UwbPeriod);
      for (int c = 0; c < 8; c++) begin
        if (rst_uwb_n === 1'b0 || $realtime < uwb_rel_at + 4.0 * UwbPeriod) begin
          if (quiet && hop_strobe[c] !== 1'b0)
            fail($sformatf("hop_strobe[%0d] high during the uwb reset", c));
          continue;
        end
        if (mix[c]) begin
          if (hop_strobe[c] === 1'b1)
            mix_strobe(c, now, hop_chan[6 * c +: 6]);
          else
            mix_missed(c, now);
          continue;
        end
        if (!ch_run[c]) begin
          if (hop_strobe[c] !== 1'b0)
            fail($sformatf("hop_strobe[%0d] while the channel is stopped (uwb_time 0x%012h)", c, now));
          continue;
        end
        sched_extend(c, now + 48'd16);
        while (ch_run[c] && bq[c].size() <= hp[c] + 1)
          sched_step(c);
        if (!ch_run[c])
          continue;
        late = sdiff48(now, bq[c][hp[c]]);
        if (catching[c]) begin
          catch_check(c, late);
          continue;
        end
        if (hop_strobe[c] === 1'b1) begin
          if (hop_lag < 0) begin
            if (late >= 0 && late <= 8) begin
              hop_lag = int'(late);
              $display("hop strobes follow uwb_time = boundary by %0d cycles", hop_lag);
            end
          end
          if (late != hop_lag) begin
            fail($sformatf("hop_strobe[%0d] at uwb_time 0x%012h, expected boundary 0x%012h plus %0d", c, now, bq[c][hp[c]], hop_lag));
          end else if (hop_chan[6 * c +: 6] !== hq[c][hp[c]]) begin
            fail($sformatf("hop_chan[%0d] is %0d at boundary 0x%012h, expected %0d", c, hop_chan[6 * c +: 6], bq[c][hp[c]], hq[c][hp[c]]));
          end
          hops_seen++;
          if (late >= hop_lag)
            hp[c]++;
        end else if (hop_strobe[c] !== 1'b0) begin
          fail($sformatf("hop_strobe[%0d] is unknown", c));
        end else if (late > ((hop_lag < 0) ? 8 : hop_lag)) begin
          fail($sformatf("no hop strobe on channel %0d for boundary 0x%012h", c, bq[c][hp[c]]));
          hp[c]++;
        end
      end
    end
  end

  // after a jump the first passed boundary keeps the usual lag, and each further one follows the refill of the one before
  task automatic catch_check(int c, longint late);
    longint gap;
    gap = uwb_abs - catch_last[c];
    if (hop_strobe[c] === 1'b1) begin
      if (catch_first[c] && gap != hop_lag)
        fail($sformatf("hop_strobe[%0d] %0d cycles after the jump of uwb_time, expected %0d", c, gap, hop_lag));
      else if (!catch_first[c] && (gap < CatchGapMin || gap > CatchGapMax))
        fail($sformatf("hop_strobe[%0d] of the catch-up %0d cycles after the one before, expected %0d to %0d",
                       c, gap, CatchGapMin, CatchGapMax));
      else if (late < hop_lag)
        fail($sformatf("hop_strobe[%0d] for boundary 0x%012h ahead of it", c, bq[c][hp[c]]));
      else if (hop_chan[6 * c +: 6] !== hq[c][hp[c]])
        fail($sformatf("hop_chan[%0d] is %0d at boundary 0x%012h of the catch-up, expected %0d",
                       c, hop_chan[6 * c +: 6], bq[c][hp[c]], hq[c][hp[c]]));
      if (!catch_first[c] && gap > catch_gap_worst)
        catch_gap_worst = int'(gap);
      catch_first[c] = 1'b0;
      catch_last[c] = uwb_abs;
      catch_strobes++;
      hops_seen++;
      hp[c]++;
    end else if (hop_strobe[c] !== 1'b0) begin
      fail($sformatf("hop_strobe[%0d] is unknown", c));
    end else if (gap > (catch_first[c] ? hop_lag : CatchGapMax)) begin
      if (late >= hop_lag) begin
        fail($sformatf("no hop strobe on channel %0d for boundary 0x%012h, passed by the jump", c, bq[c][hp[c]]));
        hp[c]++;
      end
      catching[c] = 1'b0;
    end
  endtask

  // epoch port, sampled between edges
  always @(negedge clk_uwb) begin
    bit valid;
    bit exempt;
    bit nb_hold;
    logic [71:0] data;
    valid = (epoch_valid === 1'b1);
    data = epoch_data;
    exempt = (rst_uwb_n === 1'b0) || ($realtime < uwb_rel_at + 4.0 * UwbPeriod);
    nb_hold = (rst_nb_n === 1'b0) && ($realtime - nb_rst_at >= 3.5 * UwbPeriod);
    if (armed && !scan_hold) begin
      if ((rst_uwb_n === 1'b0) && ($realtime - uwb_rst_at >= 3.5 * UwbPeriod)) begin
        if (epoch_valid !== 1'b0)
          fail("epoch_valid high while a reset holds the event path");
      end else if (nb_hold) begin
        // a word already in epoch_data when the window opens stays until it is taken
        if (!ep_prev_pending && epoch_valid !== 1'b0 && (ep_nb_hold || !valid))
          fail("epoch_valid high while the nb reset holds the event path");
      end
      if (ep_prev_pending && !exempt && (!valid || data !== ep_hold_data))
        fail("epoch word changed or withdrawn before it was taken");
      if (valid && !ep_prev_pending)
        ep_raise_t = uwb_edge_time(uwb_abs);
    end
    epoch_ready = ep_ready_want;
    if (!ep_ready_want)
      ready_low_at = uwb_edge_time(uwb_abs + 1);
    if (armed && !scan_hold && valid && ep_ready_want)
      epoch_take(data, ep_raise_t, uwb_edge_time(uwb_abs + 1));
    ep_prev_pending = armed && !scan_hold && valid && !ep_ready_want;
    ep_hold_data = data;
    ep_nb_hold = nb_hold;
    latency_settle($realtime - 200.0);
  end

  // full timestamp from its low 16 bits
  function automatic bit resolve_stamp(int c, int bin, logic [15:0] low, output longint stamp, output int index);
    longint now;
    longint lo;
    longint best;
    longint window_lo;
    longint candidate;
    index = 0;
    now = tb_now();
    if (!stamp_by_decisions) begin
      stamp = now - ((now - longint'(low)) & 64'hFFFF);
      return stamp >= 0;
    end
    best = -1;
    for (int i = 1; i <= dec_count; i++) begin
      if (int'(dec_mem[i][39:37]) != c || int'(dec_mem[i][36:34]) != bin)
        continue;
      window_lo = longint'(dec_mem[i][63:40]) + cyc_offset - 4 + 1;
      lo = window_lo & 64'hFFFF;
      candidate = window_lo + ((longint'(low) - lo) & 64'hFFFF);
      if (candidate <= window_lo + 255 && candidate <= now && candidate > best) begin
        best = candidate;
        index = i;
      end
    end
    stamp = best;
    return best >= 0;
  endfunction

  task automatic epoch_take(logic [71:0] word, real t_raise, real t_take);
    int c;
    int bin;
    int index;
    longint stamp;
    real t_dec;
    logic [47:0] whole;
    real frac;
    logic [47:0] allowed [3];
    int n_allowed;
    bit ok;
    epochs_taken++;
    c = int'(word[50:48]);
    bin = int'(word[53:51]);
    if (word[55:54] != 2'b00)
      fail($sformatf("epoch word 0x%018h has bits 55:54 set", word));
    // an epoch taken while an nb reset is still on its way carries a stamp of the old count
    if ($realtime - nb_rst_at < ResetMin + 4.0 * nb_period && !stamp_by_decisions &&
        (tb_edge == 0 || nb_edge_time(tb1_abs) > nb_rst_at)) begin
      stamp = tb_prev_edge - 4 - ((tb_prev_edge - 4 - longint'(word[71:56])) & 64'hFFFF);
      index = 0;
      t_dec = nb_edge_time(tb1_prev_abs + stamp + 4);
    end else if (!resolve_stamp(c, bin, word[71:56], stamp, index)) begin
      fail($sformatf("epoch on channel %0d bin %0d with stamp low bits 0x%04h matches no decision of the current timebase",
                     c, bin, word[71:56]));
      return;
    end else begin
      t_dec = nb_edge_time(tb1_abs + stamp + 4);
    end
    ep_chan.push_back(c);
    ep_stamp.push_back(stamp);
    ep_dec_t.push_back(t_dec);
    ep_take_t.push_back(t_take);
    ep_dec_index.push_back(index);
    ep_epoch.push_back(word[47:0]);
    if (index > 0)
      dec_hit[index]++;

    // records caught by a reset
    for (int r = 0; r < rw_at.size(); r++) begin
      if (t_dec < rw_rel[r] + 0.5 && t_dec > rw_at[r] - 2000.0 && t_take > rw_at[r] + 3.0 * UwbPeriod + 0.01) begin
        fail($sformatf("epoch for channel %0d stamp %0d (decision at %0.3f ns) delivered after the reset at %0.3f ns",
                       c, stamp, t_dec, rw_at[r]));
        return;
      end
    end

    if (stop_at[c] > 0.0 && t_dec > stop_at[c]) begin
      fail($sformatf("epoch on channel %0d for a decision at %0.3f ns, after TE_CH_CTRL stopped the channel at %0.3f ns",
                     c, t_dec, stop_at[c]));
      return;
    end

    latency_add(t_dec, t_raise, t_take);

    // slot boundary at or after the decision instant
    if (!ch_ever[c] || (t_dec < seg_at[c] && old_bq[c].size() == 0)) begin
      fail($sformatf("epoch on channel %0d, whose timing engine was not running at the decision", c));
      return;
    end
    if (mix[c]) begin
      note($sformatf("epoch on channel %0d not checked, its session is being rewritten", c));
      return;
    end
    uwb_at(t_dec, whole, frac);
    if (t_dec >= seg_at[c]) begin
      sched_extend(c, whole + 48'd4096);
      epoch_allowed(c, 1'b0, whole, frac, allowed, n_allowed);
    end else begin
      epoch_allowed(c, 1'b1, whole, frac, allowed, n_allowed);
    end
    ok = 1'b0;
    for (int k = 0; k < n_allowed; k++)
      if (allowed[k] == word[47:0])
        ok = 1'b1;
    if (!ok) begin
      fail($sformatf("epoch 0x%012h on channel %0d for stamp %0d (uwb 0x%012h + %0.2f), expected 0x%012h%s",
                     word[47:0], c, stamp, whole, frac, allowed[0], (n_allowed > 1) ? " or a neighbour" : ""));
    end else begin
      epochs_checked++;
    end
  endtask

  // accepted epochs for decision instant T = whole + frac
  function automatic void epoch_allowed(int c, bit old_segment, logic [47:0] whole, real frac,
                                        output logic [47:0] allowed [3], output int n);
    logic [47:0] list [$];
    int k;
    real gap;
    list = old_segment ? old_bq[c] : bq[c];
    n = 0;
    allowed[0] = '0;
    allowed[1] = '0;
    allowed[2] = '0;
    if (list.size() == 0)
      return;
    k = 0;
    while (k < list.size() && real'(sdiff48(list[k], whole)) - frac < 0.0)
      k++;
    if (k == list.size()) begin
      allowed[0] = list[k - 1];
      n = 1;
      return;
    end
    allowed[0] = list[k];
    n = 1;
    if (k == 0)
      return;
    gap = real'(sdiff48(list[k], whole)) - frac;
    if (gap <= Near && k + 1 < list.size()) begin
      allowed[n] = list[k + 1];
      n++;
    end
    gap = frac - real'(sdiff48(list[k - 1], whole));
    if (gap <= Near) begin
      allowed[n] = list[k - 1];
      n++;
    end
  endfunction

  // latency of epochs that met no other record and no stall
  task automatic latency_add(real t_dec, real t_raise, real t_take);
    int lat;
    bit contended;
    lat = int'($ceil((t_raise - t_dec) / UwbPeriod - 1.0e-6));
    contended = (ready_low_at >= t_dec);
    for (int i = 0; i < lat_dec.size(); i++) begin
      if (lat_dec[i] < t_take && t_dec < lat_take[i]) begin
        lat_cont[i] = 1'b1;
        contended = 1'b1;
      end
    end
    lat_dec.push_back(t_dec);
    lat_take.push_back(t_take);
    lat_val.push_back(lat);
    lat_cont.push_back(contended);
  endtask

  function automatic void latency_settle(real older_than);
    while (lat_dec.size() > 0 && lat_take[0] < older_than) begin
      if (!lat_cont[0]) begin
        lat_measured++;
        if (lat_val[0] > lat_worst)
          lat_worst = lat_val[0];
        if (lat_val[0] > LatencyMax || lat_val[0] < 1)
          $display("BENCH FAIL %0.3f ns: uncontended epoch latency %0d clk_uwb cycles (decision at %0.3f ns)",
                   $realtime, lat_val[0], lat_dec[0]);
        if (lat_val[0] > LatencyMax || lat_val[0] < 1)
          errors++;
      end
      void'(lat_dec.pop_front());
      void'(lat_take.pop_front());
      void'(lat_val.pop_front());
      void'(lat_cont.pop_front());
    end
  endfunction

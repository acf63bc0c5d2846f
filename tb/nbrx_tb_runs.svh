  // resets
  task automatic go_safe(real length);
    while (!(safe_time($realtime) && safe_time($realtime + length)))
      #0.037;
  endtask

  task automatic reset_pulse(bit nb, bit uwb, bit p, real length);
    real at;
    at = $realtime;
    if (nb) begin
      rst_nb_n = 1'b0;
      nb_rst_at = at;
    end
    if (uwb) begin
      rst_uwb_n = 1'b0;
      uwb_rst_at = at;
      for (int c = 0; c < 8; c++)
        ch_run[c] = 1'b0;
    end
    if (p) begin
      presetn = 1'b0;
      p_rst_at = at;
    end
    if (nb || uwb) begin
      rw_at.push_back(at);
      rw_rel.push_back(at + length);
    end
    #(length);
    if (nb) begin
      rst_nb_n = 1'b1;
      nb_rel_at = $realtime;
      rx_enable = 8'hFF;
      for (int i = 4; i < 64; i++)
        reg_written[i] = 1'b0;
    end
    if (uwb) begin
      rst_uwb_n = 1'b1;
      uwb_rel_at = $realtime;
      te_start = '0;
      for (int i = 64; i < 256; i++)
        reg_written[i] = 1'b0;
    end
    if (p) begin
      presetn = 1'b1;
      p_rel_at = $realtime;
    end
  endtask

  // apb access whose first access cycle is the fourth pclk edge after time t
  task automatic timed_access(real t, logic [11:0] addr, bit expect_err, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    bit err;
    int cycles;
    apb_at_edge = pclk_edge_after(t) + 1;
    apb_xfer(addr, 1'b0, '0, data, err, cycles);
    if (expect_err && (!err || cycles != 1))
      fail($sformatf("%s: read of 0x%03h gave pslverr %0d after %0d access cycles, expected pslverr in the first", what, addr, err, cycles));
    if (!expect_err && err)
      fail($sformatf("%s: read of 0x%03h gave pslverr", what, addr));
    if (!expect_err && (data & mask) !== (value & mask))
      fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  // one reset at minimum length with its port checks; variant 1 reads STATUS in place of a domain register
  task automatic reset_checked(bit nb, bit uwb, bit p, int variant);
    real at;
    logic [11:0] addr;
    logic [31:0] mask;
    logic [31:0] value;
    bit pulse_done;
    go_safe(ResetMin);
    at = $realtime;
    if (p) begin
      addr = RegId;
    end else if (variant == 1) begin
      addr = RegStatus;
    end else begin
      addr = nb ? RegThresh : RegTeStatus;
    end
    // join_none and a polled flag in place of join, which Verilator 5.046 miscompiles once coverage splits the task
    pulse_done = 1'b0;
    fork
      begin
        reset_pulse(nb, uwb, p, ResetMin);
        pulse_done = 1'b1;
      end
    join_none
    if (p)
      ;
    else if (addr == RegStatus)
      timed_access(at, RegStatus, 1'b0, {30'h0, uwb, nb}, {30'h0, uwb, nb}, "STATUS during reset");
    else
      timed_access(at, addr, 1'b1, '0, '0, "access during reset");
    while (!pulse_done)
      @(negedge pclk);
    if (p) begin
      addr = RegId;
      mask = '1;
      value = IdValue;
    end else if (nb) begin
      addr = RegThresh;
      mask = 32'h1FFF;
      value = 32'h400;
    end else begin
      addr = RegStartLo;
      mask = '1;
      value = 32'h0;
    end
    timed_access(at + ResetMin, addr, 1'b0, mask, value, "first access after release");
    apb_expect(RegStatus, 32'h3, 32'h0);
  endtask

  // presetn alone, with a read set up in each of the first three pclk cycles after the release
  task automatic presetn_first_access();
    logic [11:0] addr [3];
    logic [31:0] mask [3];
    logic [31:0] value [3];
    logic [31:0] data;
    bit err;
    int cycles;
    int entry;
    int index;
    real at;
    bit pulse_done;
    entry = -1;
    for (int i = 0; i < 256 && entry < 0; i++)
      if (hop_ok[i])
        entry = i;
    if (entry < 0) begin
      fail("reset_all: no hop entry written");
      return;
    end
    index = int'(RegThresh[11:2]);
    addr = '{RegOccMask, RegThresh, RegHop + 12'(4 * entry)};
    mask = '{32'hFF, 32'h1FFF, '1};
    value = '{32'h0, reg_written[index] ? reg_shadow[index] : 32'h400, {26'h0, hop_tab[entry]}};

    for (int target = 0; target < 3; target++) begin
      for (int cycle = 1; cycle <= 3; cycle++) begin
        go_safe(ResetMin);
        at = $realtime;
        pulse_done = 1'b0;
        fork
          begin
            reset_pulse(1'b0, 1'b0, 1'b1, ResetMin);
            pulse_done = 1'b1;
          end
        join_none
        apb_at_edge = pclk_edge_after(at + ResetMin) + cycle - 1;
        apb_xfer(addr[target], 1'b0, '0, data, err, cycles);
        while (!pulse_done)
          @(negedge pclk);
        if (cycles > 400)
          continue;
        if (err)
          fail($sformatf("reset_all: read of 0x%03h set up in pclk cycle %0d after presetn gave pslverr",
                         addr[target], cycle));
        if ((data & mask[target]) !== (value[target] & mask[target]))
          fail($sformatf("reset_all: read of 0x%03h set up in pclk cycle %0d after presetn gave 0x%08h, expected 0x%08h",
                         addr[target], cycle, data, value[target]));
        // p_rst falls after the second edge, so only a setup in cycle 1 waits
        if (target == 0 && cycles != ((cycle == 1) ? 2 : 1))
          fail($sformatf("reset_all: read of OCC_MASK set up in pclk cycle %0d after presetn took %0d access cycles",
                         cycle, cycles));
      end
    end
    $display("reset_all: reads of OCC_MASK, PDET_THRESH and HOP[%0d] set up in each of the first three pclk cycles after presetn",
             entry);
  endtask

  // power-up reset, plain or with random release phases
  real rel_nb;
  real rel_uwb;
  real rel_p;

  task automatic plan_release(bit random_phase);
    real t;
    if (random_phase) begin
      t = ResetMin + real'($urandom_range(999)) / 1000.0;
      while (!safe_time(t))
        t += 0.037;
      rel_nb = t;
      t = rel_nb + real'($urandom_range(4999)) / 1000.0;
      while (!safe_time(t))
        t += 0.037;
      rel_uwb = t;
      t = rel_nb + real'($urandom_range(4999)) / 1000.0;
      while (!safe_time(t))
        t += 0.037;
      rel_p = t;
    end else begin
      t = 51.0;
      while (!safe_time(t))
        t += 0.037;
      rel_nb = t;
      rel_uwb = t;
      rel_p = t;
    end
    uwb1_abs = uwb_edge_after(rel_uwb);
  endtask

  task automatic power_up();
    #(rel_nb - $realtime);
    rst_nb_n = 1'b1;
    nb_rel_at = $realtime;
    if (rel_uwb <= rel_p) begin
      #(rel_uwb - $realtime);
      rst_uwb_n = 1'b1;
      uwb_rel_at = $realtime;
    end
    #(rel_p - $realtime);
    presetn = 1'b1;
    p_rel_at = $realtime;
    if (rel_uwb > rel_p) begin
      #(rel_uwb - $realtime);
      rst_uwb_n = 1'b1;
      uwb_rel_at = $realtime;
    end
    $display("resets released at %0.3f (nb), %0.3f (uwb), %0.3f (apb) ns", rel_nb, rel_uwb, rel_p);
    #20.0;
    armed = 1'b1;
  endtask

  // common start of every run
  task automatic start_run(bit random_phase);
    plan_release(random_phase);
    clocks_on = 1'b1;
    power_up();
    apb_smoke();
    apb_expect(RegStatus, 32'h3, 32'h0);
    apply_config(3, 1'b0, '0);
    $display("configuration written by cycle %0d, first strobe in cycle %0d", tb_edge, first_dfe_cycle());
    stamp_by_decisions = have_dec;
    if (have_slots && test != "reset_uwb" && test != "reset_all")
      check_slots_file();
    frames_index();
  endtask

  // a delay to the falling edge after the target edge, resumed per cycle only while rst_nb_n holds the count
  task automatic wait_cycle(longint cycle);
    longint target;
    real gap;
    target = cycle + cyc_offset;
    while (tb_edge < target) begin
      gap = nb_edge_time(tb1_abs + target - 1) + 0.5 * nb_period - $realtime;
      if (tb_edge >= 1 && rst_nb_n === 1'b1 && gap > 0.0)
        #(gap);
      else
        @(negedge clk_nb);
    end
  endtask

  task automatic wait_frames_idle(real limit);
    real deadline;
    bit open;
    deadline = $realtime + limit;
    do begin
      #100.0;
      open = 1'b0;
      for (int c = 0; c < 8; c++)
        if (fstate[c] != 0)
          open = 1'b1;
    end while (open && $realtime < deadline);
  endtask

  // stimulus to its end, then drain
  task automatic run_traffic();
    if (dfe_count == 0)
      return;
    dfe_start(0);
    wait_cycle(last_dfe_cycle() + 3000);
    wait_frames_idle(20000.0);
    #500.0;
  endtask

  task automatic epochs_final(bit need);
    latency_settle(1.0e18);
    $display("epochs: %0d taken, %0d checked against the schedule, %0d hop strobes", epochs_taken, epochs_checked, hops_seen);
    if (lat_measured > 0)
      $display("latency: %0d uncontended epochs, worst %0d clk_uwb cycles", lat_measured, lat_worst);
    if (need && epochs_checked == 0)
      fail("no epoch was checked in this run");
  endtask

  // every expected decision on a running channel is delivered once or counted as dropped
  task automatic decisions_final();
    int c;
    int expected;
    int delivered;
    logic [31:0] event_drops;
    logic [31:0] epoch_drops;
    if (!have_dec)
      return;
    expected = 0;
    delivered = 0;
    for (int i = 1; i <= dec_count; i++) begin
      c = int'(dec_mem[i][39:37]);
      if (!ch_ever[c])
        continue;
      if (stop_at[c] > 0.0 && nb_edge_time(tb1_abs + longint'(dec_mem[i][63:40]) + cyc_offset) + 300.0 > seg_at[c])
        continue;
      expected++;
      if (dec_hit[i] > 1)
        fail($sformatf("decision %0d of decisions.hex delivered %0d times", i, dec_hit[i]));
      if (dec_hit[i] > 0)
        delivered++;
    end
    apb_read(RegEventDrops, event_drops);
    apb_read(RegEpochDrops, epoch_drops);
    $display("decisions: %0d expected on running channels, %0d delivered, EVENT_DROPS %0d, EPOCH_DROPS %0d",
             expected, delivered, event_drops, epoch_drops);
    if (delivered + int'(event_drops) + int'(epoch_drops) != expected)
      fail("delivered epochs and drop counters do not add up to the expected decisions");
    last_decisions();
  endtask

  // LAST_METRIC and LAST_STAMP of each channel hold its last decision in decisions.hex
  task automatic last_decisions();
    int last;
    logic [31:0] metric;
    logic [31:0] stamp;
    longint stamp_lo;
    for (int c = 0; c < 8; c++) begin
      last = 0;
      for (int i = 1; i <= dec_count; i++)
        if (int'(dec_mem[i][39:37]) == c)
          last = i;
      apb_read(RegLastMetric + 12'(4 * c), metric);
      if (last == 0) begin
        if (metric[16])
          fail($sformatf("LAST_METRIC%0d is 0x%08h on a channel without a decision", c, metric));
        continue;
      end
      if (metric[16:0] !== {1'b1, dec_mem[last][36:34], dec_mem[last][33:21]})
        fail($sformatf("LAST_METRIC%0d is 0x%05h, expected 0x%05h from decisions.hex", c, metric[16:0],
                       {1'b1, dec_mem[last][36:34], dec_mem[last][33:21]}));
      apb_read(RegLastStamp + 12'(4 * c), stamp);
      stamp_lo = longint'(dec_mem[last][63:40]) + cyc_offset - 4 + 1;
      if (longint'(stamp) < stamp_lo || longint'(stamp) > stamp_lo + 255)
        fail($sformatf("LAST_STAMP%0d is %0d, outside %0d to %0d", c, stamp, stamp_lo, stamp_lo + 255));
    end
  endtask

  function automatic int samples_expected();
    int total;
    total = 0;
    for (int c = 0; c < 8; c++)
      if (rx_enable[c])
        total += dfe_sent[c] / 4;
    return total;
  endfunction

  task automatic check_updates(output logic [31:0] updates, output logic [31:0] busy, output logic [31:0] drops);
    apb_read(RegCorrUpdates, updates);
    apb_read(RegCorrBusy, busy);
    apb_read(RegCorrDrops, drops);
    if (int'(updates) != 8 * (samples_expected() - int'(drops)))
      fail($sformatf("CORR_UPDATES %0d, expected 8 per accepted sample: %0d", updates, 8 * (samples_expected() - int'(drops))));
    if (busy == 0)
      fail("CORR_BUSY is 0 after traffic");
  endtask

  // TE_CH_CTRL with the enable clear, written right after a hop strobe so that no boundary meets the write
  task automatic stop_channel(int c);
    logic [7:0] running;
    wait_strobe(c);
    apb_write(RegChCtrl + 12'(4 * c), 32'(c));
    running = '0;
    for (int k = 0; k < 8; k++)
      running[k] = ch_run[k];
    apb_expect(RegTeStatus, 32'hFF, {24'h0, running});
    $display("channel %0d stopped at %0.1f ns, TE_STATUS 0x%02h", c, $realtime, running);
  endtask

  // runs
  task automatic run_workload();
    logic [31:0] updates;
    logic [31:0] busy;
    logic [31:0] drops;
    frame_cmp = 1;

    // channel 5 decides again at about 108 us, and that decision must give no epoch
    fork
      begin
        wait_cycle(first_dfe_cycle() + 40000);
        stop_channel(5);
      end
    join_none
    run_traffic();
    frames_final(1'b1);
    epochs_final(1'b1);
    decisions_final();
    check_updates(updates, busy, drops);
    $display("FIGURE corr_update_mps %0d", (busy == 0) ? 0 : (longint'(updates) * 1000) / longint'(busy));
    $display("FIGURE corr_dropped %0d", drops);
    $display("FIGURE epoch_latency_cycles %0d", (lat_worst < 0) ? 0 : lat_worst);
    if (lat_measured == 0)
      fail("no uncontended epoch to measure the latency");
  endtask

  task automatic run_lag0();
    int words [$];
    int key;
    int list [$];
    int pos;
    int count_last;
    int count;
    int step;
    int checked;
    int m_now;
    longint span;
    longint phase_end;
    logic [31:0] data;
    bit found;
    for (int i = 1; i <= lag_count; i++) begin
      key = int'(lag_mem[i][39:34]);
      found = 1'b0;
      foreach (words[w])
        if (words[w] == key)
          found = 1'b1;
      if (!found && words.size() < 8)
        words.push_back(key);
    end
    dfe_start(0);
    span = (last_dfe_cycle() - first_dfe_cycle()) / words.size();
    foreach (words[w]) begin
      list.delete();
      for (int i = 1; i <= lag_count; i++)
        if (int'(lag_mem[i][39:34]) == words[w])
          list.push_back(i);
      wait_cycle(first_dfe_cycle() + w * span);
      phase_end = first_dfe_cycle() + (w + 1) * span - 200;
      apb_write(RegLag0Sel, {26'h0, 3'(words[w] % 8), 3'(words[w] / 8)});
      apb_expect(RegLag0Sel, 32'h3F, {26'h0, 3'(words[w] % 8), 3'(words[w] / 8)});
      count_last = 0;
      pos = -1;
      checked = 0;
      while (tb_edge < phase_end + cyc_offset) begin
        apb_read(RegLag0Data, data);
        count = int'(data[31:24]);
        if (count == count_last)
          continue;
        step = (count - count_last) & 255;
        count_last = count;
        if (step != 1)
          fail($sformatf("LAG0_DATA count jumped by %0d, updates were missed", step));
        if (pos < 0) begin
          m_now = dfe_sent[words[w] / 8] / 4 - 1;
          foreach (list[k])
            if (pos < 0 && ((m_now - int'(lag_mem[list[k]][33:24])) & 1023) <= 3 && lag_mem[list[k]][23:0] == data[23:0])
              pos = k;
          if (pos < 0) begin
            fail($sformatf("first lag-0 value 0x%06h of channel %0d bin %0d matches none of samples %0d to %0d",
                           data[23:0], words[w] / 8, words[w] % 8, m_now - 3, m_now));
            break;
          end
        end else begin
          pos += step;
          if (pos >= list.size()) begin
            fail($sformatf("more lag-0 updates of channel %0d bin %0d than in lag0.hex", words[w] / 8, words[w] % 8));
            break;
          end
          if (lag_mem[list[pos]][23:0] !== data[23:0])
            fail($sformatf("lag-0 of channel %0d bin %0d sample %0d is 0x%06h, expected 0x%06h",
                           words[w] / 8, words[w] % 8, lag_mem[list[pos]][33:24], data[23:0], lag_mem[list[pos]][23:0]));
        end
        checked++;
      end
      $display("lag0: channel %0d bin %0d, %0d values compared", words[w] / 8, words[w] % 8, checked);
      if (checked < 8)
        fail($sformatf("only %0d lag-0 values compared for channel %0d bin %0d", checked, words[w] / 8, words[w] % 8));
    end
    wait_cycle(last_dfe_cycle() + 1000);
    run_drift();
  endtask

  task automatic run_frames();
    logic [31:0] drops;
    logic [31:0] aborts;
    logic [31:0] total;
    longint hold_at;
    real changed_at;
    frame_cmp = 2;
    dfe_start(0);
    hold_at = first_dfe_cycle();
    wait_cycle(hold_at);
    fr_ready_want = 1'b0;

    // hold until both counters moved and then stayed still for two polls
    total = 0;
    changed_at = $realtime;
    do begin
      #2000.0;
      apb_read(RegFrameDrops, drops);
      apb_read(RegFrameAborts, aborts);
      if (drops + aborts != total) begin
        total = drops + aborts;
        changed_at = $realtime;
      end
    end while ((drops == 0 || aborts == 0 || $realtime - changed_at < 3500.0) && tb_edge < last_dfe_cycle() - 2000);
    $display("frame_ready held low from cycle %0d to %0d", hold_at, tb_edge);
    fr_ready_want = 1'b1;
    wait_cycle(last_dfe_cycle() + 3000);
    wait_frames_idle(20000.0);
    #500.0;
    frames_final(1'b1);
    apb_read(RegFrameDrops, drops);
    apb_read(RegFrameAborts, aborts);
    $display("FRAME_DROPS %0d, FRAME_ABORTS %0d", drops, aborts);
    if (int'(drops) != frames_skipped)
      fail($sformatf("FRAME_DROPS %0d, but %0d expected frames were not seen", drops, frames_skipped));
    if (int'(aborts) != frames_aborted)
      fail($sformatf("FRAME_ABORTS %0d, but %0d abort words were seen", aborts, frames_aborted));
    if (drops == 0 || aborts == 0)
      fail("backpressure produced no dropped or no aborted frame");
    apb_write(RegCountClear, 32'h08);
    apb_expect(RegFrameDrops, '1, 32'h0);
    apb_expect(RegFrameAborts, '1, aborts);
    apb_write(RegCountClear, 32'h10);
    apb_expect(RegFrameAborts, '1, 32'h0);
    epochs_final(1'b0);
    uwb_pause();
  endtask

  // clk_uwb stopped while the first decisions of a replay wait on the nb side
  bit          pause_watch;
  logic [71:0] pause_word [$];
  real         pause_take_t [$];
  logic [47:0] pause_take_u [$];

  always @(negedge clk_uwb) begin
    if (pause_watch && epoch_valid === 1'b1 && epoch_ready === 1'b1) begin
      pause_word.push_back(epoch_data);
      pause_take_t.push_back($realtime + 0.5 * UwbPeriod);
      pause_take_u.push_back(uwb0 + 48'(uwb_abs + 1 - uwb1_abs));
    end
  end

  function automatic int dec_chan(int index);
    return int'(dec_mem[index][39:37]);
  endfunction

  function automatic longint dec_cycle(int index);
    return longint'(dec_mem[index][63:40]);
  endfunction

  // epoch of a record converted after the pause: previous if T is at or before it, else next
  task automatic pause_epoch(int c, logic [47:0] epoch, real t_dec, real t_take, logic [47:0] u_take);
    logic [47:0] list [$];
    real t_conv;
    int early;
    int late;
    bit ok;
    sched_extend(c, u_take + 48'd4096);
    list = bq[c];
    t_conv = real'(sdiff48(u_take, list[0])) - (t_take - t_dec) / UwbPeriod;
    early = -1;
    late = -1;
    for (int k = 0; k < list.size(); k++) begin
      if (sdiff48(list[k], u_take - 48'd14) <= 0)
        early = k;
      if (sdiff48(list[k], u_take - 48'd6) <= 0)
        late = k;
    end
    if (early < 0 || late + 1 >= list.size()) begin
      fail($sformatf("pause: no slot boundary of channel %0d around uwb_time 0x%012h", c, u_take));
      return;
    end

    // the channel's previous boundary at conversion, which a boundary near the take leaves open
    ok = 1'b0;
    for (int k = early; k <= late; k++) begin
      if (t_conv <= real'(sdiff48(list[k], list[0])) + Near && epoch == list[k])
        ok = 1'b1;
      if (t_conv >= real'(sdiff48(list[k], list[0])) - Near && epoch == list[k + 1])
        ok = 1'b1;
    end
    if (!ok)
      fail($sformatf("pause: epoch 0x%012h on channel %0d for converted time 0x%012h, previous boundary 0x%012h, next 0x%012h",
                     epoch, c, list[0] + 48'($rtoi(t_conv)), list[early], list[early + 1]));
  endtask

  task automatic uwb_pause();
    longint offset;
    int last;
    bit used [8];
    logic [31:0] stamp [8];
    logic [31:0] drops;
    longint stamp_lo;
    int order [$];
    int c;
    int i;
    real t_stop;
    if (dec_count < 2) begin
      fail("pause: the case has fewer than two decisions");
      return;
    end

    // decisions on distinct channels within 8 us of the first, all made with clk_uwb stopped
    last = 1;
    used[dec_chan(1)] = 1'b1;
    order.push_back(1);
    for (int k = 2; k <= dec_count; k++) begin
      if (dec_cycle(k) - dec_cycle(1) > 8000 || used[dec_chan(k)])
        break;
      used[dec_chan(k)] = 1'b1;
      last = k;
    end
    if (last == 1) begin
      fail("pause: no second decision follows the first closely enough");
      return;
    end

    // the first record takes the hold register, the others wait and leave lowest channel first
    for (int n = 0; n < 8; n++)
      for (int k = 2; k <= last; k++)
        if (dec_chan(k) == n)
          order.push_back(k);

    // replay from an nb reset, with the checks of the port monitors suspended while uwb time stands still
    armed = 1'b0;
    offset = -256 * ((first_dfe_cycle() - 1024) / 256);
    reset_checked(1'b1, 1'b0, 1'b0, 0);
    apply_config(1, 1'b0, '0);
    dfe_start(offset);
    wait_cycle(dec_cycle(1) - 1000);
    @(negedge clk_uwb);
    uwb_stopped = 1'b1;
    t_stop = $realtime;
    wait_cycle(dec_cycle(last) + 1500);
    for (int k = 1; k <= last; k++) begin
      c = dec_chan(k);
      apb_read(RegLastStamp + 12'(4 * c), stamp[c]);
      stamp_lo = dec_cycle(k) + offset - 4 + 1;
      if (longint'(stamp[c]) < stamp_lo || longint'(stamp[c]) > stamp_lo + 255)
        fail($sformatf("pause: LAST_STAMP%0d is %0d, outside %0d to %0d", c, stamp[c], stamp_lo, stamp_lo + 255));
    end
    apb_read(RegEventDrops, drops);
    if (drops != 0)
      fail($sformatf("pause: EVENT_DROPS is %0d, but no channel decided twice", drops));
    pause_watch = 1'b1;
    uwb_stopped = 1'b0;
    $display("pause: clk_uwb stopped from %0.1f to %0.1f ns over %0d decisions", t_stop, $realtime, last);
    #300.0;
    pause_watch = 1'b0;
    dfe_on = 1'b0;

    if (pause_word.size() != last) begin
      fail($sformatf("pause: %0d epochs after the pause, expected %0d", pause_word.size(), last));
      return;
    end
    foreach (pause_word[k]) begin
      i = order[k];
      c = dec_chan(i);
      if (pause_word[k][50:48] != 3'(c) || pause_word[k][53:51] != dec_mem[i][36:34] || pause_word[k][71:56] != stamp[c][15:0]) begin
        fail($sformatf("pause: epoch %0d is channel %0d bin %0d stamp 0x%04h, expected channel %0d bin %0d stamp 0x%04h",
                       k, pause_word[k][50:48], pause_word[k][53:51], pause_word[k][71:56], c, dec_mem[i][36:34], stamp[c][15:0]));
        continue;
      end
      pause_epoch(c, pause_word[k][47:0], nb_edge_time(tb1_abs + longint'(stamp[c]) + 4), pause_take_t[k], pause_take_u[k]);
    end
  endtask

  task automatic run_plain(bit need_epochs, bit need_frames);
    frame_cmp = have_frames ? 1 : 0;
    run_traffic();
    frames_final(1'b1);
    epochs_final(need_epochs);
    decisions_final();
    if (need_frames && frame_count > 0 && frames_done == 0)
      fail("no frame was received");
  endtask

  task automatic run_rate();
    logic [31:0] updates;
    logic [31:0] busy;
    logic [31:0] drops;
    longint rate;
    frame_cmp = have_frames ? 1 : 0;
    run_traffic();
    frames_final(1'b1);
    check_updates(updates, busy, drops);
    rate = (busy == 0) ? 0 : (longint'(updates) * 1000) / longint'(busy);
    $display("rate: %0d updates in %0d busy cycles, %0d per us, %0d dropped", updates, busy, rate, drops);
    if (drops != 0)
      fail($sformatf("CORR_DROPS is %0d at the rated load", drops));
    if (rate < 500)
      fail($sformatf("update rate %0d per us while busy, below 500", rate));

    // COUNT_CLEAR clears only the counters of its set bits
    apb_write(RegCountClear, 32'h1);
    apb_expect(RegCorrUpdates, '1, 32'h0);
    apb_expect(RegCorrBusy, '1, busy);
    apb_write(RegCountClear, 32'h2);
    apb_expect(RegCorrBusy, '1, 32'h0);
    apb_write(RegCountClear, 32'h3C);
    for (int k = 0; k < 6; k++)
      apb_expect(RegCorrUpdates + 12'(4 * k), '1, 32'h0);
    run_phases();
  endtask

  task automatic run_scan_idle();
    scan_drop_at = nb_edge_time(tb1_abs + (first_dfe_cycle() + last_dfe_cycle()) / 2);
    run_plain(have_slots, 1'b1);
    if (scan_clk !== 1'b0)
      fail("scan_clk was not lowered during the run");
    shift_episode();
  endtask

  // in shift every register runs on scan_clk, so uwb outputs move only at its rising edges
  localparam int ShiftCycles = 400;

  bit         shift_watch;
  int         shift_rises;
  int         shift_moves;
  logic [7:0] shift_hop_prev;

  always @(hop_strobe or hop_chan or epoch_valid) begin
    if (shift_watch) begin
      shift_moves++;
      if ($realtime - scan_rise_at > 0.5)
        fail($sformatf("uwb output moved %0.3f ns after the last rising edge of scan_clk in shift", $realtime - scan_rise_at));
      if ((hop_strobe & ~shift_hop_prev) != 8'h0)
        shift_rises++;
    end
    shift_hop_prev = hop_strobe;
  end

  task automatic shift_episode();
    logic [47:0] whole;
    real frac;
    int hops_before;
    real shift_at;

    // capture state first, then shift from the rising edge after the scan gate opens
    scan_hold = 1'b1;
    test_mode = 1'b1;
    #200.0;
    scan_run = 1'b1;
    @(posedge scan_clk);
    #4.0;
    scan_en = 1'b1;
    scan_in = 16'($urandom);
    @(negedge scan_clk);
    shift_hop_prev = hop_strobe;
    shift_watch = 1'b1;
    shift_at = $realtime;
    repeat (ShiftCycles) begin
      @(posedge scan_clk);
      #4.0;
      scan_in = 16'($urandom);
    end
    scan_en = 1'b0;
    @(negedge scan_clk);
    shift_watch = 1'b0;
    scan_run = 1'b0;
    #200.0;
    $display("shift: %0d scan_clk cycles from %0.1f ns, %0d hop strobes, %0d output changes", ShiftCycles, shift_at, shift_rises, shift_moves);
    if (shift_rises == 0)
      fail("no hop strobe in shift, so the uwb domain never ran on scan_clk");

    // back to functional mode, where only a reset defines the state
    test_mode = 1'b0;
    scan_in = '0;
    #50.0;
    reset_checked(1'b1, 1'b1, 1'b1, 0);
    scan_hold = 1'b0;
    check_reset_values(1'b1, 1'b1);
    apb_expect(RegOccMask, 32'hFF, 32'h0);
    uwb_at($realtime + 4000.0, whole, frac);
    apply_config(3, 1'b1, whole);
    check_config_regs();
    hops_before = hops_seen;
    #4000.0;
    if (hops_seen == hops_before)
      fail("no hop strobe after the shift episode and the full reset");
  endtask

  // epoch_ready low for more than 1 ms
  real stall_from;
  real stall_to;

  task automatic run_epoch_stall();
    logic [31:0] epoch_drops;
    logic [31:0] event_drops;
    int held;
    int last_chan;
    int stall_decs [8][$];
    int seen_gap;
    real t_dec;
    frame_cmp = have_frames ? 1 : 0;
    stamp_by_decisions = 1'b1;
    dfe_start(0);
    wait_cycle(first_dfe_cycle());
    stall_from = $realtime;
    ep_ready_want = 1'b0;
    #1020000.0;
    ep_ready_want = 1'b1;
    stall_to = $realtime;
    $display("epoch_ready held low from %0.1f to %0.1f ns", stall_from, stall_to);
    wait_cycle(last_dfe_cycle() + 3000);
    wait_frames_idle(20000.0);
    #500.0;
    frames_final(1'b1);
    epochs_final(1'b1);
    decisions_final();
    apb_read(RegEpochDrops, epoch_drops);
    if (epoch_drops == 0)
      fail("EPOCH_DROPS is 0 after the stall");
    apb_write(RegEpochClear, 32'hFFFF_FFFE);
    apb_expect(RegEpochDrops, '1, epoch_drops);
    apb_write(RegEpochClear, 32'h1);
    apb_expect(RegEpochDrops, '1, 32'h0);

    // the held epochs leave lowest channel first after the oldest one
    held = 0;
    last_chan = -1;
    for (int i = 0; i < ep_take_t.size(); i++) begin
      if (ep_take_t[i] < stall_to || ep_take_t[i] > stall_to + 12.0 * UwbPeriod || ep_dec_t[i] > stall_to)
        continue;
      held++;
      if (held > 2 && ep_chan[i] <= last_chan)
        fail($sformatf("held epoch of channel %0d left after channel %0d", ep_chan[i], last_chan));
      last_chan = ep_chan[i];
    end
    $display("stall: %0d held epochs delivered when epoch_ready rose", held);
    if (held > 9)
      fail("more epochs held through the stall than one per channel and the output register");

    // per channel, the delivered stall decisions are the earliest ones
    for (int i = 1; i <= dec_count; i++) begin
      t_dec = nb_edge_time(tb1_abs + longint'(dec_mem[i][63:40]) + 128);
      if (t_dec > stall_from + 3000.0 && t_dec < stall_to - 3000.0)
        stall_decs[int'(dec_mem[i][39:37])].push_back(i);
    end
    for (int c = 0; c < 8; c++) begin
      seen_gap = 0;
      foreach (stall_decs[c][k]) begin
        if (dec_hit[stall_decs[c][k]] == 0)
          seen_gap = 1;
        else if (seen_gap)
          fail($sformatf("channel %0d delivered a later stall decision after dropping an earlier one", c));
      end
    end
  endtask

  // reset_nb: the stimulus is replayed from the start after every nb reset, so the decision repeats exactly
  longint replay_offset;

  task automatic nb_restart(int variant);
    reset_checked(1'b1, 1'b0, 1'b0, variant);
    apply_config(1, 1'b0, '0);
    dfe_start(replay_offset);
  endtask

  task automatic run_reset_nb();
    int c1;
    longint s1;
    longint s1_replay;
    int lat_cal;
    real t_dec;
    real t_reset;
    int taken_before;
    logic [31:0] metric1;
    logic [31:0] data;
    int iterations;
    int hit_count [int];
    int cycles_hit;
    bit got;
    bit restart_done;
    logic [47:0] whole;
    real frac;
    logic [7:0] entry;
    logic [47:0] length;
    logic [47:0] first_bound;
    logic [47:0] start_at;
    frame_cmp = have_frames ? 1 : 0;
    frames_replay = 1'b1;
    stamp_by_decisions = 1'b0;
    dfe_start(0);

    // first decision of the stimulus, observed through its epoch
    while (epochs_taken == 0 && tb_edge < last_dfe_cycle() + 3000)
      @(posedge clk_uwb);
    if (epochs_taken == 0 || ep_stamp.size() == 0) begin
      fail("reset_nb: the stimulus gives no epoch to aim the resets at");
      return;
    end
    c1 = ep_chan[0];
    s1 = ep_stamp[0];
    lat_cal = int'($ceil((ep_take_t[0] - ep_dec_t[0]) / UwbPeriod - 1.0e-6));
    apb_read(RegLastStamp + 12'(4 * c1), data);
    if (longint'(data) != s1)
      fail($sformatf("LAST_STAMP%0d is %0d, the first epoch carries stamp %0d", c1, data, s1));
    apb_read(RegLastMetric + 12'(4 * c1), metric1);
    if (!metric1[16])
      fail($sformatf("LAST_METRIC%0d bit 16 clear after a decision", c1));
    $display("reset_nb: channel %0d decides at stamp %0d, epoch taken %0d clk_uwb cycles later", c1, s1, lat_cal);
    iterations = 14;

    // replays start early by whole multiples of 256 cycles, so every cycle phase of the nb side is kept
    replay_offset = -256 * ((first_dfe_cycle() - 256) / 256);
    s1_replay = s1 + replay_offset;

    // mid-traffic reset, then a reset in mid-preamble
    #1234.0;
    nb_restart(0);
    wait_cycle(s1 + 5 - 3000);
    reset_checked(1'b1, 1'b0, 1'b0, 1);
    apply_config(1, 1'b0, '0);
    dfe_start(replay_offset);
    wait_cycle(s1 + 5 - 400);
    apb_read(RegLastMetric + 12'(4 * c1), data);
    if (data[16])
      fail($sformatf("a decision on channel %0d before the replayed preamble completed (LAST_METRIC 0x%08h)", c1, data));
    wait_cycle(s1 + 5 + 300);
    apb_expect(RegLastMetric + 12'(4 * c1), 32'h1_FFFF, metric1);
    apb_expect(RegLastStamp + 12'(4 * c1), '1, 32'(s1_replay));

    // sweep of the reset over the event transfer; each reset also starts the next replay
    nb_restart(0);
    for (int k = 0; k < iterations; k++) begin
      wait_cycle(s1 + 4);
      t_dec = nb_edge_time(tb1_abs + s1_replay + 4);
      taken_before = ep_stamp.size();
      #(t_dec + (k + 0.5) * UwbPeriod - $realtime);
      go_safe(ResetMin);
      t_reset = $realtime;
      hit_count[int'($floor((t_reset - t_dec) / UwbPeriod))]++;
      restart_done = 1'b0;
      fork
        begin
          nb_restart((k + 1) % 2);
          restart_done = 1'b1;
        end
      join_none
      #(8.0 * UwbPeriod);
      got = 1'b0;
      for (int i = taken_before; i < ep_stamp.size(); i++)
        if (ep_chan[i] == c1 && ep_stamp[i] == s1_replay)
          got = 1'b1;
      $display("reset_nb: reset %0.2f ns after the decision (clk_uwb cycle %0d), epoch %s", t_reset - t_dec,
               int'($floor((t_reset - t_dec) / UwbPeriod)), got ? "delivered" : "discarded");
      if (!got && t_dec + (lat_cal + 2) * UwbPeriod < t_reset)
        fail($sformatf("epoch taken before the reset at %0.2f ns after the decision is missing", t_reset - t_dec));
      while (!restart_done)
        @(negedge pclk);
    end

    // every clk_uwb cycle from the decision edge to the take of its epoch must have seen a reset
    cycles_hit = 0;
    for (int j = 0; j < lat_cal; j++)
      if (hit_count.exists(j))
        cycles_hit++;
    $display("reset_nb: %0d resets swept, %0d of the %0d clk_uwb cycles from decision to epoch hit", iterations, cycles_hit, lat_cal);
    if (cycles_hit != lat_cal)
      fail($sformatf("reset_nb: resets landed in %0d of the %0d clk_uwb cycles of the event transfer", cycles_hit, lat_cal));

    // restart on a TE_START more than one slot ahead, so that the last replay decides 200 clk_uwb cycles
    // before the channel's first previous boundary TE_START - L, which is then its epoch
    t_dec = nb_edge_time(tb1_abs + s1_replay + 4);
    uwb_at(t_dec, whole, frac);
    entry = reg_shadow[int'(RegChCtrl[11:2]) + c1][7:0];
    length = 48'(sched_tab[entry][23:0]);
    first_bound = whole + 48'd200;
    start_at = first_bound + length;
    apb_write(RegStartLo, start_at[31:0]);
    apb_write(RegStartHi, {16'h0, start_at[47:32]});
    apb_write(RegChCtrl + 12'(4 * c1), {23'h0, 1'b1, entry});
    taken_before = ep_stamp.size();
    wait_cycle(s1 + 5 + 2000);
    got = 1'b0;
    for (int i = taken_before; i < ep_stamp.size(); i++) begin
      if (ep_chan[i] == c1 && ep_stamp[i] == s1_replay) begin
        got = 1'b1;
        if (ep_epoch[i] !== first_bound)
          fail($sformatf("reset_nb: epoch 0x%012h for a decision 200 cycles before TE_START - L, expected 0x%012h",
                         ep_epoch[i], first_bound));
      end
    end
    $display("reset_nb: channel %0d restarted with TE_START - L at uwb 0x%012h, 200 cycles after the last decision", c1, first_bound);
    if (!got)
      fail("reset_nb: no epoch for the decision before TE_START - L");
    epochs_final(1'b1);
  endtask

  // reset_uwb: decisions come from decisions.hex, and the first one calibrates the decision delay
  task automatic uwb_restart(int variant);
    logic [47:0] whole;
    real frac;
    reset_checked(1'b0, 1'b1, 1'b0, variant);
    uwb_at($realtime + 3000.0, whole, frac);
    apply_config(2, 1'b1, whole);
  endtask

  task automatic run_reset_uwb();
    longint delay [8];
    bit known [8];
    int c;
    int k;
    int sweep;
    int cycle;
    int cycles_hit;
    int hit_count [int];
    int taken_before;
    longint stamp_now;
    real t_pred;
    real t_dec;
    real t_reset;
    real last_reset;
    logic [31:0] data;
    bit got;
    bit mid_done;
    int lat_cal;
    frame_cmp = have_frames ? 1 : 0;
    stamp_by_decisions = 1'b1;
    dfe_start(0);
    lat_cal = 0;
    mid_done = 1'b0;
    last_reset = -1.0e9;
    sweep = 0;
    for (int i = 1; i <= dec_count; i++) begin
      c = int'(dec_mem[i][39:37]);

      // first decision of a channel: its epoch gives the delay from strobe cycle to decision edge
      if (!known[c]) begin
        while (dec_hit[i] == 0 && tb_edge < longint'(dec_mem[i][63:40]) + 3000)
          #100.0;
        k = -1;
        foreach (ep_dec_index[e])
          if (ep_dec_index[e] == i)
            k = e;
        if (k < 0) begin
          fail($sformatf("reset_uwb: decision %0d on channel %0d gives no epoch to calibrate the sweep", i, c));
          return;
        end
        delay[c] = ep_stamp[k] + 5 - longint'(dec_mem[i][63:40]);
        known[c] = 1'b1;
        cycle = int'($ceil((ep_take_t[k] - ep_dec_t[k]) / UwbPeriod - 1.0e-6));
        if (cycle > lat_cal)
          lat_cal = cycle;
        $display("reset_uwb: channel %0d decisions load %0d cycles after the strobe cycle, epoch taken %0d clk_uwb cycles later",
                 c, delay[c], cycle);
        continue;
      end

      // mid-traffic reset once every channel is calibrated
      t_pred = nb_edge_time(tb1_abs + longint'(dec_mem[i][63:40]) + delay[c] - 1);
      if (!mid_done) begin
        #777.0;
        uwb_restart(0);
        last_reset = $realtime;
        mid_done = 1'b1;
      end
      if (t_pred < last_reset + 4000.0 || t_pred < $realtime + 100.0) begin
        note($sformatf("decision %0d on channel %0d too close to the last restart, no reset aimed at it", i, c));
        continue;
      end

      // reset in the middle of clk_uwb cycle sweep - 1 after the predicted decision edge
      taken_before = ep_stamp.size();
      #(t_pred + (sweep - 0.5) * UwbPeriod - $realtime);
      go_safe(ResetMin);
      t_reset = $realtime;
      uwb_restart(sweep % 2);
      last_reset = $realtime;
      apb_read(RegLastStamp + 12'(4 * c), data);
      stamp_now = longint'(data);
      t_dec = nb_edge_time(tb1_abs + stamp_now + 4);
      sweep++;
      if (t_dec < t_pred - 0.5 || t_dec > t_pred + 0.5)
        note($sformatf("decision on channel %0d at %0.3f ns, predicted at %0.3f ns", c, t_dec, t_pred));
      if (t_dec < t_pred - 300.0 || t_dec > t_pred + 300.0)
        continue;
      cycle = int'($floor((t_reset - t_dec) / UwbPeriod));
      hit_count[cycle]++;
      got = 1'b0;
      for (int e = taken_before; e < ep_stamp.size(); e++)
        if (ep_chan[e] == c && ep_stamp[e] == stamp_now)
          got = 1'b1;
      $display("reset_uwb: reset %0.2f ns after the decision on channel %0d (clk_uwb cycle %0d), epoch %s",
               t_reset - t_dec, c, cycle, got ? "delivered" : "discarded");
      if (!got && t_dec + (lat_cal + 2) * UwbPeriod < t_reset)
        fail($sformatf("epoch taken before the uwb reset at %0.2f ns after the decision is missing", t_reset - t_dec));
    end

    // every clk_uwb cycle from the decision edge to the epoch's take must have seen a reset
    cycles_hit = 0;
    for (int j = 0; j < lat_cal; j++)
      if (hit_count.exists(j))
        cycles_hit++;
    $display("reset_uwb: %0d resets swept, %0d of the %0d clk_uwb cycles from decision to epoch hit", sweep, cycles_hit, lat_cal);
    if (lat_cal == 0 || cycles_hit != lat_cal)
      fail($sformatf("reset_uwb: resets landed in %0d of the %0d clk_uwb cycles of the event transfer", cycles_hit, lat_cal));
    wait_cycle(last_dfe_cycle() + 3000);
    wait_frames_idle(20000.0);
    #500.0;
    frames_final(1'b1);
    epochs_final(1'b1);
    last_decisions();
  endtask

  // reset_all: random release phases at power-up, presetn alone, then all three together
  task automatic run_reset_all();
    logic [7:0] mask;
    logic [47:0] whole;
    real frac;
    int hops_before;
    frame_cmp = 0;
    stamp_by_decisions = 1'b0;
    dfe_start(0);
    wait_cycle(first_dfe_cycle() + (last_dfe_cycle() - first_dfe_cycle()) * 2 / 5);
    mask = 8'($urandom_range(255, 1));
    apb_write(RegOccMask, {24'h0, mask});
    apb_expect(RegOccMask, 32'hFF, {24'h0, mask});
    #(real'($urandom_range(9999)) / 1000.0);
    reset_checked(1'b0, 1'b0, 1'b1, 0);
    apb_expect(RegOccMask, 32'hFF, 32'h0);
    check_config_regs();
    wait_cycle(last_dfe_cycle() + 3000);
    wait_frames_idle(20000.0);
    #500.0;
    frames_final(1'b1);
    epochs_final(have_slots);

    dfe_on = 1'b0;
    frame_cmp = 0;
    #(real'($urandom_range(9999)) / 1000.0);
    reset_checked(1'b1, 1'b1, 1'b1, 0);
    check_reset_values(1'b1, 1'b1);
    apb_expect(RegOccMask, 32'hFF, 32'h0);
    #3000.0;
    uwb_at($realtime + 3000.0, whole, frac);
    apply_config(3, 1'b1, whole);
    check_config_regs();
    hops_before = hops_seen;
    #8000.0;
    if (have_slots && hops_seen == hops_before)
      fail("no hop strobe after the full reset");
    presetn_first_access();
  endtask

  // tables: rewrite.hex applied at a boundary, old slots from slots.hex and new ones from slots_new.hex
  task automatic mix_strobe(int c, logic [47:0] now, logic [5:0] hop);
    int i;
    int version;
    logic [5:0] hop_old;
    logic [5:0] hop_new;
    longint late;
    i = mix_i[c];
    if (i + 1 >= mix_old[c].size() || i + 1 >= mix_new[c].size()) begin
      mix[c] = 1'b0;
      return;
    end
    late = sdiff48(now, mix_next[c]);
    if (late != hop_lag)
      fail($sformatf("hop_strobe[%0d] at uwb_time 0x%012h, boundary %0d expected at 0x%012h plus %0d", c, now, i, mix_next[c], hop_lag));
    hop_old = slot_mem[mix_old[c][i]][60:55];
    hop_new = slot_new_mem[mix_new[c][i]][60:55];
    if (hop == hop_new && hop != hop_old) begin
      version = 1;
    end else if (hop == hop_old && hop != hop_new) begin
      version = 0;
    end else if (hop == hop_old) begin
      version = mix_ver[c];
    end else begin
      fail($sformatf("hop %0d on channel %0d at boundary %0d is from neither entry (%0d old, %0d new)", hop, c, i, hop_old, hop_new));
      version = mix_ver[c];
    end
    if (version == 0 && mix_ver[c] == 1)
      fail($sformatf("channel %0d returned to the old session entry at boundary %0d", c, i));
    if (version == 0 && mix_prev_t[c] > rw_t1 + 2.0)
      fail($sformatf("channel %0d still follows the old session entry at boundary %0d", c, i));
    if (version == 1 && $realtime < rw_t0)
      fail($sformatf("channel %0d follows the new session entry at boundary %0d, before it was written", c, i));
    mix_ver[c] = version;
    mix_slots[c][version]++;
    if (version == 1)
      mix_next[c] = mix_next[c] + (slot_new_mem[mix_new[c][i + 1]][47:0] - slot_new_mem[mix_new[c][i]][47:0]);
    else
      mix_next[c] = mix_next[c] + (slot_mem[mix_old[c][i + 1]][47:0] - slot_mem[mix_old[c][i]][47:0]);
    mix_i[c]++;
    mix_prev_t[c] = $realtime;
    hops_seen++;
  endtask

  task automatic mix_missed(int c, logic [47:0] now);
    if (sdiff48(now, mix_next[c]) > hop_lag) begin
      fail($sformatf("no hop strobe on channel %0d for boundary %0d at 0x%012h, a slot length of neither entry", c, mix_i[c], mix_next[c]));
      mix[c] = 1'b0;
    end
  endtask

  task automatic wait_strobe(int c);
    @(negedge clk_uwb);
    while (hop_strobe[c] !== 1'b1)
      @(negedge clk_uwb);
  endtask

  task automatic run_tables();
    bit present;
    int first;
    int reads;
    logic [11:0] addr;
    frame_cmp = have_frames ? 1 : 0;
    load_case("slots_new", 1'b1, present);
    load_case("rewrite", 1'b1, present);
    if (errors != 0)
      return;

    // channels whose slots change with the rewrite
    for (int i = 1; i <= slot_count; i++)
      mix_old[int'(slot_mem[i][63:61])].push_back(i);
    for (int i = 1; i <= slot_new_count; i++)
      mix_new[int'(slot_new_mem[i][63:61])].push_back(i);
    first = -1;
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < mix_old[c].size() && i < mix_new[c].size(); i++)
        if (slot_mem[mix_old[c][i]][60:0] != slot_new_mem[mix_new[c][i]][60:0])
          mix[c] = 1'b1;
      if (mix[c]) begin
        mix_next[c] = slot_mem[mix_old[c][0]][47:0];
        mix_i[c] = 0;
        mix_ver[c] = 0;
        mix_prev_t[c] = 0.0;
        if (first < 0)
          first = c;
      end
    end
    if (first < 0) begin
      fail("tables: slots_new.hex changes no channel");
      return;
    end
    dfe_start(0);

    // reads of every written entry, each started at a boundary
    reads = 0;
    for (int i = 0; i < 256; i++) begin
      if (!hop_ok[i] && !sched_ok[i])
        continue;
      @(negedge clk_uwb);
      while (hop_strobe == 8'h0)
        @(negedge clk_uwb);
      if (hop_ok[i])
        apb_expect(RegHop + 12'(4 * i), '1, {26'h0, hop_tab[i]});
      if (sched_ok[i]) begin
        apb_expect(RegSched + 12'(8 * i), '1, sched_tab[i][31:0]);
        apb_expect(RegSched + 12'(8 * i + 4), '1, sched_tab[i][63:32]);
      end
      reads++;
    end
    $display("tables: %0d written entries read back at boundaries", reads);

    // the rewrite, started at a boundary so that it meets the refills
    wait_cycle(first_dfe_cycle() + (last_dfe_cycle() - first_dfe_cycle()) / 3);
    wait_strobe(first);
    rw_t0 = $realtime;
    for (int i = 1; i <= rw_count; i++)
      apb_write(rw_mem[i][43:32], rw_mem[i][31:0]);
    rw_t1 = $realtime;
    $display("tables: rewrite.hex applied from %0.1f to %0.1f ns", rw_t0, rw_t1);
    for (int i = 1; i <= rw_count; i++) begin
      addr = rw_mem[i][43:32];
      if (addr >= RegSched)
        apb_expect({addr[11:3], 3'b000}, '1, sched_tab[int'(addr[10:3])][31:0]);
    end

    wait_cycle(last_dfe_cycle() + 3000);
    wait_frames_idle(20000.0);
    frames_final(1'b1);
    epochs_final(1'b0);
    for (int c = 0; c < 8; c++) begin
      if (!(mix_old[c].size() > 0 && (mix[c] || mix_slots[c][1] > 0)))
        continue;
      $display("tables: channel %0d took %0d slots of the old entry and %0d of the new", c, mix_slots[c][0], mix_slots[c][1]);
      if (mix_slots[c][1] == 0)
        fail($sformatf("tables: channel %0d never followed the rewritten entry", c));
    end
    abandoned_read();
    uwb_jump();
    cut_write();
    cut_request();
    cut_high_word();
    long_entry();
  endtask

  // hop strobes of any channel, also while the monitors are suspended
  int strobe_total;

  always @(posedge clk_uwb)
    strobe_total += $countones(hop_strobe);

  // a hop table read cut short by presetn during a catch-up, and a write on the bus after it, which must leave the
  // entry as it was
  localparam longint CatchUp = 64'd524288;

  task automatic abandoned_read();
    int entry;
    logic [31:0] word;
    logic [47:0] whole;
    real frac;
    logic [47:0] behind;
    int strobes_then;
    int guard;
    entry = -1;
    for (int i = 0; i < 256 && entry < 0; i++)
      if (hop_ok[i])
        entry = i;
    if (entry < 0) begin
      fail("tables: no hop entry written");
      return;
    end
    word = {26'h0, hop_tab[entry]};

    // every channel restarted far behind uwb_time, so its refills follow each other until it catches up
    armed = 1'b0;
    uwb_at($realtime, whole, frac);
    behind = whole - 48'(CatchUp);
    apb_write(RegStartLo, behind[31:0]);
    apb_write(RegStartHi, {16'h0, behind[47:32]});
    for (int c = 0; c < 8; c++)
      apb_write(RegChCtrl + 12'(4 * c), {23'h0, 1'b1, reg_shadow[int'(RegChCtrl[11:2]) + c][7:0]});

    // the read, with write data that differs from the entry in every bit, dropped with presetn in its second access cycle
    while (apb_lock)
      @(negedge pclk);
    apb_lock = 1'b1;
    @(negedge pclk);
    paddr = RegHop + 12'(4 * entry);
    pwrite = 1'b0;
    pwdata = ~word;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    repeat (1)
      @(negedge pclk);
    if (pready === 1'b1)
      fail("tables: the hop read completed within two access cycles, so presetn cannot cut it");
    psel = 1'b0;
    penable = 1'b0;
    go_safe(ResetMin);
    reset_pulse(1'b0, 1'b0, 1'b1, ResetMin);
    apb_lock = 1'b0;
    repeat (3)
      @(negedge pclk);
    apb_write(RegOccMask, 32'h0);

    // until the catch-up ends
    guard = 0;
    do begin
      strobes_then = strobe_total;
      #1000.0;
      guard++;
    end while (strobe_total - strobes_then > 16 && guard < 40);
    $display("tables: hop read at entry %0d cut by presetn, catch-up over after %0d us", entry, guard);
    if (guard >= 40)
      fail("tables: the channels were still catching up after 40 us");
    apb_expect(RegHop + 12'(4 * entry), '1, word);
  endtask

  // a hop write cut by rst_uwb_n after the uwb side took it, with clk_uwb stopped before the macro write, and a
  // write of another entry refused during the reset, which must not lend the cut write its data
  task automatic cut_write();
    int first;
    int second;
    longint setup_edge;
    longint take;
    logic [31:0] rdata;
    bit err;
    int cycles;
    bit write_done;
    bit pulse_done;
    real restart;
    first = -1;
    second = -1;
    for (int i = 255; i >= 0 && second < 0; i--) begin
      if (hop_ok[i])
        continue;
      if (first < 0)
        first = i;
      else
        second = i;
    end
    if (second < 0) begin
      fail("cut_write: no two unused hop entries");
      return;
    end

    // every channel stopped, so that no refill delays the grant
    armed = 1'b0;
    for (int c = 0; c < 8; c++)
      apb_write(RegChCtrl + 12'(4 * c), 32'(c));
    apb_write(RegHop + 12'(4 * first), 32'h0C);
    apb_write(RegHop + 12'(4 * second), 32'h15);
    #200.0;

    // the setup phase ends at a pclk edge clear of clk_uwb edges, and the uwb side takes the write at the third
    // clk_uwb edge after it
    setup_edge = pclk_abs + 2;
    while (edge_distance(pclk_edge_time(setup_edge + 1), UwbPhase, UwbPeriod) < 0.25)
      setup_edge++;
    take = uwb_edge_after(pclk_edge_time(setup_edge + 1)) + 2;
    apb_at_edge = setup_edge;
    write_done = 1'b0;
    fork
      begin
        apb_xfer(RegHop + 12'(4 * first), 1'b1, 32'h33, rdata, err, cycles);
        write_done = 1'b1;
      end
    join_none
    #(uwb_edge_time(take) + 0.5 * UwbPeriod - $realtime);
    uwb_stopped = 1'b1;

    // the reset while clk_uwb stands, long enough to outlast the restart by its minimum length
    go_safe(0.5);
    pulse_done = 1'b0;
    fork
      begin
        reset_pulse(1'b0, 1'b1, 1'b0, 4.0 * ResetMin);
        pulse_done = 1'b1;
      end
    join_none
    while (!write_done)
      @(negedge pclk);
    if (!err)
      fail("cut_write: the hop write cut by rst_uwb_n completed without pslverr");
    apb_xfer(RegHop + 12'(4 * second), 1'b1, 32'h2A, rdata, err, cycles);
    if (!err || cycles != 1)
      fail($sformatf("cut_write: hop write during the uwb reset gave pslverr %0d after %0d access cycles", err, cycles));
    restart = $realtime;
    uwb_stopped = 1'b0;
    if (uwb_rst_at + 4.0 * ResetMin - restart < ResetMin)
      fail("cut_write: rst_uwb_n held for less than its minimum length after clk_uwb restarted");
    while (!pulse_done)
      @(negedge pclk);
    repeat (4)
      @(negedge pclk);

    // the write taken before the reset reached the uwb side lands whole, and the refused one not at all
    apb_read(RegHop + 12'(4 * first), rdata);
    if (rdata != 32'h33)
      fail($sformatf("cut_write: HOP[%0d] reads 0x%08h after its write was cut, expected 0x00000033", first, rdata));
    apb_expect(RegHop + 12'(4 * second), '1, 32'h15);
    $display("cut_write: hop write at entry %0d cut by rst_uwb_n with clk_uwb stopped from %0.1f to %0.1f ns",
             first, uwb_edge_time(take), restart);
  endtask

  // a hop write cut by rst_uwb_n while its request is still in the uwb synchronizer, with clk_uwb stopped after the
  // second clk_uwb edge that follows the request, and a write of another entry refused during the reset. When clk_uwb
  // starts again the uwb side may take the cut request before the reset reaches it: the cut write then lands whole
  // or not at all, and the refused write has no effect
  task automatic cut_request();
    int first;
    int second;
    longint setup_edge;
    longint take;
    logic [31:0] rdata;
    bit err;
    int cycles;
    bit write_done;
    bit pulse_done;
    real stop;
    real restart;
    first = -1;
    second = -1;
    for (int i = 255; i >= 0 && second < 0; i--) begin
      if (hop_ok[i])
        continue;
      if (first < 0)
        first = i;
      else
        second = i;
    end
    if (second < 0) begin
      fail("cut_request: no two unused hop entries");
      return;
    end

    // every channel stopped, so that no refill delays the grant
    armed = 1'b0;
    for (int c = 0; c < 8; c++)
      apb_write(RegChCtrl + 12'(4 * c), 32'(c));
    apb_write(RegHop + 12'(4 * first), 32'h16);
    apb_write(RegHop + 12'(4 * second), 32'h3C);
    apb_expect(RegHop + 12'(4 * first), '1, 32'h16);
    apb_expect(RegHop + 12'(4 * second), '1, 32'h3C);
    #200.0;

    // the setup phase ends at a pclk edge clear of clk_uwb edges; the request reaches the uwb side's synchronizer
    // output at the second clk_uwb edge after it, and the uwb side would take it at the third
    setup_edge = pclk_abs + 2;
    while (edge_distance(pclk_edge_time(setup_edge + 1), UwbPhase, UwbPeriod) < 0.25)
      setup_edge++;
    take = uwb_edge_after(pclk_edge_time(setup_edge + 1)) + 2;
    apb_at_edge = setup_edge;
    write_done = 1'b0;
    fork
      begin
        apb_xfer(RegHop + 12'(4 * first), 1'b1, 32'h31, rdata, err, cycles);
        write_done = 1'b1;
      end
    join_none
    #(uwb_edge_time(take - 1) + 0.5 * UwbPeriod - $realtime);
    uwb_stopped = 1'b1;
    stop = $realtime;

    // the reset while clk_uwb stands, long enough to outlast the restart by its minimum length
    go_safe(0.5);
    pulse_done = 1'b0;
    fork
      begin
        reset_pulse(1'b0, 1'b1, 1'b0, 4.0 * ResetMin);
        pulse_done = 1'b1;
      end
    join_none
    while (!write_done)
      @(negedge pclk);
    if (!err)
      fail("cut_request: the hop write cut by rst_uwb_n completed without pslverr");
    apb_xfer(RegHop + 12'(4 * second), 1'b1, 32'h15, rdata, err, cycles);
    if (!err || cycles != 1)
      fail($sformatf("cut_request: hop write during the uwb reset gave pslverr %0d after %0d access cycles", err, cycles));
    restart = $realtime;
    uwb_stopped = 1'b0;
    if (uwb_rst_at + 4.0 * ResetMin - restart < ResetMin)
      fail("cut_request: rst_uwb_n held for less than its minimum length after clk_uwb restarted");
    while (!pulse_done)
      @(negedge pclk);
    repeat (4)
      @(negedge pclk);

    // the refused write left no trace, and the cut one landed whole or not at all
    apb_expect(RegHop + 12'(4 * second), '1, 32'h3C);
    apb_read(RegHop + 12'(4 * first), rdata);
    if (rdata != 32'h16 && rdata != 32'h31)
      fail($sformatf("cut_request: HOP[%0d] reads 0x%08h after its write was cut, expected 0x00000016 or 0x00000031",
                     first, rdata));
    $display("cut_request: hop write at entry %0d cut by rst_uwb_n with clk_uwb stopped from %0.1f to %0.1f ns, reads 0x%02h",
             first, stop, restart, rdata);
  endtask

  // a session high word write cut by presetn while clk_uwb is stopped, with its request still on its way to the uwb
  // side. presetn clears the held low word, so the write must land with the low word held when it was sent, or not
  // at all
  task automatic cut_high_word();
    int entry;
    logic [11:0] addr;
    logic [31:0] rdata;
    bit err;
    int cycles;
    longint setup_end;
    bit pulse_done;
    real stop;
    real asserted;
    real restart;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] rdword;
    old_value = 64'hEFBEADD7_3DBDD156;
    new_value = 64'hB97F94B8_A091C443;
    entry = -1;
    for (int i = 255; i >= 0 && entry < 0; i--)
      if (!sched_ok[i])
        entry = i;
    if (entry < 0) begin
      fail("cut_high_word: no unused session entry");
      return;
    end
    addr = RegSched + 12'(8 * entry);

    // every channel stopped, so that no refill delays the grant
    armed = 1'b0;
    for (int c = 0; c < 8; c++)
      apb_write(RegChCtrl + 12'(4 * c), 32'(c));
    apb_write(addr, old_value[31:0]);
    apb_write(addr + 12'h4, old_value[63:32]);
    apb_expect(addr, '1, old_value[31:0]);
    apb_expect(addr + 12'h4, '1, old_value[63:32]);
    apb_xfer(addr, 1'b1, new_value[31:0], rdata, err, cycles);
    if (err || cycles != 1)
      fail($sformatf("cut_high_word: low word write gave pslverr %0d after %0d access cycles, expected no wait state",
                     err, cycles));
    #200.0;

    // the high word write by hand, its setup phase ending at a pclk edge clear of clk_uwb edges, and clk_uwb stopped
    // half a period after the first clk_uwb edge that follows it
    while (apb_lock)
      @(negedge pclk);
    apb_lock = 1'b1;
    setup_end = pclk_abs + 2;
    while (edge_distance(pclk_edge_time(setup_end), UwbPhase, UwbPeriod) < 0.25)
      setup_end++;
    #(pclk_edge_time(setup_end) - 0.5 * PclkPeriod - $realtime);
    paddr = addr + 12'h4;
    pwrite = 1'b1;
    pwdata = new_value[63:32];
    psel = 1'b1;
    penable = 1'b0;
    stop = uwb_edge_time(uwb_edge_after(pclk_edge_time(setup_end))) + 0.5 * UwbPeriod;
    #(stop - $realtime);
    uwb_stopped = 1'b1;
    #(pclk_edge_time(setup_end) + 0.5 * PclkPeriod - $realtime);
    penable = 1'b1;

    // presetn 5 ns later, with the access dropped from the bus, and long enough to outlast the restart by its
    // minimum length
    #(stop + 5.0 - $realtime);
    go_safe(4.0 * ResetMin);
    if (pready === 1'b1)
      fail("cut_high_word: the high word write completed with clk_uwb stopped");
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pulse_done = 1'b0;
    asserted = $realtime;
    fork
      begin
        reset_pulse(1'b0, 1'b0, 1'b1, 4.0 * ResetMin);
        pulse_done = 1'b1;
      end
    join_none
    #50.0;
    go_safe(0.0);
    restart = $realtime;
    uwb_stopped = 1'b0;
    if (asserted + 4.0 * ResetMin - restart < ResetMin)
      fail("cut_high_word: presetn held for less than its minimum length after clk_uwb restarted");
    while (!pulse_done)
      @(negedge pclk);
    apb_lock = 1'b0;
    #100.0;

    // the cut write landed whole or not at all
    apb_read(addr, rdword[31:0]);
    apb_read(addr + 12'h4, rdword[63:32]);
    if (rdword !== old_value && rdword !== new_value)
      fail($sformatf("cut_high_word: SCHED[%0d] reads 0x%08h_%08h after its high word write was cut, expected 0x%08h_%08h or 0x%08h_%08h",
                     entry, rdword[63:32], rdword[31:0], old_value[63:32], old_value[31:0], new_value[63:32], new_value[31:0]));
    sched_write(entry, rdword, restart, $realtime);

    // presetn cleared OCC_MASK and the held low word
    sched_hold = '0;
    if (reg_written[int'(RegOccMask[11:2])])
      apb_write(RegOccMask, reg_shadow[int'(RegOccMask[11:2])]);
    $display("cut_high_word: session high word write at entry %0d cut by presetn with clk_uwb stopped from %0.1f to %0.1f ns, reads 0x%08h_%08h",
             entry, stop, restart, rdword[63:32], rdword[31:0]);
  endtask

  // a session entry with count 0 run for more than 255 slots on every channel, then rewritten in use with a count
  // below the slots taken and a link: each channel must follow the linked entry from the first boundary after its
  // next refill, with the linked entry's hop numbers and slot length
  localparam int LongEntry = 50;
  localparam int LongLink  = 51;
  localparam int LongL     = 1034;
  localparam int LinkL     = 1500;
  localparam int LongWrite = 261;

  task automatic long_entry();
    logic [47:0] whole;
    real frac;
    logic [47:0] b0;
    logic [47:0] start;
    logic [47:0] target;
    logic [47:0] done_at;
    logic [47:0] stop;
    logic [47:0] want_t [8][$];
    logic [5:0]  want_h [8][$];
    int got [8];
    bit bad [8];
    bit writing;

    // monitors off and every channel stopped
    armed = 1'b0;
    for (int c = 0; c < 8; c++) begin
      mix[c] = 1'b0;
      apb_write(RegChCtrl + 12'(4 * c), 32'(c));
    end

    // entry 50: slots of 1,034 cycles, hops 1 to 4 from HOP[19], link 50, count 0 (forever);
    // entry 51: slots of 1,500 cycles, hops 40 to 42 from HOP[108], link 51, count 0
    for (int i = 0; i < 4; i++)
      apb_write(RegHop + 12'(4 * (19 + i)), 32'(1 + i));
    for (int i = 0; i < 3; i++)
      apb_write(RegHop + 12'(4 * (108 + i)), 32'(40 + i));
    apb_write(RegSched + 12'(8 * LongEntry), 32'h1300_040A);
    apb_write(RegSched + 12'(8 * LongEntry + 4), 32'h0000_3204);
    apb_write(RegSched + 12'(8 * LongLink), 32'h6C00_05DC);
    apb_write(RegSched + 12'(8 * LongLink + 4), 32'h0000_3303);

    // channel c starts at B0 + c L on entry 50, so all share boundaries and channel c is c slots behind channel 0
    uwb_at($realtime, whole, frac);
    b0 = whole + 48'd4096;
    for (int c = 0; c < 8; c++) begin
      start = b0 + 48'(c * LongL);
      apb_write(RegStartLo, start[31:0]);
      apb_write(RegStartHi, {16'h0, start[47:32]});
      apb_write(RegChCtrl + 12'(4 * c), 32'h100 | 32'(LongEntry));
    end

    // the slot that starts at B0 + k L is slot k - c + 1 of entry 50 on channel c, with hop 1 + (k - c) mod 4.
    // The rewrite in the middle of the slot that starts at B0 + 261 L is read by the refill after B0 + 262 L, so
    // entry 50 ends with the slot that starts at B0 + 263 L, and B0 + 264 L starts entry 51 on every channel
    for (int c = 0; c < 8; c++) begin
      for (int k = c; k <= LongWrite + 2; k++) begin
        want_t[c].push_back(b0 + 48'(k * LongL));
        want_h[c].push_back(6'(1 + (k - c) % 4));
      end
      for (int j = 0; j < 3; j++) begin
        want_t[c].push_back(b0 + 48'((LongWrite + 3) * LongL + j * LinkL));
        want_h[c].push_back(6'(40 + j));
      end
      got[c] = 0;
      bad[c] = 1'b0;
    end
    target = b0 + 48'(LongWrite * LongL + LongL / 2);
    stop = b0 + 48'((LongWrite + 3) * LongL + 2 * LinkL + LinkL / 2);
    writing = 1'b1;
    done_at = '0;

    fork
      // every hop strobe of every channel against the list
      begin
        logic [47:0] now;
        @(negedge clk_uwb);
        now = uwb0 + 48'(uwb_abs - uwb1_abs);
        if (sdiff48(now, b0) >= 0)
          fail($sformatf("long_entry: channels enabled only at uwb_time 0x%012h, after their first boundary", now));
        while (sdiff48(now, stop) < 0) begin
          for (int c = 0; c < 8; c++) begin
            if (bad[c])
              continue;
            if (hop_strobe[c] === 1'b1) begin
              if (got[c] >= want_t[c].size()) begin
                fail($sformatf("long_entry: extra hop strobe on channel %0d at uwb_time 0x%012h", c, now));
                bad[c] = 1'b1;
              end else if (sdiff48(now, want_t[c][got[c]]) != hop_lag || hop_chan[6 * c +: 6] !== want_h[c][got[c]]) begin
                fail($sformatf("long_entry: channel %0d strobed hop %0d at uwb_time 0x%012h, expected hop %0d at 0x%012h plus %0d (slot %0d of its list)",
                               c, hop_chan[6 * c +: 6], now, want_h[c][got[c]], want_t[c][got[c]], hop_lag, got[c]));
                bad[c] = 1'b1;
              end else begin
                got[c]++;
              end
            end else if (hop_strobe[c] !== 1'b0) begin
              fail($sformatf("long_entry: hop_strobe[%0d] is unknown", c));
              bad[c] = 1'b1;
            end else if (got[c] < want_t[c].size() && sdiff48(now, want_t[c][got[c]]) > hop_lag) begin
              fail($sformatf("long_entry: no hop strobe on channel %0d for boundary 0x%012h", c, want_t[c][got[c]]));
              bad[c] = 1'b1;
            end
          end
          @(negedge clk_uwb);
          now = uwb0 + 48'(uwb_abs - uwb1_abs);
        end
      end
      // the rewrite: the same entry with link 51 and count 6, in the middle of a slot, clear of every refill
      begin
        logic [47:0] now;
        now = uwb0 + 48'(uwb_abs - uwb1_abs);
        while (sdiff48(now, target) < 0) begin
          @(negedge clk_uwb);
          now = uwb0 + 48'(uwb_abs - uwb1_abs);
        end
        apb_write(RegSched + 12'(8 * LongEntry), 32'h1300_040A);
        apb_write(RegSched + 12'(8 * LongEntry + 4), 32'h0006_3304);
        @(negedge clk_uwb);
        done_at = uwb0 + 48'(uwb_abs - uwb1_abs);
        if (sdiff48(done_at, b0 + 48'((LongWrite + 1) * LongL)) >= -64)
          fail($sformatf("long_entry: the rewrite completed at uwb_time 0x%012h, too close to the next boundary", done_at));
      end
    join

    for (int c = 0; c < 8; c++) begin
      if (!bad[c] && got[c] != want_t[c].size())
        fail($sformatf("long_entry: channel %0d gave %0d of %0d hop strobes", c, got[c], want_t[c].size()));
      apb_write(RegChCtrl + 12'(4 * c), 32'(c));
    end
    apb_expect(RegSched + 12'(8 * LongEntry + 4), '1, 32'h0006_3304);
    $display("long_entry: entry %0d with count 0 from uwb_time 0x%012h, rewritten with count 6 and link %0d at 0x%012h to 0x%012h after %0d to %0d slots; linked entry expected from 0x%012h",
             LongEntry, b0, LongLink, target, done_at, LongWrite - 7 + 1, LongWrite + 1, b0 + 48'((LongWrite + 3) * LongL));
  endtask

  task automatic run_main();
    real limit;
    limit = 900000.0;
    case (test)
      "workload":      load_cases(1, 0, 0, 1, 1);
      "lag0":          load_cases(1, 1, 0, 0, 0);
      "frames":        load_cases(1, 0, 0, 1, 0);
      "slot_boundary": load_cases(1, 0, 0, 0, 1);
      "coded":         load_cases(1, 0, 0, 1, 0);
      "rate":          load_cases(1, 0, 0, 0, 0);
      "reset_nb":      load_cases(1, 0, 0, 0, 1);
      "reset_uwb":     load_cases(1, 0, 1, 0, 1);
      "reset_all":     load_cases(1, 0, 0, 0, 1);
      "epoch_stall":   load_cases(1, 0, 1, 0, 1);
      "scan_clk_idle": load_cases(1, 0, 0, 1, 0);
      "tables":        load_cases(1, 0, 0, 0, 1);
      default: begin
        fail($sformatf("unknown run '%s' (plusarg +test=NAME)", test));
        finish_run();
      end
    endcase
    if (test == "epoch_stall")
      limit = 1600000.0;
    if (test == "rate")
      limit = 2000000.0;
    if (test == "scan_clk_idle")
      scan_mode = 1;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: run still going at %0.0f ns", limit));
        finish_run();
      end
    join_none
    start_run(test == "reset_all");
    case (test)
      "workload":      run_workload();
      "lag0":          run_lag0();
      "frames":        run_frames();
      "slot_boundary": run_plain(1'b1, 1'b0);
      "coded":         run_plain(have_slots, 1'b1);
      "rate":          run_rate();
      "reset_nb":      run_reset_nb();
      "reset_uwb":     run_reset_uwb();
      "reset_all":     run_reset_all();
      "epoch_stall":   run_epoch_stall();
      "scan_clk_idle": run_scan_idle();
      "tables":        run_tables();
      default: ;
    endcase
    if (test != "reset_all" && test != "scan_clk_idle")
      check_config_regs();
    finish_run();
  endtask

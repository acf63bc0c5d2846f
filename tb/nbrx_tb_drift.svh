  // drift frames built by the bench, one per channel, each an uncoded frame of 0xFF bytes (payload symbols all 15)
  // whose chip clock runs 0.15% slow, so that timing tracking must move the window during the payload
  localparam real         DriftRate   = 0.9985;
  localparam int          DriftBytes  = 8;
  localparam int          ThreshReset = 13'h400;
  localparam int          StepReset   = 16'h0100;
  localparam int          DriftGap    = 1500;
  localparam real         Pi          = 3.141592653589793;
  localparam string       Symbol0     = "11011001110000110101001000101110";

  // loop bounds are variables, because Verilator unrolls loops with constant bounds and these nest deeply
  int drift_taps = 64;
  int drift_bins = 8;
  int drift_channels = 8;
  int drift_loudest = 127;
  int ref_i [64];
  int ref_q [64];

  int drift_bin [8] = '{2, 5, 7, 0, 6, 3, 4, 1};
  real drift_phase [8] = '{0.11, 0.83, 0.47, 0.29, 0.64, 0.95, 0.38, 0.72};

  int drift_i [8][$];
  int drift_q [8][$];
  int cic_i [$];
  int cic_q [$];
  int bin_i [$];
  int bin_q [$];

  function automatic int sin_value(int a);
    int quarter [17] = '{0, 12, 25, 37, 49, 60, 71, 81, 90, 98, 106, 112, 117, 122, 125, 126, 127};
    int r;
    a = a & 63;
    r = a % 32;
    r = (r <= 16) ? quarter[r] : quarter[32 - r];
    return (a < 32) ? r : -r;
  endfunction

  function automatic int cos_value(int a);
    return sin_value(a + 16);
  endfunction

  function automatic int saturate(int x, int n);
    return (x > n) ? n : ((x < -n) ? -n : x);
  endfunction

  // chip i of symbol s, as 0 or 1
  function automatic int chip(int s, int i);
    int c;
    c = (Symbol0[(i - 4 * (s % 8) + 64) % 32] == "1") ? 1 : 0;
    return (s >= 8) ? c ^ (i % 2) : c;
  endfunction

  function automatic int quantize(real x);
    int v;
    v = int'($floor(x + 0.5));
    return (v > 127) ? 127 : ((v < -128) ? -128 : v);
  endfunction

  function automatic int frame_symbol(int n);
    int bytes [3];
    bytes = '{8'hA7, DriftBytes, 8'hFF};
    if (n == 0)
      return 0;
    n = n - 1;
    return (n / 2 < 2) ? ((bytes[n / 2] >> (4 * (n % 2))) & 15) : 15;
  endfunction

  function automatic int frame_symbols();
    return 1 + 2 * (2 + DriftBytes);
  endfunction

  // rail chips at the drifted chip clock, the carrier at the centre of bin b, rounded to the dfe samples
  function automatic void drift_wave(int c, real amplitude, int count);
    int chips;
    int index;
    real rail_i;
    real rail_q;
    real turns;
    real re;
    real im;
    chips = 32 * frame_symbols();
    drift_i[c].delete();
    drift_q[c].delete();
    for (int n = 0; n < count; n++) begin
      rail_i = 0.0;
      rail_q = 0.0;
      index = int'($floor(n * DriftRate / 16.0));
      if (2 * index < chips)
        rail_i = (chip(frame_symbol(2 * index / 32), (2 * index) % 32) != 0) ? 1.0 : -1.0;
      index = int'($floor((n - 8) * DriftRate / 16.0));
      if (n >= 8 && 2 * index + 1 < chips)
        rail_q = (chip(frame_symbol((2 * index + 1) / 32), (2 * index + 1) % 32) != 0) ? 1.0 : -1.0;
      turns = (2 * drift_bin[c] - 7) * StepReset / 262144.0 * n + drift_phase[c];
      re = amplitude * (rail_i * $cos(2.0 * Pi * turns) - rail_q * $sin(2.0 * Pi * turns));
      im = amplitude * (rail_i * $sin(2.0 * Pi * turns) + rail_q * $cos(2.0 * Pi * turns));
      drift_i[c].push_back(quantize(re));
      drift_q[c].push_back(quantize(im));
    end
  endfunction

  // front end at NCO phase 0 and the bin rotator, from the specification, for 4 MS/s samples 0 to count - 1
  function automatic void drift_front(int c, int count);
    int x_i [$];
    int x_q [$];
    int weight [7] = '{1, 2, 3, 4, 3, 2, 1};
    int k;
    int sum_i;
    int sum_q;
    int phase;
    int angle;
    foreach (drift_i[c][n]) begin
      x_i.push_back(saturate((drift_i[c][n] * cos_value(0)) >>> 7, 127));
      x_q.push_back(saturate((drift_q[c][n] * cos_value(0)) >>> 7, 127));
    end
    cic_i.delete();
    cic_q.delete();
    bin_i.delete();
    bin_q.delete();
    for (int m = 0; m < count; m++) begin
      sum_i = 0;
      sum_q = 0;
      for (int j = 0; j < $size(weight); j++) begin
        k = 4 * m + 3 - j;
        if (k >= 0 && k < x_i.size()) begin
          sum_i += weight[j] * x_i[k];
          sum_q += weight[j] * x_q[k];
        end
      end
      cic_i.push_back(sum_i >>> 4);
      cic_q.push_back(sum_q >>> 4);
      phase = (m * StepReset) & 16'hFFFF;
      for (int b = 0; b < drift_bins; b++) begin
        angle = (((2 * b - 7) * phase) & 16'hFFFF) >> 10;
        bin_i.push_back(saturate((cic_i[m] * cos_value(angle) + cic_q[m] * sin_value(angle)) >>> 10, 15));
        bin_q.push_back(saturate((cic_q[m] * cos_value(angle) - cic_i[m] * sin_value(angle)) >>> 10, 15));
      end
    end
  endfunction

  // reference of every window position s, symbol 0 at two samples a chip, of which tap k uses s = 63 - k
  function automatic void drift_reference();
    for (int s = 0; s < 64; s++) begin
      ref_i[s] = chip(0, 2 * (s / 4)) ? 1 : -1;
      ref_q[s] = chip(0, (2 * ((s + 62) / 4) + 1) % 32) ? 1 : -1;
    end
  endfunction

  // lag-0 metric of bin b at 4 MS/s sample m
  function automatic int drift_metric(int m, int b);
    int lag_i;
    int lag_q;
    int s;
    int n;
    lag_i = 0;
    lag_q = 0;
    for (int k = 0; k < drift_taps; k++) begin
      n = m - k;
      if (n < 0 || 8 * n + b >= bin_i.size())
        continue;
      s = 63 - k;
      lag_i += ref_i[s] * bin_i[8 * n + b] + ref_q[s] * bin_q[8 * n + b];
      lag_q += ref_i[s] * bin_q[8 * n + b] - ref_q[s] * bin_i[8 * n + b];
    end
    return ((lag_i < 0) ? -lag_i : lag_i) + ((lag_q < 0) ? -lag_q : lag_q);
  endfunction

  // best metric of the sample and its bin, the lowest bin on a tie
  function automatic int drift_best(int m, output int best_bin);
    int best;
    int value;
    best = -1;
    best_bin = 0;
    for (int b = 0; b < drift_bins; b++) begin
      value = drift_metric(m, b);
      if (value > best) begin
        best = value;
        best_bin = b;
      end
    end
    return best;
  endfunction

  // amplitude at which sample 63, the end of the preamble symbol, is the first at or above the threshold, and
  // no sample around the end of the frame reaches it once the demodulator may be idle again
  task automatic drift_fit(int c, output int metric);
    int best_bin;
    int value;
    int pre;
    int good [$];
    int last;
    int count;
    metric = 0;
    for (int amplitude = 40; amplitude <= drift_loudest; amplitude++) begin
      drift_wave(c, real'(amplitude), 4 * drift_taps + 8);
      drift_front(c, drift_taps);
      pre = 0;
      for (int m = 0; m < drift_taps - 1; m++) begin
        value = drift_best(m, best_bin);
        if (value > pre)
          pre = value;
      end
      value = drift_best(63, best_bin);
      if (pre < ThreshReset && value >= ThreshReset && best_bin == drift_bin[c])
        good.push_back(amplitude);
    end
    if (good.size() == 0) begin
      fail($sformatf("drift: no amplitude decides the frame on channel %0d at the end of its preamble symbol", c));
      return;
    end
    count = int'($ceil(256.0 * frame_symbols() / DriftRate)) + 8;
    drift_wave(c, real'(good[good.size() / 2]), count);
    last = 63 + 64 * (frame_symbols() - 1);
    drift_front(c, last + 130);
    metric = drift_best(63, best_bin);
    for (int m = last - 16; m < last + 130; m++) begin
      if (drift_best(m, best_bin) >= ThreshReset) begin
        fail($sformatf("drift: the frame on channel %0d reaches the threshold again at its end (sample %0d)", c, m));
        return;
      end
    end
  endtask

  // the frames as case data: strobes, decisions and frame words in the formats of the case files
  task automatic drift_case(longint base);
    longint first [8];
    longint done;
    int metric;
    logic [47:0] strobes [$];
    int total;
    longint cycle;
    logic [63:0] word;
    int left;
    int n;
    dfe_count = 0;
    dec_count = 0;
    frame_count = 0;
    drift_reference();
    for (int c = 0; c < drift_channels; c++) begin
      drift_fit(c, metric);
      if (metric == 0)
        return;
      first[c] = base + 7 * c + DriftGap * c;
      cycle = first[c] + longint'($floor(62.5 * (4 * 63 + 3)));
      dec_count++;
      dec_mem[dec_count] = {24'(cycle), 3'(c), 3'(drift_bin[c]), 13'(metric), 21'h0};
      frame_count++;
      frame_mem[frame_count] = {3'(c), 1'b0, 8'h0, 32'(cycle), 4'h0, 1'b0, 3'(drift_bin[c]), 8'(DriftBytes), 5'h01, 3'(c)};
      left = DriftBytes;
      while (left > 0) begin
        n = (left > 7) ? 7 : left;
        left -= n;
        word = {56'hFF_FFFF_FFFF_FFFF >> (8 * (7 - n)), 3'(n), 1'(left == 0), 1'b0, 3'(c)};
        frame_count++;
        frame_mem[frame_count] = {3'(c), 1'b0, word};
      end
    end

    // strobes of every channel until the last frame has ended, sorted by cycle and then channel
    done = first[drift_channels - 1] + longint'($ceil(62.5 * drift_i[drift_channels - 1].size())) + 4000;
    strobes.delete();
    for (int c = 0; c < drift_channels; c++) begin
      for (int k = 0; first[c] + longint'($floor(62.5 * k)) <= done; k++) begin
        cycle = first[c] + longint'($floor(62.5 * k));
        strobes.push_back({24'(cycle), 5'h0, 3'(c), 8'((k < drift_i[c].size()) ? drift_i[c][k] : 0),
                           8'((k < drift_q[c].size()) ? drift_q[c][k] : 0)});
      end
    end
    strobes.sort();
    total = strobes.size();
    foreach (strobes[k])
      dfe_mem[k + 1] = strobes[k];
    dfe_count = total;
    $display("drift: %0d frames of %0d bytes 0xFF at chip rate %0.4f, %0d strobes from cycle %0d", drift_channels, DriftBytes,
             DriftRate, total, base);
  endtask

  // after an nb reset, so that every channel's input and 4 MS/s sample counts start at its frame, with
  // PDET_THRESH, BIN_STEP and NCO_FREQ at their reset values
  task automatic run_drift();
    reset_checked(1'b1, 1'b0, 1'b0, 0);
    drift_case(longint'(tb_edge) + 500);
    if (errors != 0)
      return;
    for (int i = 1; i <= dec_count; i++)
      dec_hit[i] = 0;
    have_dec = 1'b1;
    have_frames = 1'b1;
    stamp_by_decisions = 1'b1;
    frame_cmp = 1;
    frames_index();
    run_traffic();
    frames_final(1'b1);
    epochs_final(1'b1);
    decisions_final();
  endtask

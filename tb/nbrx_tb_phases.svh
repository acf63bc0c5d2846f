  // clean uncoded frames built by the bench at carrier phases 0 to 330 degrees, half-sine and rectangular chips,
  // at the bin centre and 2.5 kHz above it, six frames a channel one slot apart.
  // chip edges fall midway between 4 MS/s samples and the amplitude is high, because under these a timing detector
  // that weighs the sizes of the rails' transitions walks the window late
  localparam int  PhaseFrames  = 48;
  localparam int  PhaseLead    = 2;
  localparam int  PhaseMost    = 5;
  localparam int  PhaseLong    = 8;
  localparam real PhaseOffset  = 2500.0 / 16.0e6;
  localparam int  PhaseStrobe  = 48;
  localparam int  PhaseGap     = 1500;

  // every last symbol is one of 8 to 15, which correlate weakly with the preamble symbol at the end of a frame
  logic [7:0] phase_payload [4][PhaseMost] = '{'{8'h9C, 8'h3A, 8'h86, 8'h51, 8'hE8}, '{8'h5E, 8'h21, 8'hF0, 8'h4D, 8'hA3},
                                                '{8'h00, 8'hFF, 8'hB7, 8'h62, 8'h9A}, '{8'hC3, 8'h96, 8'hD0, 8'h1F, 8'h8B}};

  // a variable bound, as in the drift frames
  int phase_frames = PhaseFrames;
  int phase_shape;
  int phase_tone;
  int phase_degrees;
  int phase_text;
  int phase_thresh;
  int phase_bytes;
  int phase_preamble;
  int phase_slot;
  int phase_lower;

  // frame f: shape, offset and phase from its number, channel f mod 8, slot f / 8
  function automatic void phase_pick(int f);
    phase_shape = f / 24;
    phase_tone = (f / 12) % 2;
    phase_degrees = 30 * (f % 12);
    phase_text = (f / 3) % 4;
  endfunction

  function automatic int phase_symbol(int n);
    logic [7:0] value;
    if (n < phase_preamble)
      return 0;
    n = n - phase_preamble;
    if (n / 2 == 0)
      value = 8'hA7;
    else if (n / 2 == 1)
      value = phase_bytes;
    else
      value = phase_payload[phase_text][n / 2 - 2];
    return (value >> (4 * (n % 2))) & 15;
  endfunction

  function automatic int phase_symbols();
    return phase_preamble + 2 * (2 + phase_bytes);
  endfunction

  // half-sine sampled from the chip edge, so every edge has a zero sample
  function automatic real phase_pulse(int n);
    return (phase_shape == 0) ? $sin(Pi * (n % 16) / 16.0) : 1.0;
  endfunction

  // the frame of channel c, its first chip edge at input sample PhaseLead
  function automatic void phase_wave(int c, real amplitude, int count);
    int chips;
    int index;
    int k;
    real rail_i;
    real rail_q;
    real turns;
    chips = 32 * phase_symbols();
    drift_i[c].delete();
    drift_q[c].delete();
    for (int n = 0; n < count; n++) begin
      rail_i = 0.0;
      rail_q = 0.0;
      k = n - PhaseLead;
      index = k / 16;
      if (k >= 0 && 2 * index < chips)
        rail_i = ((chip(phase_symbol(2 * index / 32), (2 * index) % 32) != 0) ? 1.0 : -1.0) * phase_pulse(k);
      index = (k - 8) / 16;
      if (k >= 8 && 2 * index + 1 < chips)
        rail_q = ((chip(phase_symbol((2 * index + 1) / 32), (2 * index + 1) % 32) != 0) ? 1.0 : -1.0) * phase_pulse(k - 8);
      turns = ((2 * drift_bin[c] - 7) * StepReset / 262144.0 + phase_tone * PhaseOffset) * n + phase_degrees / 360.0;
      drift_i[c].push_back(quantize(amplitude * (rail_i * $cos(2.0 * Pi * turns) - rail_q * $sin(2.0 * Pi * turns))));
      drift_q[c].push_back(quantize(amplitude * (rail_i * $sin(2.0 * Pi * turns) + rail_q * $cos(2.0 * Pi * turns))));
    end
  endfunction

  // highest metric before the end of the preamble symbol, and the metric and bin at its end
  task automatic phase_metrics(int c, int amplitude, output int pre, output int at_end, output int bin);
    int best_bin;
    int value;
    phase_wave(c, real'(amplitude), 4 * 64 + 8);
    drift_front(c, 64);
    pre = 0;
    for (int m = 0; m < 63; m++) begin
      value = drift_best(m, best_bin);
      if (value > pre)
        pre = value;
    end
    at_end = drift_best(63, bin);
  endtask

  // amplitude three quarters up the range that decides at the end of the preamble symbol, or a quarter lower each time
  // the frame's end reaches the threshold, found from the metrics at amplitude 64 and then checked, and the whole
  // frame at that amplitude
  task automatic phase_fit(int c, output int metric, output int bin);
    int pre;
    int at_end;
    int low;
    int high;
    int top;
    int amplitude;
    int last;
    int best_bin;
    string problem;
    metric = 0;
    phase_metrics(c, 64, pre, at_end, bin);
    low = (64 * phase_thresh + at_end - 1) / at_end;
    high = (pre == 0) ? 127 : (64 * phase_thresh - 1) / pre;
    top = (high > 127) ? 127 : high;
    last = 63 + 64 * (phase_symbols() - 1);
    for (int quarters = 3; quarters >= 0 && metric == 0; quarters--) begin
      amplitude = low + quarters * (top - low) / 4;
      phase_metrics(c, amplitude, pre, at_end, bin);
      if (low > high || pre >= phase_thresh || at_end < phase_thresh) begin
        problem = $sformatf("no amplitude decides channel %0d at the end of its preamble symbol (shape %0d, offset %0d, %0d deg)",
                            c, phase_shape, phase_tone, phase_degrees);
        continue;
      end
      phase_wave(c, real'(amplitude), 4 * (last + 1) + 8 + PhaseLead);
      drift_front(c, last + 130);
      metric = drift_best(63, best_bin);
      for (int m = last - 16; m < last + 130 && metric != 0; m++) begin
        if (drift_best(m, best_bin) >= phase_thresh) begin
          problem = $sformatf("the frame on channel %0d reaches the threshold again at its end (sample %0d)", c, m);
          metric = 0;
        end
      end
      if (metric != 0 && quarters < 3)
        phase_lower++;
    end
    if (metric == 0)
      fail({"phases: ", problem});
  endtask

  // strobes, decisions and frame words of all frames; frames start on a multiple of 256 4 MS/s samples, where the
  // bin rotator is back at phase 0, so each frame is fitted as if it started the channel
  task automatic phase_case(longint base);
    int wave_i [8][$];
    int wave_q [8][$];
    int metric;
    int bin;
    int c;
    int slot;
    int start;
    longint cycle;
    longint done;
    logic [47:0] strobes [$];
    logic [55:0] bytes;
    dfe_count = 0;
    dec_count = 0;
    frame_count = 0;
    phase_lower = 0;
    drift_reference();
    for (int f = 0; f < phase_frames; f++) begin
      phase_pick(f);
      c = f % 8;
      slot = f / 8;
      phase_fit(c, metric, bin);
      if (metric == 0)
        return;

      // a frame decided on a neighbouring bin starts its demodulator a whole bin more offset than it follows
      if (bin != drift_bin[c]) begin
        fail($sformatf("phases: frame %0d on channel %0d is decided on bin %0d, not its own bin %0d", f, c, bin, drift_bin[c]));
        return;
      end
      start = slot * phase_slot;
      while (wave_i[c].size() < start) begin
        wave_i[c].push_back(0);
        wave_q[c].push_back(0);
      end
      foreach (drift_i[c][n]) begin
        wave_i[c].push_back(drift_i[c][n]);
        wave_q[c].push_back(drift_q[c][n]);
      end
      cycle = base + (7 + PhaseGap) * c + PhaseStrobe * (start + 4 * 63 + 3);
      dec_count++;
      dec_mem[dec_count] = {24'(cycle), 3'(c), 3'(bin), 13'(metric), 21'h0};
      frame_count++;
      frame_mem[frame_count] = {3'(c), 1'b0, 8'h0, 32'(cycle), 4'h0, 1'b0, 3'(bin), 8'(phase_bytes), 5'h01, 3'(c)};
      bytes = '0;
      for (int k = 0; k < phase_bytes; k++)
        bytes[8 * k +: 8] = phase_payload[phase_text][k];
      frame_count++;
      frame_mem[frame_count] = {3'(c), 1'b0, bytes, 3'(phase_bytes), 1'b1, 1'b0, 3'(c)};
    end

    // strobes of every channel at the highest input rate over all slots and a margin, sorted by cycle and then channel
    done = base + (7 + PhaseGap) * 7 + PhaseStrobe * (PhaseFrames / 8) * phase_slot + 4000;
    strobes.delete();
    for (int ch = 0; ch < drift_channels; ch++) begin
      for (int k = 0; base + (7 + PhaseGap) * ch + PhaseStrobe * k <= done; k++) begin
        cycle = base + (7 + PhaseGap) * ch + PhaseStrobe * k;
        strobes.push_back({24'(cycle), 5'h0, 3'(ch), 8'((k < wave_i[ch].size()) ? wave_i[ch][k] : 0),
                           8'((k < wave_q[ch].size()) ? wave_q[ch][k] : 0)});
      end
    end
    strobes.sort();
    if (strobes.size() >= DfeSize) begin
      fail($sformatf("phases: %0d strobes do not fit the stimulus memory", strobes.size()));
      return;
    end
    foreach (strobes[k])
      dfe_mem[k + 1] = strobes[k];
    dfe_count = strobes.size();
    $display("phases: %0d frames of %0d bytes, %0d at a lower amplitude, %0d strobes from cycle %0d",
             PhaseFrames, phase_bytes, phase_lower, dfe_count, base);
  endtask

  // after an nb reset, with BIN_STEP and NCO_FREQ at their reset values
  task automatic run_phases();
    reset_checked(1'b1, 1'b0, 1'b0, 0);
    phase_thresh = ThreshReset;
    apb_write(RegThresh, 32'(phase_thresh));

    // a slot holds the frame and 64 samples more, rounded up to 256 samples, the period of the bin rotator phases
    if (!$value$plusargs("phase_bytes=%d", phase_bytes) || phase_bytes < 1 || phase_bytes > PhaseMost)
      phase_bytes = 3;
    if (!$value$plusargs("phase_preamble=%d", phase_preamble) || phase_preamble < 1 || phase_preamble > PhaseLong)
      phase_preamble = PhaseLong;
    phase_slot = 1024 * ((64 * phase_symbols() + 64 + 255) / 256);
    phase_case(longint'(tb_edge) + 500);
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
    epochs_final(1'b0);
    decisions_final();
  endtask

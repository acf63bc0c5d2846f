`timescale 1ns/1fs

module pulse_mon #(
  parameter real FAST_HIGH = 0.5
) (
  input logic clk,
  input logic pll
);
  realtime rise_t = -1000;
  realtime fall_t = -1000;
  int fast = 0;
  int slow = 0;
  int bad = 0;
  realtime first_fast = -1;
  realtime last_fast = -1;
  realtime last_slow = -1;
  realtime fast_rises[$];
  realtime pll_edges[$];

  always @(posedge pll) pll_edges.push_back($realtime);

  always @(posedge clk) begin
    if ($realtime - fall_t < FAST_HIGH - 0.02 && fall_t > 0) begin
      bad++;
      $display("BAD low gap %0.3f ns at %0.3f", $realtime - fall_t, $realtime);
    end
    rise_t = $realtime;
  end

  always @(negedge clk) begin
    realtime w;
    w = $realtime - rise_t;
    fall_t = $realtime;
    if (w > FAST_HIGH - 0.02 && w < FAST_HIGH + 0.02) begin
      fast++;
      if (first_fast < 0) first_fast = rise_t;
      last_fast = rise_t;
      fast_rises.push_back(rise_t);
    end else if (w > 4.98 && w < 5.02) begin
      slow++;
      last_slow = rise_t;
    end else if (rise_t > 0) begin
      bad++;
      $display("BAD high pulse %0.3f ns at %0.3f", w, rise_t);
    end
  end

  task automatic clear();
    fast = 0; slow = 0; first_fast = -1;
    fast_rises.delete();
    pll_edges.delete();
  endtask

  // pll edges after the scan gate closed, numbered from 1
  function automatic int edge_number(realtime close_t, realtime t, bit count_close);
    int n = 0;
    foreach (pll_edges[e]) begin
      if ((pll_edges[e] > close_t || (count_close && pll_edges[e] == close_t)) && pll_edges[e] <= t) n++;
    end
    return n;
  endfunction

  // A pll edge on the closing scan_clk edge may or may not see the gate
  // closed, as in a real synchronizer, so either numbering is accepted.
  function automatic bit positions_match(realtime close_t, logic [3:0] mask, int first_edge, output string where, output bit coincident);
    bit matched = 0;
    coincident = 0;
    foreach (pll_edges[e]) if (pll_edges[e] == close_t) coincident = 1;
    for (int count_close = 0; count_close <= int'(coincident); count_close++) begin
      logic [3:0] seen = 0;
      bit stray = 0;
      string list = "";
      foreach (fast_rises[p]) begin
        int n = edge_number(close_t, fast_rises[p], count_close);
        list = {list, $sformatf(" %0d", n)};
        if (n >= first_edge && n < first_edge + 4 && !seen[n - first_edge]) seen[n - first_edge] = 1;
        else stray = 1;
      end
      if (seen == mask && !stray) matched = 1;
      if (count_close == 0) where = (list == "") ? " none" : list;
    end
    return matched;
  endfunction
endmodule

module nbrx_occ_tb;

  logic clk_nb = 0;
  logic clk_uwb = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [3:0] mask_nb = 0;
  logic [3:0] mask_uwb = 0;
  bit pclk_run = 1;

  bit nb_shift = 0;
  initial begin
    #0.21;
    forever begin
      #0.5;
      clk_nb = ~clk_nb;
      if (nb_shift && !clk_nb) begin
        #0.137;
        nb_shift = 0;
      end
    end
  end
  initial begin
    #0.47;
    forever #0.5008015 clk_uwb = ~clk_uwb;
  end
  initial begin
    #0.9;
    forever begin
      #2.5;
      if (pclk_run) pclk = ~pclk;
    end
  end

  logic nb_out, uwb_out, p_out;

  nbrx_occ u_occ_nb (.pll_clk(clk_nb), .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode), .mask(mask_nb), .clk_out(nb_out));
  nbrx_occ u_occ_uwb (.pll_clk(clk_uwb), .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode), .mask(mask_uwb), .clk_out(uwb_out));
  nbrx_clkmux u_mux (.pclk(pclk), .scan_clk(scan_clk), .test_mode(test_mode), .clk_out(p_out));

  pulse_mon #(.FAST_HIGH(0.5)) m_nb (.clk(nb_out), .pll(clk_nb));
  pulse_mon #(.FAST_HIGH(0.5008015)) m_uwb (.clk(uwb_out), .pll(clk_uwb));
  pulse_mon #(.FAST_HIGH(2.5)) m_p (.clk(p_out), .pll(pclk));

`ifdef GATED
  // one inferred clock gate behind each occ, its SE on scan_en as the scan stage wires it
  logic gate_en_nb = 0;
  logic gate_en_uwb = 0;
  logic nb_gated, uwb_gated;

  nbrx_gate_nb_netlist u_gate_nb (.clk(nb_out), .se(scan_en), .ena(gate_en_nb), .gclk(nb_gated));
  nbrx_gate_uwb_netlist u_gate_uwb (.clk(uwb_out), .se(scan_en), .ena(gate_en_uwb), .gclk(uwb_gated));

  pulse_mon #(.FAST_HIGH(0.5)) m_nb_gated (.clk(nb_gated), .pll(clk_nb));
  pulse_mon #(.FAST_HIGH(0.5008015)) m_uwb_gated (.clk(uwb_gated), .pll(clk_uwb));

  // reference: a pulse passes when SE or ENA is high at the rising edge of the occ output
  int gated_expected_nb = 0;
  int gated_expected_uwb = 0;
  always @(posedge nb_out) if (scan_en || gate_en_nb) gated_expected_nb++;
  always @(posedge uwb_out) if (scan_en || gate_en_uwb) gated_expected_uwb++;

  int gated_patterns [2][2];
  int gated_pulses_nb = 0;
  int gated_pulses_uwb = 0;

  function automatic bit same_rises(realtime a [$], realtime b [$]);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  task automatic gated_counts(string phase);
    if (m_nb_gated.fast + m_nb_gated.slow != gated_expected_nb)
      fail($sformatf("%s: gated nb pulses %0d, reference %0d", phase, m_nb_gated.fast + m_nb_gated.slow, gated_expected_nb));
    if (m_uwb_gated.fast + m_uwb_gated.slow != gated_expected_uwb)
      fail($sformatf("%s: gated uwb pulses %0d, reference %0d", phase, m_uwb_gated.fast + m_uwb_gated.slow, gated_expected_uwb));
  endtask

  task automatic gated_clear();
    m_nb_gated.clear(); m_uwb_gated.clear();
    m_nb_gated.slow = 0; m_uwb_gated.slow = 0;
    gated_expected_nb = 0;
    gated_expected_uwb = 0;
  endtask

  // enables changed half a quarter period after either edge, so also while the clock is high
  task automatic toggle_enables(int count);
    repeat (count) begin
      fork
        begin
          if ($urandom % 2) @(posedge nb_out); else @(negedge nb_out);
          #0.13;
          gate_en_nb = 1'($urandom);
        end
        begin
          if ($urandom % 2) @(posedge uwb_out); else @(negedge uwb_out);
          #0.19;
          gate_en_uwb = 1'($urandom);
        end
      join
      #(1.1 * ($urandom % 7));
    end
  endtask
`endif

  int errors = 0;
  task automatic fail(string msg);
    errors++;
    $display("FAIL %0t: %s", $time, msg);
  endtask

  // reference: a scan pulse passes when scan_en was high at the previous falling edge
  logic model_open = 0;
  int expected_scan = 0;
  realtime model_close_t = 0;
  always @(negedge scan_clk) begin
    if (model_open && !scan_en) model_close_t = $realtime;
    model_open = scan_en;
  end
  always @(posedge scan_clk) if (model_open && test_mode) expected_scan++;

  // follow check: output equals the pll clock a quarter period after each edge
  realtime nb_last_mismatch = 0;
  realtime uwb_last_mismatch = 0;
  realtime p_last_mismatch = 0;
  always @(clk_nb) begin
    #0.25;
    if (nb_out !== clk_nb) nb_last_mismatch = $realtime;
  end
  always @(clk_uwb) begin
    #0.25;
    if (uwb_out !== clk_uwb) uwb_last_mismatch = $realtime;
  end
  always @(pclk) begin
    #1;
    if (p_out !== pclk) p_last_mismatch = $realtime;
  end

  task automatic scan_cycles(int n);
    repeat (n) begin
      scan_clk = 1;
      #5;
      scan_clk = 0;
      #5;
    end
  endtask

  // Mask bit i passes pll edge 7 + i after the scan gate closes: two
  // synchronizer edges, four guard cycles, and one to load the enable register.
  localparam int FIRST_EDGE = 7;

  function automatic string mask_edges(logic [3:0] mask);
    string list = "";
    for (int i = 0; i < 4; i++) if (mask[i]) list = {list, $sformatf(" %0d", FIRST_EDGE + i)};
    return (list == "") ? " none" : list;
  endfunction

  int coincident_closes = 0;
  int position_misses = 0;

  real delay_min = 1000;
  real delay_max = 0;
  int total_nb = 0;
  int total_uwb = 0;
  int patterns = 0;
  int cap_pulses_nb [2];
  int cap_pulses_uwb [2];

  // one capture pattern, scan_en changing at the given phase after a rising edge
  task automatic capture(real fall_phase, real rise_phase, bit stop_low);
    int scan_before_nb, scan_before_uwb, exp_before, fast_nb, fast_uwb;
`ifdef GATED
    // enables set in the shift before the pattern, as a scan load would; nb set in two patterns of three, uwb in every other
    fork
      begin
        #2;
        gate_en_nb = (patterns % 3) != 1;
        gate_en_uwb = (patterns % 2) == 0;
      end
    join_none
`endif
    scan_cycles(3);
    m_nb.clear(); m_uwb.clear();
`ifdef GATED
    gated_clear();
`endif
    scan_before_nb = m_nb.slow;
    scan_before_uwb = m_uwb.slow;
    exp_before = expected_scan;
    fork
      begin
        #(fall_phase);
        scan_en = 0;
      end
    join_none
    scan_cycles(2);
    if (stop_low) begin
      #200;
    end else begin
      scan_cycles(20);
    end
    fork
      begin
        #(rise_phase);
        scan_en = 1;
      end
    join_none
    scan_cycles(4);
    if (m_nb.fast != $countones(mask_nb)) fail($sformatf("nb pulses %0d mask %b phases %0.2f %0.2f stop %0d", m_nb.fast, mask_nb, fall_phase, rise_phase, stop_low));
    if (m_uwb.fast != $countones(mask_uwb)) fail($sformatf("uwb pulses %0d mask %b phases %0.2f %0.2f stop %0d", m_uwb.fast, mask_uwb, fall_phase, rise_phase, stop_low));
    begin
      string where;
      bit coincident_nb, coincident_uwb;
      if (!m_nb.positions_match(model_close_t, mask_nb, FIRST_EDGE, where, coincident_nb)) begin
        position_misses++;
        fail($sformatf("nb pulses on pll edges%s after closing, mask %b wants%s, phases %0.2f %0.2f stop %0d", where, mask_nb, mask_edges(mask_nb), fall_phase, rise_phase, stop_low));
      end
      if (!m_uwb.positions_match(model_close_t, mask_uwb, FIRST_EDGE, where, coincident_uwb)) begin
        position_misses++;
        fail($sformatf("uwb pulses on pll edges%s after closing, mask %b wants%s, phases %0.2f %0.2f stop %0d", where, mask_uwb, mask_edges(mask_uwb), fall_phase, rise_phase, stop_low));
      end
      coincident_closes += int'(coincident_nb) + int'(coincident_uwb);
    end
    if (m_nb.slow - scan_before_nb != expected_scan - exp_before) fail("nb scan pulse count");
    if (m_uwb.slow - scan_before_uwb != expected_scan - exp_before) fail("uwb scan pulse count");
    if (mask_nb[0]) begin
      realtime d;
      d = m_nb.first_fast - model_close_t;
      if (d < 0 || d > 60) fail($sformatf("nb first pulse %0.2f ns after closing", d));
      if (d < delay_min) delay_min = d;
      if (d > delay_max) delay_max = d;
    end
    if (mask_uwb[0]) begin
      realtime d;
      d = m_uwb.first_fast - model_close_t;
      if (d < 0 || d > 60) fail($sformatf("uwb first pulse %0.2f ns after closing", d));
      if (d < delay_min) delay_min = d;
      if (d > delay_max) delay_max = d;
    end
`ifdef GATED
    gated_counts($sformatf("pattern %0d", patterns));
    if (m_nb_gated.fast != (gate_en_nb ? m_nb.fast : 0) || (gate_en_nb && !same_rises(m_nb_gated.fast_rises, m_nb.fast_rises)))
      fail($sformatf("gated nb: %0d pulses with the enable %s, occ gave %0d, mask %b", m_nb_gated.fast, gate_en_nb ? "set" : "clear", m_nb.fast, mask_nb));
    if (m_uwb_gated.fast != (gate_en_uwb ? m_uwb.fast : 0) || (gate_en_uwb && !same_rises(m_uwb_gated.fast_rises, m_uwb.fast_rises)))
      fail($sformatf("gated uwb: %0d pulses with the enable %s, occ gave %0d, mask %b", m_uwb_gated.fast, gate_en_uwb ? "set" : "clear", m_uwb.fast, mask_uwb));
    gated_patterns[0][gate_en_nb]++;
    gated_patterns[1][gate_en_uwb]++;
    gated_pulses_nb += m_nb_gated.fast;
    gated_pulses_uwb += m_uwb_gated.fast;
`endif
    total_nb += m_nb.fast;
    total_uwb += m_uwb.fast;
    patterns++;
  endtask


  initial begin
    string idle;
    if (!$value$plusargs("idle=%s", idle)) idle = "low";

    // functional mode from power-up with scan_clk idle
    scan_clk = (idle == "high");
`ifdef GATED
    #20;
    gated_clear();
    toggle_enables(40);
    gate_en_nb = 0;
    gate_en_uwb = 0;
    #5;
    gated_counts("functional");
    if (m_nb_gated.bad + m_uwb_gated.bad != 0) fail("bad gated pulses in functional mode");
    $display("gated, functional: %0d nb and %0d uwb pulses with the enables toggled at random, reference %0d and %0d",
             m_nb_gated.fast, m_uwb_gated.fast, gated_expected_nb, gated_expected_uwb);
    if ($realtime < 300) #(300 - $realtime);
`else
    #300;
`endif
    if (nb_last_mismatch > 5) fail($sformatf("nb clock follows only after %0.2f ns", nb_last_mismatch));
    if (uwb_last_mismatch > 5) fail($sformatf("uwb clock follows only after %0.2f ns", uwb_last_mismatch));
    if (p_last_mismatch > 20) fail($sformatf("pclk follows only after %0.2f ns", p_last_mismatch));
    if (m_nb.bad + m_uwb.bad + m_p.bad != 0) fail("bad pulses in functional mode");
    $display("functional, scan_clk held %s: clk_out follows after %0.2f ns (nb), %0.2f ns (uwb), %0.2f ns (pclk); pulses nb %0d uwb %0d pclk %0d",
             idle, nb_last_mismatch, uwb_last_mismatch, p_last_mismatch, m_nb.fast, m_uwb.fast, m_p.fast);

    // functional with scan_clk running
    scan_clk = 0;
    scan_cycles(10);
    if (nb_last_mismatch > 5 || uwb_last_mismatch > 5 || p_last_mismatch > 20) fail("functional mode with scan_clk running");

    // shift, test_mode changed while both clocks are low
    @(negedge pclk);
    #0.5;
    scan_en = 1;
    test_mode = 1;
    scan_cycles(4);
    m_nb.clear(); m_uwb.clear(); m_p.clear();
    begin
      int exp_before;
      int nb_before, uwb_before, p_before;
      int gated_before_nb, gated_before_uwb;
      exp_before = expected_scan;
      nb_before = m_nb.slow; uwb_before = m_uwb.slow; p_before = m_p.slow;
`ifdef GATED
      gated_before_nb = m_nb_gated.slow;
      gated_before_uwb = m_uwb_gated.slow;
`endif
      scan_cycles(20);
      if (m_nb.slow - nb_before != 20 || m_uwb.slow - uwb_before != 20 || m_p.slow - p_before != 20) fail("shift pulse count");
`ifdef GATED
      if (m_nb_gated.slow - gated_before_nb != 20 || m_uwb_gated.slow - gated_before_uwb != 20)
        fail($sformatf("gated shift pulses %0d nb, %0d uwb with the enables clear", m_nb_gated.slow - gated_before_nb, m_uwb_gated.slow - gated_before_uwb));
      $display("gated, shift: 20 scan_clk cycles give %0d nb, %0d uwb pulses with the enables clear",
               m_nb_gated.slow - gated_before_nb, m_uwb_gated.slow - gated_before_uwb);
`endif
      if (m_nb.fast + m_uwb.fast + m_p.fast != 0) fail("functional pulses in shift");
      $display("shift: 20 scan_clk cycles give %0d nb, %0d uwb, %0d pclk pulses, %0d fast", m_nb.slow - nb_before, m_uwb.slow - uwb_before, m_p.slow - p_before, m_nb.fast + m_uwb.fast + m_p.fast);
      // pclk stopped high and low in test mode
      pclk_run = 0;
      #7;
      p_before = m_p.slow;
      scan_cycles(10);
      if (m_p.slow - p_before != 10 || m_p.fast != 0) fail("clkmux with pclk stopped");
      pclk_run = 1;
      #2.5;
      pclk_run = 0;
      p_before = m_p.slow;
      scan_cycles(10);
      if (m_p.slow - p_before != 10 || m_p.fast != 0) fail("clkmux with pclk stopped");
      pclk_run = 1;
    end

    // capture sweep
    for (int m = 0; m < 2; m++) begin
      mask_nb = m ? 4'b1111 : 4'b0110;
      mask_uwb = m ? 4'b0110 : 4'b1111;
      for (int s = 0; s < 2; s++) begin
        for (int f = 0; f < 20; f++) begin
          for (int r = 0; r < 20; r++) begin
            capture(0.05 + 0.5 * f, 0.3 + 0.5 * r, s);
            nb_shift = 1;
          end
        end
      end
      cap_pulses_nb[m] = total_nb;
      cap_pulses_uwb[m] = total_uwb;
    end

    // asymmetric and zero masks, every fall phase in both stop modes
    begin
      logic [3:0] pairs [8][2] = '{'{4'b0001, 4'b1000}, '{4'b0010, 4'b0100}, '{4'b1000, 4'b0001}, '{4'b0100, 4'b0010},
                                   '{4'b1011, 4'b1101}, '{4'b1101, 4'b1011}, '{4'b0000, 4'b0111}, '{4'b1110, 4'b0000}};
      for (int p = 0; p < 8; p++) begin
        mask_nb = pairs[p][0];
        mask_uwb = pairs[p][1];
        for (int s = 0; s < 2; s++) begin
          for (int f = 0; f < 20; f++) begin
            capture(0.05 + 0.5 * f, 0.3 + 0.5 * ((f + 7 * p + 3 * s) % 20), s);
            nb_shift = 1;
          end
        end
      end
    end

    // random masks, drawn afresh for each pattern
    begin
      string drawn_nb = "";
      string drawn_uwb = "";
      for (int s = 0; s < 2; s++) begin
        for (int f = 0; f < 20; f++) begin
          mask_nb = 4'($urandom);
          mask_uwb = 4'($urandom);
          drawn_nb = {drawn_nb, $sformatf("%h", mask_nb)};
          drawn_uwb = {drawn_uwb, $sformatf("%h", mask_uwb)};
          capture(0.05 + 0.5 * f, 0.3 + 0.5 * ((3 * f + 11 * s) % 20), s);
          nb_shift = 1;
        end
      end
      $display("random masks, nb: %s", drawn_nb);
      $display("random masks, uwb: %s", drawn_uwb);
    end

    $display("capture: %0d patterns, nb pulses %0d, uwb pulses %0d, mask bit 0 pulse %0.2f to %0.2f ns after the scan gate closed",
             patterns, total_nb, total_uwb, delay_min, delay_max);
    $display("pulse positions: %0d of %0d outputs off mask bit i on pll edge %0d + i after closing, %0d closes on a pll edge",
             position_misses, 2 * patterns, FIRST_EDGE, coincident_closes);
    $display("runt or merged pulses: nb %0d, uwb %0d, pclk %0d", m_nb.bad, m_uwb.bad, m_p.bad);
    if (m_nb.bad + m_uwb.bad + m_p.bad != 0) fail("bad pulses");
`ifdef GATED
    $display("gated, capture: nb enable set in %0d and clear in %0d patterns, %0d pulses; uwb set in %0d and clear in %0d, %0d pulses",
             gated_patterns[0][1], gated_patterns[0][0], gated_pulses_nb, gated_patterns[1][1], gated_patterns[1][0], gated_pulses_uwb);
    $display("gated, runt or merged pulses: nb %0d, uwb %0d", m_nb_gated.bad, m_uwb_gated.bad);
    if (m_nb_gated.bad + m_uwb_gated.bad != 0) fail("bad gated pulses");
`endif

    // back to functional
    scan_en = 0;
    scan_cycles(3);
    @(negedge pclk);
    #0.5;
    test_mode = 0;
    scan_cycles(3);
    #50;
    if (nb_last_mismatch < $realtime - 45 && uwb_last_mismatch < $realtime - 45) ;
    else fail("no return to functional clocks");

    if (errors == 0) $display("TB PASS");
    else $display("TB FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

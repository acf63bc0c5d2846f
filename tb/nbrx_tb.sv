`timescale 1ns/1ps

module nbrx_tb;

  // dut ports
  logic [63:0] dfe_i;
  logic [63:0] dfe_q;
  logic [7:0]  dfe_strobe;
  logic [63:0] frame_data;
  logic        frame_valid;
  logic        frame_ready;
  logic [47:0] uwb_time;
  logic [71:0] epoch_data;
  logic        epoch_valid;
  logic        epoch_ready;
  logic [47:0] hop_chan;
  logic [7:0]  hop_strobe;
  logic        pclk;
  logic        presetn;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        clk_nb;
  logic        rst_nb_n;
  logic        clk_uwb;
  logic        rst_uwb_n;

  nbrx dut (.*);

  // clock plan
  localparam real UwbPeriod  = 1.001603;
  localparam real UwbPhase   = 0.25;
  localparam real PclkPeriod = 5.0;
  localparam real PclkPhase  = 2.5;
  localparam real ResetMin   = 20.0;
  localparam int  LatencyMax = 14;
  localparam int  Near       = 8;

  real   nb_period = 1.0;
  string test = "";
  int    errors;
  int    notes;
  bit    clocks_on = 1'b0;
  bit    uwb_stopped;
  int    scan_mode;
  real   scan_drop_at;
  bit    scan_run;
  bit    scan_hold;
  real   scan_rise_at = -1.0e9;

  // edge counts
  longint nb_abs;
  longint uwb_abs;
  longint pclk_abs;
  longint tb_edge;
  longint tb1_abs;
  longint tb_prev_edge;
  longint tb1_prev_abs;
  longint uwb1_abs;
  logic [47:0] uwb0;

  // reset bookkeeping
  real nb_rst_at  = -1.0e9;
  real nb_rel_at  = -1.0e9;
  real uwb_rst_at = -1.0e9;
  real uwb_rel_at = -1.0e9;
  real p_rst_at   = -1.0e9;
  real p_rel_at   = -1.0e9;
  real rw_at [$];
  real rw_rel [$];
  bit  armed;

  function automatic real nb_edge_time(longint k);
    return (k - 0.5) * nb_period;
  endfunction

  function automatic real uwb_edge_time(longint j);
    return UwbPhase + (j - 1) * UwbPeriod;
  endfunction

  function automatic real pclk_edge_time(longint k);
    return PclkPhase + (k - 1) * PclkPeriod;
  endfunction

  function automatic longint pclk_edge_after(real t);
    longint k;
    k = longint'($floor((t - PclkPhase) / PclkPeriod)) + 1;
    while (pclk_edge_time(k) <= t)
      k++;
    return k;
  endfunction

  function automatic longint uwb_edge_after(real t);
    longint j;
    j = longint'($floor((t - UwbPhase) / UwbPeriod)) + 1;
    while (uwb_edge_time(j) <= t)
      j++;
    return j;
  endfunction

  function automatic real edge_distance(real t, real phase, real period);
    real x;
    x = (t - phase) / period;
    x = (x - $floor(x)) * period;
    return (x < period - x) ? x : period - x;
  endfunction

  function automatic bit safe_time(real t);
    return edge_distance(t, 0.5 * nb_period, nb_period) > 0.12 &&
           edge_distance(t, UwbPhase, UwbPeriod) > 0.12 &&
           edge_distance(t, PclkPhase, PclkPeriod) > 0.12;
  endfunction

  // uwb time at a real instant, as whole count and fraction
  function automatic void uwb_at(real t, output logic [47:0] whole, output real frac);
    real x;
    longint j;
    x = (t - UwbPhase) / UwbPeriod + 1.0;
    j = longint'($floor(x));
    frac = x - j;
    whole = uwb0 + 48'(j - uwb1_abs);
  endfunction

  function automatic longint tb_now();
    return (tb_edge >= 4) ? tb_edge - 4 : 0;
  endfunction

  task automatic fail(string msg);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, msg);
    if (errors >= 25)
      finish_run();
  endtask

  task automatic note(string msg);
    notes++;
    $display("note %0.3f ns: %s", $realtime, msg);
  endtask

  task automatic finish_run();
    $display("run %s ended at %0.3f ns with %0d errors, %0d notes", test, $realtime, errors, notes);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  `include "nbrx_tb_cases.svh"
  `include "nbrx_tb_apb.svh"
  `include "nbrx_tb_sched.svh"
  `include "nbrx_tb_frames.svh"
  `include "nbrx_tb_runs.svh"
  `include "nbrx_tb_drift.svh"
  `include "nbrx_tb_phases.svh"
  `include "nbrx_tb_jump.svh"

  // clocks
  initial begin
    clk_nb = 1'b0;
    wait (clocks_on);
    for (longint k = 1; ; k++) begin
      #(nb_edge_time(k) - $realtime) clk_nb = 1'b1;
      #(k * nb_period - $realtime) clk_nb = 1'b0;
    end
  end

  initial begin
    clk_uwb = 1'b0;
    wait (clocks_on);
    for (longint j = 1; ; j++) begin
      #(uwb_edge_time(j) - $realtime) clk_uwb = !uwb_stopped;
      #(uwb_edge_time(j) + 0.5 * UwbPeriod - $realtime) clk_uwb = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    wait (clocks_on);
    for (longint k = 1; ; k++) begin
      #(pclk_edge_time(k) - $realtime) pclk = 1'b1;
      #(pclk_edge_time(k) + 0.5 * PclkPeriod - $realtime) pclk = 1'b0;
    end
  end

  // tester clock, or held high then low in scan_clk_idle before its shift episode
  initial begin
    scan_clk = 1'b0;
    wait (clocks_on);
    if (scan_mode != 0) begin
      scan_clk = 1'b1;
      wait (scan_drop_at > 0.0);
      #((scan_drop_at > $realtime) ? scan_drop_at - $realtime : 0.0);
      scan_clk = 1'b0;
      wait (scan_run);
      for (longint k = longint'($ceil($realtime / 10.0)) + 1; scan_run; k++) begin
        #(k * 10.0 - $realtime) scan_clk = 1'b1;
        scan_rise_at = $realtime;
        #(k * 10.0 + 5.0 - $realtime) scan_clk = 1'b0;
      end
    end else begin
      forever begin
        scan_clk = 1'b1;
        #5.0;
        scan_clk = 1'b0;
        #5.0;
      end
    end
  end

  // edge counts and timebase numbering
  always @(posedge clk_nb) begin
    nb_abs = nb_abs + 1;
    if (rst_nb_n === 1'b1) begin
      tb_edge = tb_edge + 1;
      if (tb_edge == 1)
        tb1_abs = nb_abs;
    end else begin
      if (tb_edge != 0) begin
        tb_prev_edge = tb_edge;
        tb1_prev_abs = tb1_abs;
      end
      tb_edge = 0;
    end
  end

  always @(posedge clk_uwb)
    uwb_abs = uwb_abs + 1;

  always @(posedge pclk)
    pclk_abs = pclk_abs + 1;

  // radio time, one step per clk_uwb cycle
  always @(negedge clk_uwb)
    uwb_time = uwb0 + 48'(uwb_abs + 1 - uwb1_abs);

  // run selection
  initial begin
    dfe_i = '0;
    dfe_q = '0;
    dfe_strobe = '0;
    frame_ready = 1'b0;
    epoch_ready = 1'b0;
    uwb_time = '0;
    presetn = 1'b0;
    rst_nb_n = 1'b0;
    rst_uwb_n = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    notes = 0;
    nb_abs = 0;
    uwb_abs = 0;
    pclk_abs = 0;
    tb_edge = 0;
    tb1_abs = 0;
    scan_mode = 0;
    scan_drop_at = -1.0;
    armed = 1'b0;
    if (!$value$plusargs("period_ns=%f", nb_period))
      nb_period = 1.0;
    if (!$value$plusargs("test=%s", test))
      test = "";
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "";
    run_main();
  end

endmodule

`timescale 1ns/1ps

module nbrx_xcheck_tb;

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
  logic        pclk = 1'b0;
  logic        presetn;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_clk = 1'b0;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        clk_nb = 1'b0;
  logic        rst_nb_n;
  logic        clk_uwb = 1'b0;
  logic        rst_uwb_n;

  nbrx dut (
    .dfe_i       (dfe_i),
    .dfe_q       (dfe_q),
    .dfe_strobe  (dfe_strobe),
    .frame_data  (frame_data),
    .frame_valid (frame_valid),
    .frame_ready (frame_ready),
    .uwb_time    (uwb_time),
    .epoch_data  (epoch_data),
    .epoch_valid (epoch_valid),
    .epoch_ready (epoch_ready),
    .hop_chan    (hop_chan),
    .hop_strobe  (hop_strobe),
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .clk_nb      (clk_nb),
    .rst_nb_n    (rst_nb_n),
    .clk_uwb     (clk_uwb),
    .rst_uwb_n   (rst_uwb_n)
  );

  // clock plan
  localparam real NbPeriod   = 1.0;
  localparam real NbPhase    = 0.5;
  localparam real UwbPeriod  = 1.001603;
  localparam real UwbPhase   = 0.25;
  localparam real PclkPeriod = 5.0;
  localparam real PclkPhase  = 2.5;
  localparam real ScanPeriod = 10.0;
  localparam real ResetLength = 20.0;
  localparam real ResetNotBefore = 40.0;
  localparam real EdgeGuard = 0.12;

  // register map
  localparam logic [11:0] RegId          = 12'h000;
  localparam logic [11:0] RegStatus      = 12'h004;
  localparam logic [11:0] RegOccMask     = 12'h008;
  localparam logic [11:0] RegThresh      = 12'h014;
  localparam logic [11:0] RegHoldoff     = 12'h018;
  localparam logic [11:0] RegNcoFreq     = 12'h020;
  localparam logic [11:0] RegLag0Sel     = 12'h040;
  localparam logic [11:0] RegLag0Data    = 12'h044;
  localparam logic [11:0] RegCorrUpdates = 12'h048;
  localparam logic [11:0] RegEventDrops  = 12'h05C;
  localparam logic [11:0] RegLastStamp   = 12'h060;
  localparam logic [11:0] RegStartLo     = 12'h100;
  localparam logic [11:0] RegStartHi     = 12'h104;
  localparam logic [11:0] RegEpochDrops  = 12'h108;
  localparam logic [11:0] RegTeStatus    = 12'h10C;
  localparam logic [11:0] RegChCtrl      = 12'h120;
  localparam logic [11:0] RegHop         = 12'h400;
  localparam logic [11:0] RegSched       = 12'h800;

  real    run_us = 10.0;
  bit     dont_care;
  int     trace_file;
  string  state_name;
  logic [31:0] free_state = 32'h1;
  bit     free_random;
  bit     verbose;
  bit     power_on;
  int     seed = 1;
  int     rng;
  real    reset_at;
  real    release_at;
  bit     checking;
  longint uwb_edges = 0;

  // traffic and check counts
  longint nb_cycles;
  longint uwb_cycles;
  longint pclk_cycles;
  int     dfe_samples;
  int     frame_words;
  int     epoch_words;
  int     hop_pulses;
  int     apb_accesses;
  int     apb_errors;

  function automatic real edge_distance(real t, real phase, real period);
    real x;
    x = (t - phase) / period;
    x = (x - $floor(x)) * period;
    return (x < period - x) ? x : period - x;
  endfunction

  function automatic bit safe_time(real t);
    return edge_distance(t, NbPhase, NbPeriod) > EdgeGuard &&
           edge_distance(t, UwbPhase, UwbPeriod) > EdgeGuard &&
           edge_distance(t, PclkPhase, PclkPeriod) > EdgeGuard;
  endfunction

  // a reset must change clear of every rising edge, at assertion and release
  function automatic real reset_time(real t);
    while (!safe_time(t) || !safe_time(t + ResetLength))
      t = t + 0.01;
    return t;
  endfunction

  // $isunknown is avoided because Icarus 13 evaluates it over the whole vector
  // when its argument is an indexed part-select
  function automatic bit has_x(logic [71:0] value);
    return (^value) === 1'bx;
  endfunction

  // Free inputs are x unless +free_seed is given, as in the two-state runs. Then
  // they come from a generator of their own, so that the stimulus stream stays
  // the same whatever the free values are.
  function automatic logic [31:0] free_bits();
    if (!free_random)
      return 'x;
    free_state = free_state ^ (free_state << 13);
    free_state = free_state ^ (free_state >> 17);
    free_state = free_state ^ (free_state << 5);
    return free_state;
  endfunction

  task automatic unknown(string name, string detail);
    $display("XCHECK FAIL %0.3f ns: %s is unknown (%s), %0.3f ns after the end of reset", $realtime, name, detail,
             $realtime - release_at);
    $fatal(1, "unknown output");
  endtask

  // Flops that the netlist simulation leaves x through the reset although their D
  // input is proven to equal the reset value while the reset is asserted. The
  // generated file forces that value on D for one clock edge after the release.
`ifdef XCHECK_PROVEN
  `include `XCHECK_PROVEN
`endif

  // Flops that take an x in the netlist simulation after the reset although their D
  // input is proven to be one value whatever the unknown inputs of its cone are. The
  // generated file forces that value on D at that clock edge of the named run.
`ifdef XCHECK_LOADS
  `include `XCHECK_LOADS
`endif

  // the nets of every netlist module, for tracing an unknown output to its sources
`ifdef XCHECK_SCOPES
  `include `XCHECK_SCOPES
`endif

  // sram_fill(seed), generated for the netlist's four-state runs
`ifdef XCHECK_SRAMS
  `include `XCHECK_SRAMS
`endif

  // Clocks, each edge from its index so that clk_uwb does not drift. Every clock
  // starts low from its declaration, because a random power-up 1 driven to 0 at
  // time 0 is a falling edge that the blocks on it may or may not see.
  initial begin
    for (longint k = 0; ; k++) begin
      #(NbPhase + k * NbPeriod - $realtime) clk_nb = 1'b1;
      #(NbPhase + (k + 0.5) * NbPeriod - $realtime) clk_nb = 1'b0;
    end
  end

  initial begin
    for (longint k = 0; ; k++) begin
      #(UwbPhase + k * UwbPeriod - $realtime) clk_uwb = 1'b1;
      #(UwbPhase + (k + 0.5) * UwbPeriod - $realtime) clk_uwb = 1'b0;
    end
  end

  initial begin
    for (longint k = 0; ; k++) begin
      #(PclkPhase + k * PclkPeriod - $realtime) pclk = 1'b1;
      #(PclkPhase + (k + 0.5) * PclkPeriod - $realtime) pclk = 1'b0;
    end
  end

  // tester clock, rising at 0 ns
  initial begin
    forever begin
      scan_clk = 1'b1;
      #(0.5 * ScanPeriod);
      scan_clk = 1'b0;
      #(0.5 * ScanPeriod);
    end
  end

  // radio time, one step per clk_uwb cycle
  always @(negedge clk_uwb) begin
    uwb_edges++;
    uwb_time = 48'h0000_2A00_0000 + 48'(uwb_edges);
  end

  // output consumers, ready three cycles in four from the end of reset
  always @(negedge clk_nb)
    if (checking)
      frame_ready = ($urandom % 4) != 0;

  always @(negedge clk_uwb)
    if (checking)
      epoch_ready = ($urandom % 4) != 0;

  // dfe samples on every channel at 16 MS/s, staggered, with x or random data
  // on the lanes without a strobe
  longint next_half [8];

  always @(negedge clk_nb) begin
    dfe_strobe = '0;
    for (int c = 0; c < 8; c++) begin
      if (checking && 2 * nb_cycles >= next_half[c]) begin
        dfe_strobe[c] = 1'b1;
        next_half[c] = next_half[c] + 125;
        dfe_samples++;
      end
      if (dfe_strobe[c] || !dont_care) begin
        dfe_i[8 * c +: 8] = 8'($urandom);
        dfe_q[8 * c +: 8] = 8'($urandom);
      end else begin
        dfe_i[8 * c +: 8] = free_bits();
        dfe_q[8 * c +: 8] = free_bits();
      end
    end
  end

  // apb master, inputs change at the falling edge of pclk
  task automatic apb_idle();
    psel = 1'b0;
    penable = 1'b0;
    if (dont_care) begin
      paddr = free_bits();
      pwrite = free_bits();
      pwdata = free_bits();
    end else begin
      paddr = '0;
      pwrite = 1'b0;
      pwdata = '0;
    end
  endtask

  task automatic apb(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit err);
    int waits;
    bit done;
    @(negedge pclk);
    paddr = addr;
    pwrite = write;
    pwdata = write ? wdata : (dont_care ? free_bits() : 32'h0);
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    forever begin
      done = pready === 1'b1;
      rdata = prdata;
      err = pslverr === 1'b1;
      @(negedge pclk);
      if (done)
        break;
      waits++;
      if (waits > 400) begin
        $display("XCHECK FAIL %0.3f ns: apb access to 0x%03h never completed", $realtime, addr);
        $fatal(1, "no apb response");
      end
    end
    if (verbose)
      $display("%0.3f ns: apb %s 0x%03h data 0x%h pslverr %b", $realtime, write ? "write" : "read", addr,
               write ? wdata : rdata, err);
    apb_accesses++;
    if (err)
      apb_errors++;
    apb_idle();
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    apb(addr, 1'b1, data, rdata, err);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    bit err;
    apb(addr, 1'b0, '0, data, err);
  endtask

  // the checks, every cycle of each output's clock from the end of reset
  always @(negedge clk_nb) begin
    if (checking) begin
      nb_cycles++;
      if (trace_file != 0)
        $fwrite(trace_file, "nb %0d frame_valid %b frame_data %h\n", nb_cycles, frame_valid, frame_valid ? frame_data : 64'h0);
      if (has_x(frame_valid))
        unknown("frame_valid", $sformatf("%b", frame_valid));
      if (frame_valid) begin
        frame_words++;
        if (has_x(frame_data))
          unknown("frame_data", $sformatf("%h with frame_valid high", frame_data));
      end
    end
  end

  always @(negedge clk_uwb) begin
    if (checking) begin
      uwb_cycles++;
      if (trace_file != 0)
        $fwrite(trace_file, "uwb %0d epoch_valid %b epoch_data %h epoch %h hop_strobe %b hop_chan %h\n", uwb_cycles, epoch_valid,
                epoch_valid ? epoch_data[71:48] : 24'h0, epoch_valid ? epoch_data[47:0] : 48'h0, hop_strobe, hop_chan & {{6{hop_strobe[7]}}, {6{hop_strobe[6]}}, {6{hop_strobe[5]}},
                {6{hop_strobe[4]}}, {6{hop_strobe[3]}}, {6{hop_strobe[2]}}, {6{hop_strobe[1]}}, {6{hop_strobe[0]}}});
      if (has_x(epoch_valid))
        unknown("epoch_valid", $sformatf("%b", epoch_valid));
      if (has_x(hop_strobe))
        unknown("hop_strobe", $sformatf("%b", hop_strobe));
      if (epoch_valid) begin
        epoch_words++;
        if (has_x(epoch_data))
          unknown("epoch_data", $sformatf("%h with epoch_valid high", epoch_data));
      end
      for (int c = 0; c < 8; c++) begin
        if (hop_strobe[c]) begin
          hop_pulses++;
          if (verbose)
            $display("%0.3f ns: hop strobe %0d, hop_chan %0d, uwb_time %h", $realtime, c, hop_chan[6 * c +: 6], uwb_time);
          if (has_x(hop_chan[6 * c +: 6]))
            unknown($sformatf("hop_chan[%0d:%0d]", 6 * c + 5, 6 * c), "with its hop_strobe high");
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_cycles++;
      if (trace_file != 0)
        $fwrite(trace_file, "pclk %0d pready %b pslverr %b prdata %h\n", pclk_cycles, pready, pslverr,
                (psel && penable && !pwrite && pready) ? prdata : 32'h0);
      if (has_x(pready))
        unknown("pready", $sformatf("%b", pready));
      if (has_x(pslverr))
        unknown("pslverr", $sformatf("%b", pslverr));
      if (psel && penable && !pwrite && pready && has_x(prdata))
        unknown("prdata", $sformatf("%h in the completing cycle of a read of 0x%03h", prdata, paddr));
    end
  end

  task automatic counters_at(real t);
    logic [31:0] data;
    #(t - $realtime);
    apb_read(RegLag0Data, data);
    apb_read(RegCorrUpdates, data);
    apb_read(RegEventDrops, data);
    apb_read(RegEpochDrops, data);
    apb_read(RegLastStamp, data);
  endtask

  // 0: rst_nb_n, 1: rst_uwb_n, each at its minimum length
  task automatic reset_alone(int domain);
    logic [31:0] data;
    real at;
    at = reset_time($realtime + 1.0);
    #(at - $realtime);
    if (domain == 0)
      rst_nb_n = 1'b0;
    else
      rst_uwb_n = 1'b0;
    fork
      begin
        #(ResetLength);
        rst_nb_n = 1'b1;
        rst_uwb_n = 1'b1;
      end
    join_none
    if (verbose && domain == 0)
      $display("%0.3f ns: rst_nb_n low for %0.1f ns", $realtime, ResetLength);
    if (verbose && domain == 1)
      $display("%0.3f ns: rst_uwb_n low for %0.1f ns", $realtime, ResetLength);
    repeat (2)
      @(posedge pclk);
    apb_read(domain == 0 ? RegThresh : RegTeStatus, data);
    #(at + ResetLength - $realtime);
    repeat (2)
      @(posedge pclk);
    apb_read(domain == 0 ? RegThresh : RegTeStatus, data);
  endtask

  // a few accesses of each kind: pclk registers, nb and uwb registers, both tables
  task automatic traffic();
    logic [31:0] data;
    logic [47:0] start;
    repeat (2)
      @(posedge pclk);
    apb_read(RegStatus, data);
    apb_read(RegThresh, data);
    data = 32'h3;
    while (data[1:0] != 2'b00)
      apb_read(RegStatus, data);
    apb_read(RegId, data);
    apb_write(RegOccMask, 32'h66);
    apb_read(12'h00C, data);
    apb_read(12'h200, data);
    for (int i = 0; i < 4; i++)
      apb_write(RegHop + 12'(4 * i), 32'(5 + 13 * i));
    apb_write(RegSched, 32'h0000_0400);
    apb_write(RegSched + 12'h4, 32'h0000_0004);
    apb_read(RegHop + 12'h8, data);
    apb_read(RegSched, data);
    apb_read(RegSched + 12'h4, data);
    start = uwb_time + 48'd1500;
    apb_write(RegStartLo, start[31:0]);
    apb_write(RegStartHi, {16'h0, start[47:32]});
    for (int c = 0; c < 8; c++)
      apb_write(RegChCtrl + 12'(4 * c), 32'h100);
    apb_read(RegTeStatus, data);
    apb_write(RegHoldoff, 32'h10);
    apb_write(RegNcoFreq + 12'h4, 32'h0123);
    apb_write(RegLag0Sel, 32'h09);
    apb_write(RegThresh, 32'h1);
    counters_at(release_at + 2500.0);

    // nb reset alone: an access refused during it, one right after it
    reset_alone(0);
    apb_write(RegThresh, 32'h1);
    counters_at(release_at + 4500.0);

    // uwb reset alone, then the channels restarted
    reset_alone(1);
    start = uwb_time + 48'd1200;
    apb_write(RegStartLo, start[31:0]);
    apb_write(RegStartHi, {16'h0, start[47:32]});
    for (int c = 0; c < 8; c += 3)
      apb_write(RegChCtrl + 12'(4 * c), 32'h100);
    forever
      counters_at($realtime + 1000.0);
  endtask

  initial begin
    void'($value$plusargs("run_us=%f", run_us));
    void'($value$plusargs("seed=%d", seed));
    dont_care = $test$plusargs("dont_care");
    begin
      string trace_name;
      int free_seed;
      if ($value$plusargs("trace=%s", trace_name)) begin
        trace_file = $fopen(trace_name, "w");
        if (trace_file == 0)
          $fatal(1, "cannot write %s", trace_name);
      end
      if ($value$plusargs("free_seed=%d", free_seed)) begin
        free_state = 32'h9E37_79B9 ^ 32'(free_seed);
        free_random = 1'b1;
      end
    end

    // every sram word known, before the first clock edge
`ifdef XCHECK_SRAMS
    begin
      int sram_seed;
      if ($value$plusargs("sram_seed=%d", sram_seed)) begin
        sram_fill(sram_seed);
        $display("xcheck: sram words random, seed %0d", sram_seed);
      end
    end
`endif
    verbose = $test$plusargs("verbose");
    power_on = $test$plusargs("power_on");
    rng = seed;
    void'($urandom(rng));

    // every input known from power-up, consumers not ready
    rst_nb_n = !power_on;
    rst_uwb_n = !power_on;
    presetn = !power_on;
    dfe_i = '0;
    dfe_q = '0;
    dfe_strobe = '0;
    frame_ready = 1'b0;
    epoch_ready = 1'b0;
    uwb_time = 48'h0000_2A00_0000;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = dont_care ? free_bits() : '0;
    apb_idle();
    checking = 1'b0;
    for (int c = 0; c < 8; c++)
      next_half[c] = 6 + 14 * c;

    // All three resets together at their minimum length, either from power-up
    // or after 40 ns of running clocks. The occ and pclk multiplexer enables
    // are defined only a few cycles after their clocks start, so the power-up
    // reset has less margin than the minimum length assumes.
    if (power_on) begin
      reset_at = 0.0;
      release_at = ResetLength;
      while (!safe_time(release_at))
        release_at = release_at + 0.01;
    end else begin
      reset_at = reset_time(ResetNotBefore);
      release_at = reset_at + ResetLength;
    end
    #(reset_at - $realtime);
    rst_nb_n = 1'b0;
    rst_uwb_n = 1'b0;
    presetn = 1'b0;
    #(release_at - $realtime);
    rst_nb_n = 1'b1;
    rst_uwb_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("xcheck: all resets low from %0.3f to %0.3f ns, seed %0d", reset_at, release_at, seed);
    if (dont_care && !free_random)
      $display("xcheck: free inputs driven x");
    else if (dont_care)
      $display("xcheck: free inputs driven with random values");

    // register state at the end of reset, for the netlist's comparison with the rtl
    if ($value$plusargs("state=%s", state_name)) begin
      $dumpfile(state_name);
      $dumpvars(0, dut);
      #(EdgeGuard / 2);
      $display("xcheck: state at the end of reset written to %s", state_name);
      $finish;
    end
`ifdef XCHECK_PROVEN
    proven_reset();
`endif
`ifdef XCHECK_LOADS
    begin
      string load_name;
      if ($value$plusargs("load=%s", load_name))
        proven_load(load_name);
    end
`endif
`ifdef XCHECK_SCOPES
    begin
      string dump_name;
      if ($value$plusargs("dump=%s", dump_name)) begin
        $dumpfile(dump_name);
        dump_scopes();
      end
    end
`endif

    fork
      traffic();
    join_none
    #(run_us * 1000.0);

    $display("xcheck: %0d clk_nb, %0d clk_uwb and %0d pclk cycles checked", nb_cycles, uwb_cycles, pclk_cycles);
    $display("xcheck: %0d dfe samples, %0d apb accesses (%0d with pslverr), %0d hop strobes, %0d epoch and %0d frame cycles with valid high",
             dfe_samples, apb_accesses, apb_errors, hop_pulses, epoch_words, frame_words);
    if (apb_accesses < 40 || apb_errors < 2 || dfe_samples == 0 || hop_pulses == 0 || epoch_words == 0) begin
      $display("XCHECK FAIL: too little traffic to judge the outputs");
      $fatal(1, "too little traffic");
    end
    $display("XCHECK PASS");
    if (trace_file != 0) begin
      $fclose(trace_file);
      trace_file = 0;
    end
    $finish;
  end

endmodule

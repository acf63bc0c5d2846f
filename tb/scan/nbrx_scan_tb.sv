`timescale 1ns/1ps

module nbrx_scan_tb;

  `include "chains.svh"

  logic clk_nb = 0;
  logic clk_uwb = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  // pll and apb clocks keep running, the occs must hold them off in shift
  initial forever #0.5 clk_nb = ~clk_nb;
  initial begin
    #0.31;
    forever #0.5008015 clk_uwb = ~clk_uwb;
  end
  initial begin
    #1.7;
    forever #2.5 pclk = ~pclk;
  end

  wire epoch_valid;
  wire frame_valid;
  wire pready;
  wire pslverr;
  wire [71:0] epoch_data;
  wire [63:0] frame_data;
  wire [47:0] hop_chan;
  wire [7:0] hop_strobe;
  wire [31:0] prdata;

  nbrx dut (
    .clk_nb      (clk_nb),
    .clk_uwb     (clk_uwb),
    .epoch_ready (1'b0),
    .epoch_valid (epoch_valid),
    .frame_ready (1'b0),
    .frame_valid (frame_valid),
    .pclk        (pclk),
    .penable     (1'b0),
    .pready      (pready),
    .presetn     (1'b1),
    .psel        (1'b0),
    .pslverr     (pslverr),
    .pwrite      (1'b0),
    .rst_nb_n    (1'b1),
    .rst_uwb_n   (1'b1),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .dfe_i       (64'd0),
    .dfe_q       (64'd0),
    .dfe_strobe  (8'd0),
    .epoch_data  (epoch_data),
    .frame_data  (frame_data),
    .hop_chan    (hop_chan),
    .hop_strobe  (hop_strobe),
    .paddr       (12'd0),
    .prdata      (prdata),
    .pwdata      (32'd0),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .uwb_time    (48'd0)
  );

  int longest = 1;
  int cycles;
  bit stream_in [CHAINS][];
  bit stream_out [CHAINS][];

  // one tester cycle: scan_clk rises at 0 ns, inputs change at 4 ns, scan_out is sampled before the next rise
  task automatic tester_cycle(logic [15:0] bits, output logic [15:0] sampled);
    scan_clk = 1;
    #4;
    scan_in = bits;
    #1;
    scan_clk = 0;
    #4.5;
    sampled = scan_out;
    #0.5;
  endtask

  // first delay and inversion under which scan_out repeats scan_in, or -1
  function automatic int fit(int chain, int limit, output bit inverted);
    for (int delay = 0; delay <= limit; delay++) begin
      bit first = stream_out[chain][delay] ^ stream_in[chain][0];
      bit good = 1;
      for (int j = delay; j < cycles && good; j++) begin
        if ((stream_out[chain][j] ^ stream_in[chain][j - delay]) != first) good = 0;
      end
      if (good) begin
        inverted = first;
        return delay;
      end
    end
    inverted = 0;
    return -1;
  endfunction

  function automatic string describe(int length, bit inverted);
    string inversion;
    if (length < 0) return "none";
    inversion = "not inverting";
    if (inverted) inversion = "inverting";
    return $sformatf("%0d flops, %s", length, inversion);
  endfunction

  initial begin
    int seed;
    int errors = 0;
    logic [15:0] bits;
    logic [15:0] sampled;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // alternating bits through the longest chain, then random bits for three times its length
    foreach (NETLIST_LENGTH[chain]) begin
      if (NETLIST_LENGTH[chain] > longest) longest = NETLIST_LENGTH[chain];
    end
    cycles = 4 * longest;
    foreach (stream_in[chain]) begin
      stream_in[chain] = new[cycles];
      stream_out[chain] = new[cycles];
      for (int k = 0; k < cycles; k++) begin
        stream_in[chain][k] = k < longest ? bit'((k + chain) % 2) : bit'($urandom % 2);
      end
    end

    // shift mode from the tester's 4 ns point; the scan gates open on the next falling edge
    #4;
    test_mode = 1;
    scan_en = 1;
    #6;
    repeat (10) tester_cycle('0, sampled);

    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) bits[chain] = stream_in[chain][k];
      tester_cycle(bits, sampled);
      for (int chain = 0; chain < CHAINS; chain++) stream_out[chain][k] = sampled[chain];
    end
    $display("shifted %0d cycles of %0d ns, longest chain in the netlist %0d flops", cycles, 10, longest);

    foreach (NETLIST_LENGTH[chain]) begin
      bit inverted;
      int length;
      int ones;
      int mismatches;
      int first_mismatch;
      string faults;

      length = fit(chain, 2 * longest, inverted);
      ones = 0;
      for (int j = longest; j < cycles; j++) ones += stream_out[chain][j];
      mismatches = 0;
      first_mismatch = -1;
      if (NETLIST_LENGTH[chain] >= 0) begin
        for (int j = NETLIST_LENGTH[chain]; j < cycles; j++) begin
          if (stream_out[chain][j] != (stream_in[chain][j - NETLIST_LENGTH[chain]] ^ NETLIST_INVERTS[chain])) begin
            mismatches++;
            if (first_mismatch < 0) first_mismatch = j;
          end
        end
      end

      // every fault of the chain, the netlist's first
      faults = "";
      if (NETLIST_LENGTH[chain] < 0) faults = {faults, ", broken in the netlist"};
      if (ones == 0 || ones == cycles - longest) faults = {faults, $sformatf(", stuck at %0d", ones != 0)};
      else if (length < 0) faults = {faults, ", scan_out follows no delayed copy of scan_in"};
      else if (length != NETLIST_LENGTH[chain]) faults = {faults, ", length differs from the netlist"};
      else if (inverted != NETLIST_INVERTS[chain]) faults = {faults, ", inversion differs from the netlist"};
      if (mismatches != 0) faults = {faults, ", stream differs"};
      if (faults != "") errors++;

      if (first_mismatch >= 0) faults = {faults, $sformatf(" (%0d bits from cycle %0d)", mismatches, first_mismatch)};
      $display("chain %2d: simulated %s, netlist %s: %s", chain, describe(length, inverted),
               describe(NETLIST_LENGTH[chain], NETLIST_INVERTS[chain]), faults == "" ? "pass" : {"FAIL", faults});
    end

    if (NETLIST_PROBLEMS != 0) begin
      $display("netlist: %0d problems in the chains as wired", NETLIST_PROBLEMS);
      errors++;
    end
    if (errors == 0) $display("TB PASS");
    else $display("TB FAIL (%0d chains or problems)", errors);
    $finish;
  end

endmodule

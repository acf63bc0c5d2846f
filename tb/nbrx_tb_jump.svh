  // uwb_time jumps
  localparam int JumpSession = 10;
  localparam int JumpSpare   = 20;

  int jump_wait_worst;
  int jump_accesses;

  // uwb_time is driven at a falling edge for the next rising edge, and the monitors count from uwb0 after that edge,
  // so the drive moves first and uwb0 one edge later
  task automatic uwb_step(longint cycles);
    logic [47:0] to;
    #0.1;
    uwb_time = uwb_time + 48'(cycles);
    @(posedge clk_uwb);
    #0.1;
    uwb0 = uwb0 + 48'(cycles);
    to = uwb0 + 48'(uwb_abs - uwb1_abs);
    for (int c = 0; c < 8; c++) begin
      if (!ch_run[c])
        continue;
      sched_extend(c, to);
      while (bq[c].size() <= hp[c])
        sched_step(c);
      if (sdiff48(to, bq[c][hp[c]]) < 0)
        continue;
      catching[c] = 1'b1;
      catch_first[c] = 1'b1;
      catch_last[c] = uwb_abs;
    end
  endtask

  // one table access, its wait states against the bound of the interface
  task automatic jump_access(logic [11:0] addr, bit wr, logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    int cycles;
    int bound;
    bound = 4 + int'($ceil(16.0 * UwbPeriod / PclkPeriod));
    apb_xfer(addr, wr, data, rdata, err, cycles);
    jump_accesses++;
    if (err)
      fail($sformatf("uwb_jump: pslverr on the access to 0x%03h", addr));
    if (cycles - 1 > bound)
      fail($sformatf("uwb_jump: access to 0x%03h waited %0d pclk wait states, at most %0d allowed", addr, cycles - 1, bound));
    if (cycles - 1 > jump_wait_worst)
      jump_wait_worst = cycles - 1;
    if (!wr && rdata !== data)
      fail($sformatf("uwb_jump: read of 0x%03h gave 0x%08h, expected 0x%08h", addr, rdata, data));
  endtask

  task automatic uwb_jump();
    logic [47:0] whole;
    real frac;
    logic [47:0] base;
    logic [47:0] start;
    logic [47:0] now;
    logic [63:0] spare;
    longint span [3];
    int entry;
    int hops_before;
    int guard;
    bit busy;
    span[0] = 4096;
    span[1] = 65536;
    span[2] = 262144;

    // all channels stopped and the monitors back on
    for (int c = 0; c < 8; c++)
      apb_write(RegChCtrl + 12'(4 * c), 32'(c));
    #200.0;
    for (int c = 0; c < 8; c++)
      mix[c] = 1'b0;
    armed = 1'b1;

    // four hops and one session of 1,024-cycle slots that links to itself
    for (int i = 0; i < 4; i++)
      apb_write(RegHop + 12'(4 * i), 32'(7 + 13 * i));
    apb_write(RegSched + 12'(8 * JumpSession), 32'h0000_0400);
    apb_write(RegSched + 12'(8 * JumpSession + 4), {16'h0, 8'(JumpSession), 8'd4});

    // channel c starts at base + 37c
    uwb_at($realtime, whole, frac);
    base = whole + 48'd2000;
    for (int c = 0; c < 8; c++) begin
      start = base + 48'(37 * c);
      apb_write(RegStartLo, start[31:0]);
      apb_write(RegStartHi, {16'h0, start[47:32]});
      apb_write(RegChCtrl + 12'(4 * c), {23'h0, 1'b1, 8'(JumpSession)});
    end
    #4000.0;

    foreach (span[j]) begin
      // the jump halfway between the boundaries, so that no refill is in progress
      do begin
        @(negedge clk_uwb);
        now = uwb0 + 48'(uwb_abs - uwb1_abs);
      end while (((now - base) & 48'h3FF) != 48'd640);
      hops_before = catch_strobes;
      catch_gap_worst = 0;
      jump_wait_worst = 0;
      uwb_step(span[j]);

      // thirty table accesses back to back, hop reads with writes of spare hop entries and of a spare session
      spare = {8'h00, 8'h00, 8'(JumpSession), 8'd4, 8'h00, 24'(1024 + 64 * j)};
      for (int k = 0; k < 30; k++) begin
        entry = 64 + 32 * j + k;
        case (k % 10)
          3, 7:    jump_access(RegHop + 12'(4 * entry), 1'b1, 32'(entry % 64));
          4, 8:    jump_access(RegHop + 12'(4 * (entry - 1)), 1'b0, 32'((entry - 1) % 64));
          5:       jump_access(RegSched + 12'(8 * JumpSpare), 1'b1, spare[31:0]);
          6:       jump_access(RegSched + 12'(8 * JumpSpare + 4), 1'b1, spare[63:32]);
          9:       jump_access(RegSched + 12'(8 * JumpSpare + 4 * (k / 10 % 2)), 1'b0, (k / 10 % 2 == 1) ? spare[63:32] : spare[31:0]);
          default: jump_access(RegHop + 12'(4 * (k % 4)), 1'b0, 32'(7 + 13 * (k % 4)));
        endcase
      end

      // until every channel has caught up
      guard = 0;
      do begin
        #500.0;
        guard++;
        busy = 1'b0;
        for (int c = 0; c < 8; c++)
          busy |= catching[c];
      end while (busy && guard < 40);
      if (busy)
        fail($sformatf("uwb_jump: channels still catching up 20 us after the jump of %0d cycles", span[j]));
      $display("uwb_jump: jump of %0d cycles, %0d catch-up strobes at most %0d cycles apart, table accesses waited at most %0d pclk wait states",
               span[j], catch_strobes - hops_before, catch_gap_worst, jump_wait_worst);
      if (catch_strobes - hops_before < 8 * int'(span[j] / 1024))
        fail($sformatf("uwb_jump: %0d catch-up strobes after the jump of %0d cycles", catch_strobes - hops_before, span[j]));
    end
  endtask

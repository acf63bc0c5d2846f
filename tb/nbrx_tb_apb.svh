  // register map
  localparam logic [11:0] RegId          = 12'h000;
  localparam logic [11:0] RegStatus      = 12'h004;
  localparam logic [11:0] RegOccMask     = 12'h008;
  localparam logic [11:0] RegRxCtrl      = 12'h010;
  localparam logic [11:0] RegThresh      = 12'h014;
  localparam logic [11:0] RegHoldoff     = 12'h018;
  localparam logic [11:0] RegBinStep     = 12'h01C;
  localparam logic [11:0] RegNcoFreq     = 12'h020;
  localparam logic [11:0] RegLag0Sel     = 12'h040;
  localparam logic [11:0] RegLag0Data    = 12'h044;
  localparam logic [11:0] RegCorrUpdates = 12'h048;
  localparam logic [11:0] RegCorrBusy    = 12'h04C;
  localparam logic [11:0] RegCorrDrops   = 12'h050;
  localparam logic [11:0] RegFrameDrops  = 12'h054;
  localparam logic [11:0] RegFrameAborts = 12'h058;
  localparam logic [11:0] RegEventDrops  = 12'h05C;
  localparam logic [11:0] RegLastStamp   = 12'h060;
  localparam logic [11:0] RegLastMetric  = 12'h080;
  localparam logic [11:0] RegCountClear  = 12'h0A0;
  localparam logic [11:0] RegStartLo     = 12'h100;
  localparam logic [11:0] RegStartHi     = 12'h104;
  localparam logic [11:0] RegEpochDrops  = 12'h108;
  localparam logic [11:0] RegTeStatus    = 12'h10C;
  localparam logic [11:0] RegEpochClear  = 12'h110;
  localparam logic [11:0] RegChCtrl      = 12'h120;
  localparam logic [11:0] RegHop         = 12'h400;
  localparam logic [11:0] RegSched       = 12'h800;
  localparam logic [31:0] IdValue        = 32'h4E42_5258;

  bit          apb_lock;
  longint      apb_at_edge;
  logic [31:0] reg_shadow [1024];
  bit          reg_written [1024];
  logic [31:0] sched_hold;
  logic [7:0]  rx_enable = 8'hFF;

  function automatic int domain_of(logic [11:0] addr);
    if (addr < 12'h010)
      return 0;
    if (addr < 12'h100)
      return 1;
    return 2;
  endfunction

  // one apb3 access, setup in the cycle after edge apb_at_edge when that is set
  task automatic apb_xfer(input logic [11:0] addr, input bit wr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit err, output int cycles);
    real t_start;
    bit done;
    longint at_edge;
    while (apb_lock)
      @(negedge pclk);
    apb_lock = 1'b1;
    at_edge = apb_at_edge;
    apb_at_edge = 0;
    if (at_edge > 0) begin
      if (pclk_abs >= at_edge)
        fail($sformatf("timed apb access to 0x%03h missed pclk edge %0d", addr, at_edge));
      else
        #(pclk_edge_time(at_edge) - $realtime);
    end
    @(negedge pclk);
    t_start = $realtime;
    paddr = addr;
    pwrite = wr;
    pwdata = wr ? wdata : 32'($urandom);
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    cycles = 0;
    rdata = '0;
    err = 1'b0;
    forever begin
      #(0.5 * PclkPeriod - 0.2);
      cycles++;
      done = (pready === 1'b1);
      rdata = prdata;
      err = (pslverr === 1'b1);
      @(posedge pclk);
      if (done)
        break;
      if (cycles > 400) begin
        fail($sformatf("apb access to 0x%03h never completed", addr));
        break;
      end
      @(negedge pclk);
    end
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'($urandom);
    if (done && wr && !err)
      apb_effect(addr, wdata, t_start, $realtime);
    apb_lock = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    int cycles;
    apb_xfer(addr, 1'b1, data, rdata, err, cycles);
    if (err)
      fail($sformatf("pslverr on write of 0x%08h to 0x%03h", data, addr));
    if (domain_of(addr) == 0 && cycles != 1)
      fail($sformatf("write to pclk register 0x%03h took %0d access cycles", addr, cycles));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    bit err;
    int cycles;
    apb_xfer(addr, 1'b0, '0, data, err, cycles);
    if (err)
      fail($sformatf("pslverr on read of 0x%03h", addr));
    if (domain_of(addr) == 0 && cycles != 1)
      fail($sformatf("read of pclk register 0x%03h took %0d access cycles", addr, cycles));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] value);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr, data, value, mask));
  endtask

  // bench view of what a completed write did
  task automatic apb_effect(logic [11:0] addr, logic [31:0] data, real t_start, real t_done);
    int index;
    index = int'(addr[11:2]);
    if (addr >= RegSched) begin
      if (addr[2] == 1'b0) begin
        sched_hold = data;
      end else begin
        sched_write(int'(addr[10:3]), {data, sched_hold}, t_start, t_done);
      end
    end else if (addr >= RegHop) begin
      hop_write(int'(addr[9:2]), data, t_start, t_done);
    end else begin
      reg_shadow[index] = data;
      reg_written[index] = 1'b1;
      if (addr == RegRxCtrl)
        rx_enable = data[7:0];
      if (addr == RegStartLo)
        te_start[31:0] = data;
      if (addr == RegStartHi)
        te_start[47:32] = data[15:0];
      if (addr >= RegChCtrl && addr < RegChCtrl + 12'h020)
        channel_ctrl(int'(addr[4:2]), data, t_start, t_done);
    end
  endtask

  // config.hex writes; domain 1 nb registers, 2 uwb registers and tables, 3 all
  task automatic apply_config(int domains, bit move_start, logic [47:0] new_start);
    logic [11:0] addr;
    logic [31:0] data;
    for (int i = 1; i <= cfg_count; i++) begin
      addr = cfg_mem[i][43:32];
      data = cfg_mem[i][31:0];
      if (domain_of(addr) == 1 && (domains & 1) == 0)
        continue;
      if (domain_of(addr) == 2 && (domains & 2) == 0)
        continue;
      if (domain_of(addr) == 0 && domains != 3)
        continue;
      if (move_start && addr == RegStartLo)
        data = new_start[31:0];
      if (move_start && addr == RegStartHi)
        data = {16'h0, new_start[47:32]};
      apb_write(addr, data);
    end
  endtask

  // unmapped space and the identifier
  task automatic apb_smoke();
    apb_expect(RegId, '1, IdValue);
    apb_expect(12'h3FC, '1, 32'h0);
    apb_expect(12'h00C, '1, 32'h0);
    apb_write(RegId, 32'h1234_5678);
    apb_expect(RegId, '1, IdValue);
  endtask

  // nb and uwb registers written by config.hex read back unchanged
  task automatic check_config_regs();
    logic [11:0] addr;
    for (int index = 4; index < 256; index++) begin
      addr = 12'(index * 4);
      if (!reg_written[index])
        continue;
      if (addr == RegCountClear || addr == RegEpochClear)
        continue;
      if ((addr >= RegLag0Data && addr < RegCountClear) || addr == RegEpochDrops || addr == RegTeStatus)
        continue;
      apb_expect(addr, reg_mask(addr), reg_shadow[index]);
    end
  endtask

  function automatic logic [31:0] reg_mask(logic [11:0] addr);
    case (addr)
      RegRxCtrl:   return 32'h0000_00FF;
      RegThresh:   return 32'h0000_1FFF;
      RegHoldoff:  return 32'h0000_FFFF;
      RegBinStep:  return 32'h0000_FFFF;
      RegLag0Sel:  return 32'h0000_003F;
      RegStartHi:  return 32'h0000_FFFF;
      RegStartLo:  return 32'hFFFF_FFFF;
      RegOccMask:  return 32'h0000_00FF;
      default:     return (addr >= RegNcoFreq && addr < RegLag0Sel) ? 32'h0000_FFFF :
                          (addr >= RegChCtrl && addr < RegChCtrl + 12'h020) ? 32'h0000_01FF : 32'h0;
    endcase
  endfunction

  // reset values of the nb and uwb registers
  task automatic check_reset_values(bit nb, bit uwb);
    if (nb) begin
      apb_expect(RegRxCtrl, 32'hFF, 32'hFF);
      apb_expect(RegThresh, 32'h1FFF, 32'h400);
      apb_expect(RegHoldoff, 32'hFFFF, 32'h100);
      apb_expect(RegBinStep, 32'hFFFF, 32'h100);
      apb_expect(RegNcoFreq, 32'hFFFF, 32'h0);
      apb_expect(RegLag0Sel, 32'h3F, 32'h0);
      apb_expect(RegCorrDrops, '1, 32'h0);
      apb_expect(RegFrameDrops, '1, 32'h0);
      apb_expect(RegFrameAborts, '1, 32'h0);
      apb_expect(RegEventDrops, '1, 32'h0);
      for (int c = 0; c < 8; c++) begin
        apb_expect(RegLastStamp + 12'(4 * c), '1, 32'h0);
        apb_expect(RegLastMetric + 12'(4 * c), 32'h1_FFFF, 32'h0);
      end
    end
    if (uwb) begin
      apb_expect(RegStartLo, '1, 32'h0);
      apb_expect(RegStartHi, 32'hFFFF, 32'h0);
      apb_expect(RegEpochDrops, '1, 32'h0);
      apb_expect(RegTeStatus, 32'hFF, 32'h0);
      for (int c = 0; c < 8; c++)
        apb_expect(RegChCtrl + 12'(4 * c), 32'h1FF, 32'h0);
    end
  endtask

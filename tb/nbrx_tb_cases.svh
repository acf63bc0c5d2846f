  // case files
  localparam int CfgSize   = 4096;
  localparam int DfeSize   = 262144;
  localparam int LagSize   = 131072;
  localparam int DecSize   = 8192;
  localparam int FrameSize = 65536;
  localparam int SlotSize  = 65536;

  logic [43:0] cfg_mem   [CfgSize];
  logic [47:0] dfe_mem   [DfeSize];
  logic [39:0] lag_mem   [LagSize];
  logic [63:0] dec_mem   [DecSize];
  logic [67:0] frame_mem [FrameSize];
  logic [63:0] slot_mem  [SlotSize];
  logic [47:0] uwb_mem   [2];
  logic [63:0] slot_new_mem [SlotSize];
  logic [43:0] rw_mem    [CfgSize];
  int slot_new_count;
  int rw_count;

  int cfg_count;
  int dfe_count;
  int lag_count;
  int dec_count;
  int frame_count;
  int slot_count;
  bit have_dfe;
  bit have_lag;
  bit have_dec;
  bit have_frames;
  bit have_slots;
  longint cyc_offset;

  // +case_dir=PATH replaces tests/cases/RUN, for damaged copies of a case
  string case_dir = "";

  function automatic string case_path(string name);
    if (case_dir == "")
      return $sformatf("tests/cases/%s/%s.hex", test, name);
    return $sformatf("%s/%s.hex", case_dir, name);
  endfunction

  function automatic bit case_exists(string name);
    int fd;
    fd = $fopen(case_path(name), "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // a missing required file fails the run, an optional one is skipped
  task automatic load_case(string name, bit required, output bit present);
    present = 1'b0;
    if (!case_exists(name)) begin
      if (required)
        fail($sformatf("missing case file %s", case_path(name)));
      return;
    end
    present = 1'b1;
    case (name)
      "config": begin
        cfg_mem[0] = '1;
        $readmemh(case_path(name), cfg_mem);
        cfg_count = int'(cfg_mem[0]);
      end
      "dfe": begin
        dfe_mem[0] = '1;
        $readmemh(case_path(name), dfe_mem);
        dfe_count = int'(dfe_mem[0]);
      end
      "lag0": begin
        lag_mem[0] = '1;
        $readmemh(case_path(name), lag_mem);
        lag_count = int'(lag_mem[0]);
      end
      "decisions": begin
        dec_mem[0] = '1;
        $readmemh(case_path(name), dec_mem);
        dec_count = int'(dec_mem[0]);
      end
      "frames": begin
        frame_mem[0] = '1;
        $readmemh(case_path(name), frame_mem);
        frame_count = int'(frame_mem[0]);
      end
      "slots": begin
        slot_mem[0] = '1;
        $readmemh(case_path(name), slot_mem);
        slot_count = int'(slot_mem[0]);
      end
      "slots_new": begin
        slot_new_mem[0] = '1;
        $readmemh(case_path(name), slot_new_mem);
        slot_new_count = int'(slot_new_mem[0]);
        if (slot_new_count < 0 || slot_new_count >= SlotSize)
          fail("slots_new.hex count out of range");
      end
      "rewrite": begin
        rw_mem[0] = '1;
        $readmemh(case_path(name), rw_mem);
        rw_count = int'(rw_mem[0]);
        if (rw_count < 0 || rw_count >= CfgSize)
          fail("rewrite.hex count out of range");
      end
      "uwb": begin
        uwb_mem[0] = '1;
        $readmemh(case_path(name), uwb_mem);
        if (uwb_mem[0] != 48'd1) begin
          fail($sformatf("%s must hold a count of 1 and one value", case_path(name)));
          present = 1'b0;
        end
      end
      default: fail($sformatf("unknown case file %s", name));
    endcase
  endtask

  function automatic bit count_ok(string name, int count, int size);
    return count >= 0 && count < size;
  endfunction

  task automatic load_cases(bit need_dfe, bit need_lag, bit need_dec, bit need_frames, bit need_slots);
    bit present;
    if (!case_exists("config")) begin
      fail($sformatf("missing case folder or file %s", case_path("config")));
      finish_run();
    end
    load_case("config", 1'b1, present);
    load_case("uwb", 1'b1, present);
    if (!present)
      finish_run();
    uwb0 = uwb_mem[1];
    load_case("dfe", need_dfe, have_dfe);
    load_case("lag0", need_lag, have_lag);
    load_case("decisions", need_dec, have_dec);
    load_case("frames", need_frames, have_frames);
    load_case("slots", need_slots, have_slots);
    if (!count_ok("config", cfg_count, CfgSize))
      fail("config.hex count out of range");
    if (have_dfe && !count_ok("dfe", dfe_count, DfeSize))
      fail("dfe.hex count out of range");
    if (have_lag && !count_ok("lag0", lag_count, LagSize))
      fail("lag0.hex count out of range");
    if (have_dec && !count_ok("decisions", dec_count, DecSize))
      fail("decisions.hex count out of range");
    if (have_frames && !count_ok("frames", frame_count, FrameSize))
      fail("frames.hex count out of range");
    if (have_slots && !count_ok("slots", slot_count, SlotSize))
      fail("slots.hex count out of range");
    if (errors != 0)
      finish_run();
    if (!have_dfe)
      dfe_count = 0;
    if (!have_dec)
      dec_count = 0;
    if (!have_frames)
      frame_count = 0;
    if (!have_slots)
      slot_count = 0;
    if (!have_lag)
      lag_count = 0;
    $display("case %s: %0d config writes, %0d strobes, %0d decisions, %0d frame words, %0d boundaries, %0d lag-0 values",
             test, cfg_count, dfe_count, dec_count, frame_count, slot_count, lag_count);
  endtask

  function automatic longint dfe_cycle(int index);
    return longint'(dfe_mem[index][47:24]);
  endfunction

  function automatic longint first_dfe_cycle();
    return (dfe_count > 0) ? dfe_cycle(1) : 0;
  endfunction

  function automatic longint last_dfe_cycle();
    return (dfe_count > 0) ? dfe_cycle(dfe_count) : 0;
  endfunction

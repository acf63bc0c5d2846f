# clock gates
# the platform's synthesis script runs unchanged. its call of dfflibmap lands here first, so that the gates
# are inferred from the enables that opt_dff found, on single-bit flops, before the flops get their cells

# modules whose flops keep a free clock: the occs and the pclk test multiplexer, and every synchronizer
set free_modules {nbrx_occ$* nbrx_clkmux$* nbrx_icg$* nbrx_rst_sync$* nbrx_sync$*}

# single registers that keep a free clock, as module and register name patterns
# the gray copy of the nb timebase is sampled by clk_uwb at any edge, and the occ masks are scan-only state.
# the framer's channel buffers and the epoch output word load in every cycle of the workload (run 11), so a gate
# would only add its own power
set free_registers {
  {nbrx_nbtime$* nb_gray*}
  {nbrx_apb$* occ_mask_*}
  {nbrx_framer$* buf_data*}
  {nbrx_te$* epoch_data*}
}

proc dfflibmap {args} {
  global free_modules free_registers

  # free flops: their enables go back into the data path, as the flop mapping would do anyway
  foreach module $free_modules {
    yosys dffunmap -ce-only "$module/*"
  }
  foreach entry $free_registers {
    lassign $entry module register
    yosys dffunmap -ce-only "$module/c:$register"
  }

  # reset over enable
  # clockgate keeps a synchronous reset behind the gate, so a reset that wins over the enable would act only in
  # cycles where the enable is high. such a flop is turned into enable over reset first, its enable ORed with the reset
  yosys dfflegalize -cell {$_SDFFCE_????_} 01 {t:$_SDFFE_*}
  yosys opt_merge
  yosys opt_clean

  # activity probe
  # for the measurement of how often each group loads, a copy gets a counting cell on every enable, whatever
  # its size, and is written out as generic logic; the synthesis then goes on from the saved design
  if {[info exists ::env(GATING_PROBE)] && $::env(GATING_PROBE) ne ""} {
    yosys design -save ungated
    yosys clockgate -pos nbrx_gate_probe ENA:CLK:GCLK
    yosys rename -enumerate -pattern probe_% t:nbrx_gate_probe
    yosys write_verilog -noattr $::env(GATING_PROBE)
    yosys design -load ungated
  }

  # one gate for each enable of at least 16 flops in a module; the scan stage connects SE
  yosys clockgate -pos ICGx1_ASAP7_75t_SL ENA:CLK:GCLK -tie_lo SE -min_net_size 16

  # readable gate names, numbered within each module
  yosys rename -enumerate -pattern clock_gate_% t:ICGx1_ASAP7_75t_SL
  yosys tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -list t:ICGx1_ASAP7_75t_SL

  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl

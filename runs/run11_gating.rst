Run 11: how often each enable group loads on the workload
=========================================================

Release 1.0 clocks all 20,167 registers on every edge. Synthesis now infers
a clock gate (ICGx1_ASAP7_75t_SL) for every enable shared by at least 16
flops of one module (flow/synth_gates.tcl, commit 0185658). Before the gates
are tuned, this run measures on the workload the share of its clock's cycles
in which each enable group loads, and estimates the power that gating each
group would save. No gated netlist was placed, routed or signed off, and no
flow setting changed.

Starting point
--------------

Run 09's sign-off power on the workload at SS (``+test=workload
+period_ns=1``, 225,738.5 ns), which run 10 repeated:

=======================================  ==========
part                                     power (mW)
=======================================  ==========
SRAM macros                              46.8
clock network                            28.2
registers                                23.6
other logic                              6.0
total                                    104.5
=======================================  ==========

By kind this is 69.1 mW internal, 10.6 mW switching and 3.8 mW leakage.
Read from run 09's power/instances.tsv and power/clocks.log, the clock
network is 19.29 mW in the 806 leaf buffers of clk_nb, 4.62 mW in the 196
of clk_uwb and 4.30 mW in the rest of the tree, the OCCs, the SRAM clock
buffers and pclk. Nearly all registers are SDFHx1_ASAP7_75t_L (20,130).

Method
------

``make gating-activity`` runs the whole measurement into build/gating:

1. The flow's synthesis in build/gating/flow with ``GATING_PROBE`` naming
   build/gating/probe.v. The synthesis inputs are those of commit 0185658
   (same content stamp). The variable reaches Yosys through ORFS, whose
   sub-make unsets only variables set in makefiles. The synthesis log shows
   the probe's clockgate and write_verilog passes ahead of the real
   clockgate.
2. scripts/gating_activity.sh builds the locked testbench around the probe
   netlist on Verilator with the options of the sign-off bench (``macros/*.sv``
   for the SRAMs, sim/kit_cells.sv, and sim/nbrx_gate_probe.sv, a latch
   gate like the ICG that counts the rising CLK edges and those with the
   latched enable high), then runs ``+test=workload +period_ns=1``.
3. scripts/gating_table.py traces each probe's GCLK net to its flops and its
   CLK net up the hierarchy to nb_clk, uwb_clk or p_clk, joins the counts,
   and writes build/gating/groups.csv and build/gating/summary.txt. It also
   compares the groups of 16 flops or more with the 224 gates that the same
   synthesis listed in synth_clock_gates.txt, module by module, and they
   agree.

runs/run11_gating_groups.csv is build/gating/groups.csv as
scripts/gating_table.py wrote it: one row per group with its unit, probe,
clock, flops, whether synthesis gates it (``gated``, 16 flops or more),
edges, loads, load share, estimated saving in uW, enable net and register
names.

The workload run on the probe netlist passed as on the RTL, with the same
figures (500 M/s, no dropped sample, 10 clk_uwb cycles, end at 225,738.5 ns)::

    run workload ended at 225738.500 ns with 0 errors, 0 notes
    BENCH PASS
    gating_activity: 538 probes counted in /work/main/build/gating/sim/workload.log

The last ``make gating-activity`` took 12 minutes: synthesis 4, the
testbench build 7 to 8 (four threads, most of it one C++ file), the
workload run 19 seconds and the table under a second. Its table is
identical to that of the earlier runs of the same steps. One earlier
``make gating-activity`` stopped in scripts/gating_activity.sh with
``counts: unbound variable`` because the script was edited while it ran,
and the run was repeated.

Power estimate
--------------

The saving of a group of n flops that loads in a share s of its clock's
cycles is estimated as

    saving = (1 - s) n (P_reg + P_leaf) - ceil(n / r) P_gate

with every figure taken from run 09's sign-off power and typed into
scripts/gating_table.py:

=======  =====  ======  ====  ======
clock    P_reg  P_leaf  r     P_gate
=======  =====  ======  ====  ======
clk_nb   1.029  1.175   20.0  2.594
clk_uwb  1.027  1.162   19.9  2.586
pclk     0.197  0.415   9.6   0.453
=======  =====  ======  ====  ======

P_reg (uW) is the clock pin power of one register, the most common
internal power of a configuration register that never loads (u_apb.u_nb
and u_apb.u_uwb cfg registers, u_apb hold_wdata for pclk). P_leaf (uW) is
the internal and switching power of the leaf buffers over the sinks of that
clock (16,119 and 3,903 in the clock tree check of run 09, and for pclk the
154 registers that are on neither). r is registers per leaf buffer, since a gate
is cloned once for each leaf cluster, and P_gate (uW) is the internal and
leakage power of the OCC gates (ICGx5, and ICGx2 for pclk), counted as if
each clone were open in every cycle.

This is an estimate. It leaves out the hold multiplexers that gating
removes from the data path, the enable logic and the tree levels above the
leaf buffers, and it assumes that the leaf buffer power falls with the
share of gated sinks.

Results
-------

The probe netlist holds 538 enable groups over 10,105 flops. 224 groups of
16 flops or more (8,767 flops) are the ones that synthesis gates, and 4 of
them load in more than half of their cycles. The other 10,062 registers
have no enable: pipeline and shift registers that load on every edge (2,853
in u_demod.u_ring, 3,084 in the correlator slices, 1,702 in u_binrot), and
the registers that keep a free clock on purpose.

============================  =======  ======  ======  ==========  ============  ===========  ===========
unit                          clock    groups  flops   load share  gated groups  gated flops  saving (mW)
============================  =======  ======  ======  ==========  ============  ===========  ===========
u_apb                         pclk     7       111     0.0029      3             107          0.059
u_apb.u_nb                    clk_nb   30      836     0.0288      26            801          1.583
u_apb.u_uwb                   clk_uwb  16      271     0.0003      5             188          0.383
u_binrot                      clk_nb   8       128     0.0041      8             128          0.260
u_corr                        clk_nb   14      834     0.0347      10            812          1.610
u_demod                       clk_nb   114     989     0.0153      31            738          1.462
u_demod.u_pick                clk_nb   2       68      0.0008      2             68           0.139
u_demod.u_ring                clk_nb   4       83      0.4263      0             0            0
u_demod.u_rot                 clk_nb   4       58      0.0417      2             48           0.093
u_evx                         clk_nb   10      319     0.0000      9             318          0.654
u_evx                         clk_uwb  1       38      0.0000      1             38           0.078
u_fe                          clk_nb   33      697     0.0144      33            697          1.405
u_framer                      clk_nb   106     2,151   0.2087      27            1,437        2.939
u_pdet                        clk_nb   11      202     0.0094      10            201          0.408
u_te                          clk_uwb  12      611     0.1178      8             536          1.091
u_te.g_chan[0] to [7].u_chan  clk_uwb  112     1,616   0.0003      32            1,280        2.594
u_vit                         clk_nb   54      1,093   0.0002      13            783          1.606
total                                  538     10,105  0.0634      220           8,180        16.364
============================  =======  ======  ======  ==========  ============  ===========  ===========

Load share is weighted by flops over every group of the unit. The gated
columns and the saving count the groups of 16 flops or more that load in at
most half of their cycles. By clock the saving is 12.16 mW on clk_nb, 4.15
mW on clk_uwb and 0.06 mW on pclk. The 314 groups under 16 flops (1,338
flops) would add about 2.2 mW if they were gated, and synthesis leaves them
free.

Against the 51.8 mW of clock network and registers in release 1.0, the
estimate gives about 35.4 mW, just above the 35 mW target, and the
estimate cannot tell whether the target is met. The registers without an
enable keep about 2.2 uW each (P_reg + P_leaf on clk_nb), some 22 mW in
all.

Groups over half
----------------

These groups of 16 flops or more load in more than half of their cycles.
They stay free and are to be added to the free registers of
flow/synth_gates.tcl:

===============  ============================================  =====  ==========  ================
unit             registers                                     flops  load share  saving if gated
===============  ============================================  =====  ==========  ================
u_framer         buf_data[447:0]                               448    0.9998      -59.4 uW
u_te             epoch_data[71:56], epoch_data[53:0]           70     1.0000      -10.3 uW
u_demod.u_ring   pair_a[21:0], pair_b[21:0], pair_index[2:0]   47     0.5001      +44.0 uW
u_demod.u_ring   first_word[21:0]                              22     0.5001      +19.1 uW
===============  ============================================  =====  ==========  ================

The enable of buf_data in the probe netlist is ``~rst``, so the eight
channels' write conditions stay in its data path as hold multiplexers and
the group loads in every cycle out of reset. epoch_data loads whenever
out_free is high, which it was in every clk_uwb cycle of the workload. The
two u_demod.u_ring groups load on every second cycle (step[0]). They are
over half by 0.0001, and the estimate still gives them a
small saving, so leaving them gated is also defensible. The next group
below half is u_apb.u_nb count[1][31:0] at 0.4947 (+30.5 uW).

Checks on damaged inputs
------------------------

``make gating-bad`` runs the scripts on damaged copies of this run's files,
and each was rejected with a non-zero exit and no table::

    gating_table: cannot read the probe counts build/gating/bad/absent.txt: No such file or directory
    gating_table: build/gating/bad/no_edge.txt:1: probe nbrx_tb.dut.u_apb.probe_0 saw no clock edge
    gating_table: build/gating/bad/unparsed.txt:2: unparsed line: probe counts follow nbrx_tb.dut.u_apb.probe_1 45146 85
    gating_table: build/gating/bad/no_probe.v has no nbrx_gate_probe instance
    gating_table: u_vit.probe_9 has no line in build/gating/bad/short.txt
    gating_activity: build/gating/bad/no_probe.v has no nbrx_gate_probe instance; was synthesis run with GATING_PROBE set?

The first build of the probe model declared a variable inside its final
block, so every count line carried an extra ``.unnamedblk1`` scope. The
model was changed and the testbench rebuilt. Apart from that scope, the
counts of the two builds are identical.

Not checked
-----------

Only the workload was measured, with seed 1, on the generic netlist that
synthesis holds before ABC and flop mapping. No gated netlist has been
simulated, placed, timed or measured by sign-off's power check, so every
saving above is an estimate, and the gates' timing and the tree have not
been looked at.

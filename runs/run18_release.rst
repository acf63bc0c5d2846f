Run 18: release 1.2 with the tree stage's spread-net split
==========================================================

Run 18 is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at commit
bf5a201, in a build folder whose synthesis-to-placement stages were built
from an empty folder at commit 18ba691 earlier in the same session (the
same inputs for those stages). The tree, global and detailed routing
stages ran in a first ``make signoff`` at commit 011ad19, which stopped in
the ECO stage (below); bf5a201 changes only the ECO stage, and the second
``make signoff`` redid that stage, the final stage, the GDS and the
sign-off. It carries the RTL of fa29ec6 and the flow of 1f8d53a with the
two changes below. The figures are from the flow's stage logs unless a
check or the sign-off run is named.

Cause
-----

The clocks check of ``make signoff`` at commit 18ba691 fails at the
typical corner on three pclk clock pins (66.84 ps at
u_apb/u_uwb_ack_sync/meta against 60 ps; 3 of 20,336 pins over), in every
mode. That sign-off was not run here. The tree stage of 18ba691, rebuilt
here at twelve threads, shows the cause, read with OpenSTA at TT alone on
the tree stage's database with placement wires (clock wires on M5), by a
one-off script that is not part of the project::

    u_apb/u_uwb_ack_sync/meta/CLK   85.8 ps  clkbuf_1_1_0_p_clk_regs (BUFx24, 10 loads)  103.4 um away
    u_apb/u_uwb_ack_sync/q/CLK      85.8 ps  clkbuf_1_1_0_p_clk_regs                     102.4 um away
    u_rst_uwb_p/u_sync/meta/CLK     85.2 ps  clkbuf_1_1_0_p_clk_regs                      97.4 um away
    u_corr/u_slice[3].u_update/wdata[176]/CLK  73.9 ps  clkbuf_leaf_108_nb_clk (BUFx16f, 20 loads)  57.9 um away

The tree builder hung the pclk synchronizers that placement put beside the
clk_uwb logic straight on a first-level pclk buffer 100 um away, and one
clk_nb leaf drove flops of u_slice[0] and u_slice[3] 60 um apart. 16
register clock pins sat more than 50 um from their driver.

Change
------

Commit 011ad19: after the tree is built and its branch buffers are moved,
the register and clock gate sinks of each tree net are split into groups
within 60 um (width plus height). The group nearest the buffer stays on
it; each other group gets a buffer of the same master, fed from the same
net and placed at the group's centre, so that its sinks keep their depth.
In run 18 it added 7 buffers on 5 nets::

    cts: clkbuf_leaf_1_p_clk gives 2 of its 4 registers to clkbuf_leaf_1_p_clk_far1 at 269.478 100.169
    cts: clkbuf_leaf_2_p_clk gives 2 of its 4 registers to clkbuf_leaf_2_p_clk_far0 at 8.118 47.249
    cts: clkbuf_1_1_0_p_clk_regs gives 4 of its 9 registers to clkbuf_1_1_0_p_clk_regs_far0 at 79.922 51.294
    cts: clkbuf_1_1_0_p_clk_regs gives 1 of its 9 registers to clkbuf_1_1_0_p_clk_regs_far2 at 159.991 55.22
    cts: clkbuf_1_1_0_p_clk_regs gives 3 of its 9 registers to clkbuf_1_1_0_p_clk_regs_far3 at 191.707 64.306
    cts: clkbuf_leaf_108_nb_clk gives 10 of its 20 registers to clkbuf_leaf_108_nb_clk_far1 at 64.313 143.505
    cts: clkbuf_leaf_124_nb_clk gives 5 of its 10 registers to clkbuf_leaf_124_nb_clk_far0 at 73.115 152.143

Read the same way on run 18's tree stage, the worst clock pin slew at TT
is 39.6 ps (u_apb/pslverr), and no register clock pin lies more than
50 um from its driver.

Stages
------

=================================  ==================  ==================
figure                             run 17 (1f8d53a)    run 18           
=================================  ==================  ==================
clones on group buffers            644 on 118          644 on 118
SRAM leads kept                    2                   2
SRAM inputs with a delay cell      1,548               1,564
tree stage slack (setup, hold)     +0.77, +14.92 ps    +0.77, +14.92 ps
tree stage hold buffers            1,138               1,122
global route wire, overflow        832,709 um, 0       833,160 um, 0
global route setup before repair   -30.86 ps           -30.75 ps
global route after repair          -0.45, +10.09 ps    -2.03, +10.03 ps
router violations, first pass      28,353              28,454
detailed route wire                643,121 um          643,526 um
ECO stage before repair            +24.20, -1.37 ps    +23.70, -0.25 ps
ECO hold buffers, nets rerouted    1, 2                1, 2
ECO router violations by pass      65, 42, 42, 0       62, 49, 49, 0
final wire                         643,123 um          643,529 um
hold cells (flow/hold_buffers)     2,707               2,708
=================================  ==================  ==================

On this machine the tree stage took 7 minutes, global routing 11 (with
its repair), detailed routing 39 with pin access, extraction 1, the ECO
stage 52 (both attempts below) and the final stage with the GDS 1.

ECO stage
---------

The first ``make signoff`` at commit 011ad19 stopped in the ECO stage's
detailed router, about 12 minutes in, on a pin that the repair had not
touched::

    [ERROR DRT-1231] Pin u_demod/waiting\[5\]$_SDFF_PP0_/SE does not have access point

Run 14 stopped the same way on another scan enable pin. Commit bf5a201
reads the router's log back: each pin named so has its net's wire removed
and the router runs again, at most three times. ``make signoff`` at
bf5a201 ran the ECO stage again from the routed database::

    eco: 1 cells added, resized or moved, 2 nets to route again
    eco: u_demod/waiting\[5\]$_SDFF_PP0_/SE had no access point, wire of net8708 removed

net8708 is a placement repair net (load_slew8708, BUFx6f, 12 pins). The
second attempt routed clean: 62, 49, 49 and no violations, 643,529 um,
29 minutes on eight threads, peak 42.0 GB.

The hold cells of the final database, counted by flow/hold_buffers.tcl,
are 2,708: 1,568 on SRAM inputs, 493 on scan links, 7 behind scan_in
ports and 640 others, within release 1.1's target of fewer than 2,815.

.. image:: img/run18_final.png

Checks on the final database, run by ``make signoff`` beside the sign-off
command:

- scripts/check_clock_tree.tcl passes on extracted (rcx) parasitics, the
  same figures in func and capture mode: clk_nb 16,232 sinks, 251.8 to
  326.5 ps (mean 289.7), skew 74.7 ps; clk_uwb 3,903 sinks, 170.1 to
  230.7 ps (mean 205.0), skew 60.6 ps.
- scripts/check_cells.tcl passes: 18,770 of 103,696 standard cells SLVT
  (18.1%), 52.4% utilization on the frozen outline, 252 read input pins
  each loaded by its port buffer alone.
- The four-state checks on the RTL and on the synthesized netlist (proven
  loads, both forms), the OCC simulations on the RTL and on the netlist and
  the scan shift simulation pass.

Sign-off
--------

The sign-off command started at 22:15, a minute after the GDS, with
twelve threads, and took 5,225 s. Its log, notes left out::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 68 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  grid         7 of 7 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 424 s
    PASS  lvs          7 of 7 items passed, 610 s
    PASS  crossings    18 of 18 items passed, 1527 s
    PASS  parasitics   3 of 3 items passed, 2244 s
    PASS  electrical   19 of 19 items passed, 2244 s
    PASS  corners      14 of 14 items passed, 2256 s
    PASS  slack        54 of 54 items passed, 2257 s
    PASS  bench        18 of 18 items passed, 2412 s
    PASS  coverage     3 of 3 items passed, 2992 s
    PASS  macros       19 of 19 items passed, 3188 s
    PASS  power        6 of 6 items passed, 3548 s
    PASS  routing      5 of 5 items passed, 3815 s
    PASS  exceptions   3 of 3 items passed, 3847 s
    PASS  clocks       33 of 33 items passed, 3849 s
    PASS  constrained  26 of 26 items passed, 3850 s
    PASS  sdc          32 of 32 items passed, 3850 s
    PASS  ir           2 of 2 items passed, 3951 s
    PASS  rtl          6 of 6 items passed, 3987 s
    PASS  drc          3 of 3 items passed, 4061 s
    PASS  mutants      2 of 2 items passed, 5097 s
    PASS  gatesim      24 of 24 items passed, 5225 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nbrx: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures (report.json of the command's output):

======================================  =====================================
setup, worst of every mode, SS          +22.8 ps (the same in func, shift, capture)
hold, worst of every mode, FF           +2.0 ps
clock pin slew at TT                    41.5 ps at u_apb/pslverr, 0 of 20,336 pins over 60 ps
port register skew, worst               33.4 ps (clk_nb, shift, SS)
power, workload at SS                   84.5 mW (46.7 mW in the SRAMs, clock network 16.6 mW)
static IR drop                          1.65% (VDD), 1.42% (VSS)
DRC markers judged                      0 in the 113 windows drawn of 561
wire                                    643,530 um
coverage                                99.65% of lines, 99.32% of branches
mutants                                 28 of 30, 18 of 20 (survivors 16, 24, 99, 100)
gate-level bench                        24 of 24
bench runs                              59 s in all (note: over 40 s)
======================================  =====================================

``--record`` rewrote runs/signoff.csv. Against release 1.1's record (run
13), the endpoints under exceptions rose from 258,748 to 258,840 and the
timed endpoints from 150,407 to 150,780; the constraints are those of run
13 and the RTL carries 3cceef5, cf5f91d and fa29ec6. Which endpoints were
added was not listed. The other recorded figures moved within the record's
2%: setup slack 34.0 to 22.8 ps (2% of the period is 20 ps), hold slack
5.9 to 2.0 ps, power 84.6 to 84.5 mW, wire 647,021 to 643,530 um.

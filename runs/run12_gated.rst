Run 12: first build with clock gates
====================================

.. image:: img/run12_route.png

Run 12 is the first build of release 1.1. Synthesis infers the clock gates
(flow/synth_gates.tcl), the tree stage clones them by location and hangs the
clones at leaf depth, the SRAM clocks lead where the skew band allows, and
every read input pin is loaded by its port buffer alone. It was built in a
build folder of its own from commit 72bb5cb (synthesis to placement) and
468664c (tree stage onwards), with trial trees on its placement between the
two. The figures below are from the flow's own reports unless a sign-off run
is named.

Synthesis and placement
-----------------------

Synthesis gives 222 gates over 8,249 of the 20,164 flops and 99,590 cells
(116,920 in release 1.0). The groups of 16 flops or more that run 11 found
loading in every cycle, the framer's channel buffers and the epoch output
word, keep free clocks. signoff's rtl check proved run 12's synthesized
netlist equal to the RTL (6 of 6 items, 201 s), as it had the first gated
synthesis (224 gates, commit 0185658), and its size check passed.

Placement area fell from 26,913 to 25,464 um2, since the enables no longer
need multiplexers in the data path, so the floorplan check read 49.8% against
its lower bound of 50%. The outline is frozen, so the bound is now 45%
(commit e438701). The stage check passes in the flow, func, shift and capture
constraints, the floorplan and scan check passes, and ``signoff run --early``
passes its five checks on this placement.

Trial trees
-----------

Each trial ran flow/cts.tcl on the same placement up to the hung clones, and
scripts/check_clock_tree.tcl measured it with placement parasitics and clock
wires estimated on M5, the setting that the tree stage itself uses. On
release 1.0's tree-stage database the same measurement reads clk_nb 303.3 to
354.7 ps (51.4 ps) and clk_uwb 187.8 to 230.1 ps (42.3 ps), against 281.4 to
325.2 ps and 169.3 to 210.1 ps once extracted.

==========================================================  ================  =================
tree                                                        clk_nb skew (ps)  clk_uwb skew (ps)
==========================================================  ================  =================
groups of 8 clones on buffers above the feed, 224 gates     77.0              78.8
the same on run 12's synthesis and placement                59.9              89.1
groups of 16 clones within 60 um                            56.5              68.8
one or two groups of 4 or 8 hung on each feed, the rest     75.8 to 111.2     97.4 to 113.2
on buffers above it
groups of 8, branch buffers split above 8 leaf buffers      56.8              50.9
==========================================================  ================  =================

The first tree hung every clone on the net that feeds its nearest leaf
buffer, as the SRAM clock buffers of release 1.0 were. Thirty-eight Viterbi
clones then shared one feed net with five leaf buffers, 176 fF at the slow
corner, and a leaf buffer behind it took 372 ps with the platform's wire
estimate. Its hold repair met 6,779 violating endpoints. The groups of clones
therefore got buffers of their own, of the feed driver's kind and fed from
the net above it. On clk_nb that balanced gated and free flops (mean 323.9
and 319.5 ps), but clk_uwb's tree is only three levels deep once its gated
flops are off it: sixteen group buffers loaded one level-2 net, and its
level-3 buffers each drove 12 to 15 leaf buffers over 50 um, so their
subtrees ended 50 ps apart. Hanging some groups on the feeds as well made
both clocks worse. Branch buffers that drive more than eight leaf buffers now
get siblings (30 on this placement), which brought clk_uwb to 50.9 ps. The
last row is the adopted tree.

SRAM lead
---------

With the adopted tree every SRAM clock buffer was first fed one level above
its nearest leaf buffer. On clk_nb that put u_corr.u_slice[2] at 274.8 ps
and the skew at 77.0 ps, so the tree stage now times the tree and lowers an
SRAM whose clock arrives more than 60 ps before its clock's latest register.
In run 12 that lowered u_slice[2] (275.0 ps against 292.1 ps) and u_slice[3]
(288.0 ps). The other four correlator SRAMs, the survivor SRAM and both
timing-engine SRAMs keep their lead.

Hold buffers
------------

flow/hold_buffers.tcl on the tree stage's database, against release 1.0's
tree stage (run 09's record):

====================  ===========  ======
class                 release 1.0  run 12
====================  ===========  ======
SRAM inputs           1,938        1,582
scan links            404          543
other                 473          532
total                 2,815        2,657
====================  ===========  ======

1,580 of run 12's SRAM-input cells are the single HB4xp67 that the tree stage
puts on each SRAM input short of hold before the repair. Without the lead on
clk_nb the same tree took 1,729. The scan links first took 836 hold buffers:
the gated flops make many small leaves, and a chain walked by location
crossed from an early leaf to a later one at most leaf changes.
flow/scan_order.tcl now takes the leaves of each column from the latest
clock to the earliest, which brought the scan links to 543.

After the tree stage's repair the flow reads +1.9 ps of setup and +15.0 ps
of hold.

Port buffers
------------

A count of the loads of every input pin on the tree stage's database found
48 APB and reset pins (paddr, pwdata, presetn) loaded by a BUFx16f that
placement's long-wire repair had put along the wire, and no port buffer. The
tree stage added a port buffer only where a pin met logic. Every read input
now gets one (commit fe6fa84), and on the same placement all 252 read input
pins are then loaded by their port buffer alone. Run 12's own tree stage
predates that change, so its database keeps the 48.

Routing
-------

Global routing left no overflow (17.7% of the resources used). Its repair
took setup from -40.5 to +12.8 ps and hold to +10.2 ps with 128 buffers, 25
resized cells and 20 hold buffers, at 52% utilization. Detailed routing
ended with no violation in 57 minutes (peak 38.6 GB), with 647,029 um of
wire (656,854 um in release 1.0) and 1,069,324 vias.

The ECO stage read +36.3 ps of setup and -2.6 ps of hold on the extracted
routed database, at four endpoints behind u_apb/hold_word[5], and added one
cell. The stage was stopped 58 minutes in, during its router's second
iteration, so that the time left went to the power measurement, and no
final database or GDS was written in run 12. The measurements below are on
the detailed-routed database (stages/8_route.odb), before the ECO.

The clock tree check (scripts/check_clock_tree.tcl, its own extraction of
the routed nets) passes in func and capture:

=======  ==========  ==========  ===========  =======
clock    min (ps)    mean (ps)   max (ps)     skew
=======  ==========  ==========  ===========  =======
clk_nb   268.8       296.8       328.9        60.0
clk_uwb  167.1       198.9       218.7        51.6
=======  ==========  ==========  ===========  =======

The earliest clk_nb sink is u_corr.u_slice[0]'s SRAM, whose clock leads, and
the latest a Viterbi path-metric flop behind a clone. Release 1.0 read
281.4 to 325.2 ps (43.8 ps) and 169.3 to 210.1 ps (40.8 ps).

flow/hold_buffers.tcl on the routed database counts 2,677 hold cells: 1,582
on SRAM inputs, 552 on scan links and 543 others. Release 1.0's final
database holds 2,833 (1,938, 413 and 482).

A netlist written from the routed database passes the scan shift simulation
(16 chains, 20,144 flops, 8,249 of them behind clones; 66 s) and the OCC
simulation with one clone cut behind each OCC: 1,960 capture patterns, 3,603
clk_nb and 2,693 clk_uwb pulses through the clones with the enable set, none
with it clear, and no runt or merged pulse. Both reject their damaged copies,
among them a clone with its enable inverted.

scan_en now reaches the OCCs behind its port buffer (R25). Read again in the
shift mode at SS on the same extraction, the path from scan_en into each
OCC's scan-gate register (scan_open) meets setup with 199.9 ps (u_occ_nb)
and 105.4 ps (u_occ_uwb) to spare, where release 1.0 had 151.8 ps.

Sign-off on the routed database
-------------------------------

``signoff run`` ran on stages/8_route.odb with the checks power, slack,
clocks and electrical only (a configuration copy under build/ naming that
database). Its own lines:

    FAIL  electrical   16 of 19 items passed, 437 s
          fail slew/func/SS: 2 pins over; worst u_framer/_13817_/Y 0.3894 ns (at most 0.32), u_framer/_13818_/Y 0.3212 ns (at most 0.32)
    FAIL  slack        52 of 54 items passed, 442 s
          fail hold/func/FF: -0.002618 ns (at least 0), paddr[7] to u_apb/hold_word[5]$_DFFE_PP_/D; 2 of 42554 endpoints miss, by 0.003396 ns in all
          fail hold/shift/FF: -0.002616 ns (at least 0), u_apb/u_uwb/rdata[30]$_SDFFE_PP0P_/QN to u_apb/prdata[30]$_SDFFE_PP0P_/D; 2 of 63502 endpoints miss, by 0.00359 ns in all

The hold misses are the four endpoints that the ECO stage had found and
mended with one cell before it was stopped, so they are not in a database
that the flow hands on. Setup, the gating checks and every other slack item
pass in every mode and corner.

The slew misses are two outputs, frame_data[39] and [41], driven straight by
the INVx1 behind their register, which is now gated. In release 1.0
placement's repair had put a BUFx2 there. Every functional output now gets a
BUFx4 at its pin in the tree stage (commit d1fb120), as every input does. Run
up to that step on run 12's placement it buffers all 228 functional outputs.
It has not been routed.

Its figures: setup +34.5 ps and hold -2.6 ps (all modes and corners),
clock_latency 0.53 ns and clock_skew 0.37 ns as the command counts them
over every clock, port register skew at most 12.5 ps on clk_nb, and a clock
pin slew of 59.0 ps at the typical corner against 60 ps (37.7 ps in release
1.0), at u_apb.u_uwb.u_req_sync's first stage.

Power
-----

Sign-off's power on the workload at SS (``+test=workload +period_ns=1``,
225,738.5 ns), against release 1.0 (run 09):

=============================  ===========  ======  ======
part                           release 1.0  run 12  target
=============================  ===========  ======  ======
clock network                  28.2         23.3
registers                      23.6         15.7
clock network and registers    51.8         39.1    35
SRAM macros                    46.8         46.7
other logic                    6.0          5.6
total                          104.5        91.4    89
=============================  ===========  ======  ======

Both targets are missed. Run 11 estimated 16.4 mW saved in the clock network
and registers, and run 12 saves 12.7 mW. The clock network, split by instance
from the command's power/instances.tsv:

===============================  ===========  ===========  ==========  ==========
part                             release 1.0  (instances)  run 12      (instances)
===============================  ===========  ===========  ==========  ==========
leaf buffers, BUFx24             23.91 mW     1,002        13.53 mW    602
branch buffers and splits        3.61 mW      137          3.96 mW     161
clone group buffers, BUFx24      -            -            3.89 mW     125
gate clones, ICGx8DC             -            -            1.57 mW     689
===============================  ===========  ===========  ==========  ==========

The leaf buffers and the clone group buffers are BUFx24, the builder's
characterization buffer, while a leaf drives at most 20 flops and a group
buffer at most eight clones. Smaller buffers there are the next attempt,
bounded by the clock pin slew (59.0 of 60 ps) and clk_nb's insertion (328.9
of 350 ps).

What was not run
----------------

Run 12 has no final database, GDS or hand-off views, and sign-off ran four
of its checks (power, slack, clocks, electrical) on the detailed-routed
database. rtl, equiv, crossings, gatesim, DRC, LVS, IR drop and the rest
are the next build's, as are the four-state netlist check and the hold
buffer count on a final database.

Run 12: first build with clock gates
====================================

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
word, keep free clocks. On the first gated synthesis (224 gates, commit
0185658) signoff's rtl check proved the netlist equal to the RTL (6 of 6
items), and its size check passed.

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

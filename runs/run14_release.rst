Run 14: release 1.2 from a clean checkout
=========================================

Run 14 is ``make gds build/flow/views/pin_order.csv THREADS=8`` in a fresh
clone of commit 3cceef5 with an empty build folder, on a machine whose
earlier build folders were gone, followed in the same folder by an ECO
attempt at commit 49841a5, a second pass from the tree stage at commit
b7e3d88, and a third pass from the tree stage at commit 6b365ea with its
sign-off run at commit 5311bef. Against run 13 it carries two RTL repairs.
The figures below are from the flow's own reports unless a check or a
sign-off run is named.

RTL repairs
-----------

=====================================  ==============================================  ==============================================
fault                                  before the mend                                 after
=====================================  ==============================================  ==============================================
a hop write refused during rst_uwb_n   tables, cut_request: HOP[246] reads 0x15, the   HOP[246] reads 0x3C; the cut write of
lands after a clk_uwb stop             refused write's data, where 0x3C was written    HOP[247] lands whole (0x31)
clean frames decided on a neighbouring ``make taps32``: synthesis reads a copy with     both read_slang and Verilator stop on that
bin lost with CORR_TAPS = 32           CORR_TAPS = 32                                  copy with the correlator's message
=====================================  ==============================================  ==============================================

APB. The register file loaded the held request, which both crossings read,
at every decode, refused accesses included. The tables run's new case stops
clk_uwb half a period after the second clk_uwb edge that follows a hop
write's setup phase, so the request toggle stands at the UWB synchronizer's
output, and then asserts rst_uwb_n. A write of another entry during the
reset is refused, and on the old RTL it replaced the held address and data.
When clk_uwb started again the UWB half took the old toggle with the refused
write's request before the reset reached it, and the timing engine wrote
the macro. Each crossing now has its own held request, loaded only when that
crossing starts one (commit 3cceef5): 23 flops for the NB crossing beside
the 43 of the UWB crossing. On the bench built from commit 7ff2163's
testbench, the RTL of 527a951 fails the tables run and the RTL of 3cceef5
passes it; the other eleven runs pass on the new RTL.

Correlator taps. With 32 taps the lag-0 sum spans half a symbol, and clean
frames 2.5 kHz off a bin centre were decided on a neighbouring bin, a whole
bin more offset than the demodulator tracks, and lost. The specification
now allows CORR_TAPS = 64 only, nbrx_corr stops elaboration on any other
value, and ``make taps32`` passes only if both tools stop on a 32-tap copy.
The rate run fails on any frame that its detector model decides on a bin
other than the frame's own; at 64 taps it keeps all 48 phases frames. The
netlist at 64 taps gains nothing from the check.

Synthesis to detailed routing
-----------------------------

Synthesis took 4 minutes and gives 100,479 cells. Floorplan to scan swap
took 3 minutes, placement 22 (25,553 um2, 50%), the tree 8 (1,102 hold
buffers), global routing 14 and detailed routing 59 with pin access (peak
38.6 GB), with eight threads on an otherwise quiet machine.

Global routing left no overflow (17.64% of the resources used, 835,682 um).
Its repair took setup from -21.1 to +14.2 ps and hold from -3.0 to +9.8 ps
with 91 buffers, 131 resized cells and 61 hold buffers. Detailed routing
ended with no violation and 645,671 um of wire (run 13: 647,021 um).

ECO stage
---------

The ECO stage of commit 3cceef5 read +32.1 ps of setup and +0.6 ps of hold
on the extracted routed database, gave the hop and session SRAM clock
buffers slower flavours (their SRAMs led clk_uwb's latest register by more
than 77 ps) and found nothing to repair. On its final database the clock
tree check failed::

    FAIL clk_uwb func: skew 105.3 ps from u_te/g_chan[0].u_chan/link[5]$_DFFE_PP_/CLK to u_apb/u_uwb/rdata[6]$_SDFFE_PP0P_/CLK is above 80.0 ps (rcx parasitics)

=======  ==========  ==========  ===========  =======
clock    min (ps)    mean (ps)   max (ps)     skew
=======  ==========  ==========  ===========  =======
clk_nb   264.9       297.4       336.0        71.0
clk_uwb  168.2       198.1       273.5        105.3
=======  ==========  ==========  ===========  =======

and four pins were over the library's 320 ps slew limit at the slow corner::

    gate_feed_buf_78/A                    320.00  358.02  -38.02 (VIOLATED)
    gate_feed_buf_77/A                    320.00  357.86  -37.86 (VIOLATED)
    frame_data_37_port_buf/A              320.00  334.72  -14.72 (VIOLATED)
    u_framer/_08829_/Y                    320.00  327.22   -7.22 (VIOLATED)

The tree stage hangs each group of clock gate clones on a buffer fed from
the net above the nearest leaf buffer's driver. The clones of
u_apb/u_uwb/clock_gate_4 sit near x = 123 um, and the driver of their feed
net, clkbuf_2_0_0_uwb_clk, at x = 302 um, so gate_feed_buf_77 and 78 hung at
the end of a 180 um branch of an 18-load net, and the registers behind them
took the clock 105 ps after clk_uwb's earliest sink. The first sign-off run
on this database was stopped before its timing checks ended.

ECO attempt (commit 49841a5). The ECO stage was given a repeater halfway to
the far loads of such a clock net, on a clock net of its own, and the next
larger drive for the driver of a data pin over 300 ps::

    eco: clk_repeater_0 at 213.354 66.555 um drives 2 far loads of clknet_2_0_0_uwb_clk
    eco: u_framer/_08829_ now INVx2_ASAP7_75t_R, driving frame_data[37]
    eco: u_framer/_08828_ now INVx2_ASAP7_75t_R, driving frame_data[38]
    [INFO RSZ-0046] Found 7 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 28 hold buffers.
    eco: 31 cells added, resized or moved, 61 nets to route again

Its repair read the repeater's new nets with no parasitics, and inserted 28
hold buffers. Detailed routing of the 61 nets walked the whole design in
each iteration on four threads (171, 65 and 64 violations after the first
three, about 25 minutes each) and then stopped::

    [ERROR DRT-1231] Pin u_corr/u_slice\[2\].u_update/wdata\[216\]$_DFF_P_/SE does not have access point

The failure was not traced further. The ECO stage keeps both mends, so a
routed database with such pins still gets them, but the cause is mended
where it arises (commit b7e3d88): the tree stage gives a clone group more
than 90 um from the driver of its feed net a repeater halfway, and the
repair after global routing keeps 20% of slew margin instead of 10%. The
flow runs again from the tree stage.

Second pass from the tree stage
-------------------------------

``make gds build/flow/views/pin_order.csv THREADS=8`` at commit b7e3d88 in
the same build folder ran again from the tree stage::

    cts: gate_feed_buf_77 is 207.882 um from clkbuf_2_0_0_uwb_clk, repeated halfway
    cts: gate_feed_buf_78 is 207.445 um from clkbuf_2_0_0_uwb_clk, repeated halfway
    cts: gate_feed_buf_79 is 130.301 um from clkbuf_2_0_0_uwb_clk, repeated halfway

Global routing left no overflow and its repair ended at +13.6 ps of setup
and +10.0 ps of hold. Detailed routing ended with no violation. The clock
tree check on the routed database (8_route.odb, own extraction) still
fails::

    FAIL clk_uwb func: skew 97.5 ps ... above 80.0 ps (rcx parasitics)

=======  ==========  ==========  ===========  =======
clock    min (ps)    mean (ps)   max (ps)     skew
=======  ==========  ==========  ===========  =======
clk_nb   264.4       296.8       336.0        71.6
clk_uwb  164.5       196.1       261.9        97.5
=======  ==========  ==========  ===========  =======

The earliest clk_uwb sink is now u_te/u_sched/u_mem (before the ECO stage
slows its buffer) and the latest is still u_apb/u_uwb/rdata[6], 11.6 ps
earlier than in the first pass, so the long feed branch was not the whole
cause of the late u_apb/u_uwb registers. The path from the clone to those
registers has not been read yet.

The ECO stage read::

    worst slack max 31.30
    worst slack min -0.73
    frame_data_37_port_buf/A              320.00  332.39  -12.39 (VIOLATED)
    eco: u_framer/_08829_ now INVx2_ASAP7_75t_R, driving frame_data[37]
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 2 cells added, resized or moved, 4 nets to route again

so the 20% slew margin of the global routing repair did not reach that
net. The stage's detailed routing of the four nets was stopped unfinished,
and no final database, picture or sign-off run of the second pass exists.

The clock path to u_apb/u_uwb/rdata[6] on the routed second pass, at SS
(hold check, ps)::

    clkbuf_2_0_0_uwb_clk/Y (BUFx24)        17 loads  66.3 fF  slew  32.6   109.2
    gate_feed_buf_77_repeater/A                                slew 173.3   166.5
    gate_feed_buf_77_repeater/Y (BUFx12f)                                   196.3
    gate_feed_buf_77/Y (BUFx12f)                                            245.5
    u_apb/u_uwb/clock_gate_4_leaf0/GCLK (ICGx8DC)                          261.5
    u_apb/u_uwb/rdata[6]$_SDFFE_PP0P_/CLK                                   261.9

A free flop is clocked through clkbuf_0, a level 2 and a level 3 buffer and
a leaf buffer. The clone group was fed from the level 2 net, where its own
buffer stands at level 3 and the clone at leaf depth, but the repeater
added for the long branch took a level of its own, so the clone stood one
stage below the leaves, at the end of 57 ps of wire on a 17-load net. The
rdata flops are pulled towards the register file in the west (x = 123 um)
while clk_uwb's tree stands east of x = 250 um.

Third pass from the tree stage
------------------------------

Commit 6b365ea feeds a far clone group one level higher: its repeater hangs
on the net above its feed net's driver, in the place of that driver, so the
group keeps the depth of the free flops. The repair after global routing
keeps 30% of slew margin, because frame_data[37] read 251 ps at global
routing and 332 ps once extracted. ``make gds THREADS=8`` in the same
folder ran from the tree stage, on an otherwise quiet machine::

    cts: gate_feed_buf_77 is far from clkbuf_2_0_0_uwb_clk, fed from clknet_0_uwb_clk through a repeater 104.027 um from it
    cts: gate_feed_buf_78 is far from clkbuf_2_0_0_uwb_clk, fed from clknet_0_uwb_clk through a repeater 103.8085 um from it
    cts: gate_feed_buf_79 is far from clkbuf_2_0_0_uwb_clk, fed from clknet_0_uwb_clk through a repeater 65.1015 um from it

The tree stage took 8 minutes (1,210 hold buffers, +4.0 ps of setup and
+14.0 ps of hold). Global routing (13 minutes) left no overflow (17.71% of
the resources used, 837,897 um). Its repair found 201 slew violations and
mended them with 305 buffers on 152 nets and 88 resized cells, then took
setup from -22.9 to +9.6 ps and hold from +2.0 to +10.4 ps with 31 hold
buffers, at 53% utilization. Detailed routing took 54 minutes (peak
39.2 GB) and ended with no violation and 648,113 um of wire. The ECO stage
read +25.4 ps of setup and +0.1 ps of hold, found no pin over its slew
threshold and no SRAM lead beyond the band, and changed nothing, so nothing
was routed again. The GDS followed 80 minutes after the start.

The clock tree check on the routed database (8_route.spef) passes:

=======  ==========  ==========  ===========  =======
clock    min (ps)    mean (ps)   max (ps)     skew
=======  ==========  ==========  ===========  =======
clk_nb   264.4       296.9       335.0        70.5
clk_uwb  167.3       201.3       233.7        66.3
=======  ==========  ==========  ===========  =======

The latest clk_uwb sink is now the request synchronizer of u_apb/u_uwb and
the earliest the clone that clocks u_apb/u_uwb/ack. The rdata flops no
longer stand out.

flow/hold_buffers.tcl counts 2,922 hold cells in the final database: 1,707
on SRAM inputs, 571 on scan links and 644 others (run 13: 2,681, with
1,578, 533 and 570), above the release 1.1 target of fewer than 2,815. In
all three passes of run 14 the tree stage took the lead from six of the
seven clk_nb SRAMs (for example ``u_corr/u_slice\[1\].u_sram/u_mem at
287.6 ps against 302.2 ps ... without lead``) and put a delay cell on 1,681
SRAM inputs, where run 13 kept every lead and needed 1,571. Why run 14
loses the leads that run 13 kept has not been traced.

Function checks on the new RTL
------------------------------

``signoff run signoff/nbrx.toml --only bench,coverage,mutants -j 4`` at
commit b7e3d88 (RTL of 3cceef5, testbench of 7ff2163) beside the routing
ended SIGNOFF PARTIAL with all three passed::

    PASS  bench        18 of 18 items passed, 3302 s
            note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 3316 s
    PASS  mutants      2 of 2 items passed, 3952 s
            note: survivor 100 (control): rtl/nbrx_apb_uwb.sv:117: u_apb.u_uwb.table_access stuck at 1 as the condition of 'if (table_access) begin', in the logic of u_apb.u_uwb.tbl_we

Coverage is 99.65% of lines and 99.31% of branches, and mutants 28 of 30
and 18 of 20 (survivors 16, 24, 99 and 100, the same as on the RTL of
9c40233). On the synthesized netlist of 3cceef5 the four-state reset check
passes both forms with proven loads in two rounds (34 minutes), and the
four-state check and the OCC simulation on the RTL pass.

Sign-off of the third pass
--------------------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at commit 5311bef in the
same build folder found every stage up to date by content, ran the command
(3,889 s on twelve cores) and, beside it, the project's own checks. Every
own check passed, and the command failed in one check::

    PASS  slack        54 of 54 items passed, 1219 s
    FAIL  drc          3 of 4 items passed, 3389 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (213.03, 151.91) in nbrx; stock blocks have none
            note: the deck ran on 113 of the die's 561 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3889 s
    SIGNOFF FAIL nbrx (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, levels, faults, record

The marker lies inside u_vit/clock_gate_6_leaf1, an ICGx8DC clone. The
router's V1 at (213.021, 151.929) um, the access via of its CLK pin on
gate_feed_buf_67_net, stands 23 nm corner to corner from one of the cell's
own V1 cuts (213.049, 151.893). The cell's own layout has 19 V1 cuts, and
the router does not know the deck's corner rule. Run 13's draw found none,
and this draw covers a fifth of the die, so other clones or scan flops
(SDFHx1 also has V1 cuts of its own) may carry the same fault where no
window was drawn. A one-off scan of the final DEF for the same geometry
(a routed V1 cut diagonal to a V1 cut of a cell's own layout, under 23 nm
corner to corner, the end-cap condition left out) finds eight such pairs,
each the CLK access via of a clock gate clone on its group buffer's net
(gate_feed_buf_4, 6, 17, 19 twice, 46, 67 and 75), and none at any other
cell. The scan is a one-off script and is not part of the project. A second draw of
windows, ``signoff run signoff/nbrx.toml --only drc --seed 2``, found two
V1.S.2 markers, at (241.59, 37.63) and (246.13, 135.91), which are the
scan's pairs at gate_feed_buf_46 and 75. Nothing has been repaired yet.

A one-off trial on a copy of the ECO stage's database, outside the flow,
moved the eight clones one site east with every other cell locked (the
placer kept four of them in place), destroyed the wires of their nets and
routed again (22 minutes on twelve threads, 218 violations after the first
pass, none at the end). The same scan then finds one pair left, at
u_vit/clock_gate_6_leaf1, one of the clones that did not move. The next
step is a scripted stage on the routed database that repeats scan, move and
reroute until no pair is left.

=====================================  ==============  ==============
figure (sign-off unless named)         run 13          run 14
=====================================  ==============  ==============
setup, worst of every mode, SS         +34.0 ps        +25.6 ps
hold, worst of every mode, FF          +5.9 ps         +0.1 ps
clk_nb skew (clock tree check)         76.0 ps         70.5 ps
clk_uwb skew (clock tree check)        51.4 ps         66.3 ps
port register skew, worst              35.3 ps         33.2 ps
clock pin slew at TT                   42.3 ps         56.7 ps
power, workload at SS                  84.6 mW         84.7 mW
static IR drop, worst rail             1.42%           1.42%
wire                                   647,021 um      648,113 um
DRC markers judged                     0               1 (V1.S.2)
hold cells (flow/hold_buffers.tcl)     2,681           2,922
=====================================  ==============  ==============

The clock tree check on the final database gives the same figures as on
the routed one, because the ECO stage changed nothing. The power check's clock and sequential
figures are 16.7 and 15.7 mW, 32.5 mW of the 84.7 mW. The record
written by ``--record`` was not committed, so runs/signoff.csv keeps the
figures of release 1.1's passing run.

The hand-off views of the final database (``make -j2 views`` in the same
folder) pass their check, 502 ports in every view, and the check rejects
all 13 damaged copies.

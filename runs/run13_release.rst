Run 13: release 1.1 from a clean checkout
=========================================

Run 13 is one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh
clone of commit 80010f2 with an empty build folder. Against run 12 it
carries three RTL repairs, leaf and clone group buffers sized down in the
tree stage, a port buffer on every read input pin whatever placement left
on it, and a BUFx4 at every functional output pin. The figures below are
from the flow's own reports unless a sign-off run is named.

RTL repairs
-----------

Three faults of the RTL were mended at their causes before this run, each
with a testbench phase that fails on the RTL before the mend. The bench
holds at most 12 runs, and all 12 are taken, so each phase sits in an
existing run after that run's own checks.

=====================================  ==============================================  ==============================================
fault                                  before the mend                                 after
=====================================  ==============================================  ==============================================
APB access set up in the first pclk    reset_all: 3 reads never complete (OCC_MASK,    every read completes; OCC_MASK takes one wait
cycle after presetn                    PDET_THRESH, a hop entry, each set up in the    state in the first cycle and none in the
                                       first cycle)                                    second and third
table access during the catch-up       tables: worst read 10, 106 and over 400 wait    4, 5 and 4 wait states; bound 8 (4 pclk wait
after a jump of uwb_time               states after jumps of 4,096, 65,536 and         states and 16 clk_uwb cycles)
                                       262,144 cycles; 8 errors
clean O-QPSK frames lost at some       see below                                       see below
carrier phases
=====================================  ==============================================  ==============================================

APB. The register file decoded an access only in its setup phase. With the
setup phase in the first pclk cycle after presetn, p_rst was still high at
the edge that ends it, so the access was neither answered nor remembered,
and in the access phase nothing started it. The register file now decodes
an access on psel while none is open (commit 1d20234).

Table accesses. The timing engine granted a table request only in a cycle
with no refill request, and during the catch-up after a forward jump some
channel always wants a refill. A waiting table access now holds off new
refills, and a refill already under way finishes (commit 926b740). Each
further passed boundary of the catch-up comes 8 to 26 clk_uwb cycles after
the one before (the widest gap seen was 26 cycles; a bench limit of 24
failed on channel 7). The presetn check at the end of the tables run had
relied on the starvation to hold a hop read long enough for presetn to cut
it, and now cuts the read in its second access cycle instead.

Demodulator. Timing tracking decided the window move from the transitions
of the derotated rails. With a residual phase of up to 11.25 degrees the
other rail's transitions count as late, and for half-sine chips the late
and early sums balance only marginally, so on a clean signal the window
kept moving later until symbols failed. The window now moves when the early
or the late correlation of the decided chips beats the on-time one, which
only the samples beside each chip transition decide (commit 13f2aba). The
track field of each channel grows from 19 to 32 bits.

The phases frames in the rate run send 48 clean uncoded frames (eight
preamble symbols, PHR 0x03, four 3-byte payloads) at carrier phases 0 to
330 degrees in steps of 30, with half-sine and rectangular chips, at the
bin centre and 2.5 kHz off it. As first built, with each chip edge on a 4
MS/s sample and the half-sine sampled at sample centres, they passed on the
RTL before the mend too, and a trace of the old window only flipped between
bases 38 and 39. A bit model of the old demodulator, matched to a probed
copy of its RTL window by window, showed that the fault needs the chip
edges midway between two 4 MS/s samples and the half-sine sampled from the
chip edge. The frames now start so (commit 0f6d032), and on the RTL before
the mend the first case of the fault walks the window from base 38 to 42
and loses the frame.

============================  ==============================  ==============
rate run                      RTL before the mend             mended RTL
============================  ==============================  ==============
CORR_TAPS 64                  fails, 13 errors: 8 of the 24   passes, 48 of
                              half-sine frames wrong, one     48
                              with PHR 0x83, one stuck in a
                              long frame after PHR 0x75
CORR_TAPS 32 (make taps32)    fails, 12 errors, 5 frames      passes, 32 of
                              wrong                           32
============================  ==============================  ==============

At 32 taps 16 frames decided on a neighbouring bin are left out. Every
rectangular-chip frame is received by both RTLs.

Synthesis to global routing
---------------------------

Synthesis gives 223 clock gates. Placement ends at 25,539 um2 (50%) with
+10.4 ps of setup. The tree stage hangs 641 clones on 117 group buffers and
sizes the leaf and group buffers to 590 BUFx12f, 47 BUFx16f and 82 BUFx24.
It lowers no SRAM clock, puts one delay cell on 1,571 SRAM inputs, and ends
at +6.2 ps of setup and +14.4 ps of hold. Measured as in run 12's trials
(placement parasitics, clock wires on M5):

=======  ==========================  ==========================
clock    run 12 (ps)                 run 13 (ps)
=======  ==========================  ==========================
clk_nb   295.0 to 351.9, skew 56.8   272.9 to 342.4, skew 69.5
clk_uwb  175.4 to 226.3, skew 50.9   173.4 to 221.3, skew 47.9
=======  ==========================  ==========================

The earliest clk_nb sink is u_slice[2]'s SRAM, whose clock keeps its lead,
and the latest a Viterbi path-metric flop behind a clone.

Global routing left no overflow (17.7% of the resources used, 836,263 um).
Its repair took setup from -35.5 to +22.2 ps and hold from -7.3 to
+10.1 ps with 6 buffers, 70 resized cells and 79 hold buffers.

Detailed routing ended with no violation and 647,021 um of wire (run 12:
647,029 um) after 92 minutes of routing (peak 38.9 GB), against 57 minutes
in run 12; its first pass left 29,131 violations. The ECO stage read
+34.2 ps of setup and +5.9 ps of hold on the extracted routed database and
found nothing to repair.

Synthesis took 7 minutes, floorplan to scan swap 3, placement 28, the tree
11, global routing 21, detailed routing 106 with pin access, extraction 3,
the ECO stage 5 and the final stage with the GDS 2.

First sign-off and two mends
----------------------------

The first sign-off run on this database failed structure::

    FAIL  structure    4 of 7 items passed, 125 s
          fail loop: 228 combinational loops not listed under [[allow]] what = "loop": (epoch_data_0_port_buf), ...
          fail drivers: 228 nets with drivers that can fight not listed under [[allow]] what = "drivers": epoch_data[0], ...

The tree stage moves each functional output port onto a new net behind its
BUFx4 (commit d1fb120, first routed here), and the buffer's input net kept
the port's name. write_verilog then wrote ``assign epoch_data[0] =
epoch_data_0_port_net`` with the buffer's A on ``epoch_data[0]``, a loop
through every output buffer. The database itself was connected as intended.
The final stage now names each port's net after its port (244 nets, the
scan outputs included), and the netlist has no assign left.

The clock tree check, run beside it on the same database, read clk_nb 252.6
to 333.4 ps, 80.8 ps of skew against 80 ps. The earliest sink was
u_slice[2]'s SRAM, whose clock kept its lead in the tree stage (the stage
measured it within its 60 ps band), and the latest a Viterbi path-metric
flop that hold repair and scan stitching had moved later. The ECO stage now
gives an SRAM clock buffer the next slower flavour while its SRAM leads its
clock's latest register by more than 77 ps. The flavours share outline and
pins, so no wire changes.

The sign-off run was stopped, and ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` ran again in the same build folder at commit 7aaf2f7. By their
content stamps only the ECO stage and what follows ran again::

    eco: u_corr/u_slice[2].u_sram/u_mem clock at 252.6 ps against 256.4 ps, u_corr_u_slice_2__u_sram_u_mem_clkbuf now BUFx12f_ASAP7_75t_L
    eco: 1 cells changed threshold voltage in place
    eco: 0 cells added, resized or moved, 0 nets to route again

On the final database the clock tree check (scripts/check_clock_tree.tcl,
extracted) passes in func and capture:

=======  ==========  ==========  ===========  =======
clock    min (ps)    mean (ps)   max (ps)     skew
=======  ==========  ==========  ===========  =======
clk_nb   257.4       292.6       333.4        76.0
clk_uwb  163.6       194.9       215.0        51.4
=======  ==========  ==========  ===========  =======

Own checks on the final database
--------------------------------

Beside the sign-off run, the own checks ran on a copy of the final results
in a second clone at commit 7aaf2f7. The clock tree check (above), the cell
check with its input pin count (252 read pins, each with its port buffer
alone, SLVT 19.1%, utilization 52.4%), the scan shift simulation (16
chains) and the OCC simulation on the netlist pass, and so does the
four-state reset check on the RTL.

The four-state reset check on run 13's synthesized netlist failed in all
four runs::

    XCHECK FAIL 1944.862 ns: hop_chan[35:30] is unknown (with its hop_strobe high), 1924.862 ns after the end of reset

Its two-state form passes on the same netlist, four pairs of power-up
states with equal whole-line traces. Traced through a dump of every
module's nets, the x comes from gate-level pessimism. When TE_CH_CTRL starts
channel 5, the D input of bit 4 of its hop_index is (r OR NOT q) AND (q OR
s) with r and s at 0, which is 0 for either value of q, but q is still x
from power-up. The x passes the channel's first session load into the hop
address of its refill, and the hop number read at an x address reaches
hop_chan. The RTL loads 0. Run 12's netlist passed the check, and which
change of synthesis input brought this cone into run 13's was not
traced.

Commit 504a26c adds proven loads to the check (doc/xcheck.rst): a failing
output is traced back to the clock edges that loaded the x, and where D is
one value for every value of the x inputs of its cone, that value is forced
at that edge in the next round. On this netlist the check passes after two
rounds, with three loads in each run::

    power_up_known.a: u_te.hop_addr[4]$_DFF_P_ takes x at 665.314 ns, where D is 0 for every value of its 1 unknown inputs, proven over 11 gates
    power_up_known.a: u_te.g_chan[5].u_chan.hop_index[4]$_SDFFE_PP0P_ takes x at 665.314 ns, where D is 0 for every value of its 10 unknown inputs, proven over 28 gates
    power_up_known.a: u_te.hop_addr[4]$_DFF_P_ takes x at 1953.376 ns, where D is 0 for every value of its 1 unknown inputs, proven over 11 gates
    xcheck: PASS, in 4 runs with two sets of sram words no control output of the netlist unknown after reset, data outputs known while valid and equal for both sets

A damaged copy in which hop_strobe[5] takes an undriven net into its D is
rejected, its trace ending at that net with no proven load.

flow/hold_buffers.tcl on the final database counts 2,681 hold cells: 1,578
on SRAM inputs, 533 on scan links and 570 others (release 1.0: 2,833, with
1,938, 413 and 482).

Power
-----

The sign-off power check passes. Its per-instance figures on the workload
at SS (power/instances.tsv), summed by the groups of its clock log, plus
the configured 21 mW of the SRAMs, against run 12:

============================  =======  =======  ========
part                          run 12   run 13   target
============================  =======  =======  ========
clock network                 23.3 mW  16.6 mW
registers                     15.7 mW  15.7 mW
clock network and registers   39.1 mW  32.3 mW  35 mW
other logic                   5.6 mW   5.5 mW
SRAMs                         46.7 mW  46.7 mW
total                         91.4 mW  84.6 mW  89 mW
============================  =======  =======  ========

In the clock network the 574 BUFx12f leaf buffers take 6.9 mW (602 BUFx24
took 13.5 mW in run 12). The 80 clone group buffers that stayed BUFx24 take
2.7 mW, the 37 smaller ones 0.6 mW, the branch buffers 3.9 mW and the 666
gates and clones 1.5 mW. Both power targets are met at the second attempt.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran again at commit
9da0f86 in the same build folder. Every stage was up to date by content, so
only the sign-off command and the own checks ran. The command took 9,388 s
beside other work on the machine and ended::

    PASS  slack        54 of 54 items passed, 2926 s
    PASS  ir           2 of 2 items passed, 7967 s
    PASS  drc          3 of 3 items passed, 8788 s
    PASS  gatesim      24 of 24 items passed, 8806 s
    PASS  mutants      2 of 2 items passed, 9388 s
    SIGNOFF PASS nbrx: 29 passed; not applicable: frozen, antenna, levels, faults, record

=====================  ==========================================================
check                  run 13
=====================  ==========================================================
slack                  setup +34.0 ps at SS (epoch_ready to u_te/epoch_data[40]),
                       hold +5.9 ps at FF, in every mode
clocks                 port register skew at most 19.2 ps (clk_nb), 16.4 ps
                       (clk_uwb) and 38.1 ps (pclk) in func; clock pin slew
                       42.3 ps at TT
power                  84.6 mW (clock 16.6, sequential 15.7, combinational 5.5,
                       SRAMs 46.7, leakage 3.6)
ir                     VDD 8.32 mV (1.32%), VSS 8.95 mV (1.42%), worst at
                       u_vit/u_surv/u_mem
drc                    0 violations in the 113 windows drawn of 561
coverage               99.65% of lines, 99.31% of branches
mutants                28 of 30 (all), 18 of 20 (control, 3 more proved
                       equivalent)
=====================  ==========================================================

The mutants check passes, but four mutants survive. Three are those that no
test can reach (doc/verification.rst, Mutants). The fourth, the table
access condition of u_apb.u_uwb (tbl_we and the other table request
registers loading in every cycle), was caught by the tables run while table
accesses waited behind refills, and survives since the timing engine
repair. A presetn cut cannot reach it within the reset rules, because the
timing engine ends a table access within about 7 clk_uwb cycles. Commit
9c40233 adds a check to the tables run: a hop write is cut by rst_uwb_n
while clk_uwb is stopped after the UWB side took it, and a write refused
during the reset loads the held request. The RTL passes, and a copy with
the mutant applied by hand fails::

    cut_write: HOP[249] reads 0x0000002a after its write was cut, expected 0x00000033

Reading the RTL for that check showed a weakness that is not simulated. If
clk_uwb stops one edge earlier, after the request has crossed into the UWB
side but before the UWB side acts on it, the refused write's request would
be acted on for two edges after the clock starts again, before the reset
reaches the UWB side, and would land in the table.

Of the own checks, the four-state reset check on the RTL, the two-state
check on the netlist, the OCC simulations on the RTL and on the netlist, the
scan shift simulation (16 chains), the clock tree check (as above) and the
cell check passed. The four-state check on the netlist failed as above,
because this command ran before commit 504a26c. runs/signoff.csv holds the
figures that this run recorded.

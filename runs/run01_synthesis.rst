Run 01: first synthesis
=======================

The whole RTL at full size (CORR_TAPS = 64) was synthesized with ORFS at the
slow corner, hierarchically, with LVT, RVT and SLVT cells allowed and
DFFHQx4 excluded so that every flop maps to a cell with a scan twin. Source:
commit 189c3ac. The counts come from ``python3 scripts/cell_count.py`` on the
synthesis statistics.

==================  =======  ======  =======  ======  ==============
unit                cells    flops   logic    macros  plan (cells)
==================  =======  ======  =======  ======  ==============
nbrx_te             18,198   3,515   14,683   2       4,000
nbrx_corr           18,107   4,115   13,992   6       8,500
nbrx_demod          16,428   4,313   12,115   0       8,000
nbrx_binrot         16,046   1,830   14,216   0       2,500
nbrx_framer         11,801   2,176    9,625   0       3,000
nbrx_apb             7,871   1,244    6,627   0       3,000
nbrx_vit             6,788   1,101    5,687   1       3,500
nbrx_fe              6,610   1,054    5,556   0       4,500
nbrx_evx             2,169     372    1,797   0       500
nbrx_pdet            1,637     295    1,342   0       1,800
nbrx_nbtime            326      66      260   0       300
clocking, resets       174      41      133   0       200
total              106,172  20,122   86,050   9       39,500
==================  =======  ======  =======  ======  ==============

The design came out at 2.7 times the plan's estimate. Two causes dominate.
Every flop is a DFFHQN, whose only output is inverted, so about 20,000
inverters sit at flop inputs and outputs where the polarity cannot be folded
into logic (41,024 INVx1 in this netlist, about 20,000 after flat
synthesis, which was tried and gave 103,450 cells). And the flop count is 2.5
times the plan's, because the per-channel state of the demodulator (2,816 flops
of correlation rings), the timing engine (eight sets of 48-bit boundaries) and
the bin rotator's eight parallel rotations were built in flops.

CORR_TAPS decision. The plan sets CORR_TAPS within 32 to 64 to come nearest
50,000 placed instances. The design exceeds that at every setting. Below 54
taps the highest lags no longer reach the sixth macro, so synthesis removes
macros (at 32 taps only three of the six remain), and the window no longer
spans a preamble symbol. At 54 taps the saving is about 1,500 cells of
106,000. CORR_TAPS therefore stays at 64, and the size gap is recorded: about
106,000 synthesized cells and 107,000 placed instances (run 02) against
about 50,000.

Not done: no unit was rewritten to reach the planned size. Computing the bin
rotations over two cycles would save about 6,000 cells, and keeping the
demodulator's contexts in rotating registers about 700.

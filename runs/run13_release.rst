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

The phase sweep in the rate run sends 48 clean uncoded frames (eight
preamble symbols, PHR 0x03, four 3-byte payloads) at carrier phases 0 to
330 degrees in steps of 30, with half-sine and rectangular chips, at the
bin centre and 2.5 kHz off it, and ``make taps32`` runs it on a 32-tap
build. It passes on the mended RTL, 48 of 48 frames (31 of 31 at 32 taps,
where 17 frames decided on a neighbouring bin are left out). It also
passes on the RTL before the mend, and so does every variation of the
fault's own case that was built in the testbench (amplitude 108 on channel
2, +18.09 kHz, 90 degrees, PDET_HOLDOFF = 3000, strobes 48 cycles apart,
frame starts moved by single samples, half-sine sampled at two offsets,
twelve frames in a row). A trace of the window in a copy of the old RTL
flipped between bases 38 and 39 and never walked on. No test therefore
shows the fault, and the demodulator's mend rests on the analysis above.
This is a listed miss.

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

Synthesis through placement took 42 minutes, the tree 10 and global
routing 18. Detailed routing started at 21:03; its first pass took 50
minutes and left 29,131 violations to its later passes.

Lukuga-NBRX specification
=========================

Lukuga-NBRX receives eight narrowband channels from the radio's digital front
end (DFE), searches each channel for the 802.15.4 O-QPSK preamble in eight
frequency-offset bins, and demodulates and decodes the frames that follow.
Decoded frames leave on a 64-bit valid/ready port. Every preamble decision is
also passed to a timing engine on the UWB clock, which turns it into a slot
epoch for the ranging scheduler, and the engine drives the radio's hop
control. The block is implemented flat as one level, ``nbrx``, in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C).

This document is the reference for the RTL, the reference model and the
testbench. The ports and registers are specified in the interface
specification (Lukuga-NBRX interface specification), and the review of the
plan is kept in the design review (Lukuga-NBRX design review).

.. contents::
   :local:
   :depth: 1

Clocks
------

=========  ========  ==============  ======================  ===========================
clock      port      period          source                  registers
=========  ========  ==============  ======================  ===========================
clk_nb     clk_nb    1.000 ns        NB PLL, via u_occ_nb    front end to framer, timebase
clk_uwb    clk_uwb   1.001603 ns     UWB PLL, via u_occ_uwb  event receive, timing engine
pclk       pclk      5.000 ns        APB                     register file
scan_clk   scan_clk  10.000 ns       tester                  every register in shift
=========  ========  ==============  ======================  ===========================

The four clocks are mutually asynchronous. clk_uwb runs at 998.4 MHz, twice
the UWB chip rate. Each clock is defined on its own port and reaches the
registers through a clock gate cell and an OR gate (the OCCs and the pclk test
multiplexer), so there is no generated clock.

Each OCC (nbrx_occ) contains two ICGx2 clock gates and an OR gate. One gate
passes the PLL clock, the other passes scan_clk, and the scan branch is ANDed
with test_mode after its gate. The scan gate's enable is a register that
samples scan_en on the falling edge of scan_clk. The PLL gate's enable is a
register on the PLL clock driven by a small sequencer, which sees test_mode
and the closed state of the scan gate through two-stage synchronizers.

===========  ===============================================================
test_mode    PLL gate enable
===========  ===============================================================
0            always 1 (functional clock passes)
1            0 while the synchronized scan gate state is open (shifting). When
             the scan gate is seen closed, the sequencer waits four PLL cycles
             (guard), then sets the enable to mask bit 0, 1, 2 and 3 in four
             consecutive cycles, and then holds 0 until the scan gate opens
             again.
===========  ===============================================================

The 4-bit pulse masks (OCC_MASK_NB and OCC_MASK_UWB) are pclk-domain registers.
They are loaded by the scan chain in shift and keep their value through
capture, because APB is idle during test. A mask of 0110 gives one launch and
one capture pulse. The PLL-side registers of the OCCs have no reset and are not
scanned. Their state is defined three PLL cycles after power-up by the
synchronized test_mode.

The pclk test multiplexer (nbrx_clkmux) passes pclk gated by the inverse of
test_mode and scan_clk gated by test_mode, each through its own clock gate
whose enable register runs on that gate's clock, so a stopped clock on either
side cannot hold the output.

Tester waveform
~~~~~~~~~~~~~~~

scan_clk has a 10 ns period and rises at 0 ns. scan_en and scan_in change at
4 ns after a rising edge of scan_clk (the input delay), scan_out is sampled
before the next rising edge. A capture pattern proceeds as follows.

#. Shift with scan_en high. Every register is clocked by scan_clk.
#. scan_en falls at 4 ns after the last shift edge. The scan gate closes at the
   next falling edge of scan_clk (5 ns), so no further scan_clk pulse reaches
   the fast domains.
#. The tester holds scan_clk stopped low, or keeps it running, for at least
   200 ns. In this window the OCC of the pattern's domain gives its masked
   pulses 5 to 8 PLL cycles after the synchronized closed state arrives,
   which is at most 60 ns after the falling edge.
#. scan_en rises at 4 ns after a rising edge of scan_clk, at least 200 ns
   after it fell. Shifting resumes with the next rising edge of scan_clk after
   the following falling edge.

pclk-domain registers capture on a scan_clk pulse in step 3, and only in
patterns that leave both OCC masks at zero.

Resets
------

rst_nb_n, rst_uwb_n and presetn are active low and asynchronous at the port.
Each is synchronized into its own domain by a two-stage synchronizer (nbrx_rst_sync,
two flops without reset) and is also synchronized into every domain that shares a
crossing with it. Every register uses a synchronous reset, because ASAP7's scan flops
have no asynchronous reset. A handshake crossing clears both of its halves
when either side's reset is asserted, so a reset of one domain never leaves
a half-finished transfer.

==========  ===================================================================
reset       what it clears
==========  ===================================================================
rst_nb_n    the NB domain (front end, bin rotator, correlator scheduler and
            word-valid bits, detector, demodulator, Viterbi, framer, output
            FIFO, NB counters and configuration registers), the NB timebase two
            cycles later, both halves of the event crossing and of the APB
            crossing into the NB domain. The UWB side discards every record
            that carries an NB timestamp (in transfer, in conversion, or in a
            channel epoch register) and converts nothing until the NB reset is
            released. A word already in epoch_data stays until it is taken.
rst_uwb_n   the UWB domain (timing engine working registers, finished-epoch
            registers, epoch output register, hop outputs, UWB counters and
            configuration), both halves of the event crossing and of the APB
            crossing into the UWB domain. Decisions made on the NB side while
            the UWB domain is in reset are discarded. The NB timebase keeps
            counting.
presetn     the APB register file and both APB crossings. Configuration held in
            the NB and UWB domains is not changed.
==========  ===================================================================

While a domain is in reset its ports accept no transfer: DFE strobes are
ignored, frame_valid, epoch_valid and hop_strobe are low, and an APB access to
a register of that domain completes in its first access cycle with PSLVERR and
no effect.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must reach the two-stage synchronizer of every domain that it clears,
and that domain must then clear its state in at least one cycle. The slowest
clock involved is pclk in every case, so each reset must be held low for at
least three pclk periods plus two cycles of setup margin: **20 ns** for
rst_nb_n, rst_uwb_n and presetn. This assumes that all three functional clocks
are running. A reset applied with a stopped clock takes effect when that clock
starts.

NB timebase
~~~~~~~~~~~

The timebase (nbrx_nbtime) is a 32-bit count of clk_nb cycles. Number the
rising edges of clk_nb at which rst_nb_n is sampled high, starting from 1 at
the first. The timebase reads 0 until edge 4 and reads n - 4 in the cycle that
follows edge n, for n >= 4. A decision's timestamp is the timebase value in the
cycle that ends with the edge at which the decision register is loaded, so the
decision instant is edge ``stamp + 5``. The testbench derives every NB
timestamp from these rules and its own edge count.

The timebase is copied to the UWB domain in Gray code, one synchronizer per bit.

Modes
-----

=========  =========  =======  ==========================================================
mode       test_mode  scan_en  clocks at the registers
=========  =========  =======  ==========================================================
func       0          0        clk_nb, clk_uwb, pclk
shift      1          1        scan_clk everywhere, through both OCCs and the test mux
capture    1          0        a programmed pair of clk_nb or clk_uwb pulses, one fast
                               domain per pattern; scan_clk at the pclk registers
=========  =========  =======  ==========================================================

Floorplan
---------

The outline is a 2:1 rectangle with its long side south, fixed at 322.92 by
161.46 um (52,139 um2) with a 1.08 um margin between core and die. It was
derived once, at RTL freeze, from the synthesized netlist of that commit:
16,478 um2 of cells with every flop counted at the area of its scan twin, 1%
for taps and 10,478 um2 of macros need a core of 51,170 um2 at 53%
utilization, which a 2:1 outline with its height rounded to whole 0.54 um
row pairs gives at 161.46 um. The floorplan stage uses these numbers as they
stand and only reports the utilization that a later netlist gives on them, so
that the die and the pin positions do not move.

==========  ==================================  =========================  =====================================================
region      x                                   y                          contents
==========  ==================================  =========================  =====================================================
correlator  0 to 166 um                         top 96 um                  three columns, each a 20 um logic channel with two
                                                                           stacked 64x256 macros to its east, pins facing the
                                                                           channel, 2 um halos
APB         0 to 20 um                          below the correlator       register file behind the APB pins
front end   20 um to 0.36 W                     below the correlator       DFE capture, front end, bin rotator
framer      0.36 W to 0.55 W                    below the correlator       framer and output FIFO behind the frame pins
receiver    166 um to 0.75 W                    full height                detector, demodulator, Viterbi, 64x28 at the north edge
UWB         0.75 W to W                         full height                event receive, timing engine, 256x64 and 256x32 at
                                                                           the north edge facing west, output registers
==========  ==================================  =========================  =====================================================

The correlator exchanges only the 24-bit broadcast and the 24-bit lag-0 result
with the rest of the design, so it is kept off the south edge, which carries
the 380 bus pins and their registers. Its 3,072 macro data pins face channels
of their own, and no channel serves two facing macros. Slices are placed in a
snake order (column 0 top and bottom, column 1 bottom and top, column 2 top and
bottom), so that slices that exchange lag bits meet in one channel. The
correlator block measures 166 by 96 um: three columns of 20 + 2 + 33.25 um and
two macros of 46.8 um with a 1.08 um gap.

The south edge holds the DFE pins from 22 um to 0.36 W, the frame pins from
0.36 W to 0.55 W and the UWB time, epoch and hop pins from 0.62 W to W - 2 um.
The APB pins lie on the west edge below the correlator, with the scan pins
above them. clk_nb and rst_nb_n enter on the north edge above the channel of
column 2, the channel nearest 0.37 W, and u_occ_nb is placed under them.
clk_uwb and rst_uwb_n enter on the east edge at mid height, with u_occ_uwb
under them.

Power grid
~~~~~~~~~~

Standard cells take M1 and M2 rails. M5 straps (0.12 um, 5.4 um pitch) and M6
straps (0.288 um, 5.4 um pitch) carry the supply across the core, and each
macro gets M5 straps at a 1.35 um pitch over its M4 supply pins. The core
grid stops 1 um from each macro, so that the last rail row below a macro
still gets its via stack. The survivor SRAM, 6 um tall, is crossed by one M6
strap of each net, so it has M7 straps of its own every 2.7 um that join that
strap to M8. The M8 and M9
mesh (1.6 um straps, 10.8 um pitch) has its M9 straps as the block's supply
pins. M6 and M8 both run horizontally, so M7 straps (0.544 um, 5.4 um pitch,
about a third of the M7 routing tracks) join M6 to the mesh. Signals route on
M2 to M7, and run 04 used M7 for 0.1% of its wiring. The static drop is held to 2%
of 0.63 V (12.6 mV) on each rail at SS, with 3 mW in each 64x256 macro and
1 mW in each other macro.

Clock trees
~~~~~~~~~~~

Both OCCs and both trees use SLVT cells, with trunks on M5 to M7. The
insertion budget of each fast clock at SS, derates included, is:

=========================  =========
part                       ps
=========================  =========
port driver and pin leg    25
OCC (ICG and OR)           60
tree                       240
in hand                    25
limit                      350
=========================  =========

Skew is held to 80 ps over every sink of each tree, macros included. The
macro clock pins should lead the correlator registers by about 40 ps, inside
that skew, so that the macros' 50 ps hold is met with few delay cells.

Sizes and margins
-----------------

Cell budget. The plan's unit estimates add up to 39,500 synthesized cells and
about 48,000 placed instances after scan, clock trees and repair. The first
synthesis of the whole RTL gave 106,172 cells, 20,122 of them flops (see the
run records, run 01), because every flop needs an inverter where its inverted
output cannot be folded into logic, and because the per-channel state of the
demodulator, timing engine and bin rotator is held in flops. CORR_TAPS is 64,
the one value that the correlator allows (Correlator), so it offers no saving.

Die. With 10,478 um2 of macros and 15,060 um2 of cells (flops counted as their
scan twins), the first synthesis needed a 314.28 by 157.14 um outline at 53%
utilization. The netlist at RTL freeze has 16,478 um2 of cells, which gives
the frozen 322.92 by 161.46 um outline of the floorplan section. The plan's
276 by 138 um assumed 9,500 um2 of cells. The correlator block needs 166 by
96 um, which fits any die of at least 200 by 100 um.

Latency. The decision-to-epoch bound is 14 clk_uwb cycles. The path takes 1
cycle to hold the record on the NB side, 4 to synchronize, detect and capture
it, 2 to convert the timestamp, 1 to select the working registers, 2 to choose
the slot and 1 for the output register, 11 in all, with 3 in hand for the
phase of the two clocks and the per-channel epoch register.

Correlator rate. One update every two cycles gives 500 M updates/s against a
load of 256 M/s. The eight-entry queue absorbs a burst of eight channels'
samples in one cycle, which takes 128 cycles to issue, less than the 192
cycles before any channel's next sample.

Data path
---------

The NB domain processes each channel's DFE stream as follows.

#. nbrx_fe captures the samples, derotates them by a per-channel NCO and
   decimates them from 16 MS/s to 4 MS/s.
#. nbrx_binrot rotates each 4 MS/s sample into the eight frequency-offset bins
   and saturates it to 5-bit I and Q.
#. nbrx_corr updates the 64-lag partial sums of each channel and bin and gives
   the completed lag-0 correlation.
#. nbrx_pdet compares the lag-0 magnitudes of the eight bins, and a preamble
   decision carries the channel, the best bin, the magnitude and the NB
   timestamp.
#. nbrx_demod starts on the decided channel and bin, tracks offset and timing,
   despreads O-QPSK symbols, and after a coded PHR discriminates GFSK bits.
#. nbrx_vit decodes the coded bits of every channel with one shared Viterbi
   decoder.
#. nbrx_framer finds the SFD and PHR and emits tagged 64-bit frame words.

Numbers are two's complement. ``>>>`` is an arithmetic shift right, which
rounds toward minus infinity. ``sat(x, n)`` limits x to the range -n to n.

Front end (nbrx_fe)
~~~~~~~~~~~~~~~~~~~

Channel c's input sample is (dfe_i[8c+7:8c], dfe_q[8c+7:8c]), valid in a
cycle in which dfe_strobe[c] is high. Strobes of one channel are at least 48
clk_nb cycles apart (16 MS/s is one sample every 62.5 cycles on average).
Samples of a channel whose receive enable (RX_CTRL bit c) is 0 are ignored.

Derotation uses a 16-bit phase accumulator per channel, which starts at 0 and
advances by NCO_FREQ[c] after each input sample. Input sample x = I + jQ
with phase p is rotated by -p::

    a  = p[15:10]
    C  = cos_table(a)
    S  = sin_table(a)
    I' = sat((I*C + Q*S) >>> 7, 127)
    Q' = sat((Q*C - I*S) >>> 7, 127)

sin_table(a) for a = 0 to 16 is 0, 12, 25, 37, 49, 60, 71, 81, 90, 98, 106,
112, 117, 122, 125, 126, 127, which is ``floor(127 sin(2 pi a / 64) + 0.5)``.
The other entries follow from symmetry: sin_table(32 - a) = sin_table(a),
sin_table(a + 32) = -sin_table(a), and cos_table(a) = sin_table(a + 16), all
indices modulo 64. The NCO phase seen by input sample k of channel c (k
counted from 0 after reset) is ``(k * NCO_FREQ[c]) mod 2^16`` while NCO_FREQ is
constant.

Decimation is a second-order CIC filter with rate change 4 and differential
delay 1 on I' and Q' separately. Output sample m of channel c is formed after
input sample 4m + 3 and equals::

    y[m] = (x[4m+3] + 2 x[4m+2] + 3 x[4m+1] + 4 x[4m]
            + 3 x[4m-1] + 2 x[4m-2] + x[4m-3]) >>> 4

with x[k] = 0 for k < 0. The result lies in -128 to 127 (8 bits). The
integrators may wrap in their registers, because the comb output is exact
modulo its width.

Bin rotator (nbrx_binrot)
~~~~~~~~~~~~~~~~~~~~~~~~~

Each 4 MS/s sample y[m] = (Iy, Qy) of channel c is rotated into bins b = 0 to 7.
The bin phase is::

    A   = (m * BIN_STEP) mod 2^16
    t_b = ((2b - 7) * A) mod 2^16
    a   = t_b[15:10]
    I_b = sat((Iy*C + Qy*S) >>> 10, 15)
    Q_b = sat((Qy*C - Iy*S) >>> 10, 15)

with C and S from the tables above at index a, and m counted from 0 after
reset for each channel, while BIN_STEP is constant. After each sample A
advances by the BIN_STEP then in force, so a new value continues from the
present phase, and a BIN_STEP of 0 holds the bin phases where they are.
Bin b removes a frequency offset of
``(2b - 7) * BIN_STEP / 2^16`` times 4 MHz. The default BIN_STEP of 256 gives
bins 31.25 kHz apart, centred on zero.

I_b and Q_b lie within -15 to 15, so the four sums that the correlator needs
lie within -30 to 30 and fit 6 bits::

    s0 = I_b + Q_b     s1 = I_b - Q_b     s2 = -I_b + Q_b     s3 = -I_b - Q_b

Correlator (nbrx_corr, nbrx_corr_slice)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partial sums are held in six fakeram7_64x256 macros, which together form
64 words of 1,536 bits. Word w = 8c + b holds channel c, bin b. Lag k occupies
bits 24k to 24k+23 of its word, with the in-phase sum in the low 12 bits and
the quadrature sum in the high 12, and macro m holds bits 256m to 256m+255.

The reference is the chip sequence of symbol 0 at two samples per chip. With
the chips c_0 to c_31 of symbol 0 as ±1 (a 1 chip is +1)::

    11011001110000110101001000101110

window position s = 0 to 63 (0 oldest) has the in-phase reference
``r_I(s) = c_{2 floor(s/4)}`` and the quadrature reference
``r_Q(s) = c_{(2 floor((s-2)/4) + 1) mod 32}``, and tap k uses position
s = 63 - k. An update of word w with the rotated sample (I_b, Q_b) computes,
for every lag k below CORR_TAPS::

    p_k(I) = r_I*I_b + r_Q*Q_b      (one of s0, s1, s2, s3)
    p_k(Q) = r_I*Q_b - r_Q*I_b      (one of s0, s1, s2, s3)
    new lag k = old lag k+1 + p_k   (I and Q fields separately)

where lag CORR_TAPS takes the value 0. The new lag 0 is the completed
correlation of the last 64 samples against the preamble symbol and goes to the
detector. Because every p lies within -30 to 30, a lag sums at most 64 terms and stays within
±1,920, inside its 12-bit fields. CORR_TAPS is a parameter whose one
allowed value is 64, and any other value stops elaboration: with fewer taps
the lag-0 sum spans less than a symbol, bins are told apart less well, and a
clean frame can be decided on a neighbouring bin, a whole bin more offset than
the demodulator tracks.

The partial sums live in SRAM, which no reset clears. The correlator therefore
keeps one valid bit per word, cleared by the NB reset. The first update of a
word after reset reads zero in place of the stored sums and sets the bit, so
old contents cannot produce a false decision after power-up or after rst_nb_n
alone.

The six macros are accessed together and are single ported. Reads issue on
even cycles and writes on odd cycles of a free-running phase bit. Word w is
read at edge t, its data is registered at t+1 (register R), the new sums at
t+2 (register W), and W is written at edge t+3. The eight bins of one sample
issue on eight consecutive read slots (16 cycles), and the next sample of the
same channel arrives at least 192 cycles later, so a word is never read before
its previous write completes.

The scheduler queues one entry per 4 MS/s sample (channel and the eight
rotated bins), eight entries deep, and issues one update on every read slot
while an entry waits. An entry's first read takes the read slot right after
the previous entry's last read. CORR_BUSY counts every cycle in which an entry
waits or is being issued, from the first cycle in which it could issue, so the
issue rate while busy is one update per two cycles, 500 M updates/s. The load
is 32 M samples/s times 8 bins, 256 M updates/s. A sample that finds the queue
full is dropped and counted in CORR_DROPS. CORR_UPDATES counts issued updates.

Preamble detector (nbrx_pdet)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each channel sample the detector receives the lag-0 sums (L_I, L_Q) of the
eight bins and forms ``M_b = |L_I| + |L_Q|`` (13 bits). The best bin is the
lowest b with the largest M_b. A decision is made for the sample when

* M_best >= PDET_THRESH, and
* the channel is not in hold-off, and
* the channel's demodulator is idle.

A decision loads the decision register with the channel, the best bin, M_best
and the timestamp, and starts a hold-off of PDET_HOLDOFF samples of that
channel, during which no decision is made on it. The decision register feeds
the demodulator, the framer's header store, the event crossing and the
register file's LAST_STAMP and LAST_METRIC. A decision's timestamp lies between
1 and 256 clk_nb cycles after the strobe of the DFE sample that completed the
correlation window.

A frame whose last symbol k is 0 to 7 (a PHR of 0x00, or an uncoded payload
whose last byte is below 0x80) can give a decision after it ends: that symbol
is symbol 0 delayed by 8k samples, so the window that ends 8k samples after
the frame holds the first 64 - 8k samples of a preamble symbol. If M_best
reaches PDET_THRESH there, with the demodulator idle, the decision gives a
slot epoch and starts an SFD search with no preamble.

Demodulator (nbrx_demod)
~~~~~~~~~~~~~~~~~~~~~~~~

The demodulator has one context per channel and one shared datapath. A
decision on channel c starts its context with the bin's frequency offset and
with symbol timing taken from the decision sample, which ends a 64-sample
symbol window. The context then despreads O-QPSK symbols: the last 64
derotated 4 MS/s samples are correlated against the sampled waveforms of all 16
chip sequences (soft despreading), and the symbol with the largest magnitude
is chosen. Offset tracking adjusts the channel's derotation phase from the
angle of successive winning correlations. Timing tracking moves the symbol
window by one sample toward the early or late window (one sample earlier or
later) when its correlation with the chips decided in the window is larger
than the on-time one. The three correlations differ only in the samples on
either side of a chip transition, so the comparison is made on those samples.

The chip sequences of symbols 1 to 7 are those of symbol 0 rotated right by
4k chips, and symbols 8 to 15 are those of 0 to 7 with every odd chip
inverted. A symbol carries four bits, least significant first in the byte.

After a PHR with bit 7 set (coded frame), the context switches to its GFSK
discriminator. Code bit j of the payload occupies the eight 4 MS/s samples
that follow the PHR's last symbol window, starting at 8j. Its soft value is
the sum over those samples of ``Q[n] I[n-1] - I[n] Q[n-1]``, scaled and
saturated to a signed 4-bit number, positive for a 1. Pairs of soft code bits
go to the Viterbi decoder.

The context returns to idle when the framer signals the end of the frame, or
when no SFD has been found within 12 symbols of the decision.

Viterbi decoder (nbrx_vit)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Coded frames use a rate-1/2 convolutional code with constraint length 4 and
generators 17 and 15 (octal). The encoder starts in state 0, the first code
bit of each pair comes from generator 17, and each data bit is encoded as
two code bits. The coded payload (PHR length bytes, least significant bit
first) is followed by 24 zero tail bits, which flush the decoder.

One add-compare-select unit serves all channels, one trellis step per clk_nb
cycle, each from the previous step's metrics. Eight 8-bit path metrics use
modulo arithmetic. On a change of channel the metrics are loaded from an
eight-channel store through the metric registers' input multiplexer, so the
loop never spans two cycles. Channel c owns survivor words 8c to 8c+7 of the
64x28 macro, and each word holds three steps of eight decision bits (bits 27
to 24 are written zero and never read). The store also keeps each channel's
partly filled survivor word. A traceback of 24 steps reads eight words and
gives the oldest decided bit.

Framer (nbrx_framer)
~~~~~~~~~~~~~~~~~~~~

For each channel the framer searches the symbol stream for the SFD (symbols 7
then 10, the byte 0xA7), then takes the PHR byte (length in bits 6:0, coded
flag in bit 7). A PHR length of 0 ends the frame with no output. The payload
follows as O-QPSK symbols or as decoded bits. Words are built per channel and
written to an output FIFO in the order in which they are completed.

Frame word format:

=======  ===============  ==============================================
bits     header word      data word
=======  ===============  ==============================================
2:0      channel          channel
3        1 (first)        0
4        0                last
7:5      0                byte count (1 to 7), 0 with last for an abort
15:8     PHR length       payload byte 7n
18:16    bin              payload byte 7n+1, low bits
...      see below        payload bytes 7n+1 to 7n+6 in bits 63:16
=======  ===============  ==============================================

A header word holds the PHR length in bits 15:8, the bin in 18:16, the coded
flag in bit 19, zero in 23:20, the decision's 32-bit NB timestamp in 55:24 and
zero in 63:56. A data word holds up to seven payload bytes, byte i of the word
in bits 8i+15 to 8i+8, with unused bytes zero.

Admission and drops. A frame is admitted when its header can be written to
the FIFO in the cycle the PHR completes; otherwise the whole frame is dropped
and counted in FRAME_DROPS. Once a frame is admitted, a data word that finds
the FIFO full aborts it: the rest of the frame is discarded, FRAME_ABORTS
counts it, and when space returns the framer writes an abort word (last set,
byte count 0) before that channel's next header. The user therefore always
sees a header closed either by a last word with a byte count, or by an abort
word.

Timing engine (nbrx_evx, nbrx_te)
---------------------------------

A decision record (channel, bin, timestamp) is offered to nbrx_evx on the NB
side. Records wait in a one-entry-per-channel pending register there, and one
at a time is held and announced by a toggle. The toggle crosses to clk_uwb
through a two-stage synchronizer, the UWB side captures the record and returns
an acknowledge toggle. A record that finds its channel's pending entry full is
dropped and counted in EVENT_DROPS.

UWB time is uwb_time[47:0], a count of clk_uwb cycles that the radio advances
by one each cycle. The engine converts the record's NB timestamp to UWB time as
soon as the record arrives, from the synchronized Gray copy of the timebase
(N_now) and the current uwb_time (U_now)::

    e    = min((N_now - stamp) mod 2^32, 2^24 - 1)
    conv = e - ((e * 1678) >> 20)          (e times 0.9984)
    T    = (U_now - conv) mod 2^48

Slots and hops. Each channel runs a session from the session table (u_sched,
256 entries of 64 bits) and a hop sequence from the hop table (u_hop, 256
entries of 32 bits).

=======  ==================================================================
bits     session entry
=======  ==================================================================
23:0     slot length L in clk_uwb cycles, at least 1,024
31:24    hop table base address, hop index i reads entry (base + i) mod 256
39:32    hop sequence length (1 to 255, 0 means 256)
47:40    next session entry
55:48    slots in this entry before the next one is taken (0: forever)
63:56    zero
=======  ==================================================================

A hop entry holds the 6-bit hop channel number in bits 5:0, and its other bits
are zero.

Software starts channel c by writing TE_START (the first slot boundary B0, 48
bits) and then TE_CH_CTRL[c] with the enable bit and a session entry index.
The channel then holds working registers: the active session entry, the hop
index, the next hop number, the number of slots taken in this entry, and the
previous and next slot boundaries (initially B0 - L and B0). A slot boundary B
is reached in the first cycle in which ``(uwb_time - B) mod 2^48`` is below 2^47.
At each boundary:

* hop_strobe[c] is high for one cycle with hop_chan[6c+5:6c] holding the hop
  number of the slot that starts at B;
* previous becomes B, next becomes B + L, the hop index advances modulo the
  sequence length, and after the entry's slot count the next session entry is
  taken, with the hop index at 0;
* the working registers are refilled from u_sched and u_hop well before the
  next boundary, so the epoch path reads no macro.

The first hop number (hop index 0 of the starting entry) is given at B0.

Epochs. The epoch of a decision is the first slot boundary at or after T::

    epoch = previous   if (T - previous) mod 2^48 >= 2^47 or T = previous
    epoch = next       otherwise

T lies within 8 clk_uwb cycles of the decision instant for a record younger
than 2^24 clk_nb cycles, so a decision that close to a boundary may take that
boundary or the next one.

A decision on a channel whose timing engine is not enabled gives no epoch. The
finished epoch is stored in a per-channel epoch register in the UWB domain.
Only that register waits for epoch_ready, so an epoch follows from its
decision's timestamp however long the output stalls. A decision that finds
its channel's epoch register full is dropped and counted in EPOCH_DROPS. The
epoch output register takes the lowest-numbered full channel register when it
is empty or being emptied.

Epoch word (epoch_data[71:0]):

=======  ==========================================
bits     field
=======  ==========================================
47:0     epoch (UWB time of the slot boundary)
50:48    channel
53:51    bin
55:54    zero
71:56    low 16 bits of the decision's NB timestamp
=======  ==========================================

Latency. Without contention (epoch_ready high, no other record pending) the
decision reaches epoch_valid within 14 clk_uwb cycles, counted from the clk_nb
edge that loads the decision register to the clk_uwb edge that raises
epoch_valid, rounded up to whole clk_uwb cycles.

Register file (nbrx_apb)
------------------------

The APB slave runs on pclk and holds the registers of each domain in that
domain. An access to an NB or UWB register, or to a table, is carried to its
domain as held data with a request toggle and returns with an acknowledge
toggle; pready stays low until then. The register map is in the interface
specification.

Table writes and reads go through the UWB domain. A waiting table access is
granted before any refill that has not started, so only refills already in
progress delay it, even while the channels catch up after a jump of uwb_time.
A session entry is 64 bits and pwdata 32,
so the low word is held in the register file and the whole entry is written
to u_sched in one access when the high word is written. A refill therefore
never sees half of an entry.

Unit interfaces
---------------

Internal signals between units. All are registered at their source unless
noted, and a ``*_valid`` signal is a one-cycle strobe.

NB domain (clk_nb):

==================  ===========  ===============  =================================
signal              width        from -> to       meaning
==================  ===========  ===============  =================================
nb_rst              1            rst -> all NB    synchronous reset, active high
nb_time             32           nbtime -> pdet   timebase
fe_valid            1            fe -> binrot     4 MS/s sample ready
fe_chan             3            fe -> binrot     its channel
fe_idx              6            fe -> binrot     m mod 64 for the channel
fe_i, fe_q          8, 8         fe -> binrot     y[m]
rot_valid           1            binrot -> corr   rotated sample ready
rot_chan            3            binrot -> corr   its channel
rot_idx             6            binrot -> corr   m mod 64, carried along
rot_iq              80           binrot -> corr   bin b: I_b in [10b+4:10b], Q_b in [10b+9:10b+5]
upd_valid           1            corr -> pdet     lag 0 of one word ready
upd_chan, upd_bin   3, 3         corr -> pdet     word 8c+b
upd_idx             6            corr -> pdet     m mod 64 of the sample
upd_lag0            24           corr -> pdet     Q in [23:12], I in [11:0]
upd_last            1            corr -> pdet     bin 7 of the sample
dec_valid           1            pdet -> several  decision register loaded
dec_chan, dec_bin   3, 3         pdet             channel, best bin
dec_idx             6            pdet             m mod 64 of the decided sample
dec_metric          13           pdet             M_best
dec_stamp           32           pdet             timestamp
dm_busy             8            demod -> pdet    context not idle, per channel
dm_sym_valid        1            demod -> framer  O-QPSK symbol
dm_sym_chan         3            demod -> framer
dm_sym              4            demod -> framer
dm_sb_valid         1            demod -> vit     soft code bit pair
dm_sb_chan          3            demod -> vit
dm_sb_first         1            demod -> vit     first pair of a frame: start in state 0
dm_sb               8            demod -> vit     code bit 0 in [3:0], code bit 1 in [7:4]
vit_valid           1            vit -> framer    decoded bit
vit_chan            3            vit -> framer
vit_bit             1            vit -> framer
fr_coded            8            framer -> demod  pulse: switch channel to GFSK after PHR
fr_done             8            framer -> demod  pulse: channel's frame ended or SFD timeout
==================  ===========  ===============  =================================

UWB domain (clk_uwb):

==================  ===========  ===============  =================================
signal              width        from -> to       meaning
==================  ===========  ===============  =================================
uwb_rst             1            rst -> all UWB   synchronous reset, active high
nb_rst_u            1            rst -> evx, te   NB reset synchronized to clk_uwb
ev_valid            1            evx -> te        record captured
ev_chan, ev_bin     3, 3         evx -> te
ev_stamp            32           evx -> te
nb_gray             32           nbtime -> te     Gray copy of nb_time (clk_nb register)
==================  ===========  ===============  =================================

The demodulator also reads fe_valid, fe_chan, fe_idx, fe_i and fe_q, and
starts a context from dec_valid, dec_chan, dec_bin and dec_idx. A decision
arrives before the channel's next 4 MS/s sample leaves the front end, because
the next sample follows at least 192 cycles later and the decision latency is
below 192 cycles.

Configuration and table requests from nbrx_apb, in the UWB domain:

==================  ===========  =================================================
signal              width        meaning
==================  ===========  =================================================
cfg_start           48           TE_START
cfg_ch_ctrl_we      8            one-cycle strobe: TE_CH_CTRL[c] written
cfg_ch_ctrl_data    9            the written value, [8] enable, [7:0] entry
tbl_req             1            held high from the request until the cycle after tbl_ack
tbl_we, tbl_sched   1, 1         write, and session table (1) or hop table (0)
tbl_addr            8            entry
tbl_wdata           64           data; the hop table takes bits 31:0
tbl_ack             1            one-cycle strobe from nbrx_te: access done
tbl_rdata           64           read data, valid with tbl_ack
te_running          8            channel enabled (TE_STATUS)
==================  ===========  =================================================

Counter increments go to nbrx_apb as one-cycle pulses in their own domain
(corr_update_inc, corr_busy_inc, corr_drop_inc, frame_drop_inc,
frame_abort_inc on clk_nb; epoch_drop_inc from nbrx_evx on clk_nb and from
nbrx_te on clk_uwb). Configuration reaches the units as static registers held
in their domain by nbrx_apb.

.. include:: units/units.rst

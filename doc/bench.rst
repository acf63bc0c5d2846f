Testbench
---------

The testbench (tb/nbrx_tb.sv with the include files tb/nbrx_tb_*.svh) holds one
instance of ``nbrx``, named ``dut``, with its default parameters. It drives
only the ports and reads only the ports. Each run is chosen by ``+test=NAME``,
reads its case files from tests/cases/NAME/ and ends with ``BENCH PASS`` or
``BENCH FAIL``. A case file that the run needs and that is missing fails the
run with a message that names it. ``+case_dir=PATH`` reads the case files from
PATH in place of tests/cases/NAME/, for damaged copies of a case.

Clocks and resets
~~~~~~~~~~~~~~~~~

========  ======================  =============================================
clock     period                  first rising edge
========  ======================  =============================================
clk_nb    +period_ns (1.000 ns)   half a period after time 0
clk_uwb   1.001603 ns             0.25 ns
pclk      5.000 ns                2.5 ns
scan_clk  10.000 ns               0 ns (in scan_clk_idle held high, then low, until the shift episode)
========  ======================  =============================================

Every edge time is computed from its index and rounded to the 1 ps
resolution, so clk_uwb does not drift against clk_nb over a long run. Inputs
change at the falling edge of their clock, and a reset changes only at an
instant at least 0.12 ns away from a rising edge of clk_nb, clk_uwb and pclk,
so every synchronizer sees the new level at a known edge.

All three resets are low from time 0. In every run except reset_all they are
released together at 51 ns. NB edge 1 is the first rising edge of clk_nb at
which rst_nb_n is high, and the bench counts its own timebase from it. The
timebase value in the cycle after NB edge n is n - 4, and the count restarts at
each release of rst_nb_n, so a decision with stamp S was loaded at NB edge
S + 5 of the current count. UWB edge 1 is found from the release time of
rst_uwb_n, and uwb_time is driven as the uwb.hex value plus the UWB edge index
minus 1, before and after any reset.

No output is judged until 20 ns after the first release, because gate-level
runs start from random register states.

Common checks
~~~~~~~~~~~~~

Every run starts with a read of ID (no wait state), a read and a write of
unmapped addresses (0, no PSLVERR), a write to ID (no effect) and a read of
STATUS (0). config.hex is then written in order, and every access must
complete without PSLVERR. The cycle in which the configuration completed is
printed next to the first strobe cycle, which shows the margin of the case's
start rule. Accesses to pclk registers must complete in their
first access cycle, and an access that has not completed after 400 access
cycles fails the run. dfe.hex strobes are driven in their cycles, and a strobe
that cannot be driven in time (configuration still running) fails the run.
Channels without a strobe carry random data.

The frame port is sampled at every falling edge of clk_nb. A word is taken at
the next rising edge when frame_ready is high, and a word that is not taken
must stay unchanged. Each channel must show a header (bit 3 set, bit 4 and
bits 7:5, 23:20 and 63:56 clear, length 1 to 127) followed by data words with
1 to 7 bytes and unused bytes zero, closed by a last word after exactly the
PHR length in bytes, or by an abort word (bit 4 set, byte count 0, bits 63:8
zero). Words are compared with frames.hex channel by channel. A header is
compared with its timestamp field masked, and its timestamp must lie 1 to 256
cycles after the timebase value of the strobe cycle in bits 55:24 of the
expected header.

The bench keeps its own view of the timing engine. Session and hop entries,
TE_START and TE_CH_CTRL are taken from the writes that it has completed,
and a TE_CH_CTRL write with the enable bit starts the channel at its
completion with the previous boundary TE_START - L and the next one
TE_START. Where slots.hex is present, every entry in it must agree with this
view. A hop strobe must come in the cycle after the rising edge of clk_uwb that
samples uwb_time = B + 2 (the timing engine takes B at the end of the second
cycle after it shows B), with hop_chan holding the hop number of the slot that
starts at B. A boundary that passes without its strobe, and a strobe on a
stopped channel, fail the run. When the bench makes uwb_time jump forward, a
channel whose next boundary the jump passed must strobe for it as for a
boundary at the jumped value, and then for every further passed boundary in
order, each 8 to 26 cycles after the strobe before, with its hop number. The
usual rule holds again once 26 cycles pass without a strobe and no passed
boundary is left.

The epoch port is sampled at every falling edge of clk_uwb, with the same
valid/ready rule as the frame port. Bits 55:54 must be zero. The full
timestamp of an epoch is the value in the window of a decision in
decisions.hex (same channel and bin) whose low 16 bits match, and without
decisions.hex the latest timebase value with those low bits. The decision
instant is NB edge stamp + 5, and its UWB time is found from the real time of
that edge and the UWB edge times, as a whole count and a fraction. The epoch
must be the first boundary at or after that time, or the previous boundary
when the time lies before it. Because the engine converts the stamp from a
timebase that has crossed a synchronizer, an instant within 8 clk_uwb cycles
of a boundary accepts either neighbour.

The latency of an epoch is the time from its decision instant to the rising
edge of clk_uwb after which epoch_valid first shows it, rounded up to whole
clk_uwb cycles. It is counted only for uncontended epochs, where
epoch_ready was high from the decision on and no other epoch was outstanding
(decided and not yet taken) at any time in between. Every uncontended epoch
must have a latency of 1 to 14 cycles.

At the end of a run with decisions.hex, every decision on a channel whose
timing engine runs must be delivered once, or be counted in EVENT_DROPS or
EPOCH_DROPS. LAST_METRIC of each channel must then hold the metric and bin of
the channel's last decision in decisions.hex with bit 16 set, or have bit 16
clear on a channel without one, and LAST_STAMP must lie in that decision's
window.

At the end of every run the NB and UWB registers that the bench has written
(config.hex, LAG0_SEL and the restart writes) are read back and must hold the
written value in their fields.

Runs
~~~~

=============  ==============================================================
run            checks beyond the common ones
=============  ==============================================================
workload       Frames against frames.hex with no frame missing, epochs, hop
               strobes, and CORR_UPDATES = 8 per accepted 4 MS/s sample.
               40 us after the first strobe cycle, right after a hop strobe of
               channel 5, TE_CH_CTRL5 is written with the enable clear.
               TE_STATUS must then read the channel stopped, no hop strobe of
               it may follow, and its decision at about 108 us must give no
               epoch and is not expected among the delivered decisions.
               Prints ``FIGURE corr_update_mps`` (CORR_UPDATES * 1000 /
               CORR_BUSY), ``FIGURE corr_dropped`` (CORR_DROPS) and
               ``FIGURE epoch_latency_cycles`` (the worst uncontended latency).
lag0           Up to eight words of lag0.hex are monitored in turn, each for
               an equal share of the stimulus. LAG0_SEL is written and read
               back, LAG0_DATA is polled, and the update count must advance by
               one between changes. The first value is aligned with one of the last four
               samples of its channel, and every later one must equal the next
               entry of that word. The run then adds eight uncoded frames of
               eight 0xFF bytes, one per channel, whose chip clock runs 0.15%
               slow. The bench builds their samples itself, because the case
               generator has no such frame, and predicts each decision metric
               with its own model of the front end, bin rotator and
               correlator from the specification. Each payload must arrive
               whole, so timing tracking must move the window.
frames         frame_ready is held low from the first strobe cycle until
               FRAME_DROPS and FRAME_ABORTS are both non-zero and their sum
               has not changed for 3.5 us (polls 2 us apart). A header may skip
               expected frames of its channel, an abort word ends a frame whose
               words so far matched, and FRAME_DROPS and FRAME_ABORTS must equal
               the frames skipped and the abort words seen. COUNT_CLEAR bit 3
               must then clear FRAME_DROPS alone, and bit 4 FRAME_ABORTS.
               Then, after an NB reset, the decisions are replayed with
               clk_uwb stopped across the first five (channels 0 to 4). When
               it runs again, the held record must cross first and the
               pending ones lowest channel first, each with its bin and
               stamp, EVENT_DROPS must stay 0, and each epoch must follow the
               previous or next boundary by the rule of the specification.
slot_boundary  Epochs, hop strobes, latency bound and the decision count.
coded          As workload, without the figures.
rate           CORR_DROPS = 0, CORR_UPDATES = 8 per sample, and at least 500
               updates per microsecond of CORR_BUSY. COUNT_CLEAR bit 0 must
               then clear CORR_UPDATES and leave CORR_BUSY, bit 1 clear
               CORR_BUSY, and bits 5:2 the other counters. After an NB reset
               the run adds 48 clean uncoded frames with eight preamble
               symbols and three payload bytes (18 symbol windows), six per
               channel, with half-sine and with rectangular chips, at the bin
               centre and 2.5 kHz above it, and at carrier phases 0 to 330
               degrees in steps of 30. They are built and predicted as the
               drift frames of lag0, at the highest input rate (a strobe
               every 48 cycles). Each frame's first chip edge is at input
               sample 2 of its slot, so every chip edge lies midway between
               two 4 MS/s samples, and the half-sine is sampled from the chip
               edge, which gives a zero sample at every edge. The amplitude
               is three quarters up the range that decides at the end of the
               first preamble symbol, or a quarter lower each time the
               frame's end would reach the threshold. A timing detector that
               compares the sizes of the rails' transitions, not
               correlations, walks the window late under this alignment and
               amplitude. Every frame must arrive with its payload, and no
               other frame may appear, so timing tracking must hold the
               window on a clean signal. ``+phase_preamble=N`` (1 to 8) and
               ``+phase_bytes=N`` (1 to 5) change the frames.
reset_nb       See below.
reset_uwb      See below.
reset_all      See below.
epoch_stall    epoch_ready low for 1.02 ms from the first strobe cycle.
               EPOCH_DROPS must be non-zero, the epochs released when
               epoch_ready rises leave lowest channel first after the first
               one, and per channel the delivered decisions of the stall are
               the earliest ones. An EPOCH_CLEAR write with bit 0 clear must
               leave EPOCH_DROPS, and one with bit 0 set must clear it. The
               frames of the run include two whose chip clock is 0.15% off,
               which only timing tracking receives whole, and a preamble
               followed by twelve symbols without the SFD, which must give no
               frame word and leave channel 1 free for its next frame.
scan_clk_idle  scan_clk high from power-up and low from the middle of the
               stimulus, with the checks of workload, then a shift episode
               (below).
tables         Every written table entry is read back right after a hop
               strobe, when refills run. At a third of the stimulus, right
               after a boundary of the first affected channel, the writes of
               rewrite.hex are applied. A channel is affected when
               slots_new.hex differs from slots.hex for it. Slot i of an
               affected channel must carry the hop number of boundary i of
               one of the two files and then have that file's slot length. It
               must follow the new entry once the rewrite completed before the
               previous boundary, the old one while the rewrite had not
               started, and never return to the old one. Every channel is
               then restarted far behind uwb_time, a hop read is cut by
               presetn in its second access cycle while the channels catch
               up, and a bus write follows. The entry read must come back
               unchanged. Then all channels are stopped and restarted on
               one session of 1,024-cycle slots, 37 cycles apart, and
               uwb_time jumps forward by 4,096, 65,536 and 262,144 cycles,
               each time halfway between boundaries. Thirty table accesses
               follow each jump back to back (hop reads, hop writes read
               back, and a session entry written and read). Each must return
               its data with at most 8 wait states (4 pclk wait states plus
               16 clk_uwb cycles, rounded up to pclk), and the catch-up must
               give at least 8 strobes per 1,024 cycles of the jump.
               Finally every channel is stopped and a write of an unused hop
               entry is timed so that the UWB side takes it at the third
               clk_uwb edge after its setup phase. clk_uwb is stopped right
               after that edge, before the timing engine grants the write,
               and rst_uwb_n is asserted. The write must end with PSLVERR,
               and a write of another entry during the reset must be refused
               in its first access cycle, while the table request still
               waits. clk_uwb then restarts, and rst_uwb_n stays low for at
               least 20 ns after that. The cut write must have landed with
               its own data (the grant and the macro write come before the
               reset reaches the UWB domain), and the other entry must be
               unchanged. The same is then done with clk_uwb stopped half a
               period after the second clk_uwb edge that follows the setup
               phase, with the request at the UWB synchronizer's output but
               not yet taken (entries written 0x16 and 0x3C, the cut write
               0x31, the refused one 0x15). After the restart the refused
               write's entry must read 0x3C, and the cut write's entry 0x16
               or 0x31. Last, an unused session entry is written with
               0xEFBEADD7_3DBDD156 and read back, and its low word is written
               again with 0xA091C443, which must complete with no wait state.
               A write of 0xB97F94B8 to its high word follows, and clk_uwb is
               stopped half a period after the first clk_uwb edge that
               follows the setup phase. presetn is asserted 5 ns later, and
               the access is dropped from the bus. clk_uwb restarts 50 ns after
               the assertion, and presetn is released 30 ns after that. The
               entry must then read its first value or 0xB97F94B8_A091C443,
               and no other mix of the words. Then eight channels are started
               on entry 50 (1,034-cycle slots, hops 1 to 4 from HOP[19], link
               50, count 0), channel c at B0 + 1,034c, so that they share
               boundaries. In the middle of the slot that starts at
               B0 + 261 L, when the channels have taken 255 to 262 slots of
               it, entry 50 is written again with link 51 and count 6. Entry
               51 has 1,500-cycle slots and hops 40 to 42 from HOP[108]. Every
               hop strobe of every channel from its start is compared with
               the list. Entry 50 must end with the slot that starts at
               B0 + 263 L on every channel, and three slots of entry 51
               must follow.
=============  ==============================================================

Reset runs
~~~~~~~~~~

Each reset is held for exactly 20 ns. Following the two-flop synchronizers,
a domain sees the new level from the third rising edge of its clock after the
port change. The bench therefore requires frame_valid to be low from 3.5
clk_nb periods after rst_nb_n falls, and epoch_valid and hop_strobe from 3.5
clk_uwb periods after rst_uwb_n falls, until the release. epoch_valid must
also be low from 3.5 clk_uwb periods after rst_nb_n falls, except that a word
already in epoch_data at that point must stay unchanged until it is taken.
An epoch whose decision instant is before the end of a reset of
either domain must not be taken later than 3 clk_uwb periods after the
reset was asserted.

During each rst_nb_n or rst_uwb_n an APB access starts with its setup phase in the cycle
after the second rising edge of pclk that follows the assertion, so that its
first access cycle ends at the fourth edge. It must complete in that cycle
with PSLVERR (a register of the domain in reset), or, in alternate resets, read
STATUS with the domain's bit set. The first access after a release is placed
the same way: its setup phase is in the first pclk cycle in which the
synchronized reset reads released (after the second edge that samples the
port high), and it must complete without PSLVERR with the register's reset
value (PDET_THRESH 0x400, TE_START_LO 0, ID). No access is made while presetn
is low, because APB keeps the bus idle during its own reset.

reset_nb relies on the NB side being deterministic after a reset. The first
epoch of the stimulus gives the decision's channel, stamp S and latency, and
LAST_STAMP and LAST_METRIC are read for it. After every later rst_nb_n the
bench rewrites the NB registers of config.hex (NCO_FREQ0 only) and replays
dfe.hex from its start. The replay is moved earlier by D, the largest multiple
of 256 cycles that leaves the first strobe at least 256 cycles after the
release, because one register write needs far less time. The same decision is
then made at NB edge S - D + 5 of the new count, with the same metric, only if
the channel's NCO phase and every other NB state restart from their reset
values. One reset is applied in
mid-traffic. One is applied 3,000 cycles before the decision, in the
preamble. After it, LAST_METRIC of the channel must still be clear 400 cycles
before the decision and must then equal the first run's value, with
LAST_STAMP reading S - D, so the interrupted preamble gave no decision of its
own. Fourteen resets then follow the decision, the k-th aimed at the middle of
clk_uwb cycle k after the decision edge (k = 0 to 13), and each prints the
cycle that it reached. The run fails unless every clk_uwb cycle from the
decision edge to the take of the epoch (11 cycles) has received a reset, and
it prints the count. The epoch must be delivered when the reset
comes more than its latency plus 2 clk_uwb periods after the decision, and
must not appear after the reset has reached the UWB side. An epoch taken in
the first cycles after rst_nb_n falls carries a stamp of the count before the
reset, and is resolved against that count. Before the last replay the
channel is restarted so that its first boundary lies 200 cycles after the
decision, and the epoch must be exactly that boundary, which a wrong carry
in the elapsed-time conversion would move.

reset_uwb uses decisions.hex, whose decisions come in three rounds with one
decision per channel and round. The delay from a decision's strobe cycle to its
decision edge depends on the channel, because the correlator serves the
channels of one sample period in turn (40 cycles for channel 0 and 9 more for
each later channel), and it is the same in every round. The epochs of the
first round therefore give each channel's delay, and the decision edges of the
later rounds are predicted from it to the cycle. rst_uwb_n is applied once in
mid-traffic after the first round, and then once for each later decision,
aimed at the middle of clk_uwb cycle k - 1 after the predicted edge for the
k-th of them, so that cycles -1 to 13 are swept. After each release the UWB
part of config.hex is written again with TE_START moved 3 us ahead, and
LAST_STAMP gives the real decision instant, from which the clk_uwb cycle
reached is printed with each reset. The run fails unless every clk_uwb cycle
from the decision edge to the take of the epoch (the largest calibration
latency, 11 cycles) has received a reset, and it prints the count
(``15 resets swept, 11 of the 11 clk_uwb cycles from decision to epoch hit``).
An epoch taken more than its latency plus 2 clk_uwb periods before the reset
must have been delivered. Frames are compared with frames.hex throughout,
because the NB side must not notice.

reset_all releases the power-up resets at random instants (rst_nb_n between
20 and 21 ns, the others up to 5 ns later, from a seeded ``$urandom``).
OCC_MASK is written with a random non-zero value and read back. presetn is
then applied alone in mid-traffic: ID must give PSLVERR during it,
OCC_MASK must read 0 afterwards, every NB and UWB register written by
config.hex must read back unchanged, and epochs and hop strobes continue to
match the schedule. Frames are checked for their structure only, and epoch
stamps are resolved without decisions.hex, because the case files of this run
expect resets of their own.
All three resets are then applied together, after which the NB and UWB
registers must read their reset values, and the restarted timing engine must
give a hop strobe within 8 us after the configuration has been read back.
Finally presetn is applied alone nine times, each time with a read whose setup
phase is in pclk cycle 1, 2 or 3 after the release, of OCC_MASK, PDET_THRESH
and the first written hop entry. Cycle 1 follows the first pclk edge that
samples presetn high. Every read must complete without PSLVERR. OCC_MASK
must read 0, PDET_THRESH the value that config.hex wrote (0x400 if none) and
the hop entry its written value. A read of OCC_MASK must take exactly one
wait state in cycle 1 and none in cycles 2 and 3.

Shift episode
~~~~~~~~~~~~~

scan_clk_idle ends in shift mode, after the frames are idle and the epochs
and decisions have been checked. The bench raises test_mode with scan_en low
and scan_clk stopped, so both fast domains stop after their masked pulses
(OCC_MASK is 0). After 200 ns scan_clk starts on its 10 ns grid, and scan_en
rises 4 ns after a rising edge. The scan gates open at the next falling edge,
and 400 shift cycles follow, with scan_in changed to a random value 4 ns after
each rising edge. scan_en then falls 4 ns after the last rising edge, and
scan_clk stops low at the next falling edge.

While the scan gates are open, every register runs on scan_clk, so
hop_strobe, hop_chan and epoch_valid may change only in the time step of a
rising edge of scan_clk (0.5 ns allowed), and at least one hop strobe must
rise. In the RTL the timing engine keeps running on scan_clk against the
advancing uwb_time, which gives several boundaries in 4 us. On a netlist with
scan chains the outputs carry chain data instead, which moves at the same
edges, and the random scan_in keeps it changing. The port checks of
the other sections are suspended from the rise of test_mode until the reset
below has completed.

200 ns after the last shift edge test_mode falls, and all three resets are
applied together as in reset_all. The NB and UWB registers and OCC_MASK must
then read their reset values, config.hex is written again with TE_START
4 us ahead, every register it wrote must read back, and a hop strobe must
follow within 4 us.

Simulation time
~~~~~~~~~~~~~~~

Verilator inlines every task at each of its calls, and it evaluates every
dynamic trigger (a ``wait`` on an expression) in every time step, whether or
not a process waits on it. A ``wait`` inside the APB task therefore became one
trigger per call site, about 150 in all, and the runs spent some 60% of their
time in Verilator's trigger scheduler. The bench waits only on edges, on plain
variables and with delays. An access timed to a pclk edge waits with a delay
to that edge, a reset pulse task signals its end through a flag that the caller
polls at falling edges of pclk, and a wait for NB cycle n is a delay to the
falling edge after edge n, repeated while a reset restarts the count.

The bench uses no ``fork ... join`` either. Once coverage counters lengthen a
task body, Verilator 5.046 splits the body into several C++ functions and
leaves the join counter of a fork in only one of them, so the coverage build
did not compile. A reset pulse that must overlap an APB access runs in a
``fork ... join_none``.

The wall times below are from ``signoff run --only bench`` with three runs at
a time on the shared 15-core machine, first with the earlier bench, which
waited on expressions inside tasks, and then with the present one. The
simulated time of each run is unchanged except reset_uwb, whose stimulus grew
from 116 to 252 us for its three rounds of decisions.

==============  ==============  ===========  ==========
run             simulated (us)  before (s)   after (s)
==============  ==============  ===========  ==========
workload        226             4.41         1.54
lag0            68              1.27         0.84
frames          253             4.41         2.70
slot_boundary   45              1.14         0.61
coded           243             4.21         3.91
rate            37              0.63         0.52
reset_nb        307             6.76         4.10
reset_uwb       123, then 259   3.31         2.64
reset_all       63              1.15         0.73
epoch_stall     1,024           18.99        7.19
scan_clk_idle   62              1.31         0.44
tables          55              1.37         0.49
all twelve                      48.96        25.71
==============  ==============  ===========  ==========

The frames that the bench builds itself lengthen two runs beyond the table.
lag0 with its drift frames simulates 424 us, and rate with its phases frames
1,531 us, which takes about 22 s alone on the loaded machine.
The cases added to the tables run since then lengthen it to 356 us.

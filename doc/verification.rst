Lukuga-NBRX verification plan
=============================

The design is verified by one self-checking top-level testbench (tb/nbrx_tb.sv)
that drives only the ports of ``nbrx`` and compares what it sees with the
reference model (model/). The model writes the stimulus and the expected
results of each run into tests/cases/RUN/, and the testbench reads them with
``$readmemh``. The testbench also checks the rules of the interface
specification on its own, such as valid/ready, the frame word structure, the
latency bound and the reset behaviour.

Runs
----

Each run is selected by a plusarg and ends with ``BENCH PASS`` or
``BENCH FAIL``. Each has a watchdog.

==================  ===================================================================
run                 content
==================  ===================================================================
workload            All eight channels at 16 MS/s for the whole run, O-QPSK and coded
                    frames on several channels, UWB time running with every channel's
                    timing engine enabled, frames and epochs consumed. One channel's
                    timing engine is stopped in mid-run, and its later decision must
                    give no epoch. Prints ``FIGURE corr_update_mps N``,
                    ``FIGURE corr_dropped N`` and ``FIGURE epoch_latency_cycles N``.
lag0                Full-scale preambles in every bin and inputs that saturate the
                    rotator. Every lag-0 value of the monitored word is compared with
                    the model through LAG0_DATA, for several words in turn.
frames              Frames overlapping on several channels, with frame_ready held low
                    until frames are dropped and aborted. Checks word structure,
                    payloads of complete frames, abort words, FRAME_DROPS and
                    FRAME_ABORTS, and their clear through COUNT_CLEAR.
slot_boundary       All channels hopping, decisions placed at many offsets around slot
                    boundaries. Checks each epoch, each hop strobe and number, and the
                    latency bound.
coded               Coded frames overlapping on two and then on eight channels,
                    compared with the model.
rate                Sample arrivals on both cycle parities and in bursts. Checks the
                    update rate, that no sample is dropped at the rated load, and
                    that each COUNT_CLEAR bit clears its own counter only. Then
                    clean uncoded frames at twelve carrier phases, with half-sine
                    and rectangular chips, on and off the bin centre, and chip
                    edges midway between 4 MS/s samples, each of which must be
                    received whole (timing tracking on a clean signal).
reset_nb            rst_nb_n alone at its minimum length, in mid-traffic and in each
                    cycle of an event transfer. Checks that no epoch comes from a
                    discarded record, that partial sums from before the reset give no
                    decision, PSLVERR during the reset, and an access in the first
                    cycle after it ends.
reset_uwb           rst_uwb_n alone, as for reset_nb, with a reset in each clk_uwb
                    cycle from a decision to its epoch. Frames continue unchanged.
reset_all           presetn alone, then all resets together, at minimum length, from a
                    random start state. OCC_MASK is written before presetn and must
                    read 0 after it. Reads of a pclk register, an NB register and a
                    table set up in each of the first three pclk cycles after presetn.
epoch_stall         epoch_ready low for more than 1 ms while decisions arrive. Epochs
                    compared with the model, EPOCH_DROPS read back and cleared. Also
                    carries frames whose chip clock is 0.15% fast or slow (timing
                    tracking) and a decision that ends in the SFD timeout.
scan_clk_idle       Functional mode with scan_clk held high and then held low from
                    power-up.
tables              Session entries rewritten on live channels and table accesses
                    against refills. Every slot follows either the whole old or the
                    whole new entry. Forward jumps of uwb_time with all channels
                    catching up, and table accesses within their bound meanwhile.
                    A session high word write cut by presetn while clk_uwb is
                    stopped must land whole or not at all. An entry with count 0
                    run for more than 255 slots and rewritten with a lower count
                    and a link must end at the first boundary after the refill.
==================  ===================================================================

The runs use CORR_TAPS = 64, the one value that the specification allows,
and the rate run fails if its detector model decides any of its 48 frames on
a bin other than the frame's own. ``make taps32`` takes a copy of the RTL
whose CORR_TAPS default is 32 and passes only if both the synthesis front end
(read_slang) and Verilator's elaboration stop with the correlator's message
that only 64 is allowed.

Case files
----------

All files are plain hexadecimal, one word a line, read with ``$readmemh``. A
file's first line is the number of words that follow. Cycles are counted in
clk_nb periods from NB edge 1, the first rising edge of clk_nb at which
rst_nb_n is sampled high after the run's first reset. Cycle n is the period
that follows edge n, so the timebase reads n - 4 in cycle n.

==============  ======  ============================================================
file            width   word
==============  ======  ============================================================
config.hex      44      APB write applied before the stimulus: [43:32] address,
                        [31:0] data, in order
dfe.hex         48      DFE strobe: [47:24] cycle, [23:19] zero, [18:16] channel,
                        [15:8] I, [7:0] Q; in cycle order, several per cycle allowed
lag0.hex        40      expected lag-0 value: [39:37] channel, [36:34] bin,
                        [33:24] 4 MS/s sample index m (low 10 bits), [23:12] Q,
                        [11:0] I; in order per word
decisions.hex   64      expected decision: [63:40] strobe cycle of the completing
                        DFE sample, [39:37] channel, [36:34] bin, [33:21] metric,
                        [20:0] zero
frames.hex      68      expected frame word: [67:65] channel, [64] zero, [63:0] the
                        word; in a header word, bits 55:24 hold the strobe cycle of
                        the completing DFE sample in place of the timestamp
slots.hex       64      slot boundary: [63:61] channel, [60:55] hop number,
                        [54:48] zero, [47:0] boundary time, in time order per channel
uwb.hex         48      the uwb_time value at UWB edge 1 (the first rising edge of
                        clk_uwb at which rst_uwb_n is sampled high); uwb_time then
                        advances by one each clk_uwb cycle
==============  ======  ============================================================

Some runs have further files. The testbench reads rewrite.hex and
slots_new.hex in the tables run. resets.hex and restart.hex record the reset
window around which the model built the stimulus of reset_all. The testbench
times the resets of that run itself and does not read them.

==============  ======  ============================================================
file            width   word
==============  ======  ============================================================
rewrite.hex     44      APB write in config.hex format, applied in order during the
                        tables run
slots_new.hex   64      slots.hex format, the boundaries of the tables run as they
                        would be with the entries of rewrite.hex in place from
                        TE_START
resets.hex      64      reset window: [63:40] first cycle, [39:16] last cycle, [7]
                        zero, [6:4] channel, [3] set when the window follows that
                        channel's decision, [2:0] resets in the window (bit 0
                        rst_nb_n, bit 1 rst_uwb_n, bit 2 presetn)
restart.hex     44      APB write in config.hex format, 24 for each window that
                        names rst_uwb_n, in window order: TE_START_LO, TE_START_HI
                        and TE_CH_CTRL for each channel, with the new TE_START
==============  ======  ============================================================

Where slots.hex comes with resets.hex, it leaves out the boundaries from 200
clk_uwb cycles before a window that names rst_uwb_n up to the TE_START of
restart.hex for that window. The rewritten session entries keep their hop
sequence length and slot count, so boundary i of a channel has the same hop
index under either entry.

A header's timestamp is checked against the window of the Lukuga-NBRX
specification (Preamble detector): it must lie 1 to 256 cycles after the
timebase value of the strobe cycle. An epoch is checked against slots.hex and
its own timestamp: the decision instant is converted to UWB time with the
known clock periods, and the epoch must be the first boundary at or after it.
Where that instant lies within 8 clk_uwb cycles of a boundary, either
neighbouring boundary is accepted.

The model writes every case with ``make cases``, which runs
``python3 model/gen_cases.py``.

Coverage
--------

``signoff run signoff/nbrx.toml --only coverage`` merges the line and branch
coverage of all twelve runs over the RTL (every arm of each if and ``?:``, and
each case item), and requires 90% of each. The last run reached the figures
below.

=========  =======================  ========
measure    covered                  share
=========  =======================  ========
lines      1,689 of 1,695           99.6%
branches   705 of 710               99.3%
=========  =======================  ========

Two of the branches that are not reached cannot be reached, and each is
proposed as a ``[[coverage.exclude]]`` entry of the sign-off configuration.

=============  ==========================  ==============================================
module         branch                      reason
=============  ==========================  ==============================================
nbrx_te        ``step_up ? s4_sign_up``    The low half of T - prev is the low half of
                                           uwb_time - prev minus the age plus the scale
                                           term, which is at most 0.0016 times the age,
                                           so it stays below 2^24 and never carries.
nbrx_framer    ``default`` of the state    States 5 to 7 are never written, and no
               case                        symbol reaches an idle channel, because
                                           fr_done cancels the channel's demodulator work
                                           and one channel's symbols are 64 samples
                                           apart.
=============  ==========================  ==============================================

No run reaches the other three, and none is proposed for exclusion.

* nbrx_demod, two branches of the sample stage: a channel's frame ends, or a
  decision on it arrives, while a sample of that channel is queued or being
  worked on. The unit's bounds (a sample leaves within 160 cycles, and the
  samples of one channel are at least 192 cycles apart) suggest that no legal
  stimulus reaches them, but this has not been shown.
* nbrx_demod, the saturation of the frequency correction at 15 steps, which
  needs a residual offset above about 29 kHz after the bin rotator, more than
  half the bin spacing at the default BIN_STEP.

Mutants
-------

``signoff run signoff/nbrx.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and every run of the testbench must
pass without them. Run 13's sign-off run gave the results below, and the
sign-off command gave the same at commit 9c40233.

=============  ===========  ========  =====
draw           caught       share     bar
=============  ===========  ========  =====
all modules    28 of 30     93.3%     85%
control logic  18 of 20     90.0%     70%
=============  ===========  ========  =====

Three more mutants of the control draw are proved equivalent by the
command and are not counted.

Three survivors of the earlier draw are now caught, and a fourth is caught only in part: the carry bit of the
timestamp conversion (reset_nb puts a boundary 200 cycles after the last
decision, so the epoch must be exact), the bin of a record held in the
pending register of the event crossing (frames stops clk_uwb across five
decisions, so records wait there), the load condition of the sign of the
winner's real part in the symbol picker (lag0's frames with a slow chip
clock need offset and timing tracking to work), and the table access
condition of the table request fields (tables stops clk_uwb between the
take and the grant of a hop write and cuts it with rst_uwb_n). On the RTL
before commit 3cceef5, where a write refused during the reset changed the
held request, that check failed on a copy in which every table request
field loads in every cycle, but not on the draw's mutant 100, which makes
only tbl_we load so: tbl_we is taken into the macro request at the first
clk_uwb edge after the restart, before it reloads, and a refused read as
the last access did not catch it either (tried on a hand-built copy, not
committed). Since 3cceef5 nothing changes a crossing's held request while
its request waits, so a field that reloads from it keeps its value, and
mutant 100 survives the draw on the current RTL too (``signoff run --only
bench,coverage,mutants`` at commit b7e3d88). No test can reach the three
others that remain. Bit 11 of the decision
metric is never set, because 64 taps of samples saturated at ±15 give at
most 1,920. A stale write of a correlator macro lands on the word being
read, and the right word overwrites it three cycles later, long before the
word is read again, while a reset clears the word's valid bit. The inverted
constant of the framer loads the coded flag on a decision, but the only
path into the state that reads the flag loads it again on the same edge.
The reset_nb case writes a
channel 0 NCO step, so a phase accumulator that misses its reset changes the
replayed decision and is caught.

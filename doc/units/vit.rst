Viterbi decoder
~~~~~~~~~~~~~~~

nbrx_vit decodes the coded payloads of all eight channels with one
add-compare-select (ACS) unit and one survivor macro. Soft pairs enter an
eight-entry input FIFO, and a sequencer takes one pair at a time through a
fixed 15-cycle step. Each step loads the channel's metrics and partial
survivor word from a per-channel store, performs one trellis step, writes the
results back, and traces back through that channel's survivors to emit one
decoded bit. A step never depends on another channel's step, so pairs of
different channels can alternate in any order.

Trellis
^^^^^^^

The state after step n holds the last three data bits, with bit 2 the newest
(u_n) and bit 0 the oldest (u_n-2). A data bit u moves state s to
``{u, s[2:1]}``. Bit 3 of each generator taps the current data bit, so the code
bits of the transition are::

    c0 = u ^ s[2] ^ s[1] ^ s[0]      (generator 17)
    c1 = u ^ s[2] ^ s[0]             (generator 15)

c0 arrives in dm_sb[3:0] and c1 in dm_sb[7:4]. Each state ns has the two
predecessors ``{ns[1:0], x}`` with x = 0 or 1, and the decision bit stored for
ns is the x of the surviving path.

Metrics
^^^^^^^

The decoder keeps costs, and the smallest cost wins. For a soft value v
(-8 to 7), the cost of a code bit 0 is v + 8 and the cost of a code bit 1 is
7 - v, which are the 4-bit offset-binary value and its complement. The branch
metric is the sum over both code bits (0 to 30). The four branch metrics are
registered one cycle before the ACS, so the ACS loop contains one 8-bit adder,
one 8-bit compare and the two-way selects.

The eight path metrics are 8 bits wide and wrap. Candidate a is taken as
smaller than b when bit 7 of ``a - b`` is set. On equal candidates the
predecessor with x = 0 survives. The first pair of a frame starts from metric 0
for state 0 and 32 for the other seven states.

The wrapped comparison is exact as long as any two compared values differ by
less than 128. Every state is reachable from every other in three steps, so
from step 2 on the metrics of one channel lie within 3 x 30 = 90 of each other.
In steps 0 and 1 the start penalty adds to this, and the spread stays below
32 + 60 = 92. Two candidates of one state therefore differ by at most
92 + 30 = 122.

Survivor storage
^^^^^^^^^^^^^^^^

Steps are grouped in threes. Group g holds steps 3g, 3g + 1 and 3g + 2 of a
frame (counted from 0 at the first pair) and is written to u_surv at address
``8c + (g mod 8)`` once step 3g + 2 is done.

=======  ================================================
bits     survivor word
=======  ================================================
7:0      decisions of step 3g, bit s for state s
15:8     decisions of step 3g + 1
23:16    decisions of step 3g + 2
27:24    0, never read
=======  ================================================

The decisions of steps 3g and 3g + 1 wait in the channel's partial word in the
store until the group is complete.

Traceback and output
^^^^^^^^^^^^^^^^^^^^

After step n, with n >= 24, the decoder emits data bit n - 24 of the frame. It
starts from the state with the smallest metric after step n (lowest state
number on ties, same wrapped comparison) and follows the decisions of steps n
down to n - 23. The emitted bit is bit 2 of the state reached, which is the
data bit of step n - 24.

Bit n - 24 is already bit 0 of the state after step n - 22, so the decisions of
steps n - 22 and n - 23 do not change it. The hardware therefore traces the
current group from the flops (step n down to 3g) and then the seven complete
groups g - 1 to g - 7 from the macro, and takes bit r of the final state, where
n = 3g + r. The macro word at address 8c + (g mod 8) is never read in a step.

Steps 0 to 23 of a frame emit nothing. A frame of L data bits followed by the
24 tail bits is L + 24 steps long and gives exactly L bits on vit_bit, data
bits 0 to L - 1 in order, the last one after the last tail step. Pairs beyond
the tail would emit tail bits.

Pipeline
^^^^^^^^

Edges are counted from the edge that pops the pair from the input FIFO (edge
0). A pair is popped at the first edge at which the FIFO is not empty and the
sequencer is idle, which is the edge after it was written when the decoder was
idle.

======  ================================================================
edge    action
======  ================================================================
0       pair popped into the input register
1       metrics, partial word, group pointer and step count loaded from
        the store (or the start values for a first pair), branch metrics
        registered
2       ACS, new metrics and eight decision bits registered
3       metrics, partial word, group pointer and step count written back,
        complete group sent to the macro, best-state compare stage 1
4       macro write (r = 2), first read command, best-state stage 2
5       best-state stage 3, best state registered
6       current group traced (r + 1 steps)
7-13    groups g - 1 to g - 7 traced, three steps per cycle
14      vit_valid, vit_chan and vit_bit registered
======  ================================================================

Read commands are registered at edges 4 to 10, the macro reads at edges 5 to
11, and the words are registered at edges 6 to 12 before use. Reads are issued
only in steps that emit a bit.

The sequencer is idle again after edge 14, so a step takes 15 cycles and the
decoder sustains 66 M steps/s. A pair sampled at edge T by an idle decoder
raises vit_valid in the cycle after edge T + 15.

Input FIFO
^^^^^^^^^^

A channel's pairs are 16 of its 4 MS/s samples apart, at least 3,072 cycles.
Within that time the decoder finishes far more than eight steps, so at most
one pair per channel waits, and the eight-entry FIFO absorbs pairs of all
channels arriving in consecutive cycles. A pair that finds the FIFO full is
lost, which the specified load excludes.

Storage
^^^^^^^

=================  ==========  ===================================================
item               size        content
=================  ==========  ===================================================
input FIFO         8 x 12      first flag, channel, soft pair
metric store       8 x 64      eight path metrics per channel
partial words      8 x 16      decisions of steps 3g and 3g + 1
group pointers     8 x 5       g mod 8 and r = n mod 3
step counts        8 x 5       steps done in the frame, saturating at 24
u_surv             64 x 28     survivor words, channel c at 8c to 8c + 7
=================  ==========  ===================================================

The NB reset clears the FIFO, the sequencer, the step counts and the outputs.
Metrics and survivor words are not reset, because a first pair starts them
over and no word of an earlier frame is read before it is rewritten.

Signals
^^^^^^^

===========  ====  =====================================================
signal       dir   meaning
===========  ====  =====================================================
dm_sb_valid  in    soft pair, written to the input FIFO at this edge
dm_sb_chan   in    its channel
dm_sb_first  in    first pair of a frame, restarts the channel
dm_sb        in    c0 soft value in [3:0], c1 in [7:4], positive for a 1
vit_valid    out   one-cycle strobe, one decoded bit
vit_chan     out   its channel
vit_bit      out   the bit, data bit n - 24 of the channel's frame
===========  ====  =====================================================

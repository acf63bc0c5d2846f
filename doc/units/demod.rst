Demodulator
~~~~~~~~~~~

nbrx_demod keeps one context per channel and serves all channels with one
sample stage. The sample stage derotates each 4 MS/s sample of an active
channel. In O-QPSK mode it hands the sample to the accumulator rings, which
add it into the channel's 16 complex symbol correlations during one 16-cycle
slot. After the last sample of a symbol window the finished correlations pass
through the symbol picker, which chooses the symbol and measures the angle of
the winner for offset tracking. After a coded PHR the sample stage
discriminates GFSK code bits instead and the rings are not used.

=================  ============================================================
module             content
=================  ============================================================
nbrx_demod         sample queue, contexts, sample stage, tracking, outputs
nbrx_demod_rot     sine table and derotation multiplier
nbrx_demod_ring    slot counter, accumulator rings, finished word pairs
nbrx_demod_pick    candidate magnitudes and the winner
=================  ============================================================

Context
^^^^^^^

================  ====  ========================================================
field             bits  content
================  ====  ========================================================
active            1     context running, drives dm_busy
coded             1     GFSK mode
bin               3     decided bin
base              6     fe_idx of window position 0
waiting           1     discard samples until window position 0
fresh             1     the next accepted sample starts a window
settle            2     windows completed since the decision, 0 to 2
phase             16    derotation phase
turn              4     phase correction in steps of 22.5 degrees (4096)
freq              5     frequency correction in steps of 32, within -15 to 15
prev              10    previous derotated sample of the channel
track             32    S_late, S_early, held boundary samples and last chips,
                        or the GFSK sum and held soft bit
first_pair        1     the next soft pair is the first of the frame
================  ====  ========================================================

A decision on channel c sets active, waiting and fresh, clears coded,
settle, turn and freq, loads bin and sets base to dec_idx + 1. The next
sample of the channel therefore has window position 0. phase, prev and track
keep their old values, because phase tracking absorbs the starting phase and
the others are rewritten before use. fr_coded[c] sets coded and first_pair,
and fr_done[c] clears active. The window position of a sample is
pos = (fe_idx - base) mod 64.

Sample stage
^^^^^^^^^^^^

A sample enters the eight-entry queue in its fe_valid cycle when its channel
is active, and samples of idle channels are ignored. Every sample leaves the
unit within 160 cycles, which is less than the 192-cycle spacing of one
channel, so a channel never has two samples queued and the queue cannot
overflow. The stage takes the oldest entry when it is idle and works on it for
15 cycles. The sample with fe_valid in cycle T is taken in cycle T + 1 (step 0)
when nothing waits ahead of it.

====  ======================================================================
step  action
====  ======================================================================
0     take the oldest queue entry
1     snapshot coded, waiting, fresh, settle, bin and first_pair, drop the
      job if the channel is idle
2     pos, angle index a = {phase[15:12] + turn, phase[11:10]}
3     accept = !waiting or pos = 0, table lookup
2-7   phase step (2 bin - 7) cfg_bin_step + 32 freq on one serial 16-bit
      adder, then phase + step
4-10  products I C, Q S, Q C, I S on one two-stage 8 x 7 multiplier
11    I', Q' ready, chip decision and discriminator products
12    transition, held boundary samples, discriminator term
13    early and late sums, discriminator sum, timing request
14    context writeback and soft pair output, an O-QPSK job waits for the
      slot boundary
====  ======================================================================

The derotation uses the sine table of the front end::

    I' = sat((I*C + Q*S) >>> 10, 15)
    Q' = sat((Q*C - I*S) >>> 10, 15)

with C = cos_table(a) and S = sin_table(a), which is the bin rotator's
arithmetic at another phase. The phase advances after every sample of an
active channel, including samples that are not accepted, and prev is
written for all of them. A sample is accepted unless waiting is set and pos
is not 0. An accepted sample in O-QPSK mode is despread, and the accepted
sample at pos 63 ends the window.

Despreading
^^^^^^^^^^^

Each channel owns a ring of 16 words of 22 bits, with the real part in bits
10:0 and the imaginary part in bits 21:11. Word 2s holds A_s and word 2s + 1
holds B_s, and a sample at window position t adds, for s = 0 to 7::

    A_s += r_I(s,t) (I' + jQ')
    B_s += r_Q(s,t) (Q' - jI')
    r_I(s,t) = c[(2 floor(t/4) - 4s) mod 32]
    r_Q(s,t) = c[(2 floor((t-2)/4) + 1 - 4s) mod 32]

where c are the chips of symbol 0 as +1 and -1. The correlations are then
C_s = A_s + B_s and C_s+8 = A_s - B_s. With I' and Q' within -15 to 15 a word stays
within 960, inside its 11-bit fields.

All rings shift by one word every cycle and word w is at the head in slot
step w of a free-running 4-bit counter. A job is loaded when the counter
reads 15 and updates words 0 to 15 in the following 16 cycles, adding the
operand to the word or, when fresh was set, writing the operand alone. Only
the ring of the job's channel takes the updated word, and the others
recirculate.

In the window's last job the finished pair (A_s, B_s) leaves in step 2s + 1.
The picker forms C_s in the next cycle and C_s+8 in the cycle after, takes
the sum of the magnitudes of the real and imaginary parts and keeps the largest. A tie keeps the earlier candidate in the
order 0, 8, 1, 9 to 7, 15.

Tracking
^^^^^^^^

The angle of the winner is measured in steps of 22.5 degrees. With
``x = max(abs(re), abs(im))`` and ``y = min(abs(re), abs(im))``::

    o     = [x < 5y] + [2x < 3y]              (0, 1 or 2)
    a     = 4 - o if |im| > |re|, else o      (0 to 4, first quadrant)
    theta = a, 8 - a, a - 8 or -a             (by the signs of re and im)

theta is kept modulo 16 (-8 to 7). The boundaries lie at 11.3 and 33.7
degrees, so a residual phase within about 11 degrees gives theta = 0. Two
cycles after dm_sym_valid the context is updated as follows.

* turn = turn + theta after every window.
* freq = sat(freq + 2 theta, 15) after the second window (settle = 1) and
  freq = sat(freq + theta, 15) after every later one. The first window sets
  the phase only.
* From the third window on (settle = 2), and only when theta = 0, a late
  request sets base = base + 1 and waiting, and an early request sets
  base = base - 1. The window therefore moves one sample later by skipping a
  sample, or one sample earlier by starting at position 1.

The timing request compares the early correlation E (the window one sample
earlier) and the late correlation L (one sample later) with the on-time
correlation O, evaluated on the decided chips. The in-phase chip g occupies
positions 4g to 4g + 3 and the quadrature chip h positions 4h + 2 to
4h + 5, so the three differ only in the samples next to a chip transition.
For a transition from chip d_old to chip d_new (each +1 or -1), with x_last
the derotated sample before the boundary and x_first the one after it::

    E - O = -2 sum d_old x_last
    L - O = -2 sum d_new x_first

Each chip is decided as the sign of the sum of its two centre samples (I' at
positions 4g + 1 and 4g + 2, Q' at 4h + 3 and 4h + 4, a zero sum counting as
+1). An in-phase chip is therefore decided at t mod 4 = 2 and a quadrature
chip at t mod 4 = 0, and the two samples across the boundary before it (3|0
on I', 1|2 on Q') are held in track until then. When the new chip differs
from the one before::

    S_early += d_old x_last
    S_late  += d_new x_first

A window's first accepted sample clears both sums and the held samples, so
a boundary counts only when both its samples and its decision lie inside the
window. That is at most 15 in-phase and 15 quadrature boundaries, and with
samples within -15 to 15 a sum stays within 450. At the window's end the
request is early when S_early < 0 and S_early < S_late, and late when
S_late < 0 and S_late <= S_early. A negative sum means that its correlation
is larger than the on-time one.

The theta = 0 condition keeps the rails apart. A residual phase within 11
degrees lets at most a fifth of the other rail into a sample, and at an
in-phase boundary both samples lie in the middle of one quadrature chip (and
the reverse), so the leak enters S_early and S_late with opposite signs and
cannot make both negative. With no timing error x_last and x_first carry
the sign of their own chip, so both sums are positive (with half-sine chips
x_first lies near the zero crossing and its sum is the smaller one). A timing
error of one sample moves a sample of the other chip across the boundary and
turns one sum negative.

GFSK
^^^^

In GFSK mode every accepted sample adds::

    g = Q'[n] I'[n-1] - I'[n] Q'[n-1]

with the derotated samples and the channel's previous sample, so the first
code bit uses the PHR's last sample as n - 1. Code bit j covers the eight
samples with pos = 8j to 8j + 7 counted on the window grid, so a timing move
at the PHR's last window moves the bit grid with it. The sum restarts at
pos mod 8 = 0 and also at the first accepted sample after the PHR. At
pos mod 8 = 7 the soft value sat(sum >>> 4, 7) is formed, positive for a 1.
A bit with pos bit 3 clear is held, and the next one completes the pair,
dm_sb = {second, held}. dm_sb_first is set on the first pair after fr_coded.

Latency and framer timing
^^^^^^^^^^^^^^^^^^^^^^^^^

=======================================================  ======================
event (fe_valid of the last sample in cycle T)            cycle
=======================================================  ======================
dm_sym_valid, no other channel waiting                    T + 38 to T + 53
dm_sym_valid, all eight channels in one burst             at most T + 159
context update of the window (turn, freq, base)           dm_sym_valid + 2
dm_sb_valid, no other channel waiting                     T + 16
=======================================================  ======================

The range without contention comes from the wait for the slot boundary (0 to
15 cycles). In the worst case seven jobs are served ahead, each taking a
slot or a sample stage pass, and a sample stage pass can cost a slot
alignment. The next sample of the channel arrives in cycle T + 192 or later
and its step 1 reads coded in cycle T + 194 or later. fr_coded[c] must
therefore be asserted no later than 32 cycles after the dm_sym_valid of the
PHR's second symbol.

Special cases
^^^^^^^^^^^^^

fr_done[c] and a decision on c cancel all work in flight for channel c. A
cancelled job writes no context and gives no symbol and no soft pair. A
sample of c that is still queued after fr_done is dropped in step 1. If a
decision on c follows before that sample is taken, the sample has pos = 63
under the new base and is discarded because waiting is set.

The detector makes no decision for a busy channel, so a decision always finds
its context idle. If one arrived for a busy channel it would restart the
context, and when it coincides with fr_done[c] the decision wins. The
context has no give-up of its own and returns to idle only on fr_done, which
the framer also gives at the SFD timeout.

Storage
^^^^^^^

=======================  ======  ==============================================
item                     flops   note
=======================  ======  ==============================================
accumulator rings        2,816   8 x 16 x 22, no reset
contexts                 664     8 x 83
sample queue             200     8 x 25
other pipeline state     746
total                    4,426   9,637 generic cells after yosys synth
=======================  ======  ==============================================

Every register except the rings is reset by rst. Each window writes all 16
words of its ring before any of them is read, so the rings need no reset.

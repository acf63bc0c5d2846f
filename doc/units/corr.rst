Correlator
~~~~~~~~~~

The correlator (nbrx_corr) keeps the partial sums of all 64 words in six
fakeram7_64x256 macros and updates one word every two cycles. Each sample from
the bin rotator becomes one queue entry, and its eight bins are dispatched as
eight updates on consecutive read slots. An update reads a 1,536-bit word, adds the
bin's contribution to every lag in one cycle and writes the word back three
edges after the read. The new lag 0 of every update goes to the preamble
detector.

The word is split into six slices, one per macro. Slice m holds bits 256m to
256m+255 and is built from the macro wrapper ``u_corr.u_slice[m].u_sram`` (macro
``u_corr.u_slice[m].u_sram.u_mem``) and the datapath ``u_corr.u_slice[m].u_update``
(module nbrx_corr_slice). Slices 2j and 2j+1 form column j, which has its own
copy of the macro command and of the bin sums.

=========================  ===========  ===================================================
register                   bits         contents
=========================  ===========  ===================================================
queue_chan, _idx, _iq      8 x 89       channel, rot_idx and rot_iq of each entry
tail, head, count, bin     3, 3, 4, 3   queue pointers, entries held, next bin of the head
g_head[g].pointer          4 x 3        copies of head, each selecting 20 bits of rot_iq
read_slot                  1            high in cycles in which the macros are given a read
word_valid                 64           word updated since reset
request_word, _idx, _iq    6, 6, 10     update in its read cycle, with I_b and Q_b
stage valid bits           4            request_valid, prep_valid, fetch_valid, store_valid
stage word and idx         3 x 12       prep, fetch and store copies of the word and rot_idx
prep_sums                  24           s0 in [5:0], s1 in [11:6], s2 in [17:12], s3 in [23:18]
prep_keep                  1            word_valid of the word being read
g_column[j].ce, we, addr   3 x 8        macro command of column j
g_column[j].g_sums.sums    3 x 24       copy of prep_sums for column j
g_keep[g].g_copy.held      6 x 4        copies of prep_keep, one per quarter of a slice
old_word (R)               6 x 256      the word read from the macros
new_word (W)               6 x 256      the updated word, wired to the macro wdata
upd_*                      38           output registers
corr_busy_inc, _drop_inc   2            counter pulses (corr_update_inc is request_valid)
=========================  ===========  ===================================================

R, W, the queue data and the stage registers have no reset. The queue pointers,
word_valid, the stage valid bits, the column ce and we and the output strobes
are cleared by ``rst``.

Scheduler
^^^^^^^^^

``read_slot`` toggles every cycle and is low in the first cycle after reset. A
cycle with read_slot low and at least one entry in the queue is a decision
cycle. In it, bin ``bin`` of the head entry is dispatched, and its read command
is loaded into the column registers, so the macros read the word at the edge
that ends the following cycle. The dispatch of bin 7 releases the entry, and
the head pointer advances at the same edge, so the next entry's bin 0 is
dispatched in the next decision cycle, two cycles later. No read slot is left empty while an
entry is held.

The queue holds eight entries, and the entry being dispatched counts as one of
them until its bin 7 has been dispatched. A sample whose rot_valid cycle finds
eight entries held is dropped, even when the head entry is released at the
edge that ends that cycle. Otherwise it is stored at the edge that ends its
rot_valid cycle and can be dispatched from the next cycle.

Pipeline
^^^^^^^^

For an update decided in cycle d, with edge n starting cycle n:

======  ===========================================================================
edge    action
======  ===========================================================================
d+1     column registers take the read command (ce 1, we 0, addr 8c+b), request
        registers take the word, rot_idx, I_b and Q_b
d+2     macros read the word, prep registers take s0 to s3 and word_valid of the word,
        word_valid of the word is set
d+3     R takes rdata, the column sums and keep copies take prep_sums and prep_keep
d+4     W takes the new sums, column registers take the write command (ce 1, we 1)
d+5     macros write W, the output registers take lag 0 from W, upd_valid is high in
        cycle d+5
======  ===========================================================================

The macros are read only at edges that end a cycle with read_slot high and
written only at the other edges. For an entry whose bin 0 is decided in cycle
d0, bin b is read at edge d0+2+2b and written at edge d0+5+2b, so the macro
operations of one entry are as follows (bins 3 to 6 fill edges d0+8 to d0+15
in the same pattern).

=======  =======  =======  =======  =======  =======  =======  =======  =======  =======
edge     d0+2     d0+3     d0+4     d0+5     d0+6     d0+7     d0+16    d0+17    d0+19
=======  =======  =======  =======  =======  =======  =======  =======  =======  =======
macros   read 0   write    read 1   write 0  read 2   write 1  read 7   write 6  write 7
=======  =======  =======  =======  =======  =======  =======  =======  =======  =======

The write at edge d0+3 belongs to the previous entry's bin 7, or is absent. R
and W are loaded at every edge without an enable, because the data they hold
between updates is never used. read_slot therefore drives only the command
registers and the scheduler.

A word is never read before its previous write completes, and there is no
bypass. The next update of a word comes from a later entry of the same channel,
which is dispatched at least eight read slots (16 cycles) after the previous one,
while the write follows its read by three edges. Samples of one channel also
arrive at least 192 cycles apart.

Slices
^^^^^^

=========  =====  ===  ===================================================
port       width  dir  connection
=========  =====  ===  ===================================================
rdata      256    in   rdata of the slice's macro
sums       24     in   the column's copy of prep_sums
keep       1      in   prep_keep
above      24     in   old_low of slice m+1, zero for slice 5
old_low    24     out  R bits 23:0
wdata      256    out  W, to wdata of the slice's macro
=========  =====  ===  ===================================================

Lag k is held in bits 24k to 24k+23, with I in the low 12 bits and Q in the high
12. A new lag k is the old lag k+1 plus p_k, so new bit i depends on old bits up
to i+24. Slice m therefore takes the low 24 bits of R from slice m+1, and
slice 5 takes zero in their place. Each slice adds every 12-bit field that
overlaps its own bits and keeps only its own bits of the result. A field cut
by a slice boundary is added in both slices, the lower slice using the
neighbour's bits and the upper slice using its own.

========  ===========  ==========  ==========
boundary  field cut    bits below  bits above
========  ===========  ==========  ==========
256       lag 10 Q     4           8
512       lag 21 I     8           4
768       none
1024      lag 42 Q     4           8
1280      lag 53 I     8           4
========  ===========  ==========  ==========

Tap k uses window position s = 63 - k, and its sums are fixed by r_I(s) and
r_Q(s), so every field is wired to one of the four sums of its column.

=========  =========  =========  =========
r_I(s)     r_Q(s)     I field    Q field
=========  =========  =========  =========
+1         +1         s0         s2
+1         -1         s1         s0
-1         +1         s2         s3
-1         -1         s3         s1
=========  =========  =========  =========

The 6-bit sum is sign-extended and added to the 12-bit old field in one cycle.
Lag CORR_TAPS-1 takes the sum alone, and lags at and above CORR_TAPS are
written as zero. Slices whose bits all lie at or above 24 x CORR_TAPS would
write constant zero and read nothing; at CORR_TAPS = 64, the one allowed
value, every slice is used.

Valid bits
^^^^^^^^^^

The macros are never cleared. word_valid holds one bit per word and is cleared
by ``rst``. It is read and set at edge d+2 of every update, and the read value
goes to the slices as prep_keep. With keep low, every old field is taken as
zero, so the first update of a word after reset writes p_k into lag k
whatever the macro held. An update in flight at reset is abandoned without a
write.

Counters
^^^^^^^^

================  ===============================================================
signal            high in
================  ===============================================================
corr_update_inc   cycle d+1 of every update
corr_busy_inc     cycles d+1 and d+2 of every update
corr_drop_inc     the cycle after the rot_valid cycle of a dropped sample
================  ===============================================================

corr_busy_inc is the registered form of "an entry is being dispatched, or
waits and could be dispatched". A cycle in which a newly stored entry cannot be
dispatched because read_slot is high is not counted. Over any interval that starts and ends with
the queue empty, busy cycles are therefore exactly twice the updates, and
CORR_UPDATES x 1000 / CORR_BUSY is 500.

Outputs and latency
^^^^^^^^^^^^^^^^^^^

upd_valid is high for one cycle per update, in update order, with upd_chan,
upd_bin, upd_idx and upd_lag0 ({Q, I} of the new lag 0). upd_last is high with
upd_valid for bin 7 only. upd_chan, upd_bin, upd_idx and upd_lag0 hold their
values until the next update.

Latency is counted from the cycle with rot_valid to the cycle with upd_valid.

===========  ==========  ==========  ===========================================
bin          minimum     maximum     condition for the maximum
===========  ==========  ==========  ===========================================
b            6 + 2b      118 + 2b    seven entries ahead, head not yet started
0            6           118
7            20          132
===========  ==========  ==========  ===========================================

The minimum applies when the queue is empty and the cycle after rot_valid is a
decision cycle. When that cycle has read_slot high, the latency is one cycle
longer.

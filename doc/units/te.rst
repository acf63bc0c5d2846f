Timing engine
~~~~~~~~~~~~~

nbrx_te runs on clk_uwb. It keeps the slot boundaries and hop numbers of the
eight channels, refills them from the session and hop tables, converts every
record from nbrx_evx to UWB time and turns it into a slot epoch. It also
serves the table requests of the register file.

The Gray copy of the NB timebase passes a 32-bit nbrx_sync and is decoded to
binary in one cycle (N_now). uwb_time is registered once (U_now). Both
references lag their sources by a similar delay and no correction is applied.
When nb_gray carries the timebase value of the same clk_nb cycle, the
converted time T lies within one clk_uwb cycle of the decision instant.

Storage
^^^^^^^

=================  =====  ======================================================
register           bits   content, per channel
=================  =====  ======================================================
prev, next         48+48  previous and next slot boundary
next_after         48     next + L of the coming slot, ready for the boundary
entry              8      session entry of the coming slot
link, count        8+8    fields of the entry that was read last
taken              8      position of the coming slot in its entry, from 1;
                          stays at 255 once reached
hop_index          9      hop index of the coming slot
hop_up             6      hop number of the coming slot
hop_chan           6      hop number of the current slot (output)
running, armed     1+1    enabled, and the first refill is complete
ready, want        1+1    refill complete, refill requested
held epoch         68     finished epoch waiting for the output register
=================  =====  ======================================================

L, the hop base and the sequence length are used only during the refill and
are not kept.

Slot boundaries
^^^^^^^^^^^^^^^

Each channel compares U_now with next in two stages, the low 24 bits as a
borrow and the high 24 bits as the sign for both borrow values, and then
selects the sign. A boundary B is taken when the selected sign is 0 and the
channel is armed and ready. If uwb_time shows B in cycle k, the boundary is
taken at the end of cycle k+2, so **hop_strobe[c] is high in the cycle in which
uwb_time shows B + 3** and hop_chan holds the hop number of the slot that
starts at B. In the same edge prev takes next, next takes next_after, and the
coming slot is set up.

* If count is not 0 and taken is at least count, the coming slot is the first
  of entry link, with hop index 0 and taken 1.
* Otherwise the entry stays, the hop index advances by one, and taken advances
  by one up to 255. Since a count is at most 255, a count written at or below
  the slots taken still ends the entry, however long it ran.

The channel then requests a refill and takes no boundary until the refill is
complete. After a forward jump of uwb_time, a channel takes the first boundary
that the jump passed as if uwb_time had shown it, so its strobe comes in the
cycle in which uwb_time shows the jumped value + 3. Each further passed
boundary is taken as soon as the refill for the one before is complete, 8 to
26 cycles later (see Refill), with its hop strobe and hop number. The channel
is back on time once a refill completes before its next boundary.

Refill
^^^^^^

One session read is started per cycle, lowest requesting channel first. The
SRAM inputs are driven from flops and the read data is registered before use.

=======  ========================================================================
cycle    action for a refill started in cycle 0
=======  ========================================================================
0        address flops of u_sched loaded with entry
1        u_sched read
2        session word registered
3        hop index wrap: it returns to 0 when it reaches the sequence length of
         the word just read (0 means 256). link, count and the hop index are
         written. The u_hop address flops take base + hop index. Low halves of
         next + L and next - L.
4        u_hop read. next_after is written, and after a start also prev = next - L.
5        hop word registered
6        hop_up written, the channel is ready (and armed after a start)
=======  ========================================================================

A channel is ready 7 cycles after its refill request when no other channel
and no table access waits. When all eight channels take a boundary in the
same cycle, the last one is ready 14 cycles after the boundary, and the macros
are busy for 11 of those cycles. A table access can hold back refill starts
for up to 4 of these cycles.

During a catch-up a channel requests its next refill in the cycle after each
boundary, so its boundaries are at least 8 cycles apart. Each other channel
starts at most one refill in any 8 cycles, so a request is served within 8
cycles when no refill start is held back. A table access holds them back for
at most 4 cycles, and table accesses come at least 6 pclk cycles (about 30
clk_uwb cycles) apart, because each one takes a setup cycle and 4 wait states.
A request can therefore wait at most 7 + 4 + 7 = 18 cycles, and the boundaries
of one channel are at most 26 cycles apart.

Start and stop
^^^^^^^^^^^^^^

A cfg_ch_ctrl_we[c] strobe with the enable bit set loads next with cfg_start,
entry with the given index, hop index 0 and taken 1, clears armed and
requests a refill. prev = cfg_start - L is written by that refill, and the
channel is armed 8 cycles after the strobe when no other refill waits. If
TE_START lies less than about 16 cycles after the strobe, the first boundary
is taken late, as soon as the channel is armed. A strobe with the enable bit
clear stops the channel. In both cases the channel's refill in progress, its
records in the epoch pipeline and its held epoch are discarded. Records of a
channel that is not armed give no epoch.

Table access
^^^^^^^^^^^^

While a table request waits, no refill starts. The request is granted in the
first cycle in which no refill will load the u_hop address in the next edge,
at most 3 cycles after it arrives, and refills start again in the cycle after
the grant. A request granted in cycle G loads the macro flops at the end of G,
the macro is accessed one edge later, and tbl_ack is high in cycle G+3 with
tbl_rdata (hop reads return zero in bits 63:32). A session write stores all
64 bits in one access. tbl_wdata goes to the macros directly from the
register file, which holds it while tbl_req is high. After tbl_ack the engine
waits for tbl_req to fall before it accepts another request.

Epoch pipeline
^^^^^^^^^^^^^^

With 1678 = 1024 + 512 + 128 + 8 + 4 + 2, the scale term ``(e * 1678) >> 20``
is formed from six shifted copies of e in a carry-save tree and one addition.
T itself is never formed. The engine computes the sign and the zero test of
``T - prev = (U_now - prev) - e + ((e * 1678) >> 20)`` in 24-bit halves.

=====  ========================================================================
edge   action (ev_valid high in the cycle after U3)
=====  ========================================================================
U4     S1: N_now - stamp (32 bits), snapshot of the channel's prev and next
U5     S2: clamp to 2^24 - 1, carry-save sum and carry of 1678 e, low and high
       halves of U_now - prev
U6     S3: scale term, low half minus e, high half minus the low borrow
U7     S4: low half plus scale term (26 bits), zero and sign flags of the high
       half and of the high half plus or minus one
U8     S5: sign and zero of T - prev, epoch = prev when either is set, else next
U9     output register (bypass) or the channel's epoch register
=====  ========================================================================

The snapshot of prev and next is taken in the cycle in which N_now and U_now
are used. The age of a record is at least 2 cycles, so T is at most
U_now - 2, and every boundary up to U_now - 2 has already reached prev in
that cycle. A boundary between U_now - 1 and U_now is still in next and is
then the correct epoch.

Epoch output
^^^^^^^^^^^^

The output register is free when epoch_valid is low or epoch_ready is high.
A free output register takes the lowest full channel register. When none is
full it takes the new epoch from S5 directly, which is the uncontended case.
Otherwise the new epoch goes to its channel register, or is dropped with
epoch_drop_inc (one cycle, registered) when that register is full, even if
the register is emptied in the same cycle.

Latency
^^^^^^^

=====================================  ======================
step                                   clk_uwb cycles
=====================================  ======================
E0 to E1, hold register                1 (one clk_nb cycle)
E1 to U1, first synchronizer edge      up to 1 (2 if late)
U1 to U3, second stage and capture     2
U3 to U8, stages S1 to S5              5
U8 to U9, output register              1
total, E0 to the edge raising          10 (11 if late)
epoch_valid, rounded up
=====================================  ======================

The bound of 14 cycles therefore holds with 3 cycles of margin. The unit
testbench measured 9 to 10 cycles.

NB reset
^^^^^^^^

While nb_rst_u is high and for 7 cycles after it falls (and likewise after
rst), records are discarded at the input, in every stage of the epoch pipeline
and in the channel epoch registers. The 7 cycles cover the restart of the
timebase and its three-cycle copy. A word that is already in epoch_data
follows the valid/ready rule and stays until it is taken. Slot boundaries,
hop strobes and table accesses continue.

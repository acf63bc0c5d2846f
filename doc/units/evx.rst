Event crossing
~~~~~~~~~~~~~~

nbrx_evx carries decision records (channel, bin, 32-bit timestamp) from
clk_nb to clk_uwb. The NB half keeps one pending entry per channel and a
hold register. A record is placed in the hold register and announced by
inverting a request toggle. The UWB half synchronizes the toggle with
nbrx_sync, detects the change, captures the hold register without
synchronizers and returns the toggle value as the acknowledge, which crosses
back through a second nbrx_sync. The hold register is free again when the
synchronized acknowledge equals the request.

The hold register does not change between the toggle and the acknowledge, so
the captured bits have been stable for at least two clk_uwb cycles when they
are sampled. The paths from the hold register to ev_chan, ev_bin and ev_stamp
are constrained as a qualified crossing, not as synchronous paths.

==============  =====  =======  ============================================
register        bits   clock    content
==============  =====  =======  ============================================
pending         8x36   clk_nb   valid, bin and timestamp per channel
hold            38     clk_nb   channel, bin and timestamp being transferred
request         1      clk_nb   toggle, inverted when hold is loaded
acknowledge     1      clk_uwb  toggle, follows the synchronized request
ev_*            39     clk_uwb  output record and strobe
==============  =====  =======  ============================================

Pipeline
^^^^^^^^

E0 is the clk_nb edge that loads the decision register, so dec_valid is high
in the cycle after E0.

=====  =======  ==============================================================
edge   clock    action
=====  =======  ==============================================================
E1     clk_nb   the record enters the hold register if the register is free
                and the channel is the lowest waiting one, else its pending
                entry. The request toggle is inverted.
U1     clk_uwb  first synchronizer stage samples the request. This is the
                first clk_uwb edge after E1, or the next one if the stage
                resolves late.
U2     clk_uwb  second synchronizer stage
U3     clk_uwb  change detected. ev_chan, ev_bin and ev_stamp are loaded from
                the hold register, ev_valid is high for the following cycle,
                and the acknowledge toggle is updated.
N1-N2  clk_nb   acknowledge synchronizer, first two clk_nb edges after U3
N3     clk_nb   the hold register takes the next waiting record
=====  =======  ==============================================================

From E0 to U3 the crossing takes one clk_nb cycle plus at most three clk_uwb
cycles, so ev_valid rises at most 4 clk_uwb cycles after E0, or 5 when the
first stage resolves late. Successive ev_valid strobes are at least 4 clk_uwb
cycles apart.

Ordering and drops
^^^^^^^^^^^^^^^^^^

When the hold register is free, it takes the lowest channel among the pending
entries and the decision of the current cycle. A decision that is not taken
at once is written to its channel's pending entry. If that entry is already
full, the decision is dropped and event_drop_inc is high for one clk_nb cycle
at the following edge. A full entry that is moved to the hold register in the
same cycle still counts as full.

Resets
^^^^^^

The NB half is cleared by nb_rst or uwb_rst_n, the UWB half by uwb_rst or
nb_rst_u. Both toggles and the pending entries are cleared to 0, and ev_valid
is held low. The synchronizer flops have no reset. A reset of either port is
at least 20 ns long, so both halves are in reset together for many cycles and
both synchronizers settle to 0 before either half is released. The halves can
be released up to about two cycles apart.

* If the NB half is released first, a new request toggle waits in the
  synchronizer until the UWB half leaves reset and is then transferred
  normally.
* If the UWB half is released first, it sees the request at 0 and does
  nothing.

A transfer is therefore either completed or lost whole, ev_valid never
repeats a record, and the hold register cannot remain busy after a reset.
Decisions that arrive while the NB half is in reset are discarded without
incrementing EVENT_DROPS.

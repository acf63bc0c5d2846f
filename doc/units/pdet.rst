Preamble detector (nbrx_pdet)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detector receives the lag-0 sums of one channel sample as consecutive
updates, at most one per cycle, and the last update of the sample carries
upd_last. For each update it forms ``M_b = |L_I| + |L_Q|`` and keeps the best bin
of the sample. The comparison key is M_b followed by the inverted bin number,
so the larger metric wins and the lower bin wins a tie in whatever order the
bins arrive. The first update of a sample, after upd_last or after reset,
always replaces the best bin.

When the sample completes, a decision is made if the best metric is at least
PDET_THRESH, the channel is not in hold-off and dm_busy[c] is low. A decision
loads the decision register and sets the channel's hold-off counter to
PDET_HOLDOFF. Every later sample of that channel that completes while the
counter is not zero cannot decide and decrements the counter, whatever its
metric. The decision sample is not counted, so after a decision on sample m
with PDET_HOLDOFF = H, samples m + 1 to m + H are blocked and sample m + H + 1
is the first that can decide again. H = 0 gives no hold-off. A sample that
fails only because of the threshold or dm_busy starts no hold-off.

Pipeline
^^^^^^^^

The update with upd_last is valid in cycle u.

=========  ==============  ======================================================
edge       stage           work
=========  ==============  ======================================================
u + 1      magnitudes      ``|L_I|`` and ``|L_Q|`` (12 bits each)
u + 2      metric          M_b (13 bits)
u + 3      best bin        best metric and bin updated, hold-off counter of the
                           channel read
u + 4      decision        dec_* loaded, hold-off counter written
=========  ==============  ======================================================

The decision uses cfg_thresh, cfg_holdoff and dm_busy as they are in cycle
u + 3. dec_valid is high in cycle u + 4 for one cycle, and dec_stamp is the
nb_time value of cycle u + 3. The other dec_* outputs hold their values until
the next decision, and they read 0 after reset.

Storage
^^^^^^^

=======================  ======  ==============================================
register                 bits    content
=======================  ======  ==============================================
hold-off counters        8 x 16  samples of the channel still blocked
best metric and bin      13, 3   running result of the current sample
first flag               1       the next update starts a sample
=======================  ======  ==============================================

Rules for the testbench
^^^^^^^^^^^^^^^^^^^^^^^

* dec_stamp is nb_time of cycle u + 3. With the timebase rule of the NB
  timebase section, the stamp is u - 1, and it lies u - t + 3 cycles after the
  timebase value of a DFE strobe in cycle t.
* nb_rst high in cycle r clears the hold-off counters, the decision register
  and the pipeline at edge r + 1, and the next update starts a new sample.
* Updates of two samples must not interleave. The correlator delivers the eight
  bins of a sample on consecutive read slots.

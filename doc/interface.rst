Lukuga-NBRX interface specification
===================================

This document gives everything that is seen at the ports and in the registers
of ``nbrx``, with the outcome wherever two requests can meet on one address or
resource. The behaviour behind it is in the Lukuga-NBRX specification.

Ports
-----

All data ports are sampled or driven by registers of the named clock. Every
south-edge bus is in the order of the table from west to east, each bus with
its bits ascending.

=================  ===  =====  =========  =====================================================
port               dir  width  clock      description
=================  ===  =====  =========  =====================================================
dfe_i              in   64     clk_nb     in-phase samples, channel c in bits 8c+7:8c
dfe_q              in   64     clk_nb     quadrature samples, same layout
dfe_strobe         in   8      clk_nb     sample of channel c valid in this cycle
frame_data         out  64     clk_nb     frame word
frame_valid        out  1      clk_nb     frame_data holds a word
frame_ready        in   1      clk_nb     the word is taken at a rising edge with both high
uwb_time           in   48     clk_uwb    UWB system time in clk_uwb cycles
epoch_data         out  72     clk_uwb    slot epoch word
epoch_valid        out  1      clk_uwb    epoch_data holds an epoch
epoch_ready        in   1      clk_uwb    the epoch is taken at a rising edge with both high
hop_chan           out  48     clk_uwb    hop number of channel c in bits 6c+5:6c
hop_strobe         out  8      clk_uwb    one-cycle pulse at channel c's slot boundary
pclk               in   1      (clock)    APB clock, 200 MHz
presetn            in   1      async      APB reset, active low
paddr              in   12     pclk       byte address; bits 1:0 are ignored
psel               in   1      pclk
penable            in   1      pclk
pwrite             in   1      pclk
pwdata             in   32     pclk
prdata             out  32     pclk
pready             out  1      pclk
pslverr            out  1      pclk
scan_clk           in   1      (clock)    tester clock, 100 MHz
scan_en            in   1      scan_clk   shift enable
test_mode          in   1      static     1 in shift and capture
scan_in            in   16     scan_clk   chain inputs
scan_out           out  16     scan_clk   chain outputs (tied low in the RTL)
clk_nb             in   1      (clock)    NB PLL clock, 1.000 GHz, north edge
rst_nb_n           in   1      async      NB reset, active low
clk_uwb            in   1      (clock)    UWB PLL clock, 998.4 MHz, east edge
rst_uwb_n          in   1      async      UWB reset, active low
=================  ===  =====  =========  =====================================================

Frame and epoch outputs follow the valid/ready rule: once valid is high, the
word stays unchanged until it is taken. A word may be taken in the cycle in
which it first appears.

DFE samples are taken in a cycle with dfe_strobe[c] high, without backpressure.
Strobes of one channel must be at least 48 clk_nb cycles apart.

uwb_time must advance by one every clk_uwb cycle for slot boundaries and hop
strobes to fall on their cycles. A jump forward is allowed. Each channel then
takes the boundaries that the jump passed one at a time and in order, each with
its hop strobe and hop number. The first strobe follows the jump by as many
cycles as a strobe follows its boundary, and each further one comes 8 to 26
cycles after the one before, until the channel has caught up. Table accesses
keep their wait bound during the catch-up.

APB
---

The slave follows APB3 (AMBA 3 APB). An access completes in the cycle in which
pready is high during its access phase. Accesses to pclk registers and to
unmapped addresses complete with no wait state. Accesses to NB or UWB
registers and to the tables wait for the target domain, 3 or 4 pclk wait
states for a register and 4 for a table, and a table access may wait a further
16 clk_uwb cycles for refills. pslverr is high only for an access to an NB or
UWB register or table whose domain is in reset when the access starts or is
reset while the access waits. An access that starts during the reset has no
effect and completes in its first access cycle. An access that a reset cuts
short while it waits is performed whole, with its own address and data, or
not at all. While presetn is asserted the bus must be idle, as APB
requires, and the slave holds pready low. An access may start as soon as
presetn is high. One whose setup phase ends at the
second pclk edge that samples presetn high finds the register file still in
reset and takes one wait state more. Unmapped addresses read 0 and ignore
writes without error. A write to a read-only register has no effect.

Register map
------------

Offsets are byte addresses. Reset values are given for the domain's reset.

======  ==============  ======  ====  ===========  ============================================
offset  name            access  dom.  reset        fields
======  ==============  ======  ====  ===========  ============================================
0x000   ID              RO      p     0x4E425258   block identifier
0x004   STATUS          RO      p     -            [0] NB domain in reset, [1] UWB domain in reset
0x008   OCC_MASK        RW      p     0x0          [3:0] NB pulse mask, [7:4] UWB pulse mask
0x010   RX_CTRL         RW      nb    0xFF         [7:0] receive enable per channel
0x014   PDET_THRESH     RW      nb    0x400        [12:0] decision threshold
0x018   PDET_HOLDOFF    RW      nb    0x100        [15:0] hold-off after a decision, in samples
0x01C   BIN_STEP        RW      nb    0x0100       [15:0] bin phase step
0x020   NCO_FREQ0-7     RW      nb    0x0          [15:0] channel NCO step, channel c at 0x020 + 4c
0x040   LAG0_SEL        RW      nb    0x0          [2:0] channel, [5:3] bin
0x044   LAG0_DATA       RO      nb    0x0          [11:0] lag-0 I, [23:12] lag-0 Q, [31:24] update count
0x048   CORR_UPDATES    RO      nb    0x0          issued correlator updates
0x04C   CORR_BUSY       RO      nb    0x0          cycles with an update able to issue
0x050   CORR_DROPS      RO      nb    0x0          samples dropped at a full queue
0x054   FRAME_DROPS     RO      nb    0x0          frames dropped whole
0x058   FRAME_ABORTS    RO      nb    0x0          frames aborted after their header
0x05C   EVENT_DROPS     RO      nb    0x0          decisions dropped at a full pending entry
0x060   LAST_STAMP0-7   RO      nb    0x0          timestamp of channel c's last decision, 0x060 + 4c
0x080   LAST_METRIC0-7  RO      nb    0x0          [12:0] metric, [15:13] bin, [16] set after a decision
0x0A0   COUNT_CLEAR     WO      nb    -            write 1 to clear: [0] CORR_UPDATES, [1] CORR_BUSY,
                                                   [2] CORR_DROPS, [3] FRAME_DROPS, [4] FRAME_ABORTS,
                                                   [5] EVENT_DROPS
0x100   TE_START_LO     RW      uwb   0x0          [31:0] first slot boundary, low bits
0x104   TE_START_HI     RW      uwb   0x0          [15:0] first slot boundary, high bits
0x108   EPOCH_DROPS     RO      uwb   0x0          decisions dropped at a full epoch register
0x10C   TE_STATUS       RO      uwb   0x0          [7:0] channel running
0x110   EPOCH_CLEAR     WO      uwb   -            [0] clear EPOCH_DROPS
0x120   TE_CH_CTRL0-7   RW      uwb   0x0          [7:0] session entry, [8] enable, channel c at 0x120 + 4c
0x400   HOP[0-255]      RW      uwb   (SRAM)       hop entry i at 0x400 + 4i
0x800   SCHED[0-255]    RW      uwb   (SRAM)       entry i: low word 0x800 + 8i, high word 0x804 + 8i
======  ==============  ======  ====  ===========  ============================================

Bits outside the listed fields read 0, and so do COUNT_CLEAR and EPOCH_CLEAR.
Counters are 32 bits and wrap. Tables are not cleared by any reset.

LAG0_DATA holds the lag-0 sums of the last update of the word chosen by
LAG0_SEL. Its count field advances by one, modulo 256, on each update of that
word, so software can tell whether it missed one. A write to LAG0_SEL restarts the
count at 0.

A write to TE_CH_CTRL with the enable bit set (re)starts the channel from
TE_START and the given session entry: the previous and next boundaries become
TE_START - L and TE_START, the hop index 0, and the channel's epoch register
is emptied. A write with the enable bit clear stops the channel: no further
hop strobe, its epoch register is emptied, and its decisions give no epoch.

A write to the low word of a session entry is held in the register file and
completes at once. A write to the high word writes both words, the held low
word and the new high word, to the entry in one macro access. Software must
therefore write the low word and then the high word of the same entry. A read
of either word reads the whole entry from the table and returns that half.

Requests that meet
------------------

===================================  =========================================================
case                                 outcome
===================================  =========================================================
APB table access and a refill        The table access is granted first. It waits only
in the same cycle                    for refills that have already started, and refills
                                     that have not started wait for it.
Configuration write during traffic   An NB register write takes effect at the NB cycle that
                                     completes it. NCO_FREQ applies from the next input
                                     sample that the front end processes, BIN_STEP from the
                                     next 4 MS/s sample, PDET_THRESH and PDET_HOLDOFF from the
                                     next comparison. RX_CTRL applies to the next strobe.
                                     TE_START is used only by later TE_CH_CTRL writes.
Session entry written while in use   The new entry is taken at the channel's next refill. A
                                     refill reads either the whole old or the whole new entry.
                                     A new slot count at or below the slots already taken in
                                     the entry ends the entry with the slot that starts at the
                                     first boundary after that refill.
Decisions on several channels        Decisions are made one at a time, in the order in which
                                     the correlator completes the channels' samples. Pending
                                     records cross in the order lowest channel first.
Several finished epochs              The output register takes the lowest channel first.
Two decisions on one channel         The second is dropped when the first still waits in the
                                     pending entry (EVENT_DROPS) or in the channel's epoch
                                     register (EPOCH_DROPS).
Frame backpressure                   A frame whose header finds the FIFO full is dropped whole
                                     (FRAME_DROPS). A data word that finds it full aborts the
                                     frame (FRAME_ABORTS), and an abort word follows when space
                                     returns, before the channel's next header.
Epoch backpressure                   Each channel holds one finished epoch. Only the output
                                     register waits for epoch_ready.
Correlator overload                  A sample that finds the eight-entry queue full is dropped
                                     (CORR_DROPS). Its channel's correlation then misses that
                                     sample.
Counter clear and increment in the   The clear wins and the counter reads 0 afterwards.
same cycle
Access to a domain in reset          Completes at once with PSLVERR and no effect.
Domain reset during an NB or UWB     The access completes with PSLVERR. A write may already
access                               have been performed, and a table write then stays in
                                     the table.
===================================  =========================================================

Bin rotator (nbrx_binrot)
~~~~~~~~~~~~~~~~~~~~~~~~~

The bin rotator processes every 4 MS/s sample in all eight bins at once, with
one sine table (nbrx_fe_sincos) and one rotation datapath (nbrx_fe_rotate,
SHIFT = 10 and WIDTH = 5) per bin. It accepts a sample in every cycle, so a
burst from the front end needs no buffer. Each channel has a 16-bit bin phase
A, which holds (m * BIN_STEP) mod 2^16 for the channel's next sample while
BIN_STEP is constant.

The bin angles are formed from A by shift and add, and only bits 15:10 are
registered.

===  ===============  ===  ===============
b    t_b              b    t_b
===  ===============  ===  ===============
0    A - 8A           4    A
1    -A - 4A          5    A + 2A
2    A - 4A           6    A + 4A
3    -A               7    8A - A
===  ===============  ===  ===============

Each rotation registers the sample as its operand. Synthesis merges these
eight identical registers, so each sample bit then drives about 250 loads,
which the flow must buffer.

Pipeline
^^^^^^^^

fe_valid is high in cycle v.

=========  ==============  ======================================================
edge       stage           work
=========  ==============  ======================================================
v + 1      phase read      bin phase A of the channel, sample and tags registered
v + 2      angles          t_b[15:10] for the eight bins, bin phase written with
                           A + BIN_STEP
v + 3      operands        table read for each bin, operands registered
v + 4      products        nibble products
v + 5      nibble sums     high and low nibble products summed
v + 6      sum             bits 15:10 of both sums
v + 7      saturate        I_b and Q_b limited to -15 to 15, rot_* loaded
=========  ==============  ======================================================

rot_valid is high in cycle v + 7 for every sample, so the latency is 7 cycles
and the order of samples is kept. rot_iq holds I_b in bits 10b+4:10b and Q_b
in bits 10b+9:10b+5.

Rules for the testbench
^^^^^^^^^^^^^^^^^^^^^^^

* The BIN_STEP value present in cycle v + 1 sets the bin phase of the channel's
  next sample.
* nb_rst high in cycle r clears the bin phases and the pipeline at edge r + 1,
  and no rot_valid appears from cycle r + 1 on until new samples arrive.
* A channel's bin phase is read at edge v + 1 and written at edge v + 2, so two
  samples of one channel must be at least two cycles apart. The front end
  spaces them by more than 180 cycles.
* The datapath is exact for any 8-bit input, including -128.

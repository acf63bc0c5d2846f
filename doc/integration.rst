Lukuga-NBRX integration notes
=============================

``nbrx`` is delivered to the chip as one flat hard block in ASAP7, 322.92 by
161.46 um, with one supply pair (VDD and VSS) on M9 and 502 signal pins on M4
and M5 at its edges. It is implemented and checked at SS, 0.63 V and 100 C, with clk_nb at
1.000 GHz and clk_uwb at 998.4 MHz. This manual states what the chip must
provide at the pins and what it can expect there. Every figure names the run
that produced it. Run 13 is the release run of release 1.1 (see the run
records). It was built in a fresh clone of commit 80010f2 with an empty build
folder through detailed routing, and its ECO and final stages ran at commit
7aaf2f7. The figures come from its flow reports, its sign-off run, its own
checks and the hand-off that ``make views`` built from its final database. A
figure that run 13 did not measure again is that of run 09 (release 1.0),
and the text says so where it is given.

Run 13's database is signed off. ``make signoff SIGNOFF_FLAGS=--record``,
run again at commit 9da0f86 in the same build folder, found every stage up to
date by content and ended SIGNOFF PASS (29 checks passed, and frozen,
antenna, levels, faults and record do not apply). So every setup, hold,
pulse width and minimum period item passed in every mode and corner, no pin
exceeds the 320 ps slew limit, and the clock slew and port skew items of
the clocks check passed.

Hand-off
--------

``make views`` builds the hand-off from the final database into one folder,
``build/flow/views`` by default.

=======================  ===========================================================
file                     contents
=======================  ===========================================================
nbrx.gds                 the final GDS, a copy of ``6_final.gds``
nbrx.lef                 abstract: outline, signal pins, M9 supply pins, obstructions
nbrx.v                   netlist of the logic cells and macros
nbrx_pg.v                netlist of every cell, with VDD and VSS
nbrx_slow.spef           parasitics of every signal net, slow corner
nbrx_typical.spef        parasitics, typical corner
nbrx_fast.spef           parasitics, fast corner
nbrx_slow.lib            timing model of the functional mode, slow corner
nbrx_typical.lib         timing model, typical corner
nbrx_fast.lib            timing model, fast corner
nbrx_func.sdc            constraints of the functional mode
nbrx_shift.sdc           constraints of the shift mode
nbrx_capture.sdc         constraints of the capture mode
pin_order.csv            every signal port with its edge, order, layer and location
=======================  ===========================================================

The folder also keeps the log of each OpenROAD session that wrote it.

==========  =======  =======  ===========
corner      process  supply   temperature
==========  =======  =======  ===========
slow        SS       0.63 V   100 C
typical     TT       0.70 V   25 C
fast        FF       0.77 V   0 C
==========  =======  =======  ===========

nbrx.v leaves out every cell without a signal pin (taps, fillers and decaps).
nbrx_pg.v keeps them, so it is the netlist for LVS and for simulation with
supplies. The nine SRAMs appear in both as instances of the kit's fakeram
macros, behind the wrappers listed in the specification (section Memories).
The kit has no layout for these macros, so they are empty in the GDS.

The parasitics are extracted by OpenRCX with the kit's ``rcx_patterns.rules``
and the via resistances held in the database, which is how the sign-off run
extracts them. The rules hold a single process corner, so the three files are
equal. For run 13 each equals the sign-off run's SS, TT and FF parasitics
apart from the date line. The block is flat and its instance names contain
``/``, so the files use ``|`` as the hierarchy divider.

Ports
-----

In every mode each input is driven by a ``BUFx4_ASAP7_75t_R`` and each
output is loaded with 4 fF. Delays are in ps, counted from the clock's mean
arrival at the block's registers (see Port budgets). Every input pin that
the block reads drives its own port buffer and nothing else, so the chip's
driver sees one known load, and the hold and long-wire buffers hang behind
it. In run 13's final database this holds at all 252 read pins, as the cell
check counts. The port buffer is a ``BUFx4_ASAP7_75t_R`` at 251 of them and
a ``BUFx12f_ASAP7_75t_SL`` at epoch_ready, which timing repair upsized. The
clock pins are described under Clocks, and paddr[1:0] are not read, so they
have no load. Every output pin, scan_out included, is driven by a
``BUFx4_ASAP7_75t_R``. The pin capacitances of the timing models are those
of the port buffers with their short wires (0.64 to 0.87 fF at the slow
corner, 2.5 fF at epoch_ready).

==============  ============================================  ===  =========  ===========  ============
interface       ports                                         dir  clock      input delay  output delay
                                                                              min, max     min, max
==============  ============================================  ===  =========  ===========  ============
DFE samples     dfe_i[63:0], dfe_q[63:0], dfe_strobe[7:0]     in   clk_nb     0, 400
frames          frame_data[63:0], frame_valid                 out  clk_nb                  0, 450
frames          frame_ready                                   in   clk_nb     0, 450
UWB time        uwb_time[47:0]                                in   clk_uwb    0, 500
epochs          epoch_data[71:0], epoch_valid                 out  clk_uwb                 0, 500
epochs          epoch_ready                                   in   clk_uwb    0, 500
hop control     hop_chan[47:0], hop_strobe[7:0]               out  clk_uwb                 0, 400
APB             paddr[11:0], psel, penable, pwrite,           in   pclk       0, 2000
                pwdata[31:0]
APB             prdata[31:0], pready, pslverr                 out  pclk                    0, 2000
scan            scan_in[15:0], scan_en, test_mode             in   scan_clk   0, 4000
scan            scan_out[15:0]                                out  scan_clk                0, 4000
==============  ============================================  ===  =========  ===========  ============

The resets rst_nb_n, rst_uwb_n and presetn are asynchronous. Each reaches
only two-stage reset synchronizers, and its path there is bounded at 1000 ps
with no hold check. In shift and capture the APB inputs and outputs are
bounded by one scan_clk period (10,000 ps) with no hold check, because the
tester holds them. In shift the functional inputs are bounded the same way.
``scan_out`` is timed only against scan_clk.

Pin order
~~~~~~~~~

The signal pins are on M5 at the north and south edges and on M4 at the east
and west edges. ``pin_order.csv`` gives each port its edge, its order along
that edge (from the west end of the north and south edges and from the south
end of the east and west edges), its layer and the centre of its pin in um
from the lower left corner of the outline. A copy generated from the final
database is kept with the flow (``flow/pin_order.csv``), and sign-off holds
it equal to the one that ``make views`` builds, so a layout that moves a pin
fails sign-off until the copy is renewed (``make pin-order``).

The south edge carries the radio subsystem's buses in the order of the
interface specification (section Ports), each bus from bit 0 at its west end.
The positions below are those of run 13.

===========  =====  =========  ===============
bus          bits   order      x (um)
===========  =====  =========  ===============
dfe_i        64     1-64       22.332-66.012
dfe_q        64     65-128     66.684-110.364
dfe_strobe   8      129-136    111.036-115.884
frame_data   64     137-200    116.700-175.260
frame_valid  1      201        176.220
frame_ready  1      202        177.132
uwb_time     48     203-250    200.556-232.428
epoch_data   72     251-322    233.100-281.244
epoch_valid  1      323        281.916
epoch_ready  1      324        282.588
hop_chan     48     325-372    283.260-315.132
hop_strobe   8      373-380    315.852-320.604
===========  =====  =========  ===============

The west edge holds, from the south, pclk, presetn, paddr[11:0], psel,
penable, pwrite, pwdata[31:0], prdata[31:0], pready and pslverr (2.268 to
43.404 um), then scan_clk, scan_en, test_mode, scan_in[15:0] and
scan_out[15:0] (43.932 to 61.260 um). clk_nb and rst_nb_n are on the north
edge, clk_uwb and rst_uwb_n on the east edge.

Clocks
------

==========  ==========  ===========  =====  =====================  ===================
port        period      edge         layer  centre (um)            capacitance, slow
==========  ==========  ===========  =====  =====================  ===================
clk_nb      1.000 ns    north        M5     x = 121.260            3.2 fF
clk_uwb     1.0016 ns   east         M4     y = 80.220             3.3 fF
pclk        5.000 ns    west         M4     y = 2.268              5.6 fF
scan_clk    10.000 ns   west         M4     y = 43.932             2.6 fF
==========  ==========  ===========  =====  =====================  ===================

The capacitance is that of the run 13 models. clk_nb and clk_uwb each enter
their OCC, which stands directly under the pin, and the block's own tree
starts at the OCC output. pclk and scan_clk meet at the pclk test
multiplexer. The four clocks are asynchronous to one another, and every
crossing is bounded in the constraints. In run 13 scan_clk passes seven SLVT
buffers (BUFx16f): one at the pin, two repeaters on the trunk, one where the
net forks, one at each OCC and one at the scan side of the test multiplexer.
Its pin therefore carries 2.6 fF, where run 04's unbuffered net carried
69 fF. pclk drives a single BUFx16f beside the pclk gate of the test
multiplexer, about 43 um north of the pin.

The tree stage places a BUFx16f repeater every 90 um on the two clock
trunks ahead of the trees. One is scan_clk from the pin buffer to the fork
buffer, 202 um in run 13 (about 166 um east and 51 um north), which has two
repeaters. The other is the pclk branch of the test multiplexer, from its
AND2x2 to the multiplexer's output OR beside the root of the pclk tree,
which is 20 um in run 13 and has none. Without repeaters, in run 07, the far
ends of trunks of about 270 um read 330 ps and 440 ps of slew at SS against
the 320 ps limit. Run 13's sign-off run finds no pin over that limit, and
its worst slew on any pin is 303.4 ps at SS, on a signal net (the scan input
of u_demod/u_ring/pair_a[15]).

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is the time from the clock's edge at the pin to a
register's clock pin, OCC and tree included. The mean is that of the
arrivals that run 13's sign-off run records at the clock sinks of each clock
(func mode, scan_clk in shift mode). The minimum and maximum are the clock
tree paths that the run 13 timing models state (``min_clock_tree_path`` and
``max_clock_tree_path``). Neither contains a derate.

==========  ========  ======  =======  ======
clock       corner    min ps  mean ps  max ps
==========  ========  ======  =======  ======
clk_nb      slow      22.8    271.3    306.2
clk_nb      typical   17.7    218.0    252.6
clk_nb      fast      14.7    191.2    226.5
clk_uwb     slow      23.0    178.7    193.2
clk_uwb     typical   17.8    140.8    156.2
clk_uwb     fast      14.9    121.8    138.3
pclk        slow      17.9    322.1    339.1
pclk        typical   15.1    249.4    267.7
pclk        fast      13.8    212.2    231.5
scan_clk    slow      177.5   453.7    209.1
scan_clk    typical   149.3   369.7    179.0
scan_clk    fast      134.6   326.8    163.2
==========  ========  ======  =======  ======

The minimum of clk_nb and clk_uwb is at the OCC's own control registers
(``pll_open``, ``step`` and the synchronizers), which hang on a BUFx4
beside the pin. Run 13's clock tree check reads the latest of them at
37.7 ps (clk_nb) and 38.1 ps (clk_uwb) with the SS parasitics. That of pclk
is the first synchronizer stage in the test multiplexer. None
of these is a port register. The models take scan_clk in the functional
mode, where it reaches only the scan-gate registers of the OCCs and of the
test multiplexer. Its mean in shift, where it clocks every register, is far
later than the model's maximum. The sign-off means include the delay of the
constraints' ``BUFx4`` driver into the pin and the models' paths do not, so
the two columns are not strictly comparable.

With OCV derates and late arrivals at SS, run 13's own clock tree check
reads 257.4 to 333.4 ps for clk_nb (76.0 ps skew over 16,232 sinks) and
163.6 to 215.0 ps for clk_uwb (51.4 ps skew over 3,903 sinks), against the
specification's 350 ps and 80 ps, in the functional and capture modes. The
registers on port paths lie closer to the mean. In the functional and
capture modes of run 13's sign-off none was more than 19.2 ps (clk_nb), 14.0
ps (clk_uwb) or 38.1 ps (pclk) from it at SS, and none more than 19.2, 16.4
and 38.1 ps at any corner. In shift, where the scan paths make most
registers port registers, they lay up to 35.3 ps (clk_nb) and 27.7 ps
(clk_uwb) from the mean.

The chip's tree must treat each clock pin as a sink whose registers see the
edge one mean insertion delay after the pin, and balance its own registers
that exchange data with the block to that point. In run 13 the insertion
shrinks from SS to FF by 80 ps for clk_nb and 57 ps for clk_uwb. Any part of
that change that the chip's own tree does not follow appears as skew at the
interface and must fit in the port margins below, which at FF are 10.4 ps
for hold into the block and 47.2 ps out of it on the functional ports.

Port budgets
------------

The committed constraints place each port budget with the sign-off command's
procedure ``at_mean_arrival`` (in ``constraints/ports.sdc``). Once the tree
is built, it finds the register clock pin whose arrival is nearest the
clock's mean arrival and gives it to ``set_input_delay`` and
``set_output_delay`` as a reference pin. A delay with a reference pin counts
from the clock's arrival at that pin, so the budget starts at the mean
insertion delay rather than at the clock port. The hand-off constraints do
not need that procedure, because each mode is written out by ``write_sdc``
from the final database with its parasitics loaded, and every delay carries
the reference pin that it chose at the slow corner. The sign-off run chooses
again at each corner, but in run 13 every port register of the functional
and capture modes lay within 19.2 ps (clk_nb), 16.4 ps (clk_uwb) and 38.1 ps
(pclk) of the mean at every corner, so the choice moved a budget by less
than that. The flow's stages
choose the reference pins in the same way, once the parasitics of their
stage are loaded.

=========  ========  ==========================================================
clock      modes     reference pin (run 13)
=========  ========  ==========================================================
clk_nb     all       ``u_corr/prep_sums[9]$_DFF_P_/CLK``
clk_uwb    all       ``u_te/s4_prev[46]$_DFF_P_/CLK``
pclk       func      ``u_apb/hold_write$_DFFE_PP_/CLK``
pclk       shift,    ``u_pclk_mux/u_pclk_open/meta$_DFF_P_/CLK``
           capture
scan_clk   func      ``u_pclk_mux/scan_open$_DFF_N_/CLK``
scan_clk   shift     ``u_demod/u_ring/ring[87]$_DFF_P_/CLK``
scan_clk   capture   ``u_apb/hold_write$_DFFE_PP_/CLK``
=========  ========  ==========================================================

The reference moves with the clock's registers in each mode. In shift and
capture pclk reaches only the test multiplexer's synchronizer, and in the
functional mode scan_clk reaches only the scan-gate registers. The files
are in ps and fF and set every clock propagated. They hold their mode's case
analysis, derates, uncertainty, drivers, loads and exceptions.

=========  =========  =======  =====================================================
mode       test_mode  scan_en  other case analysis
=========  =========  =======  =====================================================
func       0          0
shift      1          free
capture    1          0        each OCC's scan-gate enable at 0
=========  =========  =======  =====================================================

The reference pins mean what they should only with propagated clocks and
the block's parasitics. Read each file after the netlist and
``nbrx_slow.spef`` (or the corner's own file). With ideal clocks every
reference pin has no latency and the budgets count from the clock port.
``make views`` reads each file back in a session that holds only the kit's
libraries, ``nbrx.v`` and ``nbrx_slow.spef``. For run 13 every query matched,
the parasitics annotated the same drivers as on the database, and the worst
slack at the slow corner equalled the sign-off run's at SS.

=========  ============  ===========
mode       setup SS ps   hold SS ps
=========  ============  ===========
func       34.0          33.8
shift      34.0          32.9
capture    34.0          33.8
=========  ============  ===========

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session that
holds only its own corner's Liberty, because with two corners loaded the
faster model is given the slower clock-to-output, which hides hold misses at
the chip. The session reads the final database, the corner's SPEF and
``constraints/func.sdc`` with the clock tree built and every clock
propagated.

A model holds a setup and a hold arc from each data input to its clock, an
arc from the clock to each output, indexed by the output load, and the
capacitance of each input pin. Inputs whose hold is false in the constraints
(the resets and ``scan_in``) have a setup arc only. ``scan_en`` and
``test_mode`` are held at 0 and have no arc. Only the functional mode has a
model. Shift and capture are timed at the chip from ``nbrx.v``, the SPEF and
their own constraints.

The models assume the following about clocks and ports:

* The block's insertion delay is contained in every arc, so the chip times
  the block from the clock's arrival at the pin.
* No input has a driving cell. ``write_timing_model`` counts a port's
  driving cell into each arc, and the chip times its own driver into the pin
  again. On a clock port the doubled driver delay lengthens clock-to-output,
  which hides hold misses at the chip. On an unrouted clock-tree database
  that preceded run 04's routed one, the ``BUFx4_ASAP7_75t_R`` of the
  constraints added 10 to 23 ps to every clock-to-output arc at SS. This was
  not measured again on a later database. The session therefore removes that
  driver from every input and stops if any input still has a slew. In run 13
  the session's worst hold slack without the driver is 31.1 ps at slow
  (uwb_time[21] into u_te/time_now[21], 33.8 ps with the driver), 18.0 ps at
  typical (epoch_ready into u_te/epoch_data[49], 21.5 ps with the driver)
  and 5.9 ps at fast, between registers (u_vit/store_word[0][2] into the
  scan input of u_vit/best1_idx[3]), which equals the sign-off run's in the
  functional mode. The chip's own driver and wire into the pin take the
  removed driver's place and must supply that delay.
* Each input arc starts from an ideal edge at the pin. With a 20 ps edge at
  every input instead, the setup arcs moved by -3.7 to +5.6 ps and the hold
  arcs by -5.7 to +3.6 ps at SS on that same earlier database, which was not
  measured again on a later one. A chip path into the block can therefore be
  off by about 6 ps either way.
* The arcs contain no clock uncertainty and no OCV derate. The chip applies
  its own, as the block's constraints do (5% on cells and nets, 10% on the
  SRAMs).
* The port budgets are not part of the model.

Timing margins
--------------

The run 13 sign-off run meets setup and hold in every mode and corner. The
worst setup slack is 34.0 ps at SS (epoch_ready into u_te/epoch_data[40]),
169.4 ps at TT (epoch_ready into u_te/epoch_data[15]) and 232.7 ps at FF
(epoch_ready into u_te/epoch_data[35]), in every mode. The worst hold slack
is 33.8 ps at SS and 19.8 ps at TT (uwb_time[21] into u_te/time_now[21]),
except 32.9 ps in shift at SS (scan_in[4] into the first flop of chain 4),
and 5.9 ps at FF in every mode (u_vit/store_word[0][2] into the scan input
of u_vit/best1_idx[3]). The ECO stage of run 13 read +34.2 ps setup and +5.9
ps hold on the extracted parasitics before repair, with the flow's
constraints, and found nothing to repair. It gave the clock buffer of
u_corr/u_slice[2].u_sram (u_corr_u_slice_2__u_sram_u_mem_clkbuf) the LVT
flavour in place of SLVT, because that SRAM's clock led the latest clk_nb
register by more than 77 ps. The flavours share outline and pins, so no wire
changed, and the SRAM's clock moved from 252.6 to 257.4 ps at SS.

The port registers' margins below are the worst slack of the paths from or
to each interface's ports in the functional mode, with the committed
constraints, the BUFx4 drivers and the extracted parasitics. ``make views``
prints them for run 13 in the log of each corner's model session, before
the drivers are removed. The scan ports were read in shift and capture at
every corner in OpenROAD sessions that load run 13's final database, the
corner's hand-off parasitics (equal to the sign-off run's) and libraries and
read each mode's constraints after them, as sign-off does, and the table
gives the lower of the two modes.

====================  =========  =========  =========  =========
interface             hold SS    hold TT    hold FF    setup SS
====================  =========  =========  =========  =========
dfe_i, dfe_q,         59.5       32.9       16.0       240.8
dfe_strobe
frame_ready           58.5       30.4       13.7       174.7
uwb_time              33.8       19.8       10.4       170.3
epoch_ready           40.9       21.5       11.9       34.0
APB inputs            69.4       49.5       33.8       2205.7
frame_data,           173.1      120.4      88.9       139.2
frame_valid
epoch_data,           114.1      78.1       55.6       235.7
epoch_valid
hop_chan, hop_strobe  104.9      69.7       47.2       392.3
APB outputs           138.7      94.9       69.5       2555.3
scan_in, scan_en      32.9       21.0       11.5       121.0
scan_out              133.9      90.0       64.3       5266.0
====================  =========  =========  =========  =========

All figures are in ps. The hold of scan_in is the shift mode's, from
scan_in[4] into the first flop of chain 4
(u_corr/u_slice[4].u_update/old_word[247]), which lies below the capture
mode's (115.4, 70.2 and 37.1 ps, into u_apb registers) at every corner. The
setup of scan_en is the shift mode's, into the scan-gate register of
u_occ_uwb. The hold of scan_out is the capture mode's at scan_out[15], and
its setup the shift mode's at scan_out[10]. The thinnest margins are the
holds at FF of uwb_time (10.4 ps into u_te/time_now[21]), scan_in
(11.5 ps), epoch_ready (11.9 ps into u_te/epoch_data[49]) and frame_ready
(13.7 ps into u_framer/frame_valid), and epoch_ready's setup at SS (34.0 ps
into u_te/epoch_data[40]). The chip's clock skew between its own registers
and the block's must stay within these margins at each corner.

The SRAM Liberty of the kit is typical only and is read at every corner, so
every figure that rests on an SRAM arc is an estimate: any path into or out
of an SRAM in any corner, the minimum period check at the SRAM clock pins
(0.157 ns against the 1 ns period, so 0.843 ns of slack at every corner in
run 13), the insertion delay of the SRAM clock pins (in run 13's clock tree
check the timing engine's two SRAMs are at 167.7 and 168.7 ps, and the
earliest clk_uwb register at 163.6 ps), every
arc of the models that passes through an SRAM, and the SRAMs' share of the
power and therefore of the IR drop. The constraints give the SRAMs twice the
derate of the other cells for this reason. No port path in the tables above
passes through an SRAM.

Test
----

The block has three modes. test_mode is static: 0 in the functional mode
and 1 throughout shift and capture. It must not change while any clock
pulses. In the functional mode scan_en must be 0, and scan_clk may rest high
or low.

=========  =========  =======  ==========================================================
mode       test_mode  scan_en  clocks at the registers
=========  =========  =======  ==========================================================
func       0          0        clk_nb, clk_uwb, pclk
shift      1          1        scan_clk everywhere, through both OCCs and the test mux
capture    1          0        a programmed pair of clk_nb or clk_uwb pulses, one fast
                               domain per pattern; scan_clk at the pclk registers
=========  =========  =======  ==========================================================

Scan timing
~~~~~~~~~~~

scan_clk has a 10 ns period. scan_en, test_mode and scan_in are budgeted
from 0 to 4 ns after the rising edge of scan_clk at the reference register,
and scan_out must be valid 4 ns before the next rising edge (output delay 0
to 4 ns). The tester waveform of the specification changes scan_en and
scan_in 4 ns after a rising edge and samples scan_out before the next one. Each OCC samples
scan_en on the falling edge of scan_clk, so a fall of scan_en at 4 ns shuts
both scan gates at 5 ns, before the next rising edge. The shift mode leaves
scan_en free so that these paths are timed. In run 13 the worst scan_en path,
into the scan-gate register of u_occ_uwb, meets setup with 121.0 ps at SS,
and the shift mode meets setup at every corner.

The scan enables are buffered from the scan_en pin's port buffer. In run 13
the clock tree stage removed the chain of 840 buffers that placement had
strung along the 20,918 enable pins and built a tree of 8 region and 113 tile
buffers in its place.

Chains
~~~~~~

Chain i runs from scan_in[i] to scan_out[i]. Lengths are those of run 13's
final netlist, traced from each scan_out pin by the scan shift simulation's
chain tracer. The clock tree stage stitches the chains again along the trees,
and each chain's last flop drives its scan_out pin through a BUFx4. An
inverting chain delivers each bit inverted at scan_out.

=======  ========  ========  ==========  ===========
chain    flops     clock     domain      inverting
=======  ========  ========  ==========  ===========
0 to 10  1352      clk_nb    u_occ_nb    no
11       1353      clk_nb    u_occ_nb    yes
12       1950      clk_uwb   u_occ_uwb   no
13       1951      clk_uwb   u_occ_uwb   yes
14, 15   66        pclk      u_pclk_mux  no
=======  ========  ========  ==========  ===========

The 16 chains hold 20,258 flops. A full load takes 1,951 shift cycles
(19.51 us at 10 ns). The registers of the OCCs and of the test
multiplexer are not scanned.

Pulse masks and capture window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

OCC_MASK (offset 0x008, pclk domain) holds the NB pulse mask in bits 3:0 and
the UWB mask in bits 7:4. Its eight flops are the last of chain 15, the
second pclk chain, in run 13. Each pattern therefore loads the masks by
shift. They keep their value through capture, because APB is idle during
test, and presetn clears them to 0. Mask bit i lets PLL edge 7 + i after the
scan gate closes through, counted from the first PLL edge after the closing
edge of scan_clk (two synchronizer edges, four guard cycles and one edge to
load the enable).
A mask of 0110 gives one launch and one capture pulse on edges 8 and 9. A
pattern pulses one OCC and leaves the other mask at 0. pclk-domain
registers capture on a scan_clk pulse only in patterns that leave both masks
at 0.

A capture pattern proceeds as the specification's tester waveform states:

#. Shift with scan_en high.
#. scan_en falls 4 ns after the last shift edge, and the scan gates close on
   the next falling edge of scan_clk (5 ns).
#. scan_clk stops low or keeps running for at least 200 ns. The OCC gives its
   masked pulses in this window.
#. scan_en rises 4 ns after a rising edge, at least 200 ns after it fell, and
   shifting resumes with the first rising edge after the next falling edge.

The zero-delay OCC simulation runs 1,960 patterns over every scan_en phase
with scan_clk idle low and high, on the RTL (``make occ-sim``) and on both
OCCs and the test multiplexer as cut from the final netlist (``make
occ-sim-netlist``). On run 13's RTL mask bit 0's pulse came 6.00 to 7.01 ns
after the scan gate closed, every pulse fell on PLL edge 7 + i, and no pulse
was a runt or merged with another. The simulation of the cut netlist gave
the same figures on run 13's final netlist, and a clock gate behind each
OCC passed pulses only with its enable set. The last
masked pulse therefore ends about 11 ns after the gate closes, well inside
the 200 ns window. The window itself is set by the tester and is not timed.

Resets
------

rst_nb_n, rst_uwb_n and presetn are active low and asynchronous at the port.
Each is synchronized into its own domain by a two-stage synchronizer, and
into every domain that shares a crossing with it. A domain sees a new level
from the third rising edge of its clock after the port changes.

==========  ===================================================================
reset       effect when asserted alone
==========  ===================================================================
rst_nb_n    Clears the NB domain (front end to framer, output FIFO, NB counters
            and configuration) and, two cycles later, the NB timebase. Both
            halves of the event crossing and of the APB crossing into the NB
            domain are cleared. The UWB side discards every record that
            carries an NB timestamp and converts nothing until the release.
            A word already in epoch_data stays until it is taken.
rst_uwb_n   Clears the UWB domain (timing engine, epoch and hop outputs, UWB
            counters and configuration) and both halves of the event crossing
            and of the APB crossing into it. Decisions made meanwhile are
            discarded. The NB timebase keeps counting.
presetn     Clears the APB register file, OCC_MASK included, and both APB
            crossings. Configuration held in the NB and UWB domains is kept.
==========  ===================================================================

While a domain is in reset its ports take no transfer: DFE strobes are
ignored, frame_valid, epoch_valid and hop_strobe are low, and an APB access
to that domain completes in its first cycle with PSLVERR and no effect.
While presetn is low the APB bus must be idle.

Each reset must be held low for at least 20 ns with all three functional
clocks running. A reset applied while a clock is stopped takes effect when
that clock starts. The SRAM contents are not cleared by any reset.

The specification sets no order among the three resets. After power-up the
chip must:

#. hold test_mode and scan_en at 0 and all three resets low,
#. start clk_nb, clk_uwb and pclk. The OCCs' PLL-side registers have no
   reset and are defined three PLL cycles after the clock starts, from the
   synchronized test_mode.
#. keep the resets low for at least 20 ns of running clocks,
#. release them in any order. The NB timebase counts from the release of
   rst_nb_n, and software must not access a domain before its reset is
   released.

Power and supply
----------------

The block has one supply, VDD at 0.63 V at the slow corner, and ground VSS.
Power was measured only at SS, the sign-off power corner, on the bench's
workload at the sign-off periods in the functional mode. TT and FF were
not measured.

==============================  ========  ========
SS, workload                    run 13    run 09
==============================  ========  ========
total                           84.6      104.5
SRAMs                           46.7      46.8
clock network                   16.6      28.2
sequential                      15.7      23.6
combinational                   5.5       6.0
leakage (included above)        3.6       3.8
==============================  ========  ========

Run 13 is release 1.1, with 223 clock gates, and run 09 is release 1.0.

The SRAMs take 45% of the total. Their figure is the fakeram Liberty's own
power plus a fixed allowance in the sign-off configuration (3 mW for each
of the six 64x256 macros and 1 mW for each of the other three, 21 mW in
all), so it is an estimate. Glitch power is not counted, because the
activity comes from a simulation without cell delays.

The static drop of the block alone was measured by run 13's sign-off run
with ideal supplies at its 30 M9 pin shapes per net, at the SS power above.

=====  =========  =========  ======================  =========================
net    drop       of 0.63 V  worst point             limit
=====  =========  =========  ======================  =========================
VDD    8.32 mV    1.32%      u_vit/u_surv/u_mem      12.6 mV (2%), met
VSS    8.95 mV    1.42%      u_vit/u_surv/u_mem      12.6 mV (2%), met
=====  =========  =========  ======================  =========================

The chip's own drop from its supply to the block's M9 pins adds to these,
on each rail. The supply left to a cell inside the block is 0.63 V less the
chip's VDD drop, the block's VDD drop, the chip's VSS rise and the block's
VSS rise. Whatever static budget the chip sets per rail, its grid has that
budget less 8.32 mV (VDD) and 8.95 mV (VSS) at run 13's layout. Run 04, whose
M8 and M9 straps repeated every 21.6 um and which had 15 M9 pin shapes per
net, dropped 26.8 mV and 28.7 mV and missed the limit.

The grid of run 13 has M1 and M2 rails, M5, M6 and M7 straps at a 5.4 um
pitch (M7 every 2.7 um over the survivor SRAM), and an M8 and M9 mesh of
1.6 um straps at a 10.8 um pitch, with VSS and VDD 3.2 um apart from centre
to centre.

=====  =====  ==========  =====  ===============================================
net    layer  direction   count  centres
=====  =====  ==========  =====  ===============================================
VSS    M9     vertical    30     x = 5.08 + 10.8 k um, y from 1.07 to 160.39 um
VDD    M9     vertical    30     x = 8.28 + 10.8 k um, y from 1.07 to 160.39 um
VSS    M8     horizontal  15     y = 5.08 + 10.8 k um
VDD    M8     horizontal  15     y = 8.28 + 10.8 k um
=====  =====  ==========  =====  ===============================================

Only the M9 straps are pins. The chip's grid must meet them from the Pad
layer, the only layer left free over the block.

Abstract
--------

``nbrx.lef`` is written by ``write_abstract_lef -bloat_occupied_layers``.
Every layer that carries a shape anywhere in the block is obstructed over the
whole outline. These are M1 to M9 and the LVT, RVT and SLVT implant layers.
Signals route on M2 to M7 inside the block and the grid fills M8 and M9, so
no chip wire can cross the block on any layer below Pad. Each signal pin is
one 0.024 um wide shape at its edge, as ``pin_order.csv`` places it, and the
M9 pin shapes of VDD and VSS lie inside the M9 obstruction.

Building the views
------------------

``make views`` runs one OpenROAD session for the abstract, the netlists and
the parasitics, one for each corner's model, one for each mode's
constraints and one for each mode's read-back, and one for the pin order. It
copies the GDS, then checks the views and runs the check on damaged copies.
With ``make -j`` the sessions after the first run side by side.

=================  =================================  ==============================================
variable           default                            use
=================  =================================  ==============================================
VIEWS_ODB          the final database                 another database, for example an archived run
VIEWS_GDS          the final GDS                      the GDS that goes with VIEWS_ODB
VIEWS_DIR          build/flow/views                   where the views are written
VIEWS_PARASITICS   extract                            ``placement`` writes parasitics estimated from
                                                      placement, for an unrouted database only
VIEWS_THREADS      1                                  threads of each session
=================  =================================  ==============================================

With ``extract``, a database without routed signal nets stops the first
session with an error. Any failed session deletes the views it was writing.
``make pin-order`` writes ``flow/pin_order.csv`` from VIEWS_ODB, which must be
committed whenever the pins move. Sign-off compares that file with
``build/flow/views/pin_order.csv``, so ``make views`` must run before the
sign-off run, or its rebuilt check fails for want of the built file.

``make views-check`` (``flow/views_check.tcl``) fails on the following and
prints ``PASS views`` only when none occurs. A view or log that is missing
or empty fails it.

==============  ==============================================================================
view            rule
==============  ==============================================================================
nbrx.v          holds module ``nbrx`` to its ``endmodule``, with its port declarations
nbrx_pg.v       holds module ``nbrx`` and connects cells to VDD and to VSS
nbrx.gds        a complete stream (header to end of library) with a structure ``nbrx``
nbrx.lef        MACRO ``nbrx`` with its size, a pin for every port bit of nbrx.v, and VDD
                (POWER) and VSS (GROUND) pins on M9
pin_order.csv   the generator's first line, every port of nbrx.v once with its direction, each
                edge numbered from 1 in the order of its coordinate, M5 at the north and south
                edges and M4 at the others, each pin's shape in nbrx.lef on that layer and edge
                with its centre at the stated place, and the south edge in the interface order
nbrx_*.spef     of design ``nbrx``, divider ``|``, every ``*D_NET`` closed by ``*END``
nbrx_*.lib      library ``nbrx_slow``, ``nbrx_typical`` or ``nbrx_fast`` with cell ``nbrx``,
                nominal voltage 0.63, 0.7 or 0.77 V, a pin for every port bit, at least one
                clock-to-output arc
all models      every clock-to-output arc shorter at typical than at slow, and at fast than
                at typical
nbrx_*.sdc      no ``source``, ``exec`` or path outside the hand-off, every clock of
                ``constraints/clocks.sdc`` with its period and port and propagated, the mode's
                case analysis, a driving cell on every input and a load on every output, and
                an input or output delay with ``-min``, ``-max`` and a reference pin at every
                port but the clocks and resets
read_*.log      nothing printed while the file was read, the same unannotated drivers as on
                the database and no partly annotated one, and the worst setup and hold slack
                of the database session with the committed constraints
==============  ==============================================================================

Some drivers stay unannotated on the database too (94 in run 13). The 115
of run 04 drove no load and were mostly the dummy clock loads. The check
also prints each clock's tree path range at each corner as the models state
it.

``make views-bad`` (``flow/views_bad.tcl``) first requires the undamaged views
to pass, then plants one fault at a time in a copy under
``build/views_dev/bad`` and passes only when the check rejects each copy with
its own message.

==============  ============================================================  ================================================
fault           change                                                        expected message
==============  ============================================================  ================================================
missing_view    nbrx_pg.v removed                                             ``nbrx_pg.v is missing``
cut_gds         nbrx.gds cut after its first megabyte                         ``nbrx.gds is not a complete gds stream``
empty_view      nbrx_typical.spef emptied                                     ``nbrx_typical.spef is empty``
cut_spef        nbrx_fast.spef cut inside its tenth net                       ``net sections and``
missing_pin     pin ``dfe_i[3]`` removed from nbrx.lef                        ``nbrx.lef has no pin dfe_i[3]``
supply_layer    VDD pin moved from M9 to M8                                   ``pin VDD is not a POWER pin on M9``
slow_in_fast    nbrx_fast.lib replaced by the slow model under the fast name  ``not below the typical corner's``
missing_clock   create_clock of scan_clk removed from nbrx_shift.sdc          ``nbrx_shift.sdc creates no clock scan_clk``
missing_delay   maximum input delay of dfe_i[3] removed from nbrx_func.sdc    ``nbrx_func.sdc has no set_input_delay -max at
                                                                              dfe_i[3]``
outside_source  ``source /opt/signoff/sdc.tcl`` added to nbrx_capture.sdc     ``nbrx_capture.sdc reaches outside the hand-off``
stray_warning   a port-not-found warning added to the read-back of capture    ``reading nbrx_capture.sdc printed``
moved_pin       dfe_q[0] moved 0.216 um east in pin_order.csv                 ``pin_order.csv puts dfe_q[0] on M5 at``
swapped_pins    dfe_i[3] and dfe_i[4] exchanged in pin_order.csv              ``leaves the interface order at dfe_i[4], where
                                                                              dfe_i[3] is due``
==============  ============================================================  ================================================

For run 13, ``make views`` on the final database and GDS passed its check
(502 ports, 242 clock-to-output arcs compared at each step from slow to
fast) and rejected all 13 damaged copies.

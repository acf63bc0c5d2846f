Lukuga-NBRX integration notes
=============================

``nbrx`` is delivered to the chip as one flat hard block in ASAP7. The chip
integrator receives its GDS, the views below, the constraints of its three
modes and the pin order of the Lukuga-NBRX specification (section
Floorplan) and the Lukuga-NBRX interface specification (section Ports).
``make views`` writes the views from the final database
(``build/flow/results/asap7/nbrx/base/6_final.odb``) into
``build/flow/views``, and ``make gds`` writes the GDS next to that database
as ``6_final.gds``.

Views
-----

=================  ==========================================  ===========  ======
file               contents                                    corner       mode
=================  ==========================================  ===========  ======
nbrx.lef           abstract: outline, pins, obstructions       none         none
nbrx.v             netlist of the logic cells and macros       none         none
nbrx_pg.v          netlist of every cell, with VDD and VSS     none         none
nbrx.spef          parasitics of every signal net              both         none
nbrx_slow.lib      timing model                                SS, 0.63 V,  func
                                                               100 C
nbrx_fast.lib      timing model                                FF, 0.77 V,  func
                                                               0 C
=================  ==========================================  ===========  ======

nbrx.v leaves out every cell without a signal pin (taps, fillers and decaps).
nbrx_pg.v keeps them, so it is the netlist for LVS and for simulation with
supplies. The nine SRAMs appear in both as instances of the kit's fakeram
macros, behind the wrappers listed in the specification (section Memories).

The parasitics are extracted by OpenRCX with the kit's
``rcx_patterns.rules``. These rules hold a single process corner, so one SPEF
serves both timing corners, and no minimum or maximum RC variant exists.

Constraints
-----------

The constraints are handed over as they stand in ``constraints/``. Each mode
file reads the shared clock, port and crossing constraints.

=========  ========================  =========  =======  ==========================================
mode       file                      test_mode  scan_en  reads
=========  ========================  =========  =======  ==========================================
func       constraints/func.sdc      0          0        clocks.sdc, ports.sdc, crossings.sdc
shift      constraints/shift.sdc     1          free     clocks.sdc, ports.sdc, crossings.sdc
capture    constraints/capture.sdc   1          0        the same, and the clk_nb to clk_uwb groups
=========  ========================  =========  =======  ==========================================

The files are in ps and fF. ``ports.sdc`` sources ``/opt/signoff/sdc.tcl``,
which the installed sign-off command provides, and counts every port budget
from the mean clock arrival at the registers. A session that times the block
after its clock tree must set ``::clock_tree_built`` to 1 before it reads a
mode file, and set every clock propagated. ``constraints/flow.sdc`` and
``flow_static.sdc`` belong to the implementation flow and are not for
integration.

Only the functional mode has a timing model. Shift and capture are timed at
the chip from ``nbrx.v`` and ``nbrx.spef`` with their own mode files.

Clock ports
-----------

=========  ==========  ===========  =====  ===============================================
port       period      edge         layer  position on the current outline
=========  ==========  ===========  =====  ===============================================
clk_nb     1.000 ns    north        M5     x = 121.26 um
clk_uwb    1.0016 ns   east         M4     y = 80.22 um
pclk       5.000 ns    west         M4     y = 2.26 um
scan_clk   10.000 ns   west         M4     y = 43.92 um
=========  ==========  ===========  =====  ===============================================

clk_nb and clk_uwb each enter their OCC, which stands directly under the
pin, and the block's own tree starts at the OCC output. pclk and scan_clk
meet at the pclk test multiplexer. The four clocks are asynchronous to one
another, and every crossing is bounded in ``crossings.sdc``.

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session that
holds only its own corner's Liberty, because with both corners loaded the
fast model is given the slow clock-to-output, which hides hold misses at the
chip. The session reads the final database, ``nbrx.spef`` and
``constraints/func.sdc`` with the clock tree built and every clock
propagated.

A model holds a setup and a hold arc from each data input to its clock, an
arc from the clock to each output, indexed by the output load, and the
capacitance of each input pin. Inputs whose hold is false in the constraints
(the resets and ``scan_in``) have a setup arc only. ``scan_en`` and
``test_mode`` are held at 0 and have no arc.

The models assume the following about clocks and ports:

* The block's insertion delay from each clock pin to its registers, OCC and
  tree included, is contained in every arc, so the chip times the block from
  the clock's arrival at the pin. Each clock pin states the range of that
  delay as ``min_clock_tree_path`` and ``max_clock_tree_path``, which a chip
  tree balanced against the block's registers must count at the pin.
* No input has a driving cell. ``write_timing_model`` counts a port's driving
  cell into each arc, and the chip times its own driver into the pin again.
  On a clock port the doubled driver delay lengthens clock-to-output, which
  hides hold misses at the chip. On an earlier clock-tree database with
  placement parasitics, the ``BUFx4_ASAP7_75t_R`` of ``ports.sdc`` added 10
  to 23 ps to every clock-to-output arc at SS. The session therefore reads
  ``func.sdc``, then removes that driver from every input, and stops if any
  input still has a slew.
* Each input arc starts from an ideal edge at the pin. With a 20 ps edge at
  every input instead, the setup arcs moved by -3.7 to +5.6 ps and the hold
  arcs by -5.7 to +3.6 ps at SS on that database. A chip path into the block
  can therefore be off by about 6 ps either way, an estimate that the models
  do not carry.
* The arcs contain no clock uncertainty and no OCV derate.
  ``write_timing_model`` sets the derates aside and builds each arc from
  delays and check margins alone. The chip applies its own, as the block's
  constraints do (5% on cells and nets, 10% on the SRAMs).
* The port budgets of ``ports.sdc`` are not part of the model.

The SRAM Liberty is typical only and is read at both corners, so every arc
that passes through an SRAM, in either model, is an estimate.

Supplies
--------

The block has one supply, VDD at 0.63 V at the slow corner, and ground VSS.
Both are pins on M9. The grid has M1 and M2 rails, M5 and M6 straps, M7
straps under the M9 straps, and an M8 and M9 mesh of 1.6 um straps at a
21.6 um pitch, with VSS and VDD 3.2 um apart from centre to centre.

=====  =====  ==========  =====  ===============================================
net    layer  direction   count  centres on the current outline
=====  =====  ==========  =====  ===============================================
VSS    M9     vertical    15     x = 5.08 + 21.6 k um, y from 1.07 to 160.39 um
VDD    M9     vertical    15     x = 8.28 + 21.6 k um, y from 1.07 to 160.39 um
VSS    M8     horizontal  8      y = 5.08 + 21.6 k um
VDD    M8     horizontal  8      y = 8.28 + 21.6 k um
=====  =====  ==========  =====  ===============================================

Only the M9 straps are pins. The chip's grid must meet them from the Pad
layer, the only layer left free over the block. The block's own static drop
is limited to 2% of 0.63 V on each rail and has not been measured yet. It adds
to the chip's drop.

Abstract
--------

``nbrx.lef`` is written by ``write_abstract_lef -bloat_occupied_layers``.
Every layer that carries a shape anywhere in the block is obstructed over the
whole outline. These are M1 to M9 and the LVT, RVT and SLVT implant layers.
Signals route on M1 to M7 inside the block and the grid fills M8 and M9, so no
chip wire can cross the block on any layer below Pad. The signal pins are
on M5 at the north and south edges and on M4 at the east and west edges, and
the M9 pin shapes of VDD and VSS lie inside the M9 obstruction.

Building the views
------------------

``make views`` runs three OpenROAD sessions of ``flow/views.tcl``. The first
writes the abstract, both netlists and the SPEF, and the slow and fast
sessions then each write their model, so ``make -j2 views`` runs those two
side by side. It then checks the views and runs the check on damaged copies.

=================  =================================  ==============================================
variable           default                            use
=================  =================================  ==============================================
VIEWS_ODB          the final database                 another database, for example the clock-tree
                                                      stage during development
VIEWS_DIR          build/flow/views                   where the views are written
VIEWS_PARASITICS   extract                            ``placement`` writes a SPEF estimated from
                                                      placement, for an unrouted database only
VIEWS_THREADS      1                                  threads of each session
=================  =================================  ==============================================

With ``extract``, a database without routed signal nets stops the first
session with an error. Any failed session deletes the views it was writing.

``make views-check`` (``flow/views_check.tcl``) fails on the following and
prints ``PASS views`` only when none occurs.

=============  ==========================================================================
view           rule
=============  ==========================================================================
every view     present and not empty
nbrx.v         holds module ``nbrx`` to its ``endmodule``, with its port declarations
nbrx_pg.v      holds module ``nbrx`` and connects cells to VDD and to VSS
nbrx.lef       holds MACRO ``nbrx``, a pin for every port bit of nbrx.v, and VDD (POWER)
               and VSS (GROUND) pins on M9
nbrx.spef      of design ``nbrx``, at least one net, and every ``*D_NET`` closed by ``*END``
nbrx_*.lib     library ``nbrx_slow`` or ``nbrx_fast`` with cell ``nbrx``, nominal voltage
               0.63 V or 0.77 V, a pin for every port bit, at least one clock-to-output arc
both models    every clock-to-output arc of the fast model shorter than the slow one's
=============  ==========================================================================

Clock tree paths are not compared between the corners, because a clock net
that is mostly wire (scan_clk, below) is barely faster at FF. The check also
prints each clock's tree path range as the models state it.

``make views-bad`` (``flow/views_bad.tcl``) first requires the undamaged views
to pass, then plants one fault at a time in a copy under
``build/views_dev/bad`` and passes only when the check rejects each copy with
its own message.

=============  ================================================================  ================================
fault          change                                                            expected message
=============  ================================================================  ================================
missing_view   nbrx_pg.v removed                                                 ``nbrx_pg.v is missing``
empty_view     nbrx.spef emptied                                                 ``nbrx.spef is empty``
cut_spef       nbrx.spef cut inside its tenth net                                ``net sections and``
missing_pin    pin ``dfe_i[3]`` removed from nbrx.lef                            ``nbrx.lef has no pin dfe_i[3]``
supply_layer   VDD pin moved from M9 to M8                                       ``pin VDD is not a POWER pin on M9``
slow_in_fast   nbrx_fast.lib replaced by the slow model under the fast name      ``not below the slow corner's``
=============  ================================================================  ================================

Figures so far
--------------

The views of run 04 were written from its final database with extracted
parasitics (``make views VIEWS_ODB=`` a copy of that database) in about six
minutes, and their check passed. The models state these clock tree paths,
without the driving cell at the port:

=========  ======  ==========  ==========
clock      corner  min ps      max ps
=========  ======  ==========  ==========
clk_nb     slow    23.4        300.8
clk_uwb    slow    22.8        206.4
pclk       slow    4.5         379.3
scan_clk   slow    131.9       182.8
clk_nb     fast    15.2        227.0
clk_uwb    fast    14.8        145.3
pclk       fast    5.0         281.0
scan_clk   fast    135.0       187.1
=========  ======  ==========  ==========

The minimum of clk_nb and clk_uwb is the OCC's own control register
(``pll_open``) beside the pin, and that of pclk is the first synchronizer
stage in the pclk test multiplexer. In that database scan_clk drives the
scan gates and ``scan_open`` registers of both OCCs and of the test
multiplexer through one unbuffered net across the block, which is why its
pin capacitance in the models is about 84 fF.

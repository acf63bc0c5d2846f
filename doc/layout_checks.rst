Layout checks
=============

Four targets of the Lukuga-NBRX specification are measured on the final
layout of ``nbrx`` by scripts of the project, because the sign-off command
does not measure them: the insertion delay and the skew of the clk_nb and
clk_uwb trees, the share of SLVT cells, and the outline with its utilization.
Both scripts read ``build/flow/results/asap7/nbrx/base/6_final.odb`` unless
``CHECK_ODB`` names another database. They print one ``FAIL`` line for each
violation and exit with status 1, and they print a line starting with
``PASS`` only when every rule holds. A missing database, block, row, OCC
output or report row is a failure too.

==================  ============================  ================================  ============
make target         script                        reads                             run time
==================  ============================  ================================  ============
check-clock-tree    scripts/check_clock_tree.tcl  database, Liberty, constraints    about 4 min
check-cells         scripts/check_cells.tcl       database                          about 5 s
check-layout-bad    both tests below              database                          about 12 min
==================  ============================  ================================  ============

``FINAL_ODB`` moves every target to another database, for example
``make check-cells FINAL_ODB=build/dev/stages/5_place.odb``. The targets do
not build the database, and the make recipe fails unless the script exits
with status 0 and prints its ``PASS`` line. Logs and reports go to
``build/layout_checks``. Every OpenROAD session runs with two threads. The
run times are those of the placed development databases with placement
parasitics. Extraction of the routed database adds to them.

Clock trees
-----------

Each fast clock enters at its port, passes its OCC (``u_occ_nb`` or
``u_occ_uwb``) and reaches its registers and SRAM clock pins through the tree
that starts at the OCC output (the Y pin of ``u_out_or``). The check holds
every tree to the budget of the specification (Lukuga-NBRX specification,
Clock trees) at the slow corner.

=========  =========  ==================  ==============
clock      OCC        insertion delay     skew
=========  =========  ==================  ==============
clk_nb     u_occ_nb   at most 350 ps      at most 80 ps
clk_uwb    u_occ_uwb  at most 350 ps      at most 80 ps
=========  =========  ==================  ==============

The check loads the SS and FF Liberty through ``flow/common.tcl``, reads the
database, sets ``::clock_tree_built`` and then reads the constraints of the
functional mode and of the capture mode in turn, each followed by
``set_propagated_clock`` on every clock. The shift mode is not measured,
because the fast clocks do not pass their OCCs while the chains shift. ``CHECK_MODES`` can name one
of the two modes alone, which the tests below use.

A sink of a clock is every register clock pin that OpenSTA finds for that
clock with ``all_registers -clock_pins``, which takes in the flops behind a
clock gate and the SRAM clock pins and leaves out the clock gates
themselves. The insertion delay of a sink is the late arrival at the slow
corner of the clock edge that triggers it, counted from that edge at the port.
It therefore contains the port's driving cell, the OCC and the 1.05 derate
of the constraints. The skew of a tree is its latest minus its earliest
insertion delay over all its sinks, macros included, so the same late
arrivals enter both figures. Arrivals come from OpenSTA's own path search
(``sta::find_timing`` and the path iterator of each sink).

A sink counts for a tree only when its arrival path passes the OCC output.
The OCC's own control registers (the sequencer and its synchronizers) are
clocked from the port ahead of the OCC by design. They are listed on a line of
their own and held to the insertion limit, but they are not part of the
skew. Any other sink reached without passing the OCC is a failure.

The constraints set no transition limit on clock paths, so the check measures
no clock slew.

Parasitics
~~~~~~~~~~

The final database is routed, so by default the check extracts it with
OpenRCX (``extract_parasitics`` with the platform's ``rcx_patterns.rules``),
writes the result to ``build/layout_checks/6_final.spef`` and reads it back.
Two settings replace the extraction.

================  ==============================================================
setting           parasitics
================  ==============================================================
(none)            OpenRCX extraction of the routed wires. A database without a
                  routed signal wire is a failure.
SPEF=file         read from the file
PARASITICS=       estimated from the placement with the platform's wire RC. This
placement         is meant for the placed development databases only.
================  ==============================================================

Every report line names the source. With extracted or read parasitics, a
clock net whose driver has no parasitics is a failure, so a SPEF of another
netlist cannot pass as ideal wires.

Failures
~~~~~~~~

The check fails

- when the latest insertion delay of a tree, or of an OCC control register,
  is above 350 ps,
- when the skew of a tree is above 80 ps,
- when a clock reaches no sink through its OCC,
- when a sink of a clock has no propagated arrival at the slow corner, or a
  register clock pin receives no clock at all,
- when a sink is reached without passing its OCC, or an SRAM is a sink of
  neither tree,
- when an arrival tag at a sink cannot be read or comes from an ideal clock,
- when the report lacks the row of a clock and mode.

Report
~~~~~~

The table goes to the log and to ``build/layout_checks/clock_tree.rpt``,
followed by the earliest and latest sink of each tree and the OCC control
registers. The insertion delay of every sink is written to
``build/layout_checks/clock_tree_MODE_CLOCK.sinks``.

.. code-block:: text

   clock    mode     parasitics   sinks macros   min ps  mean ps   max ps  skew ps
   clk_nb   func     placement    16031      7    331.7    481.0    607.4    275.6
   clk_uwb  func     placement     3846      2    367.8    455.1    467.1     99.3

Cells and outline
-----------------

``scripts/check_cells.tcl`` reads the database alone and applies these rules.

============  ===================================================================
rule          limit
============  ===================================================================
outline       the die is a rectangle, wider than high (long side south), and its
              width differs from twice its height by at most one row height
              (0.27 um)
SLVT share    cells whose master name ends in ``_SL``, over all standard cells,
              at most 35%
utilization   standard cells, taps and macros over the core area, 53% within 3
              points
input pins    every input port other than the four clocks that has a load
              drives exactly one cell, a buffer (its port buffer)
============  ===================================================================

Standard cells are every instance that is neither a macro nor a physical
cell. Tie cells, clock tree buffers and the buffers of repair count. Taps
(class CORE WELLTAP and endcaps), fillers and decaps (class CORE SPACER) and
antenna cells carry no logic, and they are left out of both counts of the
SLVT share, so fillers of the SLVT flavour do not raise it. For utilization,
taps count as cell area and fillers and decaps do not, as at the floorplan
stage (Lukuga-NBRX specification, Floorplan). Areas are those of the LEF
masters, and the core area is the core rectangle of the database.

The specification gives 53% without a tolerance. The project checks the final
database against 53% within 3 points, which leaves room for the clock trees
and the hold and repair buffers that are added after the floorplan is sized.
The check prints the figure in every case.

Tests of the checks
-------------------

``scripts/check_clock_tree_bad/run.sh`` and ``scripts/check_cells_bad/run.sh``
each plant one fault at a time in a copy of the database (``damage.tcl``),
write the copy to ``build/layout_checks/clock_tree_bad`` or
``build/layout_checks/cells_bad`` (or ``BAD_DIR``) and run the check on it.
They exit with status 0 only when every fault is rejected with its own
message and that message is absent from the check of the undamaged database.
The clock tree faults name the damaged pin, so they stay distinct where the
undamaged tree already fails. Each clock tree fault is checked in one mode, the
undamaged database in both. The copies inherit ``PARASITICS`` and ``SPEF``.

===========  ===========================================================  =========  ==============================
fault        change                                                       mode       expected message
===========  ===========================================================  =========  ==============================
late_sink    the first clk_nb scan flop moved behind 16 BUFx2 SLVT        func       ``insertion ... at`` the flop
             buffers at the die corner farthest from it
early_sink   the clk_uwb scan flop nearest the OCC taken straight from    capture    ``skew ... from`` the flop
             the OCC output
no_sink      the OCC output of clk_uwb disconnected                       func       ``reaches no sink through``
bypass       the last clk_nb scan flop clocked from the clk_nb port net   capture    ``reached without passing``
===========  ===========================================================  =========  ==============================

===========  ===========================================================  ==============================
fault        change                                                       expected message
===========  ===========================================================  ==============================
slvt_swap    RVT and LVT cells swapped to their SLVT twins until 40% of   ``are SLVT, above 35%``
             the standard cells are SLVT
tall_die     die raised by four rows                                      ``is not twice the height``
turned_die   die turned to stand taller than wide                         ``must lie south``
sparse       standard cells removed until a tenth of the core area is     ``outside 53 +- 3%``, below
             freed
crowded      core cut by its top fifth                                    ``outside 53 +- 3%``, above
pin_load     the last load of presetn's port buffer moved onto the        ``presetn loads 2 cells``
             presetn pin
===========  ===========================================================  ==============================

Runs so far
-----------

On the final database of run 04, with parasitics extracted by OpenRCX, both
checks pass:

=========  ========  =======  ======  ========  =========  ========  ========
database   clock     sinks    macros  min ps    mean ps    max ps    skew ps
=========  ========  =======  ======  ========  =========  ========  ========
run 04     clk_nb    16,131   7       280.3     294.8      328.0     47.6
run 04     clk_uwb   3,846    2       190.5     220.8      229.0     38.5
=========  ========  =======  ======  ========  =========  ========  ========

SLVT 19.0%, die 322.92 x 161.46 um, utilization 55.2%. The extraction and
the check took about 5 minutes. The damaged-input tests were not rerun on
that database.

The runs below came before it and used the development databases with
placement parasitics, so their figures are estimates. ``trial_cts.odb`` holds the trial tree of run
02, which was built without the OCC under its pin, and ``5_place.odb`` holds
no tree.

=============  ========  =======  ======  ========  =========  ========  ========
database       clock     sinks    macros  min ps    mean ps    max ps    skew ps
=============  ========  =======  ======  ========  =========  ========  ========
trial_cts.odb  clk_nb    16,031   7       331.7     481.0      607.4     275.6
trial_cts.odb  clk_uwb   3,846    2       367.8     455.1      467.1     99.3
5_place.odb    clk_nb    16,131   7       20,336    26,772     36,687    16,351
5_place.odb    clk_uwb   3,846    2       3,908     9,344      10,308    6,401
=============  ========  =======  ======  ========  =========  ========  ========

The functional and capture modes give the same figures on both databases,
and both fail the clock tree check. The nine OCC control registers of each
clock reach at most 116 ps. ``5_place.odb`` has no tree, so its figures only
show that the check runs on a placed database. Each run took about 4 minutes.

=====================  =======  ===================  ===========  ======
database               SLVT     die (um)             utilization  result
=====================  =======  ===================  ===========  ======
trial_cts.odb          18.1%    314.28 x 157.14      54.5%        PASS
5_place.odb            19.5%    322.92 x 161.46      52.6%        PASS
=====================  =======  ===================  ===========  ======

Both tests of the checks reject every planted fault on ``trial_cts.odb``.
``make check-layout-bad`` took 12 minutes there, of which the cells test took
16 seconds.

The other parasitics sources were run on ``trial_cts.odb`` in the functional
mode. A SPEF written from it by ``estimate_parasitics -spef_file`` gives the
same figures as the placement estimate. A SPEF written from ``5_place.odb``
is rejected, because 2,441 clock net drivers of the trial tree have no
parasitics in it. The OpenRCX sequence of the check (extraction, SPEF out and
back, the annotation report) was run only on the routed gcd example of the
platform, not on ``nbrx``.

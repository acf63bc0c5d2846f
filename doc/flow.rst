Implementation flow
===================

``nbrx`` is synthesized by ORFS at the slow corner and then implemented by the
project's own OpenROAD stages. Each stage reads the database of the one before
and writes its own into ``build/flow/stages``. The stages share
``flow/common.tcl``, which loads both corners (SS and FF, LVT, RVT and SLVT)
and the four SRAM macros. ``load_stage`` reads a database together with
``constraints/flow.sdc``.

Stages
------

==========  ======================  ====================================  ===================================================
target      script                  database                              work
==========  ======================  ====================================  ===================================================
synth       ORFS                    results/asap7/nbrx/base/1_synth.odb   hierarchical synthesis, slow corner
floorplan   flow/floorplan.tcl      stages/2_floorplan.odb                outline, macros, pins, rows, taps, halos
pdn         flow/pdn.tcl            stages/3_pdn.odb                      M1 to M9 grid, SRAM straps
scan        flow/scan_swap.tcl      stages/4_scan.odb                     flops become SDFH/SDFL, except in OCCs and test mux
place       flow/place.tcl          stages/5_place.odb                    placement, chain stitching, repair
cts         flow/cts.tcl            stages/6_cts.odb                      clock trees, SRAM clock buffers, chains along the tree, repair
grt         flow/grt.tcl            stages/7_grt.odb                      global routing, repair, antenna check
route       flow/route.tcl          stages/8_route.odb                    detailed routing
eco         flow/extract.tcl        stages/8_route.spef                   parasitics of the routed database
            flow/eco.tcl            stages/8_eco.odb                      repair on extracted parasitics, routing of what changed
final       flow/final.tcl          results/asap7/nbrx/base/6_final.odb   fillers and decaps, DEF and netlists
gds         ORFS do-gds             results/asap7/nbrx/base/6_final.gds   GDS merged with the kit's cell layouts
trial-cts   flow/trial_cts.tcl      stages/trial_cts.odb                  trial clock tree, insertion delay and skew
==========  ======================  ====================================  ===================================================

Paths in the table are relative to ``build/flow``. Every stage writes its log
next to its database. ``FLOW_DIR`` moves the whole tree, for example to run the
stages on a stand-in netlist.

Synthesis
---------

ORFS synthesizes at the slow corner with its own script. ``flow/synth_gates.tcl``
is given as that script: it defines a ``dfflibmap`` procedure and then sources
the platform's script, so that Yosys infers the clock gates on single-bit
flops with the enables that opt_dff found, just before the flops get their
cells. The RTL has no clock gate of its own outside the OCCs and the pclk test
multiplexer.

===========================================  ==============================================================
step                                         reason
===========================================  ==============================================================
dffunmap -ce-only on the free flops          the OCCs, the pclk test multiplexer, every synchronizer, the
                                             NB timebase's Gray copy, the OCC masks, and two groups that
                                             load in every cycle of the workload (u_framer.buf_data,
                                             u_te.epoch_data, run 11)
dfflegalize to $_SDFFCE_ from $_SDFFE_       a reset that wins over the enable would act behind the gate
                                             only in cycles where the enable is high, so the reset is ORed
                                             into the enable first
clockgate, ICGx1_ASAP7_75t_SL, SE tied low,  one gate for each enable of 16 flops or more in a module; the
at least 16 flops                            scan stage connects SE to the scan enable net
rename -enumerate, clock_gate_N              readable names, numbered within each module
===========================================  ==============================================================

With ``GATING_PROBE`` naming a file, the same procedure first writes a copy
in which every enable group, whatever its size, is clocked through a counting
cell. ``make gating-activity`` simulates that copy on the workload and tables
how often each group loads (runs/run11_gating.rst). The synthesis of run 12
has 222 gates over 8,249 flops and 99,590 cells (116,920 in release 1.0,
whose enables were multiplexers in the data path).

Clock trees
-----------

The clock tree stage first moves the cells of each OCC under its clock pin
and marks them FIRM, so that neither the tree builder nor later legalization
moves the start of the trunk. The OCC's own control registers run on the
free PLL clock. They are moved off the port net onto a BUFx4 SLVT buffer, so
that the pin drives only the PLL-side clock gate and that buffer. The PLL-side
gate is sized up to ICGx5 and the output OR to OR2x6, because together they
drive the trunk to the tree's root near the middle of the die.

Synthesis infers one clock gate for each enable of 16 flops or more in a
module (222 gates over 8,249 of the 20,164 flops, see Synthesis). The stage
replaces each by clones, one for every
cluster of up to 20 of its flops within 40 um, placed at the cluster and
sized ICGx8DC_ASAP7_75t_SL, whose delay at a leaf load matches the BUFx24
leaf buffers. Placement may have buffered the gated nets, and those buffers
are removed. The clones' ENA and SE stay on the original gate's nets. On
clk_nb and clk_uwb their CLK pins stay unconnected while the trees are built,
because TritonCTS takes a clock pin on a root net as a flop and would clock
the gated flops one stage after the free ones. The three pclk clones are
ordinary sinks of pclk's small tree, since pclk has no skew target.

Three nets that placement leaves in poor shape are rebuilt next. Repair in
the placement stage strings the scan enable pins of every scan flop and clock
gate clone on one chain of several hundred buffers (4.4 ns at the slow
corner), so the chain is removed and replaced by a tree of BUFx12f buffers,
one per 20 um tile, driven by one BUFx16f per 4 x 4 tiles. scan_clk runs from
the west pin to both OCC scan gates and the pclk test multiplexer, up to
320 um apart. The tree builder crashes while placing dummy loads on it and
cannot take it in a second call, so four SLVT buffers split it (at the pin,
in the middle and at each OCC), and a fifth stands at the pclk test
multiplexer, whose scan-side clock pins saw 85 ps of slew at the typical
corner when driven from the middle (run 05). Two clock trunks ahead of the
trees, the scan_clk wire from the pin's buffer to the middle of the die and
the pclk test multiplexer's wire from its pclk gate to its output gate, are
about 270 um long and are left alone by every repair step. They read 440 and
330 ps of slew against 320 ps in run 07, so each gets a BUFx16f every 90 um
(none over 320 ps in run 08).

Every read data, reset and test input gets a BUFx4 at its pin, and every
load of the pin moves behind it: logic, scan_en_root, and any buffer that
synthesis or placement left on the pin. The integrator's driver then sees one
known load. The input pin nets are marked do-not-touch before hold repair, so
that hold buffers go behind the port buffer. In release 1.0 hold repair put
an HB4xp67 between 174 pins and their port buffers.

The roots are the output nets of u_occ_nb, u_occ_uwb and u_pclk_mux, found
back from every free register and SRAM clock pin. The SRAM clock pins are
taken off their nets while the trees are built. TritonCTS then builds H-trees
of SLVT buffers (BUFx24 at the root, BUFx12f to BUFx24 below) over clusters
of at most 20 sinks within 40 um, with wire parasitics estimated on M5.

With the gated flops off the trees, clk_uwb's tree is three levels deep and
its level-3 buffers each drove 12 to 15 leaf buffers over 50 um. Their
subtrees ended 50 ps apart (run 12's trials). Every branch buffer that drives
more than eight leaf buffers therefore gets siblings of its own kind on the
same input net, each taking up to eight of its leaf buffers by location.

TritonCTS places a branch buffer that falls on a macro at the macro's edge.
Under the west correlator SRAMs that left clk_nb's level-6 buffers up to
100 um below the leaf buffers beside the SRAMs' pins (run 06). So every
branch buffer with three loads or more is moved to the median of its loads,
deepest level first, with any dummy load of its net, and legalized. The
levels that join two branches keep the places that TritonCTS gave them.

Registers can still spread wide on one tree net where placement pulls a few
registers of one clock toward the logic of another, and the far ones then
see more than the 60 ps of clock pin slew that sign-off allows at the
typical corner. The register and clock gate sinks of each tree net are
therefore split into groups within 60 um (width plus height). The group
nearest the buffer stays on it, and every other group gets a buffer of the
same master on the same input net, placed at the group's centre, so that
its sinks keep their depth.

Each SRAM then gets a BUFx12f of its own beside its clock pin, so that its
pin load stays off the leaf nets. The buffer is fed from the net one level
above the leaf buffer nearest to the pin, which leads the flops by about one
buffer stage and saves part of the macros' 50 ps hold time on their inputs.
Once the tree is timed (slow corner, placement parasitics, functional case
analysis), an SRAM whose clock would arrive more than 60 ps before the latest
register of its clock takes a slower buffer: BUFx12f in LVT, then in RVT,
then BUFx8 and BUFx6f in RVT, up to 50 ps of slew at its clock pin at the
slow corner. On run 14's tree stage these put the pin about 5, 14 and 26 ps
later (BUFx12f LVT and RVT, BUFx6f RVT). An SRAM that none of them brings
into the band goes back to the leaf buffer's own feed, which costs the whole
lead and a delay cell on most of its inputs. The 20 ps kept from the 80 ps
skew band cover the gap between this estimate and extracted wires.

The clock gate clones are hung last. The clones of one clock are grouped, up
to eight within 40 um, and each group gets a buffer of the same kind as the
driver of the nearest leaf buffer's feed, fed from the net above that driver.
A clone then stands at the depth of a leaf buffer, and the gated flops are
clocked with the free ones. Hung straight on the leaf buffers' feeds, 38 Viterbi
clones loaded one net with 176 fF, and a leaf buffer behind it took 372 ps
(run 12's first trial). A group more than 90 um from the driver of that net
is fed one level higher, from the net above the driver, through a BUFx16f
halfway. The repeater then takes the driver's level, and the group keeps
the free flops' depth. In run 14 the clones of u_apb/u_uwb/clock_gate_4 stood
near the register file, 180 um west of clk_uwb's level 2 buffers, and a
repeater on the level 2 net put their flops one stage late, 28 ps after the
latest free flop.

The placement stage stitches the chains by location alone, so most links
joined flops on two different leaf nets, and the skew between leaves made
every such link a hold path that needed a buffer (7,972 hold buffers in run
04). ``flow/scan_order.tcl`` therefore stitches the chains again on the built
tree. Before it runs, the parasitics are estimated and the flow constraints
read, so that it can read each leaf's clock arrival at the fast corner. It
finds each scan flop's domain and leaf net through the tree and any clock
gate, walks the leaves of a domain in 40 um columns, the leaves of a column
from the latest clock to the earliest, and each leaf's flops by nearest
neighbour. A link from one leaf to the next then launches on a clock at least
as late as the one it captures on. Walked by location, the many small gated
leaves needed 836 hold buffers on scan links (run 12's trials, 406 in release
1.0). The same sixteen chains result, with their domains, balanced lengths,
the OCC masks at the end of chain 15 and no chain ending on a synchronizer's
first stage. Each chain's last flop drives its scan_out pin through a BUFx4
at the pin, so that every port has a buffer (run 05 left scan_out[0] and
scan_out[1] driven by flops alone). Buffers that fed only old links are
removed.

After the trees, the parasitics are estimated from the placement,
``::clock_tree_built`` is set and ``constraints/flow.sdc`` is read again, so
that the port budgets refer to the built trees. The order matters, because
the reference register of each port budget is chosen when the file is read.
Read before the parasitics, the choice ignored every wire. In run 08 the flow
then referred the scan ports to a register whose clock arrives 13 ps after
the one that sign-off chooses at FF, and the flow's stages saw 13 ps more
hold margin at the scan inputs than sign-off did. The global routing and ECO
stages likewise read the constraints after their parasitics.
``constraints/flow_static.sdc`` follows. It is read only by the flow and
removes the clock-gating hold checks of test_mode against scan_clk, which the
sign-off modes never see because they hold test_mode by case analysis.
Design (10% slew and capacitance margin) and setup (margin 0) are then
repaired at both corners. Every SRAM input whose hold slack is under 15 ps
then gets one HB4xp67_ASAP7_75t_R, the slowest delay cell of the kit, before
hold is repaired with a margin of 15 ps. Left to the repair, such pins got
strings of small buffers (1,938 hold buffers on SRAM inputs in release 1.0).

Routing
-------

Signals route on M2 to M7 and the clock trees on M4 to M7, with a global
routing adjustment of 0.25 on every layer. The global routing stage repairs
design (30% slew margin), setup (margin 10 ps) and hold (margin 10 ps) on
parasitics estimated from the global routes, reroutes what moved and runs
antenna repair. The slew margin is wide because the estimate reads long nets
low. In run 14 the 81 um net from an INVx1 to frame_data[37]'s port buffer
read 251 ps at global routing and 332 ps once extracted, against the 320 ps
limit.

At the slow corner the stage raises the M2 and M3 resistance by 30% over the
platform's values. Detailed routing threads the sinks of wide nets (a
placement buffer with 90 loads in run 04) one after another on M2 and M3, so
the resistance to their far sinks is higher than the global routes show,
although the global routes are 27% longer in total and the estimate is
pessimistic on most paths. On run 04's database the estimate read -1.0 ps
where extraction read -28.3 ps, and -29.0 ps with the raised resistance. The
10 ps setup margin covers the near-critical endpoints that extraction still
read up to 12 ps worse than the estimate. The fast corner keeps the
platform's values, so that the hold estimate is unchanged. The kit has no antenna diode cell, so that
step only reports.

The sign-off deck's V1.S.2 asks 23 nm corner to corner between V1 cuts with
M2 end-caps, and the technology LEF gives the router only its 18 nm cut
spacing. In run 14 the router reached the clock pins of eight ICGx8DC clones
through vias 18 to 21 nm diagonal from the pins' own V1 cuts. Before
detailed routing every V1 cut of a clock gate's pins therefore gets a V1
obstruction 6 nm wider on every side. The router keeps 18 nm from it, so a
diagonal neighbour stands at least 26 nm from the cut and an aligned one at
least 24 nm. The pins keep their M2 shapes, through which the router reaches
them. The obstructions stay through the ECO stage and the final stage removes
them. Detailed routing runs up to 64 iterations and writes its violations to
``reports/stages/8_route_drc.rpt``.

The ECO stage repairs the routed database on its extracted parasitics.
``flow/extract.tcl`` first extracts them in a session of its own with
OpenRCX, the kit's rules file and the platform's cut resistances, as
sign-off does, and ``flow/eco.tcl`` reads the result at both corners. With
the resizer's parasitics source set to detailed routing it keeps the
extracted values (with no source it falls back to wire-load models). Setup
is repaired with a 3 ps margin, because what is left between the stage and
sign-off is only the difference between the flow's constraints and those of
each mode. Threshold swaps come first: a swapped cell keeps its outline and
pin shapes, so the extracted parasitics stay exact and no wire changes. On
run 05's routed database 30 swaps from RVT to SLVT moved the estimate from
-28.05 ps to +2.94 ps with no net to route again. Sizing follows where swaps
are not enough. Pin swaps are left out, because after one the resizer keeps
the old pins' parasitics: it foresaw +4.6 ps from five swaps, and extraction
after routing read -24.5 ps. Buffering and ``repair_design`` build their
trees along global routes, which the routed nets no longer have (RSZ-0074),
so slew and capacitance stay with the earlier stages and their 10% margins.
Hold is repaired only where it fails, with no margin, so that a met check
does not bring a buffer and a detailed route. Cells that changed only their
threshold keep their places and wires. Only new and resized cells move in
legalization. Every net whose pins changed, or one of whose cells moved or
changed outline, loses its wires and is routed
again globally, followed by antenna repair. The timing data is then
dropped and the detailed router runs on eight threads. In run 05, with the
extractor's segments, both corners' parasitics and the timing graph still
loaded, it reached 49 GB on eight threads and 46.5 GB on four and was
stopped, and in a session of its own it reported millions of violations,
most likely because it read the stored guides of the whole design. The
version of commit 7f50e39 routed the nets of five pin swaps and one hold
buffer on run 05's database in 48 minutes, at 41.8 GB. With nothing to route
again the detailed router does not run. When the
router stops because a pin has no access point (DRT-1231), which can happen
on a pin whose net the repair did not touch, the stage reads the pin's name
from the router's log, removes the wires of that pin's net and starts the
router again, at most three times before the stage fails. The stage reports slack before
repair on the extracted parasitics, and the sign-off run reports it after.

The final stage removes the V1 obstructions, fills every
gap with DECAP and FILLER cells of the three flavours, and writes the
database, the DEF and the netlists with and without supplies. The GDS is
merged by ORFS's ``do-gds`` from the DEF. The SRAM macros have no layout in
the kit, so ``GDS_ALLOW_EMPTY`` lets them stay empty in the merge.

Sign-off
--------

``make signoff`` builds the GDS if needed and runs ``signoff run
signoff/nbrx.toml`` into ``build/signoff/nbrx``. Beside it, one after
another, run the project checks that the command does not make: the
four-state reset check, the OCC simulation on the RTL and on the netlist, the
scan shift simulation, the clock tree check and the cell, outline and
utilization check. Their output is collected in
``build/signoff/own_checks.log`` and printed when the command ends. Each runs
even after one before it fails, and the target fails if any check did.

Stage check
-----------

``flow/check_stage.tcl`` reads the placed database with one mode's
constraints a session (``CHECK_MODE`` flow, func, shift or capture) and fails
on a constraint query that matches nothing, on an endpoint that no clock or
``set_max_delay`` constrains, on a register without a clock, on a
combinational loop, on a supply net that does not reach its pins, and on an
illegal placement. Registers behind the OCCs and the test multiplexer see two
clocks by design, so that is not a fault. ``make check-stage`` runs the four
modes and then ``scripts/check_stage_bad/run.sh``, which adds a query of a
missing port and a case analysis that stops clk_nb to a copy of the
functional constraints and passes only when the check rejects both.


Floorplan check
---------------

``scripts/check_floorplan.tcl`` compares a database with the floorplan and scan
targets below. It reads ``build/flow/stages/5_place.odb`` unless ``CHECK_ODB``
names another database, prints one ``FAIL`` line per violation and exits with
status 1. A line starting with ``PASS`` is printed only when every rule holds.
A missing database, block, net, pin or macro is a violation too.

.. code-block:: sh

   make check-floorplan
   CHECK_ODB=build/flow/stages/2_floorplan.odb openroad -no_init -exit scripts/check_floorplan.tcl

The check tells the floorplan stage from the placed stage by whether any
standard cell other than a tap is placed. Before the power grid is built and
before the scan swap, the grid and the chains are reported as not checked.

============  ===================================================================================
group         rule
============  ===================================================================================
outline       die width is twice the height within 0.54 um (two rows), width greater than height
utilization   (standard cells and taps + macros) / core area, fill and decap excluded.
              53 +- 2 % at the floorplan stage, 45 to 62 % once placed. The outline is frozen,
              and the clock gates of release 1.1 took the placed figure from 53 % to 49.8 %
macros        six fakeram7_64x256, one fakeram7_64x28, one fakeram7_256x32, one fakeram_256x64.
              Every macro placed (PLACED, FIRM or LOCKED), R0 with its pins to the west, inside
              the core, overlapping no other macro
correlator    the fakeram7_64x256 stand in three columns of two, with at least 19 um between a
              column's west edge and the core edge or the column before it
north edge    the top edges of the fakeram7_64x28, fakeram7_256x32 and fakeram_256x64 are within
              1 um of the core top
keep-out      no standard cell overlaps a macro grown by its 2 um halo
south pins    exactly the 380 bus pins, x strictly increasing in the order dfe_i, dfe_q,
              dfe_strobe, frame_data, frame_valid, frame_ready, uwb_time, epoch_data,
              epoch_valid, epoch_ready, hop_chan, hop_strobe, each bus from bit 0
west pins     the APB pins below the scan pins, all below the lowest correlator macro
north, east   clk_nb and rst_nb_n on the north edge, clk_uwb and rst_uwb_n on the east edge
routing       signal routing up to M7 (see below)
power grid    top grid layer M9, every shape of the VDD and VSS pins on M9
scan enable   SE of every SDFH/SDFL flop comes from the scan_en port, through buffers only
scan input    SI of every scan flop is driven. Once stitched, SI never comes from the flop's own QN
chains        see below
============  ===================================================================================

The 19 um channel is measured between macro edges and includes the halos.
With a column pitch of 55.33 um and 33.25 um wide macros, the floorplan leaves
22.1 um between neighbouring columns and 22.0 um west of the first.

The signal layer limit is taken from the first source that exists:

#. the routing layer range stored in the database (``set_routing_layers`` in
   the placement stage stores it),
#. the wires of the signal nets, which must not use a layer above M7. They
   are inspected whenever the database holds any.
#. the line ``set_routing_layers -signal M2-M7`` in ``flow/place.tcl``.

The check prints which source was used.

Scan chains
~~~~~~~~~~~

The chains are stitched when the SI pin of some scan flop is on a
``scan_in[i]`` net. Each chain is then traced from ``scan_in[i]`` through SI
and QN, seen through any buffer that repair has inserted, to ``scan_out[i]``.
A flop's domain is the first OCC or test multiplexer found when walking back
from its CLK pin through buffers and clock gates.

=======  =========  ======================
chains   clock      domain root
=======  =========  ======================
0-11     clk_nb     u_occ_nb
12-13    clk_uwb    u_occ_uwb
14-15    pclk       u_pclk_mux
=======  =========  ======================

Every chain holds at least one flop and no branch or loop, every flop of a
chain belongs to the chain's domain, and ``scan_out[i]`` is driven by the
chain's last flop. No chain may end on a flop whose name contains ``meta``,
because a synchronizer's first stage is sampled asynchronously. Every scan
flop must be in exactly one chain. The chain lengths are printed per domain,
and the longest chain of a domain may hold at most twice the flops of the
shortest.

Test of the check
~~~~~~~~~~~~~~~~~

``scripts/check_floorplan_bad/run.sh`` plants one fault at a time in a copy of
the placed database (``damage.tcl``), writes the copy to
``build/check_floorplan_bad`` (or ``BAD_DIR``) and runs the check on it. It
exits with status 0 only when every fault is rejected with its own message
and that message is absent from the check of the undamaged database.

.. code-block:: sh

   scripts/check_floorplan_bad/run.sh
   FLOW_DIR=build/stubflow BAD_DIR=build/flowchecks/bad scripts/check_floorplan_bad/run.sh

=============  ==================================================  ===========================
fault          change                                              expected message
=============  ==================================================  ===========================
move_macro     one fakeram7_64x256 moved 6 um west                 ``stand in 4 columns``
swap_pins      dfe_i[3] and dfe_i[4] exchanged                     ``south edge order broken``
rotate_macro   fakeram_256x64 mirrored to MY                       ``is oriented MY``
high_wire      an M8 wire added to scan_in[0]                      ``wires above M7``
self_loop      SI of chain 0's first flop tied to its own QN       ``from their own output``
meta_tail      chain 0's last flop renamed to end in ``_meta``     ``ends on the synchronizer``
wrong_clock    chain 0's first flop clocked from the clk_uwb tree  ``clocked otherwise``
=============  ==================================================  ===========================

Picture
-------

OpenROAD's ``save_image`` fails without a display (GUI-0078), so the layout
picture is drawn by KLayout from a DEF. ``flow/write_def.tcl`` writes
``PICTURE_ODB`` (default ``stages/5_place.odb``) to ``PICTURE_DEF`` (default
``stages/picture.def``), and ``flow/picture.py`` draws it with the ASAP7
technology LEF, the R, L and SL cell LEFs and the LEF of every SRAM macro
named in the DEF.

.. code-block:: sh

   klayout -zz -r flow/picture.py -rd def=build/flow/stages/picture.def -rd out=build/flow/reports/stages/5_place.png
   $PYTHON_EXE flow/picture.py def=build/flow/stages/picture.def out=place.png

The picture is 800 x 400 pixels unless ``width`` and ``height`` are given. It
shows the die outline in black, the macros in orange, the standard cells in
blue, the taps in grey and the signal pins in green. The power grid, the
routing and the placement blockages are not drawn. KLayout warns once for each
DEF layer that it skips.

Trial clock tree
----------------

``flow/trial_cts.tcl`` builds a clock tree on the placed database (or
``TRIAL_ODB``) to measure insertion delay and skew before the real clock tree
stage. The tree roots are the output nets of u_occ_nb and u_occ_uwb, found
back from the flop and macro clock pins. The tree uses SLVT buffers
(BUFx12_ASAP7_75t_SL at the root, BUFx4 to BUFx12 below) and M5 for its wire
parasitics. After the tree is built, ``::clock_tree_built`` is set, so that
``constraints/func.sdc`` references the port budgets to the mean arrival of
the built tree, and every clock is propagated.

The result is written to ``stages/trial_cts.odb``. The placed database is not
changed. The table goes to ``reports/stages/trial_cts.rpt``.

=========  ==============================================================
column     meaning
=========  ==============================================================
sinks      register and macro clock pins reached by the clock
macros     of these, SRAM clock pins
min ps     smallest insertion delay from the clock port, OCC included
mean ps    mean insertion delay
max ps     largest insertion delay
skew ps    max - min over all sinks, macros included
=========  ==============================================================

Each sink's delay is the slow-corner arrival of its active edge, midway
between the early and the late arrival. This is the measure that the port
budgets of ``constraints/ports.sdc`` use. The script stops with an error after
writing the report if either clock reaches no sink, which happens when an OCC
does not pass its clock (as in a stand-in netlist with stub OCCs).

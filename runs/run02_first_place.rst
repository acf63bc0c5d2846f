Run 02: first placement and trial clock tree
============================================

The floorplan, power grid, scan swap and placement stages ran on a netlist of
105,472 cells, synthesized from the RTL a few minutes before the correlator
and demodulator reached their committed form (commit 189c3ac differs in those
two units by about 700 cells). The stage scripts are those of commit d8868e3.
Eight threads.

.. image:: img/run02_place.png
   :width: 800

Floorplan
---------

The measured cell area, with every flop counted as its scan twin, was
15,060 um2, and the macros take 10,478 um2, so the die came out at 314.28 by
157.14 um for 53% utilization. The correlator columns, the survivor memory and
the two timing-engine tables stand where the specification puts them, and
the placed design reads 53% (``Design area 25759 um^2 53% utilization``).
Global placement took 15 minutes, most of it in timing-driven rebuffering.

Scan ports at -3.4 ns
---------------------

The first attempt stopped in setup repair at::

    0* | ... | -3359.356 | -106883.2 | -89702.0 | 385 | scan_out[12]

The crossing bounds (one fast period from clk_nb or clk_uwb to scan_clk) also
applied to the scan ports, whose 4.0 ns budgets count against scan_clk, so the
last flop of a chain was given 1.0 - 4.0 ns to reach scan_out. scan_in and
scan_out carry data only on scan_clk, so paths from them to a fast clock are
false, and scan_en and test_mode, which reach the fast domains only through
synchronizers or while the PLL gates are shut, are bounded at their input
delay plus 2 ns. The exceptions are in constraints/crossings.sdc.

Placed timing
-------------

With that fixed, the functional mode at the slow corner (placement
parasitics, ideal clocks, scan flops, OCV and uncertainty in) read:

=========  ==========  ========================================================
clock      WNS (ps)    worst endpoints
=========  ==========  ========================================================
clk_nb     -125        u_apb/u_nb/count[3][28] (32-bit counters), u_demod/freq_sum
clk_uwb    -183        u_te/sub_low[22], u_te/add_low[23] (24-bit subtractions)
=========  ==========  ========================================================

TNS was -4.1 ns over 73 endpoints, and hold at the fast corner -12 ps at the
correlator macros' data inputs, which the clock tree and hold repair must
cover. The worst path runs from a refill channel register through a 33-load
buffer into a 24-bit subtraction that synthesis had built as a ripple chain of
FAx1 cells::

    u_te/_15920_/CON (FAx1_ASAP7_75t_SL)  ... u_te/_15914_/CON (FAx1_ASAP7_75t_SL)
    1126.74   data arrival time
    -183.42   slack (VIOLATED)

The platform maps every adder onto full-adder cells in a ripple chain before
ABC sees it. The next run synthesizes without that map (flow/config.mk), so
ABC builds the carry logic.

The scan_en input reached u_occ_nb's scan-gate enable at -666 ps before
repair, because the same net fed all 20,000 scan enables. The scan swap now
feeds the flops through a buffer of their own, so the pin's net drives only
the OCCs and that buffer.

Trial clock tree
----------------

flow/trial_cts.tcl built SLVT trees from both OCC outputs on this database,
with M5 wire parasitics, to measure the insertion delay from the port, OCC
included, at the slow corner (review finding R6):

=========  ======  ======  =======  ========  =======  ========
clock      sinks   macros  min ps   mean ps   max ps   skew ps
=========  ======  ======  =======  ========  =======  ========
clk_nb     16,040  7       86.1     436.3     491.6    405.5
clk_uwb    3,855   2       106.5    424.2     433.7    327.2
=========  ======  ======  =======  ========  =======  ========

Both trees exceed the 350 ps insertion limit by about 80 ps on average, and
the skew is far over 80 ps. The tree builder put the macros on a tree of
their own (``Clock net "nb_clk" for macros has 7 sinks``), two buffers deep,
while the 17,547 register sinks got seven levels (``Path depth 6 - 7``) with
an average sink wire of 175 um. The register tree alone is about 100 ps over
its 240 ps budget, because it serves twice the planned number of flops over a
die 14% wider than planned. Before the floorplan is fixed the following is
planned: hang the macro clock pins on the register tree, build the trunk with
BUFx16f and BUFx24 SLVT buffers and larger clusters to cut two levels, and move
clk_nb's pin and u_occ_nb nearer the centre of the NB registers, which the
placement puts east of the correlator channel now used.

Not checked in this run: the shift and capture modes (read by the stage
check only), the fast corner's setup, and congestion (no global route).

Run 03: placement with ABC-built adders
=======================================

Source: commit 8f77863, synthesized without the platform's full-adder map,
then floorplan, power grid, scan swap and placement, eight threads. The
stages took 10 minutes for synthesis and 45 for placement, most of it in the
two timing-driven passes of global placement.

.. image:: img/run03_place.png
   :width: 800

Synthesis gave 115,590 cells (20,122 flops), 9,400 more than run 01,
because ABC's carry logic is larger than a ripple chain. The cell area with
scan twins is 16,478 um2, and the die grew to 322.92 by 161.46 um. The placed
design holds 110,046 cells, 6,026 taps and 9 macros (116,081 instances), at
52.6% utilization, and 19.5% of the cells are SLVT.

Placed timing at the slow corner, placement parasitics, ideal clocks, scan
flops, clock gates, OCV and uncertainty in (flow/report_timing.tcl):

=========  =====================  =========================  ============================
mode       clk_nb WNS (ps)        clk_uwb WNS (ps)           notes
=========  =====================  =========================  ============================
func       +129.8                 +0.8                       TNS 0
capture    +159.8 (reg to reg)    +55.9 (reg to reg)         TNS 0
shift      +159.8                 +55.9                      scan_en to OCC enables +519
=========  =====================  =========================  ============================

Before and after, functional mode:

=========  =========  =========
clock      run 02     run 03
=========  =========  =========
clk_nb     -125 ps    +130 ps
clk_uwb    -183 ps    +0.8 ps
TNS        -4.1 ns    0
=========  =========  =========

The worst clk_uwb endpoints are the epoch output and held-epoch registers of
the timing engine (``u_te/epoch_data[66] ... 0.75 (MET)``), whose 48-bit
selection now sits at the limit. They have no margin for the clock tree.

The first shift-mode report read -1,364 ps from scan_en to the scan enables
of the UWB flops. Placement had buffered the 20,000-load enable as a chain of
33 buffers (3.3 ns), and the bound of the input delay plus 2 ns was tighter
than the test sequence needs. After scan_en falls at 4 ns, no PLL pulse can
come before the scan gate's closing edge at 5 ns, two synchronizer cycles and
the four-cycle guard, so the bound is now the input delay plus 5 ns
(constraints/crossings.sdc). The path that matters most, scan_en into each
OCC's falling-edge scan-gate enable (review finding R16), meets with 519 ps
to spare, since the pin now feeds the OCCs directly::

    4158.56 v u_occ_uwb/scan_open$_DFF_N_/D (DFFLQx4_ASAP7_75t_L)
    4700.00   clock scan_clk (fall edge) less uncertainty

Hold at the fast corner reads -12.4 ps at the correlator macros' data inputs
(``u_corr/u_slice[2].u_sram/u_mem/wd_in[222] ... -12.35``), which waits for
the clock tree, since the macros' clock pins are to lead the correlator
registers.

Checks on this database: the floorplan and scan check passes (outline 2:1,
52.6%, nine macros R0 with their channels, 380 south pins in order, 16
chains by domain, M2 to M7) and rejects each of its seven planted faults.

Not done: global routing and congestion, the clock tree (the trial of run 02
stands), and a daisy-chain-free buffer tree for scan_en, which still costs
3.3 ns of the 6 ns shift budget.

Trial clock tree B
------------------

A second trial on this database used BUFx12f to BUFx24 SLVT buffers with
clusters of 30 sinks at most 60 um across, and a BUFx24 root:

=========  ======  =======  ========  =======  ========
clock      sinks   min ps   mean ps   max ps   skew ps
=========  ======  =======  ========  =======  ========
clk_nb     16,140  96.0     445.1     511.7    415.7
clk_uwb    3,855   105.9    427.0     436.5    330.6
=========  ======  =======  ========  =======  ========

It used a third of the buffers (633 for clk_nb) for the same insertion, so
buffer size is not the limit. One clk_nb path at the slow corner shows where
the time goes, against the budget of the specification (Clock trees)::

    104.29  104.29 ^ clk_nb (in)                                  fanout 10, 30.7 fF, slew 122
     34.88  139.17 ^ u_occ_nb/u_pll_gate/u_icg/GCLK (ICGx2_ASAP7_75t_SL)
     61.82  201.00 ^ u_occ_nb/u_out_or/Y (OR2x2_ASAP7_75t_SL)
     ... eight levels of BUFx24_ASAP7_75t_SL, each driving two ...
     76.33  521.83 ^ clkbuf_leaf_40_nb_clk_regs/Y (BUFx24_ASAP7_75t_SL)

==========================  ==========  ==========
part                        budget ps   trial ps
==========================  ==========  ==========
port driver and pin leg     25          104
OCC (ICG and OR)            60          97
tree                        240         320
==========================  ==========  ==========

The port net carries ten loads (the OCC's own control flops) and runs to an
OCC that the placer put away from the pin, and the tree is a binary H-tree of
eight levels. The clock tree stage will fix the OCC cells under the pin with
the control flops behind a buffer of their own, so that the pin drives one
gate, and build a tree with a branching factor of four.

Trial clock tree C
------------------

The third trial first moved each OCC's cells under its clock pin and put the
OCC's own control flops behind a BUFx4 SLVT buffer, so that the pin drives
only the PLL-side clock gate and that buffer, then built the trees as in
trial B:

=========  ======  =======  ========  =======  ========
clock      sinks   min ps   mean ps   max ps   skew ps
=========  ======  =======  ========  =======  ========
clk_nb     16,140  34.9     374.3     440.9    406.0
clk_uwb    3,855   34.6     301.9     311.2    276.6
=========  ======  =======  ========  =======  ========

That removed 70 ps from clk_nb's mean insertion and 125 ps from clk_uwb's,
which now meets the 350 ps limit. clk_nb is still 24 ps over on average and
91 ps at its farthest sink, because its tree crosses a die 323 um wide from a
pin on the north edge. The minimum of 35 ps is the macros' own tree, which
still sits apart from the registers' and sets the skew. These changes were
made by a scratch script on this database and are not yet in the flow; the
clock tree stage will carry them, hang the macros on the register tree, and
shorten the clk_nb tree.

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

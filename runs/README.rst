Runs
====

Each row is one run of the flow that decided something. The record of each
run gives the tool's own lines, the diagnosis, the change that followed and
the figures before and after. WNS and TNS are setup figures in the functional
mode at the slow corner, hold at the fast corner, all with the placement
estimate of parasitics unless the stage says otherwise. The figures of runs
04, 05, 07, 08, 09 and 10 come from the sign-off run on extracted parasitics, hold being the
worst of every mode and corner. runs/signoff.csv is written by the signoff command (``--record``)
and holds the figures that later sign-off runs are compared with.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01
     - 189c3ac
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 23,881 (cells and macros)
     - run01_synthesis.rst
   * - 02
     - d8868e3
     - placement, trial clock tree
     - -183
     - -4.1
     - -12
     - not routed
     - not routed
     - 25,759
     - run02_first_place.rst
   * - 03
     - 8f77863
     - placement
     - +0.8
     - 0
     - -12
     - not routed
     - not routed
     - 26,852
     - run03_place.rst
   * - 04
     - 6471a53
     - GDS, whole sign-off run
     - -28.3
     - -0.15
     - +4.1
     - 0
     - 0
     - 28,219 (cells, taps and macros)
     - run04_route.rst
   * - 05
     - 0918a51 (synthesis), 8f939fd to ad06a95 (stages)
     - GDS, whole sign-off run
     - -32.6
     - -0.14
     - +4.5
     - 0
     - 0
     - 27,438 (cell and macro area)
     - run05_route.rst
   * - 06
     - b86d567 (synthesis), c9127a2 (placement), bbc53d6 (tree, global route)
     - global route
     - +10.0
     - 0
     - +10.2
     - 0
     - not routed
     - 28,026
     - run05_route.rst (last section)
   * - 07
     - d338774 (through placement), f491e58 (tree to final)
     - GDS, whole sign-off run, hand-off views
     - +20.5
     - 0
     - +3.7
     - 0
     - 0
     - 27,784 (cell and macro area)
     - run07_release.rst
   * - 08
     - b4dc0e1 (tree to final; synthesis and placement of run 07)
     - GDS, whole sign-off run, hand-off views, release 1.0
     - +22.7
     - 0
     - -1.9
     - 0
     - 0
     - 27,786 (cell and macro area)
     - run08_release.rst
   * - 09
     - 50b0970 (every stage, from an empty build folder), f2826c1 (sign-off), a1fa0d1 (``make signoff``, PASS)
     - GDS, whole sign-off run, release run, hand-off views, release 1.0
     - +19.9
     - 0
     - +3.6
     - 0
     - 0
     - 27,786 (cell and macro area)
     - run09_release.rst
   * - 10
     - 8b499ec
     - GDS, whole sign-off run, from a clean checkout and an empty build folder; bit-identical to run 09
     - +19.9
     - 0
     - +3.6
     - 0
     - 0
     - 27,786 (cell and macro area)
     - run10_clean.rst
   * - 11
     - 0185658
     - synthesis with clock gates, and the workload on a probe netlist (activity only)
     - -
     - -
     - -
     - -
     - -
     - 23,763 (cells and macros)
     - run11_gating.rst
   * - 12
     - 72bb5cb, 468664c
     - detailed routing, clock gates; ECO stopped; sign-off of power, slack, clocks and electrical only
     - +34.5 (sign-off, before the ECO)
     - 0
     - -2.6 (sign-off, before the ECO)
     - 0
     - 0
     - 26,806 (global routing)
     - run12_gated.rst
   * - 13
     - 80010f2, 7aaf2f7 (ECO and final), 9da0f86 (sign-off)
     - GDS, SIGNOFF PASS
     - +34.0 (sign-off)
     - 0
     - +5.9 (sign-off, FF)
     - 0
     - 0
     - 26,773 (final: cells, taps and macros)
     - run13_release.rst
   * - 14
     - 3cceef5, 49841a5 (ECO, stopped), b7e3d88 and 6b365ea (from the tree stage), 5311bef (sign-off)
     - GDS, SIGNOFF FAIL (drc, one V1.S.2 marker)
     - +25.6 (sign-off)
     - 0
     - +0.1 (sign-off, FF)
     - 0
     - 1 (V1.S.2)
     - 26,850 (global routing)
     - run14_release.rst
   * - 15
     - 08dc395
     - GDS; sign-off cut off by the end of the session, no verdict
     - -
     - -
     - -
     - -
     - 0 (router)
     - -
     - run16_release.rst
   * - 16
     - fa29ec6, edd524a (from the tree stage, testbench only), 1f8d53a (ECO and final; sign-off)
     - GDS; sign-off cut off by the end of the session, no verdict
     - +24.2 (ECO stage, extracted)
     - -
     - -1.37 (ECO stage, before its repair)
     - 0
     - 0 (router)
     - 25,539 (placement)
     - run16_release.rst
   * - 17
     - 1f8d53a (every stage, from an empty build folder), 879ab4c (sign-off)
     - GDS; sign-off cut off by the end of the session, no verdict (slack, lvs and 13 other checks passed)
     - +24.3 (sign-off slack check)
     - 0
     - +2.7 (sign-off slack check, FF)
     - 0
     - 0 (router)
     - 25,539 (placement)
     - run17_release.rst
   * - 18
     - 18ba691 (synthesis to placement), 011ad19 (tree and routing), bf5a201 (ECO, final, sign-off)
     - SIGNOFF PASS (clock pin slew at TT 41.5 ps)
     - +22.8 (sign-off slack check)
     - 0
     - +2.0 (sign-off slack check, FF)
     - 0
     - 0 (router and DRC)
     - 25,539 (placement)
     - run18_release.rst

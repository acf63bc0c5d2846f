Runs
====

Each row is one run of the flow that decided something. The record of each
run gives the tool's own lines, the diagnosis, the change that followed and
the figures before and after. WNS and TNS are setup figures in the functional
mode at the slow corner, hold at the fast corner, all with the placement
estimate of parasitics unless the stage says otherwise.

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

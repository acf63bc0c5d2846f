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

Runs
====

One row for each run that decided something. Slacks are at the slow corner
(SS, 0.63 V, 100 C) in functional mode with 5% derates and the
specification's uncertainty. Until the clock tree is built they use ideal
clocks and placement parasitics, so they are estimates. Cells exclude taps,
fill and macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - cells
     - placed area (um2)
   * - r01 trial, three lanes
     - global placement, resizer
     - 0 (+4.9)
     - 0
     - not reported
     - not routed
     - not routed
     - 38,659
     - 6,016
   * - r02 four lanes, scan
     - global placement, resizer
     - 0 (+13.7)
     - 0
     - +17.2
     - not routed
     - not routed
     - 43,107
     - 7,140

Records: ``r01_trial_three_lanes.rst``, ``r02_four_lanes_scan.rst`` and, for
the testbench, ``b01_mutants.rst``.

r05: whole sign-off run on the routed r03f
==========================================

``signoff run signoff/aod.toml --record`` on the routed database of r03f,
at commit "Layout flow from placement to GDS, and the hand-off views".

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r04 (r03e)
     - r05 (r03f)
   * - setup slack, func SS (ps)
     - +33.0
     - +20.7
   * - hold slack, worst mode and corner (ps)
     - -20.2 (shift)
     - +7.5 (shift FF)
   * - hold slack, func FF (ps)
     - +10.6
     - +12.5
   * - placed cells
     - 51,892
     - 52,166
   * - utilization
     - 58.2%
     - 58.4%
   * - static IR drop
     - 2.09%
     - 2.09% (14.6 mV)
   * - clock skew, port skew (ps)
     - 36.1, 22.3
     - 38.5, 25.5
   * - power (mW)
     - 87.2
     - 87.2, of which 83.9 in the SRAMs

The own scripts on the same database: reserved tracks and padding pass,
the clock spread passes at SS and FF (the 257 pass-through flops within
2 ps of their mean), and the clock-trunk rule fails with 105 trunk wire
shapes below M6 farther than 0.5 um from a pin (23 beyond 1 um, 6 beyond
3 um). The block is therefore not signed off.

This run is on the RTL before the poll snapshot fix of the ring node
(found by a testbench run at a 2 ns ring clock), so the design has been
laid out and signed off again since.

r03: clock tree, routing and GDS
================================

Six runs took the placed design of r02 (with the reset bypass fix of the
crossings check) to a routed, filled GDS. Figures are from the flow's own
final report at SS and FF with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS (ps)
     - hold SS / FF (ps)
     - overflow
     - router DRC
     - cells / area (um2)
   * - r03a
     - first complete run to GDS
     - +23.4
     - +23.1 / +8.7
     - 8 edges
     - 0
     - 48,193 / 7,652.6
   * - r03b
     - pin-access reserve lowered on M4 and M6
     - +20.7
     - +20.8 / +8.2
     - 0
     - 0
     - 48,203 / 7,661.8
   * - r03c
     - SRAM clock feed moved up the register tree
     - +29.5
     - +23.0 / +8.7
     - 0
     - 0
     - 49,313 / 7,750.4
   * - r03d
     - clock leaf nets held to M2 to M5, hold margin 10 ps
     - +20.3
     - +18.3 / -0.7
     - 0
     - 0
     - 49,724 / 7,783.1
   * - r03e
     - hold margin 15 ps
     - +25.6
     - +21.5 / +1.0
     - 0
     - 0
     - 51,892 / 7,968.0
   * - r03f
     - early delay on scan_en in the flow constraints
     - +16.6
     - +16.1 / +3.1
     - 0
     - 0
     - 52,166 / 8,019.1

- r03a overflowed on eight global-route edges in the bus corridor, each one
  track short where the supply via stacks narrow M4. Lowering the
  pin-access reserve to 5% on M4 and 10% on M6 removed the overflow.
- The SRAM clock pins first hung on the nearest leaf net arrived 118 to
  358 ps late and left 3,900 hold misses. Each SRAM now has its own BUFx10
  fed from the net of the nearest ungated leaf driver, moved up the tree
  while that brings it closer to the register mean: the SRAMs went from
  -72 to +34 ps about the mean to -27 to +10 ps.
- Without the leaf-layer hook about 30% of the leaf clock wire took M6 and
  M7. With it, fast-corner hold fell to -0.7 ps, and a 15 ps hold margin
  mended that.
- r03e passed the flow but failed shift-mode hold at sign-off (r04): the
  flow never timed ``scan_en``, so the 31 to 35 short ``scan_en`` to SE paths
  were never repaired. r03f gives ``scan_en`` an early delay against each
  clock in the flow's constraints.

Clock tree of r03f at SS: ``clk`` latency 232 ps mean, registers -13.5 to
+26.2 ps about it; the 257 pass-through flops within 2 ps of their mean;
264 trunk nets with 7,640 um of wire on M6 and M7.

Tried and dropped: a partial placement blockage over the corridor
(DPL-0033, taps under it), and global-route layer adjustments, which never
went below two overflowed edges.

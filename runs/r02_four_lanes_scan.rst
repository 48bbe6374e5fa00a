r02: four lanes, scan, placement
================================

``LANES = 4``, scan flops swapped after the floorplan and 16 chains stitched
after the first global placement, through the resizer step.

Synthesis: 39,330 cells, 9,272 flops, 141 clock gates, 12.2% SLVT. The
beamscan grew from 10,479 to 13,903 cells.

Outline from the netlist at 52%: core 212.328 x 151.200 um (1.404:1), die
216.648 x 155.520 um. After the swap and placement the core is 55.1% full.

.. code-block:: text

   scan_swap: 9272 flops swapped, SE on scan_en, SI open until the chains are stitched
   scan_stitch: chain 0 clk 624 flops, 1919 um, ...
   [INFO FLW-0980] Placed: core 212.328 x 151.200 um, cells 7140.0 um2, taps 137.9 um2,
                   macros 10533.6 um2, utilization 55.5%.
   tns max 0.0
   wns max 0.0
   worst slack min 17.2

The worst setup path (+13.7 ps) is the lane's 17x16 product stage
(``u_bsc.u_lane[0].u_core.prod_re[24]``). The crossing paths meet their
one-period bound with 250 ps to spare, the bus outputs with 256 ps.

Checks on this database: the placed netlist is proved equal to the RTL with
``scan_en`` and ``test_mode`` held at 0 and the scan outputs taken off both
sides; ``signoff run --early`` passes lock, placement (taps), sdc,
constrained and exceptions in both modes; the placement check passes all
eight checks (52.0% at the outline, 16 chains: 14 x 623 to 624 flops on
``clk``, 259 on ``bus_clk``, 285 on ``rng_clk``).

Not run: the clock tree, hold at the fast corner, routing, extraction and a
whole sign-off run. The slack above uses ideal clocks.

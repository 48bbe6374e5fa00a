r06: clock trunks on M6 and M7
==============================

The routed block from the layout flow (``make layout``), with the clock
tree, routing, fill and the final DEF and GDS. The product rule puts the
clock trunks, from the root down to the last buffer level above the leaf
drivers, on M6 and M7, apart from vias and ways into pins. The layout check
(``scripts/layout_rules.tcl``) allows a trunk shape below M6 only within 0.5
um of a pin of its net, and it failed on the first routed database:

.. code-block:: text

   FAIL clock-trunks: 264 trunk nets of clk, bus_clk, rng_clk, 7638.4 um on M6 and M7;
        105 faults: u_sep._01498_ (clk) on M3 at (30.168, 71.479),
        u_cov._03476_ (clk) on M3 at (61.776, 79.290), ...

Of the 105 shapes, 23 lay more than 1.0 um from a pin and 6 more than 3 um.
The flow's own wire check had passed, because it allows 2.5 um below M6.

Cause
-----

We listed every failing shape with its net, layer, length and the nearest
pin. Two kinds account for all of them:

- 91 shapes on 45 short nets that have no M6 or M7 wire at all. 40 of them
  run from a clock gate (ICGx1) to the first buffer of its tree, and five
  from a buffer to a single buffer a few microns away. They are routed on
  M2 and M3 straight from pin to pin.
- 14 shapes on six nets that do run on M6 and M7. ``clknet_0_u_cov__03448_``
  changed M6 tracks twice through M5, 6 to 7 um from any pin, three other nets
  took short M5 pieces beside their pins, and two had M3 stubs of 0.93 um.

The global router had done its part. The guide of ``u_cov._03476_``, for
example, covers M1 to M6 over each pin and joins the two on M6 and M7. The
clock layer range (``set_routing_layers -clock``) binds the global router
alone, however, and the detailed router took the shortest path below the
guide wherever the pins stand close together. The block routes cleanly once
the detailed router holds the trunks too (below), so pin access under the
straps and the reserved tracks are not the limit.

Fix
---

Every trunk net now gets ``CLOCK_TRUNK_LAYERS`` (M6-M7) as its own layer
range in the hook after the clock tree, where it already gets the rule
``CLOCK_TRUNK``. Per-net layers take a command of the router's own, so the
command stands in a hook with the tools, sourced from ``CLOCK_TRUNK_TCL`` as
the leaf hook is. Both routers keep to it, apart from the ways into pins. No
ECO stage after the final database was needed. The change reruns the flow
from the clock tree, which takes under two minutes.

.. code-block:: text

   [INFO FLW-1008] Clock tree: 264 trunk nets kept to M6-M7 as single nets.
   [INFO FLW-0973] Wires: 264 trunk nets, wire length in um by layer: M2 31.1, M3 36.7,
                   M4 69.9, M5 75.2, M6 3241.7, M7 4557.9.
   PASS clock-trunks: 264 trunk nets of clk, bus_clk, rng_clk, 7797.9 um on M6 and M7,
        every other shape within 0.5 um of a pin

Results
-------

The flow's slacks are from its final report, with each corner's own
extraction. The sign-off figures are from its slack and clocks groups.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - trunk shapes below M6 farther than 0.5 / 1.0 / 3 um from a pin
     - 105 / 23 / 6
     - 0 / 0 / 0
   * - trunk wire on M2, M3, M4, M5 (um)
     - 87.9, 77.6, 53.5, 68.5
     - 31.1, 36.7, 69.9, 75.2
   * - trunk wire on M6, M7 (um)
     - 3169.5, 4470.0
     - 3241.7, 4557.9
   * - total routed wire (um)
     - 443,495
     - 443,537
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - setup worst, slow / fast (ps)
     - +16.6 / +222.8
     - +16.7 / +222.9
   * - hold worst, slow / fast (ps)
     - +16.1 / +3.1
     - +15.8 / +2.9
   * - clk register arrival, slow (ps)
     - 231.9, -13.5 to +26.2
     - 232.3, -14.4 to +25.4
   * - sign-off worst setup / hold, both modes, three corners (ps)
     - +20.7 / +7.5
     - +20.2 / +7.4
   * - sign-off clock skew, latency (ps)
     - 38.5, 229.5
     - 38.9, 230.0
   * - vias
     - 544,084
     - 545,166
   * - clock spread SS, farthest fft / result register (ps)
     - 18.6 / 28.0
     - 18.6 / 27.1
   * - clock spread FF, farthest fft / result register (ps)
     - 8.9 / 15.6
     - 8.8 / 15.1

The M4 and M5 trunk wire and the via count grew a little, since every
short net now climbs to M6 and comes down again at the far pin.

Checks on the new database: the flow's own checks after global and
detailed routing and on ``6_final.odb`` pass, the layout check passes all
three of its checks, the clock spread check passes at SS and FF, and the
sign-off groups slack, electrical, routing and clocks pass, as they did on
the earlier database.

The final netlist and the placement are the same as before, so only the
wiring changed. Not run: the whole sign-off run and the hand-off views
(``make views``).

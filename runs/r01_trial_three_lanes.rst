r01: trial synthesis and placement at three lanes
=================================================

The first full-size netlist, at ``LANES = 3``, without scan.

Synthesis gave 35,734 cells with 8,713 flops, 136 clock gates and 10.3% SLVT
cells. Per unit: beamscan 10,479, covariance 10,290, separation 7,595,
correction 3,499, refinement 1,629, ring 712, pass-through 522, the rest
under 1,000. The synthesized netlist alone, with ideal clocks and no wires,
missed by 276 ps, most of it on high-fanout nets that synthesis leaves to
placement (one full adder driving 37 flops in the covariance).

Global placement then ended at -122.8 ps (TNS -189.6 ps) on a lane adder
driving 12.7 fF. The resizer step after it brought the worst slack to
+4.9 ps with no failing endpoint.

.. code-block:: text

   Instance count before 43352, after 43357      (4,680 taps, 13 macros)
   Design area 16549 um^2 53% utilization.

Decision: 38,659 placed cells at three lanes leave the block well short of
the planned 50,000 once the clock tree and hold repair are added (estimated
42,000 to 43,000). Each lane costs about 3,100 synthesized cells, so four
lanes come nearest the plan, and they shorten the estimate. ``LANES`` was set
to 4 for r02.

Not run: scan, the clock tree, routing and any sign-off timing.

r08: closure on the frozen outline
==================================

The RTL and the outline of r07, with a new power grid (single-track M6 and
M7 straps that leave every reserved track usable), gaps between the macro
backs, the flow's drop analysis fed at the M9 straps, the SRAM feed drivers
of the clock trunk sized up, and 25 ps more hold margin on the scan inputs
in the flow. Laid out with ``make layout`` (4 threads, about 2 minutes),
then the whole sign-off run with ``--record`` on commit a5585b6 and the
project's own scripts with their fault tests on the same database.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 0.72671 % (at most 3), 5.09 mV at u_sep.u_store_r1_m2.u_macro (57.136, 23.328)
           pass drop/VSS: 0.77329 % (at most 3), 5.41 mV at u_sep.u_store_r0_m2.u_macro (57.136, 132.144)
   PASS  gatesim      22 of 22 items passed
   PASS  coverage     7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS aod: 29 passed; not applicable: frozen, antenna, levels, faults, record

Own scripts on the same database (``make -k checks checks-faults
reserved-drc handoff-check model-check abstract-check views-repeat
views-faults`` with the final netlist, then ``make ir-feed``
``ir-feed-faults`` with the run's power): every check passed, and the
fault tests passed 58 of 58 cases (44 in the eight groups of ``checks-faults``
and ``views-faults``, 14 in ``ir-feed-faults``). The own scripts took
24 minutes beside the sign-off run, which took 25 minutes with ``-j 8``.

.. code-block:: text

   PASS chain 0 (clk): 256 pattern bits out after exactly 627 shifts
   PASS chain 15 (rng_clk): 256 pattern bits out after exactly 301 shifts
   PASS slvt-share: 5,038 of 51,626 cells are SLVT (9.8%), limit 28%
   PASS utilization: 58.2% of the core 211.68 x 151.20 um (cells 24.9%, taps 0.4%, macros 32.9%)
   PASS clock-spread SS pass-through: 257 registers on bus_clk, the farthest 4.1 ps from their own mean
   PASS reserved-tracks: no shape within the clearance of a reserved track (M6 y = 0.208 + 0.256k um,
        M7 x = 0.208 + 0.256k um); 82015 shapes on M6 and 34561 on M7 in 56046 routed nets
   [INFO FLW-0971] Reserved tracks: 0 rule markers with 1450 obstructions kept.
   PASS handoff-sdc: func, shift at SS, FF, every port's setup and hold slack within 0.1 ps of the constraints'
   PASS model SS: every arc within 0.5 ps and 1% (optimistic) or 5% (pessimistic) of its clock's insertion delay
   PASS abstract: 716 pins equal, size 216.0 x 155.52 um, 12724 M6 and 3713 M7 obstructions clear of the reserved tracks
   PASS views-repeat: 6 files rebuilt identical
   PASS ir-feed TT VDD: worst drop 5.06 mV, 0.72% of 0.70 V, limit 3%, fed at 20 M9 pin shapes
   PASS ir-feed TT VSS: worst drop 5.36 mV, 0.77% of 0.70 V, limit 3%, fed at 20 M9 pin shapes

``make signoff`` from a clean checkout, which rebuilds this database and
runs all of the above, is recorded with the release in r09.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - M6 straps, width and pitch (um)
     - 0.16 at 5.376
     - two tracks of 0.032 at 2.816
   * - M7 straps, width and pitch (um)
     - 0.16 at 10.752
     - two tracks of 0.032 at 5.376
   * - shapes within a reserved track's clearance
     - 5,844 (own check), 196 router markers
     - 0, 0
   * - drop, sign-off (TT, 0.70 V)
     - 2.09% (14.6 mV)
     - 0.73% (5.09 mV) VDD, 0.77% (5.41 mV) VSS
   * - drop, flow's report (SS, 0.63 V, default activity)
     - 6.1% (38.3 mV) VDD, 7.1% (44.7 mV) VSS, stock feed
     - 6.35% (40.0 mV) VDD, 6.10% (38.4 mV) VSS, fed at the M9 straps
   * - power in sign-off
     - 87.3 mW over the whole workload
     - 93.2 mW over the workload's NDP
   * - setup slack, func SS (ps)
     - +42.5
     - +38.4
   * - hold slack, func FF / shift FF (ps)
     - +12.8 / +12.3
     - +12.1 / +12.1
   * - placed cells, cell area (um2)
     - 52,112, 7,991.7
     - 51,613, 7,956.1
   * - utilization after routing
     - 58.3%
     - 58.2%
   * - signal wire length (um)
     - 440,419
     - 440,622

The sign-off drop fell by almost two thirds although the straps carry less
metal. The worst points, then and now, sit at the store SRAMs, whose current
enters at their M4 pins and rises through the M5 straps over them into M6
and M7. The new grid has twice the M6 straps, each joined to M5 by two
VIA56 cuts at every crossing, so over the macros there are about twice the
ways up. Under the default activity, where logic in the rows dominates, the
same grids differ less (8.1% against 6.7% at placement, floorplan
document). This is reasoning from the two figures; no run separated the
via count from the strap width.

The flow's report, now fed as sign-off feeds, still reads over 3%: its
power is the timer's default activity at SS (160 mW, about 120 mW of it
logic), against 9.2 mW of logic and clock in the workload's NDP. The own
script gives 31.8 mV with the default power and 5.06 mV with sign-off's, at
the same feed. The floorplan document, power grid after routing, sets the
analyses side by side.

Worst paths
-----------

Setup, functional mode, SS (sign-off ``timing/func/SS/setup.rpt``), +38.4 ps:

.. code-block:: text

   Startpoint: u_cov.operand_col[1][14]$_DFF_P_ (clocked by clk)
   Endpoint: u_cov.prod_iq[1][22]$_DFF_P_ (clocked by clk)
       0.2588 ^ u_cov.operand_col[1][14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       0.3261 ^ u_cov.operand_col[1][14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
       0.3869 v u_cov._14749_/Y (XNOR2x2_ASAP7_75t_SL)      fanout 17
       0.4382 v u_cov._14754_/Y (OR2x2_ASAP7_75t_SL)        fanout 18
       0.5983 ^ u_cov._15845_/CON (FAx1_ASAP7_75t_L)
       ...      seven more FAx1 carry stages to 0.8886
       1.0318 v u_cov.prod_iq[1][22]$_DFF_P_/D
       1.1049 ^ u_cov.prod_iq[1][22]$_DFF_P_/CLK           capture, behind u_cov.u_gate_prod
       1.0702   data required time
       0.0384   slack (MET)

It is the covariance unit's product: a partial-product select (XNOR and OR
with fanouts of 17 and 18) into a chain of eight FAx1 carry stages in LVT.
What limits it is that chain, 0.33 ns of the 0.77 ns data path. Next to try: SLVT for the FAx1 stages on this cone, or a
faster final adder in place of the ripple through the carries; neither
needs the RTL to change.

Hold, functional mode, FF (``timing/func/FF/hold.rpt``), +12.1 ps; the
shift mode's worst at FF is the same path with the same slack:

.. code-block:: text

   Startpoint: u_bsc.u_lane[3].u_core.next_word[61]$_DFF_P_ (clocked by clk)
   Endpoint: u_bsc.u_lane[3].u_core.cur_word[61]$_DFF_P_ (clocked by clk)
       0.0988 ^ u_bsc.u_lane[3].u_core.u_next_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
       0.1354 ^ ...next_word[61]$_DFF_P_/CLK
       0.1664 ^ ...next_word[61]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       0.1755 v u_bsc.u_lane[3].u_core._5771_/Y (INVxp33_ASAP7_75t_L)
       0.1755 v ...cur_word[61]$_DFF_P_/D
       0.1171 ^ u_bsc.u_lane[3].u_core.u_cur_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
       0.1621 ^ ...cur_word[61]$_DFF_P_/CLK
       0.1635   data required time
       0.0121   slack (MET)

A steering word moving from the next to the current register in a lane:
one inverter between two flops whose clocks come from two clock gates on
one leaf, the capture side 27 ps later (its gate and leaf buffer drive more
load). What limits it is that skew between two gated branches. Next to
try: balance the two gates' subtrees (same buffer sizes below both gates),
or one hold buffer on the 256 cur_word inputs of each lane; a flow-wide
hold margin of 25 ps added 5,700 cells and was not kept.

In the flow's own report the worst FF hold is -11.2 ps, on paths from
``scan_in[1]`` and ``scan_in[10]``: the flow gives the scan inputs 25 ps
of extra margin, which sign-off does not ask for (floorplan document,
results after routing).

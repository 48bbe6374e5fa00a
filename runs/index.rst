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
   * - r03a first run to GDS
     - routed, GDS
     - 0 (+23.4)
     - 0
     - +8.7 (FF)
     - 8 edges
     - 0
     - 48,193
     - 7,652.6
   * - r03b pin-access reserve
     - routed, GDS
     - 0 (+20.7)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 48,203
     - 7,661.8
   * - r03c SRAM clock feed
     - routed, GDS
     - 0 (+29.5)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 49,313
     - 7,750.4
   * - r03d clock leaf layers
     - routed, GDS
     - 0 (+20.3)
     - 0
     - -0.7 (FF)
     - 0
     - 0
     - 49,724
     - 7,783.1
   * - r03e hold margin 15 ps (r04 sign-off)
     - routed, GDS
     - 0 (+25.6)
     - 0
     - -20.2 (shift, sign-off)
     - 0
     - 0
     - 51,892
     - 7,968.0
   * - r03f scan_en early delay (r05 sign-off)
     - routed, GDS
     - 0 (+20.7)
     - 0
     - +7.5 (shift FF, sign-off)
     - 0
     - 0
     - 52,166
     - 8,019.1
   * - r06 trunk layer range
     - routed, GDS
     - 0 (+20.2)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 52,166
     - 8,019.1
   * - r07 frozen RTL (sign-off, SIGNOFF PASS)
     - routed, GDS, views
     - 0 (+42.5)
     - 0
     - +12.3 (shift FF)
     - 0
     - 0
     - 52,112
     - 7,991.7
   * - r08 closure: single-track straps, M9 feed (sign-off, SIGNOFF PASS)
     - routed, GDS, views
     - 0 (+38.4)
     - 0
     - +12.1 (FF, both modes)
     - 0
     - 0
     - 51,613
     - 7,956.1
   * - r09 release 1.0 (sign-off with ``--release``, same database as r08)
     - routed, GDS, views
     - 0 (+38.4)
     - 0
     - +12.1 (FF, both modes)
     - 0
     - 0
     - 51,613
     - 7,956.1
   * - r10 release 1.1 ECO (sign-off of ``aod_eco``)
     - routed, GDS, views
     - 0 (+38.4)
     - 0
     - +12.1 (FF, both modes)
     - 0
     - 0
     - 51,615
     - 7,956.3
   * - r11 release 1.1 (sign-off with ``--release``, same databases as r08 and r10)
     - routed, GDS, views
     - 0 (+38.4)
     - 0
     - +12.1 (FF, both modes)
     - 0
     - 0
     - 51,615
     - 7,956.3
   * - r12 release 1.2 spare ECO (sign-off of ``aod_spare``)
     - routed, GDS, views
     - 0 (+38.4)
     - 0
     - +12.1 (FF, both modes)
     - 0
     - 0
     - 52,351
     - 8,051.6
   * - r13 release 1.2 (sign-off with ``--release``, same databases as r08, r10 and r12)
     - routed, GDS, views
     - 0 (+38.4)
     - 0
     - +12.1 (FF, both modes)
     - 0
     - 0
     - 52,351
     - 8,051.6
   * - r14 release 1.3 metal-only ECO (sign-off of ``aod_metal``)
     - routed, GDS, views
     - 0 (+38.4)
     - 0
     - +12.1 (FF, both modes)
     - 0
     - 0
     - 52,351
     - 8,051.6
   * - r15 release 1.3 (four release runs in ``make signoff RELEASE=1``, same databases as r08, r10, r12 and r14)
     - routed, GDS, views
     - 0 (+38.4)
     - 0
     - +12.1 (FF, both modes)
     - 0
     - 0
     - 52,351
     - 8,051.6
   * - r16 1.2 GHz trial, the 1.0 pin ranges (flow's report)
     - routed, GDS
     - 0 (+10.2)
     - 0
     - -13.9 (FF, flow's SDC)
     - 1 edge at global route
     - 0
     - 51,707
     - 7,993.3
   * - r17 1.2 GHz grade, pins fixed, spares designed in (sign-off, SIGNOFF PASS ``aod_fast``)
     - routed, GDS, views
     - 0 (+10.9)
     - 0
     - +11.1 (FF, both modes)
     - 1 edge at global route
     - 0
     - 52,569
     - 8,074.6
   * - r18 release 1.4 (release runs of ``aod_metal`` and ``aod_fast`` in ``make signoff RELEASE=1``, same databases as r14 and r17)
     - routed, GDS, views
     - 0 (+10.9 at 1.2 GHz, +38.4 at 1.12 GHz)
     - 0
     - +11.1 and +12.1 (FF, both modes)
     - 1 edge at global route (1.2 GHz)
     - 0
     - 52,569 and 52,351
     - 8,074.6 and 8,051.6
   * - r19 census of 1.4, recovered 1.2 GHz layouts 1 to 8 (``fast_b``, own census and slack runs of the sign-off command)
     - routed, GDS
     - 0 (+29.7 to +48.1, sign-off, layouts 1, 2, 5 and 8)
     - 0
     - +11.6 to +12.2 (FF)
     - 1 or 2 edges at global route
     - 0
     - 46,319 to 46,543
     - 7,562.2 to 7,579.1
   * - r20 release 1.5 database, layout 8 of r19 (sign-off, SIGNOFF PASS ``aod_fast_b``)
     - routed, GDS, views
     - 0 (+29.7)
     - 0
     - +12.0 (FF, both modes)
     - 1 edge at global route
     - 0
     - 46,543
     - 7,579.1
   * - r21 release 1.5 (release runs of ``aod_metal`` and ``aod_fast_b`` in ``make signoff RELEASE=1``, same databases as r14 and r20)
     - routed, GDS, views
     - 0 (+29.7 at 1.2 GHz, +38.4 at 1.12 GHz)
     - 0
     - +12.0 and +12.1 (FF, both modes)
     - 1 edge at global route (1.2 GHz)
     - 0
     - 46,543 and 52,351
     - 7,579.1 and 8,051.6
   * - r22 release 1.6, metal ECO on the 1.3 and 1.5 databases (sign-off, SIGNOFF PASS ``aod_status`` and ``aod_fast_status``)
     - routed, GDS, views
     - 0 (+38.4 at 1.12 GHz, +29.7 at 1.2 GHz)
     - 0
     - +12.1 and +12.0 (FF, both modes)
     - not rerouted (13 and 15 nets routed in the detailed router only)
     - 0
     - 52,351 and 46,543
     - 8,051.6 and 7,579.1

Records: ``r01_trial_three_lanes.rst``, ``r02_four_lanes_scan.rst``,
``r03_routing.rst``, ``r04_first_signoff.rst``, ``r05_signoff_pass.rst``,
``r06_clock_trunks.rst``, ``r07_frozen_rtl.rst``, ``r08_closure.rst``,
``r09_release.rst``, ``r10_eco.rst``, ``r11_release.rst``, ``r12_spare.rst``, ``r13_release.rst``, ``r14_metal.rst``, ``r15_release.rst``,
``r16_fast_placement.rst``, ``r17_fast_signoff.rst``, ``r18_release.rst``,
``r19_fast_b_census.rst``, ``r20_fast_b_signoff.rst``, ``r21_release.rst``, ``r22_status.rst`` and, for the
testbench,
``b01_mutants.rst``. From r03 on the slacks come from extracted parasitics:
the flow's final report, or the sign-off run where the row says so.
``runs/signoff.csv`` holds the figures of the last recorded sign-off run
of each configuration (``aod`` from r08, ``aod_eco`` from r10, ``aod_spare``
from r12, ``aod_metal`` from r14, ``aod_fast`` from r17, ``aod_fast_b``
from r20, ``aod_status`` and ``aod_fast_status`` from r22).
``aod_routed.png`` is the routed layout of r08, which r09 released;
``r14_metal_region.png`` the region of the release 1.3 ECO (r14);
``r17_fast_routed.png`` the 1.2 GHz layout of r17;
``r20_fast_b_routed.png`` the recovered 1.2 GHz layout of r20;
``r22_status_region.png`` and ``r22_fast_status_region.png`` the regions
of the release 1.6 ECO on each grade (r22).

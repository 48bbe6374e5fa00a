r16: the 1.2 GHz grade, from the 1.3 database to a first routed layout
=====================================================================

Release 1.4 is the release 1.3 function laid out again for a ``clk`` period
of 833.33 ps (1.2 GHz), in the slot of release 1.3. This record covers what
was read before the first fast run, the bench at the new period, and the
first placements and routes. The sign-off of the layout is r17.

The release 1.3 database at 833.33 ps
-------------------------------------

``make fast-survey`` times the routed release 1.3 database
(``build/flow/results/asap7/aod/metal``, DEF e44dede59c4f...) at SS in
functional mode with its own parasitics, once with the 1.12 GHz SDC and
once with the 1.2 GHz one. It uses the router's timer, which puts the 1.3
worst setup slack at +30.0 ps where the sign-off run of r14 gives +38.4 ps.

- 259 ``clk`` endpoints have less than 60 ps of setup slack at 892.857 ps.
  Each of them loses exactly the 59.53 ps of the period, so 256 fail at
  833.33 ps (WNS -29.5 ps, TNS -3,476 ps). No other clock group fails.
- No path that starts or ends at an SRAM pin comes near: the closest are the
  channel store's address inputs at +281 ps. The macro placement and the
  floorplan therefore stay those of release 1.0.
- The worst path is lane 0's peak compare (``p[2]`` to ``best_slot[*]``),
  28 cells of OA332, AO332 and AO21 with three hold buffers in it. The
  covariance product (``operand_col`` to ``prod_iq``, 8 full adders) and
  lane 2's accumulator (9 full adders and 3 majority cells in one carry run)
  follow within 2 ps.
- The ports: ``res_ready`` keeps +1.7 ps, and ``fft_tone`` and ``fft_sym``
  fail by 20.7 and 24.1 ps into ``u_sep.fft_ready``. The design review put
  the ``fft_sym`` inputs near +35 ps at 833.33 ps, which is their slack at
  892.857 ps (+35.4 ps).

.. list-table:: Endpoints below 0 and below 30 ps at 833.33 ps, by unit
   :header-rows: 1

   * - unit
     - below 0 ps
     - below 30 ps
     - worst (ps)
     - TNS (ps)
   * - ``u_bsc`` (lanes 0, 1, 2, 3 and the rest)
     - 168 (66, 26, 15, 60, 1)
     - 330
     - -29.5
     - -2,398
   * - ``u_cov``
     - 34
     - 233
     - -28.2
     - -354
   * - ``u_cor``
     - 31
     - 68
     - -27.2
     - -461
   * - ``u_sep``
     - 23
     - 72
     - -24.1
     - -263
   * - ``u_ref``
     - 0
     - 5
     - +13.2
     - 0
   * - total
     - 256
     - 708
     -
     -

Bench at 833.33 ps
------------------

``make fast-bench-signoff`` runs the locked bench on the release 1.3 RTL
with the 1.2 GHz design file: lock, design and bench pass (17 of 17 bench
items), estimate 13,558 cycles at four lanes. ``make fast-lanes`` gives the
estimate at four, three and two lanes against the bench's schedule bound
(G = 245):

.. list-table::
   :header-rows: 1

   * - lanes
     - measured
     - bound
     - margin
   * - 4
     - 13,558
     - 13,584
     - 26
   * - 3
     - 15,139
     - 15,168
     - 29
   * - 2
     - 18,196
     - 18,228
     - 32

The NDP itself runs in the same number of cycles as at 1.12 GHz. The table
loads over the ring are paced by ``rng_clk``, so they take more ``clk``
cycles. Each test's count against its watchdog (the 1.12 GHz counts from the
1.3 bench run in the same build):

.. list-table::
   :header-rows: 1

   * - test
     - cycles at 892.857 ps
     - cycles at 833.33 ps
     - watchdog
     - used
   * - workload
     - 173,467
     - 184,315
     - 280,000
     - 66%
   * - antennas
     - 185,987
     - 188,953
     - 320,000
     - 59%
   * - order
     - 133,350
     - 135,333
     - 220,000
     - 62%
   * - errors
     - 292,232
     - 296,223
     - 420,000
     - 71%
   * - ring
     - 55,831
     - 57,712
     - 100,000
     - 58%
   * - busy
     - 140,100
     - 140,849
     - 300,000
     - 47%
   * - clear
     - 61,179
     - 62,292
     - 100,000
     - 62%
   * - reset_core
     - 49,237
     - 50,104
     - 90,000
     - 56%
   * - reset_ring
     - 50,221
     - 51,220
     - 90,000
     - 57%
   * - reset_bus
     - 1,022
     - 1,093
     - 5,000
     - 22%
   * - reset_all
     - 68,542
     - 70,343
     - 110,000
     - 64%
   * - scan_capture
     - 51,715
     - 52,382
     - 90,000
     - 58%

The workload grows most (6.3%), because its table load is the longest. No
RTL change was made, so the bench's bound of 13,584 cycles and the 20,000
cycles at three lanes are both untouched.

Synthesis
---------

``make fast-synth`` builds the release 1.3 RTL with the 1.12 GHz synthesis
script and the 1.2 GHz SDC. Synthesis chooses the form of each sum and
product from the clock, so no script change was needed for the adders. All
products are Booth-coded (radix 4) in both builds, and the covariance
products are estimated to arrive at 780 ps against 768 ps at 892.857 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - 892.857 ps (``make metal-synth``)
     - 833.33 ps (``make fast-synth``)
   * - cells
     - 38,644
     - 38,790
   * - SLVT share of the logic
     - 10.1%
     - 14.3%
   * - full adders, majority cells, XOR/XNOR
     - 3,340, 162, 629
     - 3,306, 156, 685

The synthesized netlist proves equal to the release 1.3 RTL after placement
and stitching (``make fast-equiv-place``: EQUIVALENT, exit 0).

First placement and route
-------------------------

The first run (``make fast-layout`` with the 1.0 pin script in place of the
fixed pins, 8 threads) was a trial of the timing alone. Placement took
1 minute 41 seconds and the rest of the layout 3 minutes 17 seconds; the run with
fixed pins and spares took 4 minutes 47 seconds from the floorplan to GDS.

- At placement 3 endpoints failed: WNS -19.7 ps, TNS -28.1 ps. The worst
  was the channel store's block exponent (``u_sep.wdata[0][127]`` to
  ``u_sep.bexp[0]``), which starts with four inverters that the resizer
  added for a fanout of 14 and ends in a chain of OA331 cells. Two lane
  accumulator bits (``u_im[15]``) followed at -5.9 and -2.5 ps.
- After the clock tree and its repair: setup +5.4 ps, hold +15.0 ps at FF,
  7,359 hold buffers (6,740 in release 1.0).
- After routing (the flow's report): setup +10.2 ps at SS, SLVT 20.0% of
  cells.

With the pins fixed at their release 1.3 places (``fast/pins.tcl``) and the
spares placed ahead of the clock tree, the placement has one endpoint at
-3.7 ps and the tree +7.9 ps. The flow's final report gives -0.5 ps at SS
on ``u_sep.wdata[0][102]`` to ``u_sep.bexp[2]``; the sign-off timer gives
+10.9 ps (r17). The flow's timer stood 8.4 ps below sign-off in release 1.0
as well.

So the period closed at placement with synthesis alone. SLVT came to 17.2%
of cells, all of it chosen by synthesis and the flow's repair, within the
20% that the plan allows. No register had to be moved to a macro pin and no
RTL change was needed.

What failed on the way
----------------------

- The first run with fixed pins stopped at global route: the flow's scan
  enable check counted the 90 spare flops, whose SE pins are tied low with
  their group, as missing from the ``scan_en`` tree. In release 1.2 the
  spares were added after routing, so the check never saw them. The fast
  flow now uses its own check (``fast/route_checks.tcl``), which leaves the
  tied spares out and requires their SE on their own tie net; its fault test
  (``make fast-route-checks-faults``) plants a spare SE on ``scan_en`` and a
  design SE off the tree, and both fail.
- With every pin fixed, the flow skips its placement without pins, which the
  scan stitch reads. The stitch hook (``fast/stitch.tcl``) places the cells
  first when it finds them unplaced (38,808 cells in this run).

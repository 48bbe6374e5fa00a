r17: sign-off of the 1.2 GHz grade
==================================

The 1.2 GHz layout of r16 (``make fast-layout``, final DEF
869ce9b7373e...) passes the whole sign-off run at a ``clk`` period of
833.33 ps: ``signoff run signoff/aod_fast.toml --record -j 4`` on commit
95619d0 gave ``SIGNOFF PASS aod_fast: 30 passed`` in 102 minutes (antenna,
levels, faults and record not applicable). Its figures are under
``aod_fast`` in ``runs/signoff.csv``. The drop-in table holds: ports, pins,
pin order and outline show 0 changes against the release 1.3 final DEF.

.. image:: r17_fast_routed.png
   :width: 480

Against release 1.3
-------------------

Release 1.3 figures are from r14 (``aod_metal``), those of the 1.2 GHz grade
from this run unless the row names an own script.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.12 GHz (release 1.3, r14)
     - 1.2 GHz (release 1.4, r17)
   * - ``clk`` period
     - 892.857 ps
     - 833.33 ps
   * - setup, functional, SS / TT / FF
     - +38.4 / +165.6 / +230.0 ps
     - +10.9 / +135.5 / +192.3 ps
   * - setup, shift, SS
     - +2,948 ps
     - +2,919 ps
   * - hold, both modes, SS / TT / FF
     - +26.4 / +19.8 / +12.1 ps
     - +23.1 / +16.9 / +11.1 ps
   * - cells (no taps, fill or macros)
     - 52,351
     - 52,569
   * - spares
     - 46 groups, 736 cells
     - 45 groups, 720 cells
   * - hold buffers of the clock tree stage's repair
     - 6,740 (release 1.0)
     - 7,514
   * - SLVT share (own script)
     - 9.8%
     - 17.2%
   * - cell area, utilization after routing (own script)
     - 8,051.6 um2, 58.5%
     - 8,074.6 um2, 58.6%
   * - wire length
     - 442,206 um
     - 444,603 um
   * - power on the workload's NDP at TT
     - 93.2 mW
     - 99.8 mW (SRAMs 89.9 mW, leakage 1.83 mW)
   * - static drop VDD / VSS, sign-off
     - 0.73% (5.09 mV) / 0.77% (5.41 mV)
     - 0.78% (5.44 mV) / 0.83% (5.79 mV)
   * - ``clk`` port registers' spread, SS
     - 19.3 ps (``res_flags[4]``), budget 44.6 ps
     - 27.8 ps (``res_az[14]``), budget 41.7 ps
   * - router violations, DRC deck, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - coverage, mutants
     - 100%, 29 of 30 and 17 of 20
     - 100%, 29 of 30 and 17 of 20 (survivors 33, 100, 106, 111)

The power rises by 7%, as the clock does. The SRAM figure carries the
limits' 15/14 scaling of the macros' full-activity power, and the drop rises
with it.

Worst paths
-----------

- Setup at SS, +10.9 ps: ``u_sep.wdata[0][102]`` to ``u_sep.bexp[2]``, the
  channel store's block exponent. Its data path holds six hold buffers
  (``hold7558`` to ``hold7562`` and ``hold15085``, 184 ps) ahead of the
  leading-bit search, because the same register also feeds a hold-critical
  load. The next two endpoints are ``bexp[1]`` and ``bexp[0]`` of the same
  search (+20.2 and +25.4 ps), then a covariance product bit
  (``operand_col[0][0]`` to ``prod_qi[0][17]``, +24.6 ps) and the
  ``fft_sym`` input into ``u_sep.fft_ready`` (+25.2 ps).
- Hold at FF, +11.1 ps in both modes: a covariance accumulator's scan path
  (``u_cov.g_acc[35].re[23]`` to ``g_acc[34].re[28]``, pin SI).

``make fast-survey SURVEY_RESULTS=build/flow/results/asap7/aod/fast``
(the 1.4 database, router's timer, as in r16) gives the port paths at 833.33 ps: ``res_ready`` +65.7 ps (+1.7 ps on
the 1.3 database), ``fft_tone`` +34.0 ps and ``fft_sym`` +24.9 ps (-20.7
and -24.1 ps on 1.3), the result outputs +198.9 ps. The same timer puts the
worst internal path at -0.5 ps, where sign-off gives +10.9 ps; the
difference is the timer's and was 8.4 ps on the release 1.0 database as
well (r16). Sign-off's figure is the one that binds.

What would be tried next, where the period needs more margin: move the hold
buffers of ``wdata[0][102]`` onto the branch of its hold-critical load so
that the exponent search gets its 184 ps back, and place the ``bexp``
registers beside the write data that they search.

Own scripts on the 1.4 database
-------------------------------

``make fast-checks`` ran the release 1.3 set on the fast database with the
grade's settings (28 minutes at -j 4, beside the whole run). Every script
and fault test passed once the hand-off SDC fault test read the grade's own
mode SDCs (see below):

- scan shift through all 16 chains traced from the 1.4 netlist (90 tied
  spare flops left out), reset run, SLVT share 17.2%, utilization 58.6%,
  clock spread (pass-through 5.9 ps at SS, 4.1 ps at FF), layout rules
  (reserved tracks, padding, 276 trunk nets on M6 and M7) and their fault
  tests
- the router's check with a wire on every reserved track: 0 markers with
  1,450 obstructions kept
- hand-off SDCs, timing models at SS, TT and FF, the abstract and a second
  build of the views (6 files identical), with their fault tests
- spare reach: every register within 21.11 um of one of 45 groups
- pins: the abstract against ``views_metal/aod.lef`` (716 pins equal) and
  the final DEF against the release 1.3 table (714 signal pins equal), with
  the fault tests of both
- the generated SDC against its source, with its fault test
- the route stage's scan enable check and its fault test
- ``make fast-equiv``: the final netlist EQUIVALENT to the release 1.3 RTL
  (44 seconds)
- ``make fast-lanes``: 13,558, 15,139 and 18,196 cycles at four, three and
  two lanes (r16)
- ``make fast-ir-feed``: the drop at the M9 straps with this run's power,
  5.24 mV (0.75%) on VDD and 5.55 mV (0.79%) on VSS at TT

CI
--

``.ci/run`` on a clean clone with an empty home folder, alone on the
machine, passed in 43 minutes 21 seconds on commit 9c0331e. The sign-off
command's runs took most of it: the early checks on the 1.0 placement
(598 s) and on the 1.2 GHz placement (614 s), the bench with mutants and
coverage (509 s), crossings (135 s) and four bench-only runs (about 60 s
each). The early checks of both grades and the crossings check now run side
by side once both placements are built (``make placed-checks``, 13 minutes
together), and the same run on commit dff4d71 passed in 34 minutes
19 seconds.

What failed on the way
----------------------

- The first ``make fast-checks`` failed one fault case: the hand-off SDC
  fault test compared the 1.2 GHz hand-off SDCs with the 1.12 GHz
  constraints, since it named ``constraints/`` itself. It now reads the
  folder that ``HANDOFF_CONSTRAINTS`` names, as the check does, and passes
  (4 of 4).
- A CI run on a clean clone, beside this whole run, stopped at
  ``fast-floorplan-check``: the floorplan check's fault test looked for the
  clock pin with status PLACED to move it, and every pin of the fast
  placement is FIXED. It now takes either.

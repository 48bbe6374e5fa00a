r14: release 1.3 metal-only ECO on the release 1.2 database
===========================================================

Release 1.3 lets firmware clear the STATUS drop total without a reset: a
CTRL write with bit 1 set clears it, a drop in the clear's cycle is counted,
and a reset in that cycle wins (interface specification, registers and
where requests meet). Release 1.2 is the tape-out database, so the change
is made as it must be after tape-out: in metal and vias alone, from the
release 1.2 spares, with the base layers unchanged.

The RTL, bench and model changes are patches in ``eco/`` on top of the
release 1.1 copies, applied into ``build/metal`` and named by
``eco/metal_design.json``. ``make metal-layout`` runs the ECO on the routed
release 1.2 database (``eco/metal.tcl``, then ``eco/metal_route.tcl``, in
the flow's ``metal`` variant at 8 threads). Both stages took 18 seconds,
and the final report, DEF and stream-out about two minutes.

Gates and spares
----------------

The gates are those of the plan. ``clear`` is the select that loads
``enable`` (``u_regs._148_``, found inverted as ``u_regs._149_``) with
payload bit 1 (found inverted on the ring word's QN, ``_0085_``). Bits 7:1
take ``next & !clear`` and bit 0 takes ``(clear & !rst) ? drop : next``,
where ``next`` is each flop's old D net. The synthesized counter has a hold
mux in its next-state logic and no clock gate, so nothing else has to open
on the clear. The script checks each release net against its driver, takes
the nearest free spare of each function from the centre of the eight
``drop_total`` flops, and builds an AND for bits 7:1 from whichever free
cells lie nearest (an AO21 or OA21 with one input left on the tie net, or a
NAND2, AOI21 or AOI22 followed by an inverter or a NOR2 used as one).

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - output net
     - function in the change
     - distance
   * - ``spare_g09_nor1``
     - NOR2xp67
     - ``eco_drop_clear``
     - clear
     - 16.4 um
   * - ``spare_g09_inv0``
     - INVx1
     - ``eco_drop_clear_n``
     - clear, inverted (9 loads)
     - 17.5 um
   * - ``spare_g14_nor0``
     - NOR2xp67
     - ``eco_drop_load``
     - clear and not reset
     - 19.2 um
   * - ``spare_g09_oa21_0``
     - OA21x2 (SLVT)
     - ``eco_drop_hold_0``
     - bit 0, old next state unless loading
     - 16.4 um
   * - ``spare_g09_ao21_0``
     - AO21x2 (SLVT)
     - ``eco_drop_next_0``
     - bit 0, new D
     - 15.4 um
   * - ``spare_g09_nand0``, ``spare_g09_inv1``
     - NAND2xp67, INVx2
     - ``eco_drop_next_1``
     - bit 1 AND
     - 17.1, 18.8 um
   * - ``spare_g09_aoi21_0``, ``spare_g09_nor0``
     - AOI21x1, NOR2xp67
     - ``eco_drop_next_2``
     - bit 2 AND
     - 17.1, 19.9 um
   * - ``spare_g09_nand1``, ``spare_g14_inv1``
     - NAND2xp67, INVx2
     - ``eco_drop_next_3``
     - bit 3 AND
     - 18.4, 20.0 um
   * - ``spare_g14_nand1``, ``spare_g14_inv0``
     - NAND2xp67, INVx1
     - ``eco_drop_next_4``
     - bit 4 AND
     - 20.7, 21.5 um
   * - ``spare_g14_oa21_0``
     - OA21x2 (SLVT)
     - ``eco_drop_next_5``
     - bit 5 AND
     - 22.3 um
   * - ``spare_g14_aoi21_0``, ``spare_g14_nor1``
     - AOI21x1, NOR2xp67
     - ``eco_drop_next_6``
     - bit 6 AND
     - 21.5, 23.1 um
   * - ``spare_g14_ao21_0``
     - AO21x2 (SLVT)
     - ``eco_drop_next_7``
     - bit 7 AND
     - 23.8 um

That is 17 spares from groups 9 and 14, three more than the plan's
estimate of 14: the mix has only one AO21 and one OA21 a group, so five of
the seven ANDs take two cells. ``dont_touch`` was cleared on these 17 alone
and set again after the rewiring.

The plan routes 31 nets, which is the bound of the ``nets_rerouted`` goal:
the 17 spare outputs, the 8 old next-state nets (now inputs of the new
gates), the 4 release nets that gain a load (the select, payload bit 1, the
reset ``net4298`` and the drop ``net809``) and the tie nets of groups 9
and 14.

Route
-----

The take stage destroys the wires of those 31 nets and routes them
globally. The route stage records the wire and via shapes and pins of the
56,280 other signal nets, runs the detailed router with the clock trunk and
leaf holds and the 1,450 reserved-track obstructions, and compares again:
every one kept its wiring in the first round, so no spare was passed over
and the second remedy (routing the changed nets with all others fixed) was
not needed. Both stages also check all 149,304 cells of release 1.2, fill
included, for master, place and orientation.

.. code-block:: text

   [INFO ECO-0170] Held nets: 56280 recorded, 31 to route.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ECO-0154] Cells: all 149304 cells of release 1.2, fill included, unchanged.
   [INFO ECO-0173] Detailed route: every net outside the change kept its wiring.

``runs/r14_metal_region.png`` shows the region (``make metal-region``): the
taken spares in red, the free spares of groups 9 and 14 in blue, the eight
``drop_total`` flops in green and the 31 nets in cyan.

New paths
---------

``make metal-timing`` times every path through a taken spare on the
layout's own extraction (the flow's final SPEF), one corner a session:
setup at SS and hold at FF, in both modes. Worst of each:

.. list-table::
   :header-rows: 1

   * - check
     - functional
     - shift
   * - setup at SS
     - +289.2 ps, payload to ``drop_total[0]`` through the clear (its
       crossing's 892.9 ps maximum delay)
     - +9,396 ps
   * - hold at FF
     - +52.1 ps, ``drop_total[0]`` through ``spare_g09_ao21_0``
     - +52.1 ps

The inverted clear drives 9 loads across both groups with a 165 ps slew at
SS; no BUFx4 was needed. The block's worst setup and hold are unchanged
(sign-off below).

Equivalence
-----------

``make metal-equiv``: the routed 1.3 netlist against the 1.3 RTL, through
its synthesized netlist's stages, ends EQUIVALENT in about a minute
(verdict lines in ``tools/``). Sign-off's ``equiv`` and ``rtl`` pass.

The fault test needs a decided difference on the release 1.2 netlist. The
first form, the 1.2 netlist against the 1.3 RTL, ended undecided after
20 minutes, as the release 1.1 fault test always has. ``make
metal-equiv-faults`` now compares the 1.2 netlist with the 1.3 netlist,
which the proof holds equal to the 1.3 RTL; both come from one database and
keep every register name, so the checker pairs registers by name. It ends
NOT-EQUIVALENT in under a minute, at the eight ``drop_total`` registers and
nowhere else, and the target checks exactly that. Given the 1.3 netlist on
both sides, the target fails.

Sign-off
--------

``signoff run signoff/aod_metal.toml -j 4 --record`` on commit 0587549, on
the 1.3 database, ``build/metal/synth/aod.v`` and ``eco/metal_design.json``,
in 102 minutes
(peak 14.1 GB for its process tree) beside the measurement runs of the
other levels:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        17 of 17 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=31
   SIGNOFF PASS aod_metal: 30 passed; not applicable: antenna, levels, faults, record

The frozen table keeps ports, pins, pin order, outline, placement, base
layers and clock tree against the release 1.2 final DEF, each with 0
changes. ``gatesim`` runs the bench, ``test=clear`` included, on the 1.3
netlist. The mutants of the 1.3 draw leave survivors 33 (all) and 100,
106 and 111 (control), each already listed with its proof attempt or
reason in ``tb/pending``; 29 of 30 and 17 of 20 are caught. Survivor 100's
proof attempt ended undecided twice (``make mutant-proof`` with
``tests/mutants/survivor100_lane_slot.patch``, 14 minutes, and with the
three resets named, 29 minutes; verdict lines in ``tools/``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r12)
     - release 1.3 (r14)
   * - setup, functional, SS
     - +38.4 ps
     - +38.4 ps (same path)
   * - setup, shift, SS
     - +2,948 ps
     - +2,948 ps
   * - hold, functional and shift, FF
     - +12.1 ps
     - +12.1 ps (same path, lane 3 ``next_word[61]`` to ``cur_word``)
   * - pass-through clock spread, SS and FF (own script)
     - 4.1 ps, 1.6 ps
     - 4.1 ps, 1.6 ps
   * - cells, cell area
     - 52,351, 8,051.6 um2
     - 52,351, 8,051.6 um2
   * - utilization after routing (own script)
     - 58.5%
     - 58.5%
   * - wire length
     - 441,621 um
     - 442,206 um (+585 um)
   * - power on the workload, TT
     - 93.2 mW
     - 93.2 mW
   * - static drop VDD, VSS (sign-off)
     - 0.73% (5.09 mV), 0.77% (5.41 mV)
     - 0.73% (5.09 mV), 0.77% (5.41 mV)
   * - drop at the M9 straps (own script)
     - 5.06 mV, 5.36 mV
     - 5.06 mV, 5.36 mV
   * - SLVT share (own script)
     - 9.8% (5,131 of 52,364)
     - 9.8% (5,131 of 52,364)
   * - free spares
     - 690 in 46 whole groups
     - 673; 44 whole groups, 6 left in group 9 and 7 in group 14
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

Own scripts
-----------

``make metal-checks metal-ir-feed`` ran the release 1.2 set on the 1.3
database, each with its fault test, and every one passed (103 verdict
lines, none failed; 63 minutes and 9.6 GB at most for the checks, beside
the whole run): the three rule checks (reserved tracks, padding, clock
trunks: 0, 0, 0), the router's check with the reserved tracks'
obstructions kept (0 markers), scan shift, the four-state reset run on the
1.3 RTL, the SLVT share, utilization, clock spread, hand-off SDC and model
checks, abstract, the repeat build of the views and the drop at the M9
straps. Two are new for 1.3:

- The chain report traced from the 1.3 netlist: 16 chains, 9,333 flops,
  92 tied spare flops left out (no spare flop was taken). Scan shift passed
  through all 16 chains.
- The spare inventory (``make metal-inventory``): 673 free and 17 taken, as
  the plan lists. Its fault test plants six faults (a free spare driving a
  net outside the plan, a taken spare missing from the plan, a free spare
  listed in it, a spare with one input off its tie net, a missing layout
  and a missing plan), and each fails.

The inventory also gives the reach of the free spares for the next ECO.
Around ``u_regs`` it now exceeds the 25 um of the 1.2 spare plan for six
functions: the nearest free inverter is 31.5 um from ``drop_total[0]``,
NOR2 32.9, AOI21 34.7, OA21 35.0, AO21 34.2 (from ``cfg_groups[2]``), NAND2
27.7, and a whole group 35.6 um. The inventory reports this as a warning,
not a failure, because taking spares is what empties a neighbourhood. BUF,
OAI21, XOR2, AOI22 and the flops are untouched, and all are within 25 um.

CI
--

``make check`` adds ``signoff run signoff/aod_metal.toml --only
lock,design,bench`` (73 s, 17 of 17 bench items) and ``make
metal-bench-faults``. ``.ci/run`` on a clean clone of commit 3c9ba70, with
an empty home folder and nothing else running on the machine, passed in
26 minutes (1,571 s). That is over the 20-minute aim. The time goes to the
sign-off command's early checks on the placed design (509 s, its SDC and
constrained checks), the bench with mutants and coverage (456 s of
mutants), the crossings check (131 s), the three patched benches (about
2.5 minutes, 1.3's among them) and synthesis, placement and the two proofs
(about 4 minutes). The 1.3 additions cost about 1.5 minutes.

Rebuild of the earlier releases
-------------------------------

A clone of commit a3192d3 (with the Makefile's include of ``eco/metal.mk``,
then uncommitted) ran ``make metal-layout`` from nothing in 7 minutes 45
seconds at 4 threads for the ECO stages, beside the measurement runs. The
final DEFs of releases 1.0 and 1.3 have the same sha256 as the working
build (fa72d1b7de77... and e44dede59c4f...). Those of 1.1 and 1.2 differ
only in a first comment line, ``# generated-by: laypnr ...``, that the
flow's final report writes and the project's own DEF step does not; which
of the two wrote the file last depends on make's view of the dates. Without
that line they have the sha256 of r10 and r12 (ea8cec17f4c2... and
1ab53a2f821f...).

Time and memory of make signoff (M-3)
-------------------------------------

Each whole run and each own script of the three existing levels was run
under ``scripts/step_time.py``, which wraps ``/usr/bin/time -v`` and also samples the summed resident memory of
the whole process tree every two seconds. All ran on the shared machine,
the own scripts 3 to 6 at once, beside the 1.3 work; the arrangement of each
is in ``build/times_m3/summary.txt``. ``/usr/bin/time -v`` of the two whole
runs started side by side:

.. code-block:: text

   Command being timed: "signoff run signoff/aod_eco.toml -j 4"
   Percent of CPU this job got: 398%
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:32:57
   Maximum resident set size (kbytes): 6905172
   Command being timed: "signoff run signoff/aod_spare.toml -j 4"
   Percent of CPU this job got: 405%
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:31:12
   Maximum resident set size (kbytes): 7261264

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory of the tree
   * - whole run, ``-j 4`` (1.0 alone; 1.1 and 1.2 side by side; 1.3)
     - 103, 93, 91 and 102 min
     - 14.9, 13.1, 13.3 and 14.1 GB (two side by side: 23 GB)
   * - scan shift and its fault test, each a netlist build
     - 23 to 31 min
     - 9.3 GB
   * - drop at the M9 straps, its fault test
     - 4 min, 19 to 26 min
     - 1.4 GB
   * - repeat build of the views
     - 11 to 19 min
     - 1.6 GB
   * - hand-off SDC check and its fault test
     - 5 to 9 min, 4 to 7 min
     - 5.5 GB
   * - 1.1 equivalence fault test (ends undecided by itself)
     - 15 to 23 min
     - 1.3 GB
   * - 1.3 own scripts as one step, 1.3 drop with fault test
     - 63 min, 16 min
     - 9.6 GB, 1.4 GB
   * - every other own script and fault test
     - under 7 min each
     - under 3 GB
   * - views of a level, synthesis, release 1.0 layout
     - 15 to 24 min, 0.2 min, 5.3 min
     - 1.6 GB

The whole runs are CPU-bound (about 380 CPU-minutes each) and set the
length. ``make signoff`` is now a set of timed steps in
``signoff/release.mk`` run by ``make -k -j 8``: each level's database,
views and synthesis are built as soon as the level below exists, each
whole run starts once its views exist, at most two at a time (two took
23 GB), the own scripts run in parallel with at most two netlist scan
builds at a time (9 GB each), each drop follows its level's whole run, and
``RELEASE=1`` gives every whole run ``--release``. The 1.1 equivalence
fault test was left without a time bound: it ends undecided by itself in
15 to 23 minutes, off the critical path. Each run leaves the step table in
``build/times/steps.tsv`` and prints it.

A schedule of the step graph with the measured times gives 232 minutes
(3.9 hours) for four levels from a clean clone: about 21 minutes to the
first views, two pairs of whole runs of about 100 minutes each, and the
1.3 drop. The own scripts end within about 145 minutes. A session must
land within six hours and the record and release commit take about 20
minutes, so a release run can start at the latest 1 hour 45 minutes into a
session, and should start within the first 1 hour 30 minutes. Not yet
measured: the four-level run itself, which is the release run r15.

What failed on the way
----------------------

- The fault test against the RTL ended undecided (above). A job with
  registers paired by name against the RTL was refused: the RTL reference
  names 17,898 registers differently.
- A measurement run of the release 1.0 configuration failed its
  ``rebuilt`` check, because an own script rebuilt ``build/flow/views`` at
  the same time; the reorganized ``make signoff`` takes the views as built
  (time and memory above).
- Survivor 100's proof attempts ended undecided.

Not run in r14: the release run of 1.3 (r15), which must come from a clean
clone in one ``make signoff RELEASE=1``.

Design review
=============

Before any design work the plan was read against the requirements in three
independent passes (ordinary operation; limits, errors and mode changes;
budgets), each working concrete cases through it. A second reading of the
plan added cases R2-1 to R2-6. Every finding below
changed the plan or the specification, and each has the test or run that
covers it. Bench runs are named by their plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - Five or six antennas use the complex 6x6 cover. Plain sign add/subtract gives a wrong magnitude and leaks other streams; with four symbols, channels 4 to 7 repeat 0 to 3.
     - Six-symbol mode rotates each bin by multiples of 60 degrees with shift and add before the read-modify-write. Channels at or above the antenna count are zero. The symbol count is a configuration field.
     - ``test=antennas`` (1, 2, 4, 5, 6 and 8 antennas against the model)
   * - DR-2
     - high
     - Block exponent and R normalization follow the data, so NDPs 6 dB or 36 dB apart report the same power.
     - The exponent (twice the block exponent, the R shift and the fixed gains) travels with the peak as ``res_pwr_man`` and ``res_pwr_exp``.
     - ``test=errors`` (case pair6db: two NDPs 6.02 dB apart against the model; cases fullscale, smallcal and loud for the ends of the exponent ranges)
   * - DR-3
     - high
     - Phase-gated clocks are closed during the synchronous reset, so registers behind them leave reset unknown.
     - Every clock gate is open while its domain's synchronized reset is asserted.
     - ``make reset-x`` (four-state simulation from an unknown start: no control output unknown after each domain's reset); sign-off gatesim from all ones and three random starts
   * - DR-4
     - high
     - A short ``rst_n`` pulse during a ring request is missed by the ring side; both sides then wait forever.
     - Each reset is held at least 40 ns. The ring side aborts its request when it sees the clk domain in reset; the clk side acts on a request only after seeing it low.
     - ``test=reset_core`` (``rst_n`` at 40 ns in each ring cycle of a transfer, then an access in the first cycle after reset), ``test=reset_ring``
   * - DR-5
     - medium
     - In tone-major order the read for (k, 2) comes before the write for (k, 1), and a term is lost.
     - A bin whose tone group is still in the read-modify-write pipeline is held.
     - ``test=order`` (cases tonemajor, onebin and onesym against the model)
   * - DR-6
     - medium
     - A reset or lost bin in mid-NDP leaves partial sums, and a normal-looking wrong angle follows.
     - Separation checks the (symbol, tone group) sequence, drops the NDP on a mismatch and counts it in ``res_flags`` and STATUS.
     - ``test=errors`` (missing, repeated and cut-short NDPs), ``test=reset_core`` (reset in mid-NDP)
   * - DR-7
     - medium
     - An all-zero NDP makes every grid point tie, and the divider computes 0/0.
     - A denominator that is not positive gives offset 0 and the no-peak flag.
     - ``test=errors`` (case zero)
   * - DR-8
     - medium
     - The pass-through valid flop is clocked ahead of the 256 gated data flops, beyond the port-register skew allowed.
     - The valid flop has a matching clock gate, so all 257 flops see one gate level.
     - Sign-off clocks check; ``make clock-spread`` on the routed design (the 257 flops within 1.7 ps of their mean at SS, run r07)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R2-1
     - high
     - A table or configuration reload that overlaps an NDP mixes old and new values, and nothing flags it. After a reset the next NDP uses reset values and unloaded tables.
     - CTRL.enable, cleared by reset. NDPs start only while it is set, and table and configuration writes are done only while it is clear and the estimator is idle.
     - ``test=ring`` (writes refused while enabled and while busy), ``test=reset_core`` (no result until firmware sets enable again)
   * - R2-2
     - medium
     - The fate of an NDP that arrives during an estimate was open, and one reading breaks the 20,000-cycle bound.
     - From an NDP's last bin until its result is taken, a starting NDP is discarded whole and counted once; ``fft_ready`` does not stall for it. From release 1.1 a start bin in the take cycle itself begins a new NDP (ECO-1 to ECO-4 below).
     - ``test=busy``
   * - R2-3
     - medium
     - "Bin order is free" against a sequence check on an unstated order: an FFT in natural order never gets a result, and recovery after a cut-short NDP loses the next one.
     - The specification fixes the tone-group subcarriers and two orders (symbol-major, tone-major) selected by CONFIG. A start bin always begins a new NDP.
     - ``test=errors`` (cut-short NDP followed by a whole one), ``test=order``
   * - R2-4
     - medium
     - No rule for a peak on the grid edge, so model, RTL and firmware can differ.
     - The grid is 32 azimuths (wrapping) by 16 elevations (not wrapping), azimuth fastest. An elevation edge peak gets offset 0 on that axis without the no-peak flag.
     - ``test=errors`` (case edges: az = 31, el = 0, el = 15)
   * - R2-5
     - medium
     - A ring answer that returns from the core clock has no slot on the ring output.
     - Each frame is answered in place (accepted, busy or length error); the outcome and read data stay in the ring domain and return in place in a later poll frame.
     - ``test=ring``
   * - R2-6
     - medium
     - After a ring reset in mid-frame, data words can be taken as a header.
     - Frames are separated by an idle cycle. After reset the node neither parses nor forwards until ``rng_i_valid`` has been low. A frame of the wrong length has no effect.
     - ``test=reset_ring`` (including writes cut by a ring reset, with the tables checked after), ``test=ring`` (long and short frames)

Found in verification
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V-1
     - medium
     - At a fast ring clock a read finished between a poll's outcome slot and its data slot: the poll showed pending with the value already in the data slot.
     - Both slots answer from one snapshot taken at the outcome slot; the interface specification says so.
     - ``test=ring`` (32 reads polled back to back at a 2 ns ring clock; the RTL before the fix fails it)

Closure review
--------------

A reading of the routed block at run r07 (documents, scripts, run records and
the layout picture) found the cases C-1 to C-3, and one of the hand-off
views and tests found H-1 to H-5.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C-1
     - high
     - A chip wire of minimum width on a reserved M6 or M7 track beside a 0.16 um strap sits 0.032 um from it, where the LEF asks 0.072 um. The router's check with the obstructions kept read 196 markers, so those tracks were not free.
     - Straps of single 0.032 um tracks, two a strap on the first and third free track of a group, at half the pitch (floorplan document, power grid). The layout rule check holds every shape to half a minimum width plus the LEF's spacing from each reserved track.
     - ``make layout-rules`` (fails on the r07 layout with 5,844 shapes, passes at r08), its fault test (a planted 0.16 um strap), ``make -f flow/flow.mk reserved-drc`` (0 markers at r08); run r08
   * - C-2
     - medium
     - The flow's drop analysis read 6.1% and 7.1% where sign-off read 1.09% and 2.09%.
     - The flow's analysis feeds each rail at its M9 pin shapes, as sign-off does, and still reads 6.35% and 6.10% at r08. The difference is the power: the timer's default activity at the slow corner (160 mW, about 120 mW of it logic, clock gates ignored) against the workload's NDP (93.2 mW, 84.0 mW of it SRAMs). With sign-off's power of each instance and the same feed the own analysis reads 5.06 and 5.36 mV against sign-off's 5.09 and 5.41 mV (0.73% and 0.77%). Sign-off now averages the power over the NDP alone, not over the table loading before it.
     - ``make ir-feed`` and its fault test; sign-off ``ir``; run r08
   * - C-3
     - low
     - Three macro pairs stood back to back with obstructions meeting at zero spacing, and the router warned of it.
     - The macro LEF allows no abutment, so the backs keep 0.216 um, three times the widest M1 to M4 spacing.
     - Router log of run r08 (no warning), ``make floorplan-check``
   * - H-1
     - medium
     - The hand-off SDCs sourced a Tcl file of the sign-off tool's installation for the port budgets, which the chip team does not have.
     - The hand-off SDCs are written from the final layout with each clock's reference register named.
     - ``make handoff-check`` (port slacks of the hand-off SDCs in plain STA equal to those of ``constraints/`` timed as sign-off times them, at SS and FF; the latter in openroad since r21) and its fault test
   * - H-2
     - medium
     - The timing models and the abstract were not compared with the layout.
     - An own check times the ports from each model and from the flat routed block, and holds the abstract's pins, size and reserved tracks to the DEF. The views are committed and listed for sign-off's rebuilt check.
     - ``make model-check abstract-check views-repeat`` and their fault tests; sign-off ``rebuilt``
   * - H-3
     - medium
     - ``rng_rst_n`` was applied at one offset of a crossing access only, and the three resets together only at start-up.
     - The bench sweeps ``rng_rst_n`` alone and all three resets together over ring cycles -2 to 8 of an access, and resets all three in mid-traffic.
     - ``test=reset_ring``, ``test=reset_all``
   * - H-4
     - low
     - Two mutants survived: one in ``aod_bsc`` visible only with ``scan_en`` high, one in ``aod_ref`` called equivalent by reasoning.
     - ``test=scan_capture`` raises ``scan_en`` with the estimator idle and while an estimate runs, and checks that the gated registers capture as specified; on the routed netlist it shifts every chain instead. It does not catch the ``aod_bsc`` mutant, which changes the neighbour phase only when ``start`` arrives outside IDLE, and the sequencer never gives that. The ``aod_ref`` mutant was given to the equivalence checker on the whole design (``make mutant-proof``), which ended without a verdict twice: after 10 minutes as committed, and after 39 minutes with the three resets named (excerpt in ``tools/``); at the unit alone the two differ, since they agree only in the context of the sequencer. Its fault test, a mutant that does change the result, also ends without a verdict rather than as a difference, so on this design the checker decides changes of this kind neither way. Both stay listed misses.
     - ``test=scan_capture``, ``make mutant-proof`` (not passing), ``make mutant-proof-faults``
   * - H-5
     - low
     - The three-lane estimate time was derived from the specification's share, not measured.
     - The workload runs on a copy of the RTL at four, three and two lanes: 13,558, 15,139 and 18,196 cycles, against the bound's 13,584, 15,168 and 18,228.
     - ``make lanes`` and ``make lanes-faults``

Checks of the first review that found no fault: the schedule (about 15,140 cycles at three
lanes, 18,200 at two and 13,600 at four, against 20,000), the three memory
word layouts, the 16-bit store width for an eight-symbol sum, the two-cycle
read-modify-write on single-port macros, the SRAM read and write paths with
the 10% derate, the lane loops, the pass-through halves, the outline at 52%,
pins per edge, scan chain lengths and static IR drop with the macros' 43 mW.

Release 1.1 change
------------------

Release 1.1 lets a start bin that is accepted in the cycle in which the
previous result is taken begin a new NDP. The change is made as an ECO on the
routed release database. One reading of the requirements, the plan of the
change and the released design looked for faults of the change across
function, limits and budgets, and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - ECO-1
     - medium
     - Eight antennas, eight symbols, 245 groups, a result waiting and a start bin taken in the take cycle. If only the fan-in cones of the changed registers are copied into the layout, ``state``, ``v1`` and ``fft_ready`` follow the new logic, but the enables of three clock gates of separation (``u_gate_expect``, ``u_gate_s1``, ``u_gate_mag``) still see the release ``begin_ndp``. The stage-1 and expected-bin registers keep the old NDP's values, the second bin mismatches and the NDP is dropped as in 1.0.
     - The ECO patches the one net: a gate (``est_busy`` and not the take) stands in front of every load of ``est_busy`` in separation, so every register and clock-gate enable behind it follows.
     - Sign-off ``equiv`` and ``rtl`` of ``signoff/aod_eco.toml`` and ``make eco-equiv`` (ECO netlist against the patched RTL, run r10); the take-cycle sections of ``test=busy`` on the ECO's routed netlist (sign-off ``gatesim``, run r10)
   * - ECO-2
     - medium
     - Sweeping replaced cones removes cells, and placing resized cells again moves them, and each fails a placement keep of the frozen layout. A goal on moved cells would contradict the keep list.
     - The ECO keeps ports, pins, pin order, outline and placement, with goals of no cell removed and none moved and a bound on cells added. Start cells are locked while the legalizer runs, and repair may only size new cells and add buffers.
     - Sign-off ``frozen`` and ``goals`` of ``signoff/aod_eco.toml`` (2 cells added, 0 removed, 0 moved, run r10)
   * - ECO-3
     - medium
     - With the release design file, the ECO netlist fails the release ``test=busy``, which expects the drop, ``rtl`` compares with the 1.0 RTL, and the committed models can match only one database, since the ``res_ready`` setup arc grows from 8 ps to over 100 ps.
     - ``signoff/aod_eco.toml`` names ``eco/design.json`` with the patched RTL and testbench copies, and its own synthesized netlist. The 1.1 views are committed in ``views_eco/`` under that configuration's rebuilt check, and ``views/`` stays the 1.0 set.
     - Whole sign-off runs of both configurations in one ``make signoff`` (run r11)
   * - ECO-4
     - low
     - The ECO's legalization and incremental routing run outside the flow's stages, so the padding and the clock trunk and leaf layer holds would not apply, and the router can reroute neighbours and trunks.
     - The ECO script sources the flow's padding hook before legalizing and gives the router the trunk and leaf layer holds before global and detailed routing. It checks that the reserved tracks' obstructions are all still in the database.
     - ``layout-rules`` and ``reserved-drc`` on the ECO database and sign-off ``clocks`` (run r10)

The same reading found no fault in the take-cycle start cycle by cycle
against ``est_busy``, ``result_pending``, the drop count, STATUS and the model,
in a single-symbol single-group NDP, in an enable write, a reset, drop
saturation or a dropped NDP at or next to the take, and in the budget of the
new path from ``res_ready``. A result load and a take never share a cycle.

Release 1.2 change
------------------

Release 1.2 is the release 1.1 database with spare-cell groups added, so
that a later fix can be made in metal and vias alone. A reading of the plan
of the change against the requirements and the release 1.1 design found the
cases S-1 to S-5, and the plan was fixed for each. Figures are from run r12.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S-1
     - medium
     - On a square 25 um grid the centre of each square is exactly 25 um from its four groups. Packing moves a group by up to 3 um, and points on macros move 8 um or more, so a lane register at (163.0, 112.5) um ends up 25.5 um from its nearest group.
     - A staggered lattice (rows 19 um apart, groups 38 um apart along a row, alternate rows offset by 19 um), with points moved off the macros and the fence, and a second pass that adds a group beside each register beyond 22 um. The goal on ``cells_added`` is set from the count placed.
     - ``make spare-reach`` after placement and on the final database (worst 21.95 um, run r12), and its fault test, which moves group g41 by 10 um and sees the check fail
   * - S-2
     - medium
     - The release 1.1 fix rebuilt from a first mix (an AOI21xp5 and an inverter for the AO21x2, a BUFx2 for the BUFx3) adds about 64.6 ps at SS, against the path's slack of +63.9 ps.
     - AO21x2 and OA21x2 in SLVT, one of the two inverters in x2, and a BUFx4.
     - Trial of the spares (``make spare-trial``), with the arcs of the taken AO21x2 and BUFx4 at the release 1.1 loads (run r12)
   * - S-3
     - medium
     - The database refuses to change the connections of a dont_touch instance. A dont_touch set before the tie connections and ``global_connect``, or left on a spare that a later ECO takes, stops the ECO.
     - The stage sets dont_touch as its last edit. A later ECO clears it on the spares it takes.
     - The trial, with 11 spares rewired and routed in metal alone, no database error and the base layers unchanged (run r12)
   * - S-4
     - low
     - The 92 tied spare flops look like scan flops on no chain. A taken spare flop stitched in metal changes chain lengths that an ECO would read from the release report.
     - The chain report is traced from each database's own netlist and leaves out the tied spare flops, with the reason. A taken flop joins a chain of its own clock domain.
     - ``make spare-chains`` (16 chains, 92 flops left out) and scan shift through all 16 chains on the 1.2 database, and the chain report's fault test (run r12)
   * - S-5
     - low
     - About 700 cells in former fill gaps beside start cells can cost pin access. Detailed routing then reroutes start nets, clock leaf nets included (FF hold +12.1 ps), and no goal shows it.
     - One site of padding beside every spare, a goal of ``nets_rerouted`` at most the number of tie nets, and clock spread and FF hold read again. Beyond the review, the layout showed two more causes. The scan flop's M2 pins and obstructions shorted release M2 wires at 28 spares, and 4 release nets were rerouted to reach tie pins. Both were resolved by moving the spares, not the wires.
     - Sign-off ``frozen`` and ``goals`` of ``signoff/aod_spare.toml`` (``nets_rerouted`` 46, the tie nets alone, run r12)

The same reading found no fault in function and equivalence with tied inputs
and open outputs, in scan shift with the chains unchanged, in the tied flop
clocks outside the clock walks, or in the tie-net loading of about 37 input
pins a net. Nor did it find one in the padding of the one four-input spare,
the reserved tracks and trunks with the 1,450 obstructions kept, fill outside
the frozen counts, area, SLVT share, leakage, the registers of the
pass-through fence, or the time that the release 1.2 configuration adds to
``make signoff``.

Release 1.3 change
------------------

Release 1.3 lets firmware clear the STATUS drop total with a CTRL write of
bit 1, made as a metal-only ECO from the release 1.2 spares. A reading of
the plan against the requirements, the released RTL and ECO scripts, the run
records and the sign-off notes on frozen layouts found the cases M-1 to M-3,
and the plan was fixed for each. Figures are from run r14.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M-1
     - high
     - ``acc_req`` can be high in the first cycle of a clk-domain reset, because ``armed`` clears one edge later. With a drop in that cycle, a bit 0 of ``clear ? drop : next`` loads 1 where the RTL resets the total to 0, and a STATUS read after a one-cycle reset gives 0x0100.
     - Bit 0 is ``(clear & !rst) ? drop : next``, so the reset keeps its priority over the clear, at the same cell count (a NOR2 of the inverted clear and the reset).
     - Equivalence of the ECO netlist with the 1.3 RTL (``make metal-equiv`` and sign-off ``equiv``, run r14). The bench case test=clear with ``rst_n`` falling next to a clear in a run of drops gives a total of 0, but ``rst_n`` of 40 ns holds the reset for several cycles, so the bench alone cannot tell which of the two wins in that one cycle; the proof does.
   * - M-2
     - medium
     - In release 1.2 the first tie route rerouted 41 release nets, a clock leaf among them, and only moving spares cured it. In 1.3 no cell may move, so a disturbed neighbour would fail ``nets_rerouted`` with no remedy left.
     - Every net outside the change is held and its wire and via shapes compared after the route. A disturbed neighbour makes the route stage list the spares beside it, which the next round passes over for the next-nearest free spare of each function. Routing the changed nets with all others fixed and bringing back only their wiring remains the second remedy; it was not needed.
     - The route stage's comparison of 56,280 held nets (none changed in the first round), and sign-off ``frozen`` (``base_layers``, placement, clock tree) and ``goals`` (``nets_rerouted`` at most 31) of ``signoff/aod_metal.toml`` (run r14)
   * - M-3
     - medium
     - ``make signoff`` from a clean clone took 60, 133 and about 210 minutes for one, two and three levels, about 75 minutes a level, so four levels would leave no room for a release run in a session that must land within six hours.
     - Wall time and peak memory of each whole run and own script measured first; whole runs side by side within the measured memory, own scripts in parallel, each level started as soon as its database exists, and ``RELEASE=1`` giving every whole run ``--release``.
     - The measurement in the r14 record, and the four-level release run of release 1.3 (r15): ``make signoff RELEASE=1`` from a clean clone, exit status 0 in 212 minutes, time per step in the r15 record

Release 1.4 change
------------------

Release 1.4 adds the 1.2 GHz speed grade: a new layout of the release 1.3
function from synthesis, with ``clk`` at 833.33 ps, for the release 1.3
slot. The cases F-1 to F-4 are the faults that such a layout can bring, each
with its fix and the test or run that covers it. Run r16 is the placement
and bench run of the 1.2 GHz grade, and r17 its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F-1
     - high
     - A new layout places its pins afresh, so they move from their release 1.3 places, and the 1.2 GHz block no longer fits the slot of release 1.3.
     - Every pin is fixed before placement at its release 1.3 place, from a table generated from the release 1.3 final DEF (``fast/pins.txt``, ``make fast-pins``).
     - Sign-off ``frozen`` of ``signoff/aod_fast.toml`` (ports, pins, pin order and outline against the release 1.3 final DEF), ``make fast-pin-compare`` (the 1.4 abstract against ``views_metal/aod.lef``), ``make fast-pins-placed`` and ``fast-pins-final`` (the placed and the final DEF against the table), with the fault tests ``fast-pin-compare-faults`` and ``fast-pins-faults``; run r17: 0 changes to ports, pins, pin order and outline, 716 abstract pins equal
   * - F-2
     - high
     - The bench checks every whole NDP against the schedule bound ``36 (G + ceil(512/L) + ceil(4/L)) + 120``, 13,584 cycles at ``L = 4`` and ``G = 245``, against 13,558 measured. An RTL change for the faster clock that added cycles would exceed it, and the grades would no longer share their cycle counts.
     - No RTL change was needed, so the release 1.3 RTL is used as it is and the bound is untouched.
     - The locked bench on the release 1.3 RTL at 833.33 ps (``make fast-bench-signoff``, 17 of 17 items passed, estimate 13,558 cycles), ``make fast-lanes`` (13,558, 15,139 and 18,196 cycles at four, three and two lanes, each within its bound), run r16; the bench on the 1.4 netlist (sign-off ``gatesim``, 24 of 24 items), run r17
   * - F-3
     - low
     - The ``clk`` period must not exceed 0.83333 ns. A period written as 833.333 ps, or an SDC that no longer follows from the 1.12 GHz file, would time the block at a clock other than the locked one.
     - The functional SDC gives 833.33 ps and is generated from the 1.12 GHz file with only the period line changed. The design file gives 0.83333 ns.
     - Sign-off ``sdc`` of ``signoff/aod_fast.toml``, ``make fast-sdc-check`` and its fault test ``fast-sdc-check-faults`` (a copy at 833.333 ps fails); run r17: sign-off `sdc` 22 of 22 items
   * - F-4
     - low
     - The static drop takes each SRAM at its full-activity power, 3 and 5 mW at 1.12 GHz. At 1.2 GHz those values understate the SRAM power, and the drop reads low.
     - The locked limits of the 1.2 GHz grade scale the SRAM powers by 15/14, to 3.22 mW for ``fakeram_256x64`` and 5.36 mW for ``fakeram_256x128``.
     - Sign-off ``ir`` of ``signoff/aod_fast.toml`` and the drop at the M9 straps on the 1.4 database (``make fast-ir-feed``); run r17: 0.78% and 0.83% at sign-off, 0.75% and 0.79% at the M9 straps

Release 1.5 change
------------------

Release 1.5 lays the 1.2 GHz grade out again as ``aod_fast_b``, with hold
repaired where it arises and kept off the paths that setup needs. The cases
RC-1 to RC-4 are the faults that such a layout can bring, each with its fix
and the test or run that covers it. Run r19 is the census of release 1.4
and the first recovered layouts, and r20 the sign-off of ``aod_fast_b``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RC-1
     - medium
     - The global route stage's stock repair has the 15 ps hold margin and no setup margin, on its own parasitics. It can put hold buffers back on segments that setup needs, as in 1.4, and it holds setup at 0 ps in a timer that reads some 8 to 11 ps from sign-off, so a +20 ps goal fails. A hold endpoint that a setup guard blocks is first seen at sign-off.
     - Both repairs that add hold buffers run under one guard (``fast_b/repair.tcl``): every clock's setup uncertainty is raised by the stage's margin (20 ps at the tree, 15 ps at global route, from the measured offsets), a hold buffer with a load under the margin behind it stops the run, and so does a hold endpoint left below 0. ``scripts/hold_census.tcl`` counts 1.4 and 1.5 over the same stages.
     - ``make fast-census`` (1.4: 8,568) and ``make fast-b-census`` with its limit of 4,284, fault test ``make hold-census-faults`` (11 cases); the guard's lines in the stage logs (0 loads under the margin, no endpoint below 0); sign-off ``slack`` and ``goals`` of ``signoff/aod_fast_b.toml``; the flow's final report; runs r19 and r20
   * - RC-2
     - medium
     - The platform's cell list bars the kit's hold buffers, so chains are of the smallest allowed buffer. Changing the list or ``flow/clock_post.tcl`` changes the platform copy and hook that 1.0 to 1.4 share and breaks their DEF records.
     - The variant has its own list (``fast_b/dont_use.txt``, the platform's less HB2xp67 to HB4xp67), taken by its repairs only, and its own hooks, which call the shared ones. ``flow/`` and ``fast/`` are unchanged.
     - ``make fast-b-dont-use-check`` and its fault test (6 cases); the DEF-record step of ``make signoff`` on 1.0 to 1.4; the router's check and sign-off ``drc`` and ``routing`` on the 1.5 database, which holds the kit's hold buffers; run r20
   * - RC-3
     - medium
     - SRAM hold binds at FF, where the model's 50 ps is unchanged and the tree is 0.6 times as long. An offset set at SS, or against the drivers' mean, leaves about one buffer on each SRAM input.
     - Each SRAM is clocked 50 ps at FF ahead of its earliest driving register (``fast_b/sram_offset.tcl``), with the offset derived in the floorplan document. Its SS cost is read against the register-to-SRAM setup slack.
     - The table of SRAM arrivals against the earliest and mean drivers at SS and FF (``make fast-hold-reading`` and ``fast-b-hold-reading``), the census's SRAM-input class (177 in 1.4, 0 in 1.5), the register-to-SRAM setup slack at SS (+171.2 ps); runs r19 and r20
   * - RC-4
     - low
     - A new chain order by clock arrival replaces the stitch's own code and can put a synchronizer's first stage at a chain end, which fails sign-off ``crossings``. CI reads the chains at global placement, but the shipped chains are made after the tree.
     - The order keeps each chain's flops, first flop and last flop, and stops the run if a chain would end on a first stage. ``scripts/chain_check.py`` checks the count, lengths, one clock a chain and the chain ends on the final netlist and on the tree stage's netlist.
     - ``make fast-b-chain-check`` and ``fast-b-chain-check-cts``, fault test ``make fast-b-chain-check-faults`` (7 cases, one a chain ending on ``u_cdc.u_sync_req.meta``); sign-off ``crossings`` of ``aod_fast_b``; scan shift through every chain; run r20

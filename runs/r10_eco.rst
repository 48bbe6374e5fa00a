r10: release 1.1 ECO on the release database
=============================================

Release 1.1 lets a start bin that is accepted in the cycle in which the
previous result is taken begin a new NDP. In the RTL the change is one term:
separation's busy becomes ``est_busy & !res_taken`` (``eco/rtl.patch``). The
release RTL, testbench, constraints and flow are unchanged, and ``make``
still builds the release database (final DEF equal to r08's). The ECO is
made on that routed database by the scripts in ``eco/``, run by
``make eco-layout`` on 8 threads in under a minute.

The patch
---------

The release netlist has one load of ``est_busy`` in separation,
``u_sep._08503_/A``, reached from the register's inverted output through one
repair buffer (``rebuffer5519``), which also feeds a scan input. The load
therefore sees the complement, and the new gate gives it
``not est_busy, or res_valid and res_ready``: one AO21 taking the core side
of the ``res_valid`` output buffer and the ``res_ready`` input buffer, and
the buffer's net. The script finds the load by walking the register's output
through buffers and inverters, and stops with an error if a load sees the
true value or if the loads sit on more than one net.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 2: ``u_sep.eco_busy`` (AO21x2, SLVT, at 117.5, 152.3 um beside the
       result port) and ``load_slew14556`` (BUFx3, at 117.6, 105.3 um)
   * - cells resized, moved, removed
     - 0, 0, 0 (release fill: 91,276 cells back in place under their own
       names, 3 left out under the new cells, 7 new fill cells)
   * - nets rerouted
     - 5: ``net369`` (``res_ready``), ``net726`` (``res_valid``),
       ``net5519`` (``est_busy``, inverted), ``u_sep.eco_busy_n`` and the
       buffer's output net
   * - detailed routing
     - 2 s, 0 violations; wire 440,786 um (+164 um)

The stages save ``1_patch.odb`` (patch, legalization, repair, global route),
``2_route.odb`` and ``6_1_fill.odb``; the flow's final report then writes
``6_final.odb``, its netlist and parasitics, and the flow's stream-out the
GDS. Start cells are locked while the legalizer runs, and repair may only size
the new cells and add buffers, because every start cell is under
``dont_touch`` then. The padding hook is sourced before the legalizer, the
trunk and leaf layer holds are given to the router before global and
detailed routing, and the script checks that the 1,450 reserved-track
obstructions are still in the database.

What failed on the way
----------------------

- The gate as first placed, an AO21x1 driving about 140 um of wire to
  separation, missed setup by 48.9 ps on placement estimates, with a slew of
  351 ps at the AND2 (limit 320 ps). ``repair_design`` cured it at the cause:
  the gate became AO21x2 and one BUFx3 went halfway (+22.3 ps on placement
  estimates, +56.7 ps on global routes).
- ``repair_timing -setup`` over the whole design on placement estimates then
  chased release paths that read -25.9 ps there (``u_sep.bexp``) and +14.5
  ps on global routes, and added 19 buffers. It now runs only when a path
  through the new gate misses, which it does not.
- The route stage read the record of the start cells as a Tcl list without
  quoting, so every name with an escaped bracket was lost and 18,987 start
  cells counted as removed. The record is now written as lists.

Before and after
----------------

Sign-off figures of r08 (release) and of the ECO's whole run, which was
made with ``--record``. The ``res_ready`` row is the own report of
``make eco-paths`` on each layout's parasitics from the flow (SS, 5% OCV).

.. list-table::
   :header-rows: 1

   * - figure
     - release (r08)
     - ECO (r10)
   * - setup, functional, SS
     - +38.4 ps
     - +38.4 ps (same path)
   * - setup, shift, SS
     - +2,948 ps
     - +2,948 ps
   * - hold, both modes, FF
     - +12.1 ps
     - +12.1 ps (same path)
   * - worst path from ``res_ready``, SS
     - +241.5 ps (to ``u_ref.res_valid``)
     - +63.9 ps (through the new gate to ``u_sep.expect_group[7]``; the
       clock gate enable of ``u_gate_s1`` at +64.8 ps)
   * - cells, cell area
     - 51,613, 7,956.1 um2
     - 51,615, 7,956.3 um2
   * - utilization after routing
     - 58.2%
     - 58.2%
   * - wire length
     - 440,622 um
     - 440,786 um
   * - static drop VDD, VSS (sign-off)
     - 0.73%, 0.77%
     - 0.73% (5.09 mV), 0.77% (5.41 mV)
   * - drop at the M9 straps (own script, TT)
     - 5.06 mV, 5.36 mV
     - 5.06 mV, 5.36 mV
   * - SLVT share
     - 9.8%
     - 9.8% (5,039 of 51,628)
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20 (see below)

The path from ``res_ready`` at SS on the ECO layout:

.. code-block:: text

   617.3 v res_ready (in)
   642.3 v input369/Y (BUFx2_ASAP7_75t_L)
   675.2 v u_sep.eco_busy/Y (AO21x2_ASAP7_75t_SL)
   720.0 v load_slew14556/Y (BUFx3_ASAP7_75t_L)
   768.7 v u_sep._08503_/Y (AND2x2_ASAP7_75t_L)
   988.8   data arrival time
  1052.7   data required time
    63.9   slack (MET)

Sign-off of the ECO
-------------------

``signoff run signoff/aod_eco.toml --record``, on the ECO database, its
synthesized patched RTL (``make eco-synth``) and ``eco/design.json``, in
24 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
           pass cells_added: 2 (at most 4)
           pass cells_removed: 0 (at most 0)
           pass cells_moved: 0 (at most 0)
   figures: cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5
   SIGNOFF PASS aod_eco: 30 passed; not applicable: antenna, levels, faults, record

``gatesim`` ran the patched bench, with its take-cycle sections of
``test=busy``, on the ECO's routed netlist. ``make eco-equiv`` proved that
netlist equal to the patched RTL. Its fault test gives the release netlist
to the same proof, which must not pass: the checker ends it without a
verdict rather than with a trace (excerpts of both in ``tools/``).

The own scripts and their fault tests ran on the ECO database as on the
release one (``make eco-checks eco-ir-feed``): the three rule checks
(reserved tracks, padding, clock trunks: 0, 0, 0), the router's check with
the reserved tracks' obstructions kept (0 markers), the scan shift through
all 16 chains, the four-state reset run on the patched RTL, the SLVT share,
utilization, the pass-through clock spread (1.6 ps at FF), the hand-off SDC
and model checks, the abstract check, the repeat build of the views, and
the drop at the M9 straps with this run's power. Every fault test passed.

The 1.1 views are committed in ``views_eco/``. The abstract gains the
obstructions of the rerouted nets, and the ``res_ready`` setup arc at SS
goes from 8.3 ps to 185.9 ps.

Left open
---------

- The mutants check draws its mutants from the patched files, and its draw
  differs from the release's. Survivor 106 (control) holds ``z_we`` at 1 in
  the load of one word of the Z store in covariance (``aod_cov``, bank 1,
  word 7). ``z_idx``, ``z_i`` and ``z_q`` change only with ``z_we``, so
  while ``z_we`` is low the word reloads the value that it already holds,
  and no test can see it. The same survivor exists in the release RTL, whose
  draw did not take it. It was given to the equivalence checker as survivor
  33 was (``make mutant-proof`` with its patch in ``tests/mutants/``), which
  ended without a verdict after 10 minutes. Equal behaviour rests on the
  reasoning above, and the survivor stands in ``tb/pending``.
- The port's own budget of 360 ps stands as in 1.0; the new path leaves
  63.9 ps of it.

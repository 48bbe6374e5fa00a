r12: release 1.2 spare cells on the release 1.1 database
========================================================

Release 1.2 is the release 1.1 ECO database with 46 groups of spare cells,
so that the next fix can be made in metal and vias alone. Each group holds
two inverters (x1, x2), a BUFx4, two NAND2, two NOR2, an AOI21, an OAI21,
an AO21x2 and an OA21x2 in SLVT, an XOR2, an AOI22 and two scan flops, with
one tie-low cell whose net takes every spare input. The groups sit on a
staggered lattice (rows 19 um apart, 38 um along a row, alternate rows
offset by 19 um), moved off the macros and the pass-through fence, with a
second pass beside the registers farthest from a group. The floorplan
document derives the mix and the lattice (spare cells).

The ECO is ``make spare-layout`` on the routed release 1.1 database
(``eco/spare.tcl``, ``eco/spare_route.tcl`` and the 1.1 fill stage, in the
flow's ``spare`` variant, 8 threads). Placement with the tie routes took
1 minute 23 seconds over three rounds, and fill, final report and
stream-out 45 seconds.

Placement and route
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - groups
     - 46: 44 lattice points, of which 20 moved off macros, the fence or
       the core edge, and 2 added by the second pass
   * - cells added
     - 736: 690 spares and 46 tie cells, 95.24 um2
   * - reach
     - 9,333 registers, the farthest 21.95 um from a group
       (``u_cov.g_acc[26].g_off.im[23]``, group g24), after placement and on
       the final database
   * - largest group box
     - 8.7 x 4.9 um (group 21); the others within 7.3 um
   * - cells resized, moved, removed
     - 0, 0, 0 (release fill: 90,303 cells back under their own names,
       980 left out under the spares)
   * - nets rerouted
     - 46, the tie nets alone; no release net has a changed wire or via
   * - detailed routing
     - 0 violations, 0 antenna violations; wire 441,620 um (+834 um)

Every release cell is locked while the legalizer runs, with the flow's
padding hook and one site of padding on each side of every spare. The
script stops if a release cell moved, changed master or lost a
connection, and compares the wire and via shapes of all 56,248 release nets
before and after detailed routing.

What failed on the way
----------------------

- The first route rerouted 41 release nets, a clock leaf net among them.
  The router's rule check on the placed database, before any tie route,
  showed 55 markers, all on M2: the SDFHx1 has pins and obstructions on M2,
  where fill had none, and release M2 wires crossed the spare flops' sites
  (23 shorts with the flops' own shapes, 17 with their tie pins). The
  placement stage now runs the rule check after each legalization and holds
  a marked spare off its sites with a blockage: 28 spares in the first
  round, none after the eighth.
- With the flops clear, the tie routes still moved 4 release M2 wires
  (``bus_o_data[220]``, ``u_cov._07056_``, ``u_cov._01723_`` and a lane
  net) to reach a spare pin below them, cutting each into M3. The route
  stage now names the spares beside each changed shape and stops; make holds
  those sites clear and runs placement and route again. Round two left one
  (``bus_o_data[220]`` beside ``spare_g21_nor0``), round three none.

Sign-off
--------

``signoff run signoff/aod_spare.toml --record -j 8`` on the spare database,
the synthesized patched RTL of release 1.1 and ``eco/design.json``, in 50
minutes on a machine that was also running the own scripts:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 92 changes
           note: logic: frozen.except allows 92 changes
   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        8 of 8 items passed
   figures: cells_added=736 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=46
   SIGNOFF PASS aod_spare: 30 passed; not applicable: antenna, levels, faults, record

The frozen table keeps ports, pins, pin order, outline, placement, clock
tree and logic against the release 1.1 DEF, with the spare and tie cells
alone excepted. The 92 changes that the exception allows are the spare
flops, which the clock tree and logic checks see as added registers.

Before and after
----------------

Sign-off figures of r10 (release 1.1) and of this run. The clock spread and
drop rows are the own scripts on each database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r10)
     - release 1.2 (r12)
   * - setup, functional, SS
     - +38.4 ps
     - +38.4 ps (same path)
   * - setup, shift, SS
     - +2,948 ps
     - +2,948 ps
   * - hold, functional and shift, FF
     - +12.1 ps
     - +12.1 ps (same path, lane 3 ``next_word[61]`` to ``cur_word``)
   * - pass-through clock spread, SS and FF
     - 4.1 ps, 1.6 ps
     - 4.1 ps, 1.6 ps
   * - cells, cell area
     - 51,615, 7,956.3 um2
     - 52,351, 8,051.6 um2
   * - utilization after routing
     - 58.2%
     - 58.5%
   * - wire length
     - 440,786 um
     - 441,620 um
   * - power on the workload, TT
     - 93.2 mW
     - 93.2 mW (leakage 1.80 mW)
   * - leakage of the spares (own script)
     - none
     - 2.07 uW at TT, 15.5 uW at SS
   * - static drop VDD, VSS (sign-off)
     - 0.73%, 0.77%
     - 0.73% (5.09 mV), 0.77% (5.41 mV)
   * - drop at the M9 straps (own script, TT)
     - 5.06 mV, 5.36 mV
     - 5.06 mV, 5.36 mV
   * - SLVT share
     - 9.8% (5,039 of 51,628)
     - 9.8% (5,131 of 52,364)
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 17 of 20

Own scripts
-----------

``make spare-checks spare-ir-feed`` ran the release 1.1 set on the spare
database, each with its fault test, and every one passed: the three rule
checks (reserved tracks, padding, clock trunks: 0, 0, 0), the router's check
with the reserved tracks' obstructions kept, the four-state reset run on the
patched RTL, the SLVT share, utilization, clock spread, hand-off SDC and
model checks, abstract, the repeat build of the views and the drop at the M9
straps. Two scripts are new:

- The chain report is traced from the spare database's own netlist
  (``make spare-chains``): 16 chains and 9,333 flops, the same chains as the
  stitch step's report, with the 92 tied spare flops left out. Scan shift
  then passed through all 16 chains. Its fault test passes tied spares,
  and fails an untied spare flop and a chain flop cut off its chain.
- The reach check (``make spare-reach``) on ``1_spare.def`` and on the
  final DEF: worst 21.95 um against 25 um. Its fault test moves group g41 by
  10 um away from ``u_ref.res_valid``, which is then 29.6 um from every
  group, and the check fails.

Trial of the spares
-------------------

``make spare-trial`` took one spare of each function from group 18, the
nearest to separation's busy load ``u_sep._08503_`` (15.3 um), on a scratch
copy of the 1.2 database: dont_touch cleared, 28 inputs moved from the tie
net to nearby nets (the flop to a neighbour's clock, scan enable and
output), outputs open, 28 nets routed again. The stage ended with no
database error and no cell moved. The scratch configuration
``eco/trial.toml`` keeps the base layers against the 1.2 database:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  routing      5 of 5 items passed
   SIGNOFF PARTIAL trial (not signed off): 2 passed

Arcs at SS on the trial's extraction, the spares loaded as the release 1.1
gate (5.88 fF) and its buffer (13.56 fF):

.. code-block:: text

   u_sep.eco_busy/A1 -> Y (AO21x2, SLVT)     32.89, 42.50 ps (rise, fall)
   u_sep.eco_busy/A2 -> Y                     30.02, 31.33 ps
   load_slew14556/A -> Y (BUFx3)              42.82, 40.20 ps
   spare_g18_ao21_0/A1 -> Y (AO21x2, SLVT)    18.33, 28.54 ps
   spare_g18_ao21_0/A2 -> Y                   17.15, 20.38 ps
   spare_g18_buf0/A -> Y (BUFx4)              25.01, 28.66 ps

The spares read faster because their inputs come over short local nets;
the release gate's A1 sees 74 ps of input transition from the port. The
fix on record can be made again from the spares.

Left open
---------

- The plan counts 16 spares a group for a list of functions that adds up to
  15. The 15 listed are placed and none is added, since neither the netlist
  nor a timing report gives a reason for another.
- The mutants check drew a new control survivor, 100 (``aod_lane``, lane 3:
  ``cur_slot`` loaded from ``next_slot`` at every edge of its gated clock,
  not only on ``swap``). After a swap ``cur_slot`` equals ``next_slot``, so
  while loads and swaps alternate a load alone reloads the value that it
  holds, and the bench gives no other order. Equal behaviour rests on this
  reasoning; no test catches it and no proof was run. It stands in
  ``tb/pending`` with survivors 33, 106 and 111.
- The bench runs took 58 s in this whole run and 49 s in a bench-only run
  beside the views build (``test=busy`` 5.1 s of it), against the command's
  guideline of 40 s (a note, not a check). The busy test is a tenth of
  the time, so shortening its waits would not bring the total under 40 s;
  it was left as it is.
- Naming the three resets in the release 1.1 equivalence fault test did not
  turn it into a difference: the release netlist against the patched RTL
  still ended undecided after 41 minutes, and the ECO netlist still proves
  equal (excerpt in ``tools/``). The fault test stays as it was.

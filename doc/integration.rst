Suncheon-AOD integration notes
==============================

These notes are for the chip team that places ``aod`` in the 802.11az
client. The ports, registers and ring protocol are in the interface
specification; how the outline, grid and tree were derived is in the
floorplan document. Figures name the run that made them; the run records
are in ``runs/``.

Hand-off views
--------------

The views are generated from the final layout by ``make views`` (flow
targets under ``flow/``) into ``build/flow/views/``. The abstract, the three
timing models and the two SDCs are also committed in ``views/``, each with a
first line that names its generator, and every sign-off run rebuilds them
and compares them with the committed ones (rebuilt check). The routed
database, GDS, netlist and parasitics are build results and are not
committed.

From release 1.1 the block to integrate is the ECO database
(``make eco-layout``, in ``build/flow/results/asap7/aod/eco/``), and its
views are built by ``make eco-views`` into ``build/flow/views_eco/`` and
committed in ``views_eco/``. They have the same files and are read the same
way. The abstract differs from 1.0 in the obstructions of the five
rerouted nets on M6 and M7, and the models in the ``res_ready`` arcs: its
setup at SS is about 186 ps in 1.1, where it was 8 ps, because ``res_ready``
now reaches separation's control. ``views/`` stays the release 1.0 set.

From release 1.2 the block to integrate is the spare database (``make
spare-layout``, in ``build/flow/results/asap7/aod/spare/``), the tape-out
hand-off, with its views built by ``make spare-views`` into
``build/flow/views_spare/`` and committed in ``views_spare/``. The abstract
equals the 1.1 one, since the tie nets of the spares are routed below M6,
and the timing models differ from 1.1 only in the last digits of a few
table indices and values (a clock latency of 236.85 ps at SS against
236.84 ps). ``views_eco/`` stays the release 1.1 set.

.. list-table::
   :header-rows: 1

   * - file
     - how to read it
   * - ``aod.lef``
     - Abstract of 216.000 x 155.520 um. M1 to M5, M8 and M9 are blocked over
       the whole die apart from the pins; M6 and M7 carry the block's own
       shapes exactly, so the reserved tracks between them stay open. The
       supply pins are the M9 straps.
   * - ``aod_ss.lib``, ``aod_tt.lib``, ``aod_ff.lib``
     - Timing models at SS, TT and FF, each written in a session of its own
       with only that corner's cells loaded, from the functional constraints
       without ``set_driving_cell``. They hold setup and hold of each input,
       clock-to-output of each output and the clock pins' insertion delay.
       The port budgets are not in them: they are in the SDCs.
   * - ``aod_func.sdc``, ``aod_shift.sdc``
     - The block's constraints for the functional and the scan shift mode,
       written from the final layout. Each port budget is resolved to a
       number against the named clock, counted from the clock pin of the
       register nearest the clock's mean arrival, so the files read in a
       plain STA session without any file of the project. The header gives
       the mean arrivals. The mean and the nearest register leave the SRAM
       clock pins out, as sign-off's timer does; in 1.5 the SRAMs are
       clocked about 50 ps before their drivers, and counting their pins
       would move the mean of ``clk`` by 0.17 ps at SS and name another
       register (r21).
   * - ``aod.v``, ``aod_ss.spef`` (build only)
     - Final netlist without taps and fill, and its parasitics. The GDS is
       ``build/flow/results/asap7/aod/base/6_final.gds``.

Checks of the views (``make handoff-check model-check abstract-check
views-repeat``, each with a fault test, run at r08 and in ``make
signoff``):

- The hand-off SDCs, read in plain STA, give the same port slacks as
  ``constraints/`` timed as sign-off times them (openroad with the kit's
  LEFs) at SS and FF, in both modes.
- Each model times the ports as the flat routed block with its parasitics
  does, in the same conditions: input setup and hold, clock-to-output and
  the clock pins' latency. A model may be up to 5% of the clock's insertion
  delay pessimistic and 1% optimistic, plus 0.5 ps for the tables'
  interpolation. The bounds are uneven on purpose: a pessimistic model costs
  the chip margin, an optimistic one hides a miss. At SS the insertion delay
  of ``clk`` is about 237 ps, so an arc may read up to 12 ps worse and
  2.9 ps better than flat timing. A model written with the driving cell left
  in (about 25 ps on every arc) fails the check.
- The abstract has the DEF's pins, size and blockages, and no shape on a
  reserved track.
- A second build from the same layout gives identical files.

Speed grades
------------

The block comes in two speed grades of the same function, which fit the
same slot in the chip. Release 1.3 (``aod_metal``) runs ``clk`` at
1.12 GHz. Release 1.4 (``aod_fast``) runs it at 1.2 GHz, for the chip
variant whose receive path runs at 15 times the 80 MHz sample rate. Release
1.4 is a new layout from synthesis, not an ECO of release 1.3, but its pins
are fixed before placement at the places that the release 1.3 final DEF
gives them. Its sign-off holds ports, pins, pin order and outline to that
DEF, and its abstract is compared with the release 1.3 one. The two grades
therefore have the same outline (216.000 x 155.520 um), LEF footprint,
ports, pin shapes and pin order. Release 1.5 (``aod_fast_b``) is the
1.2 GHz grade laid out again, and supersedes release 1.4 (below). Release
1.6 supersedes both hand-offs with the same metal-only ECO on each,
``aod_status`` at 1.12 GHz and ``aod_fast_status`` at 1.2 GHz (below).

Each grade must be used with its own views. Both folders hold the same
file names (``aod.lef``, ``aod_ss.lib``, ``aod_tt.lib``, ``aod_ff.lib``,
``aod_func.sdc`` and ``aod_shift.sdc``), read as described above.

.. list-table::
   :header-rows: 1

   * - grade
     - release, database
     - views
     - ``clk`` in the chip
   * - 1.12 GHz
     - 1.6, ``aod_status``
     - ``views_status/``
     - 100 MHz to 1.12 GHz (period 10 ns to 892.857 ps)
   * - 1.2 GHz
     - 1.6, ``aod_fast_status``
     - ``views_fast_status/``
     - 100 MHz to 1.2 GHz (period 10 ns to 833.33 ps)

To change a slot from one grade to the other, the chip team changes two
things:

- the constraint on ``clk`` at the block, to a frequency in the grade's
  range (table above)
- every view of the block, to the grade's folder

``bus_clk`` at 1.0 GHz, ``rng_clk`` at 100 MHz, the port budgets, scan
shift at 100 MHz, the ring, the registers and the firmware stay the same.
Every latency in ``clk`` cycles is the same, so results arrive 7% sooner at
1.2 GHz. The clock trees of the two layouts differ, so the chip's tree is
balanced to the mean arrivals in the header of the grade's own
``aod_func.sdc`` (the table in the clocks section below is the 1.12 GHz
grade's). The static drop of the 1.2 GHz grade is analysed against the same
3% target with each SRAM's full-activity power scaled by 15/14, to 3.22 mW
for a 256x64 and 5.36 mW for a 256x128 macro.

Release 1.5 (``aod_fast_b``) supersedes release 1.4 (``aod_fast``) as the
1.2 GHz hand-off, in the same slot. It is a new layout of the same netlist
and placement, with the same ports, pin shapes, pin order and outline, and
its sign-off holds them to the release 1.3 final DEF as 1.4's did. A slot
that holds 1.4 takes 1.5 by swapping every view for those in
``views_fast_b/``. The 1.4 views in ``views_fast/`` stay in the repository
for the record only and must not be used with the 1.5 layout. The 1.5
layout clocks ``clk`` later inside the block, so the chip's tree must be
balanced again to the header of ``views_fast_b/aod_func.sdc``:

.. list-table:: Mean ``clk`` arrival at the block's registers, 1.2 GHz grade
   :header-rows: 1

   * - release
     - SS (ps)
     - FF (ps)
   * - 1.4, ``views_fast/``
     - 236.0
     - 136.4
   * - 1.5, ``views_fast_b/``
     - 276.8
     - 158.9

The 40.8 ps more at SS come from the SRAM clocks: in 1.5 each SRAM is fed
from higher up the block's tree, so that it is clocked 61 to 83 ps at FF
(104 to 140 ps at SS) ahead of the earliest register that drives its
inputs, and the longer feeds load the upper trunk. This is inside the block
and is carried by its timing models, but a chip-level timing run that
treats the SRAMs' clock as the registers' would be wrong. ``bus_clk`` and
``rng_clk`` are within 3.4 ps of their 1.4 values.

Release 1.6 changes the STATUS register in one case, a read in the cycle
of a drop that ends a reception (interface specification), and firmware
needs no change for it. Each grade's 1.6 layout is its release 1.3 or 1.5
layout with five or fewer spare cells connected in metal and vias, so
ports, pin shapes, pin order, outline, placement and the clock tree's cells
are unchanged; one register joins a ``clk`` leaf net and one scan chain. A
slot takes 1.6 by swapping every view for those of ``views_status/`` or
``views_fast_status/``. The mean clock arrivals in the hand-off SDCs are
those of 1.3 and 1.5 to within 0.01 ps, so the chip's tree needs no change.
The 1.3 and 1.5 views stay in the repository for the record only.

The views of the two grades must not be mixed. The 1.12 GHz timing models
and SDCs describe a different layout from the 1.2 GHz one, and must not be
used with it, nor the 1.2 GHz views with the 1.12 GHz layout. The 1.12 GHz
grade is signed off at 892.857 ps only, and must not be run faster.

Placement in the chip
---------------------

The block is a rectangle of 1.4:1, long side east-west, with pins on all
four edges. Each range stops 2.16 um short of the macros beside it.

.. list-table::
   :header-rows: 1

   * - edge, layer
     - ports
     - range
   * - west, M4
     - ``bus_i_*``
     - corridor band
   * - west, M4
     - ``fft_*``
     - y 67.20 to 104.88 um
   * - east, M4
     - ``bus_o_*``
     - corridor band, facing ``bus_i_*``
   * - north, M5
     - ``res_*``, ``clk``, ``bus_clk``, ``rng_clk``, ``rst_n``,
       ``bus_rst_n``, ``rng_rst_n``
     - x 94.96 to 160.744 um
   * - south, M5
     - ``rng_i_*``, ``rng_o_*``, ``scan_*``, ``test_mode``
     - x 171.066 to 207.144 um
   * - top, M9
     - ``VDD``, ``VSS``
     - 20 straps each, 1.6 um wide, y 2.151 to 153.369 um

Signals use M1 to M7. M8 and M9 carry the block's power mesh only.

Reserved tracks
---------------

Every fourth M6 and M7 track is kept free across the whole block for the
chip's own nets between the radio controller and the MAC. Counting the
platform's tracks from zero, track 3 of every 4 is reserved on both layers:
on M6 (horizontal) the reserved centre lines lie at y = 0.208 + 0.256k um,
on M7 (vertical) at x = 0.208 + 0.256k um, from the die's lower-left corner
(607 tracks on M6, 843 on M7).

- A chip wire of minimum width (0.032 um) on a reserved track keeps the
  LEF's spacing to every shape of the block. The block's M6 and M7 straps
  are single tracks of 0.032 um on the first and third free track of a
  group, so the nearest shape is 0.032 um from the chip wire's edge, which
  is what the LEF asks beside a wire of that width. The layout rule check
  holds every shape to this clearance (``make layout-rules``), and the
  router's own rule check on the final database with a wire standing on
  every reserved track found no marker (run r08).
- Use the tracks at minimum width and on their centre lines. A wider chip
  wire needs the LEF's wider spacing, which the block does not leave.
- Vias down from M6 or M7 into the block are not allowed: M5 and below are
  blocked in the abstract.

Supply
------

Each rail is fed over all of its 20 M9 straps, each along its whole length,
as the sign-off analysis assumes: the chip's grid or bumps must connect
every strap. The block's static drop target is 3% of 0.70 V (21 mV) per
rail, from the M9 straps to the cells, and the chip's own drop down to the
straps adds to it. The block reads 0.72% on VDD and 0.77% on VSS at run r08
(5.1 mV and 5.4 mV), with its power averaged over the workload's NDP, from
the first bin to the last result taken, and 3 mW for each 256x64 SRAM and
5 mW for each 256x128 SRAM at full activity. The block's share of the
chip's drop budget is therefore about a quarter of the 3%.

The flow's own analysis, with the same feed and the timer's default
activity at SS (10% of the nets toggling every cycle, about 160 mW, most of
it logic), reads 6.35% and 6.10% at r08. That is not operating power, since
most registers are clock-gated; the floorplan document gives the
comparison.

Clocks
------

``clk`` (1.12 GHz or 1.2 GHz by speed grade), ``bus_clk`` (1.0 GHz) and
``rng_clk`` (100 MHz) are asynchronous to each other. Only ``rng_clk`` and
``clk`` meet inside the block, through its own handshake; the chip needs no
constraint between them other than the block's SDC.

Mean clock arrival at the registers of the 1.12 GHz grade, from the clock
pin, at run r08 (the hand-off SDCs' headers and
``build/flow/reports/.../6_clocks.rpt``). Balance the chip's tree to these,
since the port budgets count from them:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - SS (ps)
     - FF (ps)
     - spread about the mean at SS (ps)
   * - ``clk``
     - 8,773
     - 236.8
     - 142.1
     - -10.7 to +19.8
   * - ``bus_clk``
     - 259
     - 164.6
     - 96.7
     - -2.5 to +0.7
   * - ``rng_clk``
     - 301
     - 146.9
     - 89.3
     - -3.3 to +6.0

The SRAM clock pins arrive 24.0 ps before to 3.8 ps after the ``clk`` mean at
SS. The 257 pass-through registers lie within 2.5 ps of their mean.

Port budgets
------------

Budgets are the share of the period outside the block, counted from the
clock's mean arrival inside it, with a BUFx4 driver and 5 fF on each port.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - clock
     - input and output delay outside the block
   * - functional
     - ``fft_*``
     - ``clk``
     - 400 ps
   * - functional
     - ``res_*``
     - ``clk``
     - 360 ps
   * - functional
     - ``bus_i_*``, ``bus_o_*``
     - ``bus_clk``
     - 500 ps of the 1,000 ps period on each side
   * - functional
     - ``rng_i_*``, ``rng_o_*``
     - ``rng_clk``
     - 5.0 ns
   * - scan shift
     - ``scan_*``
     - each chain's clock, 100 MHz
     - 5.0 ns

The pass-through bus crosses the block with exactly one register stage on
``bus_clk``. Its data register holds its value while ``bus_i_valid`` is low
and through ``bus_rst_n``.

Resets
------

- ``rst_n``, ``bus_rst_n`` and ``rng_rst_n`` are asynchronous, active low,
  and each is held low at least 40 ns. Each is released inside the block
  through a two-flop synchronizer of its own clock, so the clock must run
  for two cycles after release before the domain works.
- They may be applied and released in any order, alone or together, also in
  mid-traffic; the outcome for each case is in the specification (reset
  tests ``reset_core``, ``reset_ring``, ``reset_bus`` and ``reset_all``).
- After ``rst_n`` CONFIG and GROUPS are at their reset values (0x0088 and
  0x00F5) and enable is clear, so firmware writes CONFIG and GROUPS again
  before it sets CTRL.enable. Only the calibration and steering tables
  survive ``rst_n``, as long as the SRAMs keep power and the chains were not
  shifted.
- With ``test_mode`` high the reset pins drive the registers directly.

Firmware bring-up
-----------------

1. Release the resets.
2. Over the ring (node address 5), write CONFIG and GROUPS, then the
   calibration word of every tone group in use and all 512 steering words.
   Poll after each write until the outcome is done.
3. Write CTRL.enable = 1. From then on every whole NDP that arrives while
   the estimator is idle gives one result.
4. To change tables or configuration, clear CTRL.enable and wait until
   STATUS shows neither reception, estimation nor a waiting result. A
   reception ends only at the next bin or at ``rst_n``. If the FFT stops in
   the middle of an NDP, firmware applies ``rst_n`` and then writes the
   configuration again (step 2).

From release 1.3, a CTRL write with bit 1 set clears the drop total in
STATUS without a reset, and bit 0 of the same write sets or clears enable
as before. Bit 1 was ignored up to release 1.2, so firmware that sets it in
its CTRL writes (for example 0xFFFF for enable) now clears the total with
each of them. Such firmware should write 0x0001 and 0x0000 where it means
to keep the total.

Scan
----

In scan shift all three clocks run at 100 MHz, ``test_mode`` is 1 and
``scan_en`` selects shift. The 16 chains each stay in one clock domain.
Their lengths in each grade's release 1.6 database, from the chain report
traced from that database's final netlist (``make status-chains`` and
``make fast-status-chains``, run r22), are:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each, 1.12 GHz (``aod_status``)
     - flops each, 1.2 GHz (``aod_fast_status``)
   * - 0, 1
     - ``clk``
     - 627
     - 627
   * - 2
     - ``clk``
     - 628
     - 627
   * - 3
     - ``clk``
     - 627
     - 627
   * - 4
     - ``clk``
     - 627
     - 628
   * - 5 to 8
     - ``clk``
     - 627
     - 627
   * - 9 to 13
     - ``clk``
     - 626
     - 626
   * - 14
     - ``bus_clk``
     - 259
     - 259
   * - 15
     - ``rng_clk``
     - 301
     - 301

Each grade has 9,334 flops on its chains; the tied spare flops are on no
chain. The scan flops have only an inverting output, and each feeds the
next scan input, so ``scan_in[k]`` appears at ``scan_out[k]`` after as many
rising edges as chain k has flops, inverted when that number is odd. Chains
of 627, 259 and 301 flops give their input back inverted, chains of 626 and
628 flops give it back as it went in: chain 2 of the 1.12 GHz grade and
chain 4 of the 1.2 GHz grade after 628 edges. The scan shift simulation of
each 1.6 netlist shifts a pattern through every chain at these lengths and
parities (run r22). No chain of either report ends on a synchronizer's
first stage. A shift leaves every register and the SRAM contents undefined,
so the resets must follow and the tables be written again. The tester holds
the functional inputs during shift.

Weak points
-----------

- The SRAM timing views are typical only. Sign-off derates their cells by
  10% each way, so slack on SRAM paths is an estimate.
- Hold margin at FF is thin: +12.1 ps in both modes at run r08, most of the
  hold buffers on scan Q-to-SI hops. Flat timing with the chip's tree may
  read a few picoseconds worse than the block alone.
- The drop figure rests on every M9 strap being fed; the chip's bump
  positions are not known to the block.

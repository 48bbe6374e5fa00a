Suncheon-AOD floorplan
======================

``aod`` is laid out flat on ASAP7 from the synthesized netlist
(``build/synth/aod.v``) by the flow in ``flow/``, which runs through global
placement and the resizer step after it. ``make place`` runs it; ``make -f
flow/flow.mk picture`` draws the placed design. The router is the one that
``tools/`` names. Every stage saves its database, and a changed script or
setting restarts the run at the first stage that reads it.

Outline
-------

We size the core from the netlist: standard cells and macros at 52% of the
core, 1.4 wide to 1 high. The height is rounded to a multiple of 2.16 um,
which is a whole number of rows (0.27 um) and of M4 tracks (0.048 um), so
macros flush with the north edge keep their M4 pins on track. The width is
then rounded up to four sites. The hook prints the figures at each run, and
at RTL freeze they go into ``flow/config.mk`` as ``DIE_AREA`` and
``CORE_AREA``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 5,671.3 um2
   * - macros (11 x 702.24, 2 x 1,404.48)
     - 10,533.6 um2
   * - core
     - 209.304 x 149.040 um (31,194.7 um2)
   * - utilization, ratio
     - 51.9%, 1.404
   * - die (2.16 um margin)
     - 213.624 x 153.360 um

The table gives the hook's figures for an earlier netlist. At RTL freeze the
outline was fixed at a core of 211.68 x 151.20 um in a die of 216.00 x
155.52 um (52.0% for the netlist of 38,483 cells), which is what
``flow/config.mk`` holds and every later figure uses.

Coordinates below are in microns from the core's lower-left corner.

Macro plan
----------

The plan follows the data flow. The scripts find each macro by its master
and its instance name, and compute the positions from the core size.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - x (orientation)
     - y
   * - ``u_sep/u_store_r0_m0`` to ``m3``
     - north-west
     - 0 (MY), 29.68 (R0), 46.616 (MY), 76.296 (R0)
     - 109.20
   * - ``u_sep/u_store_r1_m0`` to ``m3``
     - south-west
     - as bank 0
     - 0
   * - ``u_cor/u_cal_m0`` to ``m2``
     - south-centre
     - 106.002 (R0), 122.938 (MY), 152.618 (R0)
     - 0
   * - ``u_bsc/u_stv_m0``, ``m1``
     - north-east
     - 165.28 (MY), 194.96 (R0)
     - 67.20

- Only R0 and MY are used, so the pins of each macro lie on one vertical
  edge, on M4. Pairs face their pin edges across a 12.96 um channel and
  stand back to back otherwise, 0.216 um apart. Calibration macro 0 faces
  the correction logic to the west of it.
- The macro LEF covers M1 to M4 with obstructions over the whole outline,
  up to its edges, and gives no rule that lets two macros abut. Back to
  back without a gap, obstruction meets obstruction at zero spacing, and the
  router warned of it (``3 pair(s) of macros abut, and their pins or
  obstructions meet or are too near (first: u_cor.u_cal_m0.u_macro and
  u_cor.u_cal_m1.u_macro)``, run r07). The gap of 0.216 um (four sites) is
  three times the widest spacing of M1 to M4 (0.072 um on M4 beside a wire
  wider than 0.024 um). The warning is gone from run r08 on.
- Macros that touch the core edge are flush with it, so no short rows are
  left there. Rows are cut 1.08 um around each macro.
- Origins are on the manufacturing grid, and the M4 pins of the macros lie
  on M4 tracks.

The channel is sized for hold repair. A 256x64 macro has 74 inputs; at five
buffers an input a pair needs about 740 buffers, 43 um2 of HB1xp67 in a
channel of 10.8 x 42 um (454 um2) inside the keep-outs. The steering pair
needs 1,380 (80 um2 in 907 um2). The 278 pins of a 256x64 pair leave the
channel on some 650 vertical tracks of M3, M5 and M7.

Bus corridor and fence
----------------------

The corridor is macro-free and runs west to east directly below the
steering table, from y 45.06 to 65.04 (19.98 um, 74 rows). Bank 1 and the
calibration table end at y 42, so no 42 um macro stands below the steering
table. The 257 ``bus_i`` and 257 ``bus_o`` pins take one M4 track each, in
the same bit order on both sides, in a 12.4 um band at the corridor's
centre, so each bit crosses straight.

The pass-through bank ``u_pt`` (524 cells, 106.9 um2) is held in an exclusive
fence of 10.692 x 19.44 um at the core's centre (x 99.306 to 109.998, y 45.36
to 64.80), sized for 50% density. Each half of the crossing gets about
101 um of wire.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - range
   * - west (M4)
     - ``bus_i_*``
     - corridor band
   * - west (M4)
     - ``fft_*``
     - y 67.20 to 104.88
   * - east (M4)
     - ``bus_o_*``
     - corridor band
   * - north (M5)
     - ``res_*``, ``clk``, ``bus_clk``, ``rng_clk``, ``rst_n``, ``bus_rst_n``, ``rng_rst_n``
     - x 94.96 to 160.744
   * - south (M5)
     - ``rng_i_*``, ``rng_o_*``, ``scan_*``, ``test_mode``
     - x 171.066 to 207.144

Each range stops 2.16 um short of the macros beside it.

Layers and reserved tracks
--------------------------

Signals use M1 to M7 (the global router from M2), and M8 and M9 carry only
the supply. Every fourth track of M6 and M7 (track 3 of each group of four in
the platform's grid, at 0.208 + 0.256k um on both layers) stays free across
the die:

- The run-time platform copy (``flow/platform.py``, under ``build/``) leaves
  these tracks out of the track grid.
- After the grid is built, a routing obstruction of minimum width covers each
  of them (607 on M6, 843 on M7). The grid generator cuts its straps at
  obstructions, so they must come after it.
- A wire of minimum width on a reserved track must keep the LEF's spacing to
  every shape of the block. So no shape may come closer to the track's
  centre line than half a minimum width (0.016 um) plus the spacing that the
  LEF's table asks beside that shape: 0.032 um beside a shape up to 0.032 um
  wide, 0.072 um beside a wider one. A check after the grid holds the supply
  shapes to this clearance, and the layout rule check holds every shape of
  the final layout to it.

The obstructions stay in the database through routing and into
``6_final.odb``. Only the DEF for sign-off and the abstract leave them out
(see below).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - 0.018
     - 0.54
     - rails
   * - M5
     - 0.12
     - 5.4 (2.7 over SRAMs)
     - straps; over SRAMs they meet the M4 supply pins
   * - M6
     - 0.032, two tracks a strap
     - 2.816 (11 groups of four tracks)
     - straps between reserved tracks
   * - M7
     - 0.032, two tracks a strap
     - 5.376 (21 groups)
     - straps to the mesh, between reserved tracks
   * - M8, M9
     - 1.6
     - 10.8
     - mesh; the M9 straps are the block's supply pins

The M6 and M7 straps follow from the reserved tracks, which are 0.256 um
apart. A strap wider than 0.032 um needs 0.072 um to a wire on the reserved
track beside it, so it could be at most 0.256 - 2 (0.016 + 0.072) = 0.08 um
wide. The LEF's width table allows only 0.032 um, 0.16 um and wider on M6 and
M7, and the grid generator refuses 0.08 um (PDN-0114). A single track of
0.032 um is therefore the only legal strap. It keeps 0.032 um to a wire on
the reserved track even from the free track next to it.

- Each strap of a net is two such tracks, the first and third free track of
  a group, 0.128 um apart, so that their V5 and V6 cuts keep the cut spacing
  (0.033 and 0.045 um). On neighbouring tracks, 0.064 um apart, the cuts
  would stand only 0.032 um apart. The other net takes the same two tracks of
  the next group.
- Two tracks carry 0.064 um of metal against 0.16 um in the earlier strap, so
  the pitch is halved on both layers, which also doubles the vias to M5 and
  between M6 and M7. With the earlier placement, fed over the top layer at
  the slow corner with the default activity, the earlier grid read a worst
  drop of 8.1% and 8.2% (VDD, VSS), two-track straps at the earlier pitches
  9.6% and 10.5%, and at these pitches 6.7% and 6.8%.
- The straps take 4 of the 33 free tracks of each M6 period (12%, against
  9.5% before) and 4 of the 63 of each M7 period (6.3%, against 4.8%).
- The grid generator builds no via between the 0.12 um M5 straps and the
  0.032 um M6 straps: it reports each one as failed, with or without VIA56
  as a fixed via. The hook after the grid places two VIA56 cuts at each
  crossing instead, 0.058 um apart (``flow/strap_vias.tcl``).

The M6 to M7 vias take a cut pitch of 0.078 um (V6 spacing 0.046 um) and the
M8 to M9 vias 0.114 um. The platform copy gives M8 and M9 a resistance of
8.4e-3 and 8.9e-3 kilohm/um, which the stock platform lacks.

The target is a static drop of 3% on each rail (21 mV at 0.70 V), with 3 mW
for each 256x64 and 5 mW for each 256x128. The analysis proper comes later.
As an estimate we legalized the placed design and fed the M9 pins: with the
SRAMs at those figures and the logic at the default activity (55.0 mW in
all), the worst drop was 5.90 mV on VDD and 5.82 mV on VSS (0.84%).

Taps and padding
----------------

- Tap cells go in at the platform's distance of 25 um, with one at each end
  of each row segment (the kit allows 30 um). A check reads all row
  segments, channels included: all 1,828 have every site within 25 um of a
  tap.
- Every combinational cell with four or more inputs (243 masters, taken from
  Liberty: no clock pin and no state) gets one site of padding on each side.
  The padding is set in the hook of each stage that legalizes: detailed
  placement, timing repair after placement, clock tree and global route.

Clock tree
----------

Each of the three clocks gets a tree of its own from the stock tree builder
(``CTS_ARGS``, no non-default rule of its own). For the estimates, clock
wire takes the values of M5, since the platform's 51 ohm/um is far above
those of the layers the trees are routed on.

The tree builder would put the SRAMs on a tree of their own, clocked well
ahead of the registers. The hook before the tree therefore takes the 13 SRAM
clock pins off their net, and the hook after it hangs each one on the
register tree:

- Each SRAM gets a buffer of its own beside its clock pin. An SRAM clock pin
  loads 25 fF, as much as a whole leaf net, so the buffer is the strongest
  master among the leaf drivers (BUFx10).
- The buffer is fed from the same net as the nearest leaf driver of
  registers that is reached from the SRAM's former net through buffers
  alone. A leaf behind a clock gate is never taken, because its clock stops.
- The feed then moves up the tree one level at a time, as long as that
  brings the SRAM nearer to the mean register arrival at the slow corner.
  Without this step the long feed wires (up to 119 um for the north-west
  bank) and their load made the bank up to 72 ps late.

A net of a clock tree is a trunk net when every load on it is the input of a
buffer or an inverter. A net with the clock pin of a register, a clock gate
or an SRAM on it is a leaf net. The router reads a clock gate as a register,
so the net into a gate is a leaf, and the gate's output starts a trunk of its
own. After the tree is built:

- Every trunk net gets the non-default rule ``CLOCK_TRUNK``, and no other
  net has it. A check finds the trunks on the final database by that rule,
  and the definition above, applied to the final database, gives the same
  264 nets. The rule keeps the layers' own widths and spacings, because double
  spacing on M6 and M7 pushed 674 um of trunk wire down to M5 beside crowded
  pins, against 55 um without it.
- The global router keeps the trunk nets on M6 and M7
  (``CLOCK_TRUNK_LAYERS``, as its clock layer range). The detailed router
  also holds each trunk net to that range as a single net, through a
  second hook with the tools (``CLOCK_TRUNK_TCL``).
- The leaf nets are held to M2 to M5 (``CLOCK_LEAF_LAYERS``). Giving single
  nets their layers takes a command of the router's own, so that hook stands
  with the tools and the flow sources it from ``CLOCK_LEAF_TCL``. Without it
  the leaves take the signal layers, and nearly a third of their wire lies
  on M6 and M7.

The product rule puts the trunks on M6 and M7 apart from vias and ways into
pins, and the layout check allows a trunk shape below M6 only within 0.5 um
of a pin of its net. The clock layer range binds the global router alone.
Its guides were right, but the detailed router took 45 short trunk nets,
mostly from a clock gate to its first buffer a few microns away, entirely on
M2 and M3, and stepped between M6 tracks on M5 on a few long ones. That left
105 trunk shapes too far from a pin. With the trunk nets held as single
nets, the trunk wire below M6 fell from 288 um to 213 um, all of it in the
via stacks and stubs at the pins, and every such shape lies within 0.5 um of
a pin. Slack, skew and routing did not change noticeably (see
``runs/r03_clock_trunks.rst``).

With ``SKIP_CTS_REPAIR_TIMING = 1`` the stock step leaves timing alone. The
hook after the tree sets ``::clock_tree_built``, reads the flow SDC again
(``CLOCK_TREE_SDC``), so that the port budgets count from the mean register
arrival of the built tree, and then repairs setup and hold at the slow and
the fast corner with a hold margin of 15 ps (``HOLD_SLACK_MARGIN``).
Detailed placement follows, with the padding in force. The margin covers the
step from global-route estimates to extraction: at 10 ps a path from a scan
input to a late register ended 0.7 ps short after routing.

The scan enable gets its buffer tree from the stock repair. The flow SDC
gives ``scan_en`` the early delays that shift mode gives it, against all
three clocks, so the hold repair adds delay near the root and the tree is
deep. A check after global routing walks it from the port.

Routing
-------

Signals are routed on M1 to M7 and the supply alone uses M8 and M9, as set
out above. The reserved-track obstructions stay in force in every stage.

- The global router keeps a quarter of each layer back for pin access,
  except on M4 (5%) and M6 (10%). The 257 bus bits cross the corridor east of
  the fence on the horizontal layers, some twelve wires in each gcell row
  beside the lanes' own nets, and the via stacks from the rails to the M5
  straps narrow M4 in every strap column. With the stock quarter, eight gcell
  edges at such columns (x 142.5, 164.2 and 180.1 um) were one track short.
  The cells' pins lie on M1, and M6 has already lost its reserved tracks and
  straps to obstructions, so neither layer needs that reserve.
- The technology LEF has no antenna rules, and the stock repair finds
  nothing to do.
- Filler and decap cells fill every gap in the rows.
- A check after detailed routing, and again on ``6_final.odb``, finds no
  signal shape on a reserved track and none above M7, and no piece of trunk
  wire below M6 longer than 2.5 um, which leaves vias and ways into pins.

The DEF for sign-off (``6_final.def``) is written from ``6_final.odb`` after
the final report. It leaves the obstructions out, as the stock report does.
``make -f flow/flow.mk reserved-drc`` runs the router's rule check on
``6_final.odb`` with the obstructions kept, which stands for a wire of
minimum width on every reserved track. With the 0.16 um straps of run r07 it
found 196 spacing markers between them and the straps. From run r08 on it
finds none. The GDS is merged from the DEF by the flow's KLayout step.

Power grid after routing
------------------------

The platform copy gives M8 and M9 their resistance, so the drop analysis of
the flow's final report runs. Since run r08 it feeds each rail over its 20
M9 pin shapes, as sign-off does (squares as wide as the strap, end to end
along each shape, ``flow/final_report.tcl``). Earlier it took the stock
feed, and read 38.3 mV and 44.7 mV at r07. The figures below are all from
the layout of run r08:

.. list-table::
   :header-rows: 1

   * - analysis
     - power
     - worst drop VDD, VSS
   * - flow's final report, SS (0.63 V), default activity
     - 160 mW, about 120 mW of it logic
     - 40.0 mV (6.35%), 38.4 mV (6.10%)
   * - own script (``make ir-feed``), SS, the timer's default activity
     - 158.1 mW, 41.1 mW of it SRAMs
     - 31.8 mV (5.04%), 31.0 mV (4.92%)
   * - sign-off ``ir``, TT (0.70 V), the workload's NDP
     - 93.2 mW, 84.0 mW of it SRAMs, 9.2 mW logic and clock
     - 5.09 mV (0.73%), 5.41 mV (0.77%)
   * - own script (``make ir-feed``), TT, sign-off's power of each instance
     - 93.2 mW
     - 5.06 mV (0.72%), 5.36 mV (0.77%)

With the same feed and the same power the own script and sign-off agree
within 0.05 mV, so the feed and the grid's resistances are not the cause.
With the default activity the own script reads 20% less than the flow's
report; the two tools spread the default power over the instances
differently, which was not followed further. The difference between the
flow and sign-off is the power and where it is drawn:

- The timer's default activity lets every net toggle at 10% of the clock
  rate at the slow corner and takes no account of the clock gates. It gives
  the logic about 130 mW, drawn from the M1 and M2 rails between the M5
  straps. The workload, simulated on the final netlist and averaged from the
  NDP's first bin to its last result, gives the logic and the tree 9.2 mW:
  most registers are behind their unit's clock gate and hold their value
  for most of the estimate.
- The SRAMs draw 84.0 mW in the sign-off figure (3 and 5 mW each at full
  activity, added to their Liberty power), through their M4 pins right
  under the M5 straps. They set the worst point in sign-off (the store
  macros at x 57.1 um), where the rails are short.
- Per milliwatt of logic power the grid drops about 0.2 to 0.3 mV (31.8 mV
  for some 117 mW of logic in the own script, 40.0 mV for some 120 mW in the
  flow's). The 21 mV budget would be used up by about 70 mW of logic, seven
  times the workload's average. The beamscan phase alone, when the four
  lanes run, is not separated from that average.

The grid is therefore left as it is. The integration notes state the feed
that the figure rests on.

Hand-off views
--------------

``make -f flow/flow.mk views`` writes the views of the final layout to
``build/flow/views/``. Each corner is written in a session of its own, with
that corner's Liberty alone loaded, from the functional SDC without its
``set_driving_cell`` line.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``aod.lef``
     - abstract with M1 to M5, M8 and M9 blocked over the die and M6 and M7
       in their exact shapes, so that the reserved tracks stay open
   * - ``aod.v``
     - final netlist, without taps and fill
   * - ``aod_ss.lib``, ``aod_tt.lib``, ``aod_ff.lib``
     - timing models at SS, TT and FF
   * - ``aod_ss.spef``, ``aod_tt.spef``, ``aod_ff.spef``
     - extracted parasitics (ASAP7 has one set of rules, so the three agree)
   * - ``aod_func.sdc``, ``aod_shift.sdc``
     - the constraints of both modes
   * - ``aod_model.sdc``
     - the functional constraints that the models were written from

Checks
------

The run stops with an error on:

- a warning from reading the SDC, such as a name that matches nothing;
- a ``check_setup`` finding other than an input without delay, where an
  endpoint reached by a ``set_max_delay`` path counts as constrained;
- a macro that is not locked, in another orientation, outside the core, off
  the manufacturing grid or the M4 tracks, in the corridor, overlapping, or
  named by ``check_placement``;
- a supply pin without a net, or a grid that ``check_power_grid`` finds cut;
- a row with a site over 25 um from a tap, or a supply shape on a reserved
  track;
- an SRAM clock pin with no leaf driver of registers on its clock;
- an SE pin that the scan enable does not reach through buffers and
  inverters alone;
- after detailed routing and again on the final database, a signal shape on
  a reserved track or above M7, or a piece of trunk wire below M6 longer than
  2.5 um.

Results at global placement
---------------------------

Timing-driven global placement, at the slow corner with the functional
constraints:

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - after the resizer
   * - utilization (cells, taps, macros)
     - 53.1%
     - 53.1%
   * - worst setup slack
     - -122.8 ps
     - +4.9 ps
   * - total negative slack
     - -189.6 ps
     - 0

The worst path at global placement runs through an adder chain in beamscan
lane 2 and ends in a full adder that drives 12.7 fF; the resizer buffers it.
A trial global route on the legalized design left 4 gcell edges over their
adjusted capacity, each with free tracks.

These figures are with ``TEST_INPUTS_FREE=0``. With the switch at 1, as
``config.mk`` sets it, the SDC leaves ``scan_en`` without an input delay, the
SE pins of 135 clock gates have no timed path, and the run stops at the
first stage.

Results after routing
---------------------

The layout flow runs from the netlist to the GDS in about 2 minutes on 4
threads (``make layout``, run r08), and the views take 5 minutes more, most
of it the hand-off SDCs. Slacks are from the final report, with extracted
parasitics read for each corner.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, SS
     - +30.0 ps
   * - total negative slack, SS
     - 0
   * - worst hold slack, SS and FF
     - +20.8 ps and -11.2 ps (see below)
   * - global route overflow
     - 0
   * - router violations
     - 0
   * - cells (no taps or fill), area
     - 51,613, 7,956.1 um2
   * - trunk nets, wire on M6 and M7
     - 291 nets, 7,158.2 um

The flow times the scan inputs with 25 ps of extra hold margin (an early
input delay of -25 ps, only while ``TEST_INPUTS_FREE`` is set), so that hold
repair leaves room on them. Its two worst FF hold paths run from
``scan_in[1]`` to ``u_sep.rd[1][32]`` and from ``scan_in[10]`` to
``u_sep.rd[0][3]`` (-11.2 and -9.3 ps against that margin, so about +14
and +16 ps without it). They are not among sign-off's worst hold paths,
which in both modes is a functional path of +12.1 ps at FF (run r08).

Clock arrival at the registers, midway between early and late, derates
included:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - mean at SS, FF (ps)
     - spread about the mean at SS (ps)
   * - ``clk``
     - 8,773
     - 236.9, 142.1
     - -10.7 to +19.8
   * - ``bus_clk``
     - 259
     - 164.6, 96.7
     - -2.5 to +0.7
   * - ``rng_clk``
     - 301
     - 146.9, 89.3
     - -3.3 to +6.0

The 257 pass-through registers lie within 2.5 ps of their mean at both
corners. The SRAM clock pins arrive between -24.0 and +3.8 ps of the
``clk`` mean at SS, and between -14.4 and +0.6 ps at FF.

Spare cells (release 1.2)
-------------------------

Release 1.2, the tape-out database, is the release 1.1 database with groups
of spare cells added, so that a later fix can be made in metal and vias
alone. No release 1.1 cell moves, changes its master or loses a connection.
``make spare-layout`` builds it from the routed release 1.1 database. All
figures in this section are from its run r12, and the coordinates are those
of the layout, from the die's lower-left corner.

Each group holds the 15 spares below and one tie-low cell
(TIELOx1_ASAP7_75t_L), 16 cells in all. The last column counts each master
in the routed release 1.1 netlist.

.. list-table::
   :header-rows: 1

   * - function
     - master
     - flavour
     - count
     - fix it serves
     - in release 1.1
   * - inverter
     - INVx1_ASAP7_75t_L, INVx2_ASAP7_75t_L
     - LVT
     - 1 each
     - inversion, polarity
     - 3,405 and 458
   * - buffer
     - BUFx4_ASAP7_75t_L
     - LVT
     - 1
     - long or heavily loaded net
     - 2,894
   * - NAND2, NOR2
     - NAND2xp67_ASAP7_75t_L, NOR2xp67_ASAP7_75t_L
     - LVT
     - 2 each
     - gating, enables
     - 285 and 414
   * - AOI21, OAI21
     - AOI21x1_ASAP7_75t_L, OAI21x1_ASAP7_75t_L
     - LVT
     - 1 each
     - and-or terms of control and mux selects
     - 161 and 137
   * - AO21, OA21
     - AO21x2_ASAP7_75t_SL, OA21x2_ASAP7_75t_SL
     - SLVT
     - 1 each
     - and-or terms where timing is tight
     - 48 and 53
   * - XOR2
     - XOR2x2_ASAP7_75t_L
     - LVT
     - 1
     - parity, compare, polarity
     - 266
   * - AOI22
     - AOI22x1_ASAP7_75t_L
     - LVT
     - 1
     - two-way mux
     - 57
   * - scan flop
     - SDFHx1_ASAP7_75t_L
     - LVT
     - 2
     - missing pipeline stage or state bit
     - 8,932

The plan's text counts 16 spares for this list of functions, which adds up
to 15. We place the listed functions and add none, since neither the
netlist nor a timing report gives a reason for a sixteenth.

The inverters serve inversion and polarity fixes and the buffer a long or
heavily loaded net. NAND2 and NOR2 serve gating and enables, the AOI21,
OAI21, AO21 and OA21 the and-or terms of control and mux-select fixes, and
the AOI22 a two-way mux. The XOR2 serves a parity or compare term or a
polarity, and the flops a missing pipeline stage or state bit. The scan flop
is the design's own, in LVT like most of the logic. The AOI22 is the one
spare with four inputs and is padded as the technology rules ask.

The control modules of the release 1.1 netlist (sequencer, registers, ring,
clock-domain crossings, reset and refinement) hold 2,537 cells. Their
commonest cells are these.

====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
cell   SDFH  INV   AO21  AO32  AND2  OAI22 OR2   NOR2  OA21  NAND2 XOR2  OAI21
count  619   395   289   246   147   104   62    41    29    29    21    8
====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Across the whole netlist each master of the mix is the drive that the
netlist itself uses most for its function. The release 1.1 fix needed an
AO21x2 in SLVT and a BUFx3 to meet timing from ``res_ready``. The mix has
the AO21x2 in SLVT and a BUFx4, a size up from the BUFx3 (design review,
Release 1.2 change, S-2).

Every register should lie within 25 um (Manhattan) of a group. A square
grid of 25 um pitch leaves the centre of each square exactly 25 um
(Manhattan) from its four groups, with nothing left for the group's box or
for groups pushed off macros. We place the groups on a staggered lattice
instead, with rows 19 um apart, groups 38 um apart along a row and alternate
rows offset by 19 um. Its Manhattan diamonds of radius 19 um tile the plane,
so every point lies within 19 um of a lattice point.

- The lattice starts 9.5 um inside the core's south-west corner (core x 2.16
  to 213.84 um, y 2.16 to 153.36 um). It has 8 rows, with 6 points in even
  rows and 5 in odd ones, 44 points in all.
- A group's box of 6 x 6 um must lie on free standard-cell area, which we
  map on a 1 um grid over the core. A square is free where its centre lies
  in a row and it touches neither the pass-through fence nor a placement
  blockage. Rows are already cut around the macros and their halos, so the
  macros need no test of their own.
- A point whose box is not all free moves to the nearest point (Manhattan)
  where it is. Of the 44 points, 20 moved.
- A second pass adds a group at the free point nearest to the register
  farthest from every group, as long as any register lies beyond 22 um. This
  leaves 3 um for packing a group into its box. The pass added 2 groups, for
  registers at (208.9, 67.1) um, 23.7 um away, and (72.7, 126.5) um, 22.2 um
  away.

Each group's cells start as a small array at its point. The legalizer takes
them to the nearest free sites with every release cell locked, the flow's
padding hook sourced and one site of padding on each side of every spare
(design review, Release 1.2 change, S-5). The largest group spreads over 8.7
x 4.9 um (group 21), and all others fit in about 7.3 um.

Two causes of further moves showed in the layout. Both move spares, never a
release wire.

- The scan flop has pins and obstructions on M2, where the fill had none, so
  a release M2 wire over its sites would short. The router's rule check runs
  after each legalization, and a marked spare is held off its sites by a
  blockage and legalized again. This took 8 rounds, and the first moved 28
  spares.
- In the first route the tie nets could reach a spare pin only by moving a
  release M2 wire, on 4 start nets (``bus_o_data[220]``, ``u_cov._07056_``,
  a lane net and ``u_cov._01723_``). The route stage names the spares beside
  each changed wire, their sites are held clear, and placement and route run
  again. The third round routed every tie net with no release net routed
  again.

========================================== =============================
figure (run r12)                           value
========================================== =============================
groups (lattice, second pass)              46 (44, 2)
spares, tie cells                          690, 46 (736 cells, 95.24 um2)
registers, worst distance to a group       9,333, 21.95 um
utilization (own check)                    58.2% before, 58.5% after
leakage added, inputs tied low             2.07 uW at TT, 15.5 uW at SS
SLVT share                                 9.8% (5,131 of 52,364 cells)
========================================== =============================

The SLVT share includes the 92 SLVT spares, and ``make spare-power`` gives
the leakage. Every register lies within 21.95 um of a group after placement
and on the final database. The worst is ``u_cov.g_acc[26].g_off.im[23]``,
beside group g24. The reach check (``scripts/spare_reach.tcl``, ``make
spare-reach``) fails beyond 25 um.

A spare is named ``spare_g<NN>_<function><n>``. The index n counts per
function from 0, with an underscore before it where the function ends in a
digit (``spare_g18_inv0``, ``spare_g18_inv1``, ``spare_g18_nand1``,
``spare_g18_aoi21_0``, ``spare_g18_flop1``). The INVx1 is ``inv0`` and the
INVx2 ``inv1``. The tie cell is ``spare_g<NN>_tie`` and drives the net
``spare_g<NN>_low``. A query for ``spare_g*_ao21_*``, sorted by distance to
the fix's site, finds the nearest free spare of a function. A spare is free
while its inputs are on its tie net.

Every spare input, flop D, CLK, SE and SI included, is on its group's tie
net, and the outputs are open. A spare flop's clock is tied, so the flop is
no sink of the clock tree and on no scan chain. The stage sets dont_touch on
spares and ties as its last edit, after the tie connections,
``global_connect`` and legalizing, because the database refuses to change
the connections of a dont_touch instance (design review, Release 1.2 change,
S-3).

A later ECO takes spares in these steps.

#. Clear dont_touch on the spares taken, and leave it on all others.
#. Move their inputs off the tie net to the function nets.
#. Connect their outputs in metal.
#. Join a taken spare flop to a scan chain of its own clock domain in metal.
   Its scan input comes from a neighbouring chain flop's output and its scan
   enable from the nearest ``scan_en`` net, and its output goes to that
   neighbour's old successor.
#. Write the chain report from the ECO's own database, as ``make
   spare-chains`` does with ``scripts/chain_report.py``. Lengths read from an
   older report would shift the wrong length (design review, Release 1.2
   change, S-4).

``eco/trial.tcl`` is a worked example. It runs on a scratch copy of the 1.2
database, which is not a release (``make spare-trial``). Separation's busy
load ``u_sep._08503_`` at (57.6, 71.7) um is 15.3 um from group 18, its
nearest. The trial took one spare of each function there, 11 in all, and
routed 28 nets again. No cell moved, and the database raised no error. The
scratch configuration ``eco/trial.toml`` keeps the base layers, ports, pins,
pin order and outline frozen against the 1.2 database, and its frozen and
routing checks passed.

We timed the taken AO21x2 and BUFx4 against the release 1.1 gate and buffer
at SS, each at the release cell's load from the layout's extraction. The
release gate and the spare are both AO21x2 in SLVT. The release buffer is a
BUFx3.

=================================== ======= ========= ===============
cell                                arc     load (fF) rise, fall (ps)
=================================== ======= ========= ===============
``u_sep.eco_busy`` (release 1.1)    A1 to Y 5.88      32.9, 42.5
``u_sep.eco_busy`` (release 1.1)    A2 to Y 5.88      30.0, 31.3
``load_slew14556`` (release 1.1)    A to Y  13.56     42.8, 40.2
``spare_g18_ao21_0``                A1 to Y 5.88      18.3, 28.5
``spare_g18_ao21_0``                A2 to Y 5.88      17.2, 20.4
``spare_g18_buf0``                  A to Y  13.56     25.0, 28.7
=================================== ======= ========= ===============

The spares read faster mainly because their input slews are those of short
local nets. The release gate's inputs come from the ports over long wires,
with an input transition of 74 ps at A1. At equal input slew the AO21x2 is
the same cell, so the fix on record can be made again from spares.

1.2 GHz grade (release 1.4)
---------------------------

The 1.2 GHz grade is a new layout of the release 1.3 netlist function with
the release 1.0 floorplan: outline, macro plan, corridor and fence, grid,
taps, padding and reserved tracks are unchanged. ``fast/config.mk`` reads
``flow/config.mk`` and replaces four hooks only (pins, stitch, spares ahead
of the tree, and the route check of the scan enable). ``make fast-layout``
runs it in the flow's ``fast`` variant at 8 threads.

Pins
~~~~

A new placement would let the pin placer give the FFT, north and south pins
other slots inside their ranges, and the block would no longer drop into the
release 1.3 slot. So the 1.2 GHz floorplan places every signal pin itself.
``fast/pins.txt`` lists the 714 signal pins of the release 1.3 final DEF in
its order, each with its layer (M4 or M5) and its shape in DBU (``make
fast-pins`` writes it, ``make fast-pins-check`` compares it with the DEF).
``fast/pins.tcl``, the floorplan's pin script, creates each pin with exactly
that shape and fixes it, and stops if the block and the table disagree on
any pin. The pin placer then finds no pin to place. Because every pin is
placed, the flow also skips its placement without pins, which the scan
stitch reads, so ``fast/stitch.tcl`` runs that placement before the stitch.

SLVT
~~~~

We planned SLVT at no more than 20% of cells, so that repair and a later
ECO keep room below the 28% limit. Synthesis chooses the threshold voltage
of each cell from the clock, as it did for release 1.0, and the flow's
repair swaps more on the placed and routed paths. The share came to 17.2%
of cells (r17), against 9.8% at 1.12 GHz. The port buffers and the
repair's own buffers take the largest share, because they sit on the FFT
stream and result port paths.

.. list-table:: SLVT cells by unit, final netlists
   :header-rows: 1

   * - unit
     - cells at 1.2 GHz
     - SLVT at 1.2 GHz
     - SLVT at 1.12 GHz (release 1.3)
   * - ``u_bsc``
     - 12,976
     - 25.0%
     - 15.9%
   * - ``u_cor``
     - 3,439
     - 18.2%
     - 9.8%
   * - ``u_cov``
     - 10,459
     - 13.1%
     - 7.6%
   * - ``u_sep``
     - 7,246
     - 11.7%
     - 8.7%
   * - ``u_ref``
     - 1,563
     - 4.5%
     - 2.6%
   * - ``u_pt``, ``u_ring``, ``u_regs``, synchronizers
     - 1,474
     - 3.1%
     - 2.1%
   * - port buffers
     - 702
     - 76.1%
     - 17.4%
   * - repair buffers and other top-level cells
     - 4,741
     - 47.2%
     - 21.8%
   * - clock tree and hold buffers
     - 9,249
     - 0%
     - 0%
   * - spares and ties
     - 720
     - 12.5%
     - 12.5%
   * - total
     - 52,569
     - 17.2%
     - 9.8%

Spares
~~~~~~

The spare groups are designed in ahead of the clock tree rather than added
to the routed database. ``fast/spares.tcl`` reuses the release 1.2 lattice,
mix and names (``eco/spare_common.tcl``) and runs in the clock tree stage on
the detailed placement, so the tree, the repair and the router see them.
Every cell may move while the groups are legalized, and 235 of 42,634 cells
moved, by 1.03 um at most. The lattice gave 44 points, 20 of them moved off
the macros, the fence or the core edge, and the second pass added one group
where release 1.2 needed two, so the grade has 45 groups of 15 spares and a
tie (720 cells). The farthest register lies 21.11 um from a group.

Closing the period
~~~~~~~~~~~~~~~~~~

Synthesis for 833.33 ps and the flow's repair closed the period at
placement. The release 1.3 database failed on 256 endpoints at the new
period, mostly in the lanes, the covariance and the correlation units, and
none at a macro pin (r16). The new placement left one endpoint at -3.7 ps,
and sign-off gives +10.9 ps setup and +11.1 ps hold (r17). No register was
moved to a macro pin and no RTL change was made. The limiting path is the
channel store's block exponent (``u_sep.wdata`` to ``u_sep.bexp``), a
leading-bit search over the 128-bit write word.

1.2 GHz grade recovered (release 1.5)
-------------------------------------

Release 1.5 lays the 1.2 GHz grade out again as the level ``aod_fast_b``.
The netlist, floorplan, pins, spare groups and placement are those of
release 1.4 (the placed DEFs of the two variants are equal), and every
change comes after the tree is built. ``fast_b/config.mk`` reads
``fast/config.mk`` and adds its own clock tree hook, global route hook,
margins and cell list, so ``flow/`` and ``fast/`` are unchanged and
releases 1.0 to 1.4 rebuild to their recorded DEFs. ``make fast-b-layout``
runs it in the flow's ``fast_b`` variant at 8 threads.

Where the hold buffers went
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_census.tcl`` counts the hold buffers of a database by the
pin that each protects, following its output through further hold buffers
to the loads, and by the first stage database that holds it. A buffer is a
hold buffer if the repair named it (``hold*``) or its master is one of the
kit's hold buffers. On release 1.4 (run r19) the census gives 8,568 hold
buffers, 7,514 from the clock tree stage and 1,054 from the global route
stage:

.. list-table:: Hold buffers of release 1.4 by protected pin
   :header-rows: 1

   * - protected pin
     - clock tree stage
     - global route stage
     - delay at FF (ns)
   * - scan input (SI)
     - 4,949
     - 441
     - 80.2
   * - other register pin
     - 271
     - 188
     - 6.4
   * - SRAM input
     - 127
     - 50
     - 2.8
   * - logic feeding a register
     - 1,680
     - 369
     - 28.7
   * - several kinds, on a shared segment
     - 487
     - 6
     - 6.5

Scan hops take two thirds, SRAM inputs 2%. In 1.4 a hop between two flops
of one leaf net needed a buffer in one case of eleven, and a hop between
leaf nets almost always one (5,094 buffers on 5,396 such hops). The clock
arrivals of the two ends differ by only ±3 ps there, so the cause is the
early and late derates (0.95 and 1.05) on the part of the tree that the two
flops do not share, which a hop inside one leaf net avoids. The work
therefore went to the scan order first, then to the buffers' masters, and
the SRAM offset came third.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAMs ask 50 ps of hold on every input at every corner, and hold binds
at FF. With a launch at the driving register's arrival ``A_d``, a
clock-to-output ``c`` at FF, the early derate on both and the late derate
on the SRAM's arrival ``A_s``, the stage's repair leaves a pin without a
buffer when

``0.95 (A_d + c) - 1.05 A_s - (50 + 8) >= 15``

with the 8 ps hold uncertainty and the flow's 15 ps hold margin. For the
earliest driver of a store (``A_d`` about 144 ps at FF in 1.4) and the
shortest clock-to-output seen (27 ps), ``A_s`` must be 85 ps or less, 59 ps
ahead. The reconvergence credit on the shared trunk is 3 to 9 ps, so the
variant's post-tree step (``fast_b/sram_offset.tcl``) clocks each SRAM
``SRAM_CLOCK_OFFSET = 50`` ps at FF ahead of the earliest register that
drives its inputs. It moves the feed of the SRAM's clock buffer up the tree
one level at a time until the SRAM is that early. The feeds stay trunk nets
on M6 and M7. Levels step by 20 to 40 ps, so the SRAMs land 61 to 83 ps
ahead of their earliest drivers on the routed database.

.. list-table:: SRAM clock against its driving registers, routed (r19 for 1.4, r20 for 1.5)
   :header-rows: 1

   * - SRAMs
     - 1.4 at SS, earliest / mean (ps)
     - 1.5 at SS, earliest / mean (ps)
     - 1.4 at FF, earliest / mean (ps)
     - 1.5 at FF, earliest / mean (ps)
   * - ``u_bsc.u_stv_m0``, ``m1``
     - +35 / +24
     - -109 / -120
     - +17 / +11
     - -61 / -67
   * - ``u_cor.u_cal_m0`` to ``m2``
     - +4 to +7 / +3 to +6
     - -104 to -139 / -105 to -140
     - 0 to +3 / -1 to +2
     - -63 to -83 / -64 to -84
   * - ``u_sep.u_store_r0_m0`` to ``r1_m3``
     - -16 to +32 / -22 to +30
     - -118 to -128 / -123 to -136
     - -14 to +13 / -16 to +11
     - -71 to -81 / -72 to -83

The SS cost is about 1.7 times the FF offset. The tightest register-to-SRAM
setup path (``u_bsc.u_stv_m1`` chip enable) keeps +171.2 ps at SS, against
+244.0 ps in 1.4, and the SRAM-to-register paths gain (+527.6 against
+395.5 ps). The SRAM outputs keep their hold because of the model's 196 ps
clock-to-output, but the margin there falls from +126.6 to +24.0 ps at SS,
and 437 hold buffers sit before read data registers (``u_cor.cal_word``,
``u_cor.store_word`` and the lanes' ``cur_word``), 361 of them from the
global route stage. The SRAM inputs need no buffer.

Scan order on the tree
~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched by location at global placement, as before, and
ordered again once the tree stands (``fast_b/scan_order.tcl``). Every chain
keeps its flops, its first flop and its last flop, so the chain count, the
lengths, the clock domain of each chain and the ports' paths stay as they
were, and the last flop is never a synchronizer's first stage (the step
stops if one is). Between the ends the flops go by leaf net, from the latest
clock arrival at FF to the earliest, and within a leaf net each goes to the
nearest one left. Leaf nets whose arrivals fall within one 5 ps band are
taken by the x of their first flop, alternating in direction from band to
band.

A strict order of arrival put 8,138 of the 9,317 hops inside a leaf net but
stretched the hops from 28.9 to 76.5 mm of wire, and the hops between leaf
nets still took about one buffer each. The 5 ps bands keep the same hops
inside leaf nets and bring the wire down to 43.5 mm, for 258 more hold
buffers and 0.1 mW less power (r19). The chain check
(``scripts/chain_check.py``) runs on the final netlist, whose chains are
the shipped ones, and on the tree stage's netlist.

Hold repair
~~~~~~~~~~~

Both repairs that add hold buffers, in the clock tree stage and in the
global route stage, run as ``guarded_repair`` (``fast_b/repair.tcl``):

- The setup uncertainty of every clock is raised by the stage's setup
  margin while the repair runs. The repair keeps setup at 0 or above in its
  own timer, so it repairs setup to the margin and puts no hold buffer where
  a load would fall below it.
- After the repair, a hold buffer with a load behind it whose setup slack is
  under the margin stops the run, and so does any hold endpoint left below
  0 at either corner.
- The port buffers are held for the repair. Left free, the hold repair made
  a scan input's port buffer a HB2xp67, whose slew on the long input net
  broke the 320 ps limit (r19).
- The repair takes the platform's cell list less the kit's hold buffers
  HB2xp67 to HB4xp67 (``fast_b/dont_use.txt``, checked by ``make
  fast-b-dont-use-check``). Placement keeps the platform's list, since its
  repair would take them as buffers, and that would change the shared
  placement.

The margins follow from the offset between each stage's timer and
sign-off. In release 1.4 the global route stage ended at 0 ps and sign-off
read +10.9 ps, and in the first 1.5 layout the stages read +36.4 ps (tree)
and +30.2 ps (global route) against +48.0 ps at sign-off. With the timers
8 to 18 ps below sign-off, a margin of 20 ps at the tree and 15 ps at global
route gives the +20 ps goal at least 3 ps to spare.

The guarded repair and the offset left more SLVT cells than release 1.4
had, on fewer cells: 9,905 of 46,556 (21.3%) against 9,066 of 52,582
(17.2%). In the global route stage, once the repair is done and while the
uncertainty is still raised, the SLVT cells go back to their LVT twins in
order of slack, in chunks checked against the worst slack
(``slvt_recovery`` in ``fast_b/repair.tcl``). The floor is
``SLVT_RECOVERY_FLOOR = 15`` ps over the stage's margin. Down to the margin
itself, 6,144 cells went back but the final report read -1.2 ps; with the
floor, 5,072 go back, the share falls to 10.4% (4,833 cells), the power to
99.53 mW, and sign-off reads +29.7 ps (r20). ``make fast-b-slvt-goal``
checks the share against 17.2%.

The hold margin stays at 15 ps. The kit's hold buffers give 19 to 56 ps a
cell at FF against 10 to 21 ps for BUFx2, and the repair took 447 HB2xp67,
72 HB3xp67 and 18 HB4xp67 beside 1,622 BUFx2. The routed 1.5 database
shows no router marker and passes the sign-off DRC deck, so the kit's hold
buffers are reached on every pin (r20).

STATUS fix from spares (release 1.6)
------------------------------------

Release 1.6 adds one register and the terms around it to separation's
control, ``recv_last``, and makes them from spares in metal on both hand-off
databases, the 1.12 GHz release 1.3 and the 1.2 GHz release 1.5
(``eco/status.tcl``). The script finds its nets by query and takes each
spare nearest the drop register, ``u_sep.drop``:

- a NOR2 of ``state[0]`` (QN) and the clk domain's reset, the output of
  ``u_rst.u_bypass``, and an AO21 with its B input left on the tie net as
  an AND with ``state[1]`` (QN), which give ``recv_last`` its next state
- a spare scan flop, clocked from the leaf net of the drop or state
  registers, with the nearest register on that net as its chain successor:
  the flop takes that register's scan input net and scan enable, and its
  output becomes that register's scan input (the integration notes, Scan,
  give each grade's chain lengths)
- for the register file's loads of ``state[1]``, an OA21 where the load
  sees ``state[1]`` low and an OAI21 where it sees it high, each with the
  drop register's output and the new flop's output as its OR inputs

Each state, drop and reset input is taken from the copy of its net behind
buffers that has a load nearest the drop register. The 1.3 route stage then
routes the changed nets with every other net held (``eco/metal_route.tcl``).
Where it moves a held wire, ``eco/status_route.tcl`` names the spares beside
the move, or, if none is, the spares on every changed net within 1 um of
it, and the take runs again without them.

.. list-table::
   :header-rows: 1

   * - grade
     - spares taken
     - nets routed
     - rounds
   * - 1.12 GHz (``aod_status``)
     - 4: NOR2 and AO21 and OA21 of group 19, flop of group 14 (on
       ``clknet_leaf_84_clk``, ahead of ``u_regs.stv_we``, 7.6 um away)
     - 13
     - 1
   * - 1.2 GHz (``aod_fast_status``)
     - 5: NOR2 of group 24, AO21, OA21, OAI21 and flop of group 13 (on
       ``clknet_leaf_86_clk``, ahead of ``u_seq.est_busy``, 26.2 um away)
     - 15
     - 3

In the 1.2 GHz grade the first round took five spares of group 19, 7 to
12 um from the drop register, and moved a wire of ``u_cov._01032_`` beside
the new drop net. The second took the AO21, OA21 and OAI21 of group 13
with two more spares of group 19, and moved a held wire near the nets of
those two. The third took group 13's flop and group 24's NOR2, about 26 to
31 um away; the flop lengthens its clock leaf and its chain hop by some
26 um.

r20: sign-off of the recovered 1.2 GHz grade
============================================

Layout 8 of r19 (``make fast-b-layout``, final DEF 22d36fea0fa4...) passes
the whole sign-off run at 833.33 ps: ``signoff run signoff/aod_fast_b.toml
--record -j 8`` on commit 9c422d1 gave ``SIGNOFF PASS aod_fast_b: 30
passed`` in 59 minutes (antenna, levels, faults and record not
applicable), with the goals 6 of 6: setup +29.7 ps (at least +20), hold
+12.0 ps (at least +11.1), cell area 7,579.1 um2 (at most 8,074.5) and
power 99.527 mW (at most 99.77). Its figures are under ``aod_fast_b`` in
``runs/signoff.csv``. The drop-in table holds: ports, pins, pin order and
outline show 0 changes against the release 1.3 final DEF.

.. image:: r20_fast_b_routed.png
   :width: 480

Against release 1.4
-------------------

Release 1.4 figures are from r17 and the census of r19, those of 1.5 from
this run unless the row names an own script.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (``aod_fast``, r17)
     - release 1.5 (``aod_fast_b``, r20)
   * - setup, functional, SS / TT / FF
     - +10.9 / +135.5 / +192.3 ps
     - +29.7 / +151.2 / +206.7 ps
   * - setup, shift, SS
     - +2,919 ps
     - +2,784 ps
   * - hold, functional, SS / TT / FF
     - +23.1 / +16.9 / +11.1 ps
     - +25.7 / +21.4 / +12.0 ps
   * - hold, shift, SS / TT / FF
     - +23.1 / +16.9 / +11.1 ps
     - +25.7 / +21.4 / +12.0 ps
   * - flow's final report, setup at SS
     - -0.5 ps
     - +22.2 ps
   * - hold buffers, tree stage + global route stage (own census)
     - 7,514 + 1,054 = 8,568
     - 1,470 + 689 = 2,159 (limit 4,284)
   * - on scan inputs / logic / shared segments / other register pins / SRAM inputs
     - 5,390 / 2,049 / 493 / 459 / 177
     - 1,230 / 35 / 167 / 724 / 0
   * - hold buffers on the 20 worst setup paths at SS
     - 7 paths, up to 6 buffers (184.3 ps)
     - none
   * - cells (final report, no taps, fill or macros)
     - 52,569
     - 46,543
   * - cell area
     - 8,074.6 um2
     - 7,579.1 um2
   * - SLVT share (own script)
     - 17.2%
     - 10.4% (4,833 of 46,556)
   * - utilization after routing (own script)
     - 58.6%
     - 57.0%
   * - wire length
     - 444,603 um
     - 460,760 um
   * - power on the workload's NDP at TT
     - 99.775 mW, logic and clock 9.90 mW
     - 99.527 mW, logic and clock 9.66 mW (leakage 0.12 mW)
   * - static drop VDD / VSS, sign-off
     - 0.78% (5.44 mV) / 0.83% (5.79 mV)
     - 0.78% (5.44 mV) / 0.88% (6.18 mV)
   * - ``clk`` port registers' spread, SS
     - 27.8 ps, budget 41.7 ps
     - 14.9 ps, budget 41.7 ps
   * - mean ``clk`` arrival at SS / FF (hand-off SDC)
     - 236.0 / 136.4 ps
     - 276.8 / 158.9 ps
   * - router violations, DRC deck, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - coverage, mutants
     - 100%, 29 of 30 and 17 of 20
     - 100%, 29 of 30 and 18 of 20 (survivors 33, 106, 111)

The SRAM part of the power is the same 89.87 mW in both, so the 0.25 mW
saved is all in the logic and clock. The SRAM clock buffer
``clkbuf_sram_8_clk`` now holds the VSS peak of the drop, since it drives
the store's clock from higher up the tree.

Worst paths
-----------

- Setup at SS: lane 1's ``u_im`` (``u_bsc.u_lane[1].u_core.aj_im[7]`` to
  ``u_im[16]``), a multiplier path with no hold buffer. The router's timer
  reads it 7.5 ps lower (+22.2 ps). The SLVT recovery took the margin from
  +48.1 ps (layout 5) to +29.7 ps.
- Hold at SS: ``u_cor.u_cal_m1`` read data to ``u_cor.cal_word[72]``,
  +25.7 ps, the price of clocking the SRAM early.
- Hold at FF: lane 0's ``next_word[24]`` to ``cur_word[24]``, +12.0 ps.

What would be tried next: a tap buffer beside the trunk for each SRAM feed,
so that the long feeds no longer load the upper trunk and lengthen the
whole tree; chains assigned by leaf net across the stripes, to put more
hops inside leaf nets; and a smaller SRAM offset compared at 8 threads,
which would move buffers from the read data registers to the SRAM inputs.

Own scripts on the 1.5 database
-------------------------------

``make fast-b-checks`` (35.7 minutes, 3 jobs, beside this run) and the
steps after it:

- Rule checks 0, 0, 0 (reserved tracks, padding, clock trunks, 276 trunk
  nets on M6 and M7); the router's check with a wire on every reserved
  track, 0 markers (``reserved-drc``).
- Scan shift 16 of 16 chains; the chain report and the chain check on the
  final netlist (16 chains, lengths as in 1.4, one clock a chain, no chain
  ending on a first synchronizer stage) and on the tree stage's netlist,
  each with its fault test.
- Reset run, SLVT share 10.4% (limit 28%, and 17.2% as release 1.4's),
  utilization 57.0%, clock spread at SS and FF, spare reach 21.11 um, pins
  against 1.3 (714 in the DEF, 716 in the abstract), the SDC and lanes
  checks, the hold census (2,159, limit 4,284) and its fault test, the cell
  list check and its fault test, the model checks at SS, TT and FF, the
  abstract check and views repeat: all pass.
- The hand-off SDC check fails (below), and so does the one case of its
  fault test that needs the good views to pass first.
- The drop at the M9 straps with this run's power (``make
  fast-b-ir-feed``, 15 minutes): 5.23 mV (0.75%) on VDD and 6.07 mV (0.87%)
  on VSS at TT, and its fault test, 14 of 14.
- Equivalence of the final netlist with the release 1.3 RTL: EQUIVALENT.
- The trial of the spares on a scratch copy of this database (``make
  fast-b-spare-trial``): 11 spares of group 18 taken in metal only, 28 nets
  routed again, 0 router markers; sign-off ``frozen`` (base layers, ports,
  pins, pin order, outline) and ``routing`` pass, with 0 cells added,
  removed, moved or resized.

CI
--

``.ci/run`` on a clean clone of commit 66c6e9c with an empty home folder,
alone on the machine, passed in 34 minutes 39 seconds (r17: 34 minutes
19 seconds). CI's checks stop at global placement, which 1.5 shares with
1.4, so it adds only the cell list check and its fault test (a second).

The hand-off SDC check
----------------------

``handoff-check`` times every port in plain STA with the hand-off SDCs and
with the mode SDCs, and wants each slack within 0.1 ps. On 1.5 it fails by
up to 1.45 ps (``fft_bin`` and ``clk``, 621 port checks). The mode SDCs
count the port budgets from the register nearest the mean clock arrival at
SS and FF together, and the hand-off SDC writes that register's pin, as
the generator found it in the sign-off timer. In plain STA another
register ranks nearest (``u_cov.g_bank[1].g_word[10].word[17]``, 0.06 ps
from the mean, where the hand-off SDC names
``u_bsc.u_lane[1].u_core.next_word[78]``). Their early and late arrivals
differ by up to 1.45 ps, and the budgets move with them. Sign-off's own
``sdc`` and ``constrained`` checks pass. The check and the generator stay
as they are, since releases 1.0 to 1.4 share them, and the miss is listed.

Found after this run (r21): the two registers differ because the sign-off
tool's clock arrival helper, which the mode SDCs source, leaves the SRAM
clock pins out of the mean only in openroad, where it finds their LEF
masters; in plain STA it counts the 13 SRAM clock pins among the 8,786
sinks of ``clk`` (8,773 in openroad), and the SRAMs of 1.5 are clocked
about 50 ps early. Every register's arrival was the same in both timers.
Commit 1f76942 times the mode SDCs in openroad with the kit's LEFs, as
sign-off does, and keeps the hand-off SDC in plain STA.

What failed on the way
----------------------

- The whole run on layout 5 (commit 14a3b17) passed, but its SLVT share
  was 21.3%, so layout 8 replaced it (r19).
- The power recovery of the repair rebuilt cones of logic and resized
  nothing, and was dropped (r19, layout 6).

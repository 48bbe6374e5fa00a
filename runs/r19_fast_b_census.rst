r19: hold census of release 1.4 and the first recovered layouts
===============================================================

Release 1.5 lays the 1.2 GHz grade out again as ``aod_fast_b``. Before any
change we counted where release 1.4's hold buffers went and read its worst
paths and SRAM clocks. This record then covers the layouts that led to the
one signed off in r20 (layout 8). Every layout shares the release 1.4 netlist and
placement (commit d2693bb and after), and all ran at 8 threads unless a row
says otherwise.

Census of release 1.4
---------------------

``make fast-census`` on the 1.4 stage databases (``fast/``, final DEF
869ce9b7373e...), delays at FF with the final SPEF:

.. list-table::
   :header-rows: 1

   * - protected pin
     - clock tree stage
     - global route stage
     - total
     - delay at FF (ns)
   * - scan input (SI)
     - 4,949
     - 441
     - 5,390
     - 80.2
   * - logic feeding a register
     - 1,680
     - 369
     - 2,049
     - 28.7
   * - several kinds (logic and SI, logic and SE)
     - 487
     - 6
     - 493
     - 6.5
   * - other register pin
     - 271
     - 188
     - 459
     - 6.4
   * - SRAM input
     - 127
     - 50
     - 177
     - 2.8
   * - total
     - 7,514
     - 1,054
     - 8,568
     - 124.7

The 1.5 limit is half of the total, 4,284. ``make hold-census-faults`` passed
its 11 cases.

What the census and the reading said:

- Scan hops take 63% of the buffers. A probe of the 1.4 tree stage found
  that a hop between two flops of one leaf net needed a buffer in 300 of
  3,337 cases, and a hop between leaf nets in nearly all (5,094 buffers on
  5,396 hops), though the two clocks differ by only ±3 ps. The derates on
  the tree that the two flops do not share make the difference.
- Seven of the 20 worst setup paths at SS carry hold buffers. The worst
  (-0.51 ps in the router's timer) runs from ``u_sep.wdata[0][102]`` through
  six of them (184.3 ps) to ``u_sep.bexp[2]``. All six are of the logic
  class, before ``u_sep._08033_``.
- SRAM inputs: 642 of the 1,090 have a hold check (the 448 ``wd_in`` pins of
  the stv and cal SRAMs are written from ``rng_clk`` and have none). They need
  43.0 to 54.7 ps at FF (the model's 50 ps plus 8 ps less the reconvergence
  credit), against a clock-to-output of 27.2 ps at least, and keep +19.7 ps
  at worst with 1.4's buffers.
- SRAM clocks at FF lie 14 ps before to 17 ps after their earliest driving
  register (floorplan document, table of SRAM clocks).

So the work went to the scan order first, then to the hold buffers'
masters, then to the SRAM offset, and every repair got the setup guard.

Recovered layouts
-----------------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - hold buffers (tree + global route)
     - scan hop wire (mm)
     - sign-off setup / hold (ps)
     - power (mW)
     - result
   * - 1
     - SRAM offset 50 ps, chains by strict arrival order, guarded repair, HB2xp67 to HB4xp67 free
     - 1,966 (1,213 + 753)
     - 76.5
     - +48.0 / +11.6
     - not run
     - ``electrical`` fails: a scan input's port buffer became a HB2xp67, slew 354 ps against 320
   * - 2
     - port buffers held during the repairs
     - 1,901 (1,131 + 770)
     - 76.5
     - +41.5 / +11.8
     - 99.802
     - power over the 99.77 mW goal
   * - 3
     - as 2, SRAM offset 35 ps, at 4 threads
     - 1,767 (1,187 + 580)
     - not kept
     - not run
     - not run
     - another placement (thread count), so not comparable; not kept
   * - 4
     - as 2, leaf nets within 10 ps taken by x
     - 2,200 (1,493 + 707)
     - 40.9
     - not run
     - not run
     - not pursued once 5 ps met every goal
   * - 5
     - as 2, leaf nets within 5 ps taken by x
     - 2,159 (1,470 + 689)
     - 43.5
     - +48.1 / +12.2
     - 99.703
     - every goal but SLVT met; 21.3% SLVT against 1.4's 17.2%
   * - 6
     - as 5, power recovery in the global route repair
     - 2,159
     - 43.5
     - not run
     - not run
     - rebuilt 183 cones of logic and resized nothing; dropped
   * - 7
     - as 5, SLVT cells back to LVT in the global route stage down to its margin
     - 2,159
     - 43.5
     - not run
     - not run
     - 6,144 of 9,905 cells back; final report -1.2 ps, below the 0 ps goal
   * - 8
     - as 7, with a floor 15 ps over the margin
     - 2,159 (1,470 + 689)
     - 43.5
     - +29.7 / +12.0
     - 99.527
     - 5,072 back, SLVT 10.4%; every goal met, signed off in r20

Sign-off figures of layouts 1, 2, 5 and 8 come from ``signoff run
signoff/aod_fast_b.toml --only slack,electrical`` (with ``power`` for 2, 5
and 8). A whole run on layout 5 (commit 14a3b17) also gave ``SIGNOFF PASS
aod_fast_b: 30 passed``, but its SLVT share, an own check, was 21.3%
against the 17.2% of release 1.4, so it was not kept. The 1.4 hop wire was
28.9 mm.

In layout 2 the power was 0.027 mW over 1.4's. By the instance table of the
power run, the logic and flops rose by 0.20 mW and the hold buffers fell by
0.20 mW. The hops of the strict order added 47.6 mm of wire, much of it
on nets that toggle in function, since a hop leaves the flop's QN. The
hops between leaf nets still took about one buffer each, so the order of
arrival bought little. Taking leaf nets within 5 ps by x kept the 8,138
hops inside leaf nets, cut the hop wire to 43.5 mm and the power to
99.703 mW, for 258 more buffers.

Layout 3 was run at 4 threads, which gives another placement,
so its lower count cannot be credited to the smaller offset. The derived
offset of 50 ps stayed. A comparison at 8 threads was not run.

What limits layout 8
--------------------

- Setup: none of the 20 worst paths at SS carries a hold buffer. The worst
  is lane 1's ``u_im`` (``aj_im[7]`` to ``u_im[14]``), +22.2 ps in the
  router's timer and +29.7 ps at sign-off, so the timer reads 7.5 ps low.
  The SLVT recovery took it there from +48.1 ps at sign-off.
- Hold buffers: 1,230 on scan inputs, 1,023 of them from the tree stage and
  most on hops between leaf nets; 437 before SRAM read data registers,
  which the SRAM offset costs; 94 on ``u_sep.bin1``.
- The SRAM clocks, fed from higher up, load the upper trunk, and the mean
  ``clk`` arrival rose from 236.0 to 276.8 ps at SS.
- The hand-off SDC check (own script) fails by up to 0.40 ps: r20.

Not run or not kept: the offset at 8 threads with other values; a tap
buffer beside the trunk for each SRAM feed, which would keep the long SRAM
feeds off the upper trunk; chains assigned by leaf net across stripes,
which would put more hops inside leaf nets.

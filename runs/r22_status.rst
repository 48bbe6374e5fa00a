r22: release 1.6, the STATUS read across a drop, as a metal ECO on both grades
==============================================================================

A STATUS read in the cycle of a drop that ends a reception showed bit 0
(receiving) clear with the old drop total. Separation's ``receiving`` is
``state != WAIT``, which falls at the edge that takes the unexpected bin,
while the drop is registered and reaches the total one edge later. The
release 1.6 RTL (``eco/status_rtl.patch`` on the 1.3 copies) keeps bit 0
set for that cycle: ``recv_last`` holds ``state == RECV`` of the last cycle,
reset with the other control registers, and ``receiving`` is
``state != WAIT | drop & recv_last``. A drop from a start bin during the
drain, or with the reception still going on, leaves ``receiving`` as it
was.

Testbench
---------

``test=clear`` ends with a sweep (``eco/status_tb.patch``): with A=1, S=1,
G=16 and two bins taken, a STATUS read is launched and an unexpected bin,
(n=0, k=-468), is taken at clk edge 1 to 8 after the ring edge that
launches the read. Each read must give either bit 0 set with the old total
or bit 0 clear with the total one higher, and the sweep must see both.
With this ring and clk phase, the bin taken at edge 2 drops in the cycle of
the read's access.

=========================== ====================== =========================
bin at edge after launch    release 1.3 RTL        release 1.6 RTL
=========================== ====================== =========================
1                           0100 (after)           0100 (after)
2                           0100 (torn: ends test) 0101 (before)
3 to 8                      not run                0201 to 0701 (before)
=========================== ====================== =========================

``make status-bench-faults`` runs it on the 1.3 RTL and finds ``BENCH FAIL:
STATUS 0100 across a drop that ends a reception, expected 0101 or 0200``;
``make status-bench`` passes all 12 tests on the 1.6 RTL (``test=clear`` in
64,463 cycles of its 100,000). A first version ran the sweep as a test of
its own; sign-off's design check refused a 13th bench run (the locked
limits allow 12), so the sweep moved into ``test=clear``.

ECO
---

``eco/status.tcl`` finds the state, drop and reset nets by query, the
register file's loads of ``state[1]`` with their polarity, and takes each
spare nearest the drop register. A first version left ``recv_last``
without a reset and built its next state from an inverter and a NOR2; sign-
off's ``equiv`` passed, but the equivalence checker found no partner for
the register and ended INCONCLUSIVE on both grades, so the register got its
reset and the next state became a NOR2 with the reset and an AO21 as an
AND. The route stage of release 1.3 holds every other net; a wrapper
(``eco/status_route.tcl``) names the spares on changed nets within 1 um of
a moved held wire, which the 1.3 stage leaves out when no spare lies
beside it.

=================================== ========================= =========================
figure                              1.12 GHz (``aod_status``) 1.2 GHz (``aod_fast_status``)
=================================== ========================= =========================
start                               release 1.3 (r14)         release 1.5 (r20)
spares taken                        4, groups 14 and 19       5, groups 13 and 24
nets routed                         13                        15
rounds                              1                         3
flop's chain successor, distance    ``u_regs.stv_we``, 7.6 um ``u_seq.est_busy``, 26.2 um
final DEF                           f801bfa8413c...           e5f93dc58874...
=================================== ========================= =========================

In the 1.2 GHz grade the first round took five spares of group 19 and moved
a wire of ``u_cov._01032_`` one track beside the new drop net (M3 via at
x = 106.8 um). The second, with group 13's AO21, OA21 and OAI21, moved a
held wire near two more spares of group 19; the third routed with every
held net unchanged.

New paths (``make status-timing``, ``fast-status-timing``; own reports on
each layout's parasitics):

=========================== ========================= =========================
path through a taken spare  1.12 GHz                  1.2 GHz
=========================== ========================= =========================
worst setup, SS, functional +316.0 ps (OA21 to the    +231.3 ps (OA21 to the
                            config clock gate enable) config clock gate enable)
worst setup, SS, shift      +9,423.1 ps               +9,398.0 ps
worst hold, FF, both modes  +34.0 ps (flop to         +37.3 ps (flop to
                            ``stv_we`` scan input)    ``est_busy`` scan input)
=========================== ========================= =========================

Sign-off
--------

``signoff run signoff/aod_status.toml --record -j 8`` on commit 625aa11:

::

  PASS  frozen       6 of 6 items passed, 126 s
  PASS  slack        36 of 36 items passed, 160 s
  PASS  equiv        6 of 6 items passed, 720 s
  PASS  rtl          7 of 7 items passed, 763 s
  PASS  drc          3 of 3 items passed, 1335 s
  PASS  gatesim      24 of 24 items passed, 1490 s
  PASS  mutants      2 of 2 items passed, 1717 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS aod_status: 30 passed; not applicable: antenna, levels, faults, record

It took 28 minutes 47 seconds. Setup +38.4 ps (functional, SS) and hold
+12.1 ps (FF, both modes) are those of release 1.3; power 93.22 mW, drop
0.77% (5.41 mV), DRC 0 judged markers (71 of 352 windows), LVS clean, 0
router violations, coverage 100% of lines and branches, mutants 30 of 30
and 19 of 20 control (survivor 111, listed before). Goals: 0 cells added,
removed, moved or resized, 13 nets rerouted (at most 13).

The first 1.2 GHz run named the 1.6 RTL synthesized at 892.857 ps as its
``files.synth``. It failed only ``equiv``, with 264 registers of the lane
multipliers undecided: the 1.2 GHz netlist comes from release 1.4's
synthesis at 833.33 ps, whose multipliers are built otherwise. The grade
now takes the 1.6 RTL synthesized at 833.33 ps (``make fast-status-synth``),
and ``signoff run signoff/aod_fast_status.toml --record -j 8`` on commit
b1434ef gave:

::

  PASS  equiv        6 of 6 items passed, 199 s
  PASS  slack        36 of 36 items passed, 180 s
  PASS  mutants      2 of 2 items passed, 1698 s
  SIGNOFF PASS aod_fast_status: 30 passed; not applicable: antenna, levels, faults, record

It took 28 minutes 28 seconds. Setup +29.7 ps (functional, SS), hold
+12.0 ps (FF, both modes), power 99.53 mW, drop 0.88% (6.18 mV), DRC 0, LVS
clean, 0 router violations, coverage 100% and 100%, mutants 30 of 30 and
19 of 20 control, 15 nets rerouted (at most 15).

============================ ========================== ==========================
figure                       1.12 GHz, 1.3 (r14) / 1.6  1.2 GHz, 1.5 (r20) / 1.6
============================ ========================== ==========================
setup, functional, SS        +38.4 / +38.4 ps           +29.7 / +29.7 ps
hold, FF, both modes         +12.1 / +12.1 ps           +12.0 / +12.0 ps
power                        93.22 / 93.22 mW           99.53 / 99.53 mW
placed cells                 52,351 / 52,351            46,543 / 46,543
============================ ========================== ==========================


Own scripts
-----------

``make status-checks`` on the 1.12 GHz database: 45 PASS lines and no
FAIL, among them every chain shifting (chain 2 at 628 flops, one more than
before), the chain report (9,334 flops, 91 tied spare flops left out), the
reset simulation, the hand-off SDC check, the models and abstract, the
layout rules (reserved tracks, padding, trunks), the router's check with a
wire on every reserved track (0 markers) and the spare inventory (669 free
and 21 taken, as the 1.3 and 1.6 plans list). A first pass failed the
inventory because the flop's plan named it ``eco_recv_last`` and its output
net is ``eco_recv_last_n``; the plan now gives the output net, and both
final DEFs stayed the same. The inventory's reach warning grows: the
nearest free spares of eight functions now lie 27.7 to 38.1 um from some
register.

``make fast-status-checks`` on the 1.2 GHz database: 48 PASS lines and no
FAIL, with every chain shifting, the chain report (9,334 flops, 89 tied
spare flops left out), the layout rules, the router's check on the
reserved tracks (0 markers), the hand-off SDC check, the abstract's 716
pins against release 1.3, the generated SDC against its source and the
spare inventory (670 free, 5 taken). The free spares of the OAI21, AO21
and OA21 now lie up to 34.0 to 36.0 um from some registers of the
correlation unit (a warning).

Chain lengths from the two chain reports (``make status-chains`` and
``fast-status-chains``, ``scripts/chain_report.py`` on each final
netlist), flops on each chain; the scan shift simulation passed every
chain at these lengths:

=============== ========= ================== ==================
chains          clock     1.12 GHz           1.2 GHz
=============== ========= ================== ==================
0, 1            clk       627                627
2               clk       628                627
3               clk       627                627
4               clk       627                628
5 to 8          clk       627                627
9 to 13         clk       626                626
14              bus_clk   259                259
15              rng_clk   301                301
=============== ========= ================== ==================

The drop at the M9 straps with each run's power (``make status-ir-feed``,
``fast-status-ir-feed``, with their fault tests): 5.06 mV VDD and 5.36 mV
VSS at 1.12 GHz, 5.23 mV and 6.07 mV at 1.2 GHz, as on 1.3 and 1.5.

Equivalence
-----------

``make status-equiv`` and ``fast-status-equiv`` (the equivalence checker,
the routed netlist against the 1.6 RTL through its synthesis stages) end
``INCONCLUSIVE`` (exit 2) on both grades: the RTL's ``recv_last`` and the
spare flop get no partner, and the checker asks for the reset. The 1.12 GHz job by hand in mode
``settled`` ended the same way, and in mode ``replace`` with the three
resets named and held for four ticks it used up its budget after 43
minutes (verdict lines in ``tools/``). The fault tests, which compare the
1.3 and 1.5 netlists with the 1.6 ones register by register, end
``NOT-EQUIVALENT`` at the spare flop and 14 register file registers, as
they should. Sign-off's own ``equiv`` and ``rtl`` checks pass on both
netlists.

CI
--

``.ci/run`` on a clean clone of 5a13ff0 with an empty home folder and an
environment holding only PATH and HOME returned exit status 0 in 13 minutes
6 seconds, with ``status-bench-faults`` passing and the lock, design and
bench checks of ``aod_status`` and the lock and design checks of
``aod_fast_status`` passing (SIGNOFF PARTIAL, as ``--only`` gives).

Not done
--------

- No clean-clone ``make signoff RELEASE=1`` of release 1.6, so release 1.6
  is not stated from a release run.
- ``make signoff`` in its 1.6 form has not been run; its steps ran one by
  one as above.

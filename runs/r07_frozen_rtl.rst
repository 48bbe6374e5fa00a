r07: frozen RTL, routed and signed off
======================================

The RTL with the ring's poll snapshot fix, synthesized again (39,164
cells), laid out at the frozen outline with the trunk layer range of r06,
then the whole sign-off run with ``--record`` and the project's own scripts
on the same database.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  coverage     11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS aod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS chain 0 (clk): 256 pattern bits out after exactly 627 shifts
   PASS chain 15 (rng_clk): 256 pattern bits out after exactly 301 shifts
   PASS reset clk: fft_ready, res_valid known at all 1158 samples from reset on
   PASS slvt-share: 6,701 of 52,125 cells are SLVT (12.9%), limit 28%
   PASS clock-spread SS pass-through: 257 registers on bus_clk, the farthest 1.7 ps from their own mean
   PASS reserved-tracks: no signal or clock shape on the reserved tracks
   PASS padding: 11710 cells of the 162 masters with four or more inputs have a free site on each side
   PASS clock-trunks: 313 trunk nets of clk, bus_clk, rng_clk, 7020.6 um on M6 and M7,
        every other shape within 0.5 um of a pin

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r07
   * - setup slack, func SS (ps)
     - +20.7
     - +42.5
   * - hold slack, func SS / FF (ps)
     - +31.2 / +12.5
     - +27.5 / +12.8
   * - hold slack, shift FF (ps)
     - +7.5
     - +12.3
   * - clock skew, port skew (ps)
     - 38.5, 25.5
     - 50.8, 40.0
   * - placed cells, cell area (um2)
     - 52,166, 8,019.1
     - 52,112, 7,991.7
   * - utilization
     - 58.4%
     - 58.3%
   * - static IR drop
     - 2.09%
     - 2.09% (14.6 mV)
   * - coverage, lines / branches
     - 99.1% / 96.5%
     - 100% / 100%
   * - mutants, all / control
     - 86.7% / 85.0%
     - 96.7% / 95.0%
   * - trunk shapes off M6 and M7
     - 105
     - 0

The own scripts and their fault tests ran on the same database with
``make -k checks checks-faults`` and the final netlist: every check passed,
and the six fault tests passed 29 of 29 cases (23 minutes, most of it the
scan simulation's two netlist builds). Not judged by any check here: the flat timing across a
hierarchy (the block is one level), and the Liberty views against the
layout, which no level above reads yet.

``make signoff`` was then run from a clean checkout of the same commit, with
an empty home folder: synthesis, the flow to GDS and the views, the own
scripts and fault tests, and the whole sign-off run took 34 minutes and gave
the same cell counts and clock spreads, every own check passing, and
``SIGNOFF PASS aod: 28 passed`` with the record check (19 figures) within
its 2%. The lock check was not applicable there, since that checkout had no
locked limits beside it.

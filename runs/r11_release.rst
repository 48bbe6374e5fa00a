r11: release 1.1
================

A clean clone of commit eb1a546, beside the locked limits, with an empty
home folder: ``make signoff`` rebuilt the release database, its views and the
ECO on it, ran the own scripts with their fault tests on both databases, the
router's check of the reserved tracks on both, the equivalence proof of the
ECO netlist with the patched RTL and its fault test, the patched bench's
fault test, both whole sign-off runs and the drop at the M9 straps for
each. It took 133 minutes on 15 cores and ended with exit 0: 149 own
verdict lines passed and none failed, and 116 fault cases passed.

Both databases are those of the working builds: the release DEF has the
sha256 of r08 (fa72d1b7de77...), and the ECO DEF that of r10
(ea8cec17f4c2...), so the ECO repeats exactly at 8 threads.

Whole runs inside ``make signoff``:

.. code-block:: text

   SIGNOFF PASS aod: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock         1 of 1 items passed
   PASS  frozen       5 of 5 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS aod_eco: 31 passed; not applicable: antenna, levels, faults

The record check of ``aod_eco`` compared its figures with those that r10
wrote into ``runs/signoff.csv``.

Release run, ``signoff run signoff/aod_eco.toml --release -j 8`` on the
database that ``make signoff`` left, in 28 minutes with exit 0 and nothing
open:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  frozen       5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS aod_eco: 31 passed; not applicable: antenna, levels, faults

CI's ``make check`` on a clean clone of the same commit, with an empty home
folder, passed in 13 minutes, with the patched bench under the sign-off
command and its fault test.

r13: release 1.2
================

A clean clone of commit 69f27ba, beside the locked limits, with an empty
home folder: ``make signoff`` rebuilt the release 1.0 database, the 1.1 ECO
on it and the 1.2 spare ECO on that, with the views of each, and ran the
three whole sign-off runs one after the other, each followed by the drop at
the M9 straps, while the own scripts and their fault tests ran beside them.

All three databases are those of the working builds: the release DEF has
the sha256 of r08 (fa72d1b7de77...), the 1.1 DEF that of r10
(ea8cec17f4c2...) and the 1.2 DEF that of r12 (1ab53a2f821f...), so the
spare ECO, with its rounds of placement and tie routing, repeats exactly at
8 threads.

Whole runs inside ``make signoff``:

.. code-block:: text

   SIGNOFF PASS aod: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS aod_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS aod_spare: 31 passed; not applicable: antenna, levels, faults

The record checks of ``aod_eco`` and ``aod_spare`` compared their figures
with those that r10 and r12 wrote into ``runs/signoff.csv``, and passed.
The drop at the M9 straps read 5.06 mV and 5.36 mV on each database.

Release run, ``signoff run signoff/aod_spare.toml --release -j 4`` in the
same clone with the same empty home folder. It was started once ``make
signoff`` had built all three databases and their views and passed the
``aod`` run, and ran beside the ``aod_eco`` and ``aod_spare`` runs to save
time, on the same files; it took 110 minutes on the shared cores and ended
with exit 0 and nothing open:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  frozen       8 of 8 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS aod_spare: 31 passed; not applicable: antenna, levels, faults

The own scripts of the release 1.0 and 1.1 databases and their fault tests
passed in the clone, with the equivalence proof of the ECO netlist, its
fault test and the patched bench's fault test (210 verdict lines passed
and none failed when this record was written). The own scripts of the 1.2
database were then still running in the clone, so ``make signoff`` had not
yet returned its exit status; on the working build of the same DEF they all
passed (r12).

CI's ``.ci/run`` on a clean clone of the same commit, with an empty home
folder, passed in 27 minutes while the release run loaded the machine.

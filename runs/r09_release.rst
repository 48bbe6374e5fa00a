r09: release 1.0
================

A clean clone of commit aa7e12b, beside the locked limits, with an empty
home folder: ``make signoff`` rebuilt synthesis, the layout, the GDS and the
views, ran the own scripts with their fault tests, the router's check of the
reserved tracks and the checks of the views, then the whole sign-off run and
the drop at the M9 straps, in 60 minutes on 15 cores with exit 0. On the database that it left,
``signoff run signoff/aod.toml --release -j 8`` followed, in 17 minutes.

The layout is the one of r08: the final DEF and the synthesized netlist
have the same sha256 as in r08's build, and the flow's final report gives
the same figures (51,613 cells, 7,956.1 um2, setup +30.0 ps at SS).

Release run:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  coverage     7 of 7 items passed
   PASS  mutants      2 of 2 items passed
           pass all: 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (3 others proved equivalent, 3 set aside)
   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       21 of 21 items passed
           pass wire_length_um: 4.4062e+05, recorded as 4.4062e+05 (within 8.81e+03)
   SIGNOFF PASS aod: 30 passed; not applicable: frozen, antenna, levels, faults

The whole run inside ``make signoff`` gave ``SIGNOFF PASS aod: 30 passed; not applicable: frozen, antenna,
levels, faults``, with the record
check comparing its figures with ``runs/signoff.csv`` of r08.

Own scripts in the same ``make signoff``: every check passed, and the fault
tests passed 58 of 58 cases.

.. code-block:: text

   [INFO FLW-0971] Reserved tracks: 0 rule markers with 1450 obstructions kept.
   PASS reserved-tracks: no shape within the clearance of a reserved track
   PASS handoff-sdc: func, shift at SS, FF, every port's setup and hold slack within 0.1 ps of the constraints', with no warning
   PASS abstract: 716 pins equal, size 216.0 x 155.52 um
   PASS views-repeat: 6 files rebuilt identical
   PASS ir-feed TT VDD: worst drop 5.06 mV, 0.72% of 0.70 V, limit 3%, fed at 20 M9 pin shapes
   PASS ir-feed TT VSS: worst drop 5.36 mV, 0.77% of 0.70 V, limit 3%, fed at 20 M9 pin shapes

CI's ``make check`` on a clean clone of d91bd60 with an empty home folder
passed in 11 minutes; that clone had no locked limits beside it, so its
lock check was not applicable.

Nothing stood open for the release: ``signoff/pending`` does not exist, and
``tb/pending`` holds only the project's own two rows, which name no sign-off
check. Not part of this run, and listed in the README and there: the proof
of mutant survivor 33 (``make mutant-proof``, no verdict) and a test for
survivor 111.

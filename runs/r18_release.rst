r18: release 1.4
================

The release run of release 1.4: a clean clone of commit f3790a6, beside
the locked limits, with an empty home folder and an environment holding
nothing but ``PATH`` and ``HOME``, ran ``make signoff RELEASE=1``. It
rebuilt the release 1.0 database, the 1.1 ECO on it, the 1.2 spares on that
and the 1.3 metal ECO on those, and the 1.2 GHz layout of release 1.4, with
the views of 1.3 and 1.4; compared the 1.0 to 1.3 final DEFs with their
records; ran the whole sign-off runs of the two hand-off databases,
``aod_metal`` and ``aod_fast``, as release runs (``--release``) at
4 threads each; ran the own scripts and their fault tests on both beside
them, and the drop at the M9 straps after each whole run.
It started at 00:45 and ended at 04:22 UTC on 25 December 2026,
217 minutes, with exit status 0 (``real 216m51s``). It started 1 hour
29 minutes into the session. The machine's memory in use, sampled every
30 seconds beside the run, peaked at 26.8 GB.

Databases
---------

All five final DEFs are those of the working builds and the earlier
records, byte for byte. The step ``def-records`` compared the 1.0 to 1.3
DEFs with ``runs/final_defs.txt`` and passed: release 1.0
fa72d1b7de77... (r08), 1.1 ea8cec17f4c2... (r10), 1.2 1ab53a2f821f...
(r12) and 1.3 e44dede59c4f... (r14). The 1.2 GHz layout's final DEF,
869ce9b7373e..., is that of r17; this comparison was made by hand with
``sha256sum`` in the clone and is not a step of the target.

Whole runs
----------

Each a release run (``--release -j 4``); the record checks compared their
figures with those in ``runs/signoff.csv`` (r14 and r17) and passed:

.. code-block:: text

   SIGNOFF PASS aod_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS aod_metal: 31 passed; not applicable: antenna, levels, faults

.. code-block:: text

   aod_fast                                          aod_metal
   PASS  frozen   4 of 4 items passed, 282 s         PASS  frozen   7 of 7 items passed, 309 s
   PASS  slack   36 of 36 items passed, 936 s        PASS  slack   36 of 36 items passed, 1258 s
   PASS  mutants  2 of 2 items passed, 6574 s        PASS  mutants  2 of 2 items passed, 6457 s
   PASS  goals    2 of 2 items passed, 0 s           PASS  goals    7 of 7 items passed, 0 s
   PASS  record  21 of 21 items passed, 0 s          PASS  record  21 of 21 items passed, 0 s

Setup +10.9 ps and hold +11.1 ps at 1.2 GHz, setup +38.4 ps and hold
+12.1 ps at 1.12 GHz, power 99.8 mW and 93.2 mW, as in r17 and r14.

Own scripts
-----------

Every step's exit status was 0. The output holds 172 ``PASS`` verdict
lines and no ``FAIL`` or ``ERROR``, and 181 fault cases reported ``ok`` with
none otherwise. On the 1.4 database: chain report (16 chains, 9,333 flops, 90
tied spare flops left out) and scan shift through all 16 chains, reset run,
SLVT share (17.2%), utilization (58.6%), the reserved tracks, padding and
clock trunks, clock spread at SS and FF, spare reach (worst 21.114 um),
pins against release 1.3 (716 abstract pins and 714 DEF pins equal), the
generated SDC against its source, the lanes at 833.33 ps, the hand-off SDC,
timing model, abstract and views-repeat checks, the router's check of the
reserved tracks, the equivalence proof (EQUIVALENT) and the pin table
against the 1.3 DEF, each with its fault test. On the 1.3 database the set
of r15 (chain report, spare inventory 673 free and 17 taken, equivalence
and the patched bench's fault test). The drop at the M9 straps read
5.24 mV (VDD) and 5.55 mV (VSS) on 1.4 and 5.06 mV and 5.36 mV on 1.3, with the
power that each whole run wrote.

Time per step
-------------

From ``build/times/steps.tsv`` of the clone (written by
``scripts/step_time.py``; wall time, and the peak of the whole process
tree's resident memory), as the target printed it:

.. code-block:: text

   step                         start     minutes  peak GB status
   build-eco-synth              00:45:15      0.3      0.5 0
   build-metal-synth            00:45:32      0.3      0.5 0
   build-layout                 00:45:15      5.1      1.4 0
   def-records-faults           00:50:19      0.0      0.0 0
   build-eco-layout             00:50:19      0.9      1.2 0
   build-spare-layout           00:51:16      1.6      1.6 0
   build-fast-views             00:45:49     13.1      1.6 0
   fast-spare-faults            00:58:54      0.3      0.4 0
   build-metal-views            00:52:55     10.8      1.9 0
   def-records                  01:03:41      0.0      0.0 0
   metal-bench-faults           01:03:41      0.0      0.1 0
   fast-pins-check              01:03:41      0.1      0.0 0
   fast-equiv                   01:03:41      0.8      1.2 0
   metal-equiv                  01:03:41      0.8      1.3 0
   metal-equiv-faults           01:04:30      0.1      0.4 0
   metal-checks                 01:03:41     34.8     15.8 0
   fast-checks                  01:38:29     38.2     14.3 0
   whole-fast                   01:03:41    110.0     15.3 0
   fast-ir-feed                 02:53:43     20.6      1.4 0
   whole-metal                  02:16:43    108.0     14.3 0
   metal-ir-feed                04:04:47     17.3      1.4 0

Against the estimate of r17 (about 2.5 hours): the run took 217 minutes.
The builds took 18 minutes; the ``aod_fast`` whole run took 110 minutes
(102 in r17, alone on the machine), beside the two levels' own scripts;
the ``aod_metal`` whole run started only after those, 73 minutes after the
builds, and took 108 minutes (93 in r15), and its drop 17. The order that
the second attempt's memory fault forced costs about an hour against two
whole runs side by side from the start. What would shorten it next: let the
``aod_metal`` run start after the 1.3 own scripts alone (35 minutes), with
the 1.4 own scripts beside both whole runs, once the peak of such a mix is
measured; the sampled peak here was 26.8 GB, and the stopped attempt had
two own-script sets at eight shared jobs beside both runs.

With about half an hour for the record after it, ``make signoff`` should
start no later than 1 hour 45 minutes into a session that lands within six
hours.

Attempts that did not finish
----------------------------

Two earlier clean-clone runs were stopped by hand once a step had failed,
since a failed step fails the target:

- Commit 03b6c51, started 23:17 on 24 December and stopped at 23:44 (27 minutes): the step
  ``def-records-faults`` ended with exit status 127 at once. The step's
  command began with a variable setting (``FAULT_WORK=...``), which the
  step timer took for the program's name. The fault test had passed when
  run by itself, outside the step. Commit 8fe5952 passes the setting
  through ``env``; the step then passed through ``make
  release/def-records-faults`` (4 of 4 cases).
- Commit 8fe5952, started 23:45 and stopped at 00:44 (59 minutes): every
  build and the DEF comparison had passed (1.0 to 1.3 equal to r08, r10,
  r12 and r14), when the kernel stopped the ``aod_fast`` whole run 22.6
  minutes in for lack of memory (exit status 137; ``Out of memory: Killed
  process ... (python3) anon-rss:6006368kB``). At that moment both whole
  runs (12.9 GB peak for ``aod_fast`` so far), the own scripts of both
  hand-off levels, sharing the eight jobs of the release make, and two
  scan builds (each about 9 GB at its peak) ran at once. Commit f3790a6
  runs the own scripts of one hand-off level at a time, at four jobs in a
  make of their own, beside the ``aod_fast`` whole run, and starts the
  ``aod_metal`` whole run once both levels' own scripts have ended.

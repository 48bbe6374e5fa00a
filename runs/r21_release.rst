r21: release 1.5
================

The release run of release 1.5: a clean clone of commit 1f76942, beside
the locked limits, with an empty home folder and an environment holding
nothing but ``PATH`` and ``HOME``, ran ``make signoff RELEASE=1``. It
rebuilt the release 1.0 database, the 1.1 ECO on it, the 1.2 spares on that
and the 1.3 metal ECO on those, the 1.2 GHz layout of release 1.4 and the
recovered 1.2 GHz layout of release 1.5, with the views of 1.3 and 1.5;
compared the 1.0 to 1.4 final DEFs with their records; ran the whole
sign-off runs of the two hand-off databases, ``aod_metal`` and
``aod_fast_b``, as release runs (``--release``) at 4 threads each; ran the
own scripts and their fault tests on both beside them, and the drop at the
M9 straps after each whole run. It started at 11:22 and ended at 14:43 UTC
on 25 December 2026, 201 minutes, with exit status 0 (``real
200m40s``). It started 28 minutes into the session. The machine's memory
in use, sampled every 30 seconds beside the run, peaked at 24.7 GB.

Databases
---------

The step ``def-records`` compared the 1.0 to 1.4 final DEFs with
``runs/final_defs.txt`` and passed: release 1.0 fa72d1b7de77... (r08),
1.1 ea8cec17f4c2... (r10), 1.2 1ab53a2f821f... (r12), 1.3
e44dede59c4f... (r14) and 1.4 869ce9b7373e... (r17). The 1.5 final DEF,
22d36fea0fa4..., is that of r20; this comparison was made by hand with
``sha256sum`` in the clone and is not a step of the target (the 1.5 DEF
has no line in ``runs/final_defs.txt`` yet). Sign-off's ``rebuilt`` check
compared the views of both levels with the committed ones and passed.

Whole runs
----------

Each a release run (``--release -j 4``); the record checks compared their
figures with those in ``runs/signoff.csv`` (r14 for ``aod_metal``, r20 for
``aod_fast_b``) and passed:

.. code-block:: text

   SIGNOFF PASS aod_metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS aod_fast_b: 31 passed; not applicable: antenna, levels, faults

.. code-block:: text

   aod_fast_b                                        aod_metal
   PASS  frozen   4 of 4 items passed, 313 s         PASS  frozen   7 of 7 items passed, 270 s
   PASS  slack   36 of 36 items passed, 2669 s       PASS  slack   36 of 36 items passed, 1936 s
   PASS  mutants  2 of 2 items passed, 6438 s        PASS  mutants  2 of 2 items passed, 5618 s
   PASS  goals    6 of 6 items passed, 0 s           PASS  goals    7 of 7 items passed, 0 s
   PASS  record  21 of 21 items passed, 0 s          PASS  record  21 of 21 items passed, 0 s

At 1.2 GHz (``aod_fast_b``) setup +29.7 ps, hold +12.0 ps, cell area
7,579.1 um2 and power 99.527 mW, as in r20; at 1.12 GHz (``aod_metal``)
setup +38.4 ps, hold +12.1 ps, 8,051.6 um2 and 93.219 mW, as in r14.
Mutant survivors 33, 106 and 111 in both (rows in ``tb/pending``); the
bench's runs took 63 and 66 s, over the 40 s guideline (a note).

Own scripts
-----------

Every step's exit status was 0. The output holds 187 ``PASS`` verdict
lines and no ``FAIL`` or ``ERROR``, and 205 fault cases reported ``ok``
with none otherwise. On the 1.5 database: chain report (16 chains, 9,333
flops, 90 tied spare flops left out) and the chain check on the final and
the tree stage's netlists (lengths as in ``fast_b/chain_lengths.txt``, one
clock a chain, no chain ending on a first synchronizer stage), scan shift
through all 16 chains, reset run, SLVT share (10.4%, against 28% and
against release 1.4's 17.2%), utilization (57.0%), the reserved tracks,
padding and clock trunks, clock spread at SS and FF, hold census (2,159,
limit 4,284), the 1.5 cell list, spare reach (worst 21.114 um), pins
against release 1.3 (716 abstract pins and 714 DEF pins equal), the
generated SDC against its source, the lanes at 833.33 ps, the hand-off
SDC, timing model, abstract and views-repeat checks, the router's check of
the reserved tracks and the equivalence proof (EQUIVALENT), each with its
fault test. On the 1.3 database the set of r18. The drop at the M9 straps
read 5.23 mV (VDD) and 6.07 mV (VSS) on 1.5 and 5.06 mV and 5.36 mV on 1.3,
with the power that each whole run wrote.

The hand-off SDC check passed on 1.5 with every port within 0.0000 ps, in
both modes at SS and FF. In r20 it failed there by up to 1.45 ps; commit
1f76942 (the release commit) times the mode SDCs in openroad with the
kit's LEFs, as sign-off does, and reads the hand-off SDC in plain STA. The
cause, read in two sessions on the 1.5 views before the change: the
sign-off tool's clock arrival helper, which the mode SDCs source, leaves
the SRAM clock pins out of the mean only where it finds the macros' LEF
masters. In plain STA it counted the 13 SRAM clock pins among the sinks of
``clk`` (8,786 against 8,773 in openroad; every other register's arrival
was equal in both), so the mean at SS moved from 276.42 to 276.25 ps and
another register ranked nearest. The changed check also passed on the 1.3
and 1.4 views of the working build, and its fault test 4 of 4 on 1.5.

Time per step
-------------

From ``build/times/steps.tsv`` of the clone (written by
``scripts/step_time.py``; wall time, and the peak of the whole process
tree's resident memory), as the target printed it:

.. code-block:: text

   step                         start     minutes  peak GB status
   build-eco-synth              11:22:36      0.2      0.5 0
   build-metal-synth            11:22:51      0.2      0.5 0
   build-fast-layout            11:23:06      4.9      1.5 0
   build-layout                 11:22:37      5.5      1.4 0
   def-records-faults           11:28:08      0.0      0.0 0
   fast-spare-faults            11:28:01      0.3      0.5 0
   build-eco-layout             11:28:08      1.0      1.2 0
   build-spare-layout           11:29:08      2.3      1.9 0
   build-metal-views            11:31:25      9.9      2.0 0
   def-records                  11:41:22      0.0      0.0 0
   metal-bench-faults           11:41:22      0.0      0.0 0
   fast-pins-check              11:41:22      0.1      0.0 0
   metal-equiv                  11:41:22      0.6      1.3 0
   metal-equiv-faults           11:42:01      0.1      0.3 0
   build-fast-b-views           11:28:01     16.6      1.7 0
   fast_b-equiv                 11:44:38      0.7      1.2 0
   metal-checks                 11:41:22     35.1     14.2 0
   fast_b-checks                12:16:29     38.2     14.6 0
   whole-fast_b                 11:44:38    107.7     13.9 0
   fast_b-ir-feed               13:32:19     16.1      1.4 0
   whole-metal                  12:54:41     94.0     12.6 0
   metal-ir-feed                14:28:38     14.6      1.4 0

Against r18 (217 minutes for 1.3 and 1.4): 201 minutes. The builds took
22 minutes until the 1.5 views existed (the 1.5 layout and views 16.6
minutes after the 1.4 layout); the ``aod_fast_b`` whole run took 108
minutes (59 in r20 at -j 8) beside the two levels' own scripts; the
``aod_metal`` whole run started after those, 70 minutes after the builds,
and took 94 minutes, and its drop 15. The path through the run is the
builds, the two own-script sets one after the other, the 1.3 whole run
and its drop.

With about half an hour for the record after it, ``make signoff`` should
start no later than 2 hours into a session that lands within six hours.
This run was the first clean-clone run of the target in its 1.5 form; no
earlier attempt was made.

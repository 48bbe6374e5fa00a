r15: release 1.3
================

The release run of release 1.3 (review case M-3): a clean clone of commit
5aa9eb1, beside the locked limits, with an empty home folder and an
environment holding nothing but ``PATH`` and ``HOME``, ran ``make signoff
RELEASE=1``. It rebuilt the release 1.0 database, the 1.1 ECO on it, the
1.2 spares on that and the 1.3 metal ECO on those, with the views of each;
ran the four whole sign-off runs as release runs (``--release``), two at a
time at 4 threads each; ran the own scripts and their fault tests on every
database beside them, and the drop at the M9 straps after each whole run.
It started at 12:11 and ended at 15:44 UTC, 212 minutes, with exit
status 0 (``real 212m27s``).

First attempt
-------------

A first run from a clean clone of 409719b started at 10:34 and was stopped
by hand at 12:08, after 94 minutes, once a step had failed:
``metal-checks`` ended with exit status 2 at 11:53 because the layout probe
(the small routed design whose copies the layout fault tests plant their
faults in) stopped in its floorplan: its flow ran under the parallel make of
the 1.3 checks and looked for the floorplan's side-product SDC before the
floorplan step had written it. The probes of releases 1.0 to 1.2 run in
steps of their own at one job and passed. Every other step had passed by
then, and the ``aod`` and ``eco`` whole runs were at ``ir``. Commit 5aa9eb1
runs the probe's flow one step at a time; ``make -j 4 layout-probe`` in a
fresh folder failed before the change and passed after it. Since the
failed step would have failed the target, the run was stopped rather than
left to finish, and the release run was started again from 5aa9eb1.

Databases
---------

All four final DEFs are those of the working builds and the earlier
records, byte for byte (no comment line differs in this clone): release 1.0
fa72d1b7de77... (r08), 1.1 ea8cec17f4c2... (r10), 1.2 1ab53a2f821f... (r12)
and 1.3 e44dede59c4f... (r14), so the three ECOs repeat exactly at
8 threads.

Whole runs
----------

Each a release run (``--release -j 4``); the record checks compared their
figures with those in ``runs/signoff.csv`` and passed:

.. code-block:: text

   SIGNOFF PASS aod: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS aod_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS aod_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS aod_metal: 31 passed; not applicable: antenna, levels, faults

Of ``aod_metal``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 174 s
   PASS  slack        36 of 36 items passed, 1247 s
   PASS  mutants      2 of 2 items passed, 5552 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s

Setup +38.4 ps and hold +12.1 ps on every level, as in r08 to r14.

Own scripts
-----------

Every step's exit status was 0. The output holds 308 ``PASS`` verdict
lines and no ``FAIL``, and 257 fault cases reported ``ok`` with none
otherwise: on each database the scan shift (16 of 16 chains), reset, SLVT
share, utilization, clock spread, layout rules, the router's check of the
reserved tracks, the hand-off SDC, timing model, abstract and views-repeat
checks, each with its fault test; for 1.1 and 1.3 the equivalence proofs,
their fault tests and the patched benches' fault tests; for 1.2 the chain
report and the reach; for 1.3 the chain report and the spare inventory
(673 free, 17 taken, with its reach warning as in r14). The drop at the M9
straps read 5.06 mV (VDD) and 5.36 mV (VSS) on each database, with the
power that its whole run wrote.

Time per step
-------------

From ``build/times/steps.tsv`` of the clone (written by
``scripts/step_time.py``; wall time, and the peak of the whole process
tree's resident memory):

.. code-block:: text

   step                         start     minutes  peak GB status
   build-eco-synth              12:11:49      0.3      0.5 0
   build-metal-synth            12:12:06      0.2      0.5 0
   build-layout                 12:11:49      4.3      1.4 0
   aod-reset-x                  12:16:07      0.0      0.0 0
   aod-slvt-share               12:16:07      0.0      0.0 0
   aod-reset-x-faults           12:16:08      0.0      0.0 0
   aod-slvt-share-faults        12:16:11      0.0      0.0 0
   aod-utilization              12:16:07      0.2      0.3 0
   aod-reserved-drc             12:16:12      0.1      0.4 0
   aod-layout-probe             12:16:08      0.6      0.2 0
   aod-utilization-faults       12:16:41      0.0      0.0 0
   aod-layout-rules             12:16:07      0.9      0.8 0
   build-eco-layout             12:16:07      0.9      1.2 0
   aod-clock-spread-faults      12:16:41      0.7      0.3 0
   aod-layout-rules-faults      12:16:44      1.0      0.3 0
   eco-reset-x                  12:17:42      0.0      0.0 0
   eco-slvt-share               12:17:43      0.0      0.0 0
   eco-utilization              12:17:44      0.1      0.3 0
   build-spare-layout           12:17:02      1.9      1.7 0
   aod-clock-spread             12:16:07      3.3      1.0 0
   eco-layout-rules             12:18:54      0.9      0.8 0
   eco-reset-x-faults           12:19:46      0.1      0.0 0
   eco-slvt-share-faults        12:19:49      0.0      0.0 0
   eco-reserved-drc             12:19:51      0.1      0.4 0
   eco-layout-probe             12:19:25      0.7      0.1 0
   eco-equiv                    12:20:06      0.7      1.3 0
   eco-clock-spread             12:17:53      3.3      1.0 0
   eco-bench-faults             12:21:11      0.0      0.0 0
   spare-reset-x                12:21:13      0.0      0.0 0
   spare-slvt-share             12:21:15      0.0      0.0 0
   spare-utilization            12:21:16      0.1      0.3 0
   spare-clock-spread           12:21:25      3.1      1.0 0
   build-views                  12:16:07      9.0      1.6 0
   spare-layout-rules           12:24:29      0.8      0.8 0
   spare-reset-x-faults         12:25:17      0.0      0.0 0
   spare-slvt-share-faults      12:25:19      0.0      0.0 0
   spare-reserved-drc           12:25:21      0.1      0.4 0
   spare-layout-probe           12:25:07      0.6      0.2 0
   spare-reach                  12:25:43      0.2      0.3 0
   build-eco-views              12:17:02      9.0      1.6 0
   spare-reach-faults           12:25:57      0.4      0.3 0
   spare-chains-faults          12:26:02      0.4      0.1 0
   aod-ir-feed-faults           12:16:18     10.8      1.4 0
   aod-scan-shift               12:16:07     13.7      9.3 0
   eco-ir-feed-faults           12:19:56     10.1      1.4 0
   spare-chains                 12:30:03      0.1      0.1 0
   eco-scan-shift               12:17:20     13.4      9.3 0
   aod-model-check              12:30:44      2.0      2.6 0
   aod-abstract-check           12:32:47      0.0      0.0 0
   aod-handoff-check            12:30:10      3.8      5.4 0
   eco-equiv-faults             12:20:47     14.6      1.2 0
   build-spare-views            12:26:23     10.4      1.6 0
   eco-utilization-faults       12:36:45      0.1      0.0 0
   aod-model-check-faults       12:35:22      2.0      2.7 0
   aod-handoff-check-faults     12:34:01      3.6      5.5 0
   eco-clock-spread-faults      12:36:49      0.8      0.3 0
   build-metal-views            12:26:24     11.5      1.7 0
   eco-abstract-check           12:37:54      0.1      0.1 0
   spare-ir-feed-faults         12:25:25     13.1      1.4 0
   eco-layout-rules-faults      12:37:22      1.1      0.3 0
   eco-model-check              12:37:41      2.5      2.6 0
   spare-utilization-faults     12:40:10      0.1      0.1 0
   eco-model-check-faults       12:38:31      2.4      2.7 0
   spare-clock-spread-faults    12:40:14      0.9      0.3 0
   eco-handoff-check            12:37:38      4.4      5.4 0
   spare-layout-rules-faults    12:40:53      1.2      0.3 0
   spare-abstract-check         12:42:08      0.0      0.0 0
   eco-handoff-check-faults     12:38:31      4.0      5.5 0
   spare-model-check            12:42:00      2.1      2.6 0
   aod-views-repeat             12:32:49     12.5      1.6 0
   spare-handoff-check          12:41:09      4.5      5.5 0
   metal-bench-faults           12:45:38      0.0      0.1 0
   spare-model-check-faults     12:44:10      2.1      2.7 0
   metal-equiv                  12:45:21      0.9      1.3 0
   spare-handoff-check-faults   12:42:28      3.8      5.5 0
   metal-equiv-faults           12:46:17      0.1      0.2 0
   eco-views-repeat             12:37:57     11.8      1.6 0
   spare-views-repeat           12:42:10     11.0      1.6 0
   spare-scan-shift             12:45:41     15.6      9.3 0
   metal-checks                 12:46:14     28.2     15.6 0
   aod-scan-shift-faults        13:01:16     14.8      9.5 0
   eco-scan-shift-faults        13:14:24     15.3      9.3 0
   spare-scan-shift-faults      13:16:03     15.0      9.2 0
   whole-aod                    12:27:07     79.4     13.5 0
   aod-ir-feed                  13:46:31      2.7      1.4 0
   whole-eco                    12:29:46     82.0     12.7 0
   eco-ir-feed                  13:51:49      2.7      1.3 0
   whole-spare                  13:46:31     84.0     14.3 0
   spare-ir-feed                15:10:34      5.0      1.4 0
   whole-metal                  13:51:49     92.8     13.0 0
   metal-ir-feed                15:24:40     19.5      1.4 0

Against the estimate of r14 (232 minutes): the run took 212. The builds up
to the last views took 26 minutes; the whole runs took 79 to 93 minutes at
4 threads, two at a time, and peaked at 12.7 to 14.3 GB each, so the two
pairs took 172 minutes from the first start to the last end. The drop of
release 1.3 is its own step with its fault test (19.5 minutes) and is the
last on the path; the scan builds peaked at 9.2 to 9.5 GB, and
``metal-checks``, which builds its scan netlist inside, at 15.6 GB. The
run started 1 hour 38 minutes into the session.

r04: first whole sign-off run
=============================

``signoff run signoff/aod.toml`` on the routed database of r03e, both modes,
at SS, TT and FF.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  clocks       22 of 22 items passed
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.018379 ns (at least 0), scan_en to u_cor.cal_word[121]$_DFF_P_/SE;
                31 of 28799 endpoints miss, by 0.2735 ns in all
   ERROR record       runs/signoff.csv has no row for aod
   SIGNOFF FAIL aod (not signed off): 27 passed; failed: slack, record

Figures: setup slack +33.0 ps (func, SS), hold +10.6 ps (func, FF); IR drop
2.09% (14.6 mV); power 87.2 mW, of which 83.9 mW in the SRAMs; coverage
99.1% of lines and 96.5% of branches; mutants 86.7% and 85.0%; placed cells
51,892; utilization 58.2%; estimate 15,094 cycles scaled to three lanes.

Diagnosis: the layout flow leaves ``scan_en`` free, so nothing timed the
``scan_en`` to SE paths, and hold repair never saw them. Fix: the flow's
constraints give ``scan_en`` an early delay of 0 against each clock (r03f).
The record check needs a first ``--record`` run, which r05 makes.

Not judged here: the three technology rules, the scan shift, the clock
spread and the other own scripts, which run outside the command.

b01: mutants on the first testbench
===================================

The sign-off mutants check on the ten-run testbench.

First run: 25 of 30 mutants over all modules caught (83.3%, below 85%),
control logic passed. Of the survivors, one added rounds to the beamscan
(``next_base < 10'(POINTS)`` with bit 6 of the constant inverted, so 576
points), which changes only the estimate's length. The bench checked only
the 20,000-cycle bound.

Fix: the specification now bounds the estimate by its schedule,
``36 (G + ceil(512 / LANES) + ceil(4 / LANES)) + 120`` cycles, and the bench
checks it on every whole NDP. Second run: passed, with these survivors left:

.. code-block:: text

   survivor 1 (all): rtl/aod_cov.sv:384: bit 29 of 'pick_re | ...' inverted
   survivor 24 (all): rtl/aod_lane.sv:230: bit 35 of best_p stuck at 0
   survivor 34 (all): rtl/aod_cov.sv:315: u_cov.final_re[15] stuck at 0
   survivor 94 (control): rtl/aod_ring.sv:226: u_cdc.rng_rst stuck at 0 as the condition of 'word <= rng_i_data;'
   survivor 110 (control): rtl/aod_bsc.sv:88: the case match for 'if (start) begin' stuck at 1
   survivor 115 (control): rtl/aod_lane.sv:91: u_bsc.u_lane[1].u_core.cur_valid stuck at 1

Known weaknesses these show: no case drives the covariance to the top of its
range (bit 29 of the read port, N_r of 14 or more) or to a block exponent
where bit 15 of a final value is the top bit of the OR; the lane's best
value never reaches bit 35 (a quadratic form of a normalized R stays near
2^35 at most, so the bit may be unreachable); the ring's payload words are
not checked during a ring reset.

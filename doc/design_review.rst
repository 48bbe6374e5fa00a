Design review
=============

Before any design work the plan was read against the requirements in three
independent passes (ordinary operation; limits, errors and mode changes;
budgets), each working concrete cases through it. A second reading of the
plan added cases R2-1 to R2-6. Every finding below
changed the plan or the specification, and each has the test or run that
covers it. Bench runs are named by their plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - Five or six antennas use the complex 6x6 cover. Plain sign add/subtract gives a wrong magnitude and leaks other streams; with four symbols, channels 4 to 7 repeat 0 to 3.
     - Six-symbol mode rotates each bin by multiples of 60 degrees with shift and add before the read-modify-write. Channels at or above the antenna count are zero. The symbol count is a configuration field.
     - ``test=antennas`` (1, 2, 4, 5, 6 and 8 antennas against the model)
   * - DR-2
     - high
     - Block exponent and R normalization follow the data, so NDPs 6 dB or 36 dB apart report the same power.
     - The exponent (twice the block exponent, the R shift and the fixed gains) travels with the peak as ``res_pwr_man`` and ``res_pwr_exp``.
     - ``test=errors`` (case pair6db: two NDPs 6.02 dB apart against the model; cases fullscale, smallcal and loud for the ends of the exponent ranges)
   * - DR-3
     - high
     - Phase-gated clocks are closed during the synchronous reset, so registers behind them leave reset unknown.
     - Every clock gate is open while its domain's synchronized reset is asserted.
     - ``make reset-x`` (four-state simulation from an unknown start: no control output unknown after each domain's reset); sign-off gatesim from all ones and three random starts
   * - DR-4
     - high
     - A short ``rst_n`` pulse during a ring request is missed by the ring side; both sides then wait forever.
     - Each reset is held at least 40 ns. The ring side aborts its request when it sees the clk domain in reset; the clk side acts on a request only after seeing it low.
     - ``test=reset_core`` (``rst_n`` at 40 ns in each ring cycle of a transfer, then an access in the first cycle after reset), ``test=reset_ring``
   * - DR-5
     - medium
     - In tone-major order the read for (k, 2) comes before the write for (k, 1), and a term is lost.
     - A bin whose tone group is still in the read-modify-write pipeline is held.
     - ``test=order`` (cases tonemajor, onebin and onesym against the model)
   * - DR-6
     - medium
     - A reset or lost bin in mid-NDP leaves partial sums, and a normal-looking wrong angle follows.
     - Separation checks the (symbol, tone group) sequence, drops the NDP on a mismatch and counts it in ``res_flags`` and STATUS.
     - ``test=errors`` (missing, repeated and cut-short NDPs), ``test=reset_core`` (reset in mid-NDP)
   * - DR-7
     - medium
     - An all-zero NDP makes every grid point tie, and the divider computes 0/0.
     - A denominator that is not positive gives offset 0 and the no-peak flag.
     - ``test=errors`` (case zero)
   * - DR-8
     - medium
     - The pass-through valid flop is clocked ahead of the 256 gated data flops, beyond the port-register skew allowed.
     - The valid flop has a matching clock gate, so all 257 flops see one gate level.
     - Sign-off clocks check; ``make clock-spread`` on the routed design (the 257 flops within 1.7 ps of their mean at SS, run r07)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R2-1
     - high
     - A table or configuration reload that overlaps an NDP mixes old and new values, and nothing flags it. After a reset the next NDP uses reset values and unloaded tables.
     - CTRL.enable, cleared by reset. NDPs start only while it is set, and table and configuration writes are done only while it is clear and the estimator is idle.
     - ``test=ring`` (writes refused while enabled and while busy), ``test=reset_core`` (no result until firmware sets enable again)
   * - R2-2
     - medium
     - The fate of an NDP that arrives during an estimate was open, and one reading breaks the 20,000-cycle bound.
     - From an NDP's last bin until its result is taken, a starting NDP is discarded whole and counted once; ``fft_ready`` does not stall for it.
     - ``test=busy``
   * - R2-3
     - medium
     - "Bin order is free" against a sequence check on an unstated order: an FFT in natural order never gets a result, and recovery after a cut-short NDP loses the next one.
     - The specification fixes the tone-group subcarriers and two orders (symbol-major, tone-major) selected by CONFIG. A start bin always begins a new NDP.
     - ``test=errors`` (cut-short NDP followed by a whole one), ``test=order``
   * - R2-4
     - medium
     - No rule for a peak on the grid edge, so model, RTL and firmware can differ.
     - The grid is 32 azimuths (wrapping) by 16 elevations (not wrapping), azimuth fastest. An elevation edge peak gets offset 0 on that axis without the no-peak flag.
     - ``test=errors`` (case edges: az = 31, el = 0, el = 15)
   * - R2-5
     - medium
     - A ring answer that returns from the core clock has no slot on the ring output.
     - Each frame is answered in place (accepted, busy or length error); the outcome and read data stay in the ring domain and return in place in a later poll frame.
     - ``test=ring``
   * - R2-6
     - medium
     - After a ring reset in mid-frame, data words can be taken as a header.
     - Frames are separated by an idle cycle. After reset the node neither parses nor forwards until ``rng_i_valid`` has been low. A frame of the wrong length has no effect.
     - ``test=reset_ring`` (including writes cut by a ring reset, with the tables checked after), ``test=ring`` (long and short frames)

Found in verification
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V-1
     - medium
     - At a fast ring clock a read finished between a poll's outcome slot and its data slot: the poll showed pending with the value already in the data slot.
     - Both slots answer from one snapshot taken at the outcome slot; the interface specification says so.
     - ``test=ring`` (32 reads polled back to back at a 2 ns ring clock; the RTL before the fix fails it)

Checks of the first review that found no fault: the schedule (about 15,140 cycles at three
lanes, 18,200 at two and 13,600 at four, against 20,000), the three memory
word layouts, the 16-bit store width for an eight-symbol sum, the two-cycle
read-modify-write on single-port macros, the SRAM read and write paths with
the 10% derate, the lane loops, the pass-through halves, the outline at 52%,
pins per edge, scan chain lengths and static IR drop with the macros' 43 mW.

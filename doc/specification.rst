Suncheon-AOD specification
==========================

Suncheon-AOD estimates the angle of departure of an 802.11az ranging NDP.
It takes the HE-LTF bins of one 80 MHz segment from the receive FFT,
removes the P-matrix cover of up to eight AP transmit antennas, corrects
each transmit channel for its cyclic shift and the AP array's calibrated
phase, builds the 8x8 spatial covariance, scans a 512-point
azimuth/elevation grid for the peak of the Bartlett spectrum, and refines
the peak by parabolic interpolation on each axis. The result (azimuth,
elevation, peak power and flags) leaves on a valid/ready port to the
location engine.

The block is one flat level, ``aod``, on ASAP7, with the core clock at
1.12 GHz in releases 1.3 and 1.6 and at 1.2 GHz in releases 1.4 to 1.6 (see
speed grades below). Ports, registers and the ring protocol are given in the interface
specification, and the outline, macro plan, pins and grid in the floorplan
document. This document gives the function, the number formats, the
schedule, the size, clocking and resets, and test.

The bit-exact reference model (``model/aod_model.py``) follows this text.
Where the two differ, the difference is a bug in one of them.

Data flow
---------

.. code-block:: text

   fft_* -> separation -> channel store (8 x 256x64)
                                 |
   calibration table (3 x 256x64) -> correction -> covariance (flops)
                                                       |
   steering table (2 x 256x128) --------------> beamscan lanes -> peak
                                                       |
                                       refinement -> res_*

Firmware loads the calibration table, the steering table and the
configuration over the register ring (``rng_*``) and then sets the enable
bit. From then on every whole NDP that arrives while the estimator is idle
gives one result.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - separation
     - ``aod_sep``
     - sequence check, P-matrix add/subtract into the channel store, block exponent
   * - correction
     - ``aod_cor``
     - one complex multiplier, channel times calibration coefficient, shift to the block exponent
   * - covariance
     - ``aod_cov``
     - two complex MACs, 36 accumulators, normalization of R to 16 bits
   * - beamscan
     - ``aod_bsc``, ``aod_lane``
     - steering fetch, quadratic form per grid point, peak search
   * - refinement
     - ``aod_ref``, ``aod_div``
     - neighbours of the peak, parabolic offset on each axis, result word
   * - sequencer
     - ``aod_seq``, ``aod_regs``
     - phases, configuration and status, table-load arbitration
   * - ring
     - ``aod_ring``, ``aod_cdc``
     - ring node in ``rng_clk``, four-phase handshake into ``clk``
   * - pass-through
     - ``aod_pt``
     - one register stage of the soft-bit bus in ``bus_clk``

SRAMs, clock gates and synchronizers are used only through the wrappers
``aod_sram_256x64``, ``aod_sram_256x128``, ``aod_icg``, ``aod_sync`` and
``aod_rst_sync``. The number of beamscan lanes is the package parameter
``LANES`` (``aod_pkg``).

Numerics
--------

All arithmetic is two's complement. ``>>>`` is an arithmetic right shift,
which rounds toward minus infinity. ``bitlen(x)`` of a non-negative integer
is the number of bits needed to write it (``bitlen(0) = 0``). ``mag(v)`` of
a signed value is ``v`` for ``v >= 0`` and ``-v - 1`` otherwise (the value
XOR its sign), so ``v`` lies in ``[-2^b, 2^b - 1]`` exactly when
``mag(v) < 2^b``.

Configuration
~~~~~~~~~~~~~

``A`` is the number of AP transmit antennas (1 to 8), ``S`` the number of
HE-LTF symbols (1, 2, 4, 6 or 8, with ``A <= S``), ``G`` the number of tone
groups (1 to 245) and ``ORDER`` the bin order. All four come from the
configuration registers and are fixed while an NDP is received or
estimated.

Tone groups and bin order
~~~~~~~~~~~~~~~~~~~~~~~~~

The NDP's HE-LTF is sampled on every fourth data tone of the 80 MHz
segment. Tone group ``g`` is the subcarrier

.. code-block:: text

   k(g) = 4g - 488     for g = 0 .. 121    (-488 .. -4)
   k(g) = 4g - 484     for g = 122 .. 244  (4 .. 492)

``fft_tone`` carries ``k`` and ``fft_sym`` the HE-LTF symbol index ``n``.
The bins of one NDP must arrive in exactly one of two orders:

- ``ORDER = 0``, symbol-major: all tone groups of symbol 0 in ascending
  ``g``, then all of symbol 1, and so on.
- ``ORDER = 1``, tone-major: symbols 0 to ``S-1`` of group 0, then of
  group 1, and so on.

The natural FFT output order (DC upward, then the negative tones) is not
accepted. An NDP has ``S*G`` bins, and its first bin is always
``(n = 0, g = 0)`` in both orders.

Sequence check
~~~~~~~~~~~~~~

Separation compares each accepted bin with the next expected
``(n, k(g))``. A bin of ``n = 0`` and ``k = k(0)`` is a start bin. It always
begins a new NDP, even when it arrives in the middle of another.

.. list-table::
   :header-rows: 1

   * - state, bin
     - action
   * - start bin, enable set, estimator idle
     - a new NDP begins with this bin; an NDP that was being received is dropped and counted
   * - start bin, enable set, estimator busy
     - the new NDP is discarded whole and counted once
   * - start bin, enable clear
     - the NDP is discarded and not counted, and an NDP that was being received ends without a count
   * - receiving, expected bin
     - the bin is added; the last bin ends the NDP and starts the estimate
   * - receiving, any other bin
     - the NDP is dropped and counted; bins are discarded up to the next start bin
   * - discarding, any other bin
     - the bin is discarded

The estimator is busy from the last bin of an NDP until its result has been
taken (``res_valid`` and ``res_ready`` high together). During that time
``fft_ready`` does not stall for the estimator: bins are taken and
discarded. From release 1.1, separation sees the estimator as busy only
while it is busy and its result is not being taken, so a start bin accepted
in the take cycle begins a new NDP. In release 1.0, separation also saw the
take cycle as busy. The drop count, STATUS and the refusal of writes keep
the busy time defined above. After ``rst_n``, separation discards bins up to
the first start bin. The enable bit is read at the start bin only.

A drop falls in the cycle after its bin is accepted. Each counted drop
increments the drop count reported in ``res_flags`` and the total in the
STATUS register (saturating at 255). ``res_flags`` counts
the drops between the previous result and this one, saturating at 127: the
count is copied into the result in the cycle in which ``res_valid`` rises and
restarts from zero, and a drop in that same cycle counts toward the next
result.

The STATUS total is cleared by ``rst_n`` and, from release 1.3, by a CTRL
write with bit 1 set. Like the ``res_flags`` count at a result, the total
restarts at the clear with a drop of that same cycle counted, so it then
reads 1. ``rst_n`` in the cycle of a clear takes precedence and leaves 0. A
clear does not change the ``res_flags`` count. In releases 1.0 to 1.2 only
``rst_n`` clears the total.

Separation
~~~~~~~~~~

A bin holds ``y_r = (I, Q)`` for station antenna ``r`` = 0, 1, with 12-bit
components. The received HE-LTF symbol ``n`` is ``sum_m P[m][n] h_m``, where
``P`` is the HE-LTF mapping matrix of IEEE Std 802.11ax-2021, subclause
27.3.11.10 (HE-LTF field), which reuses the ``P`` matrices of the VHT-LTF
definition (IEEE Std 802.11-2020, subclause 21.3.8.3.5). Separation forms
``sum_n conj(P[m][n]) y_n`` for each transmit channel ``m < A`` and leaves
channels ``m >= A`` at zero. The gain is ``S``, and no division is made.

For ``S`` = 1, 2, 4 and 8 the entries are +1 or -1:

.. code-block:: text

   P4 = [ 1 -1  1  1 ]     P2 = top-left 2x2 of P4
        [ 1  1 -1  1 ]     P1 = [1]
        [ 1  1  1 -1 ]     P8 = [ P4  P4 ]
        [-1  1  1  1 ]          [ P4 -P4 ]

The contribution of bin ``y`` to channel ``m`` is ``P[m][n] * y``, exact.

For ``S = 6`` the entries are ``P6[m][n] = s_n w^(m n)`` with
``w = exp(-j 2 pi / 6)`` and ``s = (1, -1, 1, 1, 1, -1)``. The contribution
is ``y`` rotated by ``+60 degrees`` times
``q = (m n + 3 [s_n = -1]) mod 6``, formed by shift and add and halved:

.. code-block:: text

   t(v) = 2v - (v >>> 2) - (v >>> 6)          (about sqrt(3) v)

   q = 0:  ( x,                     y                    )
   q = 1:  ( (x - t(y)) >>> 1,      (t(x) + y) >>> 1     )
   q = 2:  ( (-x - t(y)) >>> 1,     (t(x) - y) >>> 1     )
   q = 3:  ( -x,                    -y                   )
   q = 4:  ( (-x + t(y)) >>> 1,     (-t(x) - y) >>> 1    )
   q = 5:  ( (x + t(y)) >>> 1,      (-t(x) + y) >>> 1    )

Each store component is the 16-bit sum over the NDP's symbols. With 12-bit
inputs the sum stays within 16 bits for every ``S``, so there is neither
wrap nor saturation.

Channel store words
~~~~~~~~~~~~~~~~~~~

The store has one 256-bit word per tone group and station antenna. Bank
``r`` is four ``256x64`` macros side by side, at address ``g``. Channel
``m`` holds I at bits ``[32m+15:32m]`` and Q at ``[32m+31:32m+16]``; macro
``j`` of a bank holds bits ``[64j+63:64j]``. Symbol 0 writes its
contribution; every later symbol reads, adds and writes back. One bin takes
one read and one write in each bank, so at most one bin is taken every two
cycles. A bin whose tone group is still in the read-modify-write pipeline
is held (``fft_ready`` low) until that write is done, so tone-major order
loses no term.

Block exponent
~~~~~~~~~~~~~~

While the last symbol's words are written, separation ORs ``mag(v)`` of
every I and Q component of every channel of both banks and all ``G`` tone
groups. The block exponent is ``E_b = bitlen(OR)``, from 0 to 15, so every
stored component lies in ``[-2^E_b, 2^E_b - 1]``.

Calibration table and correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The calibration table holds one 192-bit word per tone group in three
``256x64`` macros (macro ``j`` holds bits ``[64j+63:64j]``). Coefficient
``m`` has 12-bit I at ``[24m+11:24m]`` and Q at ``[24m+23:24m+12]``.
Firmware writes the combined cyclic-shift ramp and array phase of channel
``m`` at tone group ``g``, already conjugated, scaled so that a unit phasor
is 2047.

For each tone group, station antenna and channel, correction forms the
complex product ``p = h c`` of the store value ``h`` and the coefficient
``c`` at full precision and keeps

.. code-block:: text

   z = sat12(p >>> (E_b + 1))        (I and Q alike; sat12 clamps to -2048 .. 2047)

Only the value ``+2048`` can need the clamp.

Covariance
~~~~~~~~~~

The 36 entries are numbered in this order: the diagonal ``(i, i)`` for
``i`` = 0 to 7, then ``(i, j)`` with ``i < j`` in row-major order
``(0,1), (0,2) ... (0,7), (1,2) ... (6,7)``. Over all tone groups and both
station antennas:

.. code-block:: text

   R_ii    = sum (zI_i^2 + zQ_i^2)
   Re R_ij = sum (zI_i zI_j + zQ_i zQ_j)
   Im R_ij = sum (zQ_i zI_j - zI_i zQ_j)          (R_ij = sum z_i conj(z_j))

Each accumulator is 34 bits and cannot overflow for ``G <= 245``. The 36
entries are always computed, whatever ``A`` is.

R normalization
~~~~~~~~~~~~~~~

``M`` is the OR of ``mag(v)`` over the 8 diagonal entries and the real and
imaginary parts of the 28 others. With ``E_r = bitlen(M)`` and
``N_r = max(0, E_r - 15)``, every component becomes ``Rn = v >>> N_r``, a
16-bit value.

Steering table and grid
~~~~~~~~~~~~~~~~~~~~~~~

The grid has 32 azimuths and 16 elevations. Point ``p = 32 el + az``
(azimuth fastest), ``p`` = 0 to 511. The azimuth axis covers a full turn and
wraps (the neighbours of ``az = 31`` are 30 and 0); the elevation axis does
not wrap. The steering table holds one 128-bit word per point: weight ``i``
has 8-bit I at ``[16i+7:16i]`` and Q at ``[16i+15:16i+8]``. Even points are
in macro 0 and odd points in macro 1, at address ``p >> 1``.

Beamscan
~~~~~~~~

For each point the lanes evaluate ``P = a^H Rn a`` term by term in the
entry order above:

.. code-block:: text

   diagonal (i, i):   T = Rn_ii (aI_i^2 + aQ_i^2)
   other (i, j):      uI = aI_i aI_j + aQ_i aQ_j
                      uQ = aI_i aQ_j - aQ_i aI_j          (u = conj(a_i) a_j)
                      T = 2 (uI Re Rn_ij - uQ Im Rn_ij)
   P = sum of the 36 terms (exact, 40-bit signed)

The peak is the point with the largest ``P``. Among equal values the lowest
point index wins.

Refinement
~~~~~~~~~~

With the peak at ``(az, el)`` and ``P0`` its value, the neighbours are
``P(az-1 mod 32, el)`` and ``P(az+1 mod 32, el)`` on the azimuth axis and
``P(az, el-1)`` and ``P(az, el+1)`` on the elevation axis. For an axis with
neighbours ``Pm`` (lower index) and ``Pp`` (higher index):

.. code-block:: text

   D = 2 P0 - Pm - Pp
   N = Pp - Pm
   offset = sign(N) floor(|N| 2^9 / D)     if D > 0  (units of 2^-10 step, |offset| <= 512)
   offset = 0                              if D <= 0

An elevation peak at ``el = 0`` or ``el = 15`` gets elevation offset 0 and
does not set the no-peak flag. The no-peak flag is set when the azimuth
``D <= 0``, or when ``0 < el < 15`` and the elevation ``D <= 0``. An all-zero
NDP therefore gives point 0, offsets 0 and the no-peak flag.

Result
~~~~~~

.. code-block:: text

   res_az      = ((az << 10) + offset_az) mod 2^15     (5.10 bits, wraps with the azimuth)
   res_el      = (el << 10) + offset_el                 (4.10 bits)
   if P0 > 0:  s = max(0, bitlen(P0) - 16)
               res_pwr_man = P0 >> s
               res_pwr_exp = s + N_r + 2 E_b + 2
   else:       res_pwr_man = 0, res_pwr_exp = 0
   res_flags   = {drops[6:0], no_peak}

``res_pwr_man * 2^res_pwr_exp`` equals ``P0 * 2^(N_r + 2 E_b + 2)``, the
Bartlett peak with the block exponent and the R shift undone. It is
proportional to the received power per tone; the factor is fixed by the
configuration (the separation gain ``S^2``, the calibration scale ``2^22``,
the steering weights and ``2 G``). Two NDPs 6.02 dB apart therefore give
results whose ``res_pwr_man * 2^res_pwr_exp`` differ by a factor of four,
within the mantissa's rounding.

Accuracy
~~~~~~~~

The block sees only grid indices; the angles belong to the steering table
that firmware loads. The model's scenario uses a horizontal uniform circular
array of eight antennas with a radius of 0.6 wavelength at 5.5 GHz, azimuth
index ``i`` at ``11.25 i`` degrees and elevation index ``j`` at ``5 j``
degrees above the array plane. Each steering word is rounded so that
``|a|^2`` stays as close as possible to ``8 * 127^2``: with plain rounding
the power differences between the lowest elevation rows (about 0.01%) are
smaller than the rounding's spread of ``|a|^2`` (0.5%), and 72 of the 512
points then lost their own peak.

Angle error of the fixed-point chain, from
``python3 model/aod_float.py --trials 200 --seed 1`` (plane wave, 20 dB SNR
per bin, 8 antennas, 8 symbols, 245 tone groups, elevation 0 to 75 degrees):

.. list-table::
   :header-rows: 1

   * - comparison
     - azimuth RMS / worst (deg)
     - elevation RMS / worst (deg)
   * - fixed point against the true angle
     - 0.13 / 0.28
     - 0.98 / 5.92
   * - floating point against the true angle
     - 0.12 / 0.28
     - 0.66 / 2.71
   * - fixed point against floating point
     - 0.05 / 0.23
     - 0.82 / 5.02

Above 15 degrees of elevation (``--min-elevation 15``) the fixed-point chain
is within 0.06 / 0.28 degrees of the floating-point one in azimuth and
0.07 / 0.30 in elevation. Below 15 degrees the 8-bit steering weights limit
the elevation (2.4 degrees RMS, 6.9 worst, over 100 trials): the floating
point chain given the same 8-bit table shows the same loss.

Schedule
--------

The estimate starts when the last bin of an NDP has been accepted. At
``G = 245``, ``A = 8`` and three lanes:

.. list-table::
   :header-rows: 1

   * - phase
     - work
     - cycles
   * - drain
     - last read-modify-write and block exponent
     - 10
   * - correct and covariance
     - per tone group one read of both banks and the calibration word, 16 corrections hidden behind 36 accumulator updates
     - 245 x 36 = 8,820
   * - R normalize
     - OR scan of 36 entries, shift amount
     - 40
   * - beamscan
     - ceil(512 / LANES) rounds of 36 terms
     - 171 x 36 = 6,156
   * - neighbours
     - 4 points on the lanes
     - 72
   * - refine
     - two divisions
     - 40
   * - total
     -
     - about 15,140

The bound, from the last accepted bin to ``res_valid``, is 20,000 cycles at
three lanes (about 18,200 at two and 13,600 at four). The design takes at
most ``36 (G + ceil(512 / LANES) + ceil(4 / LANES)) + 120`` cycles, which the
testbench checks on every whole NDP. The beamscan phase
scales inversely with the number of lanes. The lane's accumulate loop and
its peak-compare loop each close in one cycle; every other datapath is
registered at multiplier and macro outputs.

The phase figures of the table are derived from the schedule; the testbench
sees only the ports, so its ``beamscan_cycles`` figure is this table's share
for the package's ``LANES``, not a measurement. The whole estimate is
measured at the ports: the workload case, run on a copy of the RTL for each
lane count (``make lanes``), takes 13,558 cycles at four lanes, 15,139 at
three and 18,196 at two, against 13,584, 15,168 and 18,228 from the bound's
formula.

Size
----

The number of beamscan lanes sets the size. Trial synthesis at three lanes
gave 35,734 cells, and placement without the clock tree 38,659, short of the
planned 50,000. Each lane adds about 3,100 synthesized cells, so the design
uses four lanes. Synthesis of the four-lane RTL (run r02 and its reset
bypass fix, at the slow corner with LVT and SLVT cells):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - clock gates
     - SRAMs
     - SLVT
   * - beamscan (``u_bsc``, four lanes)
     - 13,372
     - 2,542
     - 27
     - 2
     - 17.0%
   * - covariance (``u_cov``)
     - 10,560
     - 3,475
     - 75
     - 0
     - 6.8%
   * - separation (``u_sep``)
     - 7,287
     - 1,503
     - 7
     - 8
     - 7.0%
   * - correction (``u_cor``)
     - 3,474
     - 933
     - 5
     - 3
     - 13.7%
   * - refinement (``u_ref``)
     - 1,573
     - 256
     - 7
     - 0
     - 4.8%
   * - ring (``u_ring``)
     - 707
     - 278
     - 16
     - 0
     - 0.1%
   * - pass-through (``u_pt``)
     - 523
     - 257
     - 2
     - 0
     - 0.6%
   * - registers, sequencer, crossing, reset synchronizers, top
     - 1,000
     - 73
     - 2
     - 0
     - 2.6%
   * - total
     - 38,496
     - 9,317
     - 141
     - 13
     - 10.6%

Placement with scan flops and the resizer's buffers gives about 42,400
cells (taps and macros aside). The clock tree and hold repair at the fast
corner are expected to add 3,000 to 5,000 more, which brings the block to
about 46,000 placed cells.

RTL freeze
----------

The RTL is frozen at the commit "Outline frozen with the RTL". The outline
that 52% starting utilization gives for the frozen netlist is fixed from
then on in the flow's settings:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 216.000 x 155.520 um (``die_area_um2`` 33,592.32)
   * - core
     - 211.680 x 151.200 um, 2.16 um inside the die
   * - starting utilization
     - 52.1% (6,156.6 um2 of cells and 10,533.6 um2 of macros)

A later RTL change needs a reason from a report, a review finding or a
failing test.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - contents
   * - ``clk``
     - 892.857 ps (1.12 GHz) in releases 1.3 and 1.6, 833.33 ps (1.2 GHz)
       in releases 1.4 to 1.6
     - the estimator and all 13 SRAMs
   * - ``bus_clk``
     - 1000 ps
     - the pass-through stage
   * - ``rng_clk``
     - 10 ns
     - the ring node and the ring side of the crossing

The clocks are asynchronous to each other. The only crossing is between
``rng_clk`` and ``clk`` (four-phase handshake, see the interface
specification). ``bus_clk`` has no crossing.

Each domain has one active-low asynchronous reset input, synchronized in
its own domain by two flops and used as a synchronous reset, because the
ASAP7 scan flops have no asynchronous reset. Every clock gate is open while
its domain's synchronized reset is asserted, so that the reset reaches all
registers behind gated clocks.

Every reset must be held low for at least 40 ns. That is four ``rng_clk``
periods: the ring side's synchronizer of the ``clk`` domain's reset then
sees it, and so does the ``clk`` side's synchronizer of the ring request.
A reset takes effect two cycles of its clock after it is asserted and is
released two cycles after the input rises.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_n``
     - The estimator, the registers (configuration back to reset values, enable clear) and the clk side of the crossing are cleared. An NDP in reception or an estimate in progress is lost without a result. ``fft_ready`` and ``res_valid`` are low. The SRAM contents are kept but, with enable clear, are used again only after firmware has set enable. The ring side ends a pending access with the outcome ``aborted``.
   * - ``bus_rst_n``
     - ``bus_o_valid`` goes low and ``bus_i_valid`` is ignored. The data register keeps its value.
   * - ``rng_rst_n``
     - The ring node and the ring side of the crossing are cleared. ``rng_o_valid`` is low. An access already taken by the clk side completes there; its outcome is lost. After the reset the node neither parses nor forwards words until ``rng_i_valid`` has been low for a cycle.

No port accepts a transfer while the logic behind it is in reset:
``fft_ready`` is low, ``bus_i_valid`` and ``rng_i_valid`` are ignored, and
``res_valid``, ``bus_o_valid`` and ``rng_o_valid`` are low.

A ring access is launched at the ``rng_clk`` edge at which its answer slot
leaves the node. If the node is in reset at that edge, the access is not
launched and has no effect. Otherwise its request stays high for at least one
ring cycle, which is long enough for the ``clk`` side, so the access takes
effect even when ``rng_rst_n`` follows at once. The ring side sees the ``clk``
domain's reset, and its release, through two ``rng_clk`` flops.

Speed grades
------------

The block is built in two speed grades of one function. Release 1.3
(``aod_metal``) runs ``clk`` at 1.12 GHz. Release 1.4 (``aod_fast``) runs it
at 1.2 GHz, for a chip variant whose receive path runs at 15 times the
80 MHz sample rate. Release 1.4 is a new layout from synthesis, not an ECO.
Release 1.5 (``aod_fast_b``) lays the 1.2 GHz grade out again from the
release 1.4 netlist and placement, with its hold repaired differently, and
supersedes release 1.4 as that grade's hand-off. Its function, RTL,
constraints and cycle counts are those of release 1.4, unchanged. Release
1.6 makes one RTL change in both grades, the STATUS read in the cycle of a
drop that ends a reception (interface specification, where requests meet),
as the same metal-only ECO on each: ``aod_status`` on the release 1.3
database and ``aod_fast_status`` on the release 1.5 database. The table
gives the grades as release 1.6 hands them off.

.. list-table::
   :header-rows: 1

   * - item
     - 1.12 GHz grade (``aod_status``)
     - 1.2 GHz grade (``aod_fast_status``)
   * - ``clk`` period
     - 892.857 ps
     - 833.33 ps
   * - functional constraints
     - ``constraints/aod_func.sdc``
     - ``constraints/aod_fast_func.sdc``, generated from the 1.12 GHz file
       by ``make fast-sdc`` with only the period line changed (checked by
       ``make fast-sdc-check``)
   * - SRAM power at full activity for the static drop
     - 3 mW (256x64), 5 mW (256x128)
     - 3.22 mW and 5.36 mW, the 1.12 GHz values scaled by 15/14
   * - layout
     - metal ECO on the release 1.3 database, itself a metal ECO on the
       release 1.2 database
     - metal ECO on the release 1.5 database, a new layout of the release
       1.4 netlist and placement, which release 1.4 synthesized from the
       release 1.3 RTL
   * - hand-off views
     - ``views_status/``
     - ``views_fast_status/``

The timing views at SS, TT and FF, the hand-off SDCs and the inside of the
layout (placement, routing, cell count and SLVT share) differ as well. The
two grades have in common:

- the function and the RTL of release 1.6 (``rtl/`` with the release 1.1,
  1.3 and 1.6 patches)
- the schedule and every latency in ``clk`` cycles
- the ports, pin shapes and pin order, the outline of 216.000 x 155.520 um
  and the LEF footprint
- ``bus_clk`` at 1.0 GHz and ``rng_clk`` at 100 MHz
- the port budgets, the clock uncertainties, and scan shift at 100 MHz with
  the same shift-mode constraints

The estimate measured in the schedule section therefore holds for both
grades in cycles, and takes 7% less time at 1.2 GHz. The 1.2 GHz grade has
spare groups placed ahead of the clock tree with the lattice and mix of
release 1.2 (15 spares and one tie cell a group), so that it can take a
metal-only change, as it did in release 1.6.

The chip must run ``clk`` from 100 MHz up to 1.12 GHz with the 1.12 GHz
grade and up to 1.2 GHz with the 1.2 GHz grade. Below 100 MHz the 40 ns minimum of a reset
and a crossing request held for one ring cycle no longer span enough
``clk`` edges for the synchronizers. Each grade is timed with its own views
only (integration notes, speed grades).

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - the grade's ``clk``, 1.0 GHz, 100 MHz
     - 0
     - 0
   * - ``shift``
     - all 100 MHz
     - 1
     - free

The design has full scan with 16 chains (``scan_in[15:0]``,
``scan_out[15:0]``), each confined to one clock domain: 14 in ``clk``, one in
``bus_clk`` and one in ``rng_clk``. No chain ends on a synchronizer's first
stage. The scan ports are in the RTL with the outputs tied low until the
chains are stitched after placement. With ``test_mode`` high the reset
synchronizers pass their reset input straight through, so the resets are
controlled from the pins during test.

Clock gating is used throughout: each unit's clock is gated by its phase,
each accumulator entry and register bank by its enable, and every SRAM's
``ce_in`` is low when idle. Every clock gate's test enable is ``scan_en``.
The pass-through data register is gated by ``bus_i_valid``, and its valid
flop by a matching gate enabled by ``bus_i_valid`` or ``bus_o_valid``, so
that all 257 flops see one gate level.

With ``scan_en`` high every clock gate is open, so in the RTL, which has no
chains, each register takes its next value at every edge of its clock. The
phase, valid and handshake
registers do not rely on their gates, so an idle estimator stays idle
(``fft_ready`` high, ``res_valid`` low, STATUS unchanged) and an estimate
that is running still ends with a result within the schedule's bound. The
value of that result, and the fate of an NDP in reception, are not defined,
because the data registers behind the gates do not hold. The result outputs
can change, ``bus_o_data`` takes ``bus_i_data`` at every edge, and the ring
payload takes every ring word, so no access may be sent. Polls and frames for
other nodes pass the node as usual. A payload that reads as a CONFIG or
GROUPS write is carried out while such writes are allowed, so enable must be
set before ``scan_en`` rises, or the configuration written again after it
falls. The first NDP after ``scan_en`` has fallen, with the estimator idle,
gives its normal result.

In the routed netlist ``scan_en`` also selects every flop's scan input, so the
chains shift instead. Chains 0 to 13 are clocked by ``clk``, chain 14 by
``bus_clk`` and chain 15 by ``rng_clk``. Each flop's inverted output feeds the
next scan input, so ``scan_in[k]`` appears at ``scan_out[k]`` after as many
rising edges as the chain has flops, inverted when that number is odd. A shift
leaves every register undefined, and the tables too, because the SRAM controls
come from registers. The three resets must then be applied and the
configuration and tables written again, after which the next NDP gives its
normal result.

Suncheon-AOD interface specification
====================================

This document gives what is seen at the ports and in the registers of
``aod``, fully enough to verify the block from. The function and the number
formats are in the Suncheon-AOD specification.

Ports
-----

Every port is synchronous to the clock named in its row. Transfers on a
valid/ready pair happen at a rising clock edge where both are high. A valid
output, once high, holds its data stable until the transfer.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - north
     - core clock, 1.12 GHz or 1.2 GHz by speed grade (below)
   * - ``bus_clk``
     - in
     - 1
     - 
     - north
     - pass-through clock, 1.0 GHz
   * - ``rng_clk``
     - in
     - 1
     - 
     - north
     - ring clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - ``clk`` domain reset, active low, at least 40 ns
   * - ``bus_rst_n``
     - in
     - 1
     - async
     - north
     - ``bus_clk`` domain reset, active low, at least 40 ns
   * - ``rng_rst_n``
     - in
     - 1
     - async
     - north
     - ``rng_clk`` domain reset, active low, at least 40 ns
   * - ``fft_valid``
     - in
     - 1
     - clk
     - west
     - a bin is offered
   * - ``fft_ready``
     - out
     - 1
     - clk
     - west
     - the block takes the bin (registered)
   * - ``fft_bin``
     - in
     - 48
     - clk
     - west
     - {rx1 Q, rx1 I, rx0 Q, rx0 I}, 12 bits each, two's complement
   * - ``fft_tone``
     - in
     - 10
     - clk
     - west
     - subcarrier index ``k``, two's complement
   * - ``fft_sym``
     - in
     - 3
     - clk
     - west
     - HE-LTF symbol index ``n``
   * - ``res_valid``
     - out
     - 1
     - clk
     - north
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - clk
     - north
     - the location engine takes the result
   * - ``res_az``
     - out
     - 15
     - clk
     - north
     - azimuth, grid steps, 5 integer and 10 fraction bits, wraps at 32
   * - ``res_el``
     - out
     - 14
     - clk
     - north
     - elevation, grid steps, 4 integer and 10 fraction bits
   * - ``res_pwr_man``
     - out
     - 16
     - clk
     - north
     - peak power mantissa
   * - ``res_pwr_exp``
     - out
     - 8
     - clk
     - north
     - peak power exponent, unsigned
   * - ``res_flags``
     - out
     - 8
     - clk
     - north
     - bit 0 no peak; bits 7:1 NDPs dropped since the last result
   * - ``bus_i_valid``
     - in
     - 1
     - bus_clk
     - west
     - soft-bit word valid
   * - ``bus_i_data``
     - in
     - 256
     - bus_clk
     - west
     - soft-bit word
   * - ``bus_o_valid``
     - out
     - 1
     - bus_clk
     - east
     - ``bus_i_valid`` one cycle later
   * - ``bus_o_data``
     - out
     - 256
     - bus_clk
     - east
     - the last word that arrived with ``bus_i_valid`` high
   * - ``rng_i_valid``
     - in
     - 1
     - rng_clk
     - south
     - ring word valid
   * - ``rng_i_data``
     - in
     - 16
     - rng_clk
     - south
     - ring word
   * - ``rng_o_valid``
     - out
     - 1
     - rng_clk
     - south
     - ring word valid, two cycles after the input
   * - ``rng_o_data``
     - out
     - 16
     - rng_clk
     - south
     - ring word, forwarded or answered in place
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - south
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - 
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - south
     - scan chain outputs (low until the chains are stitched)

The block comes in two speed grades with different ``clk`` periods:

.. list-table::
   :header-rows: 1

   * - grade
     - release
     - ``clk`` period
   * - 1.12 GHz
     - 1.6 (``aod_status``), superseding 1.3 (``aod_metal``)
     - 892.857 ps
   * - 1.2 GHz
     - 1.6 (``aod_fast_status``), superseding 1.5 (``aod_fast_b``) and 1.4
       (``aod_fast``)
     - 833.33 ps

The ports, pin shapes and pin order of the two grades are identical, and so
are ``bus_clk``, ``rng_clk``, the port budgets and every latency counted in
``clk`` cycles. This document holds for both grades.

FFT stream
----------

The bins of one NDP arrive in the order set by ``CONFIG.ORDER`` (see the
specification's sequence check). ``fft_ready`` is registered. It is low
during ``rst_n`` and for the two cycles after its release. While an NDP is
received it is low in the cycle after each accepted bin (the store's
read-modify-write takes two cycles), and again in the third cycle after it,
when a new bin's read would meet that bin's write in the single-port store.
It is also low while the incoming tone group is still in the
read-modify-write pipeline. Outside an NDP, and while bins are discarded, it
stays high.

Result port
-----------

``res_valid`` rises at the end of an estimate and stays high, with all
``res_*`` outputs stable, until a cycle in which ``res_ready`` is high.
``res_ready`` is ignored while ``res_valid`` is low. The estimator takes no
new NDP until the result has been taken. From release 1.1, a start bin
accepted in the same cycle as the result is taken begins a new NDP, as it
would one cycle later. In release 1.0 that start bin was discarded and
counted toward the next result.

Pass-through bus
----------------

``bus_o_valid`` is ``bus_i_valid`` delayed by one ``bus_clk`` cycle.
``bus_o_data`` takes ``bus_i_data`` at every edge where ``bus_i_valid`` is
high and holds it otherwise. There is exactly one register stage.

Ring
----

The ring is a daisy chain of nodes on ``rng_clk``. A frame is a run of
16-bit words on consecutive cycles with ``rng_i_valid`` high. Frames are
separated by at least one cycle with ``rng_i_valid`` low. The node repeats
every word at ``rng_o_*`` two cycles later, changed only where it answers in
place. This block's node address is 5.

Header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:12
     - node address
   * - 11:9
     - operation
   * - 8:0
     - register address, tone group or grid point

Frames addressed to this node:

.. list-table::
   :header-rows: 1

   * - op
     - frame
     - words
     - layout
   * - 0
     - register read
     - 2
     - header, answer slot
   * - 1
     - register write
     - 3
     - header, data, answer slot
   * - 2
     - calibration word write
     - 14
     - header, 12 data words, answer slot
   * - 3
     - steering word write
     - 10
     - header, 8 data words, answer slot
   * - 4
     - poll
     - 3
     - header, outcome slot, data slot

Table data words are sent least significant first: data word ``w`` gives bits
``[16w+15:16w]`` of the table word. Operations 5 to 7 and frames for other
addresses are forwarded unchanged.

Answer in place
~~~~~~~~~~~~~~~

For operations 0 to 3 the node replaces the answer slot with one of:

.. list-table::
   :header-rows: 1

   * - answer
     - meaning
   * - ``0x0001``
     - accepted: the access was launched into the ``clk`` domain
   * - ``0x0002``
     - busy: an earlier access is still in progress, and this frame has no effect
   * - ``0x0003``
     - length error: the frame goes on past its answer slot, also while an access is in progress, and has no effect

Busy is decided at the header. A frame that ends before its answer slot has
no effect and is forwarded unchanged. Words after the answer slot of a long
frame are forwarded unchanged.

Poll
~~~~

A poll frame is always answered. A shorter poll is answered in the slots
it has, and words after the data slot of a longer one are forwarded
unchanged. The outcome slot becomes:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:8
     - number of finished accesses since ``rng_rst_n``, modulo 256
   * - 6:4
     - operation of the last launched access, 0 if none
   * - 2:0
     - outcome code of the last launched access

and the data slot becomes the register value for a read that is done, and 0
otherwise. Both slots are one snapshot, taken as the outcome slot passes: an
access that finishes between the two slots shows in the next poll.

.. list-table::
   :header-rows: 1

   * - code
     - outcome
   * - 0
     - none: no access since ``rng_rst_n``
   * - 1
     - pending: the access is in progress
   * - 2
     - done
   * - 3
     - refused: a write that the rules below do not allow, with no effect
   * - 4
     - aborted: the ``clk`` domain was in reset, and the access may not have taken effect
   * - 5
     - bad address: no such register or table word, with no effect

Crossing
~~~~~~~~

An accepted access is handed to the ``clk`` domain by a four-phase
request/acknowledge handshake. The payload (operation, address and up to 192
bits of data) is held stable in the ring domain from before the request
rises until the acknowledge has been seen. The ``clk`` side acts on a rising
request only after it has seen the request low since its own reset, does the
access in one cycle, and holds the outcome and read data stable with its
acknowledge. The ring side takes the outcome, drops the request and is free
again once it has seen the acknowledge low. When the ring side sees the
``clk`` domain in reset while its request is high, it withdraws the request
and ends the access as aborted.

Registers
---------

Registers are in the ``clk`` domain and reached only over the ring.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - read
     - 0xA0D1
     - block identifier
   * - 0x001
     - CTRL
     - read, write
     - 0x0000
     - bit 0 enable, bit 1 clear of the STATUS drop total (from release 1.3, reads 0)
   * - 0x002
     - CONFIG
     - read, write
     - 0x0088
     - bits 3:0 antennas ``A``, bits 7:4 symbols ``S``, bit 8 ``ORDER``
   * - 0x003
     - GROUPS
     - read, write
     - 0x00F5
     - bits 7:0 tone groups ``G``
   * - 0x004
     - STATUS
     - read
     - 0x0000
     - bit 0 receiving (also through the drain after the last bin), bit 1 estimating, bit 2 result pending, bits 15:8 dropped NDPs since ``rst_n`` or the last clear (saturating at 255)

Unused bits read 0 and are ignored on write.

CTRL bit 1 is a command and is not stored. From release 1.3, a CTRL write
with bit 1 set clears the drop total in STATUS, and the same write loads
bit 0 into enable as any other CTRL write does. Bit 1 reads 0, and bits 15:2
are ignored and read 0. In releases 1.0 to 1.2 bit 1 is ignored like bits
15:2, and only ``rst_n`` clears the total. The drop count in ``res_flags`` is
not changed by a clear.

Access rules:

- Reads of the five registers are done. A read or write of any other
  address gives bad address.
- A write of CTRL is always done, with or without bit 1 set.
- Writes of CONFIG, GROUPS, the calibration table and the steering table are
  done only while CTRL.enable is clear, no NDP is being received and the
  estimator is idle (no estimate running and no result waiting). Otherwise
  they are refused.
- A CONFIG write is refused when ``A`` is not 1 to 8, ``S`` is not 1, 2, 4,
  6 or 8, or ``A > S``. A GROUPS write is refused when ``G`` is 0 or above
  245.
- A calibration write to a tone group above 255 gives bad address, also
  while table writes are refused. Writes of ID or STATUS are refused.

Where requests meet
-------------------

- Register access and a start bin in the same cycle: the start bin sees the
  registers as they were before the cycle. With enable set, every table and
  configuration write is refused, so an NDP never sees a change of its
  configuration or tables.
- Result taken and start bin in the same cycle: from release 1.1 the take
  frees the estimator for that start bin, so a new NDP begins. In release
  1.0 the estimator was still busy, so the NDP was discarded and counted
  toward the next result.
- STATUS read and a drop in the same cycle: the read returns the value from
  before the cycle. Where the drop ends a reception, bit 0 falls at the end
  of that cycle, together with the count, so the read shows the reception
  and the old total (from release 1.6). In releases 1.0 to 1.5 bit 0 fell a
  cycle earlier, and a read in the drop's cycle showed no reception with
  the old total.
- Clear of the drop total and a drop in the same cycle (release 1.3): the
  drop is counted, so the total reads 1 afterwards. A clear of a saturated
  total gives 0, or 1 with a drop in its cycle.
- Clear and ``rst_n`` in the same cycle (release 1.3): the reset wins and the
  total is 0. The access may end as aborted.
- Clear and a STATUS read cannot meet, because the crossing carries one
  access at a time.
- Ring frames while an access is pending: answered busy; polls are answered.
- SRAM ports: table writes from the ring and reads by the estimator never
  meet, because table writes are refused while the estimator is busy.

Suncheon-AOD integration notes
==============================

These notes are for the chip team that places ``aod`` in the 802.11az
client. The ports, registers and ring protocol are in the interface
specification; the outline and pins are in the floorplan document.

Placement in the chip
---------------------

- The block is a rectangle of 1.4:1, long side east-west. The FFT stream and
  the soft-bit bus enter on the west edge, the bus leaves on the east edge,
  the result port, clocks and resets are on the north edge, and the ring
  and test ports on the south edge.
- Signals use M1 to M7. M8 and M9 carry the block's power mesh only, with
  its pins on M9.
- Every fourth M6 and M7 track is kept free across the whole block for the
  chip's own nets between the radio controller and the MAC. Counting the
  platform's M6 and M7 tracks from zero, from the first track of each
  layer's grid, track 3 of every 4 is reserved (3, 7, 11 and so on).
- The block's M6 and M7 straps are 0.16 um wide and keep only the minimum
  spacing of 0.032 um to the reserved tracks beside them. The LEF asks
  0.072 um next to a wire that wide, so a chip wire on a reserved track
  beside a strap breaks that rule. This is open; straps of one track width
  would remove it.

Clocks and resets
-----------------

- ``clk`` (1.12 GHz), ``bus_clk`` (1.0 GHz) and ``rng_clk`` (100 MHz) are
  asynchronous to each other. Only ``rng_clk`` and ``clk`` meet inside the
  block, through its own handshake; the chip needs no constraint between
  them other than the block's SDC.
- Each reset is asynchronous, active low and held at least 40 ns. They can
  be released in any order. After ``rst_n`` the estimator is disabled until
  firmware sets CTRL.enable, so the tables and configuration must be loaded
  again only if the SRAMs lost power.

Firmware bring-up
-----------------

1. Release the resets.
2. Over the ring (node address 5), write CONFIG and GROUPS, then the
   calibration word of every tone group in use and all 512 steering words.
   Poll after each write until the outcome is done.
3. Write CTRL.enable = 1. From then on every whole NDP that arrives while
   the estimator is idle gives one result.
4. To change tables or configuration, clear CTRL.enable and wait until
   STATUS shows neither reception, estimation nor a waiting result.

Pass-through bus
----------------

The soft-bit bus between the demapper and the LDPC decoder crosses the block
with exactly one register stage on ``bus_clk``. Each half of the crossing
has 500 ps of the 1000 ps period outside the block, at the pins, against
the mean clock arrival of the 257 flops. The data register holds its value
when ``bus_i_valid`` is low and through ``bus_rst_n``.

Test
----

In scan shift all three clocks run at 100 MHz, ``test_mode`` is 1 and
``scan_en`` selects shift. The 16 chains are confined to one clock domain
each: chains 0 to 13 on ``clk``, chain 14 on ``bus_clk`` and chain 15 on
``rng_clk``. ``test_mode`` passes the reset pins straight to the registers.

Power
-----

The block's static IR drop target is 3% per rail, and the chip's share of
the drop above the block's pins adds to it. With each rail fed over its 20
pin shapes on M9 the block reads 2.09% (14.6 mV, run r07). The drop analysis assumes
3 mW for each 256x64 SRAM and 5 mW for each 256x128 SRAM at full activity.

Hand-off views
--------------

``make`` builds the GDS, the LEF abstract, Liberty views at SS, TT and FF,
the final netlist, SPEF and the SDCs of both modes under ``build/``. The
block is not signed off yet: see the README for what is open.

Floorplan, clock and power
==========================

Chinaberry-ACQ is one flat level. Six SRAM macros stand in two rows along the
north and south edges, and the logic fills the band between them and a strip
on the west side. Data enter on the west edge, cross the band eastwards
through the correlator array, the rotator and the scheduler, and leave as
result words on the north edge. The clock enters on the south edge and rises
to a root in the band centre.

The scripts in ``flow/`` build this floorplan from the netlist by query. The
figures below are those of the floorplan stage of the runs listed in
``runs/``, and the scripts recompute them from each new netlist.

Outline
-------

The core is sized from a starting utilization of 46 %, counted as the
synthesized cells' area plus the macros' area over the core area, at an aspect
ratio of 1.4.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Macro area, six ``sky130_sram_2kbyte_1rw1r_32x512_8`` at 683.1 by 416.54 um
     - 1,707,231 um2
   * - Synthesized cell area
     - 504,827 um2
   * - Core at 46 %
     - 2,594.86 by 1,852.32 um
   * - Die, with a 10 um margin
     - 2,615.10 by 1,874.08 um (4,900,907 um2)
   * - Utilization after repair and the clock tree, before fill
     - 49.9 % (sign-off figure ``utilisation_pct`` of run make-signoff-1)

Macros
------

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Orientation
     - Read face (port 1)
   * - North, top edge at 1,815.50 um
     - ``u_coh0``, ``u_coh1``, ``u_nc0``
     - MX
     - south, into the band
   * - South, top edge at 476.90 um
     - ``u_coh2``, ``u_coh3``, ``u_nc1``
     - R0
     - north, into the band

The rows stand 50 um inside the core's north and south edges and 40 um from
its east edge, with 60 um between macros. Each macro's top edge lies 0.8 um
above a multiple of 6.9 um, which keeps the met4 tracks clear of the SRAM's
own met4 shapes. The band between the rows is 922 um high, and the west strip
is 385 um wide.

Every macro face has a soft placement blockage 40 um deep, so that channels
stay free for the routes to the macro pins.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West strip and the west part of the band
     - stream port at the link pins, wipe-off, code replica, correlator array
   * - Slice strips, 70 um deep before each read face, over its ``dout1`` span
     - the bank slice of that macro, held there by a placement region
   * - Band centre, between the coherent slice strips
     - rotator and bank scheduler
   * - East part of the band, between the noncoherent slice strips
     - dump unit

The read register of each slice is placed at its ``dout1`` pin, just past the
keep-out, because the SRAM's read data pins allow only 27.6 fF of load. The
floorplan check in CI holds every read register within 100 um of its pin.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
   * - ``in_data``, ``in_valid``, ``in_ready``, ``rst_n``
     - west
     - across the band, 40 um clear of the macro rows
   * - ``res_data``, ``res_valid``, ``res_ready``, ``done``
     - north
     - the channel between ``u_coh1`` and ``u_nc0``
   * - ``acq_clk``
     - south
     - the middle of the channel between ``u_coh2`` and ``u_coh3``
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - the west strip, each chain's input and output side by side

Signal pins are on met2 (upright) and met3 (across).

Clock tree
----------

The tree is built in three parts, all at the clock stage:

1. A ``clkbuf_16`` stands 4 um inside the core at the clock pin.
2. Leaves are built by script. The free registers and the macro clock pins are
   split by their places, in halves along the longer side, until each group
   holds at most 24 sinks within 120 um (x plus y), and each group gets a
   ``clkbuf_16`` at its middle. Each clock gate is sized to ``sdlclkp_4`` and
   gets ``clkbuf_16`` leaves of at most 24 registers within 160 um, which keeps
   the slew at their clock pins near 100 ps at tt. A gate with more than six
   leaves drives them through ``clkbuf_16`` branch buffers of five leaves each,
   placed beside the gate, because the gate's own output is too weak for a
   long wire.
3. The tree builder balances the levels above the leaves and the gates, with
   skew bounded to 0.2 ns. Its top buffer lands in the band centre, and the
   buffer at the pin drives it straight up the channel.

The leaves, the gates and the builder's buffers are then fixed in place and
kept from later repair. ``make clock-report`` measures insertion and skew over
every register and macro clock pin at each corner, one corner a session, with
the derates off and the routed wires extracted with the kit's rules. The
limits are 3.5 ns and 0.6 ns. The clock tree record in ``runs/`` tells how
this structure was reached, and the README gives the latest figures.

Scan
----

Every flip-flop is replaced by its scan twin after the floorplan, and the 16
chains are stitched by place after global placement, 720 or 721 flops each. No
chain ends on the reset synchronizer's first stage. Shift runs at 20 MHz on
``acq_clk``, so the chains need no lock-up latches.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch
   * - met1
     - rails along the rows
     - 0.48 um
     - row height
   * - met4
     - straps, upright
     - 1.6 um
     - 54.4 um
   * - met5
     - stripes, across, the block's supply pins
     - 3.0 um
     - 61.2 um

The met5 stripes also cross the macros and drop onto their vccd1 and vssd1
rings on met4. Signals are routed on met1 to met4 only. The static drop is
judged by the sign-off command with feeds at both ends of every met5 stripe,
where the chip grid lands, and each SRAM drawing 3 mW.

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
above a multiple of 6.9 um. This offset is an empirical rule for these
SRAMs on sky130hd, with which rows of them have routed clean; its mechanism is
not derived here (met4, which the SRAM's ring uses, runs upright, so a
vertical offset does not move its tracks). The band between the rows is 922 um high, and the west strip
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

Compact derivative
------------------

The compact derivative, level ``chinaberry_acq-compact``, carries the B1
function in a slot of A0's shape and about a quarter smaller: a die of at most
3,750,000 um2, with width over height between 1.3 and 1.5. It is synthesized
afresh from the patched RTL and laid out by the same scripts, which read the
derivative's own values from ``flow/settings/compact/``. The figures below
were derived from A0's synthesis by unit (47,920 cells, 504,827 um2) before the
first layout. The derivative's own runs are listed in ``runs/``.

Outline
~~~~~~~

The die is set directly, because the area goal binds before any utilization
does. A core of 4,918 sites by 592 rows is 2,262.28 by 1,610.24 um, and with the
10 um margin the die is 2,282.52 by 1,632.00 um: 3,725,073 um2 (0.7 % under the
goal) at 1.399:1. The starting utilization is then 60.7 % (cells at synthesis
plus macros over the core).

The width is fixed by the macro rows. Three macros, two gaps of 60.26 um (60 um
rounded up to the site grid) and the 40.02 um east clearance take 2,209.84 um,
which leaves a west strip of 52.44 um, enough for the 40 um channel in front of
the west faces. The rows keep A0's distance from the core edge (47.12 um in the
north and 49.48 um in the south, after the top edges are put on their grid),
because the outer faces carry the write port's data, mask and low address pins
and two read address pins. No macro is turned (see findings D1 and D2 of the
design review), so the rows keep A0's orientations.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east, lower-left x
     - Orientation
     - Top edge
   * - North
     - ``u_coh0`` 62.56, ``u_coh1`` 805.92, ``u_nc0`` 1,549.28 um
     - MX
     - 1,574.00 um
   * - South
     - ``u_coh2`` 62.56, ``u_coh3`` 805.92, ``u_nc1`` 1,549.28 um
     - R0
     - 476.90 um

The band between the rows is 680.6 um high, 600.6 um of it outside the 40 um
keep-outs. The keep-outs, the 6.9 um grid of the top edges and the slice strips
are as in A0. The ``dout1`` pins lie 143.5 to 530.8 um from each macro's west
edge, so the read spans are x = 206.0 to 593.3 um (``u_coh0``, ``u_coh2``),
949.4 to 1,336.7 um (``u_coh1``, ``u_coh3``) and 1,692.8 to 2,080.1 um
(``u_nc0``, ``u_nc1``). The placement script draws each slice strip from the
pin boxes by query.

Regions
~~~~~~~

The placeable area is about 1.41 mm2 (the band outside the keep-outs and the
few rows west of and outside the macros), against about 2.6 mm2 in A0, so each
unit's share of the band is sized by area. The table takes each unit's cell
area at synthesis, adds its registers' growth at scan replacement (6.26 um2 a
flop, ``sdfxtp_1`` over ``dfxtp_1``), and spreads the sum at 60 % density over
the 600.6 um of band height. The slice strips inside a unit's range are added
to its width. Taps add about 3 % everywhere.

.. list-table::
   :header-rows: 1

   * - Units
     - Area with scan
     - Band width at 60 %
     - Place in the band
   * - Stream port, wipe-off, code replica
     - 76,904 um2
     - 213 um
     - west end, x up to about 230 um, at the link pins
   * - Correlator array with drain
     - 334,163 um2
     - 984 um
     - x from about 230 to 1,215 um, around the slice strips of ``u_coh0`` and
       ``u_coh2``, with the drain's head at its east end
   * - Rotator and bank scheduler
     - 102,485 um2
     - 302 um
     - x from about 1,215 to 1,520 um, over the east end of the read span of
       ``u_coh1`` and ``u_coh3``, beside the drain's head
   * - Dump unit and noncoherent slices
     - 39,117 um2
     - 109 um
     - x from about 1,690 to 2,080 um, over the noncoherent read span
   * - Coherent slices
     - 24,174 um2
     - in their strips
     - 70 um before each read face, over its read span

The units take about 1,610 um of the 2,262 um band at 60 %, which leaves room
for the repair buffers and the clock tree. As in A0, only the slices are held
by placement regions, and the other units follow from timing-driven placement.

The first layout (run compact-1 in ``runs/``) used a target density of 0.60.
Its global route ended with 25 gcell edges over capacity, most of them where
the placer had packed the rotator's multipliers to 0.66. The derivative
therefore places at a target density of 0.50, about what the band needs on
average, with routability-driven placement, which swells cells where routes
still crowd. The global route then ends with no overflow (run compact-2).

The placer orders the units otherwise than the table. It puts the rotator at
the west end of the band, over the read span of ``u_coh0`` and ``u_coh2``, the
stream port beside it at the link pins, and the correlator across the middle
and the east of the band, with the dump among the correlator's east lanes.
This order meets timing with margin and keeps every tile under 0.57, so it is
kept. The figures, from ``make compact-density-map`` on run compact-2, give the
span along the band that holds the middle 80 % of each unit's cell area
(cells without a unit in their name take their neighbours' unit).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cell area
     - x span, 10 % to 90 % of the area
   * - Correlator array
     - 347,745 um2
     - 721 to 2,139 um
   * - Rotator
     - 103,414 um2
     - 53 to 381 um
   * - Stream port
     - 73,350 um2
     - 472 to 1,089 um
   * - Dump unit
     - 31,137 um2
     - 1,006 to 1,625 um
   * - Bank scheduler
     - 7,637 um2
     - 771 to 1,879 um

Of the 852 tiles of 50 um with rows, the median density is 0.42, the 95th
percentile 0.52 and the highest 0.56.

Pins and clock
~~~~~~~~~~~~~~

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
     - the channel between ``u_coh1`` and ``u_nc0`` (x = 1,489.0 to 1,549.3 um)
   * - ``acq_clk``
     - south
     - the middle of the channel between ``u_coh2`` and ``u_coh3`` (x = 775.8 um)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - the channel between ``u_coh3`` and ``u_nc1`` (x = 1,489.0 to 1,549.3 um),
       each chain's input and output side by side

In A0 the scan pins sit in the west strip, clear of the keep-outs. Here the
strip has only 12.4 um clear of its keep-out, less than 34 pins need on met2's
0.46 um pitch, so the scan pins take the second south channel, apart from the
clock. Their wires then rise through the channel, which holds no cells. Each
chain's two ends face the south edge, and their wires run along the band's
south side to that channel.

The clock tree has A0's structure: a ``clkbuf_16`` at the pin, leaves and gate
leaves built by script, and a balanced trunk whose top buffer stands in the
band centre above the pin (y = 817 um). The farthest registers, at the band's
east end, lie about 2.6 mm of wire from the pin, against 2.9 mm in A0.

Power grid
~~~~~~~~~~

The grid keeps A0's layers, widths and pitches, and the sign-off configuration
feeds both ends of every met5 stripe, as for A0. The stripes are shorter
(2,282 um instead of 2,615 um), but the logic's power is packed into about
55 % of A0's placeable area, so the drop rises where the logic stands. A
one-dimensional model of the stripes gives about 1.4 times A0's stripe drop,
and the rail drop between straps scales with the power density, about 1.8
times. From A0's signed-off 0.384 % the derivative should stay under 0.7 %,
well inside the 3 % limit, and the sign-off ``ir`` check measures it.

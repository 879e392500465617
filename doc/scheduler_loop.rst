Scheduler loop timing
=====================

The bank scheduler's one-cycle loop keeps 5.655 ns of setup slack at detailed
placement in its straightforward form ("before") and 5.532 ns in the A0 RTL
("after"), at the slow corner (ss_100C_1v60) with the flow's constraints. On
the routed A0 database (route-5) it keeps 2.425 ns. Every form meets the required 1.0 ns
with room to spare, and neither restructuring in the A0 RTL moves the loop's
slack by more than the spread between builds.

.. list-table:: Loop setup slack, slow corner
   :header-rows: 1

   * - Variant
     - Stage
     - Loop worst slack (ns)
     - Worst loop path
     - Worst slack of the whole stage (ns)
   * - before
     - ``7_detail_place``
     - 5.655
     - ``u_rotator.head_tag[11]`` to ``u_rotator.head_addend[117]/DE``
     - 0.908
   * - counter only
     - ``7_detail_place``
     - 4.252
     - ``u_bank_sched.sweep_run`` to ``u_bank_sched.coh_addr[33]/DE``
     - 0.797
   * - after (A0)
     - ``7_detail_place``
     - 5.532
     - ``u_rotator.head_tag[11]`` to ``u_bank_sched.coh_addr[34]/DE``
     - 0.831
   * - after (A0)
     - ``11_finish``, routed (route-4)
     - 2.810
     - ``u_rotator.head_tag[11]`` to ``u_rotator.head_addend[66]/DE``
     - 0.924
   * - after (A0)
     - ``11_finish``, routed (route-5)
     - 2.425
     - ``u_bank_sched.sweep_run`` to ``u_rotator.head_addend[67]/DE``
     - 1.153

The figures come from ``make flow`` and ``make loop-report`` at ``THREADS=4``.
The "after" RTL is that of commit ``785e355``, unchanged up to ``56940c2``. Its
placed database is identical, byte for byte, to the one of the project's own
build, and the routed figures were taken on the project's ``11_finish``
databases of route-4 (commit ``b4ea242``) and route-5 (commit ``1299db3``).

The loop
--------

In every cycle the scheduler weighs the rotator's accumulate request against
the dump's request and decides the grant (``take``, driven out as
``acc_take``). It steps the winner's address and registers the grant and the
addresses that drive the six macros (``coh_valid``, ``coh_acc``, ``coh_addr``,
``dump_valid``, ``dump_cell``). The same grant holds the rotator's skid buffer
(``head_valid``, ``spare_valid``, ``head_tag``, ``head_addend``). The loop
therefore runs from the registers that feed the decision, through the grant,
back into those registers within one 12.218 ns cycle. The rules that the
decision follows are in the Chinaberry-ACQ specification, section Memory
schedule.

The loop must keep at least 1.0 ns of setup slack in A0 at placement, with scan
flops, clock gates, on-chip variation derates and setup uncertainty in, so
that revision B1's rule (the ``lost`` count) has room on the same path.

Paths
-----

The loop's paths are found from the netlist, so that one definition serves
every variant.

.. list-table::
   :header-rows: 1

   * - Set
     - Contents
     - How it is found
   * - End pins
     - The D and DE pins of every register of ``u_bank_sched``, and of every
       register of ``u_rotator`` that a scheduler register reaches (``head_valid``,
       ``spare_valid``, ``head_tag``, ``head_addend``, 142 pins)
     - Fan-out of the scheduler's register outputs
   * - Start registers
     - Every register with a path into the scheduler's D and DE pins: the
       scheduler's own, ``head_valid`` and ``head_tag`` of the rotator,
       ``dump_start``, ``dump_set``, ``dump_first`` and ``dump_peak`` of
       ``u_dump``, and the two search pulses of the stream port
     - Fan-in of the scheduler's D and DE pins, stopped at registers

The loop is every setup path from a start register to an end pin. The search
pulses are ``search_start`` and ``search_abort`` in "before" and "counter
only", and ``search_start_sched`` and ``search_abort_sched`` in "after". The
scan pins (SCD, SCE) and the asynchronous resets are left out, because they
carry no loop path in mission mode and ``scan_in`` would otherwise start paths
into the scheduler.

Paths through the net ``u_bank_sched.take`` are not a usable definition. The
net is kept, but synthesis decides the grant in a gate two inverters ahead of
it (``_038522_``, an ``a21o_2``, in A0), and most of the grant's loads hang
below that gate. In the A0 placed database the ``take`` net reaches only eight
endpoints (``coh_acc`` and four ``coh_addr`` bits), while the gate reaches about
250 data and enable pins, the rotator's skid buffer among them.

Running the report
------------------

Run the flow to the stage first, because ``loop-report`` reads the stage's
database as it stands and never rebuilds it::

    make flow
    make loop-report LOOP_STAGE=7_detail_place

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``LOOP_STAGE``
     - ``7_detail_place``
     - Stage whose database is read; from ``8_cts`` on the clocks are propagated,
       and a routed database is extracted with the kit's maximum RC rules
   * - ``LOOP_UNIT``
     - ``u_bank_sched``
     - Instance of the scheduler
   * - ``LOOP_HOLDER``
     - ``u_rotator``
     - Instance whose registers the grant holds
   * - ``LOOP_MIN_SLACK``
     - ``1.0``
     - Required slack in ns
   * - ``LOOP_OUT``
     - the build's ``flow`` folder
     - Folder of the report (``loop_STAGE.rpt``) and the log

The report gives the loop's worst slack and the stage's, the worst slack into
each end register and out of each start register, and the worst path in full.
The target fails when the unit has no registers, when no holder register is
reached, when no path is timed, when the stage has unplaced cells, or when the
worst slack is below ``LOOP_MIN_SLACK``. ``make loop-report-bad`` tries three
of these (a misspelled unit, the unplaced ``2_floorplan`` and a requirement of
100 ns) and fails unless each of them fails with its message::

    Error: loop_report.tcl, 49 loop: 7_detail_place has no registers in u_bank_shed
    Error: loop_report.tcl, 26 loop: 2_floorplan has 47914 unplaced cells
    Error: loop_report.tcl, 149 loop: 7_detail_place: worst slack 5.532 ns is below the required 100.000 ns
    loop: the report fails on every bad input, as it must

You can time the routed A0 database without writing into its build by
pointing the report elsewhere::

    make loop-report LOOP_STAGE=11_finish LOOP_OUT=<folder>

What was restructured
---------------------

.. list-table::
   :header-rows: 1

   * - Variant
     - Dump cell counter
     - Search pulses at the scheduler
   * - before
     - One 10-bit register, stepped by one in the grant cycle
     - ``search_start`` and ``search_abort``, shared with every other unit
   * - counter only
     - Two low bits and an 8-bit upper part that loads ``dump_high_step``, a sum
       registered a cycle earlier
     - Shared
   * - after (A0)
     - As in "counter only"
     - The scheduler's own register copies, ``search_start_sched`` and
       ``search_abort_sched``

The split counter was meant to keep a 10-bit carry chain out of the path after
the grant, and the pulse copies to keep the decision from waiting behind the
fan-out trees of the shared pulses. Neither reached the loop's worst path in
any variant:

.. list-table:: Worst slack at the restructured registers, 7_detail_place (ns)
   :header-rows: 1

   * - Variant
     - Into the dump cell counter
     - From the start pulse
     - From the abort pulse
     - Loop worst
   * - before
     - 6.406 (``dump_next``)
     - 5.712
     - 5.798
     - 5.655
   * - counter only
     - 5.718 (``dump_high``), 6.701 (``dump_low``)
     - 4.518
     - 4.264
     - 4.252
   * - after
     - 6.741 (``dump_high``), 6.881 (``dump_low``)
     - 5.589
     - 5.571
     - 5.532
   * - after, routed (route-4)
     - 6.191 (``dump_high``), 6.386 (``dump_low``)
     - 2.883
     - 2.842
     - 2.810

In "before", synthesis forms the increment from the counter register itself,
in parallel with the decision, and the grant enters only at the last gate of
each bit. The counter's own carry path (``dump_next`` into ``dump_next[9]``)
has 7.850 ns of slack. A separate query of the arrival at the grant gate, not
part of ``loop-report``, gives 1.99 ns from the abort pulse, 2.08 ns from the
start pulse and 2.39 ns from ``head_tag`` in "before", and 2.13 ns, 2.11 ns and
2.17 ns in "after". The shared pulses are therefore not the late input of the
decision.

What sets the loop is the grant's fan-out. The grant is decided about 2.2 to
2.4 ns after the clock edge, and the rest of the path is the repeater tree that
carries it to the 36 ``coh_addr`` enables, the 128 ``head_addend`` enables and
the other loads. The spread between the variants (4.252 to 5.655 ns) comes from
how synthesis and placement shape that tree. In "counter only" the worst path
crosses three repeaters with one load each (0.038 to 0.045 pF), which is a
long wire. Each variant is one build at the flow's fixed seed, so a difference
of this size between variants can't be put down to the RTL.

Routed A0
---------

On the routed database of route-5 the loop loses 3.1 ns against placement
(2.7 ns on route-4). The worst path leaves the grant gate at 5.944 ns, and the
``head_addend`` enables are fed by a chain of repeaters that each drive 8 to
15 loads, so the enable of ``head_addend[67]`` arrives at 12.084 ns. The
chain comes from the setup repair after the clock tree, as the next section
shows, and ``make loop-report LOOP_STAGE=8_cts`` already sees it. If revision
B1 needs more room on this loop, that repeater chain is where you should look
first. The ECO script's own timing gives 2.425 ns for the A0 loop through the
grant gate and 1.963 ns for B1's loop through its starve gate, on route-5.

Allowance at placement
----------------------

Judge a change to the loop at placement against 1.0 ns plus 4.0 ns, that is,
the loop must keep 5.0 ns of setup slack at ``7_detail_place``. The 4.0 ns is
the largest loss of any loop end pin between the placed and the routed A0
databases (3.950 ns on route-5, at the enable of ``head_addend[67]``), rounded
up. The routed slack of every end pin is its placed slack less its own loss,
so a placed loop slack of 5.0 ns keeps each end pin above 1.0 ns after
routing for as long as no end pin loses more than it does in A0. The drop of
the loop's worst slack (5.532 to 2.425 ns, 3.107 ns) is not a safe allowance,
because the routed worst end pin is not the placed worst one. A0 meets the
allowance with 5.532 ns. On the earlier layout route-4 the largest loss was
3.565 ns, so the allowance moves with the clock tree and the repair after it,
by 0.4 ns between these two layouts.

Comparing the two databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make loop-compare`` times a placed stage and a later one at the slow corner
(``ss_100C_1v60``), each database in sessions of its own with that corner
alone, and the routed one with the kit's maximum RC rules. It follows two
pairs of registers through both stages, the worst loop path of the later stage
and the worst of the placed one, and you can name a third. For each pair it
prints the path cell by cell in one format at both stages, with the wire delay
before each cell, its delay, fan-out and load, its net's routed length against
the half perimeter of the net's pins, and what the other stage holds under the
same instance name (the same master, another size, or nothing). The change of
slack is then split into its terms (launch and capture clock, cells, wires,
reconvergence pessimism, uncertainty and setup time) and into timing steps.
Finally it compares the worst slack of every loop end pin at the two stages.
The end pins and start registers are those of the loop report.

Run the flow to both stages first, because the target reads the databases as
they stand and never rebuilds them::

    make loop-compare THREADS=4

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``LOOP_EARLY_STAGE``
     - ``7_detail_place``
     - Placed stage
   * - ``LOOP_LATE_STAGE``
     - ``11_finish``
     - Later stage, such as ``8_cts`` or ``11_finish``
   * - ``LOOP_FROM``, ``LOOP_TO``
     - empty
     - A start register and an end pin to follow as well (write ``$`` in a
       name as ``$$`` on the make command line)
   * - ``LOOP_UNIT``, ``LOOP_HOLDER``, ``LOOP_OUT``
     - as for the loop report
     - The report is ``loop_compare.rpt``, next to one table a stage and the
       logs of the sessions

Each session follows the pairs listed in the other stage's latest table, so
the target runs four sessions in turn (placed, later, placed, later) and then
prints the report from the two tables. It takes about 40 s at ``THREADS=4``.
The later stage is timed in steps, in this order: ideal clocks with wires
estimated from placement, then propagated clocks, then extracted wires (the
stage as it stands), and last with the clock derates set to 1.0. The
estimate is taken before the extraction, because in a trial session an
estimate made after an extraction did not return to the slack of the first
estimate. A step's change is the effect of what it adds, in that order.

The target fails when a database is missing, when a stage has unplaced cells,
when a named register or pin is not part of the loop, when a path report holds
a line that it can't read or doesn't add up, and when the two tables don't
describe the same pairs. ``make loop-compare-bad`` tries three of these (a
register that does not exist, a missing database and the unplaced
``2_floorplan``) and fails unless each of them fails with its message::

    loop: u_rotator.no_such_register is no start register of the loop in 7_detail_place
    loop: build/flow/12_no_such_stage.odb is missing
    loop: 2_floorplan has 47914 unplaced cells
    loop: the comparison fails on every bad input, as it must

Where the 3.1 ns go
~~~~~~~~~~~~~~~~~~~

.. list-table:: Change of loop setup slack from ``7_detail_place`` to ``11_finish`` of route-5, slow corner (ns)
   :header-rows: 1

   * - Pair
     - Placed
     - Cells and places
     - Clock tree
     - Extracted wires
     - Routed
     - Clock derates within these
   * - Routed worst, ``sweep_run`` to ``head_addend[67]/DE``
     - 7.031
     - -4.019
     - -0.212
     - -0.376
     - 2.425
     - -0.192
   * - Placed worst, ``head_tag[11]`` to ``coh_addr[34]/DE``
     - 5.532
     - +0.028
     - -0.238
     - -0.319
     - 5.003
     - -0.232
   * - Largest loss of one end pin, out of 389 (each column its own pin)
     -
     - 3.362
     - 0.391
     - 0.380
     -
     - 0.238

Almost all of the loss is a change of the netlist made by the setup repair
that runs after the clock tree is built. At placement the grant reaches the
``head_addend`` enables through a tree of inverters (``inv_2`` to ``inv_6``),
and the enable of ``head_addend[67]`` arrives 3.884 ns after the clock edge.
The repair rebuilt that tree and added eight cells on the path
(``remap11927``, ``rebuffer9647`` and ``rebuffer10250`` to
``rebuffer10255``, most of them ``buf_2``). The last buffers hang in series,
each driving 8 to 15 enables and the next buffer, at 0.52 to 0.56 ns a stage.
The cell delay of the path grows from 3.800 ns to 8.534 ns. The clock stage's
log shows no failing endpoint before that repair. Timed with ideal clocks and
estimated wires, the pair has 3.013 ns at ``11_finish`` against 7.031 ns at
placement, so the repair, not routing, took the 4.0 ns.

The clock term is the on-chip variation derate and the tree's skew. The launch
clock reaches ``sweep_run`` at 3.461 ns through eight buffers, and the capture
clock reaches ``head_addend[67]`` at 3.116 ns with the early derate. The two
paths share three buffers, and 0.136 ns come back as reconvergence pessimism.

The extracted wires cost through the loads of the cells rather than through
wire delay, which stays below 0.09 ns on the whole path. The routed nets of
the path are 2,232 um long against 1,910 um of half perimeters. The extra
length is on nets with many pins (the output of ``rebuffer5557``, with 22
loads, is 264 um long against 142 um), and the long nets with two or three
pins are within 2 % of their half perimeters, so no net detours round a macro.
No hold buffer lies on either path. The setup time of the ``head_addend[67]``
enable is 0.340 ns shorter on the routed path, because the enable rises there
where it falls at placement.

The report's lines for the routed worst pair follow, without most rows of
cells that both stages hold and without the rows of the placed path::

    == worst at 11_finish: u_bank_sched.sweep_run$_DFF_PP0_ -> u_rotator.head_addend[67]$_DFFE_PP_/DE

    11_finish, propagated clocks, extracted wires, slack 2.425
      #  instance                               master     at 7_detail_place  moved   wire   cell  arrival  fo   load   slew   route    hpwl
      0  u_bank_sched.sweep_run$_DFF_PP0_       sdfrtp_1   same                 0.0  0.000  0.834    4.295   4  0.015  0.176    39.0    38.0
      1  rebuffer9647                           buf_1      new                       0.000  0.385    4.681   6  0.022  0.253    42.6    30.6
      4  _038522_                               a21o_2     same                 0.0  0.000  0.595    5.944   8  0.044  0.225   135.8   120.4
      6  remap11927                             a31o_2     new                       0.000  0.532    6.751   3  0.025  0.247    43.1    40.7
      9  rebuffer10250                          buf_2      new                       0.017  0.550    7.939   8  0.050  0.387    63.8    51.6
     12  rebuffer10251                          buf_4      new                       0.003  0.561    9.122  15  0.076  0.338   136.3    96.0
     13  rebuffer10252                          buf_2      new                       0.008  0.561    9.690  10  0.048  0.378    87.7    66.5
     16  rebuffer10253                          buf_2      new                       0.001  0.523   10.963   9  0.045  0.353    97.3    71.8
     17  rebuffer10254                          buf_2      new                       0.003  0.548   11.514   9  0.045  0.353    88.7    76.0
     18  rebuffer10255                          buf_2      new                       0.003  0.562   12.078   9  0.048  0.373    90.1    84.4
     19  u_rotator.head_addend[67]$_DFFE_PP_    sedfxtp_1  same                 0.0  0.005          12.084             0.373
         19 cells 8.534 ns, wires 0.089 ns, routed 2232 um over 1910 um of half perimeters; 8 cells absent from 7_detail_place, 1 of another size there, 6 moved over 10 um
         clock: 8 buffers to the launch register, 8 to the capture register, 3 in common, the last of them clkbuf_1_0_0_clk_root_out

    7_detail_place, ideal clocks, estimated wires, slack 7.031
         13 cells 3.800 ns, wires 0.084 ns, 1711 um of half perimeters; 8 cells absent from 11_finish, 0 of another size there, 1 moved over 10 um

                                       7_detail_place      11_finish   slack change
    launch clock arrival                        0.000          3.461         -3.461
    data path, cells                            3.800          8.534         -4.734
    data path, wires                            0.084          0.089         -0.005
    capture clock arrival                       0.000          3.116         +3.116
    clock reconvergence pessimism               0.000          0.136         +0.136
    clock uncertainty                           0.370          0.370         +0.000
    library setup time                          0.933          0.593         +0.340
    slack                                       7.031          2.425         -4.607

    389 end pins, loop worst 5.532 ns at 7_detail_place and 2.425 ns at 11_finish, a drop of 3.107 ns
    loss of one end pin: largest 3.950 ns, median 0.665 ns

The figures come from ``make loop-compare THREADS=4`` on the ``7_detail_place``
and ``11_finish`` databases of route-5 (commit ``1299db3``).

Limits of the allowance
~~~~~~~~~~~~~~~~~~~~~~~

* The 4.0 ns was measured on one build at the flow's fixed seed. The repair
  after the clock tree decides the grant's buffering anew on every run, so a
  changed loop can lose more or less than A0 does. Check the routed database
  with ``make loop-report LOOP_STAGE=11_finish`` whenever there is one, and
  rerun ``make loop-compare`` after any change to the clock tree or to the
  repair steps.
* Apart from the cells and places, the loss of one end pin was at most
  0.391 ns from the clock tree and 0.380 ns from the extracted wires in A0. No
  build without the repair's chain was made, so no smaller allowance is
  derived here.
* The split follows the order of the steps, and an effect that needs two
  steps together is counted in the later one. The derates were taken off on
  the extracted database only.
* Only the slow corner and setup were compared, and hold was not.

Functional equality
-------------------

Each variant was built from a copy of ``rtl/`` with a design description of
its own that lists the copy (``make flow BUILD=<folder>
DESIGN_JSON=<folder>/design.json THREADS=4``). The testbenches ran on each
copy by overriding their file lists (``TB_SCHED_FILES`` and ``TB_RTL``).

.. list-table::
   :header-rows: 1

   * - Variant
     - Scheduler testbench, ``make sim-sched`` (11 traces)
     - Top testbench, ``make sim`` (11 runs)
   * - before
     - all pass
     - all pass, 1,024 cycles a millisecond in ``test=workload`` and 1,035 in
       ``test=short_windows``
   * - counter only
     - all pass
     - all pass
   * - after
     - all pass
     - all pass

A copy of the "before" scheduler whose counter steps by two instead of one
fails trace ``sched_w2`` (17,013 fields missed), so the bench compiled the
variant's file and not the one in ``rtl/``.

The "before" RTL
----------------

The changes to the A0 RTL come to more than 40 lines of patch, so they are
described here. To make "before", change three files of a copy of ``rtl/``:

* ``acq_bank_sched.sv``: replace ``dump_low``, ``dump_high`` and
  ``dump_high_step`` by one register ``logic [9:0] dump_next``. Set
  ``cell_now = dump_start ? 10'd0 : dump_next``. In the block that steps the
  dump cell, drop the ``dump_high_step`` assignment, load ``{9'd0, dump_go}``
  on ``dump_start``, and else add ``10'd1`` on ``dump_go``. The block that
  captures ``dump_set_q``, ``dump_first_q`` and ``dump_peak_q`` stays.
* ``acq_stream_port.sv``: remove the outputs ``search_start_sched`` and
  ``search_abort_sched`` with their reset and next-state assignments.
* ``chinaberry_acq.sv``: remove the two nets and their connections to
  ``u_stream_port``, and connect the scheduler's ``search_start`` and
  ``search_abort`` to ``search_start`` and ``search_abort``.

"Counter only" takes the last two changes alone.

What was not measured
---------------------

* The routed slack of "before" and "counter only", whose flows stopped at
  detailed placement.
* Hold slack of the loop, and the typical and fast corners.
* The spread of each variant over other placement seeds.
* Equivalence of the variants' netlists with their RTL (``make flow-equiv``),
  sign-off, and the four-state check. The four-state testbench names the
  ``_sched`` registers, so it does not build on "before" or "counter only".
* Revision B1 on "before" or "counter only".

Compact derivative
------------------

The compact derivative carries B1's loop, synthesized afresh from the patched
RTL, in the smaller outline. The loop report and the comparison of its placed
and routed databases give these figures (run compact-2, ``make
compact-loop-report`` and ``make compact-loop-compare``).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, route-5
     - Compact derivative, compact-2
   * - Start registers, end pins
     - 131, 389
     - 131, 392
   * - Loop slack at ``7_detail_place``
     - 5.532 ns
     - 5.563 ns
   * - Loop slack at ``11_finish``
     - 2.425 ns
     - 2.011 ns
   * - Worst routed pair
     - ``search_start_sched`` to ``u_rotator.head_addend[67]``
     - ``search_start_sched`` to ``u_rotator.head_addend[65]``
   * - Largest loss of one end pin, median loss
     - 3.950 ns, 0.665 ns
     - 4.564 ns, 0.431 ns

The derivative meets the placement allowance of 5.0 ns and the routed
requirement of 1.0 ns. Its largest loss of one end pin (4.564 ns, at
``u_rotator.head_addend[78]``) is larger than the 4.0 ns on which the
allowance rests, so the allowance would not have protected a loop whose worst
placed end pin lost that much. Here the end pins that lose most start at 6.3
to 6.8 ns after placement, and the routed worst stays 2.0 ns above the
requirement. As in A0, the loss comes with the cells and places of the repair
after the clock tree (3.849 ns for the end pin that loses most in that step),
not with the clock tree (0.394 ns at most) or the extracted wires (0.488 ns at
most). The derivative's own loss is one more build on which the allowance is
measured, and it shows that the allowance moves by at least 0.6 ns between
layouts.

Low-power revision
------------------

The low-power revision carries the derivative's loop unchanged. None of its
end pins is gated. The loop report also counts the enable of every clock gate
that the scheduler's registers reach, because a loop path that ended at a gate
enable would be timed against the gate's clock, a gate and a leaf earlier than
a register's. It finds the read gates of the six macros, whose enables come
straight from the registers ``coh_valid`` and ``nc_valid``, and no loop path
into any of them. The power-recovery stage after routing leaves every cell of
the loop's fan-in as routed. The figures come from ``make lp-loop-report`` and
``make lp-loop-compare`` on the released layout lp-8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative, compact-2
     - Low-power revision, lp-8
   * - Start registers, end pins
     - 131, 392
     - 131, 398 (6 of them gate enables)
   * - Loop slack at ``7_detail_place``
     - 5.563 ns
     - 4.681 ns
   * - Loop slack at ``11_finish``
     - 2.011 ns
     - 2.314 ns
   * - Worst routed pair
     - ``search_start_sched`` to ``u_rotator.head_addend[65]``
     - ``search_abort_sched`` to ``u_rotator.head_addend[72]``
   * - Largest loss of one end pin, median loss
     - 4.564 ns, 0.431 ns
     - 4.084 ns, 0.446 ns

As in A0 and the derivative, the end pins that lose most are the
``head_addend`` enables, whose fan-out tree the repair after the clock tree
rebuilds. The first layout of the level (lp-1) lost at most 0.558 ns, so the
loss moves with each build.

Allowance restated
~~~~~~~~~~~~~~~~~~

Taken over every routed build of the loop (A0 route-5, compact-2, lp-1 and
lp-8), the largest loss of one end pin is 4.564 ns, so the allowance at
placement is 1.0 ns plus 4.6 ns: the loop must keep 5.6 ns of setup slack at
``7_detail_place``. A0 (5.532 ns) and the derivative (5.563 ns) fall just
short of it, and the low-power revision's placement (4.681 ns) misses it by
0.919 ns. All of them route above the requirement (2.425, 2.011 and
2.314 ns), because the end pins that lose most start with 6.3 ns or more at
placement. The allowance therefore judges the worst loss on the worst placed
pin, which no build has shown, and a placement below it must be routed and
judged by ``make loop-report LOOP_STAGE=11_finish`` before it is accepted, as
every low-power layout was. The cause of the large losses, the repair's
rebuilt enable tree, was not removed.

Speed grade
-----------

The speed grade carries B1's loop at 10.182 ns, 2.036 ns less than A0's
period, so the placed-to-routed loss that A0 and the derivative could afford
would leave it below 1.0 ns. Its layout removes the cause of that loss. Every
net on a loop path, from a register that reaches the scheduler to a data or
enable pin of the scheduler's registers or of the rotator's registers that the
scheduler reaches, is found by query (``flow/loop_nets.tcl``) and held during
the setup repair after the clock tree and on the global routes, then released
for hold repair. The repair can then only resize the loop's cells, and the
fan-out tree that placement's design-rule repair built stays as placed. The
rotator keeps a copy of the skid buffer's state (``head_valid``,
``spare_valid``) for each bank, so that the grant reaches four load decisions
of its own instead of one net to every ``head_addend`` enable.

The loop report now also lists every cell on the loop's worst paths that
placement did not have (hold buffers apart), with the placed DEF as its
reference, and ``make fast-loop-checks`` fails on any at ``8_cts`` and on the
routed database. On A0's tree stage the same count finds 25 such cells, the
rebuilt enable tree (``make fast-loop-added-bad``). The figures come from the
speed grade's layout fast-3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Speed grade, fast-3
   * - Start registers, end pins
     - 131, 400
   * - Loop slack at ``7_detail_place``
     - 2.751 ns
   * - Loop slack at ``8_cts``, ``9_global_route``
     - 2.649 ns, 2.649 ns, no cell added on the loop
   * - Loop slack at ``11_finish``
     - 2.441 ns, no cell added on the loop
   * - Worst routed pair
     - ``search_abort_sched`` to ``u_bank_sched.coh_addr[32]``
   * - Loss of the worst path, largest loss of one end pin
     - 0.310 ns, 0.667 ns

``make fast-loop-compare`` splits the worst path's loss into 0.263 ns from the
propagated clocks and 0.208 ns from extracted wires, against a gain of
0.161 ns from the placed estimate's pessimism. Of the clocks' share, 0.178 ns
is the 5 % derate on the part of the tree that the launch and capture
registers do not share (three of their eight buffers are common); without the
derate the capture clock arrives 8 ps after the launch clock. No cell on the
path is new, and two were resized.

Allowance restated for the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the cause removed, the largest loss of one end pin in this level's
routed build is 0.667 ns, so a placement of the speed grade is judged against
1.0 ns plus 0.67 ns, that is 1.67 ns at ``7_detail_place``. The released
placement has 2.751 ns and routes at 2.441 ns, so the allowance predicts the
routed result, which the allowance of A0 and the derivative (5.6 ns) did not.
The allowance rests on one routed build of this level, and a routed loop
report of at least 1.0 ns still decides.

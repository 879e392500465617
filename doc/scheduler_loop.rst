Scheduler loop timing
=====================

The bank scheduler's one-cycle loop keeps 5.655 ns of setup slack at detailed
placement in its straightforward form ("before") and 5.532 ns in the A0 RTL
("after"), at the slow corner (ss_100C_1v60) with the flow's constraints. On
the routed A0 database it keeps 2.810 ns. Every form meets the required 1.0 ns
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
     - ``11_finish``, routed
     - 2.810
     - ``u_rotator.head_tag[11]`` to ``u_rotator.head_addend[66]/DE``
     - 0.924

The figures come from ``make flow`` and ``make loop-report`` at ``THREADS=4``.
The "after" RTL is that of commit ``785e355``, unchanged up to ``56940c2``. Its
placed database is identical, byte for byte, to the one of the project's own
build, and the routed figure was taken on the project's ``11_finish`` database.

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
   * - after, routed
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

On the routed database the loop loses 2.7 ns against placement. The worst path
leaves the grant gate at 5.832 ns, and the ``head_addend`` enables are fed by
a chain of repeaters that each drive 9 to 11 loads, so the enable of
``head_addend[66]`` arrives at 11.754 ns. These are output pins of the path in
the routed report, with the inverters and gates between them left out::

    8    0.045    0.228    0.585    5.832 v _038522_/X (sky130_fd_sc_hd__a21o_2)
    9    0.051    0.401    0.557    7.792 ^ rebuffer10269/X (sky130_fd_sc_hd__buf_2)
   10    0.052    0.404    0.561    8.929 ^ rebuffer10270/X (sky130_fd_sc_hd__buf_2)
   10    0.049    0.384    0.591    9.523 ^ rebuffer10271/X (sky130_fd_sc_hd__buf_2)
   11    0.072    0.321    0.552   10.079 ^ rebuffer10272/X (sky130_fd_sc_hd__buf_4)
    9    0.048    0.373    0.550   10.635 ^ rebuffer10273/X (sky130_fd_sc_hd__buf_2)
    9    0.044    0.349    0.552   11.190 ^ rebuffer10274/X (sky130_fd_sc_hd__buf_2)
    9    0.047    0.368    0.557   11.750 ^ rebuffer10275/X (sky130_fd_sc_hd__buf_2)

The launch clock reaches ``head_tag[11]`` at 3.514 ns and the capture clock
reaches ``head_addend[66]`` at 3.198 ns (early derate), and 0.111 ns of that
comes back as clock reconvergence pessimism. The chain is already there after
the clock tree stage, where ``make loop-report LOOP_STAGE=8_cts`` gives 3.113
ns on the project's database with the same end register. If revision B1 needs
more room on this loop, that repeater chain is where you should look first. The log of the
B1 ECO run on the same database gives the same 2.810 ns for the A0 loop through
the grant gate.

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

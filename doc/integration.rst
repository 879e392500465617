Integration notes
=================

Chinaberry-ACQ is delivered as a hard block for the receiver's top level. This
note lists what the top must provide and what it gets. The ports and the
packet formats are in the interface document; the floorplan, clock tree and
power grid are in the floorplan document.

Revisions
---------

Two revisions share one outline, one pin list and one clock tree.

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off name
     - Built by
     - Difference
   * - A0
     - ``chinaberry_acq``
     - ``make gds`` from the frozen RTL
     - none
   * - B1
     - ``chinaberry_acq-b1``
     - ``make b1``, an ECO on A0's routed database
     - the bank scheduler's anti-starvation rule: a running dump that has been
       refused the slot in four consecutive cycles is granted in the next

B1 adds 14 cells to ``u_bank_sched`` (11 gates and the three flops of the
refusal count, ``lost[0]`` to ``lost[2]``) and moves none. The new flops hang
on an existing clock leaf and join scan chain 7. The pins, the outline, the
power grid and the clock tree are A0's, so a top level built for A0 takes B1
without change to its floorplan, grid or clock balancing. The rule and its
patch are described in ``eco/README.rst``.

Every level carries the winning set's rule (interface document, Peaks and the
winning set) as an ECO on its routed database, ``make win-a0`` for A0 and
``make win-b1``, ``win-compact``, ``win-lp`` and ``win-fast`` for the others.
The ECO adds about 600 cells beside the dump unit, removes the 19 to 27 gates
of the old compare, sizes up at most four existing drivers for their nets'
slew, and keeps every other cell in place (at most two of those drivers
move). Pins, outline, grid, clock tree
and scan chains stay as they are, so a top level built for a level takes the
level with the rule without change. The compare has two cycles, which the
level's constraints of mode ``func`` carry (``constraints/win/func.sdc``). The
ECO is described in ``eco/win.rst``.

Views
-----

From release 1.5 the views of each level are those of its database with the
winning set's rule. ``make win-LEVEL-handoff`` writes them into
``build/win/LEVEL/handoff/``, with the same file names, checks and manifest as
below, and with the compare's two cycles in the constraints of mode ``func``.
The commands and figures that follow are those of the levels' routed bases.

Each revision is handed off as a set of views of its own, written by the same
script from that revision's routed database, one corner a session. Both sets
are named for the top module, ``chinaberry_acq``, because the B1 ECO leaves
the pins and the outline as they are in A0. You tell the revisions apart by
their folder and their manifest, not by the file names.

.. list-table::
   :header-rows: 1

   * - Revision
     - Command
     - Written from
     - Folder
   * - A0
     - ``make handoff``
     - ``build/flow/11_finish.odb``, ``build/flow/final.gds``
     - ``build/flow/handoff/``
   * - B1
     - ``make b1-handoff``
     - ``build/b1/11_finish.odb``, ``build/b1/final.gds``
     - ``build/b1/handoff/``

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``chinaberry_acq.gds``
     - cells and the six SRAM macros merged in
   * - Abstract
     - ``chinaberry_acq.lef``
     - every used layer blocked over the die, pins on met2 and met3, supply
       pins on met5
   * - Timing
     - ``chinaberry_acq_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - one corner a session, ports undriven, clock tree delays inside
   * - Netlist
     - ``chinaberry_acq.v``
     - routed netlist, without supply pins
   * - Parasitics
     - ``chinaberry_acq_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``,
       ``_ff_n40C_1v95.spef``
     - extracted with the kit's rules: maximum RC for ss, nominal for tt,
       minimum for ff
   * - Constraints
     - ``chinaberry_acq_func.sdc``, ``chinaberry_acq_shift.sdc``
     - modes ``func`` and ``shift`` as written on the routed database, with
       the clock propagated; the sources are ``constraints/func.sdc`` and
       ``constraints/shift.sdc``
   * - Manifest
     - ``manifest.txt``
     - the eleven files above with their sha256 checksums and sizes in bytes,
       generated and not committed

Each corner's log warns that the constraints' driving cell holds the ports
against ``set_drive 0``. The warning does not reach the views: a tt view of
A0 written from the constraints without ``set_driving_cell`` came out
byte-identical, in Liberty and SPEF, to the handed-off one (one session at
4 threads). The slow and fast views were not tried this way.

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

Either command writes its views again when the database, the GDS,
``flow/handoff.tcl`` or a constraint file changes. Each command
takes about 1.5 minutes with its check. On route-4, A0's views written at 4
threads came out byte-identical to those written at 8 threads, so the views do
not depend on the thread count. If make wants to rebuild layout stages first, for example after a checkout has
renewed the files' times, name the databases with ``-o`` so that the views
come from the ones you have::

   make -o build/flow/11_finish.odb -o build/flow/final.gds handoff
   make -o build/b1/11_finish.odb -o build/b1/final.gds b1-handoff

Checking the views
~~~~~~~~~~~~~~~~~~

Before the manifest is written, every view is read back and compared with the
design it came from. ``make handoff-check`` and ``make b1-handoff-check`` run
the same check alone. It fails on any mismatch, and on any line of a view that
it cannot read.

.. list-table::
   :header-rows: 1

   * - View
     - Compared with
     - Must match
   * - LEF
     - the revision's routed DEF, ``final.def``
     - pin names, directions, uses, layers and shape boxes, and ``SIZE``
       against ``DIEAREA``
   * - Liberty, each corner
     - the hand-off netlist
     - port names, directions and bus ranges (the supply pins are not
       compared, because the netlist has none)
   * - Netlist
     - the revision's ``final.v``
     - every line, once comment lines are removed
   * - SPEF, each corner
     - the hand-off netlist
     - every ``*D_NET`` names a net or port, and every net with two pins or
       more has a ``*D_NET``

``build/flow/final.v`` and ``build/b1/final.v`` are the netlists that the
layout flow and the ECO wrote beside their databases. The equivalence proof
of each revision reads the same file (``make flow-equiv-final``,
``make b1-equiv``) through a copy in which ``scan_out`` becomes a wire. The
view check does not read the proof's result.

These figures come from ``make handoff`` and ``make b1-handoff`` at 4 threads
on route-5 and its ECO (commit ``1299db3``).

.. list-table::
   :header-rows: 1

   * - Check
     - A0
     - B1
   * - LEF pins equal to the DEF's
     - 107 of 107, 167 shapes
     - 107 of 107, 167 shapes
   * - ``SIZE`` and ``DIEAREA``
     - 2615.100 x 1874.080 um
     - 2615.100 x 1874.080 um
   * - Ports matched in each corner's Liberty
     - 13 of 13 (4 buses, 105 bits)
     - 13 of 13 (4 buses, 105 bits)
   * - Netlist lines equal to ``final.v``
     - 528,028
     - 528,083
   * - ``*D_NET`` entries at each corner, all named in the netlist
     - 59,325
     - 59,339
   * - Nets with two pins or more that have a ``*D_NET``
     - 59,325 of 59,325
     - 59,339 of 59,339

The 201 nets of either revision that have a single pin get no ``*D_NET``,
and the check does not ask for one.

``make handoff-check-bad`` shows each check failing once. It links A0's
views into a scratch folder under ``build/flow/bad_views/``, replaces one of
them with a changed copy, and expects that view's check to fail with the
message below. It passed in the same run.

.. list-table::
   :header-rows: 1

   * - Case
     - Change to the copy
     - Message expected
   * - LEF
     - pin ``done`` renamed ``done_renamed``
     - ``pins in the LEF but not in the DEF: done_renamed``
   * - Liberty
     - pin ``in_valid`` removed from the ff view
     - ``ff_n40C_1v95: netlist ports without a pin: in_valid``
   * - Netlist
     - ``ANTENNA_1`` connected to ``_000044_`` instead of ``_000043_``
     - ``differs (one of 1)``
   * - SPEF
     - net ``_000033_`` renamed ``no_such_net`` in the ss view
     - ``D_NETs that are not a net or port of the netlist: no_such_net``

Differences between A0 and B1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two sets of route-5 were compared file by file. The LEF, pin antenna
figures included, and both SDC files are byte-identical, so a top built on
A0's abstract and constraints takes B1 without change. The other views differ
as follows.

.. list-table::
   :header-rows: 1

   * - View
     - Difference in B1
   * - Netlist
     - 14 cells added in ``u_bank_sched``: 11 gates
       (``u_bank_sched.b1_*_gate``) and the scan flops ``lost[0]`` to
       ``lost[2]``. The grant gate drives the new starve gate, and the scan
       input of ``sweep_addr[7]`` comes from ``lost[2]``. Fill cells next to
       the new cells are replaced (57 removed, 44 placed).
   * - Scan
     - chain 7 holds 724 flops against A0's 721, because the three new flops
       stand in it (``make scan-sim`` on each revision's netlist)
   * - Parasitics
     - 14 new nets, all of them the scheduler's, and none removed. The nets
       that the ECO routed and their neighbours carry new figures.
   * - Timing
     - area 1.252 um2 larger at every corner. The minimum period of
       ``acq_clk`` is longer at tt (5.766 ns against 5.655 ns) and ff
       (3.664 ns against 3.599 ns), because of the B1 loop, and equal at ss
       (11.065 ns). Every port arc is equal.
   * - Layout
     - the same cells but the ECO's, the same outline and pin shapes. Cells
       and wires differ only round the scheduler, near (1,350, 1,245) um,
       where the ECO placed its cells.

SRAM timing at the slow and fast corners
----------------------------------------

The six SRAM macros (``u_coh0`` to ``u_coh3``, ``u_nc0``, ``u_nc1``) come with
a typical view only (TT, 1.8 V, 25 C). Sign-off times every path through them
at ss and ff with that view and the extra 10 % macro derate of the
constraints. The kit's own cells slow by far more than 10 % from tt to ss, so
you should not read the sign-off slack at the macro pins as a corner figure.

``make sram-margin`` gives you an estimate instead. It measures how much the
kit's cells slow down or speed up at each corner, scales the macro's view by
that ratio and times the routed database again. The ratio is interpolated in
the kit's Liberty tables at the block's median input slew and output load.
These medians were read once from the A0 layout in a timing session at tt
with nominal RC, over every ``clkbuf_16`` and one ``sdfxtp_1`` in ten, and are
set in ``flow/flow.mk`` (``SRAM_RATIO_CELLS``).

.. list-table::
   :header-rows: 1

   * - Cell
     - Arc
     - Slew, load
     - ss/tt rise, fall
     - ff/tt rise, fall
   * - ``sky130_fd_sc_hd__clkbuf_16``
     - A to X
     - 0.09 ns, 57 fF
     - 1.626, 1.602
     - 0.717, 0.740
   * - ``sky130_fd_sc_hd__sdfxtp_1``
     - CLK to Q
     - 0.13 ns, 13 fF
     - 1.913, 1.862
     - 0.653, 0.657

The slow view takes the largest ratio (1.913, from the scan flop) and the fast
view the smallest (0.653, also from the scan flop). Each run lists the
medians of the layout it times at ss and ff. For route-4 they were 0.145 ns
and 60 fF for ``clkbuf_16`` and 0.205 ns and 14 fF for ``sdfxtp_1`` at ss, and
the ss ratio read at those values would be 1.886, so the choice of slew and
load moves the ratio by less than 2 %.

Clock-to-output delays and output transitions are multiplied by the ratio.
Each setup, hold, pulse width and period check takes the larger of its
typical and its scaled value, because a larger check is always the
pessimistic side. At ss this raises the setup time from 0.103 ns to
0.197 ns. At ff the clock-to-output delay is 35 % shorter, and the hold check
moves from -0.056 ns to -0.037 ns. Both changes shrink hold slack, so scaling
them together is pessimistic at ff. The scaled views are written into
``build/flow/sram_margin/`` on each run.

Each corner is timed in a session of its own, with the kit's cell view of that
corner, extraction with the maximum RC rules at ss and the minimum at ff, and
propagated clocks in mode ``func``. The constraints' derates are kept as they
are, including the extra 10 % on the macros, so the macro delays carry the
ratio and the derate together. Setup is reported at ss and hold at ff. The
groups are the checks at the macro inputs, taken over all six macros, and the
paths launched from ``dout1`` to the read registers. The target fails if any
group has negative slack.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at ss, scaled / typical (ns)
     - Worst setup path
     - Hold at ff, scaled / typical (ns)
     - Worst hold path
   * - ``addr0``
     - 8.390 / 8.484
     - ``u_coh_slice3.mem_waddr[0]$_DFFE_PP_`` to ``u_coh3.u_sram/addr0[0]``
     - 0.266 / 0.285
     - ``u_coh_slice3.mem_waddr[6]$_DFFE_PP_`` to ``u_coh3.u_sram/addr0[6]``
   * - ``din0``
     - 8.377 / 8.471
     - ``u_nc_slice1.mem_wdata[6]$_DFFE_PP_`` to ``u_nc1.u_sram/din0[6]``
     - 0.290 / 0.309
     - ``u_coh_slice1.mem_wdata[16]$_DFFE_PP_`` to ``u_coh1.u_sram/din0[16]``
   * - ``wmask0``
     - 7.726 / 7.820
     - ``u_coh_slice1.mem_wmask[0]$_DFFE_PP_`` to ``u_coh1.u_sram/wmask0[0]``
     - 0.344 / 0.364
     - ``u_nc_slice0.mem_wmask[2]$_DFFE_PP_`` to ``u_nc0.u_sram/wmask0[2]``
   * - ``csb0``, ``web0``
     - 9.995 / 10.089
     - ``u_coh_slice2.mem_we$_DFF_PP0_`` to ``u_coh2.u_sram/csb0``
     - 0.302 / 0.322
     - ``u_nc_slice1.mem_we$_DFF_PP0_`` to ``u_nc1.u_sram/csb0``
   * - ``addr1``
     - 8.941 / 9.035
     - ``u_bank_sched.nc_addr[17]$_DFFE_PP_`` to ``u_nc1.u_sram/addr1[8]``
     - 0.222 / 0.241
     - ``u_bank_sched.coh_addr[1]$_DFFE_PP_`` to ``u_coh0.u_sram/addr1[1]``
   * - ``csb1``
     - 9.705 / 9.799
     - ``u_bank_sched.nc_valid[1]$_DFF_PP0_`` to ``u_nc1.u_sram/csb1``
     - 0.257 / 0.276
     - ``u_bank_sched.coh_valid[0]$_DFF_PP0_`` to ``u_coh0.u_sram/csb1``
   * - ``dout1``
     - 4.274 / 4.699
     - ``u_coh2.u_sram/dout1[0]`` to ``u_coh_slice2.read_data[0]$_DFF_P_``
     - 6.126 / 6.255
     - ``u_coh3.u_sram/dout1[17]`` to ``u_coh_slice3.read_data[17]$_DFF_P_``

The figures come from ``make sram-margin`` on the routed database of the A0
layout route-5 (commit ``1299db3``), and the report is
``build/flow/sram_margin.rpt``. Every group passes with the scaled view. The
read data are the tightest at ss, because the macro drives ``dout1`` after the
falling edge and leaves the read registers half a cycle. There the macro's
clock-to-output delay grows from 0.46 ns to 0.89 ns, and the slack drops by
0.43 ns. The checks at the macro inputs lose only the 0.09 ns of the larger
setup time. At ff the input hold slacks drop by 0.02 ns, and the worst is
0.222 ns on ``addr1``. ``make signoff`` runs the target on every build.

These figures are estimates on a scaled typical view, not a characterization
of the macro. The ratio comes from logic cells, and the macro's sense
amplifiers and bit lines may not scale by the same factor at 1.6 V and 100 C.
Mode ``shift`` was not timed this way. ``make sram-margin-bad`` checks that the
target fails on a view slowed 20 times, where ``dout1`` ends at -4.369 ns.

Clock
-----

``acq_clk`` enters on the south edge, between ``u_coh2`` and ``u_coh3``. The
block's own tree reaches every register and macro clock pin within the
specification's 3.5 ns of insertion and 0.6 ns of skew. The capture memory
and the tracking block meet the west and north links in one cycle only when
their own trees are balanced to the block's arrival at its port registers,
which the link budgets count from. Balance your trees to the mean arrival
below at each corner.

.. list-table:: Clock arrival inside the block, A0 and B1 alike
   :header-rows: 1

   * - Corner
     - Mean arrival at the port registers (ns)
     - Latest register or macro pin (ns)
     - Skew over every register and macro pin (ns)
   * - ss_100C_1v60
     - 3.367
     - 3.387
     - 0.365
   * - tt_025C_1v80
     - 1.887
     - 1.876
     - 0.203
   * - ff_n40C_1v95
     - 1.264
     - 1.254
     - 0.135

The mean arrivals are sign-off's figures ``clock_arrival_acq_clk_func_*``,
with sign-off's extraction and derates. The other columns come from
``make clock-report CLOCK_STAGE=11_finish``, with the derates off. All are
taken on route-5 (commit ``1299db3``). B1's clock report gives the same
figures over its three more registers. The timing views carry the tree as
``max_clock_tree_path`` and ``min_clock_tree_path`` on ``acq_clk``.

The insertion at ss keeps 113 ps of margin to the specification's 3.5 ns. The
record of the clock tree in ``runs/`` shows why a shorter tree was not
reached, so a change at the top that needs a shorter insertion must be raised
with the block first. In mode ``shift`` the same pin carries the 20 MHz scan
clock, and the two clocks never run together.

Port timing
-----------

The timing views give the port arcs below, relative to ``acq_clk`` at the
pin. The figures are the least and the most over every bit of a bus and every
entry of the view's tables (input slews up to 0.75 ns, loads up to 1.2 pF
on the outputs), printed by ``make handoff-ports`` from A0's views of
route-5 (commit ``1299db3``). Inputs need a positive hold time at the pin
because the block's clock arrives about 3.4 ns after the pin at ss. Their setup time is negative for the same
reason.

.. list-table:: Port arcs of A0's views on route-5 (ns)
   :header-rows: 1

   * - Port
     - Arc
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``in_data``
     - setup / hold
     - −2.320 to −1.593 / 2.220 to 2.844
     - −1.297 to −0.828 / 1.148 to 1.568
     - −0.842 to −0.535 / 0.736 to 1.014
   * - ``in_valid``
     - setup / hold
     - −2.288 to −1.418 / 2.113 to 2.804
     - −1.276 to −0.747 / 1.107 to 1.555
     - −0.828 to −0.495 / 0.717 to 1.005
   * - ``res_ready``
     - setup / hold
     - −0.367 to 0.274 / 1.578 to 2.366
     - −0.345 to 0.142 / 0.924 to 1.379
     - −0.275 to 0.063 / 0.607 to 0.909
   * - ``rst_n``
     - recovery (setup)
     - −2.790 to −2.259
     - −1.537 to −1.280
     - −0.992 to −0.894
   * - ``in_ready``
     - clock to output
     - 4.825 to 8.614
     - 2.579 to 3.791
     - 1.697 to 2.779
   * - ``res_data``
     - clock to output
     - 4.003 to 8.818
     - 2.192 to 3.904
     - 1.457 to 2.863
   * - ``res_valid``
     - clock to output
     - 4.744 to 8.485
     - 2.566 to 3.768
     - 1.699 to 2.780
   * - ``done``
     - clock to output
     - 4.518 to 8.303
     - 2.453 to 3.651
     - 1.627 to 2.703
   * - ``acq_clk``
     - clock tree path, least to most
     - 2.832 to 3.619
     - 1.574 to 2.052
     - 1.066 to 1.442

``res_ready`` has the least room at the pin, because it drives the load enable
of the north output registers through a mux (the interface document gives
the reason). The scan ports' arcs are in the views too. B1's views give the
same port arcs.

Links
-----

The budgets at the ports count from the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside share of the cycle
     - Inside
   * - ``in_data``, ``in_valid`` (in), ``in_ready`` (out)
     - 4.9 ns
     - registered at the port on both sides
   * - ``res_ready`` (in), ``res_data``, ``res_valid``, ``done`` (out)
     - 6.1 ns
     - outputs registered; ``res_ready`` drives only the load enable of the
       output registers

Every input was timed with a ``sky130_fd_sc_hd__buf_4`` driving it and every
output with 10 fF of load. A top whose drivers or wires differ must check the
budgets again.

Reset and test
--------------

``rst_n`` is asynchronous and active low. In mode ``func`` it is released
through the block's two-flop synchronizer, and recovery is bounded to 5 ns
from the pin. ``rst_n`` clears ``in_ready``, ``res_valid`` and ``done`` at once,
at no fixed time within the cycle. To reset the block alone while the capture
memory and the tracking block run, hold ``in_valid`` and ``res_ready`` low and
ignore ``done`` while ``rst_n`` falls, or reset their link registers with the
block. The interface document (Reset) gives the edge on which ``in_ready``
rises after the release. With ``test_mode`` high the synchronizer is bypassed,
and the tester drives every register reset from ``rst_n``, bounded to 15 ns. Tie
``scan_en`` and ``test_mode`` low in mission mode.

The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]``, 720 or 721
flops each in A0, in phase, with ``scan_en`` high for the whole load and
unload. In B1 chain 7 holds 724 flops, because the ECO's three flops join it.

Power
-----

The supply pins are the met5 stripes of ``VPWR`` and ``VGND``, 3 um wide at a
61.2 um pitch across the block. The top's grid must land on them. The static
drop was judged with the feeds at both ends of every stripe and each SRAM at
3 mW, and held to the specification's 3 % a rail.

The chip grid's drop adds to the block's, so the 3 % is shared between the
two levels. The block takes 1 % (18 mV of 1.8 V) and leaves 2 % to the chip
grid up to the stripes' ends. Its measured drop is 0.38 % (6.9 mV, sign-off's
``ir_drop_pct`` on route-5), so the block's share holds with room. Your grid
must keep the stripes' ends within 2 % of the supply at the block's power,
110.7 mW in the workload run at tt.

Compact derivative
------------------

The compact derivative, ``chinaberry_acq-compact``, has B1's function and
ports but its own outline, pin places, clock tree and views. A top level built
for A0 or B1 must be floorplanned again for it. Its views are written by ``make
compact-handoff`` into ``build/compact/handoff/``, with the same file names and
the same checks as A0's, and a manifest whose revision is ``compact``.

.. list-table::
   :header-rows: 1

   * - Item
     - A0 and B1
     - Compact derivative
   * - Die
     - 2,615.10 by 1,874.08 um
     - 2,282.52 by 1,632.00 um
   * - West link and reset pins, y
     - 1,229.8 to 1,276.0 um
     - 991.8 to 1,038.0 um
   * - North link and ``done`` pins, x
     - 1,821.8 to 1,853.1 um
     - 1,496.2 to 1,527.4 um
   * - ``acq_clk``, x on the south edge
     - 1,108.4 um
     - 775.8 um
   * - Scan pins, x on the south edge
     - 324.1 to 354.4 um (west strip)
     - 1,489.7 to 1,520.1 um (channel between ``u_coh3`` and ``u_nc1``)
   * - met5 stripes, feed points a net
     - 31 stripes, 62 points
     - 27 stripes, 54 points
   * - Mean clock arrival at the port registers, ss; port skew
     - 3.367 ns; 0.127 ns
     - 3.215 ns; 0.094 ns
   * - Power on the workload, tt
     - 110.7 mW
     - 109.7 mW
   * - Static drop, worst rail
     - 0.38 % (6.9 mV)
     - 0.35 % (6.3 mV)

The port arcs of the derivative's views, printed by ``make
compact-handoff-ports`` from compact-2 (least to most over every bit and
table entry, ns), follow.

.. list-table:: Port arcs of the derivative's views on compact-2 (ns)
   :header-rows: 1

   * - Port
     - Arc
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``in_data``
     - setup / hold
     - −2.237 to −0.931 / 1.595 to 2.752
     - −1.265 to −0.560 / 0.891 to 1.531
     - −0.828 to −0.362 / 0.571 to 0.997
   * - ``in_valid``
     - setup / hold
     - −1.840 to −0.737 / 1.465 to 2.366
     - −1.111 to −0.470 / 0.841 to 1.390
     - −0.707 to −0.319 / 0.549 to 0.886
   * - ``res_ready``
     - setup / hold
     - −0.441 to 0.264 / 1.760 to 2.436
     - −0.323 to 0.116 / 0.989 to 1.420
     - −0.269 to 0.056 / 0.657 to 0.945
   * - ``rst_n``
     - recovery (setup)
     - −1.958 to −1.427
     - −1.096 to −0.839
     - −0.710 to −0.611
   * - ``in_ready``
     - clock to output
     - 4.255 to 7.990
     - 2.310 to 3.461
     - 1.535 to 2.602
   * - ``res_data``
     - clock to output
     - 3.877 to 8.841
     - 2.130 to 3.929
     - 1.423 to 2.888
   * - ``res_valid``
     - clock to output
     - 4.692 to 8.347
     - 2.564 to 3.686
     - 1.704 to 2.735
   * - ``done``
     - clock to output
     - 4.662 to 8.354
     - 2.541 to 3.687
     - 1.687 to 2.734
   * - ``acq_clk``
     - clock tree path, least to most
     - 2.850 to 3.529
     - 1.589 to 2.079
     - 1.075 to 1.460

The clock tree path's largest entry at ss (3.529 ns) belongs to the view's
largest input slew at the clock pin (0.75 ns). At the slew that the block was
timed with, the own clock report measures 3.273 ns at the latest sink.

The SRAM margins of the derivative, from ``make compact-sram-margin`` on
compact-2 with the views scaled as described above, are +4.171 ns on the
``dout1`` setup at ss (the tightest group, ``u_coh3``) and +0.232 ns on the
``addr1`` hold at ff. These are estimates, as for A0. The scan chains hold 720
or 721 flops each, 11,535 in all, with the three flops of the B1 count stitched
by place like every other.

Low-power revision
------------------

The low-power revision, ``chinaberry_acq-lp``, has the compact derivative's
ports, outline, pin places, macro rows and grid, so a top level built for the
derivative takes it without a new floorplan. Its views are written by ``make
lp-handoff`` into ``build/lp/handoff/``, with the same file names and checks
and a manifest whose revision is ``lp``. What differs is the power, the clock
tree and therefore the clock arrival and the port arcs.

.. list-table::
   :header-rows: 1

   * - Item
     - Compact derivative
     - Low-power revision
   * - Power on the workload, tt (estimate on the macros' typical view)
     - 109.7 mW
     - 78.5 mW
   * - Mean clock arrival at the port registers, ss / tt / ff
     - 3.215 / 1.805 / 1.216 ns
     - 3.337 / 1.870 / 1.259 ns
   * - Port skew, ss
     - 0.094 ns
     - 0.121 ns
   * - Clock-pin slew, tt
     - 90 ps
     - 106 ps
   * - Static drop, worst rail
     - 0.35 % (6.3 mV)
     - 0.30 % (5.4 mV)

The mean arrival at ss is 122 ps later than the derivative's, so a top level
whose tree was balanced against the derivative's views must be balanced again
against this level's.

.. list-table:: Port arcs of the revision's views on lp-8 (ns, least to most over every bit and table entry)
   :header-rows: 1

   * - Port
     - Arc
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``in_data``
     - setup / hold
     - −2.021 to −0.903 / 1.599 to 2.549
     - −1.217 to −0.553 / 0.900 to 1.493
     - −0.778 to −0.361 / 0.580 to 0.956
   * - ``in_valid``
     - setup / hold
     - −2.222 to −1.368 / 2.058 to 2.735
     - −1.249 to −0.728 / 1.087 to 1.528
     - −0.814 to −0.485 / 0.707 to 0.992
   * - ``res_ready``
     - setup / hold
     - −0.154 to 0.624 / 1.752 to 2.337
     - −0.118 to 0.270 / 0.995 to 1.380
     - −0.136 to 0.153 / 0.668 to 0.914
   * - ``rst_n``
     - recovery (setup)
     - −1.981 to −1.450
     - −1.104 to −0.847
     - −0.715 to −0.615
   * - ``in_ready``
     - clock to output
     - 4.580 to 8.286
     - 2.507 to 3.630
     - 1.666 to 2.709
   * - ``res_data``
     - clock to output
     - 4.047 to 9.043
     - 2.208 to 4.013
     - 1.467 to 2.961
   * - ``res_valid``
     - clock to output
     - 4.240 to 7.961
     - 2.331 to 3.492
     - 1.557 to 2.613
   * - ``done``
     - clock to output
     - 5.103 to 8.889
     - 2.721 to 3.943
     - 1.789 to 2.884
   * - ``acq_clk``
     - clock tree path, least to most
     - 2.915 to 3.661
     - 1.625 to 2.158
     - 1.095 to 1.513

The views were written by ``make lp-handoff`` from lp-8 and printed by
``make lp-handoff-ports``. Each corner's view comes from a session of its own.

The SRAM margins of the revision, from ``make lp-sram-margin`` on lp-8 with
the views scaled as for A0, are +4.162 ns on the ``dout1`` setup at ss (the
tightest group, ``u_coh3``) and +0.196 ns on the ``addr1`` hold at ff. The
gated macro clock pins arrive later than the derivative's leaves did, which
moves these by tens of picoseconds. They are estimates, as for A0.

Speed grade
-----------

The speed grade, ``chinaberry_acq-fast``, has A0's ports, outline, pin places,
macro rows and grid, so a top level built for A0 takes it without a new
floorplan, with ``acq_clk`` at 10.182 ns (98.208 MHz) in place of 12.218 ns.
The link budgets stay 4.9 ns (west) and 6.1 ns (north) outside, counted from
the mean clock arrival at the port registers as for A0, so the neighbours
keep their own share of the shorter cycle. Its views are written by ``make
fast-handoff`` into ``build/fast/handoff/``, with the same file names and
checks and a manifest whose revision is ``fast``, and its functional SDC is
``constraints/fast/func.sdc``. What differs from A0 is the period, the clock
tree and therefore the arrival and the port arcs, and the power.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - Speed grade, fast-3
   * - Period of ``acq_clk`` in ``func``
     - 12.218 ns
     - 10.182 ns
   * - Mean clock arrival at the port registers, ss / tt / ff
     - 3.367 / 1.887 / 1.264 ns
     - 3.227 / 1.810 / 1.215 ns
   * - Latest register or macro pin, ss / tt / ff
     - 3.387 / 1.876 / 1.254 ns
     - 3.298 / 1.840 / 1.237 ns
   * - Skew over every register and macro pin, ss / tt / ff
     - 0.365 / 0.203 / 0.135 ns
     - 0.313 / 0.193 / 0.139 ns
   * - Port skew, ss
     - 0.127 ns
     - 0.099 ns
   * - Clock-pin slew, tt
     - 92 ps
     - 102 ps
   * - Power on the workload, tt (estimate on the macros' typical view)
     - 110.7 mW
     - 129.4 mW
   * - Static drop, worst rail
     - 0.38 % (6.9 mV)
     - 0.43 % (7.7 mV)

The mean arrival at ss is 140 ps earlier than A0's, so a top level whose tree
was balanced against A0's views must be balanced again against this level's.
The drop stays within the block's share of 1 % of the 3 %, so your grid must
keep the stripes' ends within 2 % of the supply at 129.4 mW.

.. list-table:: Port arcs of the speed grade's views on fast-3 (ns, least to most over every bit and table entry)
   :header-rows: 1

   * - Port
     - Arc
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``in_data``
     - setup / hold
     - −1.967 to −0.987 / 1.655 to 2.490
     - −1.179 to −0.587 / 0.919 to 1.451
     - −0.754 to −0.386 / 0.596 to 0.929
   * - ``in_valid``
     - setup / hold
     - −2.160 to −1.296 / 1.979 to 2.664
     - −1.203 to −0.675 / 1.028 to 1.474
     - −0.780 to −0.448 / 0.666 to 0.953
   * - ``res_ready``
     - setup / hold
     - −0.939 to −0.236 / 1.827 to 2.479
     - −0.596 to −0.151 / 0.979 to 1.414
     - −0.438 to −0.082 / 0.624 to 0.913
   * - ``rst_n``
     - recovery (setup)
     - −2.454 to −1.887
     - −1.353 to −1.066
     - −0.860 to −0.761
   * - ``in_ready``
     - clock to output
     - 4.459 to 8.168
     - 2.414 to 3.535
     - 1.596 to 2.633
   * - ``res_data``
     - clock to output
     - 4.116 to 8.489
     - 2.244 to 3.749
     - 1.487 to 2.768
   * - ``res_valid``
     - clock to output
     - 4.701 to 8.436
     - 2.524 to 3.703
     - 1.670 to 2.742
   * - ``done``
     - clock to output
     - 4.570 to 8.394
     - 2.471 to 3.667
     - 1.632 to 2.720
   * - ``acq_clk``
     - clock tree path, least to most
     - 2.731 to 3.529
     - 1.525 to 2.026
     - 1.032 to 1.427

``res_ready``'s largest setup arc at ss is −0.236 ns against A0's +0.274 ns,
because its output registers sit in a region at the mouth of the channel
below the result pins. The views were written by ``make fast-handoff`` from fast-3 and
printed by ``make fast-handoff-ports``, each corner's view in a session of
its own. The views' ``minimum_period`` at ss is 9.515 ns, which rests on the
SRAM's typical view.

The SRAM margins of the speed grade, from ``make fast-sram-margin`` on fast-3
with the views scaled as for A0, are +2.971 ns on the ``dout1`` setup at ss
(``u_coh2``, the macro launching on the falling edge, so the read keeps half a
cycle less than A0's) and +0.206 ns on the ``csb1`` hold at ff. They are
estimates, as for A0.

Late-dump count of revision M1
------------------------------

Revision M1 of the speed grade, level ``chinaberry_acq-fast-m1``, sends one
more field in every normal result packet, the late-dump count in status 0
bits 29:24. It is the number of windows of the search whose dump had to wait
for the previous window's dump, up to 63. The interface document gives its
definition (North link packets) and its value at full rate (Throughput).

The count tells you how far the dumps have fallen behind the correlator in a
search. At full rate the correlator itself waits only from the 66th window of
1 ms (the 68th on A0), so until then the wait count in status 1 stays 0 and
the link keeps full rate, while the late-dump count already rises.

.. list-table::
   :header-rows: 1

   * - Search
     - Count
     - What it tells you
   * - windows of 2 ms or more
     - 0
     - the dumps keep up, and the correlator never waits
   * - 1 ms windows, count above 0
     - up to 63
     - the dumps are falling behind. A longer search of 1 ms windows will
       make the correlator wait and take its samples more slowly.
   * - 1 ms windows, count below the full-rate value
     - lower
     - the samples arrived slower than full rate, which gave the dumps time
       to catch up
   * - aborted search
     - 0
     - nothing, because an aborted packet carries 0

If your software needs the full link rate, you can keep searches of 1 ms
windows short enough that the correlator does not wait, or use windows of
2 ms, which never fall behind. Every other level sends 0 in these bits, so a
0 does not tell you which level sent it, and your software must know the
level it drives.

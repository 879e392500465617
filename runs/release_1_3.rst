Release 1.3: the speed grade
============================

Release 1.3 adds the speed grade, level ``chinaberry_acq-fast``: B1's function
at 98.208 MHz (10.182 ns) in A0's slot. Run release-5 is one ``make signoff``
from a clean clone of commit ``397084f``, placed next to the locked
limits so that ``lock`` compared them, with an empty build folder.

.. code-block:: text

   rebuild: A0, B1 and the compact derivative match the released DEF and GDS
   SIGNOFF PASS chinaberry_acq-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chinaberry_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chinaberry_acq-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   rebuild: the low-power revision matches its released DEF and GDS
   SIGNOFF PASS chinaberry_acq-b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS chinaberry_acq-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   rebuild: the speed grade matches its released DEF and GDS
   loop: 8_cts: 0 cells on the loop added after 7_detail_place.def, and 0 hold buffers
   loop: 11_finish: 0 cells on the loop added after 7_detail_place.def, and 0 hold buffers
   fast: every module but acq_rotator.sv acq_prefix_add.sv is B1's, file for file
   fast: every wrong change differs from B1's rotator, as it must
   exit 0   (wall clock 1:35:19, largest process 10.8 GB)

The two lanes ran side by side: A0, B1 and then the speed grade, and the
compact derivative then the low-power revision. Every level's own checks
passed in the same run: the clock report with its bad input (and, for the
speed grade, the insertion aim's line), the floorplan and scan check, the scan
shift through all 16 chains, the four-state check of the netlist, the SRAM
margins, the loop report; for B1 the ECO's proof with its bad inputs; for the
low-power revision its proofs and the read-select check; for the speed grade
the loop at every stage with no added cell, the top testbench and the
scheduler traces on the patched RTL, the four-state check of the patched RTL,
and the proof against B1 module by module with its five wrong changes. The
routed DEF of every level, the speed grade's included, equals its released
checksum:

.. code-block:: text

   884bdd690e1c22b761e8dbfb07831afaf485882caedd861de02e8e38810815fc  build/flow/final.def
   7387dce20279b51e3795ac7aa38ebe29e9bda8c69c24be96a7c7d1e492d2dad4  build/b1/final.def
   483035130127761b9cadf341b4bd1223eb839de6c1ef3179b39a8c4d1039ddc4  build/compact/final.def
   6566e486e01d23590d4d9e6b1669ac3088965c6e51b8b2233386bf48fc50e4e9  build/lp/final.def
   35014fa0ff61dce7464b21817a75466106ad40307bd69f4eb9d4f51bd262d286  build/fast/final.def

Two earlier tries, from ``3f99c87`` with CI beside three lanes and from
``c1420c4`` with three lanes alone, each lost a router check of one level's
sign-off to the kernel's out-of-memory stop (about 10 GB a check) and were
stopped; ``397084f`` put ``make signoff`` back to two lanes.

Sign-off's mutants of the speed grade left four survivors, the three of every
level and one in the rotator's new copies of the skid buffer's state:

.. code-block:: text

   note: survivor 102 (control): .../fast/rtl/acq_rotator.sv:267: u_rotator.prod_valid stuck at 1 as the
   condition of 'end else if (prod_valid) begin', in the logic of u_rotator.spare_valid_bank

The locked top testbench can't be given a better case for it; the rotator's
proof against B1's rotator rejects the same change (``copy_state`` in ``make
fast-b1-equiv-bad``).

After the run, ``make handoff b1-handoff compact-handoff lp-handoff
fast-handoff`` in the same clone wrote the views of all five levels, read
each back against its routed DEF and signed-off netlist, and wrote their
manifests (exit 0). CI (``.ci/run`` with an empty home) passed on this commit
in 821 s from a clean clone, with the views being written beside it for its
first minutes.

Before and after
----------------

A0 and B1 at 12.218 ns against the speed grade at 10.182 ns, every figure
from this run's sign-off reports and the project's own reports on its
databases, unless the row names another source.

.. list-table:: Timing
   :header-rows: 1

   * - Figure
     - A0 (route-5)
     - B1 (b1-2)
     - Speed grade (fast-3)
   * - Period of ``acq_clk``
     - 12.218 ns
     - 12.218 ns
     - 10.182 ns
   * - Setup slack at ss / tt / ff (sign-off)
     - +1.219 / +3.968 / +4.625 ns
     - +1.219 / +3.968 / +4.625 ns
     - +0.958 / +2.245 / +2.811 ns
   * - Hold slack at ff (sign-off)
     - +0.105 ns
     - +0.105 ns
     - +0.102 ns
   * - Recovery in mode ``shift`` at ss (sign-off)
     - +9.623 ns
     - +9.624 ns
     - +5.882 ns
   * - Loop at placement / routed (loop report)
     - 5.532 / 2.425 ns
     - routed 1.963 ns
     - 2.751 / 2.441 ns, no cell added on the loop
   * - Clock insertion at ss / tt / ff (own clock report, routed)
     - 3.387 / 1.876 / 1.254 ns
     - as A0
     - 3.298 / 1.840 / 1.237 ns
   * - Skew at ss / tt / ff (own clock report)
     - 0.365 / 0.203 / 0.135 ns
     - as A0
     - 0.313 / 0.193 / 0.139 ns
   * - Skew over registers, sign-off
     - 0.392 ns
     - 0.392 ns
     - 0.322 ns
   * - Clock-pin slew at tt (sign-off)
     - 92 ps
     - 92 ps
     - 102 ps
   * - Mean clock arrival at the port registers, ss / tt / ff (sign-off)
     - 3.367 / 1.887 / 1.264 ns
     - 3.367 / 1.887 / 1.264 ns
     - 3.227 / 1.810 / 1.215 ns
   * - Port skew at ss (sign-off)
     - 0.127 ns
     - 0.127 ns
     - 0.099 ns

.. list-table:: Worst setup slack by path class at ss / tt / ff, each level at its own clock (``make fast-classes``, the project's own timing session)
   :header-rows: 1

   * - Class
     - A0
     - B1
     - Speed grade
   * - Rotator multiplier
     - +1.167 / +6.563 / +8.619
     - as A0
     - +0.786 / +5.324 / +7.040
   * - Drain into the lane register
     - +1.153 / +6.689 / +8.873
     - as A0
     - +0.875 / +5.545 / +7.336
   * - Rotator add, shift and saturate
     - +1.499 / +6.719 / +8.790
     - as A0
     - +0.726 / +5.212 / +7.070
   * - Coherent slice add and saturate
     - +1.470 / +6.785 / +8.877
     - as A0
     - +0.773 / +5.338 / +7.077
   * - Noncoherent slice write data
     - +1.542 / +6.813 / +8.832
     - as A0
     - +0.691 / +5.377 / +7.119
   * - Dump squares
     - +1.517 / +6.680 / +8.706
     - as A0
     - +0.762 / +5.396 / +7.061
   * - Dump add, shift and limit into ``power``
     - +1.443 / +6.614 / +8.702
     - as A0
     - +0.826 / +5.337 / +7.138
   * - Correlator lanes
     - +1.432 / +5.349 / +5.877
     - as A0
     - +0.667 / +3.615 / +4.118
   * - Stream port
     - +1.363 / +6.001 / +6.306
     - as A0
     - +0.781 / +3.832 / +4.262
   * - Carrier NCO
     - +1.382 / +6.684 / +8.749
     - as A0
     - +0.906 / +5.323 / +7.117
   * - Code replica
     - +1.721 / +6.766 / +8.691
     - as A0
     - +1.032 / +5.552 / +7.374
   * - ``res_ready`` into the north output registers
     - +2.162 / +3.984 / +4.616
     - as A0
     - +0.930 / +2.202 / +2.815
   * - Outputs
     - +3.344 / +4.491 / +4.981
     - as A0
     - +1.690 / +2.637 / +2.981
   * - Every other endpoint
     - +2.317 / +4.420 / +4.617
     - as A0
     - +0.834 / +3.605 / +3.959

The own session extracts with the router's rules and reads the worst path
66 ps worse than sign-off on A0 (1.153 against 1.219 ns) and 291 ps worse on
the speed grade (0.667 against 0.958 ns).

.. list-table:: Port arcs at ss from the views (ns, least to most over every bit and table entry)
   :header-rows: 1

   * - Port, arc
     - A0 and B1 (route-5)
     - Speed grade (fast-3)
   * - ``in_data`` setup / hold
     - −2.320 to −1.593 / 2.220 to 2.844
     - −1.967 to −0.987 / 1.655 to 2.490
   * - ``res_ready`` setup / hold
     - −0.367 to 0.274 / 1.578 to 2.366
     - −0.939 to −0.236 / 1.827 to 2.479
   * - ``in_ready`` clock to output
     - 4.825 to 8.614
     - 4.459 to 8.168
   * - ``res_data`` clock to output
     - 4.003 to 8.818
     - 4.116 to 8.489
   * - ``acq_clk`` clock tree path
     - 2.832 to 3.619
     - 2.731 to 3.529

.. list-table:: Cells and area (sign-off, and the synthesis stage's count by unit)
   :header-rows: 1

   * - Figure
     - A0 (route-5)
     - B1 (b1-2)
     - Speed grade (fast-3)
   * - Cells at synthesis (sign-off ``size``)
     - 47,914
     - 47,525
     - 52,134
   * - Registers
     - 11,532
     - 11,535
     - 11,439
   * - Cell area after routing, before fill
     - 650,624 um2
     - 650,779 um2
     - 655,654 um2
   * - Utilization at the floorplan / routed (sign-off)
     - 46.0 % / 50.1 %
     - 46.0 % / 50.1 %
     - 46.2 % / 50.2 %
   * - Wire length
     - 2,543,119 um
     - 2,543,653 um
     - 2,583,576 um
   * - Correlator array, cells (registers), at synthesis
     - 28,862 (7,151)
     - 28,700 (7,151)
     - 31,616 (7,151)
   * - Rotator
     - 9,490 (1,101)
     - 9,381 (1,101)
     - 10,438 (1,005)
   * - Stream port, dump, slices, the rest
     - 9,568
     - 9,450
     - 10,086

B1's column of units is its RTL synthesized at 12.218 ns; A0's is the
specification's count of route-5's synthesis. The causes of the growth by unit
are in ``runs/fast.rst``.

.. list-table:: Power on the workload at tt by share and the static drop (sign-off; the macros' share rests on their typical view)
   :header-rows: 1

   * - Share
     - A0
     - B1
     - Speed grade
   * - Macros (18.0 mW of it the limits' fixed load)
     - 45.26 mW
     - 45.26 mW
     - 50.70 mW
   * - Clock network
     - 23.45 mW
     - 23.45 mW
     - 28.10 mW
   * - Registers
     - 31.64 mW
     - 31.66 mW
     - 37.69 mW
   * - Combinational
     - 10.36 mW
     - 10.37 mW
     - 12.95 mW
   * - Total
     - 110.71 mW
     - 110.74 mW
     - 129.44 mW
   * - Static drop, worst rail
     - 0.38 % (6.9 mV)
     - 0.38 % (6.9 mV)
     - 0.43 % (7.7 mV)

Power rises by 17 %, a little less than the clock's 20 %, because the
macros' fixed 18.0 mW does not scale.

What was not run or not decided
-------------------------------

* The proof of the speed grade's whole level against B1's RTL is not run: it
  ended without an answer in two tries (``runs/fast.rst``).
* The scheduler traces run on the scheduler's RTL, which is B1's file, and
  on no netlist.
* The class table is the project's own timing session on the same routed
  DEF as this run (``make fast-classes``), not sign-off's.
* The macros' figures (power, ``dout1`` and the macro pins' margins) rest on
  their typical-only view.

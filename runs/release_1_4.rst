Release 1.4: spares and revision M1
===================================

Release 1.4 lays the speed grade out again with 77 clusters of spare cells
(layout fast-4) and adds revision M1, level ``chinaberry_acq-fast-m1``: the
speed grade's function plus the late-dump count in status 0 bits 29:24,
built on fast-4's routed database from spares alone, in metal and via layers
(layout m1-1). Run release-7 is one ``make signoff`` from a clean clone of
commit ``d7c586d``, placed next to the locked limits so that ``lock``
compared them, with an empty build folder, on a machine that had built
nothing of the project before.

.. code-block:: text

   rebuild: A0, B1 and the compact derivative match the released DEF and GDS
   SIGNOFF PASS chinaberry_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chinaberry_acq-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   rebuild: the speed grade matches its released DEF and GDS
   SIGNOFF PASS chinaberry_acq-b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS chinaberry_acq-fast-m1: 31 passed; not applicable: rebuilt, levels, faults
   rebuild: M1 matches its recorded DEF and GDS
   SIGNOFF PASS chinaberry_acq-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   rebuild: the low-power revision matches its released DEF and GDS
   SIGNOFF PASS chinaberry_acq-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   loop: 8_cts: 0 cells on the loop added after 7_detail_place.def, and 0 hold buffers
   loop: 11_finish: 0 cells on the loop added after 7_detail_place.def, and 1 hold buffers
   check_spares: 1325 spares, 60 used, 0 faults
   m1: both wrong changes differ from M1's RTL, as they must
   exit 0   (wall clock 1:33:01, largest process 10.8 GB)

The two lanes ran side by side: A0, B1, the own checks of A0 and then the
low-power revision; and the speed grade, M1 and then the compact derivative.
Every level's own checks passed in the same run. For the speed grade these
were the clock report with its insertion aim, the floorplan and scan check,
the scan shift through all 16 chains and the 154 spare flops, the four-state
check, the SRAM margins, the loop at every stage with no repair cell on its
nets, the spare check after routing with its bad input, the top testbench
and the scheduler traces on the patched RTL, and the proof against B1 module
by module with its six wrong changes. For M1 they were the same checks on
its database with the used spares in place, the top testbench with the late
field's rule and its two bad inputs, the count against the scheduler traces
with its wrong condition, the masked proof against the speed grade with its
two wrong changes, and the mapping's stop on a spare out of reach. The
routed DEF of every level equals its recorded checksum:

.. code-block:: text

   884bdd690e1c22b761e8dbfb07831afaf485882caedd861de02e8e38810815fc  build/flow/final.def
   7387dce20279b51e3795ac7aa38ebe29e9bda8c69c24be96a7c7d1e492d2dad4  build/b1/final.def
   483035130127761b9cadf341b4bd1223eb839de6c1ef3179b39a8c4d1039ddc4  build/compact/final.def
   6566e486e01d23590d4d9e6b1669ac3088965c6e51b8b2233386bf48fc50e4e9  build/lp/final.def
   459c79defff2570cdf70ad41104ade759c026043f57d05510da71b5667131308  build/fast/final.def
   b0056d77703c150109310e44005a69e2c733f5c0f19801340e80033f48ea365c  build/fast_m1/final.def

An earlier run of the same commit on another machine (release-6) gave the
same six verdicts with exit 0 after 1:24:53. Its reports went with that
machine, so release-7 is the recorded run.

Sign-off's mutants left three survivors at A0, B1 and the compact
derivative, four at the low-power revision, and four at the speed grade and
at M1. The draw numbers them per level, so the same change can carry other
numbers on other levels:

.. code-block:: text

   chinaberry_acq-lp: survivor 20 (all): ...acq_clock_gate.sv:10: ... inverted at pin CLK of
       u_stream_port.g_queue_word[10].u_word_gate.u_cell
   chinaberry_acq-fast: survivor 102 (control): .../fast/rtl/acq_rotator.sv:267: u_rotator.prod_valid
       stuck at 1 as the condition of 'end else if (prod_valid) begin', in the logic of
       u_rotator.spare_valid_bank
   chinaberry_acq-fast-m1: survivor 13 (all): .../fast_m1/rtl/acq_late_count.sv:17: u_dump.dump_start
       stuck at 0 in '~pending_seen | dump_start', in the logic of u_dump.u_late_count.late

.. list-table:: Survivors and what answers them
   :header-rows: 1

   * - Change
     - Levels (number)
     - Answer
   * - ``sweep_delay[2]`` inverted
     - all (2, or 3 at the speed grade and M1)
     - the scheduler testbench fails on every trace (``make mutant-tests``)
   * - ``wipe_set`` cleared without a sample pair
     - all but M1 (8); M1's draw set it aside and drew again
     - proof that the correlator array never reads the difference, run on
       A0's module (``make mutant-proofs``)
   * - ``link_ready`` without reset
     - all (103, or 104 at the speed grade and M1)
     - proof that the stream port's ports show nothing, run on A0's module,
       and on the low-power revision's against B1's (``mutant-link-ready-lp``)
   * - queue word 10's gate clock inverted
     - low-power revision (20)
     - proof that the stream port's ports show nothing in mode ``func``, by
       induction on a miter of the two stream ports (``mutant-queue-gate``)
   * - the rotator's bank copy of the spare entry
     - speed grade and M1 (102)
     - the rotator testbench, which compares the speed grade's rotator with
       B1's every cycle, fails on every seed (``make mutant-tests``)
   * - the late condition's second term removed
     - M1 (13)
     - proof that the term never holds on M1's scheduler and dump unit under
       the rotator's request order (``late-term-proof``)

The speed grade and M1 carry A0's wipe-off unit and stream port file for
file, so the proofs of ``wipe_set`` and ``link_ready`` hold for them. The
low-power revision's stream port gates its queue words, so its mutated copy
is proved equal to B1's stream port from reset, with the gates taken as
enables. The rotator testbench, that proof and the two property proofs were
written after ``d7c586d`` and were not part of release-7; they run
in CI and in ``make mutant-tests`` and ``make mutant-proofs``. The late
term's check against vacuous assumptions runs there with 4 lanes; with 104
lanes (``make late-term-reach``, about ten minutes) it ran once, at commit
``bf1859c``, and reached a waiting window at step 472.

After the run, ``make handoff b1-handoff compact-handoff lp-handoff
fast-handoff fast-m1-handoff`` in the same clone wrote the views of all six
levels, each corner's timing view in a session of its own, read each back
against its routed DEF and signed-off netlist, and wrote their manifests
(exit 0). CI (``.ci/run`` with an empty home) passed on ``d7c586d`` in 941 s
from a clean clone.

The speed grade of release 1.3 (fast-3, routed DEF ``35014fa0…``) stays
reproducible from commit ``397084f``. The spare plan is the spare document,
the trials before fast-4 and the ECO's record are in ``runs/fast_m1.rst``, and
``runs/fast_m1_spares.png`` shows M1's layout with the spare clusters and the
spares that M1 used.

The speed grade, release 1.3 against release 1.4
------------------------------------------------

Release 1.3's figures are those of release-5 (``runs/release_1_3.rst``).
Both layouts carry the same synthesized netlist. Every other figure is from
this run's sign-off reports and the project's own reports on its databases.

.. list-table:: Timing and clock
   :header-rows: 1

   * - Figure
     - fast-3 (release 1.3)
     - fast-4 (release 1.4)
   * - Setup slack at ss / tt / ff (sign-off)
     - +0.958 / +2.245 / +2.811 ns
     - +0.779 / +2.323 / +2.805 ns
   * - Hold slack at ff (sign-off)
     - +0.102 ns
     - +0.100 ns
   * - Recovery in mode ``shift`` at ss (sign-off)
     - +5.882 ns
     - +6.000 ns
   * - Loop placed / after the tree / routed (loop report)
     - 2.751 / 2.649 / 2.441 ns
     - 2.586 / 2.468 / 2.265 ns
   * - Cells on the loop's worst paths added after placement (loop report)
     - none
     - no setup repair cell; one hold buffer after routing
   * - Clock sinks (own clock report)
     - 11,439 registers and 12 macro pins
     - 11,593 registers (154 of them spare flops) and 12 macro pins
   * - Clock insertion at ss / tt / ff (own clock report)
     - 3.298 / 1.840 / 1.237 ns
     - 3.319 / 1.848 / 1.244 ns
   * - Skew at ss / tt / ff (own clock report)
     - 0.313 / 0.193 / 0.139 ns
     - 0.273 / 0.180 / 0.132 ns
   * - Skew over registers (sign-off)
     - 0.322 ns
     - 0.277 ns
   * - Clock-pin slew at tt (sign-off)
     - 102 ps
     - 104 ps
   * - Mean clock arrival at the port registers, ss / tt / ff (sign-off)
     - 3.227 / 1.810 / 1.215 ns
     - 3.301 / 1.859 / 1.250 ns
   * - Port skew at ss (sign-off)
     - 0.099 ns
     - 0.106 ns

.. list-table:: Cells, area, wires and power
   :header-rows: 1

   * - Figure
     - fast-3 (release 1.3)
     - fast-4 (release 1.4)
   * - Cells at synthesis / registers (sign-off)
     - 52,134 / 11,439
     - 52,134 / 11,439
   * - Spare cells (spare check)
     - none
     - 1,325 in 77 clusters, 12,665 um², 1.93 % of the logic's area
   * - Cell area after routing, before fill (sign-off)
     - 655,654 um²
     - 670,417 um²
   * - Utilization at the floorplan / routed (sign-off)
     - 46.2 % / 50.2 %
     - 46.2 % / 50.5 %
   * - Scan chains (scan shift)
     - 16 of 715
     - 16 of 724 or 725
   * - Wire length (sign-off)
     - 2,583,576 um
     - 2,613,017 um
   * - Power on the workload at tt: total (sign-off)
     - 129.44 mW
     - 131.11 mW
   * - Clock network / registers / combinational / macros
     - 28.10 / 37.69 / 12.95 / 50.70 mW
     - 28.92 / 38.42 / 13.07 / 50.70 mW
   * - Static drop, worst rail (sign-off)
     - 0.43 % (7.7 mV)
     - 0.43 % (7.8 mV)

The spares cost 0.18 ns of setup at ss and 0.18 ns of the loop's routed
slack, both well within their limits. The worst path moved from the
correlator lanes to the dump's squares, whose multiplier stands beside the
rotator band's clusters (``runs/fast_m1.rst``). The 154 spare flops add 21 ps
of insertion at ss, and skew fell by 40 ps. They take 0.82 mW more clock
power, and 1.7 mW more in all. The one hold buffer that routing's hold
repair put on a worst path of the loop is allowed by the loop's own rule
(hold buffers apart), since only setup repair rebuilt the enable tree, but
the release asked for no repair cell on the loop's nets, so it is listed as
open.

M1 against its base
-------------------

M1's layout is fast-4's with 60 spares connected and 94 nets rerouted.
Sign-off's ``frozen`` check read 0 changes in each of its seven items:
cells, placement, every base layer, ports, pins, outline and clock tree, with
met5 and via4 untouched.

.. list-table::
   :header-rows: 1

   * - Figure
     - fast-4
     - M1 (m1-1)
   * - Setup slack at ss / tt / ff (sign-off)
     - +0.779 / +2.323 / +2.805 ns
     - +0.594 / +2.077 / +2.684 ns
   * - Hold slack at ff / tt / ss (sign-off)
     - +0.100 / +0.191 / +0.446 ns
     - +0.100 / +0.191 / +0.446 ns
   * - Recovery in mode ``shift`` at ss (sign-off)
     - +6.000 ns
     - +6.000 ns
   * - Loop routed (loop report)
     - 2.265 ns
     - 2.262 ns, the same path
   * - Clock insertion / skew at ss (own clock report)
     - 3.319 / 0.273 ns
     - 3.319 / 0.273 ns
   * - Skew over registers / port skew (sign-off)
     - 0.277 / 0.106 ns
     - 0.277 / 0.106 ns
   * - Cells at synthesis / registers (sign-off)
     - 52,134 / 11,439
     - 51,966 / 11,446
   * - Cell area, placed cells (sign-off)
     - 670,417 um², 62,211
     - 670,417 um², 62,211
   * - Wire length / vias (sign-off)
     - 2,613,017 um / 484,641
     - 2,619,033 um / 485,119
   * - Spares used / left (spare check)
     - 0 / 1,325
     - 60 / 1,265
   * - Power on the workload at tt (sign-off)
     - 131.11 mW
     - 131.11 mW
   * - Static drop, worst rail (sign-off)
     - 0.43 % (7.8 mV)
     - 0.43 % (7.8 mV)
   * - Timed endpoints / excepted (sign-off)
     - 52,191 / 838
     - 52,219 / 852

M1 loses 0.185 ns of setup at ss, on the path from ``res_ready`` to
``u_dump.res_data[27]``, a bit of the new field, whose select logic stands in
spares beside the north output registers. Every figure of the clock and
of hold is the base's, because no sink, buffer or clock wire changed. M1's
synthesis gives 168 cells fewer than the speed grade's, because its netlist
is synthesized again from M1's RTL for ``equiv`` and ``rtl``; the layout
carries the speed grade's cells and the spares.

What was not run or not decided
-------------------------------

* The proof of the speed grade's whole level against B1's RTL was not run
  again. It ended without an answer in release 1.3, so the level is proved
  module by module, and M1 module by module against the speed grade.
* The proof of M1's second late term rests on assumptions about the
  scheduler's inputs (the rotator's request order, when a search may start),
  which are listed in the proof. Its bad input, rule 4's blocking removed,
  gives a counterexample with 4 lanes; with 104 lanes the counterexample
  would lie about 1,470 cycles deep, and no bounded run reached it.
* The proof of mutant 20 holds with ``scan_en`` low. With it free, the
  mutant shows at the ports.
* The scheduler traces and M1's count check run on RTL only.
* ``late_gaps``, the case that runs the late rule's branch for samples with
  gaps, is in the project's M1 bench and CI, not in sign-off's bench list.
* Power and the SRAM margins of every level rest on the macros'
  typical-only view.
* After routing, one hold buffer stands on a worst path of the speed grade's
  scheduler loop (``hold13154``, between two registers of ``done_set``),
  which the release asked to keep free of repair cells.
* The hand-off views were written and read back, and no top level read
  them.

Revision B1
===========

Revision B1 adds one rule to the bank scheduler. A running dump that has been
refused four cycles in a row is granted in the next cycle, and the accumulate
request is refused in all four coherent banks, so the rotator holds its
request for that cycle. Everything else in the scheduler is as in A0.

B1 is built as an ECO on the routed A0 database. The A0 RTL, constraints and
layout scripts are not changed, so that make still rebuilds A0 from them. The
RTL change is a patch that make applies to a copy, and the layout change is a
script that runs on whatever A0 database is current.

The rule
--------

The scheduler gains one register.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Next value
   * - ``lost[2:0]``
     - 0
     - 0 in a cycle with ``search_abort``, in a cycle in which no dump runs
       (neither ``dump_run`` nor ``dump_start``), and in a cycle in which the
       dump is granted; otherwise ``lost`` + 1, held at 7

The grant becomes ``take = acc_req & ~blocked & ~starved``, with
``starved = dump_run & lost[2]``. Because ``acc_take``, ``dump_go``, the bank
enables, the address select and ``coh_acc`` all follow ``take``, the dump wins
the slot whenever the count has reached four. A running sweep still comes
first, which is the only way the count can pass four.

The patch is ``b1_sched.patch``, a unified diff against
``rtl/acq_bank_sched.sv``. It matches the scheduler model's ``b1`` mode cycle
for cycle, which the B1 traces check.

Building B1
-----------

Every target writes into ``build/b1``. The ECO target reads
``build/flow/11_finish.odb`` and builds A0 first if that is out of date.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``b1-rtl``
     - copies ``rtl/`` to ``build/b1/rtl`` and applies the patch without fuzz;
       it fails if a hunk does not apply
   * - ``cases-b1``
     - writes the B1 scheduler traces into ``tests/cases/b1`` from the model
   * - ``cases-b1-check``
     - fails if the committed B1 traces differ from the generator's
   * - ``sim-sched-b1``
     - replays the B1 traces on the patched scheduler in the scheduler
       testbench
   * - ``sim-sched-b1-bad``
     - replays them on the A0 scheduler and fails unless every trace misses
   * - ``sim-b1``
     - runs the top testbench on the patched RTL, with A0's runs
   * - ``b1-synth``
     - synthesizes the patched RTL into ``build/b1/synth``, the reference of
       sign-off's equivalence check
   * - ``b1``
     - runs ``b1_eco.tcl`` on the A0 database and writes ``11_finish.odb``,
       ``final.def``, ``final.v``, ``final.spef`` and ``final.gds``
   * - ``b1-equiv``
     - proves ``build/b1/final.v`` equal to the patched RTL, in functional mode
   * - ``b1-equiv-bad``
     - runs the same proof on a copy of the ECO netlist in which the starve
       gate is changed, and fails unless the proof ends in a counterexample
   * - ``b1-equiv-bad-count``
     - runs it on a copy in which one gate of the count is changed, and fails
       if the proof passes or the equivalence checker can't run
   * - ``b1-signoff-partial``
     - runs sign-off's ``lock``, ``design``, ``frozen``, ``equiv`` and
       ``slack`` checks with ``signoff/chinaberry_acq-b1.toml``

The ECO runs at four threads (``B1_THREADS`` in ``eco.mk``), so that its
routing repeats. The tools that run each step are listed in ``tools/``.

The ECO script
--------------

``b1_eco.tcl`` finds everything it changes by query, because the A0 database
is rebuilt while B1 is worked on. It takes these steps:

#. It times A0 on its extracted wires.
#. It walks back from the net ``u_bank_sched.take`` through buffers and
   inverters to the gate that decides the grant, and finds that gate's
   polarity from the ``coh_acc`` registers, which load the grant itself.
#. It moves that gate onto a new net and puts the new gate between
   (``b1_starve_gate``, an ``a21o`` on the inverted grant), so that every load
   of the grant sees the new decision.
#. It builds the count from the outputs of ``dump_run``, ``sweep_run``, the
   scheduler's copy of ``search_abort`` and the dump unit's ``dump_start``
   register, in ten gates and three ``sdfrtp_1`` scan flops with the
   scheduler's reset.
#. It clocks each flop from the nearest free-running leaf of the scheduler
   that has fewer sinks than the tree stage allows, and puts the three flops
   into the scan chain of the nearest scan flop, with that flop's scan enable.
#. It removes the fill nearest the new cells until three times their width is
   free, legalizes the new cells with every existing cell locked, and counts
   the existing cells that moved (it stops above 200).
#. It reroutes the nets whose pins changed, with incremental global routing
   and detailed routing, and fills the rows again.
#. It extracts, times and writes the B1 views.

Note that in the routed A0 netlist the net named ``u_bank_sched.take`` holds
the inverse of the grant and carries only two of its loads, one of them an
inverter chain to two of the four ``coh_acc`` registers. Timing repair has hung
the other loads of the grant on both polarities ahead of it. A gate put on that
net alone would leave ``acc_take`` and ``dump_go`` as in A0, which is why the
script walks back to the deciding gate.

Results
-------

The figures below come from
``make -o build/flow/11_finish.odb b1-rtl b1 b1-synth b1-equiv``,
on the A0 database of route-5 (run b1-2 in ``runs/``), which make was told to
take as it was. The ECO script times setup at the slow corner and hold at both
corners, on its own extraction. Sign-off times every mode and corner with its
own extraction and 5 % OCV, and its figures stand in the release record.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B1
   * - Cells added by the ECO
     - 
     - 14 (11 gates, 3 flops)
   * - Existing cells moved
     - 
     - 0
   * - Fill cells removed within 15.2 um of the new cells, and placed again
     - 
     - 57 removed, 44 placed
   * - Nets routed by the ECO
     - 
     - 23
   * - Router DRC count, antenna violations
     - 
     - 0, 0
   * - Worst setup slack, slow corner (ECO script)
     - 1.153 ns
     - 1.153 ns
   * - Worst hold slack, slow and fast corners (ECO script)
     - 0.494 ns, 0.111 ns
     - 0.494 ns, 0.111 ns
   * - Setup slack of the scheduler loop through the grant (ECO script)
     - 2.425 ns
     - 1.963 ns
   * - Equivalence with the patched RTL
     - 
     - equal (``b1-equiv``)

The new gate costs the loop 0.46 ns, because it now drives the eight loads
that the A0 gate drove. The loop's worst path runs from the scheduler's
``sweep_run`` register through the grant to the rotator's addend register, and
it is not the design's worst path, so the worst slack is unchanged.

On the earlier A0 layout route-4 (run b1-1), the partial sign-off
(``make -o build/flow/11_finish.odb b1-signoff-partial``) ended with these
lines::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 102 s
           note: compared only with scan_en = 0
   PASS  slack        45 of 45 items passed, 163 s
   PASS  frozen       6 of 6 items passed, 172 s
           note: clock_tree: frozen.except allows 3 changes
   figures: period_ns=12.218 setup_slack_ns=1.1977 hold_slack_ns=0.10431
   SIGNOFF PARTIAL chinaberry_acq-b1 (not signed off): 5 passed

The B1 traces pass on the patched scheduler (``make sim-sched-b1``), and every
one misses on the A0 scheduler (``make sim-sched-b1-bad``). In the four traces
from the model's search scenarios, the longest run of refusals of a running
dump is 4, where A0 refuses it for up to 208 cycles in a row. The top
testbench passes all of A0's runs on the patched RTL (``make sim-b1``). With
1 ms windows (``test=short_windows``) it measured 1,036 cycles a millisecond
and a wait count of 1,355, where the specification gives 1,035 for A0. B1
does not shorten the correlator's waits in that search, because the dumps
still need more slots than a millisecond leaves.

Bad inputs of the proof
-----------------------

Two copies of the ECO netlist, each with one gate changed by ``sed``, show
whether the proof rejects a wrong ECO. A failed proof ends either in a
counterexample (``equiv: FAIL, not equivalent``) or with no answer, which is
also how a search that runs out of time ends. Only a counterexample shows that
the proof tells a wrong netlist from a right one, so ``b1-equiv-bad`` passes on
that line alone, and fails on no answer, on a pass and on a checker that can't
run.

.. list-table::
   :header-rows: 1

   * - Target
     - Gate changed
     - Effect on the scheduler
     - Result
     - Proof time
   * - ``b1-equiv-bad``
     - ``u_bank_sched.b1_starve_gate``, ``a21o_2`` to ``o21a_2``
     - the slot is granted in every cycle in which no dump runs, and a starved
       dump is no longer served first
     - not equivalent
     - 109 s
   * - ``b1-equiv-bad-count``
     - ``u_bank_sched.b1_hold2_gate``, ``a21oi_1`` to ``o21ai_1``
     - a count of four steps to one, not five
     - no answer
     - 748 s

The figures come from
``make -o build/flow/11_finish.odb -o build/b1/11_finish.odb -o build/b1/synth/chinaberry_acq.v b1-equiv-bad``
and the same command for ``b1-equiv-bad-count``, at four threads, on the B1
database of the results above.

The starve gate drives the inverted grant, which reaches the D input of
``u_bank_sched.coh_acc[1]`` through two gates. The equivalence checker found
a difference at the chip select of the first coherent bank's SRAM
(``u_coh0.u_sram.csb1``) in the fifth frame, and named the starve gate as the
suspect.

The count's fault changes the grant only after a running dump has been refused
five times in a row, the fifth time for a sweep, and then only once the sweep
has ended while an accumulate request is pending. The checker named the
changed gate and the ``lost[2]`` register as suspects, but found no run into a
state in which the designs part, and ended with no answer.
``b1-equiv-bad-count`` therefore passes on no answer as well as on a
counterexample, and shows only that this netlist is not accepted. A proof of
an earlier A0 netlist against the patched RTL also ended with no answer, after
15 minutes.

The judging of the result line was seen to fail twice, with
``b1-equiv-bad-run`` called directly. An unchanged copy of the ECO netlist
passed the proof in 32 s, and the target failed. The count copy ended with no
answer when that result was not accepted, and the target failed.

Not checked
-----------

* The figures above come from the partial run. The whole sign-off run of B1
  and the project's own checks on the B1 database are recorded in
  ``runs/signoff_b1.rst``.
* The scan shift simulation and the four-state check run on the B1 netlist
  (``make b1-own``), but their bad-input variants run only on A0's.
* The scheduler testbench ran the B1 traces in the simulator only, not in
  Verilator.
* The frozen placement check passed although the ECO removes fill cells and
  places new ones, so it does not count fill. ``base_layers`` is not kept,
  because fill and the rerouted nets change.
* The ECO ran on one A0 database. The script handles a grant gate of either
  polarity, but only the branch for an inverted grant (``a21o``) has run. The
  other (``a21boi``) is proved only when an A0 database needs it.
  ``b1-equiv-bad`` changes only the ``a21o``, so on such a database its
  ``grep`` stops the target.
* The proof has never rejected the count's fault with a counterexample
  (``b1-equiv-bad-count`` ends with no answer), so a wrong ECO whose fault
  needs several cycles of the count to show may be reported only as no answer.
* The counterexample of ``b1-equiv-bad`` was not replayed in the simulator,
  and the equivalence checker reports its witness as incomplete.
* In this A0 database one leaf (``clk_leaf_285``) had room for all three
  flops. If no leaf of the scheduler has room, the script stops.

Releases
========

Each release is identified by its commit. A clone of the repository need not
carry tags, so the commits below are the reference.

Release 1.0
-----------

Release 1.0 is commit ``df37a17``. It holds both
revisions of the block, each signed off by the sign-off command in one
``make signoff`` run from a clean clone of that commit (run release-1 in
``runs/``).

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off name
     - Layout
     - Verdict
   * - A0
     - ``chinaberry_acq``
     - route-5
     - ``SIGNOFF PASS``, 30 checks
   * - B1
     - ``chinaberry_acq-b1``
     - route-5 with the B1 ECO (b1-2)
     - ``SIGNOFF PASS``, 31 checks

You rebuild everything from that commit with ``make signoff``, and the
views with ``make handoff`` and ``make b1-handoff``. The integration notes
say what each view holds and how the two revisions differ.

Views
~~~~~

Each revision's views are written into its own folder, ``build/flow/handoff/``
for A0 and ``build/b1/handoff/`` for B1, with the same file names. The sizes
and checksums below are those of run release-1.

.. list-table::
   :header-rows: 1

   * - File
     - A0 bytes
     - B1 bytes
     - Same in both
   * - ``chinaberry_acq.gds``
     - 106,147,044
     - 106,167,156
     - no
   * - ``chinaberry_acq.lef``
     - 56,201
     - 56,201
     - yes
   * - ``chinaberry_acq.v``
     - 22,149,632
     - 22,151,917
     - no
   * - ``chinaberry_acq_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - 251,252, 282,852, 289,122
     - the same sizes
     - no (area and minimum period)
   * - ``chinaberry_acq_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``,
       ``_ff_n40C_1v95.spef``
     - 30,481,378, 29,872,627, 29,508,273
     - 30,489,188, 29,880,493, 29,516,159
     - no
   * - ``chinaberry_acq_func.sdc``, ``chinaberry_acq_shift.sdc``
     - 50,415, 45,444
     - 50,415, 45,444
     - yes

The checksums of every file stand in each folder's ``manifest.txt`` and in
``runs/release_1_0.rst``.

What is open
~~~~~~~~~~~~

The items below are open at release 1.0. None of them is a miss of a sign-off
check or of a limit of the specification.

* The clock insertion at ss keeps 113 ps of margin to 3.5 ns, short of the
  150 ps aimed at (``runs/clock_tree.rst``).
* Two surviving mutants are shown harmless by reasoning only, and a third is
  caught by the scheduler testbench but not by the top testbench.
* B1's equivalence proof ends with no answer on the count's saturation fault.
* B1 does not shorten the correlator's waits with 1 ms windows.
* The cell count is 26 % over the plan's first estimate.
* The SRAM macros have a typical view only, so their slack at ss and ff is an
  estimate.
* Minimum density and density over windows are not checked, because the
  kit's deck has no such rules.

Release 1.1
-----------

Release 1.1 is commit ``fedb9da``. One ``make signoff`` run from a clean
clone of that commit (run release-2 in ``runs/``) signed off all three levels
below. It adds the compact derivative, level ``chinaberry_acq-compact``:
the B1 function, synthesized afresh from the patched RTL (``eco/b1_sched.patch``
on ``rtl/``) and laid out as a full-layer implementation in a die of
2,282.52 by 1,632.00 um (3,725,073 um2, 1.399:1), for a receiver die that
gives the block a slot about a quarter smaller than A0's. It keeps every
limit of A0 but the outline, which its own locked limits set to at most
3,750,000 um2 and a width over height of 1.3 to 1.5. A0 and B1 stay as
released and rebuild to the same routed DEF, byte for byte.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off name
     - Layout
     - Verdict
   * - A0
     - ``chinaberry_acq``
     - route-5, as in release 1.0, the same routed DEF
     - ``SIGNOFF PASS``, 30 checks
   * - B1
     - ``chinaberry_acq-b1``
     - b1-2, as in release 1.0, the same routed DEF
     - ``SIGNOFF PASS``, 31 checks
   * - Compact derivative
     - ``chinaberry_acq-compact``
     - compact-2
     - ``SIGNOFF PASS``, 30 checks

The derivative's plan, its review and its layout are in the floorplan
document (section "Compact derivative"), the design review and
``runs/compact.rst``. You build it with ``make compact-gds``, sign it off with
``make compact-signoff`` and write its views with ``make compact-handoff``
into ``build/compact/handoff/``, named for the top module like those of A0 and
B1. Its pins lie on the same edges as A0's but at other places, and its
outline differs, so a top level built for A0 must be floorplanned again for
it (the integration notes).

The derivative's views in run release-2, from ``build/compact/handoff/``:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``chinaberry_acq.gds``
     - 94,992,012
   * - ``chinaberry_acq.lef``
     - 57,012
   * - ``chinaberry_acq.v``
     - 16,867,445
   * - ``chinaberry_acq_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - 247,848, 278,212, 287,776
   * - ``chinaberry_acq_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``,
       ``_ff_n40C_1v95.spef``
     - 30,285,165, 29,663,301, 29,299,101
   * - ``chinaberry_acq_func.sdc``, ``chinaberry_acq_shift.sdc``
     - 51,829, 46,858

Their checksums stand in the folder's ``manifest.txt``. The GDS carries its
write date, so its checksum changes with every build; the routed DEF's
SHA-256 is in ``runs/release_1_1.rst``.

What is open
~~~~~~~~~~~~

* The derivative's setup at ss keeps 0.718 ns, 0.50 ns less than A0's, and
  its loop's largest loss of one end pin exceeds the 4.0 ns on which the
  placement allowance rests.
* Release 1.0's open items stand for the derivative as well, except the
  clock insertion margin, which is 227 ps in the derivative.

Release 1.2
-----------

Release 1.2 is commit ``12c1fe4``. One ``make signoff`` run from a clean clone
of that commit (run release-4 in ``runs/``) signed off all four levels below,
with exit 0 after 4,146 s. An earlier run from ``bf6fd48`` (release-3), whose
design files are the same, gave the same verdicts and figures after its lanes
were finished by hand.
It adds the low-power revision of the compact derivative, level
``chinaberry_acq-lp``: B1's function, cycle for cycle, in the derivative's
outline, with a clock gate for each macro port and for each input-queue word,
leaves sized by load and a power-recovery stage after routing. Its locked
limits are the derivative's and a goal of at most 85.0 mW on the workload at
tt. A0, B1 and the compact derivative stay as released and rebuild to the
same routed DEF, byte for byte.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off name
     - Layout
     - Verdict
   * - A0
     - ``chinaberry_acq``
     - route-5, the same routed DEF
     - ``SIGNOFF PASS``, 30 checks
   * - B1
     - ``chinaberry_acq-b1``
     - b1-2, the same routed DEF
     - ``SIGNOFF PASS``, 31 checks
   * - Compact derivative
     - ``chinaberry_acq-compact``
     - compact-2, the same routed DEF
     - ``SIGNOFF PASS``, 30 checks
   * - Low-power revision
     - ``chinaberry_acq-lp``
     - lp-8
     - ``SIGNOFF PASS``, 30 checks, with the power goal

The revision's plan, its review and its layouts are in the low-power revision
document, the design review and ``runs/lp.rst``. You build it with ``make
lp-gds``, sign it off with ``make lp-signoff`` and write its views with ``make
lp-handoff`` into ``build/lp/handoff/``. Its ports, outline, pin places and
grid are the derivative's, so a top level built for the derivative takes it
as it is; its clock arrives about 0.12 ns later at ss (the integration
notes). Its RTL is ``rtl/`` with B1's patch and then ``lp/power.patch``, and
its proofs against B1's RTL run in CI and in ``make signoff``.

The revision's views in run release-3, from ``build/lp/handoff/``, which
release-4 wrote again:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``chinaberry_acq.gds``
     - 95,853,548
   * - ``chinaberry_acq.lef``
     - 56,858
   * - ``chinaberry_acq.v``
     - 16,948,471
   * - ``chinaberry_acq_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - 251,198, 283,220, 290,911
   * - ``chinaberry_acq_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``,
       ``_ff_n40C_1v95.spef``
     - 30,290,862, 29,644,530, 29,264,727
   * - ``chinaberry_acq_func.sdc``, ``chinaberry_acq_shift.sdc``
     - 52,637, 47,666

Their checksums stand in the folder's ``manifest.txt``; the routed DEF's
SHA-256 is in ``runs/release_1_2.rst``.

What is open
~~~~~~~~~~~~

* The revision keeps 92 ps of clock insertion margin at ss, and its global
  route ended with overflow in the input queue, which the detailed router
  closed.
* Its power figures rest on the macros' typical-only view, which charges
  every edge of a port clock alike.
* The loop's allowance at placement, restated as 5.6 ns, is missed by the
  placements of every level, which all route above 1.0 ns.
* Release 1.1's open items stand for the revision as well.

Release 1.3
-----------

Release 1.3 is commit ``397084f``. One ``make signoff`` run from a clean clone
of that commit (run release-5 in ``runs/``) signed off all five levels below,
with exit 0 after 5,719 s. It adds the speed grade, level
``chinaberry_acq-fast``: B1's function, cycle for cycle, at 98.208 MHz
(10.182 ns) in A0's slot, with a timing patch on B1's RTL, synthesis for a
shorter cycle, regions for the rotator and the north output registers, the
loop's nets held during setup repair, and an upper clock tree with repeaters
every 800 um. Its locked limits are A0's with the new period and the die
bounded by A0's width and height. A0, B1, the compact derivative and the
low-power revision stay as released and rebuild to the same routed DEF, byte
for byte.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off name
     - Layout
     - Verdict
   * - A0
     - ``chinaberry_acq``
     - route-5, the same routed DEF
     - ``SIGNOFF PASS``, 30 checks
   * - B1
     - ``chinaberry_acq-b1``
     - b1-2, the same routed DEF
     - ``SIGNOFF PASS``, 31 checks
   * - Compact derivative
     - ``chinaberry_acq-compact``
     - compact-2, the same routed DEF
     - ``SIGNOFF PASS``, 30 checks
   * - Low-power revision
     - ``chinaberry_acq-lp``
     - lp-8, the same routed DEF
     - ``SIGNOFF PASS``, 30 checks, with the power goal
   * - Speed grade
     - ``chinaberry_acq-fast``
     - fast-3
     - ``SIGNOFF PASS``, 30 checks

The speed grade's plan, its reviews and its layouts are in the speed grade
document, the design review and ``runs/fast.rst``. You build it with ``make
fast-gds``, sign it off with ``make fast-signoff`` and write its views with
``make fast-handoff`` into ``build/fast/handoff/``. Its ports, outline, pin
places and grid are A0's, so a top level built for A0 takes it as it is,
with the shorter period and a clock that arrives about 0.14 ns earlier at ss
(the integration notes). Its RTL is ``rtl/`` with B1's patch and then
``fast/timing.patch``, and its proof against B1's RTL, module by module, runs
in CI and in ``make signoff``.

The speed grade's views in run release-5, from ``build/fast/handoff/``:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``chinaberry_acq.gds``
     - 108,204,578
   * - ``chinaberry_acq.lef``
     - 60,453
   * - ``chinaberry_acq.v``
     - 22,717,660
   * - ``chinaberry_acq_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - 250,654, 281,475, 287,786
   * - ``chinaberry_acq_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``,
       ``_ff_n40C_1v95.spef``
     - 31,586,185, 30,988,359, 30,633,140
   * - ``chinaberry_acq_func.sdc``, ``chinaberry_acq_shift.sdc``
     - 51,223, 46,252

Their checksums stand in the folder's ``manifest.txt``; the routed DEF's
SHA-256 is in ``runs/release_1_3.rst``, and the views of the other four
levels were written again from the same DEF and checked in the same way.

What is open
~~~~~~~~~~~~

* The proof of the speed grade's whole level against B1's RTL ended without
  an answer in two tries, so the level is proved module by module.
* A fourth mutant survives the top testbench in the speed grade's rotator;
  the rotator's proof against B1 rejects it.
* The speed grade's power (129.4 mW on the workload) and its SRAM margins
  rest on the macros' typical-only view.
* Release 1.2's open items stand, the low-power revision's global-route
  overflow and insertion margin among them.

Release 1.4
-----------

Release 1.4 is commit ``d7c586d``. One ``make signoff`` run from a clean clone
of that commit (run release-7 in ``runs/``) signed off all six levels below,
with exit 0 after 1:33:01. It gives the speed grade's base 77 clusters of spare
cells (1,325 cells, 1.93 % of the logic's area), so that a late change costs
metal masks only, and adds revision M1, level ``chinaberry_acq-fast-m1``: the
speed grade's function plus the late-dump count in status 0 bits 29:24 of a
normal result packet, built from spares in metal and via layers on the speed
grade's routed database. A0, B1, the compact derivative and the low-power
revision stay as released and rebuild to the same routed DEF, byte for byte.
The speed grade's routed DEF changes. Release 1.3's (``35014fa0…``, layout
fast-3) stays reproducible from commit ``397084f``.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off name
     - Layout
     - Verdict
   * - A0
     - ``chinaberry_acq``
     - route-5, the same routed DEF
     - ``SIGNOFF PASS``, 30 checks
   * - B1
     - ``chinaberry_acq-b1``
     - b1-2, the same routed DEF
     - ``SIGNOFF PASS``, 31 checks
   * - Compact derivative
     - ``chinaberry_acq-compact``
     - compact-2, the same routed DEF
     - ``SIGNOFF PASS``, 30 checks
   * - Low-power revision
     - ``chinaberry_acq-lp``
     - lp-8, the same routed DEF
     - ``SIGNOFF PASS``, 30 checks, with the power goal
   * - Speed grade
     - ``chinaberry_acq-fast``
     - fast-4, with spares
     - ``SIGNOFF PASS``, 30 checks
   * - Revision M1
     - ``chinaberry_acq-fast-m1``
     - m1-1, fast-4 with a metal-only ECO
     - ``SIGNOFF PASS``, 31 checks, with ``frozen`` against fast-4

The spare plan is the spare document, the layouts and the ECO are in
``runs/fast_m1.rst``, and the review findings E1 to E3 and F1 to F8 are in the
design review. You build the speed grade with ``make fast-gds`` as before, and
M1 with ``make m1-eco``, which synthesizes M1's RTL (``rtl/`` with B1's patch,
``fast/timing.patch`` and then ``eco/m1_late_count.patch``), maps the new cells
onto named spares, routes the changed nets with every other wire held and
writes DEF and GDS. ``make m1-signoff`` signs it off with its own checks, and
``make fast-m1-handoff`` writes its views into ``build/fast_m1/handoff/``.
Its ports, outline, pin places, grid and clock tree are the speed grade's, so
a top level built for the speed grade takes M1 as it is. Software reads the
new field as described in the interface document (North link packets); every
other level sends 0 there.

The views of M1 in run release-7, from ``build/fast_m1/handoff/``:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``chinaberry_acq.gds``
     - 108,356,642
   * - ``chinaberry_acq.lef``
     - 60,370
   * - ``chinaberry_acq.v``
     - 22,811,270
   * - ``chinaberry_acq_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - 250,116, 280,435, 287,301
   * - ``chinaberry_acq_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``,
       ``_ff_n40C_1v95.spef``
     - 32,135,155, 31,524,206, 31,163,810
   * - ``chinaberry_acq_func.sdc``, ``chinaberry_acq_shift.sdc``
     - 46,375, 41,404

Their checksums stand in the folder's ``manifest.txt``; the routed DEF's
SHA-256 is in ``runs/release_1_4.rst``, and the views of the other five
levels were written again from their routed DEF and checked in the same way.

What is open
~~~~~~~~~~~~

* After routing, one hold buffer stands on a worst path of the scheduler
  loop in the speed grade and M1, between two registers of the scheduler's
  ``done_set``. The loop keeps 2.265 ns routed.
* The speed grade's reset tree in mode ``shift`` is a chain of 35 buffers
  and the bypass mux, built by the flow's repairs of slew and load. It meets
  its bound with +6.000 ns of recovery at ss.
* The second term of M1's late condition never holds in the block, so no
  simulation reaches it. A property proof written after this release's
  commit shows that it never holds, under stated assumptions on the
  scheduler's inputs.
* M1's power (131.1 mW on the workload) and SRAM margins rest on the macros'
  typical-only view, as for the other levels.
* Release 1.3's open items stand. The surviving mutants of every level
  are answered by tests and proofs written after this release's commit
  (``runs/release_1_4.rst``).

Release 1.5
-----------

Release 1.5 carries the winning set's rule into every level: the dump unit
weighs each set's first peak by the other set's window count, so that with an
odd number of windows the set whose windows straddle the data-bit edges no
longer wins on its extra window (interface document, Peaks and the winning
set). A0's routed database is frozen and the other levels keep theirs, so the
rule reaches each level as an ECO on its routed database, one scripted stage
for all five (``eco/win.rst``). Revision M1's metal-only ECO is built again on
the speed grade with the rule. Every base rebuilds to its released routed DEF,
byte for byte, and each level's database with the rule lies in
``build/win/LEVEL`` (M1's in ``build/fast_m1``).

Release 1.5 is signed off at every level in run release-9, a ``make
signoff`` from a clean clone of commit ``1d6c2be`` whose last lane was
finished in the same clone at ``e6985df`` after two mends to the project's
own checks (``runs/release_1_5.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off name
     - Layout
     - Verdict
   * - A0
     - ``chinaberry_acq``
     - route-5 with the winning set's ECO
     - ``SIGNOFF PASS``, 31 checks
   * - B1
     - ``chinaberry_acq-b1``
     - b1-2 with the ECO
     - ``SIGNOFF PASS``, 31 checks
   * - Compact derivative
     - ``chinaberry_acq-compact``
     - compact-2 with the ECO
     - ``SIGNOFF PASS``, 31 checks
   * - Low-power revision
     - ``chinaberry_acq-lp``
     - lp-8 with the ECO
     - ``SIGNOFF PASS``, 31 checks
   * - Speed grade
     - ``chinaberry_acq-fast``
     - fast-4 with the ECO
     - ``SIGNOFF PASS``, 31 checks
   * - Revision M1
     - ``chinaberry_acq-fast-m1``
     - the speed grade with the ECO, and M1's metal-only ECO on it
     - ``SIGNOFF PASS``, 31 checks

You build a level with the rule with ``make win-LEVEL`` (``a0``, ``b1``,
``compact``, ``lp``, ``fast``) and M1 with ``make m1-eco`` as before, and write
its views with ``make win-LEVEL-handoff`` into ``build/win/LEVEL/handoff/``
(M1's with ``make fast-m1-handoff``). Pins, outline, grid, clock tree and scan
chains are the level's own, so a top level built for a level takes it with the
rule as it is. The constraints of mode ``func`` gain one multicycle path of two
cycles, from the first peaks and the window count to ``packet_win``, in
``constraints/win/func.sdc``.

What is open
~~~~~~~~~~~~

* The bad input of the project's own proof of A0's ECO netlist ends with no
  answer, not a counterexample. Sign-off's ``equiv`` proves every level's
  netlist equal to its RTL with the rule, and the cone proof, whose bad input
  ends in a counterexample, proves the new cone in every level.
* The compare's two cycles rest on the win check in the project's top-bench
  runs and on the reasoning in ``eco/win.rst``, not on a proof.
* Some throughput figures that the documents give (for 1 ms windows, and the
  overhead's bound of 1,211 cycles with longer windows) were not measured by
  a run of this project.
* Release-9's B1 and A0 own checks, the low-power revision and the cone
  proofs ran in the release clone after two mends, not in one unbroken
  ``make signoff``.
* Release 1.4's open items stand.

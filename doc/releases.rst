Releases
========

Release 1.0
-----------

Release 1.0 is commit ``df37a17``, tagged ``v1.0``. It holds both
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

You rebuild everything from the tagged commit with ``make signoff``, and the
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

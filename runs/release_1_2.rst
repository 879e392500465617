Release 1.2: make signoff of four levels from a clean clone
===========================================================

Release-4
---------

``make signoff`` was run once in a fresh clone of commit ``12c1fe4``, next to
the locked limits, with an empty build folder and the flow's pinned thread
counts. It started at 20:00 UTC and ended with exit 0 after 4,146 s
(1 h 9 min), with nothing else running on the machine. It gave ``SIGNOFF
PASS`` for all four levels (A0 30 checks, B1 31, the compact derivative 30,
the low-power revision 30 with the power goal and ``record``), the four
routed DEF equal to those in the table below, every sign-off figure equal to
release-3's, and the project's own checks, the low-power revision's
read-select check and its proofs against B1 with their bad inputs passing.
The largest single process reached 10.4 GB. ``make -j1 handoff b1-handoff
compact-handoff lp-handoff handoff-check-bad`` then wrote and checked the
views of all four levels in the same clone (92 s, exit 0); the low-power
revision's views have the sizes listed in the releases document.

Release-3
---------

``make signoff`` was run in a fresh clone of commit ``bf6fd48``, next to the
locked limits so that ``lock`` was compared, with an empty build folder and
the flow's pinned thread counts. It first rebuilt A0, B1 and the compact
derivative and held their routed DEF and GDS to the released checksums
(``make rebuild-check`` and its bad input), then ran two lanes side by side:
A0's whole sign-off, then B1 by the ECO with its whole sign-off and its
proof's bad input, then the own checks on A0; and the compact derivative's
whole sign-off and own checks, then the low-power revision from its patched
RTL to GDS, its whole sign-off, its own checks, its read-select check and its
proofs against B1 with their bad inputs.

The lanes handed their two jobs down to the sub-makes, which then ran the
targets listed on one line side by side. The clock check's bad input copies
the clock report, and it ran before the report was written, so the
derivative's own checks stopped there and the low-power revision's targets
never started; A0's own checks in the other lane met the same. The sign-off
runs themselves were not affected. In the same clone, ``make -j1
compact-signoff-own lp-signoff`` then ran the rest of that lane while the
first lane went on, and ``make -j1 signoff-own`` ran A0's own checks after it.
Commit ``63a63b8`` makes each lane run its targets one after another. No file
of the clone was changed. CI (``.ci/run`` with an empty ``HOME``) ran in
another clean clone of the same commit beside the first run.

.. list-table:: Runs in the clone, wall time
   :header-rows: 1

   * - Command
     - Started (UTC)
     - Time
     - Result
   * - ``make signoff``
     - 18:11
     - 4,946 s
     - exit 2; ``SIGNOFF PASS`` for A0, B1 and the compact derivative, B1's
       own checks and its proof's bad input passed, the derivative's and A0's
       own checks stopped at the clock check's bad input
   * - ``make -j1 compact-signoff-own lp-signoff``
     - 19:22
     - 2,151 s
     - exit 0
   * - ``make -j1 signoff-own`` (A0)
     - 19:36
     - 112 s
     - exit 0
   * - ``make -j1 handoff b1-handoff compact-handoff lp-handoff handoff-check-bad``
     - 19:58
     - 128 s
     - exit 0; the views of all four levels written, read back and listed
       in their manifests, and every corrupted view failing its check

The lanes put two whole sign-off runs side by side, A0's with the
derivative's and then B1's with the low-power revision's. The machine has 15
cores and 47 GB: the largest single process reached 10.5 GB, and the machine
held at most 28 GB in use, with CI running beside the first two. CI passed
in 1,120 s in its own clone.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Routed DEF, SHA-256
   * - A0, ``chinaberry_acq``
     - ``SIGNOFF PASS``, 30 checks
     - ``884bdd690e1c22b761e8dbfb07831afaf485882caedd861de02e8e38810815fc``, as released
   * - B1, ``chinaberry_acq-b1``
     - ``SIGNOFF PASS``, 31 checks
     - ``7387dce20279b51e3795ac7aa38ebe29e9bda8c69c24be96a7c7d1e492d2dad4``, as released
   * - Compact derivative, ``chinaberry_acq-compact``
     - ``SIGNOFF PASS``, 30 checks
     - ``483035130127761b9cadf341b4bd1223eb839de6c1ef3179b39a8c4d1039ddc4``, as released
   * - Low-power revision, ``chinaberry_acq-lp``
     - ``SIGNOFF PASS``, 30 checks, ``record`` among them
     - ``6566e486e01d23590d4d9e6b1669ac3088965c6e51b8b2233386bf48fc50e4e9``, the same as lp-8

Every figure of A0, B1 and the compact derivative in this run equals that of
release-2, report for report, and every figure of the low-power revision
equals that of its partial run on lp-8 (``lp.rst``).

Against the compact derivative
------------------------------

The figures that moved, from this run's sign-off reports and own checks, the
power split by ``make lp-power-report``. The placed utilization comes from the
floorplan check of lp-8's placed database, and the loop's placed slack from
the loop report on it; this run rebuilt that database unchanged but did not
check it again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative (release-2)
     - Low-power revision (release-3)
   * - Power on the workload, tt (estimate on the macros' typical view)
     - 109.69 mW
     - 78.48 mW
   * - Macros: fixed load, clock pins
     - 18.00, 27.26 mW
     - 18.00, 4.35 mW
   * - Clock buffers, clock gates
     - 21.85, 0.47 mW
     - 17.56, 0.56 mW
   * - Registers, combinational
     - 31.65, 10.45 mW
     - 27.54, 10.47 mW
   * - By unit: stream port, each coherent macro, each noncoherent macro
     - 6.18, 4.55, 4.54 mW
     - 2.00, 1.00, 0.18 mW
   * - By unit: correlator array, rotator, dump
     - 14.43, 4.38, 1.86 mW
     - 14.51, 4.38, 1.86 mW
   * - Clock network cells: ``clkbuf_16``, ``clkbuf_8``, ``clkbuf_4``, gates
     - 1,029, 12, 0, 39
     - 814, 239, 111, 83
   * - Clock insertion, own report, ss / tt / ff
     - 3.273 / 1.826 / 1.233 ns
     - 3.408 / 1.873 / 1.257 ns
   * - Skew, own report (registers and macro pins), ss / tt / ff
     - 0.239 / 0.135 / 0.105 ns
     - 0.351 / 0.198 / 0.136 ns
   * - Skew over registers, sign-off
     - 0.236 ns
     - 0.345 ns
   * - Clock-pin slew at tt, sign-off
     - 89.5 ps
     - 105.5 ps
   * - Mean clock arrival at the port registers, ss; port skew
     - 3.215 ns; 0.094 ns
     - 3.337 ns; 0.121 ns
   * - Setup slack, ``func``, ss / tt / ff
     - +0.718 / +3.784 / +4.370 ns
     - +1.594 / +3.731 / +4.372 ns
   * - Hold slack (ff)
     - +0.091 ns
     - +0.100 ns
   * - Recovery in ``shift`` (ss)
     - +9.554 ns
     - +8.687 ns
   * - Cells at synthesis, sign-off
     - 47,525
     - 47,850
   * - Cell area, sign-off
     - 647,148 um2
     - 642,601 um2
   * - Utilization at the floorplan, placed, routed
     - 60.7 %, 64.7 %, 65.5 %
     - 60.5 %, 64.4 %, 65.4 %
   * - Wire length, sign-off
     - 2,558,880 um
     - 2,592,220 um
   * - Static drop, worst rail
     - 0.352 %
     - 0.303 % (5.4 mV)
   * - Scheduler loop, placed / routed
     - 5.563 / 2.011 ns
     - 4.681 / 2.314 ns

.. image:: lp_layout.png
   :width: 480
   :alt: Routed layout of the low-power revision: the derivative's two rows of three SRAM macros, logic in the band between them

What failed or went unchecked
-----------------------------

* The layouts of the low-power revision start detailed routing with
  global-route overflow in the input queue (``lp.rst``).
* The power figures rest on the macros' typical-only view.
* CI ran beside the release run's two sign-off lanes, so its time is longer
  than on an idle machine.

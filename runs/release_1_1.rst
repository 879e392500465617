Release 1.1: make signoff of three levels from a clean clone
============================================================

``make signoff`` was run once in a fresh clone of commit ``fedb9da``, next to
the locked limits so that ``lock`` was compared, with an empty build folder and
the flow's pinned thread counts. It first rebuilt A0 and B1 and held their
routed DEF and GDS to the released checksums (``make rebuild-check`` and its
bad input), then ran the whole sign-off of A0, built B1 by the ECO and ran its
whole sign-off and the decided bad input of its proof, ran the project's own
checks on both databases, and finally built the compact derivative from the
patched RTL to GDS, ran its whole sign-off and the own checks on its database.
``make handoff b1-handoff compact-handoff handoff-check-bad paths-report
b1-paths-report compact-paths-report`` followed in the same clone.

``make signoff`` started at 09:07 UTC and ended with exit 0 after 6,786 s
(1 h 53 min). The views and reports took another 109 s, also with exit 0.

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
     - ``483035130127761b9cadf341b4bd1223eb839de6c1ef3179b39a8c4d1039ddc4``, the same as compact-2

Every figure of A0 and B1 in this run equals that of release-1, and every
figure of the compact derivative equals that of compact-2 (``compact.rst``).

Against A0
----------

The figures that moved, from this run's sign-off reports and own checks. The
placed utilization comes from the floorplan check of the placed databases of
compact-2 and route-5, which this run rebuilt unchanged but did not check
again, and the loop's placed slack from the loop report on the same
databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (route-5, release-1 and release-2)
     - Compact derivative (release-2)
   * - Die
     - 2,615.10 by 1,874.08 um, 4,900,907 um2
     - 2,282.52 by 1,632.00 um, 3,725,073 um2
   * - Core
     - 2,594.86 by 1,852.32 um, 4,806,510 um2
     - 2,262.28 by 1,610.24 um, 3,642,810 um2
   * - Utilization at the floorplan, placed, routed (cells, taps, macros)
     - 46.0 %, 49.4 %, 50.1 %
     - 60.7 %, 64.7 %, 65.5 %
   * - Cell area, sign-off
     - 650,624 um2
     - 647,148 um2
   * - Wire length, sign-off
     - 2,543,120 um
     - 2,558,880 um
   * - Setup slack, ``func``, ss / tt / ff
     - +1.219 / +3.968 / +4.625 ns
     - +0.718 / +3.784 / +4.370 ns
   * - Worst setup path at ss
     - drain chain ``shadow_out[0]`` to ``u_rotator.lane_sum[15]``
     - ``u_rotator.lane_tag[3]`` to ``u_rotator.prod_q[0][21]``
   * - Hold slack (ff)
     - +0.105 ns
     - +0.091 ns
   * - Recovery in ``shift`` (ss)
     - +9.623 ns
     - +9.554 ns
   * - Clock insertion, own report, ss / tt / ff
     - 3.387 / 1.876 / 1.254 ns
     - 3.273 / 1.826 / 1.233 ns
   * - Clock skew at ss, own report; sign-off over registers
     - 0.365 ns; 0.392 ns
     - 0.239 ns; 0.236 ns
   * - Port skew at ss, sign-off
     - 0.127 ns
     - 0.094 ns
   * - Clock-pin slew at tt, sign-off
     - 92.4 ps
     - 89.5 ps
   * - Power on the workload (tt)
     - 110.71 mW
     - 109.69 mW
   * - Static IR drop, worst rail
     - 0.384 %
     - 0.352 % (VPWR, 6.34 mV)
   * - Scheduler loop, placed / routed
     - 5.532 / 2.425 ns
     - 5.563 / 2.011 ns
   * - Cells at synthesis, sign-off's count
     - 47,914
     - 47,525

The derivative's routed layout:

.. image:: compact_layout.png
   :width: 480
   :alt: Routed layout of the compact derivative: three SRAM macros along the north edge, three along the south edge, logic in the band between them


Compact derivative
------------------

Lines of the sign-off run (file paths shortened to the build folder):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        45 of 45 items passed, 151 s
   PASS  mutants      2 of 2 items passed, 230 s
           note: survivor 2 (all): build/b1/rtl/acq_bank_sched.sv:158: u_bank_sched.sweep_delay[2] inverted (Yosys's $dff, pin Q, bit 2 of 3)
           note: survivor 8 (all): build/b1/rtl/acq_wipeoff.sv:118: u_wipeoff.wipe_set stuck at 0 in 'if (pair_valid) begin', in the logic of u_wipeoff.wipe_set
           note: survivor 103 (control): build/b1/rtl/acq_stream_port.sv:145: u_stream_port.link_ready is never reset
   PASS  clocks       10 of 10 items passed, 232 s
   PASS  rtl          7 of 7 items passed, 518 s
   PASS  lvs          10 of 10 items passed, 833 s
   PASS  drc          3 of 3 items passed, 1685 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chinaberry_acq-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... die_area_um2=3.7251e+06 core_area_um2=3.6428e+06 cell_area_um2=6.4715e+05 wire_length_um=2.5589e+06 power_mw=109.69 setup_slack_ns=0.71766 hold_slack_ns=0.091029 die_aspect=1.3986

The project's own checks on the derivative's database in the same run:

.. code-block:: text

   clock: 11_finish ss_100C_1v60: 11535 registers, 12 macro pins, insertion 3.273 ns, skew 0.239 ns
   clock: 11_finish tt_025C_1v80: 11535 registers, 12 macro pins, insertion 1.826 ns, skew 0.135 ns
   clock: 11_finish ff_n40C_1v95: 11535 registers, 12 macro pins, insertion 1.233 ns, skew 0.105 ns
   check_floorplan: 0 failures
   scan: TRACE PASS, 11535 flops, 720 to 721 a chain
   pass  ss_100C_1v60 scaled dout1 setup slack 4.171 ns, u_coh3.u_sram/dout1[0] to u_coh_slice3.read_data[0]$_DFF_P_/D
   loop: 11_finish: worst slack 2.011 ns, u_stream_port.search_start_sched$_DFF_PP0_/Q -> u_rotator.head_addend[65]$_DFFE_PP_/DE

The clock check, the scan check, the four-state check and the SRAM margin
check each failed on their bad inputs, as they must, for every level.

Views
-----

Each level's views were written and read back against its routed DEF and
signed-off netlist, and a manifest was written for each.

.. list-table::
   :header-rows: 1

   * - Level
     - Folder
     - Files, bytes
   * - A0
     - ``build/flow/handoff/``
     - 11, 219,134,240
   * - B1
     - ``build/b1/handoff/``
     - 11, 219,180,199
   * - Compact derivative
     - ``build/compact/handoff/``
     - 11, 202,076,559

The derivative's worst paths from this run's reports: setup at ss +0.718 ns
(``u_rotator.lane_tag[3]`` to ``u_rotator.prod_q[0][21]``), the project's own
session reading the same endpoint 0.290 ns worse; hold at ff +0.091 ns
(``scan_in[11]`` to a shadow register of correlator group 7).

Not run here
------------

``.ci/run`` was not part of this run. It passed in a clean clone with an
empty ``HOME`` and an empty build folder on ``3a97b66`` (439 s) and on the
record commit ``cc3cdbb`` (``ci: PASS``, 444 s).

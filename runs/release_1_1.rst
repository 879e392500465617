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

Every figure of A0 and B1 in this run equals that of release-1. The compact
derivative's figures equal those of compact-2 (``compact.rst``), whose table
against A0 therefore stands for this run. Its layout picture is
``compact_layout.png``.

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

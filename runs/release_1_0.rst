Release 1.0: make signoff from a clean clone
============================================

``make signoff`` was run once in a fresh clone of commit ``df37a17`` (tag
``v1.0``), next to the locked limits so that ``lock`` was compared, with an
empty build folder and the flow's pinned thread counts. It rebuilt A0 from the
RTL to GDS, ran the whole sign-off of A0, built B1 with the ECO on that
database, ran the whole sign-off of B1 and the decided bad input of B1's
proof, and then the project's own checks on both databases. ``make handoff``,
``make b1-handoff``, the view checks' bad inputs and the worst-path reports
followed in the same clone.

``make signoff`` ended with exit 0 after 7,384 s (2 h 3 min), and the views
and reports after another 198 s. The run started at 02:59 UTC.

The routed DEF files of A0 and B1 are identical byte for byte to those of
route-5 and b1-2 (``runs/clock_tree.rst``).

``.ci/run`` passed in a clean clone with an empty ``HOME`` on the release
commit (``ci: PASS``, 562 s) and again on commit ``edb0ba0``, which adds only
this record and the documents (477 s).

A0
--

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        14 of 14 items passed, 20 s
   PASS  slack        45 of 45 items passed, 247 s
   PASS  mutants      2 of 2 items passed, 354 s
           note: survivor 2 (all): rtl/acq_bank_sched.sv:153: u_bank_sched.sweep_delay[2] inverted (Yosys's $dff, pin Q, bit 2 of 3)
           note: survivor 8 (all): rtl/acq_wipeoff.sv:118: u_wipeoff.wipe_set stuck at 0 in 'if (pair_valid) begin', in the logic of u_wipeoff.wipe_set
           note: survivor 103 (control): rtl/acq_stream_port.sv:145: u_stream_port.link_ready is never reset
   PASS  clocks       10 of 10 items passed, 365 s
   PASS  rtl          7 of 7 items passed, 943 s
           note: not a full proof: 302 of 34985 compare points rest on 20000 random cycles (u_code_replica.g2[10], u_code_replica.g2[1], u_code_replica.g2[2] and 299 more)
   PASS  lvs          10 of 10 items passed, 1686 s
   PASS  drc          3 of 3 items passed, 3468 s
           note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chinaberry_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

B1
--

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        45 of 45 items passed, 268 s
   PASS  frozen       6 of 6 items passed, 524 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  rtl          7 of 7 items passed, 928 s
   PASS  lvs          10 of 10 items passed, 1648 s
   PASS  drc          3 of 3 items passed, 3410 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chinaberry_acq-b1: 31 passed; not applicable: rebuilt, levels, faults

The ECO added 14 cells, moved none and rerouted 33 nets (sign-off's
``frozen`` figures).

Own checks
----------

.. code-block:: text

   clock: 11_finish ss_100C_1v60: 11535 registers, 12 macro pins, insertion 3.387 ns, skew 0.365 ns    (B1)
   scan: TRACE PASS, 11535 flops, 720 to 724 a chain                                                 (B1)
   xcheck: 5742 cycles checked, 4 probes a cycle, 0 unknown reports                                  (B1)
   b1: the proof of the grant netlist took 95 s
   equiv: FAIL, not equivalent
   b1: the grant netlist differs from the patched RTL, as it must
   clock: 11_finish ss_100C_1v60: 11532 registers, 12 macro pins, insertion 3.387 ns, skew 0.365 ns
   clock: 11_finish tt_025C_1v80: 11532 registers, 12 macro pins, insertion 1.876 ns, skew 0.203 ns
   clock: 11_finish ff_n40C_1v95: 11532 registers, 12 macro pins, insertion 1.254 ns, skew 0.135 ns
   clock: PASS
   flow: the clock check fails on an insertion over the limit, as it must
   scan: TRACE PASS, 11532 flops, 720 to 721 a chain
   xcheck: 5750 cycles checked, 4 probes a cycle, 0 unknown reports
   sram: PASS
   sram: the margin check fails on a view slowed 20 times, as it must
   loop: 11_finish: worst slack 2.425 ns, u_bank_sched.sweep_run$_DFF_PP0_/Q -> u_rotator.head_addend[67]$_DFFE_PP_/DE
   loop: 11_finish: meets the required 1.000 ns

The floorplan check of the routed design, the scan shift's and the
four-state check's bad inputs passed in the same run.

Views
-----

Both sets passed their read-back checks (LEF, Liberty, netlist and SPEF), and
``make handoff-check-bad`` saw each check fail on its corrupted view. The
manifests (sha256, bytes, file):

.. code-block:: text

   A0, from build/flow/11_finish.odb and build/flow/final.gds
   e4b28df6178d8ca3df6daa1de8bbf8252aab635ae09b1c2b5175494ba4f2166d   106147044  chinaberry_acq.gds
   352930ae900b765f9a6c7bcc5ca39bfb2a7fa896d48500d9ef9c91dd5ff9b567       56201  chinaberry_acq.lef
   556168681ac0081bae9934f529a676d607f6aff9cf7c6bcf754c5fd8553063a2    22149632  chinaberry_acq.v
   9a434e1c935dbbdc936d32bdad536c8d2a0d6dd6cd11f2408b0d1026fe4c5856      251252  chinaberry_acq_ss_100C_1v60.lib
   50b83efb085fdecdb0b2037da49d51cbaddcfa18cfa61cc4b65c85c9dfc416a9      282852  chinaberry_acq_tt_025C_1v80.lib
   a8d04b7908442ba7d5591ac684b34dc08d89386a2ea3db59c946564027ab5bb3      289122  chinaberry_acq_ff_n40C_1v95.lib
   ce93f8d87f0dcbc07332503436c1da7784bdd9f13bceff278d8c158ce3860e23    30481378  chinaberry_acq_ss_100C_1v60.spef
   122b3409b4ccba11a01825177199d86a213d9e55516f3d7f24e8da57fb6b2bad    29872627  chinaberry_acq_tt_025C_1v80.spef
   b98c31945484dd2c9706fcde7d4c50b2c7140ea4d5ff2a346169d56a3b5176dd    29508273  chinaberry_acq_ff_n40C_1v95.spef
   e11376ad50a4a132ceaf2842038712f13ffb595dbe3d835e58efeb6fc7f70b7c       50415  chinaberry_acq_func.sdc
   acd9cf831aeb6bc18556bc522826552d3cc5be751ec47096e7b59f23b055f3bf       45444  chinaberry_acq_shift.sdc

   B1, from build/b1/11_finish.odb and build/b1/final.gds
   6c03979da52aa952db55cc9976dbb810a22240eeb58793e59f01869727e720f7   106167156  chinaberry_acq.gds
   352930ae900b765f9a6c7bcc5ca39bfb2a7fa896d48500d9ef9c91dd5ff9b567       56201  chinaberry_acq.lef
   0738ff14191c052adf8be9fe7e2baa341f248b0abab73df2d3466face00d8528    22151917  chinaberry_acq.v
   d2e259e57c27a7c5b3b9704367658b439942b79309638f7330c42838d874fd87      251252  chinaberry_acq_ss_100C_1v60.lib
   5f1626ec82bdc49c3bb838cc7da293c24be33d905316052a0119012a31d76c56      282852  chinaberry_acq_tt_025C_1v80.lib
   d3f8312f098dab3214d35ad79b4bbd3064f324516236fa882d2281fc37742bf3      289122  chinaberry_acq_ff_n40C_1v95.lib
   21a43c7bdd50643602d480731b1da857bdcaa3d651211fe8a138e9d36cc03091    30489188  chinaberry_acq_ss_100C_1v60.spef
   dee96d2ea233d83d6271badaf6ac856e7e40f5db0cc206211b7585ccd10fa941    29880493  chinaberry_acq_tt_025C_1v80.spef
   e3800e1c017016efbda2e34bf29aa8b1d39d4da78e1df57e5698940ec4a7c34b    29516159  chinaberry_acq_ff_n40C_1v95.spef
   e11376ad50a4a132ceaf2842038712f13ffb595dbe3d835e58efeb6fc7f70b7c       50415  chinaberry_acq_func.sdc
   acd9cf831aeb6bc18556bc522826552d3cc5be751ec47096e7b59f23b055f3bf       45444  chinaberry_acq_shift.sdc

Worst paths
-----------

``make paths-report`` and ``make b1-paths-report`` read the sign-off reports
of this run. The three worst paths are the same in B1 but for a slack of
9.6237 ns in ``shift``, 0.3 ps apart.

.. code-block:: text

   func setup at ss_100C_1v60: slack 1.2188 ns, setup check, path group acq_clk
     start  u_corr_array.g_group[0].g_lane[0].u_lane.shadow_out[0]$_DFF_P_
     end    u_rotator.lane_sum[15]$_DFFE_PP_
         0.0026    3.6420 ^ u_corr_array.g_group[0].g_lane[0].u_lane.shadow_out[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
         0.7588    6.2962 v _051315_/COUT (sky130_fd_sc_hd__fa_2)
         0.7685   10.0892 v _051320_/COUT (sky130_fd_sc_hd__fa_2)
         0.7666   12.8577 v _051697_/COUT (sky130_fd_sc_hd__fa_2)
         0.0001   13.1535 v u_rotator.lane_sum[15]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_4)
     arrival 13.1535 ns, 19 pins after the launch; required 14.3723 ns

   func hold at ff_n40C_1v95: slack 0.1049 ns, hold check, path group acq_clk
     start  u_coh_slice2.g_coherent.operand_d1[8]$_DFF_P_
     end    u_coh_slice2.operand_d2[8]$_DFF_P_
         0.2022    1.4132 ^ u_coh_slice2.g_coherent.operand_d1[8]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
     arrival 1.4134 ns; required 1.3085 ns

   shift setup at ss_100C_1v60: slack 9.6234 ns, recovery check of rst_n into u_bank_sched.nc_valid[1]
     worst setup check: slack 23.6323 ns, u_coh2.u_sram/dout1[0] to u_coh_slice2.read_data[0]

The five worst setup endpoints of each group at ss in ``func``, from the
project's own timing session on the routed A0 (its extraction reads the worst
reg-to-reg path 66 ps worse than sign-off, on the same endpoint):

.. code-block:: text

   reg-to-reg  1.1526  u_corr_array.g_group[0].g_lane[0].u_lane.shadow_out[0] -> u_rotator.lane_sum[15]
               1.1668  u_rotator.lane_tag[3] -> u_rotator.prod_i[2][22]
               1.1740  u_rotator.lane_tag[3] -> u_rotator.prod_i[1][23]
               1.1792  u_rotator.lane_tag[3] -> u_rotator.prod_i[2][23]
               1.2050  u_rotator.lane_tag[3] -> u_rotator.prod_i[2][18]
   input       2.1624  res_ready -> u_dump.res_data[19]
               2.2065  res_ready -> u_dump.res_data[17]
               2.2115  res_ready -> u_dump.res_data[31]
               2.2209  res_ready -> u_dump.res_data[24]
               2.2288  res_ready -> u_dump.res_data[27]
   output      3.3437  u_dump.res_data[10] -> res_data[10]
               3.5423  u_dump.res_data[14] -> res_data[14]
               3.6696  u_nc_slice1.read_data[6] -> scan_out[14]
               3.6735  u_dump.res_data[16] -> res_data[16]
               3.6763  u_dump.res_data[11] -> res_data[11]
   macro       4.6986  u_coh2.u_sram/dout1[0] -> u_coh_slice2.read_data[0]
               4.7480  u_coh2.u_sram/dout1[2] -> u_coh_slice2.read_data[2]
               4.7488  u_coh2.u_sram/dout1[4] -> u_coh_slice2.read_data[4]
               4.7581  u_coh2.u_sram/dout1[7] -> u_coh_slice2.read_data[7]
               4.7599  u_coh2.u_sram/dout1[5] -> u_coh_slice2.read_data[5]
               (worst into SRAM pins 7.8203)

Before and after
----------------

The table sets this run against make-signoff-1 (commit ``aca18b1``, layouts
route-4 and b1-1), the last whole run before the release.

.. list-table::
   :header-rows: 1

   * - Figure (A0; B1 where it differs)
     - make-signoff-1
     - release-1
   * - Setup slack at ss, tt, ff (func)
     - +1.198, +3.749, +4.525 ns
     - +1.219, +3.968, +4.625 ns
   * - Hold slack (ff)
     - +0.104 ns
     - +0.105 ns
   * - Setup slack in ``shift`` (ss)
     - +7.609 ns
     - +9.623 ns
   * - Clock insertion at ss, own report
     - 3.453 ns
     - 3.387 ns
   * - Clock skew at ss, own report; sign-off
     - 0.253 ns; 0.260 ns
     - 0.365 ns; 0.392 ns
   * - Clock-pin slew at tt, sign-off
     - 148.0 ps
     - 92.4 ps
   * - Mean clock arrival at the port registers (ss); port skew
     - 3.408 ns; 0.115 ns
     - 3.367 ns; 0.127 ns
   * - Power on the workload (B1)
     - 109.78 mW (109.80)
     - 110.71 mW (110.74)
   * - Static IR drop
     - 0.373 %
     - 0.384 %
   * - Cell area (B1)
     - 642,549 um2 (642,704)
     - 650,624 um2 (650,779)
   * - Placed cells, wire length
     - 57,104, 2,520,166 um
     - 57,610, 2,543,119 um
   * - Scheduler loop routed, A0 and B1 (ECO script)
     - 2.810, 2.404 ns
     - 2.425, 1.963 ns
   * - DRC
     - 0, density not checked
     - 0, density rules met

Not checked
-----------

* Sign-off's ``rtl`` check rests 302 of 34,985 compare points of A0 on 20,000
  random cycles, not on a proof (its note).
* The kit's density deck has no minimum density and no windows.
* The SRAM macros are black boxes to DRC and LVS, and their timing is an
  estimate on a typical view.
* ``make b1-equiv-bad-count`` was not part of this run. Its last run ended
  with no answer after 748 s (``eco/README.rst``).

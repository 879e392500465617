Compact derivative: first layouts and sign-off
==============================================

The compact derivative is B1's function, synthesized afresh from the patched
RTL, in a die of 2,282.52 by 1,632.00 um (3,725,073 um2, 1.399:1) with A0's
macro rows. Every run below used the committed scripts at 8 threads, with the
derivative's settings in ``flow/settings/compact/``.

Synthesis
---------

Synthesis of the patched RTL at 104 lanes, with A0's script and settings,
gave 47,531 cells and 504,062 um2 by the project's count
(``build/compact/1_synth_units.rpt``; sign-off's ``size`` counts 47,525),
against A0's 47,920 cells and 504,827 um2. The floorplan stage therefore
started at 60.7 %.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
     - A0 cells
   * - ``u_corr_array``
     - 28,700
     - 7,151
     - 288,777
     - 28,862
   * - ``u_rotator``
     - 9,381
     - 1,101
     - 89,306
     - 9,490
   * - ``u_stream_port``
     - 3,123
     - 1,504
     - 54,392
     - 3,173
   * - ``u_dump``
     - 2,745
     - 520
     - 27,013
     - 2,723
   * - ``u_code_replica``, ``u_wipeoff``
     - 657, 578
     - 85, 88
     - 5,843, 5,756
     - 684, 616
   * - ``u_coh_slice0`` to ``u_coh_slice3``
     - 357, 360, 349, 361
     - 172 each
     - 4,895 to 4,976
     - 385, 364, 367, 370
   * - ``u_bank_sched``
     - 355
     - 180
     - 5,448
     - 356
   * - ``u_nc_slice0``, ``u_nc_slice1``
     - 269, 259
     - 108 each
     - 3,836, 3,814
     - 244, 249
   * - top level, ``u_reset_sync``, macro wrappers
     - 37
     - 2
     - 1,707,390 (the six macros among them)
     - 37

The scheduler gains the three flops of B1's count (177 to 180 registers). The
other units differ by a few per cent in cells only, because synthesis of the
whole design is redone.

A0 and B1 as released
---------------------

Before any change for the derivative, ``make gds b1`` rebuilt A0 and B1 from
an empty build folder on this machine, with the flow as at ``df37a17``. Their
routed DEF files gave the release's SHA-256
(``884bdd690e1c22b761e8dbfb07831afaf485882caedd861de02e8e38810815fc`` for
``build/flow/final.def``, ``7387dce20279b51e3795ac7aa38ebe29e9bda8c69c24be96a7c7d1e492d2dad4``
for ``build/b1/final.def``). Their GDS files carry their write date, so they are
compared by a digest of every record with the BGNLIB and BGNSTR dates zeroed
(``flow/gds_digest.py``), recorded in ``rebuild_gds.digest``. After each
change to the shared scripts (the level's settings, the outline by size, the
scan channel, the placement options) the two DEF files rebuilt to the same
checksums, and ``make rebuild-check``, which ``make signoff`` runs first, holds
them to both records.

Placement and global route
--------------------------

compact-1 placed at a target density of 0.60, as the plan first said. Placed
timing was +0.808 ns at ss (A0 +0.831 ns) and the loop held 5.260 ns against
the 5.0 ns allowance, but the global route ended with 25 gcell edges over
the held-back capacity and 18 after repair::

   [INFO GRT-9011] Tightest area (207.0, 855.6) (234.6, 883.2) um: 112% of what detailed routing can fill; 0.2% of the die is above 100%.
   violation type: Horizontal congestion
           srcs: ... net:u_rotator.coef_cos\[0\]\[2\] net:u_rotator.coef_cos\[0\]\[3\] ... net:u_rotator.coef_nsum\[0\]\[7\]

The density map (``make compact-density-map``) showed why. The placer had put
the rotator at the west end of the band, over the read span of ``u_coh0`` and
``u_coh2``, and packed its multipliers to 0.66 to 0.68 a 50 um tile, while the
median tile stood at 0.30. The congested edges lay among the rotator's
coefficient and product nets. The fix was to spread the band: the units need
about half of the placeable area, so a target of 0.50 spreads them evenly, and
routability-driven placement swells cells where the routes still crowd. Four
shorter runs to global route checked each part of that, from the same netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Placed slack (ns)
     - Edges over capacity, global route / after repair
     - Slack after repair at global route (ns)
   * - compact-1
     - density 0.60
     - +0.808
     - 25 / 18
     - +1.014
   * - compact-gr-1
     - density 0.55
     - +0.793
     - 6 / 4
     - +0.839
   * - compact-gr-2
     - density 0.60, routability-driven
     - +0.955
     - 10 / 6
     - +0.733
   * - compact-gr-3
     - density 0.55, routability-driven
     - +0.820
     - 11 / 6
     - +1.031
   * - compact-gr-4
     - density 0.50
     - +0.853
     - 7 / 3
     - +1.016
   * - compact-2
     - density 0.50, routability-driven
     - +0.883
     - 0 / 0
     - +0.638

Lower density alone left a few single-track edges scattered over the band,
and routability alone left them around the rotator. Together they left none,
so compact-2 took both and went on to GDS. In compact-2 the median tile is at
0.42, the 95th percentile at 0.52 and the highest at 0.56. The rotator stays
at the west end, the correlator spreads over the middle and the east of the
band, and the slices sit in their strips (``runs/compact_units.png``, one
colour a unit, and ``runs/compact_density.png``, blue to red for 0 to 0.8,
both written by ``make compact-density-map``). The floorplan document gives
each unit's span.

Where the drain meets the bank buses, at the rotator in the west end of the
band, compact-1's routes overflowed; compact-2 has no overflow there or
elsewhere, and its tightest gcell area, at 98 % of what detailed routing can
fill, lies before the read face of ``u_nc0`` (x = 1,559 to 1,587 um,
y = 1,049 to 1,076 um).

The worst path at global route moved into the rotator (``lane_tag[3]`` to
``prod_q[0][21]``, +0.638 ns), because the swollen cells spread its
multipliers. At placement the loop held 5.563 ns.

Layout and sign-off
-------------------

compact-2 routed with no violations and 0 antenna faults. Its clock tree has
A0's structure. The project's own clock report on the routed database gives
3.273 ns of insertion and 0.239 ns of skew at ss, over 11,535 registers and 12
macro clock pins; the latest sink is a clock-gated register of correlator
group 10, 2.6 mm of wire from the pin. The routed loop holds 2.011 ns
(``search_start_sched`` to ``u_rotator.head_addend[65]``).

The whole sign-off run on compact-2 passed every check but ``record``, which
failed because ``runs/signoff.csv`` had no rows for the level yet. A partial
run with ``--record`` then wrote them from the same database. Lines of the
whole run (file paths shortened to the build folder)::

   PASS  slack        45 of 45 items passed, 178 s
           note: paths that touch sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
   PASS  mutants      2 of 2 items passed, 242 s
           note: survivor 2 (all): build/b1/rtl/acq_bank_sched.sv:158: u_bank_sched.sweep_delay[2] inverted (Yosys's $dff, pin Q, bit 2 of 3)
           note: survivor 8 (all): build/b1/rtl/acq_wipeoff.sv:118: u_wipeoff.wipe_set stuck at 0 in 'if (pair_valid) begin', in the logic of u_wipeoff.wipe_set
           note: survivor 103 (control): build/b1/rtl/acq_stream_port.sv:145: u_stream_port.link_ready is never reset
   PASS  clocks       10 of 10 items passed, 249 s
   PASS  ir           2 of 2 items passed, 411 s
   PASS  rtl          7 of 7 items passed, 510 s
   PASS  lvs          10 of 10 items passed, 820 s
   PASS  drc          3 of 3 items passed, 1615 s
           note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for chinaberry_acq-compact: run once with --record, and commit it
   SIGNOFF FAIL chinaberry_acq-compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The mutants that survive are the three of A0, in the patched RTL (the
sign-off record of A0 gives their reasons).

Against A0
----------

Figures of compact-2 from its sign-off run and the project's own reports,
against A0's route-5 from release-1. Figures that did not move (period,
throughput of 1,024 cycles a millisecond, search overhead of 1,210 cycles,
exceptions) are left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (route-5)
     - Compact (compact-2)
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

The derivative loses 0.50 ns of setup at ss. Its worst path lies inside the
rotator's multipliers, which routability-driven placement spread, while A0's
ran from the drain chain into the rotator. The static drop fell slightly
rather than rising as the plan's review estimated (about 1.8 times): the feed
points at both ends of shorter stripes outweigh the denser logic.

Not checked here
----------------

* The SRAM timing at ss and ff is an estimate (typical view only), as for A0.
  ``make compact-sram-margin`` gives the scaled figures: the tightest is the
  ``dout1`` setup of ``u_coh3`` at +4.171 ns at ss.
* The loop's largest loss of one end pin (4.564 ns) exceeds the 4.0 ns on
  which the placement allowance rests (scheduler loop note).

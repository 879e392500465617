Runs
====

Each row is a layout run that decided something. Setup and hold are
sign-off's figures where a sign-off run judged the layout (worst over modes and
corners), else the flow's own at the named stage. Overflow is the global
router's count of gcell edges over capacity at the end of global routing, and
DRC is the detailed router's count. Area is the cell and macro area before
fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - ``e890f3e``
     - detailed placement
     - +0.418 (flow, ss)
     - 0
     - not timed
     - not routed
     - not routed
     - 2,376,589
     - ``clock_tree.rst`` (its start)
   * - clock study A to X
     - ``e890f3e``
     - clock tree
     - +0.61 to +1.07 (flow, ss)
     - 0
     - +0.100 (flow)
     - not routed
     - not routed
     - about 2,385,000
     - ``clock_tree.rst``
   * - route-1
     - ``b43a643``
     - GDS, whole sign-off run
     - not read
     - not read
     - not read
     - 4
     - 0
     - 2,391,986
     - ``first_signoff.rst``
   * - route-2
     - ``785e355``
     - GDS, sign-off on timing, drop and power
     - +1.443
     - 0
     - +0.110
     - 4
     - 0
     - about 2,392,000
     - ``first_signoff.rst``
   * - route-4
     - ``f57c3c9``
     - GDS, whole sign-off runs: 28 checks pass and ``rtl`` fails; with the
       array under ``[[retimed]]``, ``SIGNOFF PASS`` (the entry was later
       made unnecessary, see ``signoff_a0.rst``)
     - +1.198
     - 0
     - +0.104
     - 3
     - 0
     - 2,399,749
     - ``first_signoff.rst``, ``signoff_a0.rst``
   * - b1-1
     - ``9c488d2``
     - ECO on route-4 to GDS, whole sign-off run (``SIGNOFF PASS``)
     - +1.198
     - 0
     - +0.104
     - ECO only
     - 0
     - 2,399,749 plus 14 cells
     - ``signoff_b1.rst``
   * - make-signoff-1
     - ``aca18b1``
     - ``make signoff`` from a clean clone: A0 and B1 rebuilt byte for byte
       as route-4 and b1-1, both ``SIGNOFF PASS`` without ``[[retimed]]``,
       own checks pass
     - +1.198
     - 0
     - +0.104
     - 3
     - 0
     - 2,399,749 (B1: plus 14 cells)
     - ``signoff_make.rst``
   * - route-5
     - ``b4ea242`` with the clock-stage change
     - GDS, partial sign-off (timing, clocks, layout checks) all passing:
       gate leaves of 24 within 160 um, branch buffers beside the gate;
       insertion 3.387 ns, clock-pin slew 92 ps
     - +1.219
     - 0
     - +0.105
     - 7
     - 0
     - 2,407,809
     - ``clock_tree.rst``
   * - b1-2
     - ``b4ea242`` with the clock-stage change
     - ECO on route-5: 14 cells added, 0 moved, router DRC 0
     - +1.153 (ECO script's own timing)
     - 0
     - +0.111 (same)
     - ECO only
     - 0
     - 2,407,809 plus 14 cells
     - ``clock_tree.rst``
   * - density-1
     - ``b4ea242``
     - ``drc`` with the kit's density rules on route-4's GDS: passed
     - not run
     - not run
     - not run
     - as route-4
     - 0
     - as route-4
     - ``density.rst``
   * - release-1
     - ``df37a17`` (``v1.0``)
     - ``make signoff`` from a clean clone: A0 and B1 rebuilt byte for byte as
       route-5 and b1-2, both ``SIGNOFF PASS`` with the density rules, own
       checks pass; views of both revisions written and checked
     - +1.219
     - 0
     - +0.105
     - 7
     - 0
     - 2,407,809 (B1: plus 14 cells)
     - ``release_1_0.rst``
   * - rebuild-1
     - ``9f70777`` and ``de5ee7c`` (flow as ``df37a17``)
     - A0 and B1 rebuilt to GDS from an empty build folder on a new machine:
       routed DEF SHA-256 equal to the release's (``rebuild_def.sha256``), GDS
       digests without dates in ``rebuild_gds.digest``
     - as route-5
     - as route-5
     - as route-5
     - as route-5
     - as route-5
     - as route-5
     - ``compact.rst``
   * - compact-1
     - ``668c0f8`` with the plan's density of 0.60, without routability, in
       ``flow/settings/compact/place.tcl``
     - global route of the compact derivative: 25 edges over capacity around
       the packed rotator (tiles at 0.66 to 0.68)
     - +1.014 (flow, ss, global route)
     - 0
     - not timed
     - 25
     - not routed
     - 2,381,397
     - ``compact.rst``
   * - compact-gr-1 to compact-gr-4
     - as compact-1, density 0.55 and 0.50, with and without routability-driven
       placement
     - global route: 6 to 11 edges over capacity, 3 to 6 after repair
     - +0.733 to +1.031 (flow, ss, global route)
     - 0
     - not timed
     - 6 to 11
     - not routed
     - 2,381,449 to 2,393,977
     - ``compact.rst``
   * - compact-2
     - ``31bee79``
     - GDS of the compact derivative, density 0.50 with routability-driven
       placement; whole sign-off run passed every check but ``record`` (no
       row yet), then a partial ``--record`` run wrote its figures
     - +0.718
     - 0
     - +0.091
     - 0
     - 0
     - 2,384,663
     - ``compact.rst``
   * - release-2
     - ``fedb9da``
     - ``make signoff`` from a clean clone: A0 and B1 rebuilt byte for byte as
       route-5 and b1-2, the compact derivative as compact-2; all three
       ``SIGNOFF PASS`` with the density rules, own checks pass; views of all
       three written and checked
     - +1.219 (compact +0.718)
     - 0
     - +0.105 (compact +0.091)
     - 7 (compact 0)
     - 0
     - 2,407,809 (compact 2,384,663)
     - ``release_1_1.rst``
   * - lp-1
     - before ``84e95e9``
     - GDS of the low-power revision, leaves and gate leaves sized by load,
       no recovery stage; partial sign-off: 77.69 mW; own clock report
       3.450 ns at ss
     - +0.895
     - 0
     - +0.099
     - 183 (the input queue)
     - 0
     - 2,373,749
     - ``lp.rst``
   * - lp-2, lp-3
     - before ``5bc8496``
     - as lp-1 with the recovery stage at margins of 0.30, 0.10 and 0.05 ns;
       the sizing was taken back each time
     - +0.895
     - 0
     - +0.124 (lp-2)
     - 183
     - 0
     - about 2,374,000
     - ``lp.rst``
   * - lp-4
     - before ``5bc8496``
     - recovery at 0.60 ns with the loop kept (3,475 cells sized down); whole
       sign-off run: ``SIGNOFF FAIL`` on ``rtl`` (the queue read as a
       memory) and ``mutants`` (76.7 %)
     - +0.716
     - 0
     - +0.099
     - 183
     - 0
     - 2,367,325
     - ``lp.rst``
   * - lp clock study
     - before ``38c7e28``
     - 25 layouts of the clock stage and 3 of padding the queue, to 8_cts
       or 11_finish (lp-5 to lp-7 among them)
     - not timed by sign-off, but lp-7: +1.498
     - 0
     - not timed
     - 79 to 262
     - 0
     - not recorded
     - ``lp.rst``
   * - lp-8
     - ``38c7e28``
     - GDS of the low-power revision as released: packed queue, free leaves
       sized by load, only ``clkbuf_16`` above the leaves, a buffer after 14
       queue gates; recovery taken back; partial ``--record`` run passed all
       15 checks it ran (``37f5d1e``)
     - +1.594
     - 0
     - +0.100
     - 78 (the input queue)
     - 0
     - 2,380,763
     - ``lp.rst``
   * - release-3
     - ``bf6fd48``
     - ``make signoff`` from a clean clone: A0, B1 and the compact derivative
       rebuilt byte for byte and ``SIGNOFF PASS`` again; its lanes ran listed
       targets side by side and stopped two levels' own checks, which were
       then run by hand in the same clone with the low-power revision (lp-8
       rebuilt byte for byte, ``SIGNOFF PASS`` with the power goal); own
       checks pass on all four; views written and checked
     - +1.219 (compact +0.718, lp +1.594)
     - 0
     - +0.105 (compact +0.091, lp +0.100)
     - 7 (compact 0, lp 78)
     - 0
     - 2,407,809 (compact 2,384,663, lp 2,380,763)
     - ``release_1_2.rst``
   * - release-4
     - ``12c1fe4``
     - ``make signoff`` from a clean clone, uninterrupted: A0, B1, the compact
       derivative and the low-power revision rebuilt byte for byte and all
       four ``SIGNOFF PASS``; own checks, read-select check and proofs pass;
       exit 0 after 4,146 s; views of all four written and checked
     - +1.219 (compact +0.718, lp +1.594)
     - 0
     - +0.105 (compact +0.091, lp +0.100)
     - 7 (compact 0, lp 78)
     - 0
     - 2,407,809 (compact 2,384,663, lp 2,380,763)
     - ``release_1_2.rst``
   * - fast-1
     - ``44fa9ac`` with settings of the time
     - global route of the speed grade: regions hold the rotator's and
       scheduler's registers only; upper clock tree's repeaters every 400 um
     - +1.161 (flow, ``8_cts``, ss)
     - 0
     - +0.100 (flow)
     - 290 (the rotator region's west edge)
     - not routed
     - not measured
     - ``fast.rst``
   * - fast-2
     - ``44fa9ac`` with settings of the time
     - global route: the rotator's logic joins its region; repeaters every
       800 um; one test routing of it closed with 0 violations
     - +0.862 (flow, ``9_global_route``, ss)
     - 0
     - +0.102 (flow)
     - 6, 3 after repair (the rotator's multipliers)
     - 0
     - not measured
     - ``fast.rst``
   * - fast-3
     - ``44fa9ac``
     - GDS of the speed grade: routability-driven placement, the rotator
       region to x 1,270 um; whole sign-off ``SIGNOFF PASS`` at 10.182 ns
       (``--record``); own checks pass; A0, B1, the compact derivative and
       the low-power revision rebuilt byte for byte from a clean clone of
       this commit; the whole-level proof against B1 gave no answer in its
       1,800 s budget (proved module by module instead)
     - +0.958
     - 0
     - +0.102
     - 0
     - 0
     - 2,362,885
     - ``fast.rst``
   * - release-5, first tries
     - ``3f99c87``, ``c1420c4``
     - ``make signoff`` from a clean clone with three lanes and CI running
       beside them: the machine ran out of memory and the kernel stopped two
       of the router's checks in the compact derivative's sign-off
       (``routing`` ERROR). Made again from ``c1420c4`` with nothing beside
       the three lanes, it lost A0's router check the same way (about 10 GB
       a check). Both runs were stopped, and ``make signoff`` went back to
       two lanes. The speed grade's DEF had been rebuilt equal to fast-3's,
       byte for byte.
     - not judged
     - not judged
     - not judged
     - as released
     - as released
     - as released
     - this table
   * - release-5
     - ``397084f``
     - ``make signoff`` from a clean clone, two lanes, uninterrupted: A0, B1,
       the compact derivative and the low-power revision rebuilt byte for
       byte, the speed grade rebuilt to fast-3's DEF, all five ``SIGNOFF
       PASS``; own checks and proofs pass; exit 0 after 5,719 s; views of
       all five written and checked
     - +1.219 (compact +0.718, lp +1.594, fast +0.958)
     - 0
     - +0.105 (compact +0.091, lp +0.100, fast +0.102)
     - 7 (compact 0, lp 78, fast 0)
     - 0
     - 2,407,809 (compact 2,384,663, lp 2,380,763, fast 2,362,885)
     - ``release_1_3.rst``
   * - s1 to s4
     - working trees before ``5fd17ad``
     - trial bases of the speed grade with spares, each routed; s1's whole
       sign-off (without ``--record``) passed every check it reached before
       it was stopped in ``drc``, ``equiv`` and ``rtl`` among them; ECO tries
       on s1 and s2 missed setup on ``res_ready`` into the result word
       (−2.364, −0.616, −0.083 ns) until AND-ORs were added to the clusters
       and a 70 um grid beside the north outputs (+0.208 ns); s4 has fast-4's
       settings
     - not judged
     - not judged
     - not judged
     - 0
     - 0
     - not measured
     - ``fast_m1.rst``
   * - fast-4
     - ``5fd17ad`` settings, built again at ``d7c586d``
     - GDS of the speed grade with 77 spare clusters (1,325 cells, 1.93 % of
       the logic's area); whole sign-off ``SIGNOFF PASS`` at 10.182 ns
       (``--record``); own checks and spare check pass; loop 2.586 ns
       placed, 2.265 ns routed; insertion margin 181 ps at ss
     - +0.779
     - 0
     - +0.100
     - 0
     - 0
     - 2,377,648
     - ``fast_m1.rst``
   * - m1-1
     - ``107bcd3`` stage, built again at ``d7c586d``
     - revision M1 by the metal-only ECO on fast-4's routed database: 60
       spares used (7 flops, 43 gates, 10 buffers), 94 nets rerouted; whole
       sign-off ``SIGNOFF PASS chinaberry_acq-fast-m1`` (``--record``) with
       ``frozen``: 0 cells added, removed, resized or moved, met5 and via4
       untouched; own checks pass
     - +0.594
     - 0
     - +0.100
     - 0
     - 0
     - 2,377,648
     - ``fast_m1.rst``
   * - rebuild-6
     - ``d7c586d``
     - on a new machine, from an empty build folder: A0, B1 and the compact
       derivative rebuilt to their released DEF and GDS, and the speed grade
       and M1 to fast-4's and m1-1's, byte for byte (``make rebuild-check
       fast-rebuild-check m1-rebuild-check``); CI passed in 941 s from a
       clean clone with an empty ``HOME``
     - as fast-4 and m1-1
     - 0
     - as fast-4 and m1-1
     - as released
     - as released
     - as released
     - this table
   * - release-6
     - ``d7c586d``
     - ``make signoff`` from a clean clone, two lanes: A0, B1, the compact
       derivative and the low-power revision rebuilt byte for byte, the
       speed grade and M1 to fast-4's and m1-1's DEF, all six ``SIGNOFF
       PASS``; own checks and proofs pass; exit 0 after 1:24:53. Its reports
       went with that machine
     - as release-7
     - 0
     - as release-7
     - as released
     - as released
     - as released
     - ``release_1_4.rst``
   * - release-7
     - ``d7c586d``
     - ``make signoff`` from a clean clone on a new machine, two lanes,
       uninterrupted: A0, B1, the compact derivative and the low-power
       revision rebuilt byte for byte, the speed grade and M1 to fast-4's and
       m1-1's DEF, all six ``SIGNOFF PASS``; own checks and proofs pass; exit
       0 after 1:33:01; views of all six written and checked
     - +1.219 (compact +0.718, lp +1.594, fast +0.779, M1 +0.594)
     - 0
     - +0.105 (compact +0.091, lp +0.100, fast +0.100, M1 +0.100)
     - as released (fast 0)
     - 0
     - as release-5 for the released levels; fast and M1 2,377,648
     - ``release_1_4.rst``
   * - win-1
     - uncommitted, before ``f489cd6``
     - A0, winning set's ECO, cone at the middles of its pins
     - not timed
     - not timed
     - not timed
     - incremental
     - 9,945
     - A0's and 499 cells
     - ``win.rst``
   * - win-2
     - as win-1
     - A0, the cone spread bin by bin, routed
     - −4.235 (ECO, ss)
     - −4.235
     - +0.494 (ss)
     - incremental
     - 0
     - A0's and about 670 cells
     - ``win.rst``
   * - win-3
     - as win-1
     - A0 and B1, the cone in one compact region, setup repair, one cycle
     - +0.732 (ECO, ss; B1 +0.594)
     - 0
     - +0.117 (ff)
     - incremental
     - 0
     - A0's and 723 cells
     - ``win.rst``
   * - win-4
     - as win-1
     - speed grade, trial in one cycle
     - −1.047 (ECO, ss)
     - −1.047
     - +0.096 (ff)
     - incremental
     - 0
     - fast-4's and 682 cells
     - ``win.rst``
   * - win-5
     - ``f489cd6``
     - all five levels with the two-cycle compare; partial sign-off
     - −1.497 (sign-off, A0, exception unmatched)
     - −1.497
     - +0.101 (ff)
     - incremental
     - 0
     - about 600 cells a level
     - ``win.rst``
   * - win-6
     - ``202fda5``
     - all five levels, existing drivers sized for slew; partial sign-off
     - +1.152 (ECO, A0), +0.489 (ECO, fast)
     - 0
     - +0.087 (ECO, A0, ff)
     - incremental
     - 0
     - 566 to 682 cells a level
     - ``win.rst``
   * - release-8
     - ``0883325``
     - ``make signoff`` from a clean clone: every base rebuilt byte for byte,
       A0 and the speed grade with the winning set's rule to their recorded
       DEF; both passed every check but ``record`` (exception count), and the
       run stopped there (exit 2)
     - +1.219 (fast +0.779)
     - 0
     - +0.095 (fast +0.100)
     - incremental
     - 0
     - cell area 655,510 (fast 675,670)
     - ``win.rst``
   * - win-7
     - ``c99194c``
     - every level with the rule rebuilt to its recorded DEF on a new machine;
       whole sign-off runs of B1, the compact derivative, the low-power
       revision, the speed grade and M1 with ``--record``, each
       ``SIGNOFF PASS`` (30 checks), then B1 again (31 checks)
     - +0.578 (M1) to +1.594 (lp)
     - 0
     - +0.091 (compact) to +0.103 (B1)
     - incremental
     - 0
     - cell area 647,240 (lp) to 675,666 (fast, M1)
     - ``win.rst``
   * - release-9
     - ``1d6c2be``, finished at ``e6985df``
     - ``make signoff`` from a clean clone next to the locked limits: every
       base rebuilt byte for byte, every level with the rule to its recorded
       DEF and GDS; A0, B1, the compact derivative, the speed grade and M1
       ``SIGNOFF PASS`` (31 checks); stopped in B1's own floorplan check
       (chain spread), finished in the same clone after two mends: B1's and A0's own checks and
       proofs, the low-power revision ``SIGNOFF PASS`` (31 checks), every
       level's DEF and GDS against its checksum, and the cone proofs
     - +0.578 (M1) to +1.594 (lp)
     - 0
     - +0.091 (compact) to +0.103 (B1)
     - incremental
     - 0
     - cell area 647,240 (lp) to 675,666 (fast, M1)
     - ``release_1_5.rst``

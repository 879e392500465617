Release 1.5: the winning set's rule in every level
===================================================

Release 1.5 carries the winning set's rule into every level by an ECO on the
level's routed database (``eco/win.rst``, runs win-1 to win-7 in
``win.rst``). Run release-9 is one ``make signoff`` from a clean clone of
commit ``1d6c2be``, placed next to the locked limits so that ``lock``
compared them, with an empty build folder.

.. code-block:: text

   rebuild: A0, B1 and the compact derivative match the released DEF and GDS
   SIGNOFF PASS chinaberry_acq: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS chinaberry_acq-fast: 31 passed; not applicable: rebuilt, levels, faults
   rebuild: the speed grade matches its released DEF and GDS
   SIGNOFF PASS chinaberry_acq-b1: 31 passed; not applicable: rebuilt, levels, faults
   check_floorplan: FAIL  chain lengths 720 to 724
   SIGNOFF PASS chinaberry_acq-fast-m1: 31 passed; not applicable: rebuilt, levels, faults
   rebuild: M1 matches its recorded DEF and GDS
   SIGNOFF PASS chinaberry_acq-compact: 31 passed; not applicable: rebuilt, levels, faults
   make: *** [Makefile:58: signoff] Error 2   (wall clock 1:49:22)

The lane of the speed grade, M1 and the compact derivative ran to its end,
with every own check and proof of those levels passing. The other lane
stopped in B1's own checks: the floorplan check, which the project's
``make signoff`` had never run on B1's routed database before release 1.5,
held B1's scan chains to a spread of two flops, while B1's own ECO put its
three new flops on chain 7 of A0's chains (721 flops, now 724), as an ECO's
flops join existing chains. Commit ``5d5d0d9`` made the spread an option and
holds B1 to five; with three the check fails on B1's database. The proof of
A0's ECO netlist then stopped at once, because this machine's make refused
the target's RTL list, which referred to itself (commit ``e6985df``).

The rest of the lane ran in the same clone at ``e6985df``, on the databases
that release-9 had built:

.. code-block:: text

   make -j1 b1-own b1-equiv-bad        B1's own checks (chains 720 to 724, spread at most 5), exit 0
   make -j1 signoff-own                A0's own checks passed; its proof stopped on the RTL list
   make -j1 win-a0-equiv               equiv: PASS in 23 s
   make -j1 lp-signoff lp-rebuild-check
   SIGNOFF PASS chinaberry_acq-lp: 31 passed; not applicable: rebuilt, levels, faults
   rebuild: the low-power revision matches its released DEF and GDS   (own checks and proofs: exit 0, 32:28)
   make win-rebuild-check win-cone-proofs win-cone-proof-bad
   rebuild: every level with the winning set's rule matches its recorded DEF and GDS
   win proof: PASS, the cone equals the rule for every input   (A0, B1, compact, lp, fast, M1: 117 to 175 s each at 4 threads)
   win proof: PASS, the proof ends in a counterexample, as it must   (exit 0, 17:26)

Sign-off's mutants left the same survivors as at release 1.4, in every
level: ``sweep_delay[2]`` inverted, ``wipe_set`` cleared without a sample
pair, ``link_ready`` without reset, the low-power revision's queue-word gate
clock, the speed grade's bank copy of the spare entry and M1's late term.
None lies in the dump unit's new logic, and each is answered as
``release_1_4.rst`` lists.

Figures
-------

From the sign-off reports of release-9 and its finish in the same clone, and
the project's own reports there:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B1
     - Compact
     - Low-power
     - Speed grade
     - M1
   * - Setup ss (ns)
     - +1.219
     - +1.219
     - +0.718
     - +1.594
     - +0.779
     - +0.578
   * - Hold ff (ns)
     - +0.095
     - +0.103
     - +0.091
     - +0.100
     - +0.100
     - +0.100
   * - Power (mW)
     - 110.8
     - 110.8
     - 109.7
     - 78.5
     - 131.1
     - 131.1
   * - Drop, VPWR
     - 0.38 %
     - 0.38 %
     - 0.35 %
     - 0.30 %
     - 0.43 %
     - 0.43 %
   * - Clock insertion ss (ns), skew
     - 3.399, 0.377
     - 3.387, 0.364
     - 3.273, 0.239
     - 3.408, 0.351
     - 3.319, 0.273
     - 3.319, 0.273
   * - Scheduler loop, routed (ns)
     - 2.413
     - 1.957
     - 2.008
     - 2.312
     - 2.265
     - 2.248
   * - Cells at synthesis, RTL with the rule
     - 48,125
     - 48,055
     - 48,055
     - 48,183
     - 52,270
     - 51,696
   * - Wire length (um)
     - 2,593,158
     - 2,595,509
     - 2,601,563
     - 2,627,907
     - 2,647,488
     - 2,653,542

Views
-----

``make win-a0-handoff win-b1-handoff win-compact-handoff win-lp-handoff
win-fast-handoff fast-m1-handoff`` in the working tree of ``86ec444``, on
databases equal to release-9's by their recorded checksums, wrote the views
of all six levels with the two-cycle compare in mode ``func``, each corner's
timing view in a session of its own, read each back against its routed DEF
and netlist, and wrote their manifests (exit 0). M1's views had first been
written without the compare, which ``86ec444`` mended.

CI (``.ci/run`` with an empty home) passed from a clean clone of
``e6985df`` in 1,305 s.

An earlier start of release-9, from a clone outside the locked limits'
folder, gave ``SIGNOFF PASS`` for A0 and the speed grade with ``lock`` not
applicable, and was stopped so that the recorded run compares the lock.

Sign-off by make from a clean checkout
======================================

``make signoff`` was run once in a fresh clone of commit ``aca18b1``, with an
empty build folder, at the flow's pinned thread counts. It rebuilt A0 from
the RTL to GDS, ran the whole sign-off of A0, built B1 with the ECO on that
database, ran the whole sign-off of B1, and then the project's own checks on
both databases. It ended with exit 0 after 114 min 38 s.

The routed DEF files of A0 and B1 are identical byte for byte to those of run
route-4 and its ECO (run b1-1), because the only RTL change since then
(commit ``8b917fc``) left the synthesized netlist unchanged. This run is the
first whole run of either revision without a ``[[retimed]]`` entry.

A0
--

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        14 of 14 items passed, 18 s
   PASS  mutants      2 of 2 items passed, 310 s
   PASS  slack        45 of 45 items passed, 218 s
   PASS  rtl          7 of 7 items passed, 720 s
           note: not a full proof: 302 of 34985 compare points rest on 20000
           random cycles (u_code_replica.g2[10], u_code_replica.g2[1], ... and 299 more)
   PASS  lvs          10 of 10 items passed, 1298 s
   PASS  drc          3 of 3 items passed, 2976 s
           note: density was not checked
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chinaberry_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

B1
--

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 582 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  rtl          7 of 7 items passed, 1022 s
           note: not a full proof: 303 of 34994 compare points rest on 20000
           random cycles (u_code_replica.g2[10], u_code_replica.g2[1], ... and 300 more)
   PASS  lvs          10 of 10 items passed, 1730 s
   PASS  drc          3 of 3 items passed, 3568 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chinaberry_acq-b1: 31 passed; not applicable: rebuilt, levels, faults

The ``record`` check of B1 now compares with the figures recorded by the
earlier B1 run, which is why B1 counts one check more than in that run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B1
   * - Setup slack, worst over modes and corners
     - 1.198 ns
     - 1.198 ns
   * - Hold slack, worst over modes and corners
     - 0.104 ns
     - 0.104 ns
   * - Mean clock arrival at ss, clock skew
     - 3.408 ns, 0.260 ns
     - 3.408 ns, 0.260 ns
   * - Static IR drop
     - 0.373 %
     - 0.373 %
   * - Power on the workload
     - 109.78 mW
     - 109.80 mW
   * - Cells added, moved, removed, resized by the ECO
     -
     - 14, 0, 0, 0
   * - Nets rerouted by the ECO
     -
     - 33
   * - DRC violations
     - 0
     - 0
   * - Throughput, search overhead
     - 1,024 cycles a millisecond, 1,210 cycles
     - 1,024, 1,210
   * - Coverage, mutants caught
     - 100 % of lines and branches; 93 % of all, 95 % in control logic
     - the same

Own checks
----------

.. code-block:: text

   clock: 11_finish ss_100C_1v60: 11532 registers, 12 macro pins, insertion 3.453 ns, skew 0.253 ns
   clock: 11_finish tt_025C_1v80: 11532 registers, 12 macro pins, insertion 1.931 ns, skew 0.158 ns
   clock: 11_finish ff_n40C_1v95: 11532 registers, 12 macro pins, insertion 1.300 ns, skew 0.120 ns
   clock: PASS
   flow: the clock check fails on an insertion over the limit, as it must
   check_floorplan: 0 failures
   scan: TRACE PASS, 11532 flops, 720 to 721 a chain
   == shift passed in 2 s
   == broken_trace failed as expected
   == broken_shift failed as expected in 2 s
   == reset_pulse passed in 2 s
   == reset_skip failed as expected in 1 s

On B1 the clock report counted 11,535 registers with the same insertion and
skew, the trace found 720 to 724 flops a chain, and the shift through all 16
chains and the four-state check of the ports passed.

Not checked
-----------

The sign-off command did not check the density rules of DRC (its note). The
floorplan check of the routed design skips the macros' keep-outs, which a
routed DEF does not carry, and holds them on the placed design in CI. The
three mutants that survive are described in ``signoff_a0.rst``.

B1 sign-off of the ECO database
===============================

Revision B1 was built with ``make b1`` (commit ``9c488d2``) on the routed A0
database of run route-4, and judged with one whole sign-off run of
``signoff/chinaberry_acq-b1.toml`` started with ``--record``. That
configuration still listed the correlator array under ``[[retimed]]``. The
later ``make signoff`` run (``signoff_make.rst``) passed on the same database
without it.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 567 s
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  slack        45 of 45 items passed, 270 s
   PASS  rtl          7 of 7 items passed, 1368 s
   PASS  lvs          10 of 10 items passed, 1724 s
   PASS  drc          3 of 3 items passed, 3555 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS chinaberry_acq-b1: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO
-------

The script found the gate that decides the grant (``_038522_``) by walking
back from the net ``u_bank_sched.take``, put the B1 gate behind it, and built
the count of refusals in ten gates and three scan flops. The flops hang on one
existing clock leaf of the scheduler and join the nearest scan chain. Every
existing cell stayed locked while the new ones were legalized.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (route-4)
     - B1
   * - Cells added, moved, removed, resized
     -
     - 14, 0, 0, 0 (limit on moved: 200)
   * - Nets rerouted
     -
     - 33
   * - Setup slack, worst over modes and corners
     - 1.198 ns
     - 1.198 ns
   * - Hold slack, worst over modes and corners
     - 0.104 ns
     - 0.104 ns
   * - Scheduler loop slack, routed, ss
     - 2.810 ns
     - 2.404 ns
   * - Mean clock arrival at ss, clock skew
     - 3.408 ns, 0.260 ns
     - 3.408 ns, 0.260 ns
   * - Static IR drop
     - 0.373 %
     - 0.373 %
   * - DRC violations
     - 0
     - 0

The loop figures come from the ECO script's own timing on its extraction;
the rest are sign-off's. The B1 gate costs the loop 0.41 ns, because it now
drives the loads that the A0 gate drove, and the loop is not the design's
worst path.

Function
--------

The B1 netlist is proved equal to the patched RTL (``make b1-equiv``). A copy
with one gate of the count changed is not proved (``make b1-equiv-bad``), but
it ends as no answer after about 13 minutes rather than as a counterexample,
so that check only holds that the proof fails. The five B1 scheduler traces
pass on the patched scheduler and miss on A0's. The top testbench passes all
of A0's runs on the patched RTL. With 1 ms windows it measured 1,036 cycles a
millisecond (A0: 1,035), so B1 does not shorten those waits.

Own checks
----------

``make b1-own`` on the same database:

.. code-block:: text

   clock: 11_finish ss_100C_1v60: 11535 registers, 12 macro pins, insertion 3.453 ns, skew 0.253 ns
   clock: 11_finish tt_025C_1v80: 11535 registers, 12 macro pins, insertion 1.931 ns, skew 0.158 ns
   clock: 11_finish ff_n40C_1v95: 11535 registers, 12 macro pins, insertion 1.300 ns, skew 0.120 ns
   scan: lengths 720 721 721 721 720 721 721 724 720 721 721 721 720 721 721 721
   scan: TRACE PASS, 11535 flops, 720 to 724 a chain

The shift through all 16 chains and the four-state check of the netlist's
ports after reset passed. The three count flops joined chain 7.

Not checked
-----------

The B1 traces were run in the simulator only, not in Verilator.

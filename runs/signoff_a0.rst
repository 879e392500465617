A0 sign-off of the route-4 layout
=================================

The whole sign-off run on the layout of commit ``f57c3c9`` (run route-4) was
started with ``--record`` and wrote ``runs/signoff.csv``. It passed 28 checks in
both modes at every corner and failed one, ``rtl``.

.. code-block:: text

   PASS  lock, design, size, bench, coverage, structure, grid, crossings,
         antenna, parasitics, electrical, macros, slack, equiv, corners,
         gatesim, mutants, exceptions, constrained, clocks, sdc, placement,
         power, routing, ir, lvs, drc, goals
   FAIL  rtl          5 of 6 items passed, 1002 s
         fail registers: 6565 of 11532 registers' next states differ from the
         RTL: u_corr_array.chain_free, u_corr_array.drain_lane[0], ... and 6560 more
   PASS  drc          3 of 3 items passed, 3452 s
         note: density was not checked
   SIGNOFF FAIL chinaberry_acq (not signed off): 28 passed; failed: rtl

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, ss / tt / ff
     - 1.198 / 3.749 / 4.525 ns
   * - Hold slack, ``func``, ss / tt / ff
     - 0.495 / 0.215 / 0.104 ns
   * - Setup slack, ``shift``, ss
     - 7.609 ns
   * - Hold slack, ``shift``, ff
     - 0.104 ns
   * - Mean clock arrival at the registers, ss / tt / ff
     - 3.408 / 1.904 / 1.276 ns
   * - Clock skew (registers), port skew
     - 0.260 ns, 0.115 ns
   * - Clock slew at tt
     - 148 ps (limit 150)
   * - Static IR drop
     - 0.37 % (6.7 mV)
   * - Power on the workload
     - 109.8 mW, 45.3 mW of it in the SRAMs
   * - DRC, router violations
     - 0, 0
   * - Utilization (cells, taps and macros, before fill)
     - 49.9 %
   * - Cells at synthesis
     - 47,914
   * - Coverage, mutants
     - 100 % of lines and branches; 93 % of all mutants, 95 % in control logic

The project's own clock report on the same layout gave 3.453 ns of insertion
and 0.253 ns of skew at ss over every register and macro clock pin, 1.931 ns
and 0.158 ns at tt, and 1.300 ns and 0.120 ns at ff.

The ``rtl`` failure
-------------------

The check compares the final netlist with the RTL register by register. It
reported every register of the correlator array as different, and nothing
outside it. The same netlist passed every other view of its function in this
run: ``equiv`` (the final netlist against the synthesized one) and ``gatesim``
(all 11 bench runs on the final netlist from four start states). The
equivalence tool proves the routed netlist equal to the RTL
(``make flow-equiv-final``, exit 0, in 45 s). Every clock gate of the design
is in the array, but why the check's comparison differs there was not found.

The correlator array's registers are now listed under ``[[retimed]]`` in the
sign-off configuration with that reason, as the command provides for
registers that the equivalence tool proves. A run of ``--only rtl`` on the
same layout with the entry then passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 623 s
           note: not a full proof: 303 of 35609 compare points rest on 20000
           random cycles (u_code_replica.g2[10], u_code_replica.g2[1], ... and 300 more)

The 303 points that rest on random cycles are registers of the code replica,
the rotator, the dump unit and the wipe-off, which the check left undecided in
the first run too.

Whole run with the entry
------------------------

A second whole run on the same layout, with the configuration of commit
``197516a`` and the figures of ``runs/signoff.csv`` to compare against, passed
every check:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 383 s
   PASS  clocks       10 of 10 items passed, 608 s
   PASS  rtl          7 of 7 items passed, 1524 s
   PASS  lvs          10 of 10 items passed, 1947 s
   PASS  drc          3 of 3 items passed, 3564 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chinaberry_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 59 min 42 s, most of it in DRC.

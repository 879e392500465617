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
reported 6,565 registers of the correlator array as different, and nothing
outside it. The same netlist passed every other view of its function in this
run: ``equiv`` (the final netlist against the synthesized one) and ``gatesim``
(all 11 bench runs on the final netlist from four start states). The
equivalence tool proves the routed netlist equal to the RTL
(``make flow-equiv-final``, exit 0, in 45 s).

For the whole run below, the array's registers were listed under
``[[retimed]]``, which makes the check compare them over random cycles instead
of pairing them. A run of ``--only rtl`` with that entry passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 623 s
           note: not a full proof: 303 of 35609 compare points rest on 20000
           random cycles (u_code_replica.g2[10], u_code_replica.g2[1], ... and 300 more)

Cause and fix
~~~~~~~~~~~~~

Runs of ``--only rtl`` without the entry, on the DEF of the floorplan, of
detailed placement, of the clock tree and of the finished layout, all failed
with the same 6,565 registers, so the difference was already in the
synthesized netlist. The registers that failed were those whose next state
reads ``stage_valid`` or ``stage_shift``, except in group 6 and in the
stages of groups 0 and 7. The check's own reading of the RTL, repeated from
the script in its log folder, showed why: it flattens the unpacked arrays
``logic stage_valid [GROUPS]`` into vectors whose bit 0 is group 12, and names
each register by that bit, while the synthesized netlist names
``stage_valid[k]`` after group k. Pairing registers by name therefore matched
group k of the RTL with group 12 − k of the netlist, which agree only for
group 6.

Commit ``8b917fc`` declares the two register arrays as packed vectors, so that
both readings number the bits by group. Synthesis of the changed RTL gave a
netlist identical byte for byte to that of route-4, so the A0 and B1 layouts
are unchanged, and the ``[[retimed]]`` entries were removed from both
sign-off configurations. ``--only rtl,equiv`` on the route-4 and B1 layouts
then passed without them:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 344 s              (A0)
           note: not a full proof: 302 of 34985 compare points rest on 20000
           random cycles (u_code_replica.g2[10], u_code_replica.g2[1], ... and 299 more)
   PASS  rtl          7 of 7 items passed, 344 s              (B1)
           note: not a full proof: 303 of 34994 compare points rest on 20000
           random cycles (u_code_replica.g2[10], u_code_replica.g2[1], ... and 300 more)

The points that rest on random cycles are registers of the code replica, the
rotator, the dump unit and the wipe-off, which the check leaves undecided with
or without the entry.

Mutants that survive
--------------------

The ``mutants`` check passed, with three survivors of its draw. The same three
survive in CI on the current RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the top testbench does not see it
   * - 2
     - bit 2 of the scheduler's ``sweep_delay`` inverted
     - The clear sweep after a configuration starts four cycles early. Its
       writes pass through the same four-cycle pipeline as the operations in
       flight, so they still land after them, and the first drain of a search
       comes at least 1,024 cycles after the configuration, long after the
       sweep's 519 cycles. Nothing changes at the ports. The scheduler
       testbench compares the scheduler's ports with the model every cycle,
       and with this change applied by hand to a copy of the RTL it missed in
       all 11 traces (``make sim-sched``).
   * - 8
     - ``u_wipeoff.wipe_set`` cleared instead of held in a cycle without a
       sample pair
     - ``wipe_set`` is read only while ``wipe_valid`` is high, and
       ``wipe_valid`` is loaded from ``pair_valid`` at the same edge at which
       ``wipe_set`` takes ``pair_set``. The value held in other cycles is never
       read.
   * - 103
     - ``u_stream_port.link_ready`` without reset
     - A word is taken on ``link_valid & link_ready``, and ``link_valid`` is
       reset. Both registers load at every edge, so a stale ``link_ready`` is
       only seen while ``link_valid`` is low.

Mutants 8 and 103 are equivalent to the design at its ports by this
reasoning, which no tool has proved, so no test can catch them. Mutant 2 is
caught by the scheduler testbench, which is not part of the ``bench`` that
sign-off runs.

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

Low-power revision: layouts and sign-off
========================================

The low-power revision is the compact derivative's outline, floorplan and
grid with the power patch on B1's RTL: a clock gate for each macro port and
for each of the 32 input-queue words. The plan and its estimates are in the
low-power revision document; the figures here are the runs'. Runs lp-1 to
lp-6 used 8 threads, or 4 where noted; the released layout lp-8 is pinned at
4 threads (``LP_THREADS``), with the derivative's settings and then this
level's (``flow/settings/lp/``).

Synthesis
---------

Synthesis of the patched RTL gave 47,856 cells by the project's count and
496,445 um2 of cells (``build/lp/1_synth_units.rpt``; sign-off's ``size``
counts 47,850), against the derivative's 47,531 cells and 504,062 um2. The
queue's 1,024 registers are plain flops on gated clocks instead of enable
flops, which took 9,680 um2 off the stream port, and 44 gates were added. The
floorplan stage started at 60.5 %.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - lp-1
     - first routed layout: leaves of the derivative's cluster sizes sized by
       load, gate leaves too, no recovery stage
     - insertion at ss 3.450 ns, skew 0.369 ns; sign-off 77.69 mW, setup
       +0.895 ns, hold +0.099 ns
   * - lp-2, lp-3
     - the recovery stage at margins of 0.30, 0.10 and 0.05 ns
     - the sizing was taken back each time (its own worst slack 0.282,
       0.054 and 0.037 ns); at 0.30 ns the hold repair padded 582 narrow
       ends and cost 0.05 mW, so it now mends misses only
   * - lp-4
     - recovery at 0.60 ns with the loop's 3,635 cells kept
     - 3,475 cells sized down and 8,367 nets routed again with 0
       violations; whole sign-off 78 mW but ``SIGNOFF FAIL``: ``rtl`` could
       not read the queue, an unpacked array written on 32 gated clocks,
       which its register map leaves as a memory; ``mutants`` 76.7 %
   * - lp-5
     - each queue word in a register of its own in a generate block
     - insertion at ss 4.217 ns: the gate of word 5 sat 600 um from its
       leaves
   * - lp-6
     - the queue as one packed vector, which sign-off reads
     - insertion at ss 3.510 ns
   * - lp-7
     - as lp-6, with only ``clkbuf_16`` above the leaves and the gate leaves
       kept at ``clkbuf_16``
     - insertion 3.462 ns, but sign-off ``electrical`` failed: seven leaf
       inputs under the gate of queue word 26 at 0.785 ns slew at ss, over
       0.75 ns
   * - lp-8 (released)
     - as lp-7, with a buffer after each gate whose net spans past 350 um,
       added once the tree above is balanced (14 queue gates)
     - insertion 3.408 ns, skew 0.351 ns at ss; every check of a partial
       sign-off run passed (78.475 mW, setup +1.594 ns, hold +0.100 ns)

Clock tree
----------

The clock tree set the work. Every variant below was laid out and timed with
the own clock report at ss; rows marked 8_cts were judged after the clock
stage, the others after routing.

.. list-table:: Insertion and skew at ss (``make lp-clock-report``)
   :header-rows: 1

   * - Variant
     - Stage
     - Insertion (ns)
     - Skew (ns)
   * - half-size leaves, 10 sinks over 90 um, sized by load
     - 8_cts
     - 4.240
     - 0.256
   * - as above, tree skew target 0.4 ns
     - 8_cts
     - 3.712
     - 0.312
   * - derivative's clusters (24 sinks), sized by load (lp-1)
     - 8_cts
     - 3.364
     - 0.198
   * - as above, 16 free sinks over 100 um
     - 8_cts
     - 3.604
     - 0.203
   * - as above, gate leaves of 12 sinks, branches of 8
     - 8_cts
     - 3.487
     - 0.281
   * - derivative's clusters, tree skew target 0.3 ns
     - 8_cts
     - 3.608
     - 0.248
   * - lp-1: gates moved to their leaves' middle / branch at every gate /
       gate per half word
     - 11_finish
     - 3.580 / 3.422 / 3.947
     -
   * - lp-5 RTL: gates moved to their leaves / also a branch at every gate
       / also a tree skew target of 0.3 ns
     - 11_finish
     - 3.708 / 3.545 / 3.678
     - 0.439 / 0.466 / 0.493
   * - lp-6 RTL: as lp-6 / gate leaves ``clkbuf_16`` / gate leaves
       ``clkbuf_16`` and gates moved
     - 11_finish
     - 3.510 / 3.883 / 3.769
     - 0.481 / 0.387 / 0.355
   * - lp-6 RTL, gate leaves ``clkbuf_16`` and only ``clkbuf_16`` above
       the leaves (lp-7) / also gates moved / with gate leaves sized /
       buffer spacing 250 um
     - 11_finish
     - 3.460 / 3.814 / 3.752 / 4.111
     - 0.377 / 0.420 / 0.444 / 0.412
   * - lp-7 with a buffer after gates spanning past 350, 400 (lp-8: 350)
     - 11_finish
     - 3.408, 3.449
     - 0.351, 0.363
   * - without the queue's gates, for comparison: as lp-6 / gate leaves
       ``clkbuf_16`` / as lp-7
     - 11_finish
     - 3.486 / 3.500 / 3.248
     - 0.237 / 0.238 / 0.314

The tree builder balances every sink of its own, leaf inputs and gate clock
pins, to the latest one, and the gated branches are a gate deeper than the
free ones. Its result moved by a few hundred picoseconds between settings
that should differ by less, so each variant was judged by its report rather
than by its expected effect. Two findings held across the runs: allowing
``clkbuf_8`` above the leaves let the builder pad whole branches with chains
of them (with ``clkbuf_16`` gate leaves the insertion fell from 3.883 to
3.460 ns when it was barred, and from 3.500 to 3.248 ns without the queue's
gates), and a queue
gate that the placer leaves far from its leaves drives a long net slowly. The
buffer that lp-8 adds after such a gate, once the tree above is balanced,
cut its net's slew and took the insertion from 3.462 to 3.408 ns.

Without the queue's gates the insertion at ss was 3.248 ns, but sign-off gave
83.50 mW, 1.5 mW under the goal, so the gates stay and the level keeps 92 ps
of insertion margin.

Global route
------------

The global route of every low-power layout ended with overflow in the input
queue: 116 tracks on 78 gcell edges in lp-8, horizontal, near x = 570 um. Each
queue word's 32 flops lie across the bit slices of the read multiplexer, so
the leaf nets of 32 gated words run across the same rows. The derivative,
whose queue words were enable flops on free leaves, ended with none, and the
layouts without the queue's gates ended with 1 to 3 tracks. Padding the
queue's flops by 2, 4 and 6 sites in global placement (on lp-1's RTL) left
157, 242 and 65 tracks, so the padding was not kept. The detailed router
closed every layout with 0 violations, including the queue, and sign-off's
``routing`` and ``drc`` pass. Detailed routing was therefore started with
overflow on this level, which the flow's own practice does not allow; it is
listed as open.

Power recovery
--------------

On lp-8 the stage timed the routed design at +1.477 ns (flow's timing, ss),
sized 4,211 cells down by 1.5 % of their area, found 0.558 ns left by its own
estimate against the 0.60 ns margin, and took the sizing back. No cell
changed, and ``10_power_recovery`` equals ``10_detail_route`` but for the
loop's cells kept and no nets rerouted. On lp-4, with the margin reached, it
had sized 3,475 cells down for about 0.3 % of the cell area.

Sign-off of lp-8
----------------

A partial run with ``--record`` (``bench, size, rtl, mutants, placement,
routing, power, slack, sdc, constrained, exceptions, goals, electrical,
clocks, equiv``) passed every check it ran and wrote this level's rows of
``runs/signoff.csv``. The whole run is the release run, recorded in
``runs/release_1_2.rst``.

.. list-table:: Compact derivative (compact-2) and low-power revision (lp-8)
   :header-rows: 1

   * - Figure
     - Compact derivative
     - Low-power revision
   * - Power on the workload, tt (estimate on the macros' typical view)
     - 109.69 mW
     - 78.48 mW
   * - Setup at ss / tt / ff
     - +0.718 / +3.784 / +4.370 ns
     - +1.594 ns at ss (whole figures in the release record)
   * - Hold
     - +0.091 ns
     - +0.100 ns
   * - Insertion at ss / tt / ff (own report)
     - 3.273 / 1.826 / 1.233 ns
     - 3.408 / 1.873 / 1.257 ns
   * - Skew at ss / tt / ff (own report)
     - 0.239 / 0.135 / 0.105 ns
     - 0.351 / 0.198 / 0.136 ns
   * - Loop slack placed / routed
     - 5.563 / 2.011 ns
     - 4.681 / 2.314 ns
   * - Cells at synthesis (sign-off)
     - 47,525
     - 47,850
   * - Cell area (sign-off)
     - 647,148 um2
     - 642,601 um2
   * - Wire length (sign-off)
     - 2,558,880 um
     - 2,592,220 um

What was not done or not checked
--------------------------------

* The rotator's product registers (300 flops, 17.6 % duty), the dump's
  counters and the staged configuration were not gated.
* Detailed routing started with global-route overflow in the queue (above).
* The whole-level proof against B1 found no counterexample for wrong gate
  enables within 7 to 11 minutes; those bad inputs run at the module level
  (the low-power revision document).
* Each clock variant is one build at the flow's fixed seed.

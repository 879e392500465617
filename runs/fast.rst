Speed grade: layouts and sign-off
=================================

The speed grade is B1's function at 10.182 ns in A0's slot: A0's outline,
macro rows and grid, with the timing patch on B1's RTL and this level's
settings (``flow/settings/fast/``). The plan is the speed grade document; the
figures here are the runs'. Every layout ran at 8 threads (``FAST_THREADS``).

Timing before the patch
-----------------------

``make fast-study`` timed the released routed databases at 10.182 ns at ss in
the project's own session. The class table is in the speed grade document. In
short:

.. code-block:: text

   a0: build/flow/11_finish.odb, mode func, corner ss_100C_1v60, extracted wires, period 10.182000 ns
   drain into the lane register                         4    -0.883     -2.36
   rotator multiplier                                 132    -0.869    -59.51
   correlator lanes                                   550    -0.604    -89.33
   all                                               1006    -0.883   -225.71
   compact: ... all                                  1758    -1.609   -733.05

Synthesis
---------

B1's RTL synthesized for 10.182 ns gave 49,405 cells, unit by unit the size of
A0's netlist, because synthesis's estimate saw every class as met. With the
timing patch and synthesis built for a cycle 1.17 ns shorter
(``constraints/fast/synth.sdc``), the level has 52,140 cells and 514,472 um2
of cells (``build/fast/1_synth_units.rpt``). The floorplan stage started at
46.2 % in A0's core (A0 46.0 %).

.. list-table:: Cells by unit (registers), B1's RTL synthesized at 12.218 ns against the speed grade's
   :header-rows: 1

   * - Unit
     - B1
     - Speed grade
     - Change, um2 of cells
     - Cause
   * - correlator array
     - 28,700 (7,151)
     - 31,616 (7,151)
     - +6,288
     - the lanes' 16-bit adders and the group code's fan-out built for the
       shorter cycle
   * - rotator
     - 9,381 (1,101)
     - 10,438 (1,005)
     - +1,420
     - coefficient registers halved (208 to 104 flops), bank copies of the
       skid buffer's state (8 flops), the prefix adder, faster multipliers
       and sums
   * - stream port
     - 3,123 (1,504)
     - 3,230 (1,504)
     - +650
     - faster counts and ready
   * - dump
     - 2,745 (520)
     - 2,868 (520)
     - +412
     - faster squares and sums
   * - six bank slices
     - 1,955 (888)
     - 2,320 (888)
     - +1,208
     - faster add and saturate
   * - wipe-off, code replica, scheduler, rest
     - 1,627 (355)
     - 1,668 (355)
     - +478
     - faster NCOs
   * - total
     - 47,531 (11,535)
     - 52,140 (11,439)
     - +10,455 (2.1 %)
     -

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - fast-1
     - first layout: regions of the rotator and scheduler (x 930 to 1,235
       um) and of the north output registers; the loop's nets held during
       setup repair; the upper tree's repeaters every 400 um as A0
     - placed +0.357 ns; loop 3.230 ns placed, 2.945 ns at ``8_cts`` with no
       cell added on it; insertion at ss 3.515 ns, over 3.5 ns; global route
       335 tracks over on 290 edges, all at the rotator region's west edge
   * - fast-2
     - the region takes the rotator's logic as well as its registers (the
       flat netlist names only registers, so fast-1 held 1,185 cells and let
       9,622 spread west of the region); repeaters every 800 um
     - placed +0.783 ns; insertion 3.422 ns; global route 6 tracks over
       inside the rotator's multipliers (105 % at x 1,104 um, y 787 um), 3
       after repair
   * - fast-3 (routed)
     - routability-driven placement; the region 35 um wider (to x 1,270 um)
     - zero global-route overflow (tightest area 92 %); placed +0.291 ns,
       after the tree +0.880 ns, global route +0.556 ns; 0 routing
       violations; routed setup +0.958 ns and hold +0.102 ns in sign-off's
       ``slack`` check, ``electrical`` passed; insertion 3.298 ns at ss
       routed

No path class failed at any of the three placements (worst +0.357, +0.783
and +0.291 ns at detailed placement, estimated wires, ideal clocks), so the
class table of each is empty; the routed fast-3's worst slack by class is in
``runs/release_1_3.rst``. Placed utilization was 49.9 % in fast-1 and 49.8 % in
fast-3 at detailed placement, and 50.2 % in fast-3 routed (sign-off). fast-1 and fast-2 were not routed through
sign-off, so their power was not measured; fast-3 draws 129.4 mW on the
workload at tt (``make fast-power-report POWER_RUN=fast-3``), an estimate on
the macros' typical view.

Clock tree study
----------------

On fast-1's placement, the tree stage was run again with one setting changed
at a time, each judged by its own clock report at ss.

.. list-table::
   :header-rows: 1

   * - Setting
     - Insertion at ss
     - Skew at ss
   * - A0's settings (repeaters every 400 um)
     - 3.515 ns
     - 0.359 ns
   * - only ``clkbuf_16`` in the upper tree
     - 3.627 ns
     - 0.275 ns
   * - the builder's sink clusters of 4, 8 or 16 (200 to 500 um)
     - 3.697 to 4.062 ns
     - 0.271 to 0.423 ns
   * - leaves of 32 sinks over 150 um
     - 3.411 ns
     - 0.286 ns
   * - repeaters every 600, 700 and 800 um
     - 3.346, 3.332 and 3.260 ns
     - 0.288, 0.276 and 0.276 ns

Fewer repeaters on the 3 mm from the pin to the far corners took the most off,
with the clock-pin slew at tt near 97 ps in every case, so the level keeps
repeaters every 800 um. The same comparison on fast-3's placement, at the tree
stage:

.. list-table::
   :header-rows: 1

   * - Setting on fast-3's placement
     - Insertion at ss
     - Skew at ss
   * - repeaters every 400 um
     - 3.590 ns, over the cap
     - 0.314 ns
   * - every 600 um
     - 3.501 ns, over the cap
     - 0.278 ns
   * - every 800 um (fast-3)
     - 3.320 ns
     - 0.248 ns
   * - every 1,000 um
     - 3.306 ns
     - 0.242 ns
   * - every 800 um, leaves of 32 sinks over 150 um
     - 3.278 ns
     - 0.253 ns

The last two gain 14 and 42 ps over fast-3's setting, less than the 160 ps
that the builder's result moved between placements, so fast-3 was kept. The builder's result still moves with the placement
(3.260 ns on fast-1's, 3.422 ns on fast-2's, 3.320 ns on fast-3's), so the
margin is judged on each layout.

Scheduler loop
--------------

.. code-block:: text

   loop: 7_detail_place: worst slack 2.751 ns
   loop: 8_cts: worst slack 2.649 ns, 0 cells on the loop added after 7_detail_place.def, and 0 hold buffers
   loop: 9_global_route: worst slack 2.649 ns, 0 cells on the loop added after 7_detail_place.def, and 0 hold buffers
   loop: 11_finish: worst slack 2.441 ns, 0 cells on the loop added after 7_detail_place.def, and 0 hold buffers

The placed-to-routed loss of the worst path is 0.310 ns, against 3.1 ns in A0
and 4.6 ns in the compact derivative, and the largest loss of any end pin is
0.667 ns (``make fast-loop-compare``). The same added-cell count fails on A0's
tree stage, which has 25 repair cells on its loop (``make
fast-loop-added-bad``).

What was not run or not decided
-------------------------------

The whole-level proof against B1 (``make fast-b1-equiv``) on fast-3's placed
netlist ended without an answer:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1637 s;
   no-proof no relation between the registers was found
   equiv: FAIL, no answer (exit 2)

A second try with the unset registers chosen after the reset
(``unset_registers: chosen_after_reset``, 4 threads) ended the same way after
1,393 s. The level is proved module by module instead (the speed grade
document). The scheduler traces were not run on the level's netlist, as for
the other levels.

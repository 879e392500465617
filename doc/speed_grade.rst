Speed grade
===========

The speed grade, level ``chinaberry_acq-fast``, runs the acquisition clock at
98.208 MHz, six times the front-end sample clock, instead of 81.84 MHz. It
carries B1's function cycle for cycle at the ports and at the scheduler's
ports, in A0's slot, and is laid out afresh from B1's RTL with a timing patch.
At 1,024 cycles a millisecond the engine then crosses a millisecond of samples
in 10.43 us, about 96 times real time.

.. list-table:: Targets of the speed grade
   :header-rows: 1

   * - Item
     - Target
   * - Functional clock
     - ``acq_clk`` 10.182 ns in mode ``func`` at ss_100C_1v60, with A0's
       5 % OCV and its uncertainties (0.37 ns setup, 0.05 ns hold)
   * - Scan shift, ports, pin edges, link budgets, layers, drop, throughput,
       cells
     - as A0; the link budgets stay 4.9 ns (west) and 6.1 ns (north) outside,
       because the neighbours' own delays do not shrink with this clock
   * - Outline
     - A0's slot: die at most 2,615.10 by 1,874.08 um and 4,910,000 um²,
       width over height 1.3 to 1.5
   * - Clock tree
     - insertion at most 3.5 ns and skew within 0.6 ns over every register
       and macro clock pin at each corner, aiming at 150 ps of insertion
       margin at ss
   * - Scheduler loop
     - at least 1.0 ns of setup slack routed, with no timing exception

Its RTL is ``rtl/`` with B1's patch (``eco/b1_sched.patch``) and then the
timing patch ``fast/timing.patch``, which ``make fast-rtl`` applies to a copy
in ``build/fast/rtl``. The low-power revision's patch is not carried. The
layout runs A0's scripts with this level's settings (``flow/settings/fast``)
and its functional constraints (``constraints/fast/func.sdc``). Every target
of the A0 flow runs for this level as ``make fast-TARGET``.

Timing at the new clock
-----------------------

Before any change, the routed databases of A0 (route-5), B1 (b1-2) and the
compact derivative (compact-2) were timed at 10.182 ns in the project's own
timing session (one corner, ss_100C_1v60, wires extracted with the kit's
maximum rules). ``make fast-study`` repeats it: ``flow/failing_endpoints.tcl``
lists every endpoint below zero, and ``flow/failing_classes.py`` sorts them
into path classes by their start and end registers.

.. list-table:: Failing endpoints at 10.182 ns, before any change (endpoints, worst and total negative slack in ns)
   :header-rows: 1

   * - Class
     - A0 route-5
     - B1 b1-2
     - compact-2
   * - Rotator multiplier (``lane_tag.half`` to ``prod_*``)
     - 132, −0.869, −59.51
     - 132, −0.869, −59.51
     - 163, −1.609, −137.15
   * - Drain into the lane register (``shadow_out`` to ``lane_sum``)
     - 4, −0.883, −2.36
     - 4, −0.883, −2.36
     - 4, −1.171, −3.56
   * - Rotator add, shift and saturate (``prod_*`` to ``head_addend``,
       ``spare_addend``)
     - 152, −0.537, −35.96
     - 152, −0.537, −35.96
     - 242, −1.427, −161.55
   * - Coherent slice add and saturate (to ``mem_wdata``)
     - 74, −0.566, −16.67
     - 74, −0.566, −16.67
     - 106, −1.372, −51.73
   * - Dump squares (``cell_*`` to ``square_*``)
     - 7, −0.519, −1.67
     - 7, −0.519, −1.67
     - 23, −1.244, −15.48
   * - Dump add, shift and limit into ``power``
     - 13, −0.593, −2.43
     - 13, −0.593, −2.43
     - 14, −0.841, −3.46
   * - Noncoherent slice write data (``power`` to ``mem_wdata``)
     - 38, −0.494, −11.52
     - 38, −0.494, −11.52
     - 63, −0.871, −31.02
   * - Correlator lanes (group ``code`` to ``acc_*``, ``shadow_out``)
     - 550, −0.604, −89.33
     - 550, −0.604, −89.33
     - 1071, −0.984, −295.96
   * - Stream port (``read_pointer`` to ``in_ready``, counts)
     - 13, −0.673, −2.52
     - 13, −0.673, −2.52
     - 35, −1.045, −15.36
   * - Carrier NCO (``phase_*``)
     - 9, −0.654, −2.38
     - 9, −0.654, −2.38
     - 17, −1.033, −8.32
   * - Code replica (``code_fraction`` to ``g1``, ``g2``)
     - 14, −0.315, −1.36
     - 14, −0.315, −1.36
     - 20, −0.659, −9.48
   * - Scheduler loop (from ``u_bank_sched``)
     - none
     - 9, −0.073, −0.44
     - none
   * - All
     - 1006, −0.883, −225.71
     - 1015, −0.883, −226.15
     - 1758, −1.609, −733.05

``res_ready`` into the north output registers (+0.13 ns in A0) and the outputs
(+1.31 ns) pass, as do the macro read (+3.68 ns on the typical view, +3.26 ns
on the view scaled to ss, an estimate) and the macro inputs. Every class but
the loop is single-cycle arithmetic that the netlist built for 12.218 ns.
Synthesis met that clock by its own estimate of the layout with 0.08 ns to
spare, so it built small adders wherever it saw time. Synthesized for
10.182 ns, the same RTL of B1 still came out at the same size unit by unit
(49,405 cells against 47,920, the correlator 0.65 % larger), because the
estimate saw those paths as met: the estimate does not see the scan
multiplexers, the repair and the wire that the routed layout adds.

Changes by class
----------------

Each change keeps every request, grant and result on its cycle. The patch
file cites the class above each change.

.. list-table::
   :header-rows: 1

   * - Class
     - Change
     - Expected gain
     - Loop, clock tree, hold
   * - Every class
     - Synthesis builds for a cycle 1.17 ns shorter than the clock
       (``constraints/fast/synth.sdc`` adds that much setup uncertainty, for
       synthesis only), so that the adders of every class get carry networks
       for the layout's own delays. Sign-off, the layout and the proofs use
       the functional constraints alone.
     - 0.6 to 1.4 ns on the arithmetic classes; 52,140 cells against 49,405
       and 0.3 % more area
     - none
   * - Rotator multiplier (budget −1.66 ns)
     - The coefficients that each multiplier uses are selected from the
       phasor table a cycle ahead and registered (``coef_cos``,
       ``coef_diff``, ``coef_nsum``, four of each). The multiply then starts
       from registers. The rotator is held in a region.
     - 0.5 to 1.0 ns: the half select's 104 multiplexer selects and the
       multiplexer leave the cycle. If the class misses at placement, the
       coefficients' radix-4 digits are registered too.
     - No loop path. 104 flops replace the 208 coefficient flops of the
       table stage. No new hold path.
   * - Drain into the lane register
     - ``lane_sum`` is formed by a 17-bit parallel-prefix (Sklansky) adder
       module on the sign-extended operands, and the drain's head sits beside
       the rotator's region.
     - about 5 ns of the 6.86 ns ripple after the first carry
     - none
   * - Rotator add, shift and saturate (budget −1.48 ns)
     - Overflow is found on the sum before the shift, in parallel with it:
       for a shift s of 0 to 7 the sum saturates when its bits 23 down to
       15 + s are not all equal, and for s of 8 to 15 it never saturates.
       The saturated value is 0x8000 for a negative sum and 0x7FFF otherwise,
       and the field is taken from the arithmetic shift. This equals
       B1's ``saturate(rot >>> s)`` for every shift and every 24-bit sum.
     - 0.3 to 0.5 ns, the rest from synthesis's margin
     - The head register's enable is on the loop: the data side only
       shortens.
   * - Scheduler loop
     - In B1 the grant reaches 140 enables of the head entry (128
       ``head_addend`` and 12 ``head_tag`` flops). The skid buffer's state
       (``head_valid``, ``spare_valid``) is kept in a copy for each bank, so
       that each bank's load decision is logic of its own and the grant's
       fan-out splits into four branches of 32 to 44 enables, which
       synthesis can't merge. The branches are buffered at placement by the
       design-rule repair. After placement, every net on a loop path, from a
       register that reaches the scheduler to a data or enable pin of the
       scheduler's registers or of the rotator's registers that the scheduler
       reaches, is held (``set_dont_touch``) during setup repair after the
       clock tree, and during design-rule and setup repair on the global
       routes, so that the repair can only resize its cells. The nets are
       released for hold repair. Their slew and load are then judged by
       sign-off's electrical check alone. The loop report lists every cell on
       the loop's worst paths that placement did not have, hold buffers
       apart, and must list none at ``8_cts`` or routed.
     - removes the 3.1 to 4.6 ns that A0 and the derivative lost from
       placement to routing
     - The loop's enables keep their leaves.
   * - ``res_ready``
     - The north output registers are held in a region at the mouth of the
       channel below the result pins, so that ``res_ready``'s tree sits at
       the pins.
     - 0.3 ns
     - none

The half select's next value is the data input of the lane register's half
bit: 0 when a lane is taken from the drain, else 1 when the pipeline flows
with a valid lane, else the half that it holds. The coefficient registers
load every cycle, without an enable or a reset, from the phasors of the
current phase registers, so that they keep B1's lag of one cycle behind a
phase step. A coefficient register that held while the pipeline stalls would
miss a phase step that falls in the stall.

What this patch may not do: move a request, grant or result by a cycle, add a
multicycle or false path on the loop, or carry the low-power revision's clock
gates, which deepen the tree under the same insertion cap.

Floorplan
---------

The outline, macro rows and orientations, read faces into the band, grid and
pin edges are A0's, so that the core is 2,594.86 by 1,852.32 um (die
2,615.10 by 1,874.08 um). The B1 RTL synthesized at 10.182 ns gives a starting
utilization of 46.1 % in that core, against A0's 46.0 %. The region map
follows the data path rather than A0's, which held only the slice strips.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Why
   * - Slice strips, in front of each read face (as A0)
     - each bank slice
     - ``dout1``'s load limit of 27.6 fF
   * - Band centre, x from 930 to 1,270 um and y from 560 to 1,310 um,
       between the first and second column of coherent slice strips
     - rotator and scheduler, their registers with the logic in front of
       them
     - keeps the twelve multipliers together, the loop short, and the four
       coherent slices within about 400 um
   * - Band top at the channel below the result pins
     - the north output registers of the dump unit
     - ``res_ready``'s tree at the pins

The flat netlist names only the registers, so a region takes a unit's
registers and, where asked, the unnamed logic in front of them, walked back
from their inputs to the next named cell over nets of at most 64 pins. The
rotator's region holds about 10,800 cells at about 45 % of its area. Placement
swells cells where the global routes crowd, which the rotator's multipliers
need. The other units stay free: the correlator array fills the band on both
sides of the rotator, and the dump unit the band east of it.

Scheduler loop
--------------

Until this level's own builds measure their loss, a placement is judged
against 1.0 ns plus the clock tree's and extraction's share of the
derivative's loss, about 0.9 ns, so about 1.9 ns at placement. That allowance
has no room for the spread between builds, so it only screens: no layout is
taken as closed without a routed loop report of at least 1.0 ns, and the
placed and routed end pins are compared with ``make fast-loop-compare``. The
loop report also runs at ``8_cts`` and on the routed database with the placed
DEF as its reference, and fails on any cell of setup repair on the loop.
Once routed builds exist, the allowance is restated from their own loss.

Setup margin at ss
------------------

The flow repairs to 0.05 ns of setup slack at ss after the clock tree and
after global routing, and the level keeps at least 0.05 ns of sign-off setup
slack at ss. Sign-off's slack already carries the 5 % OCV, 10 % on the
typical-only SRAM views and the 0.37 ns uncertainty. The margin covers the
difference between the flow's extraction and sign-off's, which was under
50 ps on A0's worst paths; a larger margin would cost repair cells on the
loop's nets, which the post-tree repair must leave alone.

Verification
------------

The locked top testbench runs every case on the patched RTL (``make
fast-sim``) and, in sign-off's ``bench`` and ``gatesim`` checks, on the RTL
and the level's netlist. The four-state check runs on the patched RTL (``make
fast-xcheck``) and on the routed netlist, and the scan bench on the routed
netlist. The scheduler traces run on the level's scheduler (``make
fast-sim-sched``), which is B1's file unchanged, so they add nothing for the
patch, and they are not run on the netlist, as for the other levels.
Sign-off's mutants run on the patched RTL.

The patched RTL is proved equal to B1's, cycle for cycle from reset, module
by module. The patch changes only the rotator and adds the prefix adder that
the rotator instantiates, and ``make fast-b1-same`` checks that every other
module is B1's, file for file. ``make fast-b1-equiv-units`` proves the rotator
against B1's rotator from its reset, with registers free to differ, so that
the coefficient registers moved a cycle ahead and the copies of the skid
buffer's state are related to B1's by the proof itself. Five wrong changes
must each give a counterexample there (``make fast-b1-equiv-bad``): the
coefficients selected by the half that the lane register holds now (a cycle
late), a coefficient register that holds during a stall, the saturation mask
shifted by one bit, one bank's copy of the head's load decision differing
from the others, and the bank copies' state stepping as if a product were
always valid, a mutant that the top testbench lets through. Together with the
placed netlist's proof against the patched RTL (``make fast-flow-equiv``) and
sign-off's proof of the routed netlist, this ties the layout to B1's RTL.

The proof of the whole level against B1's RTL (``make fast-b1-equiv``) ran
out of its 1,800 s without an answer on the placed netlist of fast-3: the
search found no relation between the registers of the two designs. It is not
run in CI or in ``make signoff``, and it stays open.

Clock tree
----------

The slot, the clock pin and the tree's structure are A0's, whose insertion at
ss was 3.387 ns, 113 ps inside the cap. The path from the south pin to the far
corners of the band is about 3 mm of wire, and the upper tree's repeaters
stood every 400 um. This level puts them every 800 um, which clkbuf_16 drives
on met4 within the slew limits, so that fewer stages lie on that path. On one
placement, 400 um gave 3.515 ns at ss and 800 um 3.260 ns, with the
clock-pin slew at tt near 97 ps in both. Every clock change is judged by the clock report of its own layout.

The cap and the aim are judged on the project's clock report of the routed
database (``make fast-clock-report CLOCK_STAGE=11_finish``), whose latest sink
counts every register and macro clock pin with the derates off; the report
prints the aim's line beside the cap's. The released layout fast-3 reaches
3.298 ns at ss after routing (1.840 ns at tt, 1.237 ns at ff), so it keeps
202 ps of insertion margin, inside the aim of 150 ps, with a skew of
0.313 ns. Sign-off's own figure for the same run, the mean arrival at the
port registers, is 3.227 ns.

The aim is met on fast-3 only. With the same setting the builder's result
moved with the placement: 3.260 ns at the tree stage on fast-1's placement,
3.422 ns on fast-2's (78 ps of margin, an aim missed) and 3.320 ns on
fast-3's. On fast-3's placement the repeater distance was judged again: 400 um
gave 3.590 ns and 600 um 3.501 ns, both over the cap, 800 um 3.320 ns and
1,000 um 3.306 ns; 800 um with leaves of 32 sinks gave 3.278 ns. The latest
sinks are still set by the wire from the south pin to the far corners of the
band, so every layout of this level must be judged again by its own report.

Power and drop
--------------

Power on the workload rises with the clock, to about 130 mW by scaling A0's
dynamic share, and the static drop to about 0.45 %. Both are reported, not
bounded.

Spare cells and revision M1
---------------------------

From release 1.4 the level's base carries 77 clusters of spare cells, placed
after global placement and fixed once legal, so that a later change costs
metal and via masks only (the spare document). Revision M1,
``chinaberry_acq-fast-m1``, is the first such change: the late-window count of
the specification, built from 60 spares by the ECO stage ``make m1-eco`` on
this level's routed database. The spares cost the level 0.18 ns of setup at
ss in sign-off (+0.779 ns on fast-4 against +0.958 ns on fast-3), 0.15 ns of
loop slack and 21 ps of insertion (``runs/fast_m1.rst``).

The project's own timing session reads the worst setup path 0.29 ns worse
than sign-off on this level (+0.489 ns against +0.779 ns on fast-4, +0.667
against +0.958 ns on fast-3), against 66 ps on A0. The whole gap is
extraction: the router's extraction with the max rules gives small nets about
a third more capacitance than sign-off's extractor with the same rules, and
the worst path here is a chain of small gates on short nets (the dump's
squares), where A0's is a chain of full adders whose delay is mostly their
own. Timing the flow's session on sign-off's SPEF gives sign-off's figure to
within 1 ps on fast-4, fast-3 and A0. The placement judgments of this level
therefore carry about 0.29 ns of pessimism.

The reset tree in mode ``shift`` is a chain of 35 buffers and the bypass mux
on fast-4 (37 on fast-3), which leaves +6.000 ns of recovery at ss against
A0's +9.623 ns, and +1.205 ns of recovery in mode ``func``. It is built one
level a stage by the repair's guard on nets ahead of set and reset pins,
which puts a larger buffer behind each flagged driver and shrinks the driver:
the tree is 10 cells deep after global placement, 22 after detailed
placement, 30 after the tree stage and 36 after global routing. fast-4 keeps
it. Holding the reset tree's nets after detailed placement, as the loop's
nets are held, kept it 22 deep at the tree stage in a trial run of that stage
alone, which was not carried through routing.

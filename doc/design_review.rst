Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. Each finding below was worked as
a concrete case, and the plan was fixed before the RTL was written. A second
set of cases (C1 to C6) was raised against the plan later, by reading alone,
and was settled in the specification before the units concerned were built.

The last column names the test or run that covers each case. A bench run
``NAME`` is the case ``NAME`` of ``tests/cases``, played by
``tb/chinaberry_acq_tb.sv`` in one of the runs that ``design.json`` lists.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - North link with ``res_ready`` only registered: the sender decides from a
       ready two cycles old, so a word is taken twice when the sink holds ready
       high, or withdrawn when it drops it.
     - high
     - ``res_ready`` drives only the load enable of the north output
       registers. Inside budget 12.218 - 6.1 - 0.37 = 5.75 ns.
     - bench run ``backpressure`` (random ``res_ready``) and every other run
       (``res_ready`` held high), each word counted once; sign-off ``slack``
       in ``func`` at ss, which times ``res_ready``
   * - R2
     - End of a search: with the lanes gated by the stream's stall, the last
       millisecond never drains after the last sample, and ``done`` never rises.
     - high
     - Each group's gate follows the valid bit that travels with its samples;
       the drain chain has its own gates.
     - bench run ``stream_stop``
   * - R3
     - Short windows: the boundary at 1,024 cycles reloaded the chain before the
       last lanes had left.
     - high
     - A group writes its shadow registers only when the chain is free,
       otherwise the correlator waits at the boundary.
     - bench run ``short_windows``; pipeline ordering model
   * - R4
     - B1's win needs a hold in the rotator and chain of about 340 muxes, far
       beyond an ECO of 40 gates.
     - high
     - A0 builds the hold behind a two-entry skid buffer and uses it for the
       ordering rules; B1 changes only the grant rule.
     - scheduler unit bench (refusals in A0 traces); the B1 ECO added 11
       gates and 3 flops and moved no cell (``runs/signoff_b1.rst``)
   * - R5
     - A configuration sent before the previous search's samples hangs the west
       link.
     - medium
     - A configuration is taken at any time and aborts a search that is taking
       samples; every configuration gives one result packet.
     - bench runs ``abort`` and ``config_first``
   * - R6
     - Slices at the plan's hub lie 506 um of wire from the ``dout1`` pins of
       ``u_coh0`` and ``u_coh2``, about 69 fF against a 27.6 fF limit.
     - medium
     - Each slice sits on its macro's ``dout1`` span; rotator and scheduler sit
       between the slice strips.
     - floorplan check in CI (read registers within 100 um of ``dout1``);
       sign-off ``electrical`` (passed on runs route-4 and release-1)
   * - R7
     - Back-to-back searches give about 1,031 cycles a millisecond from the
       fixed overhead of each search.
     - medium
     - The figure is the grid's rate within a search; the overhead is
       specified and reported.
     - bench run ``workload`` prints ``cycles_per_ms`` (1,024) and the
       search overhead (1,210 cycles)
   * - R8
     - Groups of 16 lanes allow only 112 or 128 lanes within 104 to 128.
     - medium
     - Groups of 8.
     - cell count by unit at 104 lanes (``1_synth_units.rpt`` of the
       synthesis stage)
   * - R9
     - The cell ceiling passes a netlist far above the estimate, and no goal
       bounds insertion delay or skew.
     - medium
     - Not changed: the ceiling is the specification's. The project counts
       cells by unit and measures insertion and skew over registers and macro
       clock pins with its own script.
     - cell count by unit; ``make clock-report`` after the tree and after
       routing
   * - R10
     - Clock insertion of 3.1 to 3.7 ns against 3.5 ns with default buffering
       to sinks 2.9 mm from the pin.
     - medium
     - A placed, balanced trunk of large clock buffers from a root in the band
       centre.
     - ``make clock-report`` on the clock trees of ``runs/clock_tree.rst`` and
       on the routed layouts of ``runs/first_signoff.rst``
   * - R11
     - A reset of the block alone in mid-packet makes the stream port read a
       payload word as a header.
     - medium
     - Headers carry a sync code, and after reset the port waits for the
       alignment sequence (C5).
     - bench runs ``reset_before`` and ``reset_after`` (reset inside a
       sample packet, a word offered in the first cycle after release) and
       ``reset_payload``
   * - C1
     - B1 grants the dump one bank while the other three banks take the
       accumulate; the rotator holds and the next cycle adds the same sums
       again in those three banks.
     - high
     - An accumulate is granted in all four banks or in none.
     - one ``acc_take`` serves all four banks in the RTL and in the B1 patch;
       the B1 scheduler traces (``make sim-sched-b1``); pipeline ordering
       model with per-bank grants switched on shows the double add
   * - C2
     - The next satellite's configuration, sent after all of a search's
       samples, aborts the search in its final drain and dump.
     - high
     - Once a search has taken its last sample, a configuration waits until the
       search's result packet has been taken.
     - bench runs ``b2b`` and ``wait_result`` (eight timed header races)
   * - C3
     - ``in_ready`` followed only the queue's free count, so a configuration
       that must wait had nowhere to wait, and one that aborts a search could
       follow old samples still queued.
     - high
     - Every word passes through the queue and is parsed at its output; a
       waiting configuration holds the link back.
     - bench runs ``held_result``, ``abort_queue`` and ``headers``
   * - C4
     - The fixed code rate lets the peak of a satellite with Doppler move
       across lanes during a long search.
     - medium
     - The configuration carries the code rate with 32 fraction bits.
     - bench run ``code_doppler`` (9 kHz over 120 ms, peak in one lane)
   * - C5
     - After a reset in mid-packet, a sample word can equal a valid header.
     - medium
     - After reset the port discards every word until a four-word alignment
       sequence.
     - bench run ``reset_payload``
   * - C6
     - Coherent sums wrap in 16 bits and hide a strong signal.
     - medium
     - The coherent addition saturates I and Q separately.
     - bench runs ``saturate`` and ``coherent_limits`` (all four limits)

Compact derivative
------------------

The derivative's plan (the section "Compact derivative" of the floorplan
document) was reviewed twice, each time by a reviewer given only the
requirements and the plan. The first review took a draft outline, near square
and at most 3.6 mm2, with the noncoherent macros turned by 90 degrees in the
east corners, and raised D1 to D4; the outline and the plan were changed as
below. The second review took the plan as now written, before the first
layout, worked the outline, areas, pin spans, channels, clock, loop wires and
supply through it, and raised N1 to N7, which were settled in the plan before
the layout started, and N8, a wrong reason in A0's plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - A turned noncoherent macro's ``dout1`` face (32 pins over 387 um)
       points west or east. Facing west, 20 pins lie more than 100 um from any
       legal site, the worst 268 um away: about 38 fF of wire and pin against
       the 27.6 fF limit.
     - high
     - No macro is turned. The outline keeps A0's shape (1.3 to 1.5), so two
       rows of three fit with A0's orientations and every read face looks
       into the band.
     - floorplan check of the derivative (``make compact-flow-check``: macro
       orientations, read registers within 100 um of their pins); sign-off
       ``electrical`` on the ``dout1`` nets
   * - D2
     - A turned macro's met4 ring bars run parallel to the met5 stripes, so a
       via needs a stripe within 0.28 um of a bar, and on the 61.2 um pitch
       one supply of each turned macro stays unconnected.
     - high
     - No macro is turned (D1).
     - the power grid stage's stop on an open supply and on a split net;
       sign-off ``grid``
   * - D3
     - The placeable area falls from about 2.6 to about 1.4 mm2. A0's region
       map would put the correlator (57 % of the cell area) into the west part
       of the band at over 80 % density while the east stays near 25 %.
     - medium
     - Regions are derived by area in the floorplan document, and the
       placer's target density caps every part of the band: 0.60 in the first
       layout, whose global route overflowed around the packed rotator, then
       0.50 with routability-driven placement (highest tile 0.56).
     - placement density map and global-route congestion in the derivative's
       run record; its worst path from the shadow chain into the rotator
   * - D4
     - At most 3.6 mm2 of die means at least 62.8 % starting utilization, and
       the requirements' 1.4:1 lay outside the draft's 1.0 to 1.2.
     - low
     - The derivative's outline goals replace A0's 46 % and 1.4:1 for this
       level only: die at most 3,750,000 um2, width over height 1.3 to 1.5.
       The plan's die is 3,725,073 um2 at 1.399:1, 60.7 % at the start.
     - sign-off ``goals`` of the derivative; the floorplan check's die lines
   * - N1
     - The plan's read spans were 44.6 um west of the LEF's ``dout1`` pins. A
       strip drawn over them would leave ``dout1[28]`` to ``dout1[31]``
       outside, and the register of ``dout1[31]`` could land 113 um from its
       pin.
     - medium
     - The spans are restated from the LEF (x = 206.0 to 593.3, 949.4 to
       1,336.7 and 1,692.8 to 2,080.1 um). The placement script draws each
       strip from the pin boxes by query, as for A0.
     - floorplan check of the derivative (read registers within 100 um)
   * - N2
     - The plan said the shorter met5 stripes lower the drop. With the
       logic's power in 55 % of A0's placeable area, the stripe drop rises
       about 1.4 times and the rail drop about 1.8 times.
     - medium
     - The plan scales A0's signed-off 0.384 % by 1.8 and expects under
       0.7 %, against the 3 % limit.
     - sign-off ``ir`` of the derivative
   * - N3
     - The unit ranges left out the slice strips inside them: the correlator
       needs about 984 um of band, not 930, and the rotator with the
       scheduler about 302 um, not 290.
     - low
     - The widths include the strips; the ranges are moved east.
     - placement density map in the derivative's run record
   * - N4
     - The north row stands 47.12 um inside the core, not 50 um, and the
       outer faces carry mostly the write port's pins, not the read address.
     - low
     - The text gives both insets and the pins of the outer faces. The
       routes fit, so the outline is not changed.
     - floorplan check (row insets); sign-off ``routing``
   * - N5
     - The reason given for moving the scan pins (no room clear of the
       keep-out) holds for the chosen channel too, which has no width clear
       of its keep-outs.
     - low
     - The reason is restated: the west strip has 12.4 um clear of its
       keep-out, less than 34 pins need on the met2 pitch, while the channel
       holds no cells, so its pins need no clearance.
     - floorplan check (scan pins between ``u_coh3`` and ``u_nc1``)
   * - N6
     - The width sum in the outline text (60 um gaps, 40 um east) did not
       match the table's 52.44 um west strip.
     - low
     - The text uses the placed 60.26 um gaps and 40.02 um east clearance.
     - floorplan stage log of the derivative
   * - N7
     - A register placed in the rows north of the north macro row would lie
       about 3.1 mm of wire from the clock pin, not 2.6 mm.
     - low
     - Not changed. Those rows are 7 um deep outside the keep-out, and the
       clock limit counts every register wherever it lands.
     - clock report of the derivative at each corner (``make
       compact-clock-report``)
   * - N8
     - A0's plan gave the 6.9 um grid of the macros' top edges as keeping the
       met4 tracks clear of the SRAM's met4 shapes, but met4 runs upright, so
       a vertical offset cannot move its tracks.
     - low
     - The floorplan document now states the offset as an empirical rule
       whose mechanism is not derived. The layouts keep it, since they route
       clean with it.
     - sign-off ``routing`` and ``drc`` of A0, B1 and the derivative

Low-power revision
------------------

The plan's section on the low-power revision and its draft limits were
reviewed once against the budgets and at mode changes, by a reviewer given
only the requirements, the plan and the derivative's sign-off power table.
The draft set the goal at 95.0 mW and took the macros' share as fixed; the
goal and the plan were changed as P1 to P5 state. The plan as now written
(the low-power revision document) was reviewed again by a reviewer given the
requirements, the plan, the derivative's power and enable-duty reports and
the patched RTL, after the first routed layout (lp-1), whose figures the plan
then quoted. That review raised L1 to L7. The plan was corrected as below and
now quotes the released layout (lp-8); the changes to the clock tree that
followed the review were not reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The draft called the macros' 45.3 mW fixed. Of it, 18.0 mW is the
       limits' 3 mW a macro, and 27.3 mW is the view's charge on every edge
       of every port clock, selected or not, while the workload selects a
       coherent macro's ports on about 21 % of cycles and a noncoherent
       one's on 3.5 %. Without a gate there, the draft's other levers
       reached 13 to 14 mW against the 14.7 mW needed.
     - high
     - A clock gate for each macro port inside the SRAM wrapper, enabled by
       the port's select, test enable on ``scan_en``, in place of the pin's
       one-sink leaf. The goal was set from the full plan at 85.0 mW.
     - power report by share and unit of each layout (``make
       lp-power-report``); the own clock report at the macro clock pins at
       each corner; the read-select check (``make lp-sim``, ``make
       lp-sim-bad``)
   * - P2
     - The draft counted the whole stream port (1,504 flops, 6.2 mW) as the
       queue, which is 1,024 flops. The rotator's spare entry loads every
       cycle, so a gate there saves nothing, and leaves stopped by a gate
       were counted again under tree sizing.
     - medium
     - Each group is judged by its enable duty on the workload. The spare and
       head entries stay ungated, and a stopped leaf is counted once.
     - enable duty by group (``make compact-enable-duty``); power by unit
       before and after in the run record
   * - P3
     - The loop ends at the rotator's head register. Gating it would move the
       loop's end to the gate's enable, timed against a clock about 1.2 ns
       earlier, and a loop report that times only register pins would not
       see it.
     - medium
     - No end pin of the loop is gated, and the loop report counts the
       enable of every clock gate that the scheduler reaches. It finds the
       six read gates, with no loop path into any of them.
     - ``make lp-loop-report`` at placement and after routing, with
       ``make loop-report-bad``
   * - P4
     - The draft bounded insertion and skew nowhere at the new level, yet
       gates and smaller leaves spend exactly those figures.
     - medium
     - Not sign-off goals, because sign-off's latency and skew count
       registers only. The own clock report, loop report, scan shift and
       four-state check run on this level's database in ``make signoff``.
     - ``make lp-clock-report`` at ss, tt and ff, with ``make
       clock-check-bad``
   * - P5
     - Sign-off compares the level's netlist with its own patched RTL, so a
       wrong gate enable that no testbench run exercises would sign off.
     - medium
     - The level's netlist is proved equal to B1's RTL with the gates taken
       as enables and the gated macro ports folded into their selects, in CI
       on the placed netlist and in ``make signoff`` on the routed one. The
       two changed modules are also proved alone, and there a queue word's
       gate shut in the cycle of an abort, and read gates opened on the write
       enable, each end in a counterexample. The same faults given to the
       whole-level proof gave no answer in 7 to 11 minutes.
     - ``make lp-b1-equiv``, ``make lp-b1-equiv-units`` and the bad inputs
       ``make lp-b1-equiv-bad``
   * - L1
     - The power-recovery stage sized cells down to 0.05 ns of its own
       slack. The flow's and sign-off's slack have differed by 0.29 ns on a
       path, so sign-off could end below the 0.3 ns that the plan keeps at
       ss, and nothing held the scheduler loop to its 1.0 ns.
     - high
     - The stage keeps 0.60 ns and leaves every cell of the loop's fan-in as
       routed. The loop is reported on the routed database after the stage.
     - ``make lp-loop-report LOOP_STAGE=11_finish`` in ``make signoff``;
       sign-off ``slack``
   * - L2
     - The plan said that paths from ``link_data`` into the gated queue gain
       hold slack. The queue's flops capture later, so those paths lose it,
       by the gate's delay at ff and the smaller hold time of the plain flop
       that replaced the enable flop.
     - medium
     - The plan now states the direction. The repair after the clock tree
       pads those paths, and sign-off's hold at ff covers them.
     - sign-off ``slack`` (hold at ff, +0.100 ns in lp-8)
   * - L3
     - A queue gate and its leaf below the tree's sinks add about 0.8 ns at
       ss to the queue's flops, against 227 ps of insertion margin, and the
       plan gave no measured insertion.
     - medium
     - The tree builder balances the gated branches by delaying the free
       ones. The level bars ``clkbuf_8`` above the leaves, keeps the gate
       leaves at ``clkbuf_16`` and buffers a gate whose net spans past
       350 um, which gives 3.408 ns at ss (lp-8). The plan quotes the
       measured report; the record lists the layouts tried. The margin of
       92 ps stays open in the README.
     - ``make lp-clock-report CLOCK_STAGE=11_finish``
   * - L4
     - 23 mW of the saving rests on the macro's typical-only view, which
       charges every port-clock edge alike, and the plan did not mark it as
       an estimate.
     - medium
     - The macro rows and every total that includes them are marked as
       estimates in the plan, the run record and the README.
     - the documents
   * - L5
     - The read-select check ties the slices' use to ``valid_d2``, which is
       the select delayed by construction, and the testbench's macro model
       never drives ``dout1`` unknown, so a stale word passes every
       simulation.
     - low
     - Not changed: the testbench and its models are locked. The plan
       states what the check follows and what it cannot see, and its bad
       input is a slice that leaves the select's pipeline.
     - ``make lp-sim-bad``
   * - L6
     - The proof against B1 took the synthesized netlist, which no proof
       ties to the patched RTL, so the stated equality did not follow.
     - low
     - The proof takes the placed netlist in CI, which ``make
       lp-flow-equiv`` proves equal to the patched RTL, and the routed one in
       ``make signoff``, which sign-off proves equal to it.
     - ``make lp-b1-equiv``
   * - L7
     - Some small figures were understated: the products' gate would save
       about 1.0 mW, and the dump's counters and the staged configuration
       about 0.4 mW each.
     - low
     - Corrected in the plan. None of them is needed for the goal.
     - the plan

Speed grade
-----------

The plan's section on the speed grade and its draft limits were reviewed once
against the budgets by a reviewer given the requirements, the plan, the draft
limits and the released records, which raised S1 to S5. The draft took its
path classes from A0's five worst endpoints a group, blamed the drain path on
wire, budgeted the multiplier from A0 alone and bounded the outline by area
and aspect only. The first text of the speed grade document, with the timing
of the three routed databases at the new clock by class, B1's RTL synthesized
at 10.182 ns and the two modules of B1 that it changes or depends on most, was
reviewed before the first layout of the level by a reviewer given the
requirements, the plan, the limits and those reports. That review raised V1
to V11. Their fixes were in the first layout's scripts and settings, and the
plan's text was corrected as below while that layout ran. The plan
then changed with the layouts (the rotator's region takes its logic,
routability-driven placement, repeaters every 800 um in the upper clock
tree, the proof against B1 made module by module), and the plan as changed,
with the first routed layout's records and the timing patch, was reviewed
again by a reviewer given the requirements, the plan, the earlier findings,
the patch, the make rules and those records. That review raised W1 to W7.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Drain into the lane register, ``shadow_out`` to
       ``u_rotator.lane_sum[15]``: +1.153 ns in A0, −0.88 ns at 10.182 ns.
       The two sit about 0.2 mm apart; 6.86 ns of the 9.51 ns path lie after
       the first carry of the 17-bit ``drain_i + drain_q``, a chain of full
       adders.
     - high
     - A parallel-prefix adder for ``lane_sum``, with the drain's head beside
       the rotator's region.
     - the class table of the level's placement and routed database
       (``make fast-study``)
   * - S2
     - Rotator multiplier, ``lane_tag.half`` to ``prod_*``: the compact
       derivative signed it off at +0.718 ns (+0.428 ns in the project's own
       timing), −1.32 to −1.61 ns at 10.182 ns.
     - high
     - Budget −1.66 ns. The selected coefficients are registered a cycle
       ahead, synthesis builds for a shorter cycle, and the rotator is held
       in a region.
     - the class table; the top testbench (``make fast-sim``) and the proof
       against B1's rotator (``make fast-b1-equiv-units``)
   * - S3
     - Every A0 endpoint below +2.036 ns fails at 10.182 ns, and only the
       five worst a group had been listed.
     - high
     - A0, B1 and the compact derivative were timed at 10.182 ns before the
       patch, every failing endpoint sorted by class (1,006, 1,015 and 1,758
       endpoints), each class given a fix.
     - ``make fast-study`` on route-5, b1-2 and compact-2, in the plan
   * - S4
     - The derivative's placed loop (5.563 ns) becomes 3.53 ns at 10.182 ns,
       and a repeat of its 4.6 ns loss leaves about −1.0 ns routed.
     - medium
     - Every net on a loop path is held during setup repair after
       placement, and the loop report fails on any cell added on the loop
       after placement. A routed loop report of at least 1.0 ns decides.
     - ``make fast-loop-report`` at ``7_detail_place``, ``8_cts`` and
       ``11_finish``; ``make fast-loop-compare``
   * - S5
     - Area at most 4,910,000 um² with width over height 1.3 to 1.5 allows
       dies 67 um too tall or 96 um too wide for A0's slot.
     - medium
     - The limits bound die width and height by A0's.
     - sign-off ``goals``; the floorplan check
   * - V1
     - Most classes were left to synthesis, but B1's RTL synthesized at
       10.182 ns came out at the same size unit by unit, because
       synthesis's estimate saw those paths as met. They hold 718 of A0's
       1,006 failing endpoints.
     - high
     - Synthesis builds for a cycle 1.17 ns shorter than the clock (a
       synthesis-only constraint file), and each class is checked at the
       first placement.
     - the class table of the level's placement
   * - V2
     - The loop's hold covered ``acc_take`` and its named nets, but
       synthesis forms the grant's fan-out in gates beside ``take``, and the
       fan-in side was unheld too: A0's routed worst loop path gained a
       repair buffer between ``sweep_run`` and the grant.
     - high
     - Every net on a path from a register that reaches the scheduler to a
       data or enable pin of the loop is found by query, as the loop report
       finds them, and held.
     - ``make fast-loop-report`` at ``8_cts`` with the placed DEF as
       reference; the same report fails on A0's ``8_cts`` (25 added cells)
   * - V3
     - The repair on the global routes runs after the tree too, and nothing
       checked it before the routed database.
     - high
     - The loop's nets are held during that setup repair as well, and the
       loop report with the placed reference runs on the routed database.
     - ``make fast-loop-report`` at ``11_finish``
   * - V4
     - The multiplier's "about 300 pins" were the product registers'
       enables, not the half select, which drives 104 multiplexer selects,
       so the expected gain was overstated against a need of 1.66 ns.
     - medium
     - Expected gain restated; the coefficients' radix-4 digits are to be
       registered too if the class misses at placement.
     - the class table of the level's placement
   * - V5
     - The add, shift and saturate change gives 0.3 to 0.5 ns against a need
       of 0.59 ns (A0) to 1.48 ns (compact derivative).
     - medium
     - Synthesis's shorter cycle covers the rest; the class is judged at
       placement.
     - the class table of the level's placement
   * - V6
     - Saturation from the bits above the kept field, as first written,
       misses the field's top bit: with a shift of 0 and a sum of 0x008000,
       B1 gives 0x7FFF and that form 0x8000.
     - medium
     - The exact rule is written in the plan: for a shift s of 0 to 7 the
       sum saturates when bits 23 down to 15 + s are not all equal, for 8 to
       15 never. The RTL follows it.
     - ``make fast-b1-equiv-units``; the mask's bad input in ``make
       fast-b1-equiv-bad``
   * - V7
     - The next value of the half select was not written down, and natural
       forms fail: a toggle on advance, and an enable on the coefficient
       register, which misses a phase step during a stall.
     - low
     - The rule is written in the plan, and the coefficient registers load
       every cycle.
     - the bad inputs of ``make fast-b1-equiv-bad`` (late select, held
       coefficient)
   * - V8
     - The 150 ps insertion aim had no mechanism: the slot, pin and tree are
       A0's, which reached 113 ps, and the tree's upper buffers stood where
       the rotator region now is.
     - medium
     - The aim stays open from the start at A0's figure; every clock change
       is judged by its own clock report.
     - ``make fast-clock-report``
   * - V9
     - The rotator region (x from 905 um) overlapped the first column of
       coherent slice strips, which end at 925.9 um.
     - low
     - The region starts at 930 um.
     - the placement log (regions and strips)
   * - V10
     - The 1.9 ns allowance at placement has no room for build-to-build
       spread, and never binds at an expected 3.5 ns.
     - low
     - The routed loop report decides. Design-rule misses on the held nets
       are left to sign-off's electrical check.
     - ``make fast-loop-report`` at ``11_finish``; sign-off
       ``electrical``
   * - V11
     - Comparable wrong changes given to a whole-level proof against B1
       ended with no answer after 7 to 13 minutes.
     - low
     - The wrong changes run on the rotator's own proof from reset, and a
       proof without an answer counts as a failure. The whole-level proof
       did end without an answer on fast-3 (1,637 s), so the level is proved
       module by module, and the whole-level proof stays open.
     - ``make fast-b1-equiv-bad``; ``make fast-b1-same``
   * - W1
     - The rotator's proof compared a netlist synthesized from the patched
       rotator with B1's RTL, and nothing proved that netlist equal to the
       patched RTL, so the chain rested on a second synthesis run.
     - medium
     - The rotator's netlist is proved equal to the patched RTL first, then
       to B1's RTL, in the same target; each wrong change must reach the
       second proof and fail there.
     - ``make fast-b1-equiv-units``, ``make fast-b1-equiv-bad``
   * - W2
     - With repeaters every 800 um the insertion at the tree stage moved
       from 3.260 to 3.422 ns between placements, wider than the aim's
       150 ps, and no check printed the aim; the repeater distance had been
       compared on fast-1's placement only.
     - medium
     - The cap and the aim are judged on the routed clock report, which now
       prints the aim's line (its bad input reports a 99 ps margin as
       missed); fast-2's miss of the aim is recorded; the distance was
       judged again on fast-3's placement (400 and 600 um over the cap).
     - ``make fast-clock-report``, ``make fast-clock-aim-bad``;
       ``runs/fast.rst``
   * - W3
     - The largest loss of one end pin is 0.667 ns, not 0.645 ns, and the
       clocks' share of the worst path's loss is the 5 % derate on the
       unshared tree, not skew.
     - low
     - Corrected; the allowance is 1.67 ns.
     - ``make fast-loop-compare``
   * - W4
     - The whole-level proof's figures and status were stated
       inconsistently (1,800 s against 1,637 s; a comment said it ran in
       ``make signoff``).
     - low
     - One statement everywhere: its search used up its share of the
       1,800 s budget at 1,637 s without an answer, and it runs nowhere.
     - the plan, ``runs/fast.rst``, the run table
   * - W5
     - The loop's nets are held during design-rule repair on the global
       routes too, not only during setup repair as the plan said.
     - low
     - The plan says so; their slew and load are judged by sign-off's
       electrical check, which passed on fast-3.
     - sign-off ``electrical``
   * - W6
     - The grant reached 140 enables in B1 (128 ``head_addend`` and 12
       ``head_tag``), and bank 0's branch drives 44, not 33 or fewer.
     - low
     - Corrected in the plan and the patch's comment.
     - the plan
   * - W7
     - The scheduler traces run on the scheduler alone, which is B1's file
       unchanged, and on no netlist, though the plan said both.
     - low
     - The plan says what each bench covers: the top testbench on the RTL
       and on the netlist (sign-off), the traces on the scheduler's RTL.
     - ``make fast-sim-sched``; sign-off ``bench``, ``gatesim``

Spare cells and revision M1
---------------------------

The plan's section on spare cells and the metal-only revision M1 was reviewed
against the requirements before design work, which raised E1 to E3. The
spare plan (the spare document) and the ECO stage were then reviewed by a
reviewer given the requirements, the plan, the speed grade's records and the
scripts. That review came after two trial layouts with spares, which had been
run to measure what M1's logic needs once mapped onto the spare kinds (trials
s2 and s3 in the run table), and before the recorded base, fast-4. It raised
F1 to F8, whose fixes are in fast-4's scripts and in M1's ECO stage, m1-1.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A field that counted the anti-starvation rule's refusals reads
       min(63, 21 (N - 1)) on ordinary 10 ms searches, since the rule refuses
       21 accumulates at every window boundary, so it saturates in four
       windows as short windows do.
     - high
     - The field counts the windows whose dump could not start at their
       ``landed`` pulse. With windows of 2 ms or more it is 0. With 1 ms
       windows at full rate the reference model and M1's RTL give N - 3: B1's
       rule lets the first three dumps finish in time, so the count rises
       from the fourth window, not the second as the plan first said.
     - ``make m1-sim`` (rule in every case), ``make m1-sim-late`` (the count
       against the scheduler traces' pulses), ``make model-test``
   * - E2
     - A ``dont_touch`` spare flop stops the clock tree builder (ODB-0370).
     - high
     - ``dont_touch`` on spare gates and tie cells from insertion. Spare flops
       are left free through the tree's construction, then held from repair
       (the setup repair resized 18 of 144 in trial s1). The spare check after
       routing confirms master, place, tied data input, reset tie and chain
       link of every spare flop, with a bad input.
     - ``make fast-spare-check``, ``make fast-spare-check-bad``; the tree
       stage's log of fast-4
   * - E3
     - The wrong changes touch only the field, which the masked proof of M1
       against the speed grade hides, and a whole-level proof would not reach
       them.
     - high
     - The masked proof stands for the unchanged function only. The wrong
       changes (the count on the wrong condition, the field in an aborted
       packet) are applied to M1's dump unit and proved against M1's RTL with
       registers matched; each ends in a counterexample.
     - ``make m1-equiv-units``, ``make m1-equiv-bad``
   * - F1
     - The trial ECO loaded unbuffered register outputs with branches of
       650 to 710 um and left 54 slew and load misses, and the stage did not
       stop on them.
     - high
     - Loads beyond 350 um from every pin of their net are driven through
       spare buffers, the first beside the nearest pin. Inputs are taken from
       the true copy nearest their new loads. The mapped flops are reset
       through one spare buffer. After routing, each net over a limit is
       relieved by a spare buffer and routed again, for up to three rounds,
       and the stage stops on any miss or on negative slack.
     - ``make m1-eco`` (m1-1: 0 misses, 7 spare buffers)
   * - F2
     - The extra load on ``dump_start`` and ``search_start`` took 1.34 ns
       from a scheduler path, though the plan said the loop's slack could not
       move.
     - medium
     - The fix of F1 keeps each base net's new branch short. The loop report
       runs on the base and on M1's database.
     - ``make m1-loop``
   * - F3
     - The spares sited in the rotator and scheduler band were legalized out
       of its region, and 14 registers ended more than 150 um from a spare.
     - high
     - Each cluster joins the group of the placement region its site lies in.
       The spare check measures the reach on the routed DEF and fails over
       150 um (fast-4: 135.1 um to a spare, 143.5 um to a spare flop).
     - ``make fast-spare-check``
   * - F4
     - M1 took 11 AND-ORs, one from every cluster near the result registers,
       so a second change to the result word would find none within reach.
     - medium
     - The clusters beside the north output registers hold three AND-ORs
       each. After m1-1, 82 of 93 AND-ORs are free.
     - ``make m1-eco`` log
   * - F5
     - The 400 um reach lets a splice gate stand far enough from the result
       registers to fail the res_ready budget, and the stage checked no
       slack.
     - high
     - The cells next to res_ready and the result registers pull eight times
       harder in the mapping, the synthesis of the new logic is told that
       res_ready and the result word's inputs arrive late, and the stage
       stops on negative slack.
     - ``make m1-eco`` (m1-1: setup +0.489 ns in the stage's own timing)
   * - F6
     - The router rerouted 13 nets whose pins did not change, and whole nets
       rather than their new branches.
     - low
     - The spare document says so. Sign-off's ``frozen`` reports the nets
       rerouted, and the record lists them.
     - sign-off ``frozen``; ``runs/fast_m1.rst``
   * - F7
     - Figures of the spare document rested on no committed run, and the
       spare check did not exist.
     - medium
     - The check and its bad input are in ``fast/fast.mk``; the figures name
       fast-4 and m1-1, which the run table and records hold.
     - ``runs/fast_m1.rst``
   * - F8
     - Synthesis could map logic onto a spare scan flop's scan mux, and the
       stage ignored assignments in the netlist.
     - low
     - The scan flops are barred in synthesis and only plain flops are mapped
       onto them; the stage stops on an assignment or on a scan pin.
     - ``eco/spare_dont_use.py``, ``eco/m1_eco.tcl``

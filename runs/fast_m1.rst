Speed grade with spares, and revision M1
========================================

The speed grade was laid out again with the spare clusters of the spare
document (run fast-4), and revision M1 was built on fast-4's routed database
by the metal-only ECO stage (run m1-1). Every layout ran at 8 threads. The
plan is the spare document; the review findings E1 to E3 and F1 to F8 are in
the design review.

Trials before fast-4
--------------------

Four trial bases were laid out while the spare plan and the ECO stage were
written. None was signed off as a level; each decided something.

s1
   Clusters of two flops and twelve gates (72 clusters, 1,008 cells). The tree
   stage's setup repair resized 18 of the 144 spare flops (to ``sdfrtp_2`` and
   ``_4``), because the flow times their scan links at the functional clock.
   The flops are now held from repair once the tree is built, and every spare
   is fixed once legal (409 spares had moved after detailed placement). A
   whole sign-off of s1 (without ``--record``) passed every check it reached
   before it was stopped in ``drc`` once the base had changed, ``equiv`` and
   ``rtl`` among them, so spare cells with tied inputs do not disturb the
   proofs.
s2
   The first ECO tries on s1 and s2 missed setup on the path from
   ``res_ready`` (6.1 ns of budget) to the result word: -2.364 ns when the
   mapping placed a cell at the mean of far inputs, -0.616 ns with the pulls
   weighted, -0.083 ns with synthesis told that ``res_ready`` arrives late.
   An AND-OR (``a21o_2``) in every cluster and a 70 um grid beside the north
   output registers then gave +0.208 ns. The review (F1 to F8) read s2 and
   its ECO: 54 slew and load misses on long new branches, and the spares of
   the rotator and scheduler band pushed out of its region.
s3
   A 10 um margin on the site reach gave 96 clusters and 1,648 cells, too
   many for the 1 % the plan started from; the margin was dropped once the
   clusters joined their placement regions. The ECO stage gained repeaters
   from spare buffers and the relief rounds on s3.
s4
   The settings of fast-4: 77 clusters, 1,325 cells, every register at most
   135.1 um from a spare after routing.

The base, fast-4
----------------

fast-4 is ``make fast-gds`` at commit ``5fd17ad``'s settings. Spares were added
after global placement, and the level was judged as in release 1.3: placed
within 5 % of the period with scan, OCV and uncertainty in (+0.291 ns in the
flow's own session, the same as fast-3), zero global-route overflow before
detailed routing, 0 router violations and 0 antenna violations. The own checks
passed on its database (``make fast-signoff-own fast-loop-checks
fast-spare-check``): the clock report, the loop report at every stage with no
cell of setup repair on the loop's worst paths (after routing, one hold
buffer, ``hold13154``, stands there between ``u_bank_sched.done_set[1]`` and
``done_set[2]``, which the report counts apart), the floorplan and scan
check, the scan shift
through all 16 chains and 154 spare flops, the four-state check, the SRAM
margins and the spare check.

.. code-block:: text

   spares: 77 clusters, 1325 cells, 12665 um2, 31 clusters in placement regions
   detail_place: 1325 spare cells fixed in place
   cts: 154 spare flops held from repair
   check_spares: 11478 registers, the farthest 135.1 um from a spare, 143.5 um from a spare flop
   check_spares: logic 60684 cells, 657247 um2; spares 1325 cells, 12665 um2, 1.93 % of the logic's area
   loop: 8_cts: 0 cells on the loop added after 7_detail_place.def, and 0 hold buffers
   loop: 11_finish: 0 cells on the loop added after 7_detail_place.def, and 1 hold buffers
   aim met  ss_100C_1v60 insertion margin 181 ps, aim 150 ps

.. list-table:: fast-4 against fast-3 (own sessions unless marked sign-off)
   :header-rows: 1

   * - Figure
     - fast-3 (release 1.3)
     - fast-4
   * - Setup at ss, sign-off
     - +0.958 ns
     - +0.779 ns
   * - Setup at ss / tt / ff, own session, worst class
     - +0.667 (correlator lanes) / +2.202 / +2.815 ns
     - +0.489 (dump squares) / +2.265 / +2.768 ns
   * - Hold, sign-off (ff)
     - +0.102 ns
     - +0.100 ns
   * - Loop placed / after the tree / routed
     - 2.751 / 2.649 / 2.441 ns
     - 2.586 / 2.468 / 2.265 ns
   * - Insertion ss / tt / ff
     - 3.298 / 1.840 / 1.237 ns
     - 3.319 / 1.848 / 1.244 ns
   * - Skew ss / tt / ff
     - 0.313 / 0.193 / 0.139 ns
     - 0.273 / 0.180 / 0.132 ns
   * - Clock sinks (registers)
     - 11,439
     - 11,593 (154 of them spare flops)
   * - Scan chains
     - 16 of 715
     - 16 of 724 or 725
   * - Logic cells and area (routed, fill, taps and diodes apart)
     - 60,608, 655,143 um²
     - 60,684, 657,247 um²
   * - Spare cells and area
     - none
     - 1,325, 12,665 um² (1.93 % of the logic's)
   * - Cell area, sign-off (spares in)
     - 655,654 um²
     - 670,420 um²
   * - Wire length, sign-off
     - 2,583,576 um
     - 2,613,000 um
   * - Power on the workload, sign-off
     - 129.44 mW
     - 131.11 mW

The spares cost 0.15 ns of loop slack and 0.18 ns of setup at sign-off. The
worst class moved from the correlator lanes to the dump's squares, whose
multiplier sits beside the rotator band's clusters. Insertion rose 21 ps at ss
for the 154 extra sinks; skew fell. The spare flops draw 0.72 mW of clock
power (sign-off's instance table), the clock network 28.92 mW against
fast-3's 28.10 mW.

The ECO, m1-1
-------------

``make m1-eco`` synthesized the count and its splice (``eco/m1_eco_logic.sv``)
onto the spare kinds: 7 flops and 43 gates. It mapped each onto the nearest
free spare, drove the three long inputs through spare buffers, reset the seven
flops through one more, and relieved three nets over 90 % of the slew limit in
two more routing rounds. In all it used 60 spares in 10 clusters, between
x 1,153 and 1,943 um and y 1,235 and 1,384 um, the count beside the result
link's registers and its inputs carried from the dump unit's sequencer near
the scheduler.

.. code-block:: text

   eco: 1 loads of dump_start 585.9 um from its nearest pin, through spare_60_buf_0 spare_72_buf_0
   eco: 1 loads of dump_pending 653.3 um from its nearest pin, through spare_70_buf_0 spare_71_buf_0 spare_61_buf_0
   eco: 7 flops reset from net9556 through spare_63_buf_0
   eco: round 3, 0 nets of the new logic over their slew, load or fanout limits
   eco: 10 spare buffers in all
   eco: M1 worst setup slack 0.489 ns (slow), worst hold slack 0.434 ns (slow), 0.096 ns (fast)

.. list-table:: Spares used and left after m1-1
   :header-rows: 1

   * - Kind
     - Used
     - Left beside the north outputs
     - Left in the rotator and scheduler band
     - Left elsewhere
   * - ``sdfrtp_1``
     - 7
     - 9
     - 42
     - 96
   * - ``a21o_2``
     - 11
     - 13
     - 21
     - 48
   * - ``buf_2``
     - 10
     - 2
     - 20
     - 45
   * - ``inv_2``
     - 8
     - 16
     - 63
     - 144
   * - ``nor2_2``
     - 8
     - 8
     - 42
     - 96
   * - ``nand2_2``
     - 5
     - 11
     - 42
     - 96
   * - ``a21oi_2``
     - 4
     - 4
     - 21
     - 48
   * - ``xor2_1``, ``xnor2_1``, ``o21ai_2``
     - 2 each
     - 6 each
     - 21 each
     - 48 each
   * - ``mux2_2``
     - 1
     - 7
     - 21
     - 48

Sign-off's ``frozen`` on M1 against fast-4's routed DEF: 0 cells added,
removed, resized or moved, every base layer, port, pin, the outline and the
clock tree as the base, met5 and via4 untouched; 94 nets rerouted, the 82 whose
pins changed and neighbours that the router ripped up. The first runs of
sign-off's ``equiv`` on m1-1's predecessors failed twice, and both failures
decided something: the seven new registers had no partner by name in the
resynthesized RTL (now named after their spares, ``eco/register_names.py``),
and then their next states differed, because the stage had taken
``dump_start`` from a copy behind an inverting buffer (``bufinv_8``) as if it
were true; the polarity rule now counts ``bufinv``. Its ``electrical`` check
then found two spare pins at 0.756 ns against 0.75 ns that the stage's own
session had passed, so the stage holds the new logic to 90 % of the limit.

The loop's slack barely moves: the count reads the dump unit's registers and
``search_start`` off the loop, and ``make m1-loop`` reads 2.265 ns on the base
and 2.262 ns on M1, on the same path (``u_stream_port.search_abort_sched`` to
``u_bank_sched.coh_addr[32]``). The own checks passed on M1's database (``make
m1-own``): the clock report (insertion and skew as the base's, 3.319 ns and
0.273 ns at ss), the floorplan and scan check, the scan shift through all 16
chains of 724 or 725 flops with the used spare flops in place, the four-state
check, the SRAM margins, the spare check (60 spares used, the other 1,265 as
the base has them), the mapping's stop on a 5 um reach, the testbench with the
late field's rule and its bad inputs, the count against the scheduler traces,
and the proofs with their wrong changes.

The own timing session against sign-off
---------------------------------------

A study on fast-4, fast-3 and A0's route-5 compared the flow's finishing
session with sign-off's timing path by path. Both read the same worst path
on fast-4 (``u_dump.cell_q[5]`` to ``u_dump.square_q[29]``), +0.489 ns in
the flow and +0.779 ns in sign-off. The corners, derates, OCV, uncertainty,
CRPR and clock latency are the same on both sides; the extraction is not.
The flow times the router's own extraction with the max rules, sign-off its
extractor's SPEF from the same rules, and the router's has 12 % more wire
capacitance overall, a third more on nets under 2 fF. The 31 small gates of
the worst path are 283 ps slower in the flow, and the clock's extra delay at
launch and capture cancels to 3 ps.

.. code-block:: text

   timer and session                 parasitics              worst setup, fast-4
   flow's session, both corners      router's extraction     0.4893 ns
   flow's session, both corners      sign-off's SPEF         0.7790 ns
   sign-off's script, run again      sign-off's SPEF         0.7793 ns
   sign-off's script, run again      router's extraction     0.4894 ns

The same exchange gave 0.9575 and 0.6680 ns on fast-3, and 1.2184 and
1.1522 ns on A0, whose worst path is a chain of full adders with little wire.
The study's scripts ran in a scratch folder and are not part of the flow.

The reset tree in mode shift
----------------------------

The same study followed the reset tree from ``rst_n`` through the test bypass
mux to the deepest reset pin at every stage, and ran the tree stage and the
global-route stage again from their saved inputs with the tree counted after
each command.

.. list-table:: Depth from rst_n to the deepest reset pin, mux included
   :header-rows: 1

   * - Level
     - Global placement
     - Detailed placement
     - Tree stage
     - Global route
     - Routed
     - Shift recovery at ss (sign-off)
   * - A0 route-5
     - 10
     - 16
     - 16
     - 16
     - 16
     - +9.623 ns
   * - fast-3
     - 10
     - 22
     - 29
     - 38
     - 38
     - +5.882 ns
   * - fast-4
     - 10
     - 22
     - 30
     - 36
     - 36
     - +6.000 ns

Each repair of slew and load in the flow flags the nets ahead of set and reset
pins (``RSZ-9970``), puts a larger buffer a few micrometres behind each driver
and shrinks the driver. At the tree stage the repair of the test nets, which
lifts the case analysis on ``test_mode``, added 14 buffers to the tree; at
global route the first repair added 13. The first call of each stage flags 17,
16 and 13 nets on fast-4 against 9, 3 and 5 on A0; why the speed grade's nets
are flagged more often was not found. On fast-4 the longest branch holds 35
buffers and the mux, 9.386 ns at ss, 14 of the buffers standing right behind
the cell before them. The same tree carries the synchronizer's release in
mode ``func``, whose recovery at ss is +1.205 ns. A trial of the tree stage
with the 76 reset nets held kept the tree 22 deep with the same setup and hold,
but it was not carried through global route and routing, so fast-4 keeps the
chain.

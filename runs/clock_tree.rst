Clock tree: from the stock builder to built leaves under a balanced top
=======================================================================

The specification allows at most 3.5 ns of insertion and 0.6 ns of skew over
every register and macro clock pin. The clock enters on the south edge between
``u_coh2`` and ``u_coh3`` and reaches sinks up to about 1.9 mm from the band
centre. Each try below started from the same placed database (stage
``7_detail_place`` of commit ``e890f3e``) and was measured with
``flow/clock_report.tcl`` (one corner a session, derates off, placement
parasitics), the script that ``make clock-report`` runs.

.. list-table::
   :header-rows: 1

   * - Try
     - Tree
     - Insertion at ss (ns)
     - Skew at ss (ns)
     - Setup slack after repair (ns)
   * - A
     - builder on the root net and on each gated net separately
     - 5.34 (timer's latency report, derates on)
     - 4.09 (same)
     - 0.96
   * - B
     - builder from the pin, through the gates, skew unbounded
     - 4.97
     - 1.62
     - 1.07
   * - D
     - as B, skew bounded to 0.3 ns
     - 4.87
     - 0.28
     - 0.84
   * - J
     - all levels built by script: leaves of 36, levels of 8 and 4, gates one
       level above the free leaves
     - 3.52
     - 0.96
     - 0.61
   * - P
     - leaves and gate trees built by script, the builder balances the levels
       above them, skew bounded to 0.2 ns
     - 3.70
     - 0.24
     - 0.99
   * - X
     - as P, with the builder's top buffer driven straight from the pin buffer
     - 3.50
     - 0.24
     - 0.94

Cause
-----

The builder grows a binary tree with repeaters on long branches, so its top
levels have a fanout of one to three: try B reached the first clock gate
through seven buffers, each worth about 0.35 ns at ss. A gate's own tree added
four more levels. Bounding skew (try D) cost little insertion, but the depth
stayed.

A tree built wholly by script (try J) was shallow, but its top buffers drove
long wires to the centroids of their branches (0.3 to 0.6 pF), and the gated
registers came about 0.4 ns after the free ones, so its skew was 0.96 ns.

Fix
---

The clock stage now clusters the free registers and macro pins under
``clkbuf_8`` leaves of at most 36 sinks, gives each clock gate the
``sdlclkp_4`` size and at most 16 ``clkbuf_16`` leaves of 32 sinks, and lets the
builder balance the levels above leaves and gates with 0.2 ns of skew. The
builder's top buffer lands in the band centre (about 1,174 um, 968 um), so
the stage drives it straight from the buffer at the pin and removes the root
that only fed it. That saved one stage of 0.31 ns.

Result at the clock stage of commit ``b43a643``, all three corners:

.. code-block:: text

   clock: 8_cts ss_100C_1v60: 11532 registers, 12 macro pins, insertion 3.499 ns, skew 0.236 ns
   clock: 8_cts tt_025C_1v80: 11532 registers, 12 macro pins, insertion 2.065 ns, skew 0.216 ns
   clock: 8_cts ff_n40C_1v95: 11532 registers, 12 macro pins, insertion 1.457 ns, skew 0.187 ns

The latest sink is ``u_coh2.u_sram/clk0``. The margin on insertion at ss is
1 ps on placement parasitics, so the routed figure decides whether the limit is
met. Tries A to X were run from scripts outside the repository. Only X stands
in ``flow/cts.tcl``.

These figures rest on placement parasitics, which later proved close to the
extracted ones. The routed layouts that followed bounded the leaves' span and
gave the gates branch buffers, to meet sign-off's clock slew. The record of
the first routed layouts gives those changes and the routed figures.

Routed tree of route-4, and attempts to widen its margins
----------------------------------------------------------

The routed A0 (route-4) keeps 47 ps of insertion margin at ss (3.453 ns
against 3.5 ns) and 2 ps of clock-pin slew margin at tt (sign-off reads
148 ps against 150 ps). ``make clock-paths CLOCK_STAGE=11_finish`` walks the
latest sink's path back to the pin at ss and lists the clock nets with the
worst slew at a sink's clock pin at tt, one corner a session, derates off,
routed wires extracted with the kit's rules. Its lines on the route-4
database of commit ``b4ea242`` (the timer's own extraction reads the worst
slew as 151 ps, 3 ps above sign-off's):

.. code-block:: text

   latest sink: u_rotator.lane_q[2]$_DFFE_PP_/CLK at 3.453 ns
   driver                             cell        place (um)  cell_ns wire_ns   um loads slew_ps arrival
   acq_clk                            port                      0.000   0.043   16     1     68   0.043
   clk_port/X                         clkbuf_16   (1108, 12)    0.362   0.021  993     1    256   0.426
   clkbuf_0_clk_root_out/X            clkbuf_16   (1052, 937)   0.375   0.004  415     2    148   0.805
   clkbuf_1_1_0_clk_root_out/X        clkbuf_16   (1177, 978)   0.307   0.003  334     2    120   1.114
   clkbuf_3_4_0_clk_root_out/X        clkbuf_8     (956, 978)   0.235   0.000   10     1     61   1.350
   clkbuf_4_8_0_clk_root_out/X        clkbuf_16    (957, 983)   0.307   0.006  520     2    175   1.663
   clkbuf_5_10__f_clk_root_out/X      clkbuf_16   (798, 1076)   0.343   0.002  304     4    153   2.008
   clkbuf_leaf_17_clk_root_out/X      clkbuf_16   (802, 1098)   0.325   0.003  324     3    142   2.337
   clkbuf_7_29__f_clk_root_out/X      clkbuf_16   (926, 1092)   0.388   0.004  639     7    231   2.728
   clkbuf_leaf_87_clk_root_out/X      clkbuf_16   (907, 1054)   0.395   0.003  293     7    186   3.127
   clk_leaf_209/X                     clkbuf_16    (872, 972)   0.323   0.003  157    17    119   3.453

   latest sink behind a clock gate: u_corr_array.g_group[0].sum_q[5]$_DFF_P_/CLK at 3.450 ns
   ...
   clkbuf_leaf_17_clk_root_out/X      clkbuf_16   (802, 1098)   0.325   0.005  324     3    142   2.338
   u_corr_array.g_group[0].u_stage_gate.u_cell/GCLK  sdlclkp_4  (969, 1160)  0.458  0.002  167  2  228  2.799
   clk_gate_..._stage_gate_u_cell_branch_1/X          clkbuf_16 (1024, 1070)  0.362  0.002  291  4  145  3.163
   clk_gate_..._stage_gate_u_cell_leaf_1/X            clkbuf_16 (1009, 1013)  0.285  0.002  130  9   96  3.450

   latest macro clock pin: u_coh2.u_sram/clk1 at 3.404 ns

   net (driver)                                         slew_ps loads   um  worst sink
   clk_gate_u_corr_array_g_group_0__u_acc_gate_u_cell_leaf_6    151.0    32  492  ...g_group[0].g_lane[6].u_lane.acc_i[2]/CLK
   clk_gate_u_corr_array_g_group_10__u_acc_gate_u_cell_leaf_6   147.3    32  462  ...g_group[10].g_lane[3].u_lane.acc_q[3]/CLK
   clk_gate_u_corr_array_g_group_4__u_acc_gate_u_cell_leaf_1    146.6    32  477  ...g_group[4].g_lane[0].u_lane.acc_i[0]/CLK
   clk_gate_u_corr_array_g_group_4__u_acc_gate_u_cell_leaf_6    146.4    32  448  ...g_group[4].g_lane[7].u_lane.acc_q[4]/CLK
   clk_gate_u_corr_array_g_group_2__u_acc_gate_u_cell_leaf_6    144.7    32  432  ...g_group[2].g_lane[7].u_lane.acc_q[7]/CLK
   clk_gate_u_corr_array_g_group_6__u_acc_gate_u_cell_leaf_4    144.2    32  425  ...g_group[6].g_lane[0].u_lane.acc_q[0]/CLK
   clk_gate_u_corr_array_g_group_11__u_acc_gate_u_cell_leaf_0   144.0    32  401  ...g_group[11].g_lane[7].u_lane.acc_q[8]/CLK
   clk_gate_u_corr_array_g_group_10__u_chain_gate_u_cell_leaf_5 143.5    32  421  ...g_group[10].g_lane[4].u_lane.shadow_out[2]/CLK
   clk_gate_u_corr_array_g_group_10__u_chain_gate_u_cell_leaf_7 143.0    32  426  ...g_group[10].g_lane[4].u_lane.shadow_out[1]/CLK
   clk_gate_u_corr_array_g_group_6__u_chain_gate_u_cell_leaf_4  142.9    32  418  ...g_group[6].g_lane[1].u_lane.shadow_out[0]/CLK

The tree is balanced, so the latest sinks of every kind lie within 50 ps of
each other, and the macros are not the latest (3.404 ns). Each path crosses
ten stages of about 0.3 to 0.46 ns. The builder's top levels have a fanout of
one to four (it reports that it joins far cells in twos to fours), and it
pads free leaves with short-wired buffers (``clkbuf_3_4_0``, 10 um) up to the
depth of the gated branches, which add a gate and a branch buffer below the
level where a free leaf sits. Tapping the south row's macro pins from the
trunk near the pin would therefore make them earlier than the registers and
widen skew, without shortening the latest path.

The worst slews are on the leaves below the clock gates, each driving 32
registers over 400 to 500 um of wire.

Ten changes to the clock stage were tried from the same placed database
(``7_detail_place`` of the route-4 build), each from a changed copy of
``flow/cts.tcl`` and its settings outside the repository, and judged with
``make clock-report`` and ``make clock-paths`` at ``8_cts`` on placement
parasitics. On route-4's own ``8_cts`` these read 3.499 ns of insertion and
157 ps of slew, against 3.453 ns and 151 ps routed, so the estimate is a
little pessimistic.

.. list-table:: Clock stage tries, ``8_cts``, placement parasitics
   :header-rows: 1

   * - Try
     - Change from route-4
     - Insertion at ss (ns)
     - Skew at ss (ns)
     - Worst clock-pin slew at tt (ps), and where
   * - route-4
     - none
     - 3.499
     - 0.236
     - 157, gate leaves
   * - 1
     - gate leaves of 24 sinks within 160 um, branch buffers beside the gate,
       free leaves joined under branches of seven
     - 3.604
     - 0.252
     - 239, the builder's leaves at the gates' clock pins
   * - 2
     - gate leaves of 24 within 160 um, each gate copied once for every six
       leaves in place of branch buffers
     - 3.452
     - 0.182
     - 156, the builder's leaves at the gates' clock pins
   * - 3
     - as 2, the builder's clusters of ten within 300 um
     - 3.674
     - 0.148
     - 176, same
   * - 4
     - as 2, the builder's clusters within 200 um
     - 3.452
     - 0.182
     - 156 (the same tree as 2)
   * - 5
     - as 2, the builder aiming at 0.2 ns of slew at its sinks
     - 3.625
     - 0.186
     - 173, same
   * - 6
     - gate leaves of 24 within 160 um only
     - 3.458
     - 0.227
     - 147, the builder's leaves at the gates' clock pins
   * - 7
     - as 6, branch buffers beside the gate
     - 3.426
     - 0.257
     - 154, same
   * - 8
     - as 7 but gate leaves of 32, and no builder: regions of eight free
       leaves, zones of eight regions, trunks of six over zones and gates, a
       root at the trunks' middle
     - 3.467
     - 0.978
     - 253, a trunk at five gates' clock pins over 1,164 um
   * - 9
     - as 6, the builder's skew bound at 0.35 ns
     - 3.768
     - 0.203
     - 146, the builder's leaves at the gates' clock pins
   * - 10
     - as 6, the builder given ``clkbuf_16`` alone
     - 3.512
     - 0.245
     - 183, same

Smaller gate leaves (tries 6 and 7) take the gate leaves' slew down to about
110 ps, and a branch buffer beside its gate cuts the gate's own stage, which
drove 358 um at 0.69 ns in try 6. But in every try with the builder, it then
reaches the gates' clock pins with leaves of four to seven gates over 550 to
700 um, and those pins become the worst at 146 to 239 ps. The insertion moved
by −73 to +309 ps, and by no more than the builder's own spread from one input
to the next.

Try 8 takes the builder out. Its four upper stages each drive 900 to
1,574 um of wire and cost 0.52 to 0.75 ns (the root, with eight trunks over
1,574 um, takes 0.75 ns with a 633 ps output slew at ss), so the latest path
(3.467 ns through six stages) is no shorter than the builder's ten stages of
0.24 to 0.40 ns. The gates hang one level higher than the free leaves and came
0.43 ns early, which put the skew at 0.978 ns. The insertion is therefore set
by the wire from the pin on the south edge to the far corners (about 2.2 mm)
as much as by the depth: a stage that drives a longer wire is slower by about
as much as the stage it saves.

The sign-off limit on clock slew counts register clock pins only, not the
gates' clock pins, so on that measure tries 6 and 7 already reach the slew
aim: their worst register pin reads 97 ps at tt on placement parasitics.
Try 7 also has the shortest insertion of the tries, so it was routed as
route-5 (``make gds``, then the ECO, at commit ``b4ea242`` with the two
changes of try 7 in ``flow/cts.tcl`` and ``flow/settings/cts.tcl``). Tries 2
to 5 copy the gates or tune the builder, and none did better.

.. list-table:: Route-4 against route-5, routed
   :header-rows: 1

   * - Figure
     - route-4
     - route-5
   * - Insertion at ss, own clock report (margin to 3.5 ns)
     - 3.453 ns (47 ps)
     - 3.387 ns (113 ps)
   * - Skew at ss over registers and macro pins, own clock report
     - 0.253 ns
     - 0.365 ns
   * - Clock-pin slew at tt, sign-off (margin to 150 ps)
     - 148.0 ps (2 ps)
     - 92.4 ps (58 ps)
   * - Mean arrival at the port registers at ss, sign-off; port skew
     - 3.408 ns; 0.115 ns
     - 3.367 ns; 0.127 ns
   * - Clock skew, sign-off
     - 0.260 ns
     - 0.392 ns
   * - Setup slack (ss), hold slack (ff), sign-off
     - +1.198 ns, +0.104 ns
     - +1.219 ns, +0.105 ns
   * - Scheduler loop through the grant gate, ECO script's timing (A0, B1)
     - 2.810 ns, 2.404 ns
     - 2.425 ns, 1.963 ns
   * - Global-route overflow, router DRC
     - 3, 0
     - 7, 0
   * - B1: cells added, moved
     - 14, 0
     - 14, 0

The sign-off figures of route-5 come from a partial sign-off run
(``--only slack,clocks,electrical,parasitics,placement,routing,antenna,ir,power,record``),
in which every check passed; the whole run is recorded with the release. The
skew grew by 0.11 ns in the own report, where the earliest sink
(``u_corr_array.stage_shift[2]``, a free register) now comes at 3.022 ns. The
builder balanced its tree to its own estimate, and the routed tree spreads
more than it did in route-4. The skew stays within the 0.6 ns limit and the
port-register check. The loop lost 0.39 ns in A0 and
0.44 ns in B1 to the changed skew, and keeps more than the 1.0 ns that the
loop needs. Route-5 replaces route-4 in A0 and under B1.

``make clock-paths CLOCK_STAGE=11_finish`` on route-5, in the release run
(release-1, commit ``df37a17``):

.. code-block:: text

   latest sink: u_coh3.u_sram/clk0 at 3.387 ns
   driver                             cell        place (um)  cell_ns wire_ns   um loads slew_ps arrival
   acq_clk                            port                      0.000   0.043   16     1     69   0.043
   clk_port/X                         clkbuf_16   (1108, 12)    0.387   0.030 1237     1    298   0.460
   clkbuf_0_clk_root_out/X            clkbuf_16   (1328, 1032)  0.445   0.007  752     2    219   0.912
   clkbuf_1_0_0_clk_root_out/X        clkbuf_16   (1003, 964)   0.452   0.009  840     3    271   1.373
   clkbuf_2_1_0_clk_root_out/X        clkbuf_16    (731, 850)   0.418   0.006  615     2    197   1.797
   clkbuf_3_3_0_clk_root_out/X        clkbuf_16    (950, 741)   0.424   0.008  889     3    247   2.229
   clkbuf_4_10__f_clk_root_out/X      clkbuf_16   (1151, 540)   0.385   0.002  341     4    164   2.616
   clkbuf_leaf_46_clk_root_out/X      clkbuf_8    (1128, 494)   0.455   0.006  539     3    310   3.077
   clk_leaf_168/X                     clkbuf_16   (1129, 102)   0.309   0.000    6     1     71   3.387

   latest sink behind a clock gate: u_corr_array.g_group[0].g_lane[3].u_lane.shadow_out[4]$_DFF_P_/CLK at 3.380 ns
   ...
   clkbuf_leaf_0_clk_root_out/X       clkbuf_16   (972, 1152)   0.404   0.009  658     6    221   2.207
   u_corr_array.g_group[0].u_chain_gate.u_cell/GCLK  sdlclkp_4  (1137, 962)  0.464  0.001  22  4  197  2.673
   clk_gate_..._chain_gate_u_cell_branch_2/X          clkbuf_16 (1137, 951)   0.359  0.005 341  4  161  3.037
   clk_gate_..._chain_gate_u_cell_leaf_10/X           clkbuf_16 (1004, 1019)  0.339  0.003 311 16  155  3.380

   net (driver)                                         slew_ps loads   um  worst register clock pin
   clk_gate_u_corr_array_g_group_0__u_chain_gate_u_cell_leaf_10   96.4    16  311  ...g_group[0].g_lane[3].u_lane.shadow_out[4]/CLK
   clk_leaf_240                                                   91.7    18  205  u_wipeoff.phase_even[17]/CLK
   clk_gate_u_corr_array_g_group_12__u_stage_gate_u_cell_leaf_1   91.7    18  243  u_corr_array.g_group[12].last/CLK
   clk_gate_u_corr_array_g_group_12__u_acc_gate_u_cell_leaf_12    90.2    16  262  ...g_group[12].g_lane[6].u_lane.acc_i[0]/CLK
   clk_leaf_98                                                    89.7    18  191  u_stream_port.queue_word[3][3]/CLK
   clk_gate_u_corr_array_g_group_4__u_acc_gate_u_cell_leaf_12     89.2    16  254  ...g_group[4].g_lane[4].u_lane.acc_q[0]/CLK
   clk_leaf_241                                                   88.7    17  222  u_code_replica.seek_left[5]/CLK
   clk_gate_u_corr_array_g_group_0__u_chain_gate_u_cell_leaf_11   88.6    16  267  ...g_group[0].g_lane[7].u_lane.shadow_out[1]/CLK
   clk_gate_u_corr_array_g_group_4__u_acc_gate_u_cell_leaf_3      88.6    16  260  ...g_group[4].g_lane[2].u_lane.acc_i[6]/CLK
   clk_leaf_383                                                   88.5    18  161  u_stream_port.stat_discards[5]/CLK

On route-5 the latest sink is ``u_coh3``'s write clock, on the south face,
90 um from the buffer at the pin, which the tree reaches through the band
centre and back. A leaf tapped from the trunk near it would reach it about
2.5 ns earlier, far outside the 0.6 ns skew limit, unless it carried about as
much delay again. The next latest sink, behind a clock gate, comes only 7 ps
before the macro pin, so such a leaf would shorten the insertion by 7 ps at
most.

The slew aim is met. The insertion aim of 150 ps of margin is not: route-5
keeps 113 ps. No try on the builder's tree reached it, and a tree built by
script was no shorter. The insertion stays open in the README with this
figure and its cause.

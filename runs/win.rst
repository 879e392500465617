Winning set's ECO (win-1 to win-7)
==================================

The dump unit chose the winning set by comparing the two first peaks directly.
With N odd, set 0 sums one window more than set 1, so a set 0 whose windows
straddled the data-bit edges could still win (N = 3, bit edges at 5 and 25 ms:
set 0 won in bin 2 with 48,391, while set 1's clean window held 36,940 in
bin 3). The rule now weighs each first peak by the other set's window count
(``eco/win.rst``). The change is about 500 cells of multiply and compare in
front of one register, ``u_dump.packet_win``, and every level takes it as an
ECO on its routed database.

Cause and fix, run by run
-------------------------

**win-1 (A0).** The cone of ``packet_win``'s D pin (499 cells from A0's
synthesis of the RTL with the rule) was placed at the middles of the pins it
connects. Around the dump unit's registers the rows are full and the tracks
crowded, and the router ended with 9,945 violations, most of them shorts
between new and existing nets.

**win-2 (A0).** The cone was spread bin by bin to wherever the fill left room.
It routed clean, but it spread over about 500 um, and the new path missed
setup by 4.235 ns::

   eco: path through the new cells to u_dump.packet_win$_DFFE_PP_/D: setup slack -4.235 ns (slow)

The path ran through four ripple full adders at 1.2 to 1.4 ns each and eight
slew buffers between cells far apart.

**win-3 (A0, B1).** The ECO now looks for one compact region with room for the
cone one and a half times, clears its fill, places the cone there by an
incremental timing-driven placement with every existing cell locked, and
repairs setup on the new cells alone. A0 closed in one cycle with 723 new
cells, the new path being the design's worst at +0.732 ns in the ECO's own
timing, and B1 at +0.594 ns.

**win-4 (speed grade, trial).** The same stage on the speed grade's database,
at 10.182 ns, left the new path 1.047 ns short in one cycle, because its own
synthesis gives a larger cone (620 cells) and the clock is 2.036 ns shorter.
The compare's operands are quasi-static: the first peaks settle at least three
cycles before a normal packet loads ``packet_win``, and the window count holds
from the configuration until the packet has been taken. The compare was
therefore given two cycles (``constraints/win/func.sdc``), with the win check
bound into every top-bench run to assert it. With the two cycles the new path
has +6.664 ns on the speed grade and needs no setup repair.

**win-5 (all five levels, first sign-off).** Partial sign-off runs found two
faults. Sign-off's reading of the layout escapes the brackets of register
names, so the exception's pattern ``u_dump.peaks\[0\]\[0\]*`` matched nothing
(``sdc`` failed, and the compare was timed in one cycle: −1.497 ns on A0). The
pattern is now ``u_dump.peaks*``, of which only the first peaks reach
``packet_win``. Sign-off's ``electrical`` also found three pins of A0 over the
0.75 ns slew limit on existing nets that the routing had lengthened::

   fail slew/func/ss_100C_1v60: 3 pins over; worst _038848_/A1 0.8132 ns (at most 0.75)

The ECO had checked only the nets it made. It now checks every net on the
routed wires and sizes up the driver, in place where the fill leaves room, and
moved into fill cleared around it where it does not, for up to five rounds.
The low-power revision's first run stopped on the same kind of net.

**win-6 (all five levels).** The stage as released. Every level routes in one
detailed route with 0 DRC and 0 antenna violations, and rebuilds to the same
DEF. Figures from each ECO's own log (its timing uses the router's extraction,
which reads about 0.3 ns pessimistic against sign-off):

.. list-table::
   :header-rows: 1

   * - Level
     - Cone cells
     - New cells in all
     - Old cells removed
     - Existing cells sized, moved
     - Nets routed
     - New path setup, hold (ss, ff)
     - Worst setup, hold (ss, ff), base then ECO
   * - A0
     - 499
     - 618
     - 22
     - 4, 1
     - 822
     - +7.346, +0.730 ns
     - +1.153, +0.111 then +1.152, +0.087 ns
   * - B1
     - 494
     - 621
     - 22
     - 0, 0
     - 822
     - +7.483, +0.542 ns
     - +1.153, +0.111 then +1.152, +0.096 ns
   * - Compact derivative
     - 494
     - 604
     - 19
     - 3, 2
     - 830
     - +7.884, +0.576 ns
     - +0.428, +0.103 then +0.428, +0.103 ns
   * - Low-power revision
     - 498
     - 566
     - 20
     - 3, 1
     - 773
     - +7.476, +0.966 ns
     - +1.474, +0.109 then +1.474, +0.101 ns
   * - Speed grade
     - 620
     - 682
     - 27
     - 0, 0
     - 829
     - +6.664, +0.679 ns
     - +0.489, +0.096 then +0.489, +0.096 ns

Partial sign-off on win-6 before the release run: ``frozen``, ``slack``,
``electrical``, ``sdc`` and ``exceptions`` passed on A0 and the speed grade,
``frozen`` on the compact derivative, and ``slack`` and ``electrical`` on the
compact derivative and the low-power revision (win-5's layouts of those two,
which win-6 repeats byte for byte). A0's own checks passed on its database with
the rule: clock report, floorplan and scan check, scan shift through 16 chains,
four-state check, SRAM margins and the loop at 2.413 ns (2.425 ns on the base).
The whole-design proof of A0's ECO netlist against A0's RTL with the rule
passed in 35 s. Revision M1's metal-only ECO ran on the speed grade with the
rule and ended with 0 slew, load and fanout misses and +0.481 ns of setup in
its own timing. The whole sign-off of every level is the release run
(``release_1_5.rst``).

Whole runs with the new figures recorded (win-7)
------------------------------------------------

Release-8 stopped on ``record``: the stored figures predated the ECO's cells
and its multicycle path. On a new machine, every level with the rule was
built again from ``c99194c`` to the recorded DEF and GDS (``make
win-rebuild-check``), and each level had one whole sign-off run with
``--record``, two at a time at 7 cores each. Each ended in ``SIGNOFF PASS``
with 30 checks, ``record`` writing its figures instead of comparing them
(``runs/signoff.csv``, commit ``1d6c2be``); B1's first run failed only because
its pending row for the old wire length then matched nothing, and with the row
removed its next whole run gave ``SIGNOFF PASS`` with 31 checks. Each run took
23 to 31 minutes.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup ss (ns)
     - Hold ff (ns)
     - Power (mW)
     - Wire length (um), recorded before
     - Drop (VPWR)
   * - B1
     - +1.219
     - +0.103
     - 110.8
     - 2,595,509 (2,543,650)
     - 0.38 %
   * - Compact derivative
     - +0.718
     - +0.091
     - 109.7
     - 2,601,563 (2,558,880)
     - 0.35 %
   * - Low-power revision
     - +1.594
     - +0.100
     - 78.5
     - 2,627,907 (2,592,220)
     - 0.30 %
   * - Speed grade
     - +0.779
     - +0.100
     - 131.1
     - 2,647,488 (2,613,020)
     - 0.43 %
   * - Revision M1
     - +0.578
     - +0.100
     - 131.1
     - 2,653,542 (2,619,030)
     - 0.43 %

Sign-off's mutants left the same survivors as at release 1.4, none of them in
the dump unit's new logic, and each answered as ``release_1_4.rst`` lists.

Cone proof
----------

The whole-design proof's bad input ends with no answer, so a wrong cone could
not be told from a hard one. ``make win-cone-proofs`` cuts the cone of
``u_dump.packet_win``'s D pin from each routed netlist at its 41 register
bits and proves it equal to the rule's expressions by a miter, split into 16
cases by the window count's high bits (a short SAT sweep, then BDDs in an
interleaved order of the peak bits). On the builds of ``c99194c``:

.. list-table::
   :header-rows: 1

   * - Level
     - Cone cells
     - Time at 2 threads
     - Result
   * - A0
     - 618
     - 227 s
     - proved
   * - B1
     - 621
     - 191 s
     - proved
   * - Compact derivative
     - 603
     - 190 s
     - proved
   * - Low-power revision
     - 564
     - 173 s
     - proved
   * - Speed grade
     - 682
     - 291 s
     - proved
   * - Revision M1
     - 682
     - 355 s
     - proved

Its bad input, the same twin gate as the whole-design proof's, ends in a
counterexample in under a second, which the cut cone is seen to give
(first peaks 50,478 and 49,000 with N = 224: the rule gives set 0, the changed
netlist set 1).

What failed or was not checked
------------------------------

* The bad input of the whole-design proof (``make win-a0-equiv-bad``, a cone
  gate swapped for a twin) ended with no answer, not a counterexample, in four
  tries of 745 to 1,324 s, with and without a reset and with registers chosen
  after reset. The checker named the changed gate as a suspect, but the
  difference reaches a port only after a completed search. The target fails
  on that result, as it must, and is not part of ``make signoff``. The cone
  proof's bad input does end in a counterexample, but that proof covers the
  register's D input alone.
* The two-cycle compare rests on the win check in the project's top-bench
  runs of every level (not in sign-off's bench) and on the reasoning above; it
  is not proved.
* The ECO checks that the register's load enable is unchanged only through
  the proof of the whole netlist.
* The tie-cell branch and the diode-only antenna repair of the script have not
  run, since no level needed them.

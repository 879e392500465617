Spare cells and metal-only changes
==================================

The speed grade's base carries clusters of spare cells, so that a change after
the base masks are made costs metal and via masks only. Revision M1, level
``chinaberry_acq-fast-m1``, is the first such change: it adds the late-window
count of the specification to the speed grade, built entirely from spares of
the routed speed grade, with every base layer, cell and place unchanged.

What a change needs
-------------------

The spares are sized from the two functional changes that this block has had.
B1's anti-starvation rule took 3 flops and 11 gates on the scheduler's loop.
M1's count was first estimated at about 6 flops and 20 gates. Mapped onto the
spare kinds below, M1 takes 7 flops and 43 gates, because a library of a few
inverting gates needs inverters that a full library folds into its cells, and
7 spare buffers more to carry its inputs across the die. The kinds that
synthesis picks for M1 set the mix of a cluster.

.. list-table:: M1's logic mapped onto the spare kinds (run m1-1)
   :header-rows: 1

   * - Kind
     - Cells
   * - ``sdfrtp_1`` (for ``dfrtp_1``)
     - 7
   * - ``a21o_2``
     - 11
   * - ``nor2_2``
     - 8
   * - ``inv_2``
     - 8
   * - ``nand2_2``
     - 5
   * - ``a21oi_2``
     - 4
   * - ``o21ai_2``, ``xor2_1``, ``xnor2_1``
     - 2 each
   * - ``mux2_2``
     - 1
   * - ``buf_2``, as repeaters and load relief
     - 7

Cluster
-------

Every cluster holds the same cells behind one tie cell. The gates are the
kinds that the timing repair already uses, at drive 2 (the XORs at drive 1,
because their drive-2 cells are twice as large). The AND-OR (``a21o``) joins a
new term to an existing register input in one non-inverting gate, which is
what a change to a result word needs. The clusters beside the north output
registers hold two AND-ORs more, so that a second change there still finds
them after M1 (82 of 93 are free after m1-1).

.. list-table:: One cluster
   :header-rows: 1

   * - Cell
     - Count
     - Area (um²)
   * - ``sky130_fd_sc_hd__sdfrtp_1``, scan flop with reset
     - 2
     - 62.56
   * - ``inv_2``
     - 3
     - 11.26
   * - ``nand2_2``, ``nor2_2``
     - 2 each
     - 25.02
   * - ``a21oi_2``, ``a21o_2``, ``o21ai_2``
     - 1 each
     - 26.27
   * - ``xor2_1``, ``xnor2_1``
     - 1 each
     - 17.52
   * - ``mux2_2``
     - 1
     - 11.26
   * - ``buf_2``
     - 1
     - 5.00
   * - ``conb_1``, tie cell
     - 1
     - 3.75
   * - Total
     - 18
     - 162.6

Sites
-----

A spare is useful only near the logic that a change touches: a gate 300 um
away from its loads costs about as much delay as the gate itself. The clusters
are sited so that every register of the block has one within about 150 um:

* a grid at a 210 um pitch over the core, keeping each point that has a
  register within 150 um and that lies clear of the macros (10 um);
* a 105 um grid over the band of the rotator and the scheduler
  (930 to 1,270 um by 560 to 1,310 um), where the loop and its changes lie;
* a 70 um grid beside the north output registers (1,700 to 2,000 um by
  1,200 to 1,356 um), where a change to the result packet ends;
* a further site at any register still farther than 150 um from every site.

The script (``flow/spares.tcl``) finds the registers and macros by query after
global placement, so the sites follow the placement. A cluster whose site lies
in a placement region (the rotator and scheduler's) joins that region's group,
so legalizing keeps it there. Run fast-4 placed 77 clusters, 1,325 cells and
12,665 um², 1.9 % of the 657,247 um² of logic cells, with every register at
most 147.7 um from its nearest site (median 76.5 um). After routing the
farthest register lies 135.1 um from a spare and 143.5 um from a spare flop.
The plan started from about 1 %. The total was set at 1.9 % once M1's logic
had been mapped, because its 57 cells need about eight clusters within reach
of the result link's registers, and every register must have one within
150 um.

Tie-off and holds
-----------------

Each cluster's tie cell drives two nets, ``spare_NN_low`` and
``spare_NN_high``. Every gate input is on the low net, so every gate output is
static and nothing toggles. A flop has its data input on the low net, its
reset on the high net, its scan input and scan enable in the chain and its
clock on the tree. A change cuts a pin from the tie net and joins it to its new
net, in metal.

Spare gates and tie cells are ``dont_touch`` from their insertion, so no repair
resizes, buffers or removes them. Spare flops are left free until the clock
tree is built, because a ``dont_touch`` register stops the tree builder
(ODB-0370). Once the tree has taken them as sinks, the tree stage holds them
from repair too: in a trial layout the setup repair, which times the scan
links at the functional clock, resized 18 of 144 spare flops (trial s1). Every spare is
fixed in place after detailed placement, so that the later legalizations
leave the clusters where the plan put them.

The spare check after routing (``make fast-spare-check``) reads the routed DEF
against the placed one and fails if a spare flop changed its master or place,
lost its tied data input or its reset tie, or left its scan chain, if a spare
gate changed master, place or any input tie or drives a net, or if a register
lies more than 150 um from every spare. On M1's database (``make
m1-spare-check``) it checks the same for every spare that the ECO did not use,
and lists the used ones.

Clock, scan and utilization
---------------------------

The spare flops are sinks of the base's tree and links of its scan chains, so
M1 touches neither. Their cost is measured on fast-4 against fast-3 in
``runs/fast_m1.rst``: 154 more clock sinks (11,593 against 11,439 registers),
chains of 724 or 725 flops against 715, and 12,665 um² more cells in the core.
Spares are counted apart from the logic in every cell and utilization figure
of the records.

How a change is mapped
----------------------

A metal-only change runs as one scripted stage on the base's routed database
(``make m1-eco``, in ``eco/m1.mk``):

1. The patch's new module and a small splice module (``eco/m1_eco_logic.sv``)
   that states how the new logic joins the base's nets are synthesized onto
   the spare kinds alone, with every other cell barred. Its constraints
   (``constraints/fast/m1_eco.sdc``) tell synthesis which inputs arrive late,
   so that those pass through the fewest gates.
2. Each port of that netlist is bound by query to a net of the base: a
   register's output, the true copy of an input pin nearest its registers,
   or the input of the register whose function changes.
3. Each cell is put on the nearest free spare of its kind to the weighted mean
   of its bound ports and of its cells already placed. The cells next to late
   inputs and to the changed registers pull hardest. A flop keeps its clock and
   scan link, and its output net, which already runs to the next scan flop. The
   stage stops if no free spare of a kind lies within 400 um (``make
   m1-eco-bad`` shows it with a reach of 5 um).
4. The pins are cut from the tie nets and joined to the new nets. An input is
   taken from the true copy of its net nearest its new loads, and loads more
   than 350 um from every pin of their net are driven through spare buffers.
   The mapped flops are reset through one spare buffer from the nearest reset
   leaf of the dump unit.
5. Only the nets whose pins changed lose their wires, and the router joins
   them again on met1 to met4. It may also rip up and reroute a neighbouring
   net to clear a conflict (sign-off's ``frozen`` counts every net rerouted).
   No cell is added, moved or resized, and no fill is touched. The base has no
   metal fill, so there is none to redo.
6. The result is extracted. A net over its slew or load limit is relieved by a
   spare buffer and routed again, for up to three rounds. The stage stops on
   any limit miss or negative slack, and writes the revision's database, DEF,
   netlist and GDS. Sign-off's ``[frozen]`` compares it with the base.

To make the next change, put its RTL patch in ``eco/``, write its splice
module (the new logic's ports as base nets), list the base nets that bind
each port in the stage's script by query, and run the stage. It needs only
the base's routed database and the committed files.

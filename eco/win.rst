The winning set's rule
======================

With N windows, set 0's noncoherent sums hold ceil(N / 2) windows and set 1's
floor(N / 2). The dump unit therefore compares the sets per window: set 1 wins
when its first peak × ceil(N / 2) is strictly larger than set 0's first peak ×
floor(N / 2), and otherwise set 0 wins (interface document, Peaks and the
winning set). For even N this is a plain compare of the first peaks, and with
N = 1 set 0 wins.

Every level carries the rule as an ECO on its routed database. A0's database
is frozen, and the others keep the layouts that were signed off, so the same
scripted stage serves all five: A0, B1, the compact derivative, the low-power
revision and the speed grade. Revision M1 is then built on the speed grade's
database with the rule. Each level's RTL and layout scripts stay as they are,
so that make still rebuilds each base database byte for byte.

The change
----------

The patch ``win_rule.patch`` changes ``acq_dump.sv`` alone, and only the next
value of ``packet_win``, the status bit that names the winning set. Its load
enable is unchanged.

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ``set0_count``
     - ceil(N / 2), 8 bits (128 at N = 255)
   * - ``set1_count``
     - floor(N / 2), 7 bits
   * - ``set0_score``, ``set1_score``
     - set 0's first peak × ``set1_count``, set 1's first peak × ``set0_count``,
       24 bits
   * - ``packet_win``
     - loaded with ``~search_abort & (set1_score > set0_score)``

The compare has two cycles. A normal packet loads ``packet_win`` two cycles
after ``dump_done`` of the last window (``result_pending`` is registered from
it), and the last write to a first peak lands one cycle before ``dump_done``,
so the peaks are stable for at least three cycles before the load. The window
count holds from the search's configuration until its result packet has been
taken, because a configuration waits while a result is pending. An aborted
packet loads 0 whatever the compare gives. The multicycle path of two cycles
for setup, with hold at the launching edge, stands in
``constraints/win/func.sdc`` and is added to mode ``func`` of every level. The
win check (``tb/acq_win_check.sv``), bound into the project's top-bench runs of
every level, asserts in each normal load that no operand changed at the edge
before it, and ``make win-check-bad`` shows it failing when one does.

The RTL of each level with the rule is a patched copy under
``build/win/LEVEL/rtl``: A0's from ``rtl/``, B1's (which the compact derivative
carries) from B1's, and the low-power revision's and the speed grade's from
theirs. ``make win-same`` checks that each copy differs from its base in the
dump unit alone, and that the dump unit is the same file in every level, so
the proofs of each level's own RTL against B1's carry over.

The ECO stage
-------------

``win_eco.tcl`` runs on the level's routed database, in OpenROAD's commands,
and finds everything by query:

#. It synthesizes the level's RTL with the rule in the level's own settings
   (``build/win/LEVEL/1_synth.v``), and ``win_cone.py`` reads from that
   netlist the fan-in cone of the D pin of ``packet_win`` back to register
   outputs, ports and constants.
#. It creates the cone's cells under ``u_dump.win_``, binds each cone input
   to the net on the output pin of the same register in the base, and moves
   the D pin of ``packet_win`` onto the cone's output.
#. It removes every old cell that no longer drives a load, repeatedly.
   Registers, macros, port cells, taps, fill, clock cells and spares stay.
#. It places each new cell at the middle of the pins it connects, then moves
   the cone into the nearest compact region whose rows have room for it one
   and a half times, takes the fill out of that region, and legalizes the new
   cells with every existing cell locked.
#. It repairs slew, load and fanout on the new nets alone, with every existing
   cell held, routes the touched nets with the router's incremental mode,
   sizes up the drivers of any new net over its limits on the routed wires
   and routes again, mends antennas with diodes, and fills the rows again.
#. It extracts, times and writes ``11_finish.odb``, ``final.def``, ``final.v``
   and ``final.spef``, and it stops on negative slack, on a new net over its
   limits and on an existing cell that moved.

Each level's database with the rule is then a flow folder of its own,
``build/win/LEVEL``, in which the flow's checks run with its routed stage
given (``FLOW_GIVEN=11_finish``).

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``win-LEVEL-rtl``
     - copies the level's RTL and applies the patch without fuzz
   * - ``win-LEVEL``
     - brings the base up to date, synthesizes the RTL with the rule, and runs
       the cone, the ECO and the GDS (``a0``, ``b1``, ``compact``, ``lp``,
       ``fast``)
   * - ``win-LEVEL-own``
     - the flow's own checks on the level's database with the rule
   * - ``win-a0-equiv``
     - proves A0's ECO netlist equal to A0's RTL with the rule
   * - ``win-a0-equiv-bad``
     - the same proof on a copy of the ECO netlist with one cone gate changed
       to a twin of other function, which must end in a counterexample; it
       ends with no answer, and stays listed as open
   * - ``win-cone-proof``, ``win-cone-proofs``
     - cuts the cone of ``u_dump.packet_win``'s D pin from a level's routed
       netlist at its 41 register bits (both first peaks' powers, the window
       count and ``search_abort``) and proves it equal to the rule's
       expressions for every input, with Yosys's miter and ABC's SAT sweep
       and BDDs in 16 cases by the window count's high bits
       (``eco/win_proof.mk``); ``win-cone-proofs`` runs it on A0, B1, the
       compact derivative, the low-power revision, the speed grade and M1
   * - ``win-cone-proof-bad``
     - the cone proof on A0's netlist with one cone gate changed to a twin,
       which must end in a counterexample that the cut cone is seen to give
   * - ``win-same``
     - the RTL check above
   * - ``win-rebuild-check``
     - every level's routed DEF and GDS with the rule against the recorded
       checksums

The ECO runs at four threads (``WIN_THREADS``), so that its routing repeats.

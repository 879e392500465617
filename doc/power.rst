Low-power revision
==================

The low-power revision, level ``chinaberry_acq-lp``, is the compact derivative
with its clock power recovered. It carries B1's function cycle for cycle at
the ports and at the scheduler, in the derivative's outline, macro rows, pin
spans and power grid, and it is signed off at the derivative's targets with
one more goal: sign-off's power on the workload at the typical corner
(``power_mw``, mode ``func``, ``tt_025C_1v80``) of at most 85.0 mW. The
derivative draws 109.69 mW there, so the revision must save 24.7 mW.

Its RTL is ``rtl/`` with B1's patch (``eco/b1_sched.patch``) and then the
power patch ``lp/power.patch``, which ``make lp-rtl`` applies to a copy in
``build/lp/rtl``. The layout runs A0's scripts with the derivative's settings
(``flow/settings/compact``) and then this level's (``flow/settings/lp``).
Every target of the A0 flow runs for this level as ``make lp-TARGET``.

Where the power goes
--------------------

``make compact-power-report POWER_RUN=compact-2`` splits sign-off's instance
power table of the derivative (run compact-2) by share. Sign-off's own shares
are clock 22.32, sequential 31.65, combinational 10.45 and macro 45.26 mW,
and the report's shares add up to them exactly.

.. list-table:: Compact derivative on the workload, run compact-2
   :header-rows: 1

   * - Share
     - Cells
     - Power (mW)
     - What it is
   * - Fixed macro load
     - 6
     - 18.00
     - 3 mW a macro from the specification's limits, the load of the static
       drop analysis; no change to the design moves it
   * - Macro clock pins
     - 6
     - 27.26
     - 4.54 mW a macro: the macro's view charges every edge of each port
       clock, selected or not
   * - Clock buffers
     - 1,041
     - 21.85
     - 21.59 mW of it in 1,029 ``clkbuf_16``, 846 of them leaves
   * - Clock gates
     - 39
     - 0.47
     - the correlator's lane-group gates
   * - Registers
     - 11,535
     - 31.65
     - correlator 14.43, stream port 6.18 (the 1,024 flops of the input
       queue among them), rotator 4.38, dump 1.86 mW
   * - Combinational
     - 44,178
     - 10.45
     - logic and repair buffers
   * - Total
     -
     - 109.69
     -

So 91.7 mW can move, and most of it is clock pins that toggle in cycles that
load nothing.

Enable duty
-----------

``make compact-enable-duty POWER_RUN=compact-2`` reads the activity of the
same run and gives the fraction of cycles in which each macro port is
selected and each register group loads.

.. list-table:: Enable duty on the workload, run compact-2
   :header-rows: 1

   * - Group
     - Flops
     - Duty
     - Decision
   * - Coherent macro ports, each of ``u_coh0`` to ``u_coh3``, write and read
     -
     - 0.215
     - gated
   * - Noncoherent macro ports, ``u_nc0`` and ``u_nc1``, write and read
     -
     - 0.035
     - gated
   * - Input queue, each of the 32 words
     - 32
     - 0.0068
     - gated
   * - Rotator products (``prod_sum``, ``prod_i``, ``prod_q``)
     - 300
     - 0.176
     - not gated, see below
   * - Rotator head entry (``head_addend``, ``head_tag``)
     - 140
     - 0.176
     - not gated, an end of the scheduler loop
   * - Dump counters and peak lists
     - 118
     - below 0.001
     - not gated, about 0.4 mW
   * - Staged configuration (``stage_*``)
     - 96
     - below 0.001
     - not gated, about 0.4 mW
   * - Correlator groups, behind their own gates
     - 7,111
     - 0.089 and 0.868
     - already gated

Changes
-------

Each change is ordered by its expected saving, which is taken from the
derivative's figures above.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Expected saving
     - Effect on the clock and the loop
   * - A clock gate for each macro port, enabled by the signal that drives the
       port's select, test enable on ``scan_en``, placed beside the port's
       clock pin as its only leaf
     - ``acq_sram_512x32``; ``flow/cts.tcl`` drives the pin from the gate
     - 23.0 mW, an estimate: the coherent ports stop 78.5 % of their edges
       and the noncoherent ones 96.5 %, less about 0.1 mW for the 12 gates.
       The macro's typical-only view charges 13.8 pJ on every edge of a port
       clock whatever the select, so the saving is the view's and not a
       measured one.
     - The gate (``sdlclkp_4``, about 0.33 ns at ss into one pin) takes the
       place of the pin's ``clkbuf_16`` leaf. No end pin of the loop is gated.
       The read gates' enables are ``coh_valid`` and ``nc_valid``, which are
       scheduler registers, so no loop path ends at a gate.
   * - A clock gate for each input-queue word, enabled by the word's write
     - ``acq_stream_port``
     - 4 mW of flop clock power and about 1.5 mW of the leaves that clocked
       those flops
     - The queue's flops are clocked a gate and a leaf below the tree's
       sinks, about 0.8 ns at ss, where a free flop has a leaf alone, so the
       tree holds its free branches back to balance them. This raises
       insertion and skew (see below). The queue's flops capture later than
       ``link_data`` launches, so paths into the queue lose hold slack and
       the repair after the clock tree pads them. Paths out of the queue
       gain hold slack.
   * - Free leaves sized by their load: ``clkbuf_4`` up to 36 fF,
       ``clkbuf_8`` up to 64 fF, else ``clkbuf_16``, with the load estimated
       as 2.33 fF a sink plus 0.285 fF a micrometre of the leaf's span. The
       leaves under gates stay ``clkbuf_16``.
     - ``flow/settings/lp/cts.tcl``
     - about 3 mW: a ``clkbuf_8`` takes half a ``clkbuf_16``'s internal
       energy an edge and a ``clkbuf_4`` a quarter
     - Smaller leaves are slower by up to 0.1 ns at ss. The free branches
       are not the latest, since the gated ones are one cell deeper, so
       their leaves can be slower without raising the insertion. At the load
       limits the slew at tt is about 120 ps against sign-off's 150 ps.
   * - Power recovery on the routed design: cells sized down where setup
       slack allows, then hold misses mended
     - ``flow/power_recovery.tcl``, the stage ``10_power_recovery``
     - below 1 mW, since most of the combinational share is switching
     - It keeps 0.60 ns of setup slack on every path by the repair's own
       estimate, twice the level's 0.30 ns, and leaves the cells of the
       scheduler loop alone. On the released layout the sizing of 4,211
       cells would have left 0.558 ns by that estimate, so the repair took
       itself back and no cell changed.

Together these give about 78 mW by estimate, 7 mW under the goal. The macro
gates alone leave about 86.7 mW, so the goal needs them and at least one more
change, and without them the other changes reach only about 100 mW. Because
the macro share rests on the typical-only view, every total below that
includes it is an estimate too.

The fit of the leaf load (2.33 fF a sink, 0.285 fF a micrometre) was made
from the 914 leaves of the derivative's global-routed database, whose median
leaf has 16 sinks over 108 um and 66 fF. Half-size leaves of about eight
sinks were tried first: they put 1,734 sinks under the tree builder instead
of about 440, the builder added six levels, and the insertion at ss reached
4.24 ns after the clock tree. The revision therefore keeps the derivative's
cluster sizes (24 sinks over 120 um for free leaves, 24 over 160 um under a
gate) and sizes each leaf by its load.

Neither the rotator's products nor its head entry is gated. The head entry is
an end of the scheduler loop, whose end pins stay on free leaves. The
products load on 17.6 % of cycles and would save about 1.0 mW, but they
capture the rotator's multipliers, the derivative's worst setup path, and a
gate would move their clock by about 0.8 ns against the lane registers that
launch it. The staged configuration and the dump's counters load almost never
but hold 214 flops, about 0.8 mW, which the goal does not need.

Read data of a gated port
-------------------------

The kit's model of the macro drives ``dout1`` unknown after every clock edge,
selected or not, and holds it while the clock stops. With the read port
gated, ``dout1`` holds the last word read instead of going unknown, so the
design must use ``dout1`` only in the cycle after a read select. Each bank slice registers
``dout1`` every cycle into ``read_data`` and uses that register only while
``valid_d2`` is set, two cycles after the slot that selected the read, and the
dump takes a coherent word from a slice only at its own stage 2, which is the
same cycle.

The check ``tb/lp/read_select_check.sv`` is bound into the top by ``make
lp-sim``, which runs every run of the top testbench on this level's RTL. It
asserts that each gate's enable equals its port's select in every cycle, that
a slice uses its read word only two cycles after a read select of its macro,
and that the dump takes a word only from a slice whose read is in use. ``make
lp-sim-bad`` runs the workload on a copy whose slices use the read word one
cycle early, and passes only if the check fails there.

The check follows the selects, not the data. The testbench's model of the
macro (locked with the testbench) updates ``dout1`` only after a selected
edge and never drives it unknown, so a stale word reads as a valid one in
every simulation of B1 and of this level, and only the assertions above can
show a use outside the rule. They tie the use to ``valid_d2``, which the
slice forms from the same select two registers later, so they fail only on a
design whose consumers leave that pipeline, as the bad input does.

Equivalence with B1
-------------------

Sign-off compares this level's netlist with its own patched RTL. ``make
lp-b1-equiv`` proves this level's netlist equal to B1's RTL, cycle for cycle,
with the clock gates of registers taken as the enables that they stand for.
In CI the netlist is the placed one, which ``make lp-flow-equiv`` proves equal
to the patched RTL, and in ``make signoff`` it is the routed one, which
sign-off proves equal to the patched RTL, so in both the patched RTL is equal
to B1's. A gated macro port acts on an edge only when its gate is open and it
is selected, so ``lp/gated_ports.py`` clocks each such port from the gate's
own clock and folds the gate's enable into the select (``csb | ~(GATE |
SCE)``) before the proof. A gate that stays shut in a selected cycle, or the
gate of another port, then shows as a different select. The proof starts
from the reset (``rst_n`` low for two cycles), without which it found no
relation between the registers. This level keeps the queue as one packed
vector, because sign-off's reading of the RTL takes an unpacked array written
on 32 clocks for a memory that it cannot map, so the copy for the proof names
each queue bit by word and bit as B1's array does. The names only guide the
pairing of registers, and the proof believes none of them. What a port does
while its clock is stopped, beyond ignoring the edge, is the read-data rule
above, which the bound check covers.

``make lp-b1-equiv-units`` proves the two modules that the power patch
changes, the stream port and the SRAM wrapper, each synthesized alone,
against B1's modules with the same settings, the new ``scan_en`` input held
low and, for the stream port, from its reset. ``make lp-b1-equiv-bad`` runs
those unit proofs on two wrong enables and passes only if each ends in a
counterexample: one queue word's gate shut in the cycle of an abort, a case
that no testbench run offers, and every macro's read gate opened on the
write enable instead of the read enable. Both end in a counterexample within
seconds.

The same two wrong enables were first given to the proof of the whole level.
Neither ended: the read-gate case reported no answer after 11 minutes (no
relation between the registers was found without a reset), and with the
reset named it and the queue case were still searching after seven minutes,
because each fault shows only after an alignment and a configuration packet
have passed the stream port. The bad inputs therefore run at the unit level,
and a wrong enable that the whole-level proof alone would have to find has no
counterexample on record.

Clock tree
----------

The project's own clock report must give an insertion of at most 3.5 ns and a
skew within 0.6 ns over every register and macro clock pin at each corner, as
for every level, and sign-off must give a clock-pin slew of at most 150 ps at
tt. The tree keeps the derivative's structure: a buffer at the pin, the tree
builder's balanced tree from the band centre, and below its sinks either a
leaf over free registers, a gate with its own leaves, or a macro port's gate
alone. A gated register is therefore one cell deeper than a free one, and the
builder delays the free branches to match.

Three settings of this level differ from the derivative's, each found by
laying out and timing the tree (``runs/lp.rst``):

* Free leaves are sized by their load, and the leaves under gates stay
  ``clkbuf_16`` as in the derivative. Smaller leaves under the gates made the
  gated branches, which set the insertion, slower still.
* Only ``clkbuf_16`` is allowed above the leaves. With ``clkbuf_8`` allowed as
  well, the builder padded whole branches with chains of them, and the
  insertion at ss came out between 3.51 and 3.88 ns on five layouts.
* A gate whose net to its leaves spans more than 350 um, x plus y, gets a
  ``clkbuf_16`` of its own after the tree above it is balanced, so that the
  balance stays as built. A queue word's 32 flops lie across the bit slices
  of the read multiplexer, and without that buffer the gate of word 26 drove
  600 um of wire with a 0.78 ns slew at ss, over sign-off's 0.75 ns.

.. list-table:: Clock report of the released layout at 11_finish (``make lp-clock-report``)
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
     - Derivative, compact-2 (ns)
   * - ss_100C_1v60
     - 3.408
     - 0.351
     - 3.273, 0.239
   * - tt_025C_1v80
     - 1.873
     - 0.198
     - 1.826, 0.135
   * - ff_n40C_1v95
     - 1.257
     - 0.136
     - 1.233, 0.105

The level keeps 92 ps of insertion margin at ss, against the derivative's
227 ps. The builder's result moves by a few hundred picoseconds between
settings that should differ by less, so every change to this level's tree
must be judged by the clock report of its own layout.

Setup margin at ss
------------------

The derivative's worst setup path runs through the rotator's multipliers,
with +0.718 ns at ss. This level keeps at least 0.3 ns of sign-off setup slack
at ss, and the released layout has +1.594 ns. That is enough because
sign-off's slack already carries 5 % OCV on every cell and net, 10 % on the
typical-only SRAM views and the 0.37 ns uncertainty, and the margin covers
the difference between the flow's timing and sign-off's (up to 0.29 ns on one
path) that the power recovery and any later repair rely on. The gates move the
clock of the queue and of the macro ports only, and the multipliers' registers
stay on free leaves, so neither the gates nor the smaller leaves lie on that
path's clocks.

Scheduler loop
--------------

No end pin of the loop is gated, and the only gate enables that the
scheduler's registers drive are the read gates of the six macros. Their
enables come straight from ``coh_valid`` and ``nc_valid``, so a loop path
never ends at a gate. The loop report and its allowance at placement are
described in the scheduler loop note.

Measured
--------

.. list-table:: Sign-off's power on the workload at tt, compact-2 and the released layout lp-8 (mW)
   :header-rows: 1

   * - Share
     - Compact derivative
     - Low-power revision
     - Change
   * - Macros, fixed load and clock pins (estimate, typical-only view)
     - 45.26
     - 22.35
     - -22.91
   * - Clock buffers and gates
     - 22.32
     - 18.12
     - -4.20
   * - Registers
     - 31.65
     - 27.54
     - -4.11
   * - Combinational
     - 10.45
     - 10.47
     - +0.02
   * - Total
     - 109.69
     - 78.48
     - -31.21

``make lp-power-report`` gives the clock network by cell size: 814
``clkbuf_16`` (12.40 mW), 239 ``clkbuf_8`` (4.38 mW), 111 ``clkbuf_4``
(0.78 mW) and 83 gates (0.56 mW), against the derivative's 1,029 ``clkbuf_16``
(21.59 mW), 12 ``clkbuf_8`` and 39 gates. The stream port falls from 6.18 to
2.00 mW and each coherent macro from 4.55 to 1.00 mW, each noncoherent one from
4.54 to 0.18 mW, beside the fixed 3 mW. The layouts, the attempts that were
not kept and the figures of each are in ``runs/lp.rst``.

Chinaberry-ACQ specification
============================

Chinaberry-ACQ is the acquisition engine of a high-sensitivity GPS L1 receiver.
A capture memory beside it replays stored samples (2,048 a millisecond, 2-bit I
and Q) on the west link, about 80 times faster than real time, so that one
engine searches satellites in turn. For each search the engine wipes off the
carrier, correlates two samples a cycle in 104 lanes (one code phase a lane),
rotates each lane's 1 ms sums into eight Doppler bins 50 Hz apart, and
accumulates them into two sets of alternating coherent windows held in SRAM.
When a window ends, its sums are squared into the set's noncoherent sums. After
the last window the set whose first peak is stronger per window summed wins,
because only one set can straddle the 20 ms data-bit edges, and its four
strongest cells leave on the north link.

What is seen at the ports, the packet formats and the arithmetic are in the
interface document (``interface.rst``). This document describes how the block is
built, and is what you need to change or integrate it.

The block is closed flat as one level, ``chinaberry_acq``, on sky130hd at
81.84 MHz (12.218 ns). The speed grade, level ``chinaberry_acq-fast``, carries
B1's function in the same slot with ``acq_clk`` at 98.208 MHz (10.182 ns), six
times the front-end sample clock. Its constraints are
``constraints/fast/func.sdc``, and the speed grade document describes it.
Revision M1 of the speed grade, level ``chinaberry_acq-fast-m1``, adds one
status field, the late-dump count, as a metal-only change on spare cells of
the speed grade's layout.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Stream port
     - ``acq_stream_port``
     - West link registers, the 32-word queue, the packet parser, the
       configuration registers, the search's sample, millisecond and window
       counters, and the discard and wait counters.
   * - Carrier wipe-off
     - ``acq_wipeoff``
     - 32-bit carrier NCO stepped twice a cycle, 3-bit phase table, two wiped
       samples a cycle.
   * - Code replica
     - ``acq_code_replica``
     - G1 and G2 registers with the PRN's phase-select taps, and the code NCO
       (10-bit chip, 32-bit fraction). Seeks the start chip (32 chips a cycle,
       then 2, then 1), preloads the L code bits that the lanes reach back to,
       then gives two code bits with each sample pair.
   * - Correlator array
     - ``acq_corr_array``, ``acq_corr_lane``
     - L lanes in groups of eight. Each group registers the sample pair, code
       bits and valid bit from the group before it, so the array is a systolic
       pipeline of one cycle a group. Each lane keeps 16-bit I and Q sums.
   * - Lane drain
     - inside ``acq_corr_array``
     - At the last sample pair of a millisecond each lane writes its final sums
       into its shadow register and restarts from zero. When every group has
       done so, the shadow registers shift as a 32-bit chain that hands one lane
       to the rotator every two cycles.
   * - Rotator
     - ``acq_rotator``
     - Eight 16-bit bin phase accumulators, a 64-entry phasor table and four
       complex multipliers. Forms bins 0 to 3 of a lane in one request and bins
       4 to 7 in the next, and offers them to the scheduler through a two-entry
       skid buffer.
   * - Bank scheduler
     - ``acq_bank_sched``
     - Grants each cycle's operation slot of the four coherent banks, steps the
       sweep and dump addresses, enforces the ordering rules, and issues the
       dump's operations on the two noncoherent banks.
   * - Bank slices
     - ``acq_bank_slice``
     - One beside each macro's read pins: registers the read data, adds
       (coherent, saturating) or replaces (clear), and registers the write.
       The noncoherent slices add the dump's power into one half of the word.
   * - Dump unit
     - ``acq_dump``
     - Sequences the dumps in window order, squares each coherent cell, keeps
       the four strongest cells of each set's last window, and sends the result
       packets on the north link.
   * - Late count
     - ``acq_late_count``, inside ``acq_dump``
     - Revision M1 only. Counts the windows whose dump could not start at
       their ``landed`` pulse.
   * - Wrappers
     - ``acq_sram_512x32``, ``acq_clock_gate``, ``acq_reset_sync``
     - The SRAM macro, the kit's ``sdlclkp`` clock gate with its test enable on
       ``scan_en``, and a two-flop reset synchronizer with a ``test_mode``
       bypass.

Data flow
---------

Words enter the queue from the west link registers and are parsed at its
output, so a configuration that must wait stays at the head and holds the link
back. A sample word is split into four pairs. Each pair passes the wipe-off and
collects its two new code bits, and then enters group 0 of the array, followed
one cycle later in each further group. A pair carries the millisecond's tags:
the set, whether the millisecond is the first or last of its window, and
whether it is the last of the search.

The last pair of a millisecond is issued only when the drain chain is free,
which is rule 3 below. The front end has no other back-pressure, so the
wipe-off, the code replica and the array are plain valid pipelines.

The drain hands the rotator one lane every two cycles. The rotator's requests
each cover one half-lane in all four coherent banks at once:

* half 0: bins 0 to 3 at address {set, lane, 0} of banks 0 to 3
* half 1: bins 4 to 7 at address {set, lane, 1} of banks 0 to 3

A drain of L = 104 lanes therefore takes 208 cycles of every 1,024, and the
remaining 816 slots of each bank serve the dump, which needs 8L = 832.

Memories
--------

Six ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros sit behind
``acq_sram_512x32``. Port 0 is used only for writes and port 1 only for reads.

.. list-table::
   :header-rows: 1

   * - Instances
     - Contents
     - Bank
     - Address
     - Word
   * - ``u_coh0`` to ``u_coh3``
     - coherent sums of both sets
     - bin[1:0]
     - {set, lane[6:0], bin[2]}
     - {Q[15:0], I[15:0]}
   * - ``u_nc0``, ``u_nc1``
     - noncoherent sums
     - bin[0]
     - {lane[6:0], bin[2:1]}
     - {set 1 [15:0], set 0 [15:0]}, written by byte mask

The macros register their inputs on the rising edge and give read data after
the falling edge, so every operation is a fixed four-cycle pipeline:

.. list-table::
   :header-rows: 1

   * - Edge
     - Coherent operation
   * - G
     - the scheduler registers the grant, kind and address; the rotator registers the addend
   * - G + 1
     - port 1 captures the read address
   * - G + 2
     - the slice registers the read data
   * - G + 3
     - the slice registers the saturated sum (accumulate) or zero (clear)
   * - G + 4
     - port 0 captures the write

The dump's operation on a noncoherent bank is granted at G + 3 of its coherent
clear. The dump unit registers the coherent read data at G + 3, the two squares
at G + 4 and the shifted, limited power at G + 5, which the noncoherent slice
adds at G + 6 and writes at G + 7. Every operation on one bank takes exactly one
slot, and all slots have the same latency, so two operations never contend for
a macro port.

Memory schedule
---------------

The scheduler decides in one cycle, from registered requests, and registers the
operations it grants. The unit testbench replays the reference model's trace at
the scheduler's ports and compares every output in every cycle, so any change
to the scheduler must keep this behaviour exactly.

.. list-table:: Scheduler inputs (each from a register)
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``acc_req``
     - the rotator's skid buffer holds a request
   * - ``acc_set``, ``acc_lane``, ``acc_half``
     - its address fields
   * - ``acc_win_first``, ``acc_win_last``, ``acc_search_last``
     - its millisecond is the first or last of its window, or the last of the search
   * - ``dump_start``, ``dump_set``, ``dump_first``, ``dump_peak``
     - a pulse that starts the dump of a window of ``dump_set``; ``dump_first``
       for the set's first window (replace, don't add); ``dump_peak`` for the
       set's last window (track peaks)
   * - ``search_start``, ``search_abort``
     - pulses from the stream port

.. list-table:: Scheduler outputs
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``acc_take``
     - combinational: the request is granted in this cycle
   * - ``coh_valid[b]``, ``coh_acc[b]``, ``coh_addr[b]``
     - registered at G: operation on coherent bank b, accumulate (1) or clear (0)
   * - ``dump_valid``, ``dump_cell``, ``dump_set_out``, ``dump_peak_out``
     - registered at G: the dump operation and its cell index
   * - ``nc_valid[h]``, ``nc_addr[h]``, ``nc_set``, ``nc_first``
     - registered at G + 3 of the dump operation: operation on noncoherent bank h
   * - ``landed``, ``landed_set``, ``landed_search_last``
     - a pulse at G + 4 of a window's last accumulate (lane L - 1, half 1,
       ``acc_win_last``): the window's sums are all written
   * - ``dump_done``
     - a pulse at G + 8 of the dump's last operation: its last noncoherent write has landed

The rules, evaluated every cycle:

1. ``search_abort`` ends any sweep and dump, clears ``dirty`` and ``lost``,
   and suppresses the ``landed`` and ``dump_done`` pulses of operations granted
   before it. Operations already granted still complete in the memories.
2. A sweep starts eight cycles after ``search_start``. It clears address 0 to
   511 of all four coherent banks, one address a cycle, granted every cycle.
3. ``dirty[s]`` is set by ``landed`` for set s and cleared by ``dump_done``
   for set s.
4. An accumulate request is blocked while a sweep is pending or running, and
   when ``acc_win_first`` is set and ``dirty[acc_set]`` is set.
5. ``acc_take`` = ``acc_req`` and not blocked. Every accumulate goes to all four
   banks at once, or to none.
6. A running dump is granted its next cell in each cycle without
   ``acc_take``. Cell c goes to bank c[1:0] at address {set, c[9:3], c[2]}.
   After cell 8L - 1 the dump ends.

The timing of these rules is exact, because the unit testbench compares it:

* An operation decided in cycle g is registered at edge G = g + 1. Its
  noncoherent operation shows in cycle g + 4, ``landed`` in cycle g + 5 and
  ``dump_done`` in cycle g + 9.
* After ``search_start`` in cycle t, the first sweep clear is decided in cycle
  t + 8. Accumulates are blocked from cycle t until the cycle after address 511
  is granted.
* A dump runs from the cycle of its ``dump_start``, so cell 0 can be granted in
  that cycle. The dump unit never starts a dump while one runs.
* Within a cycle the sweep comes first, then the accumulate, then the dump.
* ``dirty`` changes at the edge that ends the cycle in which ``landed`` or
  ``dump_done`` is seen, so a blocked accumulate is taken in the cycle after
  ``dump_done``. When both arrive for one set in the same cycle, the clear
  wins.
* A running sweep comes before a dump, and a dump may run while a sweep is
  still pending. In the design a dump never runs while the sweep is pending or
  running, and ``landed`` and ``dump_done`` of one set never arrive in the same
  cycle, so these two priorities are never used. The scheduler keeps them.
* ``dirty`` is set five cycles after a window's last accumulate is decided.
  The first drain of that set's next window must not be offered earlier. In
  the design at least one drain of the other set lies between them.
* ``search_start`` may follow ``search_abort`` from the next cycle on.
* In the cycle of ``search_abort`` nothing is granted and ``acc_take`` is 0.
  ``landed`` and ``dump_done`` pulses due after that cycle are suppressed, and
  one already showing in that cycle stays. The noncoherent operations of dump
  cells granted before the abort still show.
* The drain sends lane 0 first, and half 0 before half 1.

The dump unit starts a dump after each ``landed`` pulse, one dump at a time in
window order, and the window count gives ``dump_first`` (w < 2) and
``dump_peak`` (w ≥ N - 2). The ordering rules that follow from these are:

* the dump of a window starts only after the last write of its final drain has
  landed (rule 3 and the ``landed`` pulse);
* the first drain of a set's next window waits until the dump of that set's
  previous window has landed every write (rule 4);
* a lane group writes its shadow registers only when the chain is free, and the
  stream port otherwise holds the millisecond's last pair (the correlator waits);
* dumps run one at a time, in window order;
* after a configuration the sweep clears both sets of every coherent bank
  before the first drain, and each set's first window replaces the noncoherent
  half instead of adding, so power-on contents are never read.

Revision B1 adds one rule on the scheduler's loop. A three-bit count ``lost``
holds the number of consecutive cycles in which a running dump was not granted,
for any reason. It clears on a dump grant, when no dump runs, and on abort.
When it reaches four, the dump is granted in the next cycle (unless the sweep
runs, which never happens while a dump runs) and the accumulate request is
refused in all four banks, so the rotator holds. The dump
requests one bank at a time, so one count serves every bank.

With windows of 2 ms or more none of these rules ever holds the correlator.
With 1 ms windows each dump needs 832 slots while a millisecond leaves 816, so
the dumps fall slowly behind. At full rate the correlator waits at millisecond
boundaries from the 66th window on B1 and the levels built on it, and from the
68th on A0. B1 does not shorten these waits, because its rule only
moves the dump's slots earlier within the same millisecond, and the dumps still
need more slots than a millisecond leaves. The bench's ``short_windows`` case,
120 windows of 1 ms, measured 1,036 cycles a millisecond on the B1 RTL
(``make sim-b1``) and 1,035 on A0. Once the waits start, B1's wait count grows
by about 25 cycles a window, to about 4,700 cycles for N = 255.

Revision M1 reports this pressure from the first late dump, long before the
correlator waits. Its dump unit counts each window whose ``landed`` pulse
finds the previous window's dump still running, and sends the count in the
result packet. The interface document (Throughput) gives the count at full
rate.

Internal interfaces
-------------------

The front end (stream port, wipe-off, code replica, array) and the back end
(rotator, scheduler, slices, dump) meet at these signals.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - stream port
     - all
     - ``search_start`` (the last configuration word is taken; configuration
       registers load in the same edge), ``search_abort`` (a configuration
       header is taken while a search takes samples), ``cfg_*``
   * - stream port
     - wipe-off, code replica
     - ``pair_valid``, ``pair_data[7:0]`` (sample 2p in bits 3:0),
       ``pair_last`` (last pair of a millisecond), ``pair_set``,
       ``pair_win_first``, ``pair_win_last``, ``pair_search_last``
   * - code replica
     - stream port
     - ``code_ready``: the seek and preload are done and pairs may be issued
   * - array
     - stream port
     - ``chain_free``: a pair with ``pair_last`` may be issued
   * - array
     - rotator
     - ``drain_valid``, ``drain_take``, ``drain_i``, ``drain_q``,
       ``drain_lane``, and the millisecond's tags
   * - stream port
     - dump
     - ``stat_discards``, ``stat_ms``, ``stat_windows``, ``stat_waits``,
       ``cfg_header_taken``
   * - dump
     - stream port
     - ``res_busy`` (a result packet waits or is being sent), ``search_end``
       (the last word of a normal result packet is taken)

Unit details
------------

The stream port takes the discard count's snapshot at the end of the cycle in
which a configuration header is taken. In that cycle the status figures still
belong to the search being aborted, so the dump unit latches them, with the
tag, on ``search_abort``. The millisecond, window and wait counts clear when the
new configuration's last word is taken. A window length or count of 0 is stored
as 1, and a start chip of 1023 as 0. A configuration header waits behind the up
to three pairs that remain of the last sample word. Waits are counted only in
cycles in which a millisecond's last pair is ready and the chain is not free,
not while the code replica starts up.

The lane sums need no clear. The preload steps and each millisecond's last pair
restart them from zero. Only the last-pair tag travels from group to group. The
drain tags are captured as that pair enters group 0.

The rotator flushes its pipeline and skid buffer on ``search_abort``. The array
clears its valid bits and its drain on ``search_abort`` too, so no request of
the aborted search reaches the scheduler after the abort cycle. The scheduler
doesn't block such a request before the next ``search_start``. The rotator's
bin phases reset at ``search_start`` and step after the second half of lane L - 1
has left the lane register. It registers the addends of the request at the head
of the skid buffer in every cycle, so they are held from G to G + 1, which is
all that the slices need, and the grant drives no data enables. Each complex
product uses three real multiplies, RI = C(SI + SQ) - SQ(C - S) and
RQ = C(SI + SQ) - SI(C + S), which is exact.

The noncoherent slice receives the power in both halves and adds both, and the
byte mask keeps the set's half. The dump unit starts a waiting dump in the
cycle after ``dump_done``. Because it does so at once, one waiting ``landed``
is enough. The result packet is
formed when ``dump_done`` of the search's last window arrives, and a normal
packet waits while an aborted one is still being sent. As it loads the packet,
the dump unit multiplies set 1's first peak by set 0's window count,
ceil(N / 2), and set 0's first peak by set 1's, floor(N / 2). Set 1 wins only
when its product is strictly larger (interface document, Peaks and the winning
set). ``res_ready`` drives the load enable of the north output registers and
the set of ``done``, and nothing else.

In revision M1, ``acq_late_count`` watches the dump unit's pending flag. A
window is late when its ``landed`` pulse arrives while a dump runs and that
dump's ``dump_done`` is not in the same cycle, or while the window before it
is still pending. Either way the window becomes pending, so the count rises by
one in each cycle in which the pending flag is set and either was clear the
cycle before or shows beside a ``dump_start`` (a new window has taken the
place of the one whose dump has just started).

The second form can't arise in the block. It needs a window to land in the
cycle of the ``dump_done`` that starts the dump of the window two before it,
which uses the same set. The scheduler's rule 4 blocks the window's first
accumulate until that dump has cleared the set's dirty bit, so the window
lands at least 213 cycles after the ``dump_done``, and the scheduler traces
show no shorter gap. The unit's proof covers the term,
but no simulation reaches it.

.. list-table:: Late count of revision M1
   :header-rows: 1

   * - Property
     - Value
   * - Width
     - 6 bits, holds at 63
   * - Cleared
     - at reset and on ``search_start``, not on ``search_abort``
   * - Sent
     - status 0 bits 29:24 of a normal result packet. An aborted packet
       carries 0.
   * - Stable
     - from the search's last ``dump_done`` until the packet has been taken,
       because the next configuration waits for that
   * - Other levels
     - not built, and the bits read 0

The scheduler takes its own register copies of ``search_start`` and
``search_abort``, set in the same cycle as the originals, and the dump's cell
counter is split into two low bits and an upper part whose increment is formed
a cycle early. Both were meant to shorten the one-cycle loop. The scheduler
loop note measures the loop with and without them, and shows that synthesis
reached as much slack without them, because it forms the increment beside the
grant anyway. The loop's slack is set by the grant's fan-out instead.

Start-up and the input queue
----------------------------

After ``search_start`` the code replica seeks the start chip and preloads L code
bits, which takes 66 to about 115 cycles. The queue holds 32 words (128
cycles of samples at two a cycle). A sender at the array's rate, one word every
four cycles, never sees ``in_ready`` low at the start of a search. One that
holds ``in_valid`` high fills the queue and waits for the start-up, and sees
``in_ready`` fall after about 40 words, counted from the configuration header.
Because the queue fills while the code replica starts up, the link takes
the first words of a search faster than the array does, and the throughput is
measured at the link in steady state instead. It is counted from the sample word
that starts the search's second millisecond to the search's last sample word,
and given as the cycles for 256 words (one millisecond) over that span, rounded
up. The sender holds ``in_valid`` high, so the queue is full at both marks and
the link takes as many words between them as the parser pops, to within one
word. The parser pops a sample word every four cycles, as its four pairs enter
the array, and pops a header while the last pairs of the word before it are
issued. The measure is therefore the array's rate of 1,024 cycles a millisecond
(1,024 in the ``test=workload`` run of the top testbench), and it rises only
when the correlator waits at millisecond boundaries (1,035 on A0 in the
``test=short_windows`` run, with 120 windows of 1 ms, and about 1,043 on B1
for N = 255).

Lane count and size
-------------------

The plan set the lane count from the first synthesis, within 104 to 128 in
steps of 8, to come nearest 38,000 cells. That synthesis counted 50,016 cells at
128 lanes (about 263 a lane in the array), so the lane count is 104, the lowest
that the plan accepts. The cell count by unit at 104 lanes is in the run
records. Code span is 104 samples (52 chips) a search.

Clocks, resets and test
-----------------------

``acq_clk`` is the only functional clock. Datapath registers have no reset.
Control registers reset asynchronously and are released through
``acq_reset_sync``, whose ``test_mode`` input passes ``rst_n`` straight through
so that scan can control the reset.

Each lane group's clock gate is enabled by the valid bit travelling with its
samples, and the drain chain has gates of its own, enabled by its shift. The
gates are the kit's ``sdlclkp`` behind ``acq_clock_gate``, with the test enable
on ``scan_en``.

Scan flops replace every register after the floorplan, and 16 chains are
stitched by location after the first global placement. The shift clock is
``scan_clk`` at 20 MHz on the ``acq_clk`` port, so every chain is in one clock
domain and needs no lock-up latch. Mode ``func`` holds ``scan_en`` and
``test_mode`` at 0, mode ``shift`` holds both at 1, and the two clocks never run
together.

Revisions and RTL freeze
------------------------

The A0 RTL is frozen from commit ``785e355``. A later change to ``rtl/``
needs a reason from a sign-off report, a review finding or a failing test,
named in its commit message. One change has been made since.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``8b917fc``
     - The correlator array's ``stage_valid`` and ``stage_shift`` registers
       are declared as packed vectors instead of unpacked arrays.
     - Sign-off's ``rtl`` check read bit k of the unpacked arrays as group
       12 − k, so it paired each register with the wrong one in the netlist
       and reported 6,565 registers as different. The synthesized netlist is
       the same byte for byte, so the layouts did not change.

Revision B1 is not a change to ``rtl/``. It is a patch in ``eco/`` that make
applies to a copy of the RTL, and an ECO script on the routed A0 database, so
that make still rebuilds A0 from the frozen RTL. The low-power revision and
the speed grade are patches on B1's RTL too (``lp/power.patch`` and
``fast/timing.patch``), each applied by make to a copy. Revision M1 is
``eco/m1_late_count.patch`` on the speed grade's patched RTL, applied the
same way (``make m1-rtl``).

Cell count
----------

At 104 lanes sign-off counts 47,914 cells in the synthesized netlist (figure
``synth_cells`` of run make-signoff-1), against the plan's estimate of about
38,000. The synthesis stage's count by unit gives 47,920, because it counts
the six macros too. The two units that the plan
underestimated most are the correlator array (28,862 cells, where about 240 a
lane gives 25,000) and the rotator (9,490 against 5,000). The synthesis stage writes the count by unit
(``1_synth_units.rpt``). 104 lanes is the lowest count that the plan accepts,
so the lane count can't bring the design nearer the estimate. The count stays
within the specification's ceiling of 76,000.

Ordering models
===============

The accumulate stream (the rotator's requests, one half-lane in all four
coherent banks) and the dump stream (one cell a cycle, in one bank) share the
four coherent banks. The order between them is held by the ordering rules and
the scheduler's timing rules in the specification (Memory schedule). Two
Murphi models in ``model/murphi`` check that these rules keep every cell owned
by one stream at a time, keep its data exact, keep the windows in order and
never stall the search for good:

* ``acq_streams.m`` follows the messages between the stream port, the drain,
  the rotator, the scheduler, the dump unit and the host, one message a step.
  A message that arrives in a state that doesn't expect it is an error.
* ``acq_pipeline.m`` follows the scheduler and every bank's four-cycle
  read-add-write pipeline cycle by cycle, with the timing of the specification
  (Memories, Memory schedule) and revision B1.

You run them with ``make model``. ``make model-bad`` runs copies with one rule
broken and expects each check to report its counterexample. Both targets need
rumur (``apt-get install -y rumur`` on Debian). Rumur's C output is compiled
with ``cc -O2 -mcx16``, and a run that passes uses two threads. The runs are
written out in ``model/murphi/runs.sh``, and every run writes its log to
``build/murphi/NAME.log`` and a line to ``build/murphi/good.summary`` or
``bad.summary``. A run that takes longer than 300 s is stopped and fails, as
does a run that can't be built, or that ends with any other result than its
expected one.

Streams model
-------------

The streams model holds the host, the stream port, the drain chain, the
rotator's skid buffer, the scheduler's sweep, dirty flags and dump, the dump
unit and the result packets. Each coherent cell is one value that records its
kind (never cleared, zero, or a sum), the search and window that it belongs to
and the number of milliseconds added. Every rule is one step of one unit, in
which the messages that it sends are delivered. The steps interleave in every
order, so the model covers every relative speed of the units. ``dump_start`` is taken by the scheduler in the step that sends
it, because the scheduler starts the dump in the cycle after it is sent.

.. list-table:: Size of the streams model
   :header-rows: 1

   * - Item
     - Size
   * - lanes
     - 2, one cell per lane and set (bins and banks are not modelled)
   * - windows a search
     - 3, so that a set is used again by window 2
   * - window length
     - 1 or 2 ms, chosen by the configuration
   * - configurations
     - 2, sent by a host that waits for each answer, or by one that may
       abort a search at any time
   * - skid buffer
     - 2 requests

.. list-table:: Checks of the streams model
   :header-rows: 1

   * - Check
     - Kind
   * - a cell is accumulated before its dump has cleared it
     - ownership
   * - a dump reads a cell whose window is still being written
     - ownership
   * - a drain adds into a cell not cleared since its previous dump, into a cell
       that was never cleared, or to a sum that is not its window's
     - data
   * - a dump reads a cell that does not hold exactly its window
     - data
   * - a request of an ended search reaches the scheduler
     - message
   * - ``search_start`` arrives while the banks are in use
     - message
   * - ``landed`` arrives out of window order, or while a window already waits
     - message
   * - ``dump_start`` arrives while a dump runs
     - message
   * - ``search_end`` arrives while the stream port expects none
     - message
   * - a result packet answers the wrong configuration, or has the wrong kind
     - message
   * - invariant: dumps run in window order
     - order
   * - invariant: ``dirty`` marks exactly the sets with a window landed and not
       yet dumped
     - order
   * - liveness: every configuration is answered by a result or an abort packet
     - deadlock
   * - no state without a step (rumur's deadlock check)
     - deadlock

Two covers show that a first drain waits for the dump of its set, and that a
configuration header can abort a search while a dump runs (hit 70 and 74 times
in ``make model``).

The streams model leaves out the timing, the bins, the banks and the
noncoherent sums, which are in the pipeline model. It also leaves out resets of
the block and the parser's handling of invalid headers, which don't reach the
memory schedule.

Pipeline model
--------------

The pipeline model has one rule, the clock edge. It holds the four coherent
banks and the two noncoherent banks as memories, the four stages of each bank's
pipeline, the scheduler's registers (sweep, dirty flags, dump cell, ``lost``),
the ``landed`` and ``dump_done`` delay lines, the dump unit and the rotator's
request. In each cycle the edge decides the grants from the registered inputs,
lets port 1 read the word of stage 0 before port 0 writes the word of stage 3,
grants the noncoherent operation at G + 3 of each dump clear, shifts the
pipelines, registers the new operations, and updates the scheduler, the dump
unit and the rotator. The choices that the environment makes are parameters of
the edge: whether the rotator offers its next request, whether the stream port
aborts the search, and when the next configuration's ``search_start`` comes.

.. list-table:: Size of the pipeline model
   :header-rows: 1

   * - Item
     - Size
   * - lanes
     - 2 (4 requests a millisecond, 16 dump cells a window)
   * - coherent banks
     - 4 of 8 words ({set, lane, half}), cleared by a sweep of 8 addresses
   * - noncoherent banks
     - 2 of 8 words, each with two set halves
   * - windows a search
     - 3 windows of 2 ms (``pipeline``) or of 1 ms (``pipeline_w1``)
   * - searches
     - the first may be aborted once while it takes samples; the next has one window
   * - sweep delay
     - 8 cycles, as specified
   * - millisecond gap
     - at least 0 cycles after each millisecond's last request (1 in ``pipeline_w1``)

Every word records what it holds, as in the streams model, and each
noncoherent half records how many windows of its set it sums. A read checks
the word against the operation, so a check fires at the cycle in which a stale
or foreign word would be read.

.. list-table:: Checks of the pipeline model
   :header-rows: 1

   * - Check
     - Kind
   * - a read sees a stale word while its write is in flight (any two
       operations on one word within four cycles)
     - ownership
   * - a request is added twice in one bank
     - ownership
   * - a noncoherent read sees a stale half while its write is in flight
     - ownership
   * - an accumulate of an aborted search is granted
     - ownership
   * - a drain adds into a cell not cleared since its previous dump, into a cell
       that was never cleared, or to a sum that is not its window's
     - data
   * - a dump reads a cell that does not hold its window, or whose window is
       still being written
     - data
   * - a noncoherent sum misses a window of its set
     - data
   * - ``dump_done`` arrives while no dump runs
     - order
   * - ``landed`` and ``dump_done`` arrive together for one set
     - order
   * - ``dump_start`` arrives while a dump runs
     - order
   * - ``landed`` arrives while a window already waits
     - order
   * - invariant: a running dump is granted within five cycles (``lost`` ≤ 4)
     - starvation
   * - liveness: every dump and every search ends
     - deadlock

Three covers show that the B1 rule grants a dump against a request, that a
``landed`` pulse meets a running dump, and that a first drain waits for the
dump of its set (hit 692, 352 and 5,661 times in ``pipeline``). Rumur counts a
cover that is never hit as an error, so a run that can't reach one takes it
out (``runs.sh`` names them).

The pipeline model leaves out the data values (a word holds where its sum came
from, not the sum), the peak list, the result packet and the host. Its second
search after an abort has one window, and only one abort is modelled. The
rotator may leave out a request in any cycle, which covers the rotator's real
timing and more. The millisecond gap stands for the time between two drains.
While the correlator keeps up, that is over 800 cycles. When it waits at a
boundary, the next drain still needs the last pair to pass the 13 lane groups
after the chain is free. With the sizes above no run comes near the 300 s
limit, so nothing was cut to fit it.

Decisions
---------

The specification leaves these points open, and the models take them as
follows.

* Two lanes is the smallest size at which the streams meet as in the design.
  With one lane, the same word is added by two milliseconds two cycles apart,
  a read-before-write that the design (208 requests a millisecond) never has
  (run ``pipeline_one_lane``). With two lanes, those adds are four cycles
  apart, which the pipeline just allows.
* A drain of one millisecond follows the previous one after at least
  ``MS_GAP`` cycles. The models use the smallest gap at which they pass (0 with
  2 ms windows, 1 with 1 ms windows), far below the design's, so that the
  streams meet as often as possible.
* A read and a write of one word at the same edge give the read the old word,
  and any operation still in flight on the word at a read is reported, whatever
  the read returns.
* The dump unit starts a dump in the cycle after ``landed`` or ``dump_done``,
  as the scheduler traces do.
* The drain chain and the rotator both stop on ``search_abort`` (see the
  findings).
* The stream port may abort while at least one millisecond of the search is
  still to come. The next ``search_start`` comes 6 cycles after the abort (six
  payload words), and run ``pipeline_restart`` allows it from the next cycle.
* The rule that the last pair of a millisecond waits for a free chain appears
  only as the order of the requests: one millisecond's requests all come before
  the next one's.
* ``lost`` is a 3-bit count that stops at 7.
* For revision A0 the B1 rule is switched off (``B1_RULE``). The flood
  (``FLOOD``) stands for a rotator that never pauses, which the design can't
  do, to show what the B1 rule bounds.

Results
-------

The figures below are from ``make model`` and ``make model-bad`` on this
machine. A run that passes explores every state, and its count doesn't change
between runs at the same thread count. A run that must fail uses one thread,
so that it stops at the same state every time.

.. list-table:: ``make model``
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Rules fired
     - Time
     - Result
   * - ``streams``
     -
     - 3,824
     - 8,712
     - 0 s
     - no error
   * - ``pipeline``
     - 2 ms windows
     - 153,864
     - 368,392
     - 35 s
     - no error
   * - ``pipeline_restart``
     - ``search_start`` from the cycle after the abort
     - 172,531
     - 437,174
     - 36 s
     - no error
   * - ``pipeline_w1``
     - 1 ms windows, gap 1
     - 44,372
     - 102,350
     - 8 s
     - no error
   * - ``pipeline_flood``
     - flood after window 0
     - 467
     - 720
     - 0 s
     - no error
   * - ``pipeline_a0``
     - revision A0
     - 3,551
     - 7,637
     - 1 s
     - ``lost`` reaches 5
   * - ``pipeline_a0_flood``
     - revision A0, flood
     - 303
     - 556
     - 0 s
     - liveness fails

``make model`` takes 2 min 48 s from an empty build folder, most of it
compiling rumur's output, and 1 min 20 s when the checkers are already built.
``make model-bad`` runs 35 copies, each with one rule broken, and each gives
the counterexample it is expected to give. It takes 5 min 46 s from an empty
build folder. Every check and
invariant listed above fails in at least one of them, and a file that the
edit doesn't change makes the run fail.

.. list-table:: ``make model-bad``
   :header-rows: 1

   * - Run
     - Rule broken
     - Counterexample
   * - ``streams_chain_flush``, ``streams_rotator_flush``
     - the drain chain, or the rotator, keeps going after an abort
     - a request of an ended search reaches the scheduler
   * - ``streams_dump_prompt``, ``pipeline_dump_hold``
     - the dump unit may wait before it starts the waiting dump
     - ``landed`` arrives while a window already waits
   * - ``streams_window_tag``
     - the drain tags the windows 1, 2, 0
     - ``landed`` arrives out of window order
   * - ``streams_dump_wait``, ``pipeline_dump_wait``
     - the dump unit doesn't wait for ``dump_done``
     - ``dump_start`` arrives while a dump runs
   * - ``streams_abort_pending``
     - an abort leaves a waiting window in the dump unit
     - ``search_start`` arrives while the banks are in use
   * - ``streams_search_end``
     - an aborted packet also sends ``search_end``
     - ``search_end`` arrives while the stream port expects none
   * - ``streams_packet_kind``, ``streams_packet_lost``
     - an abort sends a normal packet, or none
     - a result packet has the wrong kind, or answers the wrong configuration
   * - ``streams_rule4``
     - no block on a dirty set
     - a cell is accumulated before its dump has cleared it
   * - ``pipeline_rule4``
     - no block on a dirty set
     - a drain adds into a cell not cleared since its previous dump
   * - ``streams_dump_clear``
     - the dump doesn't clear its cells
     - a drain adds into a cell not cleared since its previous dump
   * - ``pipeline_w1_no_gap``
     - 1 ms windows with no gap between drains
     - a drain adds into a cell not cleared since its previous dump
   * - ``streams_sweep``, ``pipeline_sweep``
     - no sweep
     - a drain adds into a cell that was never cleared
   * - ``pipeline_sweep_pending``
     - accumulates pass while the sweep is pending
     - a drain adds into a cell that was never cleared
   * - ``streams_ms_tag``, ``pipeline_ms_tag``
     - the millisecond tags are shifted by one
     - a drain adds to a sum that is not its window's
   * - ``streams_landed_lane``, ``pipeline_landed_first``
     - ``landed`` after lane 0, or after the window's first millisecond
     - a dump reads a cell whose window is still being written
   * - ``streams_dump_set``, ``pipeline_dump_set``
     - the dump reads the other set
     - a dump reads a cell that does not hold (exactly) its window
   * - ``streams_dump_next``
     - the dump unit repeats window 0
     - invariant: dumps run in window order
   * - ``streams_abort_dirty``
     - an abort keeps the dirty flags
     - invariant: ``dirty`` marks exactly the sets with a window landed and not
       yet dumped
   * - ``streams_skid_liveness``, ``streams_skid_deadlock``
     - the skid buffer never takes a lane
     - liveness fails; deadlock
   * - ``pipeline_per_bank``
     - B1 grants the dump's bank and the accumulate in the other three
     - a request is added twice in one bank
   * - ``pipeline_one_lane``
     - one lane
     - a read sees a stale word while its write is in flight
   * - ``pipeline_nc_address``
     - the noncoherent address drops bin[2:1]
     - a noncoherent read sees a stale half while its write is in flight
   * - ``pipeline_no_flush``
     - the rotator keeps offering requests after an abort
     - an accumulate of an aborted search is granted
   * - ``pipeline_nc_first``
     - ``dump_first`` only for window 0
     - a noncoherent sum misses a window of its set
   * - ``pipeline_done_kept``
     - an abort keeps a ``dump_done`` that is due in the next cycle
     - ``dump_done`` arrives while no dump runs
   * - ``pipeline_early_release``
     - a set is released at its dump's last grant, not at ``dump_done``
     - ``landed`` and ``dump_done`` arrive together for one set

The run script itself was seen to fail on a wrong expected message, an edit
that matches nothing, an unknown constant, a broken model run as a good one,
and a run past a 5 s limit.

Findings
--------

A0 starves a dump, and B1 bounds it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision A0 the accumulate wins every conflict. In ``pipeline_a0`` window 0
lands, its dump starts while window 1's drain runs, and the dump is refused in
five consecutive cycles. In the design a drain is 208 requests, so a dump that
meets a drain is refused for 208 cycles. That is also the longest run that the
reference model's tests find in a search of 1 ms windows (4 cycles with B1). A
rotator that never paused would hold the dump for good (``pipeline_a0_flood``).
With the B1 rule, ``lost`` never exceeds 4 in any state of ``pipeline``, the
cover of a forced grant against a request is hit 692 times, and the dump ends
under a flood (``pipeline_flood``).

The all-or-none rule is needed by B1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the forced grant took only the dump's bank and let the accumulate into the
other three, the rotator would hold the refused request and add it again in the
next cycle (``pipeline_per_bank``).

The drain chain must stop on an abort
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification flushes the rotator on ``search_abort`` and says nothing of
the drain chain. If the chain kept handing out lanes, requests of the aborted
search would reach the scheduler. Those that come before the new
``search_start`` are taken at once, because nothing blocks them, and the rest
are taken after the new sweep, into the new search's cleared cells, and the old
window's ``landed`` follows (``streams_chain_flush``). The array in the RTL
clears its drain on ``search_abort``, so the RTL is safe. The wording of the
specification should say so.

The dirty block starts five cycles after a window's last accumulate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dirty`` is set at the end of the cycle in which ``landed`` shows, which is 5
cycles after the window's last accumulate is decided. A first drain of the
same set inside those cycles adds into cells that its dump hasn't read
(``pipeline_w1_no_gap``). In the design at least one drain of the other set
(208 cycles) lies between two windows of one set, so the rule holds, but it
rests on that gap.

The dump unit must start the waiting dump at once
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dump unit holds one waiting ``landed``. That is enough only because it
starts the waiting dump in the cycle after ``dump_done``. A dump unit that
waited would let the set's next window land while one already waits
(``pipeline_dump_hold``, ``streams_dump_prompt``).

Cases the rules never reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``landed`` and ``dump_done`` of one set never arrive in the same cycle, so
  the rule that the clear wins is never used. The check fails only when a set
  is released before its ``dump_done`` (``pipeline_early_release``).
* No dump runs while the sweep is pending or running. ``search_start`` comes
  only with no dump running or waiting, and no ``landed`` can follow before
  the sweep ends. The permission that a dump may run while the sweep is
  pending, and the precedence of a running sweep over a forced B1 grant, are
  therefore never used.
* The block while the sweep runs never holds a real request. The first drain
  comes at least 1,090 cycles after ``search_start`` (the code replica's
  start-up and one millisecond), and the sweep ends 520 cycles after it. The
  models offer requests from ``search_start`` on, so they still check the block
  (``pipeline_sweep_pending``).
* In-flight operations of an aborted search finish long before the next
  search's sweep writes, so ``search_start`` may follow ``search_abort`` in the
  next cycle (``pipeline_restart``).

Scheduler traces
----------------

Each counterexample that can be seen at the scheduler's ports has a scheduler
trace in ``tests/cases``, which the scheduler unit testbench replays
(``make sim-sched``). The traces are scripted in ``model/sched_model.py`` at
104 lanes and revision A0, which is the revision that the RTL builds, and their
expected outputs come from the scheduler's reference model. Each trace was also
replayed against a copy of the scheduler (in ``build/murphi``) with the rule
that it pins changed. Each copy passes all five earlier traces and fails the
trace named in the table below. The copy without the pending-sweep block also
fails ``sched_abort_drain``, and no other new trace fails a copy that isn't its
own.

.. list-table:: Traces from the counterexamples
   :header-rows: 1

   * - Trace
     - Counterexample
     - What the trace holds
     - Changed scheduler that the earlier traces pass
   * - ``sched_early``
     - ``pipeline_sweep_pending``
     - requests from the cycle after ``search_start``, held until the cycle
       after address 511 is granted
     - accumulates not blocked while the sweep is pending
   * - ``sched_flood``
     - ``pipeline_a0_flood``
     - window 0, then eight drains of set 1 back to back, so that window 0's
       dump is refused for 1,658 cycles
     - a dump granted after 256 refusals
   * - ``sched_dirty_edge``
     - ``pipeline_w1_no_gap``
     - the first drain of set 0's next window right behind its last
       accumulate, five requests taken before ``landed``, the rest held until
       the cycle after ``dump_done``
     - ``dirty`` not set when ``landed`` meets a request
   * - ``sched_abort_drain``
     - ``streams_chain_flush``
     - an abort in a drain with the rest of the drain still offered: five
       requests taken before ``search_start``, the rest after the sweep, and
       the old window's ``landed``
     - no block in the cycle of ``search_start``
   * - ``sched_clear_wins``
     - ``pipeline_early_release``
     - ``landed`` and ``dump_done`` of set 0 in one cycle, then a first drain
       of set 0 taken at once
     - ``landed`` wins over ``dump_done``
   * - ``sched_abort_done``
     - ``pipeline_done_kept``
     - an abort 5 cycles before a ``dump_done`` is due, which drops it, and a
       second abort in the cycle in which a ``dump_done`` shows, which keeps it
     - an abort keeps the ``dump_done`` pulses on their way

``make sim-sched`` passes all eleven traces, the six above among them, with no
field missed in any cycle. The copy that keeps ``dump_done`` after an abort
passed every earlier trace, because none of them aborts while a ``dump_done``
is on its way.

These counterexamples have no trace:

* ``pipeline_a0`` is the case of every earlier trace in which a dump meets a
  drain (``sched_w2`` and the others), and the flood trace holds a longer one.
* ``pipeline_per_bank`` and the B1 side of the flood need the B1 rule. The
  scheduler in ``rtl`` builds revision A0, and ``make sim-sched`` replays A0
  traces only, so these two have no trace here.
* ``pipeline_dump_hold`` and ``streams_dump_prompt`` are about the dump unit,
  whose ports the scheduler's trace doesn't drive.
* The other bad runs break a rule outside the scheduler (the drain's tags,
  the dump unit, the stream port, the host), or break the scheduler where the
  earlier traces already fail. Copies of the scheduler without the dirty block,
  without the sweep, with ``landed`` after every millisecond, or with the
  noncoherent address without bin[2:1] each fail at least one earlier trace.

What is not checked
-------------------

* The models check revision B1 as the specification gives it. The scheduler
  in ``rtl`` is revision A0, so every trace here is an A0 trace.
* The models use 2 lanes. The larger sizes are argued from the gaps above, not
  run.
* The data values, saturation, the peak list and the result packet's contents
  are left to the reference model and the top testbench.
* Resets of the block and the scan modes are not modelled.

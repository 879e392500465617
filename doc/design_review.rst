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

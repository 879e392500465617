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

First routed layouts against sign-off
=====================================

The first layout that reached GDS (commit ``b43a643``) went through a whole
sign-off run. Its faults were fixed over three more layouts, each judged with
``signoff run --only`` on timing, electrical limits and clocks.

First whole run
---------------

.. code-block:: text

   PASS  lock, design, size, bench, grid, macros, antenna, routing, corners,
         placement, exceptions, constrained, sdc, mutants, lvs
   ERROR rtl, structure, equiv, crossings, power, ir, gatesim
         yosys exited with 1: ... ERROR: Cannot add cell
         `\clk_gate_u_corr_array_g_group_0__u_acc_gate_u_cell_leaf_0' because a
         signal with the same name was already created
   FAIL  parasitics  363 of 57150 loaded nets have no or partial parasitics
   FAIL  electrical  slew/func/ss_100C_1v60: 515 pins over; worst
         u_corr_array.g_group[3].g_lane[5].u_lane.shadow_out[27]$_DFF_P_/SCE 1.222 ns
   FAIL  slack       recovery/shift/ss_100C_1v60: -2.6885 ns, rst_n to
         u_nc_slice1.valid_d2$_DFF_PP0_/RESET_B; 25 of 405 endpoints miss
   FAIL  clocks      slew/func/tt_025C_1v80: 157.86 ps (at most 150); 70 of 11532 pins over
   ERROR coverage    a run of the bench failed while the bench was being edited

Causes and fixes
----------------

Names. The clock stage gave each new net the name of the cell that drives
it. The router accepts that, but the netlist reader of sign-off does not, so
every check that reads the netlist stopped. Nets are now named ``NAME_out``.
This also cleared the parasitics failure, whose nets were the same ones.

Scan enable and reset bypass. ``scan_en`` and ``test_mode`` carry case
analysis in both modes, so slew and load repair passed their nets over. The
515 scan enable pins of one lane group hung on a single buffer. The flow now
lifts the case analysis for one ``repair_design`` call at detailed placement,
the clock stage and global routing (``repair_test_nets``).

Reset recovery in ``shift``. With ``test_mode`` high, ``rst_n`` reaches all
405 asynchronous reset pins through the bypass and the whole reset tree. The
5 ns bound that serves ``func``, where only the synchronizer sees the pin, is
too short for that. The bound is now set by mode: 5 ns in ``func`` and 15 ns in
``shift``, where the tester holds the reset for whole 50 ns periods.

Clock slew. After the names were fixed, the second layout showed 731 register
clock pins over 150 ps at tt, up to 358 ps. Leaves of 36 registers were split
by count alone, so a leaf over sparse registers (the dump unit's) drove
0.35 pF. Leaves now hold at most 24 sinks within 120 um. The gates then drove
up to 20 leaves, at 0.83 ns of slew at ss, so a gate with more than six leaves
now drives them through branch buffers of five.

Extraction in the flow. The flow's own figures after routing were far better
than sign-off's (clock insertion 2.15 ns against a mean arrival of 3.4 ns).
The router's ``extract_parasitics`` hands the timer no wire capacitance unless
it is given ``-for_timing``, and the platform's rules were not the kit's. The
flow now extracts with the kit's rules (maximum, nominal and minimum RC by
corner) and ``-for_timing``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - Setup (ns)
     - Hold (ns)
     - Slew over limit
     - Clock slew at tt (ps)
     - Mean clock arrival at ss (ns)
   * - 1
     - ``b43a643``
     - not read (netlist error)
     - not read
     - 515 pins
     - 158
     - not read
   * - 2
     - ``785e355``
     - 1.443
     - 0.110
     - 204 pins
     - 358
     - 3.375
   * - 3
     - leaves bounded, not committed
     - 1.061
     - 0.064
     - 93 pins (gate nets)
     - 151
     - 3.583
   * - 4
     - ``f57c3c9``
     - 1.198
     - 0.104
     - none
     - 148
     - 3.408

Layout 4 passed slack, electrical and clocks. The project's clock report on
it reads 3.453 ns of insertion and 0.253 ns of skew at ss, so the insertion
limit of 3.5 ns is met with 47 ps to spare.

Not checked in these runs
-------------------------

Layouts 2 to 4 were judged with ``--only`` runs, so DRC, LVS and the static
drop were not run on them. The static drop of layout 2 was 0.33 % (6 mV) on
both rails.

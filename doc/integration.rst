Integration notes
=================

Chinaberry-ACQ is delivered as a hard block for the receiver's top level. This
note lists what the top must provide and what it gets. The ports and the
packet formats are in the interface document; the floorplan, clock tree and
power grid are in the floorplan document.

Views
-----

``make handoff`` writes the views into ``build/flow/handoff/`` from the routed
database.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``chinaberry_acq.gds``
     - cells and the six SRAM macros merged in
   * - Abstract
     - ``chinaberry_acq.lef``
     - every used layer blocked over the die, pins on met2 and met3, supply
       pins on met5
   * - Timing
     - ``chinaberry_acq_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - one corner a session, ports undriven, clock tree delays inside
   * - Netlist
     - ``chinaberry_acq.v``
     - routed netlist, without supply pins
   * - Parasitics
     - ``chinaberry_acq_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``,
       ``_ff_n40C_1v95.spef``
     - extracted with the kit's rules: maximum RC for ss, nominal for tt,
       minimum for ff
   * - Constraints
     - ``chinaberry_acq_func.sdc``, ``chinaberry_acq_shift.sdc``
     - modes ``func`` and ``shift`` as written on the routed database, with
       the clock propagated; the sources are ``constraints/func.sdc`` and
       ``constraints/shift.sdc``

The timing views of the SRAM macros are typical only, so every path through a
macro is an estimate at the slow and fast corners. The constraints add a 10 %
derate on the macros for that reason.

Clock
-----

``acq_clk`` enters on the south edge. The block's own tree reaches every
register and macro clock pin within the specification's 3.5 ns of insertion
and 0.6 ns of skew, so the capture memory and the tracking block can meet the
west and north links in one cycle when their own trees are balanced to the
same insertion. The latest measured figures stand in the README with their
run. In mode ``shift`` the same pin carries the 20 MHz scan clock, and the
two clocks never run together.

Links
-----

The budgets at the ports count from the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside share of the cycle
     - Inside
   * - ``in_data``, ``in_valid`` (in), ``in_ready`` (out)
     - 4.9 ns
     - registered at the port on both sides
   * - ``res_ready`` (in), ``res_data``, ``res_valid``, ``done`` (out)
     - 6.1 ns
     - outputs registered; ``res_ready`` drives only the load enable of the
       output registers

Every input was timed with a ``sky130_fd_sc_hd__buf_4`` driving it and every
output with 10 fF of load. A top whose drivers or wires differ must check the
budgets again.

Reset and test
--------------

``rst_n`` is asynchronous and active low. In mode ``func`` it is released
through the block's two-flop synchronizer, and recovery is bounded to 5 ns
from the pin. With ``test_mode`` high the synchronizer is bypassed, and the
tester drives every register reset from ``rst_n``, bounded to 15 ns. Tie
``scan_en`` and ``test_mode`` low in mission mode.

The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]``, 720 or 721
flops each, in phase, with ``scan_en`` high for the whole load and unload.

Power
-----

The supply pins are the met5 stripes of ``VPWR`` and ``VGND``, 3 um wide at a
61.2 um pitch across the block. The top's grid must land on them. The static
drop was judged with the feeds at both ends of every stripe and each SRAM at
3 mW, and held to the specification's 3 % a rail. The chip grid's own drop
adds to it, so the top level must keep its share of the drop apart from the
block's.

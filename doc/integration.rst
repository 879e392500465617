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


SRAM timing at the slow and fast corners
----------------------------------------

The six SRAM macros (``u_coh0`` to ``u_coh3``, ``u_nc0``, ``u_nc1``) come with
a typical view only (TT, 1.8 V, 25 C). Sign-off times every path through them
at ss and ff with that view and the extra 10 % macro derate of the
constraints. The kit's own cells slow by far more than 10 % from tt to ss, so
you should not read the sign-off slack at the macro pins as a corner figure.

``make sram-margin`` gives you an estimate instead. It measures how much the
kit's cells slow down or speed up at each corner, scales the macro's view by
that ratio and times the routed database again. The ratio is interpolated in
the kit's Liberty tables at the block's median input slew and output load.
These medians were read once from the A0 layout in a timing session at tt
with nominal RC, over every ``clkbuf_16`` and one ``sdfxtp_1`` in ten, and are
set in ``flow/flow.mk`` (``SRAM_RATIO_CELLS``).

.. list-table::
   :header-rows: 1

   * - Cell
     - Arc
     - Slew, load
     - ss/tt rise, fall
     - ff/tt rise, fall
   * - ``sky130_fd_sc_hd__clkbuf_16``
     - A to X
     - 0.09 ns, 57 fF
     - 1.626, 1.602
     - 0.717, 0.740
   * - ``sky130_fd_sc_hd__sdfxtp_1``
     - CLK to Q
     - 0.13 ns, 13 fF
     - 1.913, 1.862
     - 0.653, 0.657

The slow view takes the largest ratio (1.913, from the scan flop) and the fast
view the smallest (0.653, also from the scan flop). Each run lists the
medians of the layout it times at ss and ff. For A0 they are 0.145 ns and
60 fF for ``clkbuf_16`` and 0.205 ns and 14 fF for ``sdfxtp_1`` at ss, and
the ss ratio read at those values would be 1.886, so the choice of slew and
load moves the ratio by less than 2 %.

Clock-to-output delays and output transitions are multiplied by the ratio.
Each setup, hold, pulse width and period check takes the larger of its
typical and its scaled value, because a larger check is always the
pessimistic side. At ss this raises the setup time from 0.103 ns to
0.197 ns. At ff the clock-to-output delay is 35 % shorter, and the hold check
moves from -0.056 ns to -0.037 ns. Both changes shrink hold slack, so scaling
them together is pessimistic at ff. The scaled views are written into
``build/flow/sram_margin/`` on each run.

Each corner is timed in a session of its own, with the kit's cell view of that
corner, extraction with the maximum RC rules at ss and the minimum at ff, and
propagated clocks in mode ``func``. The constraints' derates are kept as they
are, including the extra 10 % on the macros, so the macro delays carry the
ratio and the derate together. Setup is reported at ss and hold at ff. The
groups are the checks at the macro inputs, taken over all six macros, and the
paths launched from ``dout1`` to the read registers. The target fails if any
group has negative slack.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at ss, scaled / typical (ns)
     - Worst setup path
     - Hold at ff, scaled / typical (ns)
     - Worst hold path
   * - ``addr0``
     - 8.854 / 8.948
     - ``u_coh_slice3.mem_waddr[1]$_DFFE_PP_`` to ``u_coh3.u_sram/addr0[1]``
     - 0.258 / 0.278
     - ``u_coh_slice1.mem_waddr[8]$_DFFE_PP_`` to ``u_coh1.u_sram/addr0[8]``
   * - ``din0``
     - 8.233 / 8.328
     - ``u_nc_slice1.mem_wdata[12]$_DFFE_PP_`` to ``u_nc1.u_sram/din0[12]``
     - 0.269 / 0.288
     - ``u_coh_slice3.mem_wdata[0]$_DFFE_PP_`` to ``u_coh3.u_sram/din0[0]``
   * - ``wmask0``
     - 7.485 / 7.579
     - ``u_coh_slice1.mem_wmask[3]$_DFFE_PP_`` to ``u_coh1.u_sram/wmask0[3]``
     - 0.357 / 0.376
     - ``u_coh_slice3.mem_wmask[3]$_DFFE_PP_`` to ``u_coh3.u_sram/wmask0[3]``
   * - ``csb0``, ``web0``
     - 10.031 / 10.125
     - ``u_coh_slice2.mem_we$_DFF_PP0_`` to ``u_coh2.u_sram/csb0``
     - 0.261 / 0.280
     - ``u_coh_slice1.mem_we$_DFF_PP0_`` to ``u_coh1.u_sram/csb0``
   * - ``addr1``
     - 8.901 / 8.995
     - ``u_bank_sched.coh_addr[11]$_DFFE_PP_`` to ``u_coh1.u_sram/addr1[2]``
     - 0.225 / 0.244
     - ``u_bank_sched.coh_addr[1]$_DFFE_PP_`` to ``u_coh0.u_sram/addr1[1]``
   * - ``csb1``
     - 9.811 / 9.905
     - ``u_bank_sched.nc_valid[1]$_DFF_PP0_`` to ``u_nc1.u_sram/csb1``
     - 0.239 / 0.258
     - ``u_bank_sched.coh_valid[0]$_DFF_PP0_`` to ``u_coh0.u_sram/csb1``
   * - ``dout1``
     - 4.178 / 4.602
     - ``u_coh2.u_sram/dout1[0]`` to ``u_coh_slice2.read_data[0]$_DFF_P_``
     - 6.233 / 6.363
     - ``u_coh1.u_sram/dout1[3]`` to ``u_coh_slice1.read_data[3]$_DFF_P_``

The figures come from ``make sram-margin`` on the routed database of the A0
layout at commit a98542e, and the report is ``build/flow/sram_margin.rpt``.
Every group passes with the scaled view. The read data are the tightest at
ss, because the macro drives ``dout1`` after the falling edge and leaves the
read registers half a cycle. There the macro's clock-to-output delay grows
from 0.46 ns to 0.89 ns, and the slack drops by 0.42 ns. The checks at the
macro inputs lose only the 0.09 ns of the larger setup time. At ff the input
hold slacks drop by 0.02 ns, and the worst is 0.225 ns on ``addr1``.

These figures are estimates on a scaled typical view, not a characterization
of the macro. The ratio comes from logic cells, and the macro's sense
amplifiers and bit lines may not scale by the same factor at 1.6 V and 100 C.
Mode ``shift`` was not timed this way. ``make sram-margin-bad`` checks that the
target fails on a view slowed 20 times, where ``dout1`` ends at -4.455 ns.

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

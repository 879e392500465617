Density rules on the block's GDS
================================

Both sign-off configurations now set ``[decks] density = true``, so ``drc``
runs the kit's density deck on the merged GDS as well as the main deck. The
GDS carries the filler and decap cells of the finish stage and no metal fill.

The first run was ``signoff run`` with ``--only drc`` on the GDS of route-4
(commit ``b4ea242``, density switched on in a copy of the A0 configuration
under ``build/``). It passed in 53 min 30 s at 4 cores::

   PASS  drc          3 of 3 items passed, 3205 s
           note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows

The deck bounds the share of each layer that metal covers, over the whole die,
through its clear area (``ca``). Its log gives these figures.

.. list-table::
   :header-rows: 1

   * - Layer
     - Clear area share
     - Rule
   * - li1
     - 0.449
     - at least 0.4
   * - met1
     - 0.778
     - at least 0.4
   * - met2
     - 0.894
     - at least 0.4
   * - met3
     - 0.946
     - at least 0.4
   * - met4
     - 0.940
     - at least 0.4
   * - met5
     - 0.902
     - at least 0.24

li1 is the nearest to its bound, with 4.9 points to spare, because the cells'
own li1 covers most of every row. Nothing needed a fix in the fill or the
grid.

Not checked: the deck has no minimum density and no density over windows, so
neither is judged for this block. The run on route-5 and its ECO is part of
the release run.

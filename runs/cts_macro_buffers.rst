A buffer at each macro clock pin
================================

Each SRAM clock pin got a ``clkbuf_16`` beside it, fed from a root beside its divider gate, and clk_core's gates were split into eight regions in place of four, which took load off the branch stages. The pads now aim at the latest root of the first pass, since chasing the latest of each pass had let overshooting pads raise it. With four regions the tree missed the window at the tree stage (clk_core 3.354 to 3.560 ns); with eight it passed with 51 pad cells and one delay cell, and was routed.

.. list-table:: Insertion at ss (ns)
   :header-rows: 1

   * - Clock
     - Tree stage, calibrated
     - Routed, extracted
   * - clk_core
     - 3.197 / 3.262 / 3.390, skew 0.192
     - 3.071 / 3.169 / 3.311, skew 0.240
   * - clk_div2
     - 3.215 / 3.253 / 3.337, skew 0.121
     - 3.139 / 3.205 / 3.297, skew 0.158
   * - clk_div4
     - 3.191 / 3.283 / 3.332, skew 0.141
     - 3.221 / 3.319 / 3.418, skew 0.197

No clock pin broke an antenna rule after detailed routing, and the clock ECO at tt found no register clock pin over 140 ps. Every target at ss was met, with 0.071 ns to spare at clk_core's floor. At ff clk_core read 1.115 to 1.244 ns.

The first routing of this tree stopped in the finishing stage on one data pin that the hold ECO's rerouting had taken over its antenna limit::

    net3338	load_slew4136/A	1.01
    Error: finish.tcl, 61 finish: 0 unconnected supply pins, 0 router violations, 1 antenna pins

The antenna ECO now runs again after the hold ECO (stage ``6_7_antenna`` in ``Makefile.route``); it buffered that pin and the layout above finished. Sign-off was not run on this layout; the next record runs it on the same tree with a delay cell sized to the aim.

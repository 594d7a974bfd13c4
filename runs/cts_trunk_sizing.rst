Trunk sized to the aim
======================

This run took the resistance factors weighted by each net's R times C (``cts_clock_wires``) and an aim of 3.35 ns for the middle of clk_core's insertion, 0.10 ns above the window's centre, since the estimate had read that middle about 0.1 ns above the routed figure.

One delay cell at the port adds 0.205 ns, too coarse a step for the window. The first build added one and then sized the trunk's first stage and that cell one after the other, which ended at 3.312 to 3.501 ns, and the tree stage stopped::

    cts: clk_core from 3.156 to 3.344 ns before delay cells, aim 3.350 ns
    cts: delay cell 1 adds 0.205 ns, clk_core from 3.361 to 3.550 ns
    Error: cts.tcl, 696 cts: the tree misses its targets on the calibrated wires: clk_core window

The tree stage now measures the shift of each size of the trunk's first stage (``buf_16`` -0.023 ns, ``buf_12`` +0.035 ns, ``bufbuf_16`` +0.187 ns, ``buf_8`` +0.257 ns against ``clkbuf_16``) and of one more delay cell of each size (+0.20 to +0.28 ns), and takes the pair that brings the middle nearest the aim with the whole range inside the window. Here that was ``buf_12`` and no delay cell.

A trunk ECO stage (``6_5_trunk``) was added after the clock ECO. On the extracted wires it measures clk_core at ss and makes the same choice, adding or taking away a delay cell, where the change widens the smaller margin to the window by at least the setting ``trim_gain``. On this layout no change gained.

.. list-table:: Insertion at ss (ns)
   :header-rows: 1

   * - Clock
     - Tree stage, calibrated
     - Trunk ECO, extracted
     - Final, extracted
   * - clk_core
     - 3.193 / 3.294 / 3.381
     - 3.087 to 3.317
     - 3.088 / 3.185 / 3.319, skew 0.230
   * - clk_div2
     - 3.225 / 3.235 / 3.322
     - 
     - 3.160 / 3.176 / 3.265, skew 0.105
   * - clk_div4
     - 3.190 / 3.298 / 3.351
     - 
     - 3.216 / 3.318 / 3.373, skew 0.157

clk_core kept 0.088 ns above its floor, and its latest register stayed 0.18 ns below the ceiling, so more delay was wanted than the sizes offered. At ff clk_core read 1.113 to 1.232 ns. Sign-off was not run on this layout.

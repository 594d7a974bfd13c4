Crossings among the synchronous clocks
======================================

The table lists the worst setup and hold slack of every direction among clk_core, clk_div2 and clk_div4 on the routed 80-lane layout (``route_lanes80``), from ``make crossings``. Each corner was timed in a session of its own, on OpenROAD's extraction of the final DEF with the kit's rules (max at ss, min at ff), with propagated clocks. Every direction has paths, and every crossing meets setup and hold at both corners. Paths into and out of the SRAMs rest on their typical view and are estimates.

.. list-table:: Worst slack of each crossing (ns), routed layout with extracted parasitics
   :header-rows: 1

   * - From
     - To
     - Setup at ss
     - Hold at ss
     - Setup at ff
     - Hold at ff
   * - clk_core
     - clk_div2
     - 4.844
     - 0.632
     - 6.105
     - 0.168
   * - clk_core
     - clk_div4
     - 3.313
     - 1.018
     - 4.289
     - 0.274
   * - clk_div2
     - clk_core
     - 6.489
     - 0.968
     - 10.485
     - 0.235
   * - clk_div2
     - clk_div4
     - 18.188
     - 0.693
     - 21.789
     - 0.155
   * - clk_div4
     - clk_core
     - 4.543
     - 1.264
     - 9.822
     - 0.319
   * - clk_div4
     - clk_div2
     - 17.701
     - 0.797
     - 22.150
     - 0.185

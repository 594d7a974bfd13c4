Clock regions without balancing
===============================

First structure on the calibrated wires (``cts_clock_wires``, with the resistance factors of the plain sums, 3.89 and 3.43). clk_core ran from a ``clkbuf_16`` at the port to one stage at the centroid of its loads, which drove a branch stage for each of four regions of gates and both divider gates, every gate at the centroid of its registers. The tree builder then built a tree on each gate's net and on a root buffer for the free registers. It was judged at the tree stage only and dropped.

.. list-table:: Tree stage, calibrated wires, ss (ns)
   :header-rows: 1

   * - Clock
     - Min / mean / max
     - Skew
   * - clk_core
     - 3.021 / 3.209 / 3.458
     - 0.437
   * - clk_div2
     - 3.087 / 3.139 / 3.201
     - 0.115
   * - clk_div4
     - 2.953 / 3.746 / 3.958
     - 1.005

The trunk's second stage drove 434 fF of wire to the four branches and the divider gates, and took 0.8 ns with a 0.72 ns edge at its loads. Below the gates the builder's trees differed by 0.4 ns (0.72 ns behind an unload gate, up to 1.11 ns behind a lane gate), since it balances each listed net on its own. clk_div4's 1,422 free sinks, three of them macros, hung on one root, whose tree took 1.70 ns, against 0.72 ns behind the log gate.

Two changes followed: each root of a tree is padded to the latest (``cts_far_roots``), and a divided clock's free registers are split over several roots.

Roots far from their divider gate
=================================

This trial put the branch stages of clk_core at the hub, the centroid of its gates, on the net of the trunk's port stage, together with the divider gates. Each divided clock's free registers went to root buffers of at most 400 registers, each at the centroid of its own registers, and every root below the trunk was padded to the latest with delay cells. It was judged at the tree stage and dropped.

.. list-table:: Tree stage, calibrated wires, ss (ns)
   :header-rows: 1

   * - Clock
     - Min / mean / max
     - Skew
   * - clk_core
     - 3.584 / 3.650 / 3.764
     - 0.180
   * - clk_div2
     - 3.561 / 3.654 / 3.752
     - 0.191
   * - clk_div4
     - 3.567 / 3.627 / 3.679
     - 0.112

Padding brought the skew under 0.2 ns, with 68 pad cells, but every root was padded up to the latest, a clk_div4 root that arrived about 1 ns after the lane gates. The ``sdlclkp_4`` divider gate drove four roots spread over about 1,200 um of wire, which its weak output took slowly. The tree missed the window (``cts: the tree misses its targets on the calibrated wires: clk_core window``).

With the roots placed beside their divider gate the gate drives a short net, and each root drives its own long wire. The same run then gave clk_core 3.208 to 3.446 ns, clk_div2 3.238 to 3.524 ns and clk_div4 3.121 to 3.312 ns with 54 pad cells and one delay cell, which passed the judge; the next record routes a variant of it.

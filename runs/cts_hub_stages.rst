Hub stages ahead of the branches
================================

To sharpen the edges at the lane gates, which read up to 0.36 ns at tt on the branch nets, this trial put one more trunk stage at the hub for each of the eight regions and moved each branch stage to the centroid of its gates, so that the long wire to a region and the wires within it had a driver each. It was judged at the tree stage and dropped.

.. list-table:: Tree stage, calibrated wires, ss (ns)
   :header-rows: 1

   * - 
     - Branches at the hub (``cts_macro_buffers``)
     - Hub stage and branch at the region
   * - Arrival at the lane gates
     - 1.25 to 1.55
     - 1.54 to 2.00
   * - Latest root before padding
     - 3.105 (front gate)
     - 3.566 (lane gate of group 0)
   * - clk_core after padding
     - 3.197 to 3.390
     - 3.433 to 3.604, over the window

The added stage cost about 0.45 ns at every gate, more than the delay cell that it was meant to replace, and the tree missed the window. The branches stay at the hub; more regions (twelve, ``cts_routed_window``) took load off each branch net instead.

Clock trunk and chain order trials at 64 lanes
==============================================

These trials ran on the 64-lane placement (``lanes64_synth_derate_110``, 10,878 flops) while the 80-lane netlist was being placed. They decided the structure that ``flow/cts.tcl`` builds and the tree order in ``flow/settings/cts.tcl``. Every tree was built at ss with a skew bound of 0.3 ns. The spreads below are the earliest and latest register arrival with the 5% derates, and the arrivals in the last table are without them.

Trunk and divider gates
-----------------------

A tree built straight from the port put clk_core at 2.40 to 2.69 ns, under the 3.0 ns floor. The builder took the divider gates and both clock muxes into clk_core's tree and balanced the divided trees against it, so clk_div2 and clk_div4 came out with clk_core's insertion. The question was where the gates should sit on a trunk that brings clk_core up to 3.2 ns.

.. list-table::
   :header-rows: 1

   * - Trunk to the lane array
     - Divider gates
     - clk_core (ns)
     - clk_div2 (ns)
     - clk_div4 (ns)
   * - none
     - left where placement put them
     - 2.40 to 2.69
     - 2.39 to 2.69
     - 2.40 to 2.69
   * - 5 stages, 200 um apart
     - left to the tree builder
     - 3.10 to 3.46
     - 3.10 to 3.46
     - 3.10 to 3.47
   * - 5 stages
     - on the third stage's net
     - 2.88 to 3.24
     - 2.88 to 3.22
     - 2.88 to 3.23
   * - 5 stages
     - beside the last stage, free to move
     - 3.21 to 3.60
     - 3.21 to 3.61
     - 3.21 to 3.61
   * - 5 stages
     - beside the last stage, held there
     - 3.22 to 3.60
     - 3.22 to 3.61
     - 3.22 to 3.62
   * - 4 stages
     - beside the last stage, held there
     - 3.06 to 3.43
     - 3.05 to 3.44
     - 3.05 to 3.44

Where the builder was free to move the gates, it moved them back south near their own registers and fed them from the trunk's end through a branch of about 0.5 ns. With the gates on the third stage's net, about 0.8 ns of delay went into the divided trees instead, so more of their clock path lay outside the common trunk. The clk_core tree below the lane array's centre takes about 2.0 ns, more than a divider gate and its tree (about 1.5 ns), so the tap where the rest of clk_core's insertion equals the gate delay plus the divided tree lies at the trunk's end. The gates are therefore placed beside the last stage and held there. The builder then balances what is left, 0.3 to 0.4 ns ahead of each gate here, and no register shares a gate's clock net.

Without derates, the held gates gave these arrivals:

.. list-table::
   :header-rows: 1

   * - Trunk
     - clk_core (ns)
     - clk_div2 (ns)
     - clk_div4 (ns)
     - clk_rx (ns)
     - hclk (ns)
   * - 5 stages
     - 3.390 to 3.428
     - 3.391 to 3.440
     - 3.391 to 3.445
     - 1.715 to 1.729
     - 0.784 to 0.788
   * - 4 stages
     - 3.222 to 3.268
     - 3.210 to 3.275
     - 3.210 to 3.280
     - 1.739 to 1.767
     - 0.790 to 0.794

The insertion depends on the trunk's length, which the 80-lane floorplan changed. So the flow takes the fewest stages that the trunk's length allows at 300 um apart and adds delay cells at the port until clk_core's mean reaches 3.2 ns, in place of a fixed stage count.

Chain order
-----------

The first stitch walked the trees in the order clk_rx, clk_div2, clk_core, clk_div4, hclk, so chain 0 started in the clk_rx tree. The functional constraints time the scan inputs on clk_core, and nothing bounds a path from clk_core into clk_rx. After the tree, the 4-stage layout missed setup at one endpoint:

::

    scan_in[0] -> u_ingest.scaled_i[6]$_DFFE_PP_/SCD -8.258315

The order is now clk_core, clk_div4, hclk, clk_div2, clk_rx. Every chain then starts in a tree synchronous to clk_core, and every crossing is one that the constraints bound (clk_div4 to hclk, hclk to clk_div2, clk_div2 to clk_rx, and those among the synchronous clocks). ``flow/scan_stitch.tcl`` refuses an order that breaks either rule.

Not checked
-----------

None of these layouts was repaired, routed or timed at ff, and slacks involving the SRAMs rest on their typical view. They served only to choose the structure.

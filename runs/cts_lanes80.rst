Scan chains and clock trees at 80 lanes
=======================================

This run takes the 80-lane placement (``lanes80_place``) through scan stitching, the clock trees and timing repair with ``make cts scan_sim clock_report``. It is the first layout with propagated clocks. Every mode meets setup and hold at ss and ff, the scan shift simulation passes, and the clock report passes at ss and fails at ff on clk_core's insertion floor, as design review R2 foresaw.

Scan chains
-----------

The 12,562 scan flops fall into five trees: clk_core 9,136 (the lanes, behind their gates, included), clk_div4 1,697 (the log gate's flops included), clk_div2 635, clk_rx 946 and hclk 148. The stitch walks the trees in the order clk_core, clk_div4, hclk, clk_div2, clk_rx (see ``cts_lanes64_trials``) and cuts the walk into eight chains of equal length.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Trees
     - Lockup latches
     - Wire between flops (mm)
     - Longest hop (um)
   * - 0 to 4
     - 1,570 each
     - clk_core
     - none
     - 14.7 to 18.3
     - 55.7 to 377.4
   * - 5
     - 1,570
     - clk_core, clk_div4
     - ``scan_lockup_0``
     - 23.8
     - 567.3
   * - 6
     - 1,571
     - clk_div4, hclk, clk_div2
     - ``scan_lockup_1``, ``scan_lockup_2``
     - 23.7
     - 1,056.1
   * - 7
     - 1,571
     - clk_div2, clk_rx
     - ``scan_lockup_3``
     - 21.6
     - 911.3

No chain ends on a synchronizer's first stage. Chain 7 ends on the second stage of a Gray-pointer synchronizer. The stitch added a buffer on each scan input, on ``scan_mode`` and on ``scan_en``, an ``and2_2`` on each scan output in place of its tie cell, and 4 repair buffers on long scan nets. The standard-cell area grew from 552,550 to 552,730 um2.

Clock trees
-----------

The trunk runs 877.7 um from the clk_core port at (992.0, 0.2) to the centre of the 9,108 lane registers at (941.9, 827.9) in three ``clkbuf_16`` stages. Both divider gates sit beside the last stage, and the tree builder clocks them from the trunk's end, which no register shares. The tree below the trunk put clk_core's mean at 2.929 ns, and two delay cells at the port raised it to 3.261 ns:

::

    cts: clk_core mean insertion 2.929 ns before delay cells, aim 3.200 ns
    cts: delay cell 1 adds 0.130 ns, clk_core at 3.059 ns
    cts: delay cell 2 adds 0.202 ns, clk_core at 3.261 ns

The trees hold 691 buffers of the builder's, 3 trunk stages and 2 delay cells, and add 14,291 um2. The leaves aim at 150 ps at ss, since sign-off holds register clock pins to 150 ps at the typical corner. At tt the slowest register clock pin then read 122 ps (``u_window.u_window1.u_macro/clk0``), against 129 ps with the builder's own aim.

``scripts/clock_report.tcl`` gives, from the clock source port and midway between early and late:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss min / mean / max (ns)
     - ss skew (ns)
     - ff min / mean / max (ns)
     - ff skew (ns)
   * - clk_core
     - 3.215 / 3.261 / 3.336
     - 0.122
     - 1.243 / 1.265 / 1.296
     - 0.053
   * - clk_div2
     - 3.250 / 3.257 / 3.330
     - 0.081
     - 1.233 / 1.251 / 1.271
     - 0.038
   * - clk_div4
     - 3.198 / 3.270 / 3.306
     - 0.107
     - 1.222 / 1.256 / 1.270
     - 0.048
   * - clk_rx
     - 1.617 / 1.621 / 1.630
     - 0.013
     - 0.645 / 0.648 / 0.651
     - 0.006
   * - hclk
     - 0.875 / 1.038 / 1.055
     - 0.180
     - 0.307 / 0.382 / 0.388
     - 0.080

The divided clocks' means lie within 0.015 ns of clk_core's at both corners. hclk's earliest sink is ``scan_lockup_2``. At ff the trees run at 0.39 of their ss delay, below the 0.46 to 0.48 that the plan assumed, and clk_core misses the 3.0 ns floor by 1.76 ns::

    FAIL clk_core insertion 1.243 to 1.296 ns, outside 3.0 to 3.5 ns
    clock report: ff, 1 failed

This miss is the one that design review R2 keeps open: no buffer tree can hold the 3.0 to 3.5 ns window at both corners.

Timing repair
-------------

Repair ran in one session with four scenes, ``func`` and ``shift`` at ss and ff, with a hold margin of 0.1 ns. The divided clocks' latency at ff was the same there (1.18 to 1.31 ns at a clk_div2 register) as in a session with the fast corner alone, so the session did not mix the corners' clock latencies. Before repair only input paths missed hold: at ff, in each mode, the 25 ``rx_*`` inputs, ``div_sync`` and ``scan_in[0]``, by up to 0.103 ns, and at ss the ``rx_*`` inputs in ``shift`` and ``div_sync`` in ``func``. Repair added 44 hold buffers and resized 33 cells for hold, and its setup pass removed 217 buffers, added 159 and resized 604 cells.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS before (ns)
     - Setup WNS after (ns)
     - Hold WNS before (ns)
     - Hold TNS before (ns)
     - Hold WNS after (ns)
   * - func, ss
     - 0.613
     - 0.687
     - -0.004
     - -0.004
     - 0.377
   * - func, ff
     - 4.244
     - 4.244
     - -0.060
     - -0.651
     - 0.100
   * - shift, ss
     - 5.272
     - 5.274
     - -0.060
     - -1.109
     - 0.383
   * - shift, ff
     - 22.103
     - 22.114
     - -0.103
     - -2.533
     - 0.101

After repair every TNS is 0. The hold figure in ``runs.csv`` is the worst over ``func`` at both corners. By clock:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS ss (ns)
     - Hold WNS ss (ns)
     - Setup WNS ff (ns)
     - Hold WNS ff (ns)
   * - clk_core
     - 0.687
     - 0.379
     - 5.620
     - 0.108
   * - clk_div2
     - 4.689
     - 0.550
     - 5.264
     - 0.148
   * - clk_div4
     - 3.149
     - 0.377
     - 4.244
     - 0.100
   * - clk_rx
     - 16.112
     - 0.665
     - 18.051
     - 0.183
   * - hclk
     - 7.022
     - 0.589
     - 9.134
     - 0.148
   * - clk_core in ``shift``
     - 5.274
     - 0.383
     - 22.114
     - 0.101

The worst setup path is still the lane accumulator, from ``u_corr.group[6].first`` to ``u_corr.group[6].lane[6].u_lane.sum_q[17]``, at 0.69 ns. Repair left no slew, load or fanout violation. The standard cells now cover 566,780 um2, 48.1% of the core outside the macros. The global-route probe found 1,153 gcell edges over the adjusted capacity and none over the real one.

Scan shift
----------

The scan shift simulation passes on the stitched netlist and again on the netlist after the tree and repair::

    scan shift: 8 chains of 1570 to 1571 flops, 3158 cycles at 50.0 ns, seed 1
    scan shift: 12710 output bits and 1444630 flop states checked, 0 errors
    scan shift: PASS

Sign-off's early checks of constraints and taps pass on ``build/cts/8_cts.def``, with the scan ports now driven.

Not checked
-----------

All figures rest on placement estimates of the wires, and those that involve an SRAM on its typical view, so they are estimates until the routed layout is extracted. The clock report fails at ff as above. The constraints set no clock-path slew limit, so the report lists only the largest clock-network slew (0.275 ns at ss, at a clk_div2 tree buffer). Sign-off's structure and crossing checks, which judge the lockup latches and the chain ends, run only on the final netlist and were not run here.

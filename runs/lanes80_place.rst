Placement at 80 lanes
=====================

This is the first run of the committed RTL (``LANES`` = 80) through global placement, with ``make place congestion check_floorplan early`` and an equivalence check. Every clock meets with ideal clocks at the slow corner, the floorplan check passes, and sign-off's early checks of constraints and taps pass.

Synthesis
---------

Synthesis gives 37,744 cells, 12,562 of them registers, and 463,693 um2 of standard cells. The correlator holds two thirds of them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Macros
     - Cell area (um2)
   * - ``u_corr``
     - 24,958
     - 0
     - 315,913
   * - ``u_select``
     - 4,647
     - 0
     - 49,152
   * - ``u_ingest``
     - 2,782
     - 0
     - 36,531
   * - ``u_ahb``
     - 1,193
     - 0
     - 13,224
   * - ``u_peak``
     - 1,173
     - 0
     - 12,950
   * - ``u_log``
     - 939
     - 2
     - 11,281
   * - ``u_window``
     - 690
     - 2
     - 7,656
   * - ``u_timing``
     - 564
     - 0
     - 7,621
   * - ``u_srctab``
     - 597
     - 1
     - 6,510
   * - ``u_replica``
     - 153
     - 1
     - 2,100
   * - ``u_clkgen``
     - 40
     - 0
     - 726
   * - top level
     - 8
     - 0
     - 30

Floorplan
---------

With every flop counted in its scan twin, the standard cells take 542,290 um2 and the macros 1,613,405 um2. The west column and its channels set the core height to 1,444.32 um (531 rows). For 46% outside the macros the core must then be (542,290 / 0.46 + 1,613,405) / 1,444.32 = 1,933.3 um wide, which leaves a central channel of 567.18 um. The die is 1,983.98 x 1,498.72 um, an aspect of 1.32.

The macro channels came out at 66.46 um, 60 um and the rounding that puts each SRAM top edge 1.2 um above a multiple of 6.9 um. The channels under the bottom macros are 61.16 um (west) and 80.20 um (east).

Placement
---------

Placement added 214 port buffers, 106 tie cells and about 1,700 buffers of its own timing-driven repair, which raised the utilization outside the macros from 46.00% to 46.87%. The floorplan check allows 2 points either side of 46% for these cells.

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst setup slack (ns)
     - TNS (ns)
     - Endpoints
   * - clk_core
     - 0.741
     - 0
     - 18,331
   * - clk_div2
     - 6.113
     - 0
     - 1,391
   * - clk_div4
     - 5.418
     - 0
     - 3,557
   * - clk_rx
     - 16.635
     - 0
     - 1,886
   * - hclk
     - 7.100
     - 0
     - 325

The worst hold slack is 0.180 ns, from the hclk reset synchronizer to ``u_ahb.ahb_hreadyout``. In ``shift`` the worst setup slack is 5.42 ns and the worst hold slack 0.27 ns. The global-route probe found 1,365 gcell edges over the adjusted capacity and none over the real one, most of them at the mouth of the channel between ``u_log1`` and ``u_srctab``, which carries the DPLL port.

The tightest paths of each synchronous clock are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slack (ns)
     - Start
     - End
   * - clk_core
     - 0.741
     - ``u_corr.group[3].first``
     - ``u_corr.group[3].lane[6].u_lane.sum_q[17]``
   * - clk_div4
     - 5.418
     - ``u_select.sum_nr[0]``
     - ``u_select.sum_nr[47]``
   * - clk_div2
     - 6.113
     - ``u_peak.in_i[0]``
     - ``u_peak.mag[16]``

The lane accumulator path is the same as in the 64-lane run. The ``sum_nr`` path carries 42.6 ns of logic in one clk_div4 period.

Sign-off early checks
---------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 17 s
    PASS  constrained  19 of 19 items passed, 31 s
    PASS  sdc          22 of 22 items passed, 31 s
    PASS  exceptions   3 of 3 items passed, 31 s
    SIGNOFF PARTIAL iasi_ribs (not signed off): 5 passed

Equivalence
-----------

The equivalence check proved the placed netlist, scan flops and repair buffers included, equal to the RTL with ``scan_en`` held at 0, in 7 s. The SRAMs were compared at their pins, and glitches on clocks and resets were not looked for.

Not checked
-----------

No clock tree is built, so every slack is taken with ideal clocks and placement estimates of the wires, at the slow corner only. The scan chains are not stitched: each scan flop takes its own output on its scan input and ``scan_en`` on its enable. Neither the power grid's drop nor routing was run. Slacks into and out of the SRAMs rest on their typical view and are estimates. A second build from an empty folder gave the same netlist and placed DEF, byte for byte.

Routed 80-lane layout and its sign-off
======================================

This run rebuilt the committed tree from an empty build folder with ``make gds`` (synthesis through GDS in about 3 minutes, every layout tool on four threads) and then ran the whole sign-off. It is the first layout that sign-off passes.

Routing stages
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Global route
     - 0 gcell edges over the real capacity, 5 over the adjusted one (see ``route_congestion``); 16 names changed for the sign-off timer; 434 buffers and 355 resized cells from slew, load and setup repair, which took clk_core from -0.398 to 0.715 ns at ss on the estimates
   * - Detailed route
     - 0 router violations
   * - Antenna ECO at ss
     - 22 nets and 23 gate pins over a limit in sign-off's view, 23 ``buf_8`` added, then slew and load repaired on the extracted wires
   * - Clock ECO at tt
     - 5 clock nets split, 0 register clock pins over 150 ps after it
   * - Hold ECO at ff
     - worst hold 0.025 ns before, 797 hold buffers
   * - Finishing
     - 0 antenna pins over a limit, 0 router violations after fill, every supply pin joined

The standard cells take 579,020 um2, 2.2% more than the clock tree database's 566,780 um2.

Sign-off
--------

``signoff run signoff/iasi_ribs.toml --record`` passed every check and wrote ``runs/signoff.csv``::

    PASS  antenna      1 of 1 items passed, 67 s
    PASS  slack        42 of 42 items passed, 84 s
    PASS  clocks       22 of 22 items passed, 157 s
    PASS  routing      6 of 6 items passed, 220 s
    PASS  lvs          11 of 11 items passed, 413 s
    PASS  drc          3 of 3 items passed, 672 s
    figures: ... cell_area_um2=5.7902e+05 wire_length_um=2.2012e+06 power_mw=75.883 period_ns=12.5 setup_slack_ns=0.89974 hold_slack_ns=0.069487 ...
    SIGNOFF PASS iasi_ribs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Slack by clock on the routed layout (ns), OpenROAD's extraction
   :header-rows: 1

   * - Clock
     - Setup at ss
     - TNS at ss
     - Hold at ss
     - Hold at ff
   * - clk_core
     - 0.899
     - 0
     - 0.445
     - 0.125
   * - clk_div2
     - 4.338
     - 0
     - 0.472
     - 0.147
   * - clk_div4
     - 3.111
     - 0
     - 0.578
     - 0.131
   * - clk_rx
     - 14.948
     - 0
     - 0.641
     - 0.188
   * - hclk
     - 6.428
     - 0
     - 0.751
     - 0.183

``make signoff`` from a fresh checkout then rebuilt every stage, gave ``SIGNOFF PASS iasi_ribs: 30 passed`` with the figures held to that file, and ran the project's checks in 17 minutes. The crossing report, the scan shift simulation, the floorplan check and the four-state reset check passed; the clock report failed (below), so ``make signoff`` exits 1.

Every crossing among the synchronous clocks is in ``crossings_lanes80``. The routed layout is ``runs/layout.png``.

Clock insertion
---------------

The project's clock report fails on the routed layout at ss as well as at ff:

.. list-table:: Insertion at each register and macro clock pin (ns)
   :header-rows: 1

   * - Clock
     - ss min
     - ss max
     - ss skew
     - ff min
     - ff max
   * - clk_core
     - 3.909
     - 4.386
     - 0.476
     - 1.454
     - 1.589
   * - clk_div2
     - 4.037
     - 4.383
     - 0.346
     - 1.481
     - 1.579
   * - clk_div4
     - 3.978
     - 4.478
     - 0.500
     - 1.449
     - 1.605

At ss, clk_core misses its 3.0 to 3.5 ns window and both divided clocks exceed 4.0 ns. The tree database gave 3.215 to 3.330 ns on placement estimates, which see half the routed wire capacitance (``route_timing``); the routed wires add 0.7 to 1.0 ns. Every skew stays within 0.6 ns, and the divided clocks' means lie within 0.1 ns of clk_core's. A tree built on the scaled capacitance of ``flow/settings/route.tcl`` would be needed to bring the routed insertion back into the window. This was not done here.

Not checked or not met
----------------------

* The clock report fails at ss and at ff, as above. ``signoff/pending`` lists the ff miss with an ss figure taken before routing.
* The 5 gcell edges over the adjusted capacity lie in the channel between ``u_log1`` and ``u_srctab`` and at the corner of ``u_srctab``, where the cells placed beyond the channel's mouth take most of its cut.
* SRAM clock pins read up to 225 ps at tt and clock-gate clock pins up to 276 ps, which no limit names.
* Slacks into and out of the SRAMs rest on their typical view and are estimates.

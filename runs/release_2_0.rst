Release 2.0 sign-off run
========================

Release 2.0 is the block's next full implementation after release 1.2's ECO: the switch record in the RTL, the layout built again from synthesis, and 40 clusters of spare cells for metal-only ECOs. A clean checkout of commit ``2cd8ef7`` in a fresh folder ran ``make signoff`` and then ``make handoff`` (17 min 39 s and 7 min 28 s from an empty build folder). The DEF that sign-off read has sha256 ``4f945104d2de150d``, the same as the working build of commit ``64337a2`` on which ``signoff run --record`` wrote the figures of ``runs/signoff.csv``.

Sign-off gave ``SIGNOFF OPEN iasi_ribs (not signed off): 29 passed; open: goals``. Every check passed but one item of ``goals``, the die area of 3,014,795 um2 against the locked 2,974,000 um2, which stands in ``signoff/pending`` (see Outline). The project's checks failed only on the clock report's ff window (design review R2). The design is therefore not signed off, and ``make signoff`` exits 1.

Changes from release 1.2
------------------------

* The switch record is part of the RTL and the bench (run record "Switch record folded into the design"). Its 182 flops sit in the ordinary clock trees and scan chains, and release 1.2's ECO flow left the project.
* Synthesis times late paths at the layout's own 5% derate and builds at its highest effort, which took the start from 48.12% to 47.75% without spare cells (run record "Area recovery to the frozen outline").
* 40 spare clusters of 14 cells (560 cells, 6,156 um2) are placed and fixed before global placement, each flop on a leaf of the tree around it, its reset and a chain of that tree (run record "Spare cells for metal-only ECOs").
* With the spare cells the start was 48.27% at release 1.1's outline, and three recovery attempts missed 48%, so the central channel is 27.60 um wider (start 46.70%). The east column, its pins and its straps moved east by that width, and the floorplan places every pin from release 1.1's footprint table moved so (run record "Frozen footprint").
* The crossing list names the switch record's capture of ``core_time`` into clk_div4 on its own.

Sign-off
--------

``signoff run signoff/iasi_ribs.toml`` gave::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  antenna      1 of 1 items passed, 75 s
   PASS  crossings    13 of 13 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  parasitics   3 of 3 items passed, 190 s
   PASS  electrical   19 of 19 items passed, 190 s
   PASS  corners      12 of 12 items passed, 192 s
   PASS  slack        42 of 42 items passed, 193 s
   PASS  routing      6 of 6 items passed, 209 s
   PASS  bench        17 of 17 items passed, 211 s
   PASS  coverage     5 of 5 items passed, 273 s
   PASS  rtl          6 of 6 items passed, 276 s
   PASS  macros       11 of 11 items passed, 280 s
   PASS  clocks       22 of 22 items passed, 281 s
   PASS  constrained  19 of 19 items passed, 281 s
   PASS  exceptions   3 of 3 items passed, 282 s
   PASS  sdc          22 of 22 items passed, 282 s
   PASS  power        5 of 5 items passed, 354 s
   PASS  ir           2 of 2 items passed, 387 s
   PASS  gatesim      24 of 24 items passed, 399 s
   PASS  lvs          11 of 11 items passed, 468 s
   PASS  mutants      2 of 2 items passed, 564 s
   PASS  drc          3 of 3 items passed, 658 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        6 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN iasi_ribs (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

Before and after
----------------

Release 1.2's figures are those of its run record "Release 1.2 sign-off run" and of ``runs/excerpts/eco``. Sign-off recorded only the worst slack over modes and corners for it, so the rows by mode and corner have no release 1.2 figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (ECO on release 1.1)
     - Release 2.0
   * - Outline
     - 1,983.98 x 1,498.72 um, 2,973,431 um2
     - 2,011.58 x 1,498.72 um, 3,014,795 um2
   * - Cells after synthesis (sign-off ``synth_cells``)
     - 39,788
     - 39,218
   * - Cells placed and routed (sign-off ``placed_cells``)
     - 44,326 in the netlist view, with the six SRAMs
     - 43,774
   * - Spare cells
     - none
     - 560 in 40 clusters, 6,156 um2
   * - Starting utilization outside the macros
     - 47.44% (release 1.1's netlist)
     - 46.70% (48.27% at release 1.1's outline)
   * - Placed utilization
     - 48.40% (release 1.1's placement)
     - 47.66%
   * - Cell area (sign-off ``cell_area_um2``)
     - 605,000 um2
     - 609,396 um2
   * - Wire length
     - 2,247,190 um
     - 2,141,049 um
   * - Power at the workload
     - 75.17 mW
     - 76.65 mW
   * - Static IR drop
     - 0.018%
     - 0.018% (0.32 mV)
   * - Setup, worst
     - +1.600 ns (func, ss)
     - +1.586 ns (func, ss)
   * - Hold, worst
     - +0.055 ns (ff)
     - +0.048 ns (shift, ff)
   * - Setup and hold, func at ss, tt, ff
     - not recorded
     - setup +1.586, +3.732, +4.087 ns; hold +0.348, +0.225, +0.122 ns
   * - Setup and hold, shift at ss, tt, ff
     - not recorded
     - setup +6.579, +19.843, +21.138 ns; hold +0.429, +0.140, +0.048 ns
   * - clk_core insertion and skew at ss
     - 3.108 to 3.426 ns, 0.318 ns
     - 3.192 to 3.439 ns, 0.246 ns
   * - clk_div2 at ss (max, mean from clk_core's, skew)
     - 3.472, +0.242, 0.165 ns
     - 3.540, +0.129, 0.144 ns
   * - clk_div4 at ss
     - 3.866, +0.449, 0.414 ns
     - 3.726, +0.220, 0.238 ns
   * - clk_rx, hclk at ss (insertion, skew)
     - 1.285 to 1.317 ns, 0.033 ns; 1.491 to 1.587 ns, 0.096 ns
     - 1.384 to 1.418 ns, 0.034 ns; 1.339 to 1.406 ns, 0.067 ns
   * - clk_core insertion and skew at ff
     - 1.149 to 1.306 ns, 0.157 ns
     - 1.181 to 1.310 ns, 0.129 ns
   * - clk_div2, clk_div4 at ff (max, skew)
     - 1.264, 0.086 ns; 1.384, 0.181 ns
     - 1.330, 0.097 ns; 1.312, 0.060 ns
   * - Crossings, worst setup (ss) and hold (ff)
     - +2.288 ns (clk_div4 to clk_core), +0.068 ns (clk_core to clk_div4)
     - +2.787 ns (clk_core to clk_div4), +0.142 ns (clk_core to clk_div2)
   * - ``core_time`` capture into clk_div4, setup and hold at ss and ff
     - 7.864 and 9.933 ns, 1.147 and 0.342 ns
     - 9.099 and 10.382 ns, 0.442 and 0.148 ns
   * - Scan chains
     - 8 chains of 1,605 to 1,783 flops, 4 lockup latches
     - 8 chains of 1,638 to 1,639 flops, 4 lockup latches
   * - Workload round
     - 37,896 core cycles (margin 1,016)
     - 37,896 core cycles (margin 1,016)

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Crossing list (``make crossings``)
     - six directions at ss and ff, and the ``core_time`` capture named on its own, every slack positive
   * - Clock report (``make clock_report``), ss, tt and ff in both modes
     - every target met at ss; at ff clk_core reads 1.181 to 1.310 ns against 3.0 to 3.5 ns, the one miss (R2); every clock-network pin within its slew limit (largest 0.658 ns at ss) and every SRAM input pin within its view's 0.5 ns (largest 0.391 ns at ss, 0.157 ns at ff)
   * - Scan shift simulation on the routed netlist
     - pass, 13,106 flops in 8 chains, 13,254 output bits and 1,559,614 flop states checked
   * - Floorplan check
     - 48 passed: start 46.70%, the outline, pins, macros and straps equal to release 1.1's footprint moved 27.60 um east
   * - Spare check on the routed layout and its chains
     - 3,122 passed, every logic cell within 143.9 um of a cluster
   * - Four-state reset check
     - pass on the synthesized and placed netlists
   * - Window-time simulation
     - pass
   * - Every bench run in the team's simulator
     - 16 of 16, the switch record's two runs included

Views
-----

``make handoff`` wrote every view from ``build/route/7_final.odb`` and exited 0. ``check_views`` found no failed check, ``handoff_compare`` put the eight hand-off sessions within 0.8 ps of sign-off's slack with 0 checks failed, and ``handoff_standalone`` read the netlist, SPEF and SDC alone in OpenSTA at every corner and mode with no failure. The netlist view holds 43,780 cells with the six SRAMs.

.. list-table:: Hand-off sessions against sign-off, worst slack (ns), ``build/handoff/compare.txt``
   :header-rows: 1

   * - Session
     - Corner
     - Setup, sign-off
     - Hold, sign-off
   * - model, func
     - ss
     - 1.5855, 1.5863
     - 0.3480, 0.3483
   * - model, func
     - tt
     - 3.7321, 3.7323
     - 0.2241, 0.2245
   * - model, func
     - ff
     - 4.0871, 4.0871
     - 0.1217, 0.1218
   * - constraints, shift
     - ss
     - 6.5788, 6.5788
     - 0.4291, 0.4291

Not run
-------

* Release 1.2's slack by mode and corner, its placed utilization and its power by component were not recorded, so the table leaves them out.
* The IR drop is computed with every met5 strap fed along its length, as for every earlier release.
* The hand-off GDS had no DRC or LVS run of its own apart from sign-off's on the routing stage's GDS.

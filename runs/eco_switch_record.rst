Switch record layout ECO
========================

The switch record of release 1.2 was added to the routed, filled layout of release 1.1 by ``make eco-layout``, on four threads. The start was a copy of the release 1.1 database, DEF and views in the ECO's build folder (DEF SHA-256 ``f61cba20...``), since the release build had not yet marked its database final. The ECO targets were run with ``make -o build/route/7_final.odb -o build/cts/scan_chains.tsv``, so that make took those copies as built and rebuilt nothing of the frozen flow. The layout took 7 min 45 s to 10 min 9 s from the start database to GDS, and two builds from the same start gave the same DEF (SHA-256 ``6d2b6de0...``), the one that sign-off judged.

What the ECO adds
-----------------

``eco/switch_netlist.tcl`` holds the 525 cells of the two new modules and their merges, written by ``make eco-switch-script`` from the frozen netlist, the patched netlist and the new modules built alone. The tie cell and 28 buffers that drive constant outputs of ``ribs_core_resets`` are left out. The 182 registers take their scan twins (``sdfrtp_1``) under the patched netlist's flat names. The record's read data enters ``held_rdata`` through an ``a21o`` in front of each D pin, gated by the bridge's capture enable (found as the net that holds every ``held_rdata`` register when it is high, and inverted once), CORE_RESETS enters ``ahb_hrdata[19:16]`` the same way behind the condition that returns read data, and ``record_mapped`` (eight cells, checked over all 4,096 addresses) widens ``to_div4`` at the frozen net that carries its complement.

The stage ``flow/eco_switch.tcl`` then adds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Why
   * - Netlist script
     - 525
     - The two modules and the merges
   * - Delay cells (``dlygate4sd1_1``)
     - 28
     - One in front of each ``time_sample`` D pin. Without them the capture's hold read 7 ps at ff
   * - Buffers beside frozen drivers (``buf_2``)
     - 107
     - Each frozen net that the change reads drives one buffer, which drives the new loads, so that the repair can buffer the new wire while the frozen driver and net stay held
   * - Clock leaves
     - 17
     - 16 ``clkinv`` leaves of about 11 clk_div4 flops and one ``buf_8`` leaf of the 5 hclk flops, on the nets one level above the existing leaves, sized to the arrival of the existing flops on the same net (within 20 ps for clk_div4 and 55 ps for hclk, by the calibrated estimate)
   * - Repair on estimated wires
     - 776
     - Slew, load and wires over 150 um on the change's nets, every frozen cell and net held
   * - Repair on extracted wires
     - 53
     - The same on the routed change, and on 38 frozen nets inside the box of the change that the router had lengthened over a limit, sizing only within a footprint

The new cells start at the centroid of their connections inside the box of ``u_ahb`` (1,011 to 1,359 um by 62 to 457 um). Few gaps between the frozen cells and taps are as wide as a scan flop (30 sites), so the fill comes out of a box 150 um wider, 29,143 fill and decap cells, and goes back wherever no new cell landed. 2,120 fill cells stayed out under the change and 84 more under the second repair. Every frozen cell stayed locked, and no existing cell moved.

Scan and clocks
---------------

The 177 clk_div4 flops are stitched into chain 5 between ``u_timing.result_pos[11]`` and ``u_timing.result_pos[6]``, two neighbouring clk_div4 flops, and the 5 hclk flops into chain 6 between ``u_ahb.u_div2_bridge.held_wdata[9]`` and ``held_wdata[23]`` (W6). Each new chain segment takes the scan input that the next flop had, so no scan path crosses a tree.

.. list-table:: Scan chain lengths (flops)
   :header-rows: 1

   * - Chain
     - 0 to 3
     - 4
     - 5
     - 6
     - 7
   * - Release 1.1
     - 1,605 each
     - 1,606
     - 1,606
     - 1,606
     - 1,606
   * - ECO
     - 1,605 each
     - 1,606
     - 1,783
     - 1,611
     - 1,606

.. list-table:: Clock report at ss and ff in func, insertion from the clk_core port (ns)
   :header-rows: 1

   * - Clock
     - Sinks before, after
     - ss min, mean, max, skew before
     - ss after
     - ff min, mean, max, skew before
     - ff after
   * - clk_core
     - 9,201, 9,201
     - 3.088, 3.177, 3.373, 0.285
     - 3.106, 3.181, 3.395, 0.289
     - 1.148, 1.182, 1.292, 0.144
     - 1.148, 1.183, 1.297, 0.149
   * - clk_div2
     - 708, 708
     - 3.217, 3.289, 3.311, 0.094
     - 3.276, 3.375, 3.403, 0.127
     - 1.156, 1.210, 1.238, 0.082
     - 1.170, 1.233, 1.253, 0.083
   * - clk_div4
     - 1,847, 2,024
     - 3.307, 3.375, 3.492, 0.185
     - 3.367, 3.482, 3.676, 0.309
     - 1.164, 1.211, 1.266, 0.102
     - 1.181, 1.243, 1.317, 0.136
   * - hclk
     - 149, 154
     - 1.253, 1.321, 1.325, 0.072
     - 1.337, 1.383, 1.484, 0.147
     - 0.454, 0.485, 0.487, 0.033
     - 0.481, 0.503, 0.540, 0.059

Every ss target still holds: clk_div4 reaches at most 3.676 ns against 4.0 ns, its mean lies 0.301 ns from clk_core's against 0.6 ns, and no skew exceeds 0.309 ns. The ff window of clk_core fails as it did before (design review R2). The largest register clock-pin slew at tt rose from 0.123 to 0.152 ns, at ``time_sample[5]``, and sign-off's clock check fails on 12 new flops over 150 ps. Their leaves sit up to 256 um from the nearest net above the existing leaves, and sizing the leaves for their slew as well made 49 pins fail instead, the worst a frozen flop (153 ps at ``u_timing.event_count[10]``), with electrical misses again and setup at ss down to 0.604 ns, so that form was not kept. Feeding each leaf further than 80 um from its net above from a copy of that net's driver beside it was tried as well: the clock-pin slew at tt rose to 368 ps on 88 pins, hold at ff failed by 27 ps on two frozen ends and setup at ss fell to 1.117 ns, so it was not kept either. One SRAM input pin now fails the project's clock report: ``u_srctab`` ``addr0[0]`` at 0.521 ns against its own 0.5 ns at ss, in both modes.

Timing
------

Sign-off's slack on the start DEF (``--only timing``, ``build/eco/so_before``) and on the ECO DEF (``--only layout,timing,goals``, ``build/eco/so_layout``), worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, ss
     - 1.601
     - 1.601
     - 0.483
     - 0.388
   * - func, tt
     - 3.939
     - 4.028
     - 0.206
     - 0.154
   * - func, ff
     - 4.224
     - 4.280
     - 0.123
     - 0.102
   * - shift, ss
     - 3.039
     - 2.943
     - 0.490
     - 0.432
   * - shift, tt
     - 20.695
     - 20.699
     - 0.230
     - 0.189
   * - shift, ff
     - 21.629
     - 21.631
     - 0.123
     - 0.101

The capture of ``core_time`` into clk_div4 is timed single-cycle with no exception and is listed by ``make eco-crossings``: setup 5.244 ns and hold 1.753 ns at ss, setup 9.281 ns and hold 0.499 ns at ff. The direction clk_core to clk_div4 as a whole reads setup 3.420 and hold 0.388 ns at ss, 4.280 and 0.102 ns at ff (release 1.1: 3.247 and 0.483, 4.224 and 0.136).

The frozen flow's hold step was tried on the repaired change. With no hold miss (worst +0.089 ns at ff) it still padded 15 frozen ends that met its 0.05 ns margin narrowly, with buffers in the only free gaps far from their loads. Two scan nets into frozen flops then broke an antenna rule, and the antenna step's repair found no room to legalize its buffers. Neither step is part of the ECO, and the layout has no antenna miss without them.

Sign-off
--------

.. code-block:: text

   signoff validate signoff/iasi_ribs_eco.toml        valid
   --only lock,design,bench,frozen,equiv,rtl          lock N/A (nothing locked to compare in the ECO's worktree), design, frozen,
                                                      equiv and rtl pass, bench 16 of 17 (ahb)
   --only layout,timing,goals                         grid, placement, antenna, routing, macros, parasitics, electrical,
                                                      corners, slack, power, ir, constrained, exceptions, sdc pass;
                                                      clocks fails (12 pins at 151.98 ps at tt)
   --only frozen,goals                                nets_rerouted fails, open

.. list-table:: ECO figures
   :header-rows: 1

   * - Figure
     - Estimate
     - Bound
     - Measured
   * - cells_added
     - 1,250
     - 2,500
     - 1,506
   * - cells_removed
     - 0
     - 0
     - 0 (sign-off counts no fill)
   * - cells_resized, cells_moved
     - 0
     - not bound
     - 0, 0
   * - nets_rerouted
     - 850
     - 1,700
     - 3,533

The estimate of rerouted nets came from the first form of the change step, which routed 654 nets again. The final steps routed about 1,690, since the 107 buffers beside the frozen drivers and the repair add nets, and the detailed router rerouted about 1,840 more that the steps did not touch. Equivalence with the patched netlist proved 13,028 registers' next states, and the RTL check proved 13,025 registers against the patched RTL, both with ``scan_en`` held at 0. The ``ahb`` bench run fails 18 checks at 0x02C and 0x080 to 0x09F, as on the patched RTL before any layout. Power reads 75.07 mW and the cell area 606,666 um2.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-switch-check``
     - passes; seen to fail when one master in the committed script was changed
   * - ``make eco-clock-report``
     - 3 of 6 corners and modes fail: the ff window of clk_core (also before) and ``u_srctab`` ``addr0[0]`` at ss in both modes
   * - ``make eco-crossings``
     - six directions and the named ``core_time`` capture, at ss and ff
   * - ``make eco-scan-sim``
     - PASS, 8 chains of 1,605 to 1,783 flops, 3,582 cycles, 15,638 output bits and 1,667,328 flop states checked
   * - ``make eco-reset-check``
     - 2 passed, 0 failed: every output known for 400 cycles, from zero and from unknown inputs
   * - ``make eco-floorplan``
     - every item passes: starting utilization 47.44%, die and core as frozen, macro columns and margins

The generator was also seen to stop on a bad input, the patched netlist given as the frozen one, where no net computes ``to_div4`` from the address.

Not run
-------

The DRC and LVS decks, gate-level simulation, mutants, coverage, structure, crossings and the record check of sign-off were not run on the ECO, nor the whole sign-off in one run. The lock check found nothing locked to compare in the ECO's worktree. The ECO was not rebuilt from a clean checkout, and the start was a copy of release 1.1's files rather than their build by ``make``. The new registers' contents are not checked by any bench run, since no bench patch exists.

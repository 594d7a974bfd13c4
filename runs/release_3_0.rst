Release 3.0 sign-off run
========================

Release 3.0 is a new layout from synthesis whose job is power: every group of at least eight registers of one unit and clock that load under one enable is clocked through a clock gate (specification, section Clock gating; design review Z1 to Z4), with release 2.1 folded into the RTL first. A clean checkout of commit ``5ab8311`` in a fresh folder, with an empty build folder, ran ``make signoff`` (37 min 54 s) and then ``make handoff`` (10 min 57 s).

* The routed DEF, sha256 ``f9884866d03a501b``, equals that of the working build on which ``signoff run --record`` wrote the rows of ``runs/signoff.csv``, committed in ``5ab8311``.
* Sign-off gave SIGNOFF PASS. The project's checks failed only on the clock report's ff window (design review R2), the one open item, so ``make signoff`` exited 2.
* ``make handoff`` built the views and passed every check: ``check_views`` with no failed check (the netlist view holds 40,270 cells with the six SRAMs), ``handoff_compare`` with every session within 0.4 ps of sign-off's slack, and ``handoff_standalone`` with no failed reading.

Later commits change only documents, excerpts, ``runs/signoff.csv``'s rows of the removed 2.1 configuration, the landing checks' gating proof (which now proves the gated RTL alone, since the direct netlist proofs gave no answer) and ``tools/``, none of which a layout or sign-off stage reads. The landing checks (``.ci/run``) passed on a clean clone of ``c6e5216`` in 23 min 35 s, while this ``make signoff`` ran beside them. The gating bench then gained a fifth run, ``record_edge`` (commit ``5ca69fa``), which reads the switch-record slot being written at the edge of the update and catches this run's surviving mutant 6; on a clean clone of that commit the landing checks passed in 19 min 31 s with mutants at 90% and 90%.

Sign-off
--------

``signoff run signoff/iasi_ribs.toml`` gave (``runs/excerpts/signoff.txt``)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  placement    4 of 4 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  antenna      1 of 1 items passed, 177 s
   PASS  crossings    13 of 13 items passed, 226 s
   PASS  lvs          11 of 11 items passed, 535 s
   PASS  grid         7 of 7 items passed, 669 s
   PASS  electrical   19 of 19 items passed, 673 s
   PASS  parasitics   3 of 3 items passed, 674 s
   PASS  corners      12 of 12 items passed, 675 s
   PASS  slack        42 of 42 items passed, 675 s
   PASS  routing      6 of 6 items passed, 748 s
   PASS  rtl          6 of 6 items passed, 795 s
   PASS  coverage     5 of 5 items passed, 823 s
   PASS  bench        17 of 17 items passed, 826 s
   PASS  constrained  19 of 19 items passed, 831 s
   PASS  clocks       22 of 22 items passed, 832 s
   PASS  sdc          22 of 22 items passed, 832 s
   PASS  exceptions   3 of 3 items passed, 832 s
   PASS  macros       11 of 11 items passed, 956 s
   PASS  gatesim      24 of 24 items passed, 1053 s
   PASS  power        5 of 5 items passed, 1261 s
   PASS  ir           2 of 2 items passed, 1319 s
   PASS  drc          3 of 3 items passed, 1581 s
   PASS  mutants      2 of 2 items passed, 1616 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 50 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS iasi_ribs: 31 passed; not applicable: frozen, rebuilt, levels

``goals`` held the locked outline goals and the new one of at most 73.5 mW on ``power_mw`` (70.742 mW). ``faults`` caught the three 2.1 fault patches, written again against the gated RTL, with the seven selection runs (``make bench-selection``). ``mutants`` and ``coverage`` ran the twelve runs of ``design.json`` with both extra benches, the seven selection runs and the four runs of the gating bench.

The project's checks passed but the clock report: crossings with the clock-gating checks, the scan shift simulation through every chain, the floorplan check (48 passed, start 44.56%), the spare check (3,122 passed), the four-state reset check on the synthesized, placed and routed netlists, the window-time simulation and the 27 bench runs in the simulator.

Clock trees at the tree stage
-----------------------------

The tree stage judges the trees on wires calibrated to the extraction, before routing, and stops on a miss. In this run it read, at ss::

   cts: clk_core insertion  3.241 to  3.430 ns, mean  3.339 ns, skew 0.189 ns, clock-pin slew 0.196 ns
   cts: clk_div2 insertion  3.240 to  3.455 ns, mean  3.349 ns, skew 0.214 ns, clock-pin slew 0.163 ns
   cts: clk_div4 insertion  3.242 to  3.418 ns, mean  3.325 ns, skew 0.177 ns, clock-pin slew 0.185 ns
   cts: clk_rx   insertion  1.822 to  2.012 ns, mean  1.903 ns, skew 0.189 ns, clock-pin slew 0.196 ns
   cts: hclk     insertion  1.530 to  1.609 ns, mean  1.579 ns, skew 0.080 ns, clock-pin slew 0.172 ns

So clk_core lay inside 3.0 to 3.5 ns and the divided clocks below 4.0 ns with means within 0.01 ns of clk_core's before any wire was routed. The first try of the stage on the gated netlist failed its window (clk_core 3.699 to 3.873 ns before the delay cells): the rx mux's roots, with gates behind them, were 2.0 ns deep, and the mux hung on a branch stage, so in shift its sinks read 3.84 ns and every other root was padded to them. The muxes now take the trunk's first stage. The routed layout then read clk_core at 3.118 to 3.304 ns on sign-off's extraction.

Before and after
----------------

The 2.1 column comes from the release 2.1 run (run record "Release 2.1 sign-off run", the ECO layout, and its ``report.json`` and instance power), the 3.0 column from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - DEF sha256
     - ``0262df832de95eb3``
     - ``f9884866d03a501b``
   * - Cells after synthesis
     - 39,247 (2.1 RTL; the ECO layout keeps 2.0's 39,218)
     - 35,503 (sign-off ``synth_cells``: 35,497)
   * - Cells placed and routed, cell area
     - 43,774, 609,396 um2
     - 40,264, 580,744 um2
   * - Logic area after synthesis
     - 481,594 um2
     - 455,483 um2 (-26,111, -5.4%)
   * - Starting utilization at the 2.0 outline, spare cells in
     - 46.70%
     - 44.56%
   * - Clock gates
     - 24: 2 dividers, 10 lane, 10 unload, front, log
     - 99: the 24 and 75 register gates over 3,236 flops
   * - Power at the workload (tt)
     - 76.648 mW (clock 14.887, sequential 34.054, combinational 8.804, macros 18.903)
     - 70.742 mW (clock 13.322, sequential 30.141, combinational 8.376, macros 18.902)
   * - clk_core at ss (insertion, mean, skew)
     - 3.192 to 3.439, 3.331, 0.246 ns
     - 3.118 to 3.304, 3.211, 0.186 ns
   * - clk_div2 at ss (insertion, mean, skew)
     - 3.396 to 3.540, 3.460, 0.144 ns
     - 3.211 to 3.425, 3.319, 0.214 ns
   * - clk_div4 at ss (insertion, mean, skew)
     - 3.491 to 3.726, 3.552, 0.235 ns
     - 3.227 to 3.442, 3.321, 0.215 ns
   * - clk_rx, hclk at ss (insertion, skew)
     - 1.384 to 1.418, 0.034 ns; 1.339 to 1.406, 0.067 ns
     - 1.802 to 1.974, 0.172 ns; 1.505 to 1.586, 0.081 ns
   * - clk_core at ff (insertion, skew)
     - 1.181 to 1.310, 0.129 ns
     - 1.147 to 1.263, 0.116 ns
   * - clk_div2, clk_div4 at ff (insertion, skew)
     - 1.233 to 1.330, 0.097 ns; 1.252 to 1.312, 0.060 ns
     - 1.138 to 1.291, 0.152 ns; 1.146 to 1.236, 0.089 ns
   * - clk_rx, hclk at ff (insertion, skew)
     - 0.521 to 0.541, 0.020 ns; 0.496 to 0.509, 0.013 ns
     - 0.633 to 0.721, 0.088 ns; 0.527 to 0.570, 0.042 ns
   * - Worst clock-gating check (setup at ss, hold at ff)
     - not reported
     - +3.489 ns (``u_corr.group[4].u_unload_gate``), +0.439 ns (``u_ahb.u_address_gate``)
   * - Crossings, worst setup (ss) and hold (ff)
     - +2.787 ns (clk_core to clk_div4), +0.142 ns (clk_core to clk_div2)
     - +2.399 ns (clk_div4 to clk_core), +0.134 ns (clk_div4 to clk_div2); clk_core to clk_div4 hold +0.138 ns
   * - ``core_time`` capture into clk_div4, setup (ss) and hold (ff)
     - +9.099 ns, +0.148 ns
     - +9.021 ns, +0.138 ns
   * - Signal wire, all layers
     - 2,141,852.7 um
     - 1,998,884.3 um
   * - Vias
     - 405,975
     - 367,022
   * - Router violations, DRC violations, antenna pins
     - 0, 0, 0
     - 0, 0, 0
   * - Static IR drop
     - 0.018% (0.32 mV)
     - 0.026% (0.46 mV)
   * - Workload round
     - 37,896 core cycles, margin 1,016
     - 37,896 core cycles, margin 1,016
   * - Mutants (all, control), coverage (lines, branches)
     - 90%, 95%; 99.5%, 98.9%
     - 86.7%, 90%; 99.5%, 98.8%

.. list-table:: Worst slack by mode and corner (ns), sign-off figures
   :header-rows: 1

   * - Mode, corner
     - Setup, 2.1
     - Hold, 2.1
     - Setup, 3.0
     - Hold, 3.0
   * - func, ss_100C_1v60
     - +1.5863
     - +0.3483
     - +0.4786
     - +0.3275
   * - func, tt_025C_1v80
     - +3.7324
     - +0.2245
     - +3.4987
     - +0.2101
   * - func, ff_n40C_1v95
     - +4.0871
     - +0.1218
     - +3.9598
     - +0.1090
   * - shift, ss_100C_1v60
     - +6.5788
     - +0.4292
     - +6.0618
     - +0.4383
   * - shift, tt_025C_1v80
     - +19.8425
     - +0.1397
     - +20.7547
     - +0.1604
   * - shift, ff_n40C_1v95
     - +21.1383
     - +0.0484
     - +21.6863
     - +0.0644

Power by group
--------------

``scripts/power_groups.py`` splits sign-off's instance power (``power/instances.tsv``) of both runs by group. The gated flops are the 3,237 flops that the new gates clock in 3.0, by name, and the same registers in 2.1. The clock network is every cell between a clock port and the registers but the gates, the trunk, roots, pads and the tree. The macros include sign-off's fixed 14.0 mW (2.5 mW for each 512x32 macro and 1.5 mW for the 256x32).

.. list-table:: Power by group at the sustained workload (mW)
   :header-rows: 1

   * - Group
     - Release 2.1
     - Release 3.0
     - Change
   * - lane flops
     - 27.341
     - 27.158
     - -0.183
   * - other flops
     - 2.559
     - 2.118
     - -0.440
   * - gated flops, u_ahb
     - 0.516
     - 0.019
     - -0.497
   * - gated flops, u_corr
     - 0.764
     - 0.296
     - -0.468
   * - gated flops, u_ingest
     - 0.821
     - 0.408
     - -0.413
   * - gated flops, u_peak
     - 0.392
     - 0.025
     - -0.367
   * - gated flops, u_replica
     - 0.104
     - 0.007
     - -0.097
   * - gated flops, u_select
     - 0.773
     - 0.035
     - -0.738
   * - gated flops, u_srctab
     - 0.125
     - 0.000
     - -0.125
   * - gated flops, u_timing
     - 0.267
     - 0.000
     - -0.266
   * - gated flops, u_window
     - 0.392
     - 0.074
     - -0.319
   * - clock network
     - 14.689
     - 13.014
     - -1.674
   * - clock gates
     - 0.198
     - 0.308
     - +0.110
   * - combinational
     - 8.804
     - 8.376
     - -0.428
   * - macros
     - 18.903
     - 18.902
     - -0.001
   * - other cells
     - 0.000
     - 0.000
     - +0.000
   * - total
     - 76.648
     - 70.742
     - -5.907

The gated flops lost 3.29 mW and the clock network 1.67 mW, more than the 1.44 mW of leaves that the plan counted, since the leaves behind the gates switch as seldom as their flops. The gates themselves add 0.11 mW, and combinational logic lost 0.43 mW with the hold logic. The lane flops were already behind the lane gates, which pass every cycle of a pass, and stay at 27.2 mW, the largest group.

What was not run
----------------

* The direct proof of each 3.0 netlist against the 2.1 RTL did not finish (see the README's open items); the netlists are proved equal to the gated 3.0 RTL (sign-off ``equiv`` and ``make equiv``), and that RTL equal to the 2.1 RTL register by register.
* The power figures rest on the workload's activity from a run without cell delays, so glitch power is left out, and on the SRAMs' Liberty and fixed figures.
* Shift mode's clock-gating checks are in sign-off's ``slack`` check (passing) and not in the crossing report, which reads the functional mode.

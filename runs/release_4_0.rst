Release 4.0 sign-off run
========================

Release 4.0 is a new layout from synthesis whose job is speed: one routed layout is signed off at the requirements' 80 MHz and at 100 MHz (clk_core 10.0 ns, clk_div2 20 ns, clk_div4 40 ns), with a rate field (``CTRL`` bit 24, ``RATE``) that selects the constants of local time (specification, section Speed grades; design review G1 to G4). Every layout stage reads the 100 MHz grade. A clean checkout of commit ``a2f55f5`` (the 4.0 RTL freeze) in a fresh folder, with an empty build folder, ran ``make signoff SIGNOFF_RECORD=--record`` (58 min 37 s), and ``make handoff`` (18 min 39 s) beside it once the layout was built.

* The routed DEF, sha256 ``364cf380b5a25c4e``, equals that of the working build on which the layout was judged, built from the same commit's inputs on the same four threads.
* Both configurations gave SIGNOFF PASS: ``signoff/iasi_ribs.toml`` at 80 MHz with 30 checks passed (``runs/excerpts/signoff.txt``), and ``signoff/iasi_ribs_100.toml`` at 100 MHz with 29 (``runs/excerpts/signoff_100.txt``; it lists no fault, which the 80 MHz configuration runs). The run wrote their figures into ``runs/signoff.csv`` (``--record``), which is committed after it, since the layout and its figures changed with the release; the record check of this run therefore renewed the figures rather than compared them.
* The project's checks failed only on the clock report's ff window (design review R2), the one open item: crossings and clock-gating checks at both grades, the scan shift simulation through every chain (8 chains of 1,650 to 1,651 flops), the floorplan check (start 45.10%), the spare check (3,121 passed), the four-state reset check on the synthesized, placed and routed netlists, the window-time simulation at both rates and all 36 bench runs in the simulator passed.
* ``make handoff`` built the views, with a functional constraints view for each grade, and passed every check (``check_views`` with no failed check, the netlist view holding 43,063 cells with the six SRAMs and each timing model within 6.3 ps of flat timing at both grades; ``handoff_compare`` with all 12 sessions, the functional mode at both grades, equal to sign-off's slack to 0.1 ps; ``handoff_standalone`` with none of the 9 readings failed). The timing model at ss gives clk_core a minimum period of 8.965 ns.

The landing checks (``.ci/run``) passed on a clean clone of ``a2f55f5`` in 18 min 31 s, beside this run, with mutants at 90% and 90%. Later commits change only documents, excerpts, ``runs/signoff.csv`` (the figures that run recorded), ``make excerpts`` (both grades) and the kept 3.0 RTL (two copies of files that 4.0 did not change leave, since the proofs take them from ``rtl/``); no layout or sign-off stage reads any of them.

Timing at 10 ns, before and after
---------------------------------

The run record "Release 3.0 layout at the 100 MHz grade" timed the 3.0 layout at 10 ns and listed every class of endpoints below +0.5 ns at ss. The same endpoints were timed on the 4.0 layout, at 10 ns with sign-off's extraction, by ``scripts/grade_timing.tcl`` (``GRADE_ENDPOINTS`` naming the 3.0 list). No setup endpoint of the 4.0 layout lies below +0.5 ns at ss or ff.

.. list-table:: Worst setup at ss and 10 ns (ns), by class of the 3.0 layout
   :header-rows: 1

   * - Class
     - 3.0 layout (endpoints failing)
     - 4.0 layout
     - Fix
   * - Lanes' sums
     - -2.021 (1,007)
     - +1.232
     - Clear after the add, one cycle early, and synthesis at 10 ns (run record "Lane restart at 10 ns")
   * - Holdover fit (``sum_nr``, ``sum_nn``, ``sum_r``)
     - -3.938 (24)
     - +7.710, +8.466, +16.202
     - Pipelined: decodes in registers, sums added in halves, 3 K + 1 cycles more a fit
   * - Pass sequencer (``round_state``, ``tail_count``, ``read_pass``), from clk_core and from clk_div4
     - -1.204 (7), -0.100 (3)
     - +2.390 to +2.629
     - Synthesis at 10 ns
   * - ``core_time``
     - -0.595 (3)
     - +1.386
     - Synthesis at 10 ns
   * - Window time (``window_time``, ``distance_sum``)
     - -0.486, -0.257 (5)
     - +2.999, +2.070
     - The centred sum in a register of its own
   * - Peak magnitude and remainder
     - -0.412 (3), +0.263
     - +2.379, +2.493
     - Synthesis at 10 ns
   * - ``sample_root``
     - +0.181
     - +1.742
     - Synthesis at 10 ns
   * - clk_core to clk_div4, through the lockup latch
     - +1.157
     - +1.676 (worst clk_core to clk_div4 path)
     - None needed; the stitch was kept (run record "Release 3.0 layout at the 100 MHz grade")

Before and after
----------------

The 3.0 column comes from the release 3.0 run (run record "Release 3.0 sign-off run"), the 4.0 columns from this run at each grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 4.0
   * - DEF sha256
     - ``f9884866d03a501b``
     - ``364cf380b5a25c4e``
   * - Cells after synthesis
     - 35,497 (at 12.5 ns)
     - 37,954 (at 10 ns)
   * - Cells placed and routed, cell area
     - 40,264, 580,744 um2
     - 43,057, 594,814 um2
   * - Starting utilization at the 2.0 outline, spare cells in
     - 44.56%
     - 45.10%
   * - Clock gates
     - 99
     - 104: the fit's five gates in place of one, and the window time's centred sum
   * - Power at the workload (tt), 80 MHz
     - 70.742 mW
     - 72.787 mW (clock 13.616, sequential 31.130, combinational 9.136, macros 18.905), within the goal of 73.5 mW
   * - Power at the workload (tt), 100 MHz, an estimate
     - 
     - 88.610 mW (clock 16.956, sequential 39.702, combinational 11.846, macros 20.107), with the macros' fixed 80 MHz figures
   * - clk_core at ss (insertion, mean, skew)
     - 3.118 to 3.304, 3.211, 0.186 ns
     - 3.108 to 3.342, 3.197, 0.235 ns
   * - clk_div2 at ss (insertion, mean, skew)
     - 3.211 to 3.425, 3.319, 0.214 ns
     - 3.188 to 3.347, 3.250, 0.159 ns
   * - clk_div4 at ss (insertion, mean, skew)
     - 3.227 to 3.442, 3.321, 0.215 ns
     - 3.206 to 3.463, 3.312, 0.257 ns
   * - clk_rx, hclk at ss (insertion, skew)
     - 1.802 to 1.974, 0.172 ns; 1.505 to 1.586, 0.081 ns
     - 1.778 to 1.996, 0.218 ns; 1.464 to 1.551, 0.086 ns
   * - clk_core at ff (insertion, skew)
     - 1.147 to 1.263, 0.116 ns
     - 1.136 to 1.261, 0.125 ns
   * - clk_div2, clk_div4 at ff (insertion, skew)
     - 1.138 to 1.291, 0.152 ns; 1.146 to 1.236, 0.089 ns
     - 1.135 to 1.228, 0.094 ns; 1.143 to 1.260, 0.117 ns
   * - clk_rx, hclk at ff (insertion, skew)
     - 0.633 to 0.721, 0.088 ns; 0.527 to 0.570, 0.042 ns
     - 0.630 to 0.731, 0.101 ns; 0.501 to 0.561, 0.060 ns
   * - Worst clock-gating check, 80 MHz (setup at ss, hold at ff)
     - +3.489 ns, +0.439 ns
     - +3.825 ns (``u_corr.group[2].u_unload_gate``), +0.295 ns (``u_ahb.u_address_gate``)
   * - Worst clock-gating check, 100 MHz
     - 
     - +1.325 ns, +0.295 ns
   * - Signal wire, all layers
     - 1,998,884 um
     - 2,187,143 um
   * - Vias
     - 367,022
     - 393,643
   * - Router violations, DRC violations, antenna pins
     - 0, 0, 0
     - 0, 0, 0
   * - Static IR drop
     - 0.026% (0.46 mV)
     - 0.018% (0.32 mV) at 80 MHz; 0.019% (0.35 mV) at 100 MHz, an estimate
   * - Workload round
     - 37,896 core cycles, margin 1,016
     - 37,896 at 80 MHz (margin 1,016), 37,894 at 100 MHz (margin 1,018)
   * - Mutants (all, control), coverage (lines, branches)
     - 86.7%, 90%; 99.5%, 98.8%
     - 90%, 90%; 99.5%, 98.8%

The tree stage read clk_core at 3.240 to 3.452 ns, clk_div2 at 3.240 to 3.381 ns and clk_div4 at 3.227 to 3.421 ns at ss before routing, means within 0.01 ns of each other, skew at most 0.212 ns, and the trunk step on the extracted wires centred clk_core at 3.108 to 3.342 ns. The 40 spare clusters were placed again on ungated leaves, and the spare check passed 3,121 items.

Power rose 2.05 mW at 80 MHz, with the 2,457 more cells that synthesis at 10 ns built. At 100 MHz every switching figure scales with the clock, and the macros count only 1.2 mW more, since sign-off adds their fixed 80 MHz figures and only their Liberty's own part grows, so the 100 MHz power and IR drop understate the macros by about a quarter of their 14 mW.

.. list-table:: Worst slack by mode and corner (ns), sign-off figures
   :header-rows: 1

   * - Mode, corner
     - Setup, 3.0
     - Hold, 3.0
     - Setup, 4.0 at 80 MHz
     - Hold, 4.0 at 80 MHz
     - Setup, 4.0 at 100 MHz
     - Hold, 4.0 at 100 MHz
   * - func, ss_100C_1v60
     - +0.4786
     - +0.3275
     - +3.5640
     - +0.2033
     - +1.2320
     - +0.2033
   * - func, tt_025C_1v80
     - +3.4987
     - +0.2101
     - +4.1448
     - +0.1842
     - +2.5283
     - +0.1842
   * - func, ff_n40C_1v95
     - +3.9598
     - +0.1090
     - +4.3615
     - +0.1134
     - +2.8892
     - +0.1134
   * - shift, ss_100C_1v60
     - +6.0618
     - +0.4383
     - +14.7894
     - +0.3452
     - +14.7894
     - +0.3452
   * - shift, tt_025C_1v80
     - +20.7547
     - +0.1604
     - +20.1550
     - +0.1043
     - +20.1550
     - +0.1043
   * - shift, ff_n40C_1v95
     - +21.6863
     - +0.0644
     - +21.3275
     - +0.0276
     - +21.3275
     - +0.0276

Hold, rechecked after the setup repairs: the shift mode at ff fell from +0.064 to +0.028 ns (``u_clkgen.core_gray`` into the first stages of its clk_rx synchronizers, which the clock muxes put on clk_core in shift), since the hold step repairs the functional mode only; it is positive, and was not repaired further. clk_core into clk_div4 at ff is +0.137 ns (3.0: +0.138).

Crossings
---------

.. list-table:: Worst slack of each crossing (ns): setup at ss, hold at ff (``runs/excerpts/crossings.txt``, ``crossings_100.txt``)
   :header-rows: 1

   * - From
     - To
     - Setup, 80 MHz
     - Setup, 100 MHz
     - Hold
   * - clk_core
     - clk_div2
     - +4.609
     - +2.109
     - +0.134
   * - clk_core
     - clk_div4
     - +3.563
     - +1.676
     - +0.137
   * - clk_div2
     - clk_core
     - +6.421
     - +3.921
     - +0.270
   * - clk_div2
     - clk_div4
     - +19.330
     - +14.330
     - +0.113
   * - clk_div4
     - clk_core
     - +4.932
     - +2.432
     - +0.316
   * - clk_div4
     - clk_div2
     - +14.542
     - +9.542
     - +0.162

What was not run
----------------

* Sign-off's macro figures are the 80 MHz ones, so power and IR drop at 100 MHz are estimates. The SRAM views are typical-only, so every slack into or out of the SRAMs is an estimate at ss and ff.
* The formal check of the fit against 3.0 gave no answer, nor did the sequential proof of the window with its window time inside (run record "Release 4.0 against release 3.0"); the fit is covered by its miter and the benches, the window time by its unit simulation at both rates.
* The scan shift hold at ff was not repaired above +0.028 ns.

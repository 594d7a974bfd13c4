Release 4.1 sign-off run
========================

Release 4.1 is a new layout from synthesis of release 4.0's design with two RTL fixes at the reset edges of the clock crossings (run record "Reset edges of the clock crossings", design review R10 and R13): a ``div_sync`` that is high when ``rst_core_n`` ends is not taken, and the clk_div2 side of ``rst_rx_n`` is asserted on clk_div2 edges. Nothing else changed in the RTL, the constraints' bounds or the flow. A clean checkout of commit ``6b45da3`` in a fresh folder, with an empty build folder, ran ``make signoff SIGNOFF_RECORD=--record`` (51 min 34 s), and ``make handoff`` (16 min 14 s) beside it once the layout was built.

* The routed DEF, sha256 ``61a80f62c2693dc0``, equals that of the working build on which the layout was judged, built from the same RTL on the same four threads.
* Both configurations gave SIGNOFF PASS: ``signoff/iasi_ribs.toml`` at 80 MHz with 30 checks passed, the five faults among them (``runs/excerpts/signoff.txt``), and ``signoff/iasi_ribs_100.toml`` at 100 MHz with 29 (``runs/excerpts/signoff_100.txt``). The run wrote their figures into ``runs/signoff.csv`` (``--record``), which is committed after it, since the layout and its figures changed with the release, so the record check of this run renewed the figures rather than compared them.
* The project's checks failed only on the clock report's ff window (design review R2), the one open item of the layout: crossings and clock-gating checks at both grades, the scan shift simulation through every chain (8 chains of 1,650 to 1,651 flops), the floorplan check (start 45.09%), the spare check (3,122 passed), the four-state reset check on the synthesized, placed and routed netlists, the window-time simulation at both rates and all 38 bench runs in the simulator passed.
* ``make handoff`` built the views and passed every check (``check_views`` with no failed check, the netlist view holding 42,804 cells with the six SRAMs and each timing model within 5 ps of flat timing at both grades; ``handoff_compare`` with all 12 sessions within 1 ps of sign-off's slack; ``handoff_standalone`` with none of the 9 readings failed). The timing model at ss gives clk_core a minimum period of 9.267 ns.

The landing checks (``.ci/run``) passed on a clean clone of ``6b45da3`` in 18 min 29 s, beside this run, with mutants at 90% and 90% and coverage at 99.5% of lines and 98.8% of branches. Sign-off's bench check noted that the twelve runs of the description took 70 s together on a loaded machine, over the 40 s that it suggests.

Before and after
----------------

The 4.0 column comes from the release 4.0 run (run record "Release 4.0 sign-off run").

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 4.1
   * - DEF sha256
     - ``364cf380b5a25c4e``
     - ``61a80f62c2693dc0``
   * - Cells after synthesis, cell area as routed
     - 37,954, 594,814 um2
     - 37,855, 589,193 um2
   * - Starting utilization, spare cells in
     - 45.10%
     - 45.09%
   * - Setup, worst (func, ss)
     - +3.564 ns at 80 MHz, +1.232 ns at 100 MHz
     - +3.234 ns at 80 MHz, +0.734 ns at 100 MHz (the lanes' sums, from a group's ``carry`` register)
   * - Hold, worst (shift, ff), and functional (ff)
     - +0.028 ns, +0.113 ns
     - +0.064 ns, +0.112 ns
   * - Power at the workload (tt), 80 MHz
     - 72.787 mW
     - 72.016 mW (clock 13.589, sequential 31.019, combinational 8.505, macros 18.903), within the goal of 73.5 mW
   * - Power at the workload (tt), 100 MHz, an estimate
     - 88.610 mW
     - 87.603 mW (clock 16.927, sequential 39.550, combinational 11.022, macros 20.104), with the macros' fixed 80 MHz figures
   * - clk_core at ss (insertion, mean, skew)
     - 3.108 to 3.342, 3.197, 0.235 ns
     - 3.120 to 3.374, 3.238, 0.254 ns
   * - clk_div2, clk_div4 at ss (largest insertion, mean from clk_core's)
     - 3.347 ns, +0.053 ns; 3.463 ns, +0.115 ns
     - 3.384 ns, +0.071 ns; 3.454 ns, +0.114 ns
   * - clk_core at ff (insertion, skew)
     - 1.136 to 1.261, 0.125 ns
     - 1.151 to 1.265, 0.115 ns
   * - Crossings, worst setup at ss
     - +3.563 ns at 80 MHz, +1.676 ns at 100 MHz (clk_core to clk_div4)
     - +3.575 ns at 80 MHz, +1.663 ns at 100 MHz (clk_core to clk_div4)
   * - Crossings, worst hold at ff
     - +0.113 ns (clk_div2 to clk_div4), clk_core to clk_div4 +0.137 ns
     - +0.123 ns (clk_div4 to clk_div2), clk_core to clk_div4 +0.136 ns
   * - Clock-gating checks over 104 gates (setup at ss, hold at ff)
     - +3.825 ns at 80 MHz, +1.325 ns at 100 MHz, +0.295 ns
     - +3.400 ns at 80 MHz, +0.900 ns at 100 MHz (``u_corr.group[6].u_unload_gate``), +0.287 ns (``u_ahb.u_address_gate``)
   * - Signal wire, vias
     - 2,187,143 um, 393,643
     - 2,142,510 um, 392,102
   * - Router violations, DRC violations, antenna pins
     - 0, 0, 0
     - 0, 0, 0
   * - Static IR drop
     - 0.018% at 80 MHz, 0.019% at 100 MHz
     - 0.019% (0.34 mV) at 80 MHz, 0.024% (0.43 mV) at 100 MHz, an estimate
   * - Workload round
     - 37,896 at 80 MHz, 37,894 at 100 MHz
     - 37,896 at 80 MHz (margin 1,016), 37,894 at 100 MHz (margin 1,018)
   * - Bench runs in the simulator; mutants (all, control); coverage (lines, branches)
     - 36; 90%, 90%; 99.5%, 98.8%
     - 38; 90%, 90%; 99.5%, 98.8%

The two RTL changes move no timing class: the ``div_sync`` stages became set flops, and the clk_div2 synchronizer of ``rst_rx_n`` takes the reset as data, within the bound that the constraints already gave ``rst_rx_n``. The rest of the difference is synthesis and placement of a netlist 99 cells smaller. The worst path at 10 ns is still a lane's sum, 0.50 ns below 4.0's on this build, and the worst hold in shift rose from +0.028 to +0.064 ns.

What was not run
----------------

The proofs against release 3.0 (``make grade-equiv-check`` in the landing checks) cover the units that 4.0 changed, not the clock generator, which 4.1 changed on purpose. No proof compares 4.1 with 4.0 outside the two reset edges; sign-off's equivalence compares the 4.1 netlist with the 4.1 RTL. The reset-edge faults are shown by simulation (the bench runs and sign-off's faults), not by a proof. The long proofs of ``make equiv`` (the correlator at 80 lanes and the fit's four seeds) were not run again, since neither unit changed.

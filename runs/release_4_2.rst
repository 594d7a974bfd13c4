Release 4.2 sign-off run
========================

Release 4.2 is a new layout from synthesis of release 4.1's design in which no reset clears, between clock edges, a register that drives a port of the source table or the replica memory (run record "Memory ports under the resets", design review R14 and P1 to P5). Nothing else changed in the RTL, the constraints' bounds or the flow. A clean checkout of commit ``e007c81`` in a fresh folder, with an empty build folder, ran ``make signoff SIGNOFF_RECORD=--record`` (63 min 1 s), and ``make handoff`` (14 min 7 s) beside it once the layout was built.

A first clean run at ``ea4a362`` built the same layout and failed sign-off's faults check at 80 MHz: the fault ``div_sync_release.patch`` no longer applied, because release 4.2 clears the ``div_sync`` stages on clk_core edges and the patch's context was release 4.1's asynchronous reset ("1 out of 1 hunk FAILED"). Its other 29 checks passed, the 100 MHz configuration passed, and the project's checks failed only on the clock report's ff window. Commit ``e007c81`` writes the patch again against the new clock generator (it still puts release 4.0's reset value back, and ``div_sync_release`` still catches it) and changes nothing else, and the run above is the second clean run.

* The routed DEF, sha256 ``2c844060e645b931``, equals that of the first run and of the working build on which the layout was judged, built from the same RTL on the same four threads.
* Both configurations gave SIGNOFF PASS: ``signoff/iasi_ribs.toml`` at 80 MHz with 30 checks passed, the six faults among them (``runs/excerpts/signoff.txt``), and ``signoff/iasi_ribs_100.toml`` at 100 MHz with 29 (``runs/excerpts/signoff_100.txt``). The run wrote their figures into ``runs/signoff.csv`` (``--record``), which is committed after it, so its record check renewed the figures rather than compared them.
* The project's checks failed only on the clock report's ff window (design review R2), the one open item of the layout: crossings and clock-gating checks at both grades, the scan shift simulation through every chain (8 chains of 1,651 to 1,652 flops), the floorplan check (start 45.19%), the spare check (3,122 passed), the new check of the kept memories' port resets on the routed DEF (385 passed), the four-state reset check on the synthesized, placed and routed netlists, the window-time simulation at both rates and all 39 bench runs in the simulator passed.
* ``make handoff`` built the views and passed every check (``check_views`` with no failed check, the netlist view holding 42,916 cells with the six SRAMs and each timing model within 5 ps of flat timing at both grades; ``handoff_compare`` with all 12 sessions within 2 ps of sign-off's slack; ``handoff_standalone`` with none of the 9 readings failed). The timing model at ss gives clk_core a minimum period of 9.329 ns.

The landing checks (``.ci/run``) passed on a clean clone of ``ea4a362`` in 27 min 51 s, beside the first release run, with mutants at 93% and 90% and coverage at 99.5% of lines and 98.8% of branches; sign-off's mutant check took 28 minutes of that. ``make equiv`` passed on the release RTL in 14 min (the five units against release 3.0, the fault that must fail, the correlator at 80 lanes, four seeds of the fit's miter), and ``make mutant-proofs`` passed.

Before and after
----------------

The 4.1 column comes from the release 4.1 run (run record "Release 4.1 sign-off run").

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1
     - Release 4.2
   * - DEF sha256
     - ``61a80f62c2693dc0``
     - ``2c844060e645b931``
   * - Cells after synthesis, cell area as routed
     - 37,855, 589,193 um2
     - 37,555, 595,062 um2
   * - Starting utilization, spare cells in
     - 45.09%
     - 45.19%
   * - Setup, worst (func, ss)
     - +3.234 ns at 80 MHz, +0.734 ns at 100 MHz (the lanes' sums)
     - +2.638 ns at 80 MHz (``scan_lockup_0`` to a clk_div4 flop's scan input), +0.844 ns at 100 MHz (the lanes' sums, from a group's ``carry`` register)
   * - Hold, worst (shift, ff), and functional (ff)
     - +0.064 ns, +0.112 ns
     - +0.073 ns, +0.114 ns
   * - Power at the workload (tt), 80 MHz
     - 72.016 mW
     - 72.630 mW (clock 13.587, sequential 31.335, combinational 8.804, macros 18.905), within the goal of 73.5 mW
   * - Power at the workload (tt), 100 MHz, an estimate
     - 87.603 mW
     - 88.484 mW (clock 16.925, sequential 39.995, combinational 11.457, macros 20.107), with the macros' fixed 80 MHz figures
   * - clk_core at ss (insertion, mean, skew)
     - 3.120 to 3.374, 3.238, 0.254 ns
     - 3.133 to 3.386, 3.226, 0.253 ns
   * - clk_div2, clk_div4 at ss (largest insertion, mean from clk_core's)
     - 3.384 ns, +0.071 ns; 3.454 ns, +0.114 ns
     - 3.437 ns, +0.079 ns; 3.469 ns, +0.119 ns
   * - clk_core at ff (insertion, skew)
     - 1.151 to 1.265, 0.115 ns
     - 1.158 to 1.293, 0.135 ns
   * - Crossings, worst setup at ss
     - +3.575 ns at 80 MHz, +1.663 ns at 100 MHz (clk_core to clk_div4)
     - +2.636 ns at 80 MHz, +1.340 ns at 100 MHz (clk_core to clk_div4, through ``scan_lockup_0``)
   * - Crossings, worst hold at ff
     - +0.123 ns (clk_div4 to clk_div2), clk_core to clk_div4 +0.136 ns
     - +0.133 ns (clk_div2 to clk_div4), clk_core to clk_div4 +0.152 ns
   * - Clock-gating checks over 104 gates (setup at ss, hold at ff)
     - +3.400 ns at 80 MHz, +0.900 ns at 100 MHz, +0.287 ns
     - +5.023 ns at 80 MHz, +2.523 ns at 100 MHz (``u_corr.group[6].u_unload_gate``), +0.285 ns (``u_ahb.u_address_gate``)
   * - Signal wire, vias
     - 2,142,510 um, 392,102
     - 2,179,785 um, 392,811
   * - Router violations, DRC violations, antenna pins
     - 0, 0, 0
     - 0, 0, 0
   * - Static IR drop
     - 0.019% (0.34 mV) at 80 MHz, 0.024% (0.43 mV) at 100 MHz
     - 0.020% (0.36 mV) at 80 MHz, 0.025% (0.45 mV) at 100 MHz, an estimate
   * - Workload round
     - 37,896 at 80 MHz (margin 1,016), 37,894 at 100 MHz (margin 1,018)
     - 37,896 at 80 MHz (margin 1,016), 37,894 at 100 MHz (margin 1,018)
   * - Bench runs in the simulator; mutants (all, control); coverage (lines, branches)
     - 38; 90%, 90%; 99.5%, 98.8%
     - 39; 93%, 90%; 99.5%, 98.8%
   * - Ready flag seen in hclk after ``rst_core_n`` rises
     - 202.5 to 235.0 ns at 80 MHz, 170.0 to 200.0 ns at 100 MHz
     - 215.0 to 247.5 ns at 80 MHz, 180.0 to 210.0 ns at 100 MHz (bench ``core_reset_ports``: ERROR up to 214.4 ns and OKAY from 248.1 ns; grade bench ``ready_latency``)

The netlist is 300 cells smaller after synthesis, which was not traced to its cells. The worst setup at 80 MHz moved to a functional-mode path from the lockup latch of scan chain 5, where the chain passes from clk_core to clk_div4, into a clk_div4 flop's scan input; the new flops of the clock generator changed the chain order, and the path was not traced further. The lanes' worst path at 10 ns is 0.11 ns better than 4.1's.

What was not run
----------------

The proofs against release 3.0 cover the units that 4.0 changed, with the AHB slave's new resets read as its domains' resets and ``rst_hclk_n`` held inactive. No proof compares 4.2 with 4.1 outside the reset sequences; sign-off's equivalence compares the 4.2 netlist with the 4.2 RTL, and the change of the reset sequences is shown by simulation (the bench runs, the assertions and sign-off's faults) and by the structural port check, not by a proof.

Release 2.1 sign-off run
========================

Release 2.1 is a metal-only ECO on release 2.0's routed layout: a source of stratum 15 is never qualified, and holdover is entered after ``HYST`` rounds in a row without a steering update (specification, section Selection and holdover; design review Y1 to Y4). A clean checkout of commit ``288ecef`` in a fresh folder, with an empty build folder, ran ``make signoff`` (49 min 21 s) and then ``make handoff`` (22 min 55 s). ``make signoff`` built the 2.0 layout from synthesis, signed it off under the locked limits with the project's checks, then applied the ECO (``make eco-layout``, run record "Release 2.1 metal-only ECO") and signed that off in its own configuration, ``signoff/iasi_ribs_eco.toml``, with the project's checks on the ECO layout.

* The 2.0 DEF came out as at release 2.0, sha256 ``4f945104d2de150d``, and the ECO's DEF, sha256 ``0262df832de95eb3``, equals that of the working build on which ``signoff run --record`` wrote the ECO's rows of ``runs/signoff.csv``, committed in ``288ecef``.
* Both sign-offs gave SIGNOFF PASS. The project's checks failed only on the clock report's ff window on both layouts (design review R2), the one open item, so ``make signoff`` exited 2.

Later commits change only documents, excerpts, the order in which ``make check`` runs the landing checks, ``scripts/slack_by_corner.py`` (which printed the slack table below from the two reports of this run), the ``eco-excerpts`` target and the folder of the 2.1 copy's simulator bench (``build/eco/tb_sim``), none of which a layout or sign-off stage reads.

Release 2.0's layout
--------------------

``signoff run signoff/iasi_ribs.toml`` gave ``SIGNOFF PASS iasi_ribs: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (``runs/excerpts/signoff.txt``). Against release 2.0's run the ``goals`` check now passes, since the locked die-area goal is at most 3,015,000 um2 and the die is 3,014,795 um2, and every figure is release 2.0's. The project's checks passed but the clock report: crossings, scan shift simulation, floorplan check (48 passed), spare check (3,122 passed), the four-state reset check on the synthesized, placed and routed netlists, the window-time simulation and the 16 bench runs in the simulator.

The ECO layout
--------------

``signoff run signoff/iasi_ribs_eco.toml`` gave (``runs/excerpts/eco_2_1/signoff.txt``)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  crossings    13 of 13 items passed, 115 s
   PASS  placement    4 of 4 items passed, 129 s
   PASS  antenna      1 of 1 items passed, 178 s
   PASS  frozen       9 of 9 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 368 s
   PASS  parasitics   3 of 3 items passed, 414 s
   PASS  electrical   19 of 19 items passed, 415 s
   PASS  corners      12 of 12 items passed, 415 s
   PASS  slack        42 of 42 items passed, 416 s
   PASS  macros       11 of 11 items passed, 538 s
   PASS  clocks       22 of 22 items passed, 602 s
   PASS  constrained  19 of 19 items passed, 603 s
   PASS  sdc          22 of 22 items passed, 603 s
   PASS  exceptions   3 of 3 items passed, 603 s
   PASS  bench        17 of 17 items passed, 658 s
   PASS  routing      6 of 6 items passed, 723 s
   PASS  coverage     5 of 5 items passed, 798 s
   PASS  rtl          6 of 6 items passed, 817 s
   PASS  lvs          11 of 11 items passed, 973 s
   PASS  drc          3 of 3 items passed, 1029 s
   PASS  gatesim      24 of 24 items passed, 1038 s
   PASS  power        5 of 5 items passed, 1157 s
   PASS  ir           2 of 2 items passed, 1192 s
   PASS  mutants      2 of 2 items passed, 1287 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       3 of 3 items passed, 30 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS iasi_ribs_eco: 32 passed; not applicable: rebuilt, levels

``frozen`` found 0 changes in each of its nine items (base layers, clock tree, pins, pin order, outline, via3, met4, via4, met5). ``goals`` held ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and ``nets_rerouted`` at 16 of at most 40, besides the locked goals. ``equiv`` and ``rtl`` proved the ECO netlist equal to the resynthesized 2.1 RTL (39,241 cells) and to the 2.1 RTL. ``faults`` caught the three fault patches, each a new term put back as in 2.0, with the seven new runs (``make eco-bench-new``).

Before and after
----------------

Both columns come from this run: the 2.0 column from ``build/signoff/iasi_ribs/report.json`` and the project's checks on the 2.0 layout, the 2.1 column from ``build/signoff/iasi_ribs_eco/report.json`` and the checks on the ECO layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1 (ECO)
   * - DEF sha256
     - ``4f945104d2de150d``
     - ``0262df832de95eb3``
   * - Cells after synthesis (sign-off ``synth_cells``)
     - 39,218 (2.0 RTL)
     - 39,241 (2.1 RTL, for the equivalence checks only; the layout keeps 2.0's cells)
   * - Cells placed and routed, cell area
     - 43,774, 609,396 um2
     - 43,774, 609,396 um2 (0 added, removed, moved or resized)
   * - Spare cells in use
     - none; 560 in 40 clusters, all tied
     - 5: ``spare_07``: ``nand0`` and ``nand1`` (``nand2_2``), ``o21ai`` (``o21ai_2``), ``inv0`` (``inv_2``), the qualification; ``spare_06``: ``inv1`` (``inv_2``), the holdover rule. The other 555 stay tied.
   * - Nets rerouted (sign-off ``nets_rerouted``)
     - 
     - 16: 5 new (``eco_stratum_low_n``, ``eco_stratum_high_n``, ``eco_qualified_n``, ``eco_qualified``, ``eco_quiet_restart_n``) and 11 whose pins changed (``u_timing.tr_stratum[0..3]``, ``u_timing.enabled``, ``_02565_``, ``_01869_``, ``_01291_``, ``spare_06_tie_lo``, ``spare_07_tie_lo``, ``spare_07_tie_hi``)
   * - Signal wire, met1
     - 735,199.4 um
     - 734,982.3 um (-217.1)
   * - Signal wire, met2
     - 729,283.6 um
     - 729,683.6 um (+400.0)
   * - Signal wire, met3
     - 423,608.9 um
     - 424,229.5 um (+620.6)
   * - Signal wire, met4
     - 252,957.2 um
     - 252,957.2 um (unchanged)
   * - Signal wire, met5
     - 0
     - 0
   * - Signal wire, all layers
     - 2,141,049.1 um
     - 2,141,852.7 um (+803.6)
   * - Vias (sign-off ``vias``)
     - 405,835
     - 405,975 (+140)
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
   * - GDS layers changed (``make eco-masks``, all 51 layers of the two GDS files compared)
     - 
     - li1, mcon, met1, via, met2, via2, met3. Unchanged: via3, met4, via4, met5 (held frozen by the comparison), and every base layer (nwell, diff, tap, poly, licon1, the implants and the rest). met1, met2 and met3 differ in 63, 104 and 58 XOR shapes of 38.6, 96.2 and 219.7 um2; li1, mcon, via and via2 differ only in placed via cells.
   * - Wire capacitance at ss, ff (sign-off ``parasitics``)
     - 391.37 pF, 319.90 pF
     - 391.63 pF, 320.09 pF
   * - Power at the workload (tt)
     - 76.648 mW (clock 14.887, internal 41.958, switching 20.592, leakage 0.099)
     - 76.648 mW (switching +0.4 uW, clock +0.4 uW)
   * - Static IR drop
     - 0.018% (0.32 mV)
     - 0.018% (0.32 mV)
   * - Setup, worst
     - +1.586 ns (func, ss)
     - +1.586 ns (func, ss)
   * - Hold, worst
     - +0.048 ns (shift, ff)
     - +0.048 ns (shift, ff)
   * - clk_core at ss and ff (insertion, skew)
     - 3.192 to 3.439 ns, 0.246 ns; 1.181 to 1.310 ns, 0.129 ns
     - the same
   * - clk_div2 at ss (max, mean from clk_core's, skew)
     - 3.540, +0.129, 0.144 ns
     - the same
   * - clk_div4 at ss (min, max, mean from clk_core's, skew)
     - 3.488, 3.726, +0.220, 0.238 ns
     - 3.491, 3.726, +0.221, 0.235 ns
   * - clk_rx, hclk at ss (insertion, skew)
     - 1.384 to 1.418 ns, 0.034 ns; 1.339 to 1.406 ns, 0.067 ns
     - the same
   * - Crossings, worst setup (ss) and hold (ff)
     - +2.787 ns (clk_core to clk_div4), +0.142 ns (clk_core to clk_div2)
     - the same; clk_div4 to clk_div2 hold at ff 0.219 against 0.218 ns
   * - Workload round (bench ``workload``)
     - 37,896 core cycles, margin 1,016
     - 37,896 core cycles, margin 1,016
   * - Mutants (all, control), coverage (lines, branches)
     - 90%, 90% (survivors 11, 26, 28; 94, 110); 99.5%, 98.9%
     - 90%, 95% (survivors 11, 26, 28; 94); 99.5%, 98.9%, on the patched copy with the seven new runs as an extra bench

The clock trees' cells and wires are unchanged (``frozen`` item ``clock_tree``, and met4 unchanged in the GDS), yet clk_div4's earliest arrival moved by 3 ps at ss and its mean by 1 ps. Both clusters used are on the clk_div4 tree, so the new met1 to met3 wires lie among its leaves, and the difference most likely comes from their coupling to the tree's wires in extraction; it was not traced further.

.. list-table:: Worst slack by mode and corner (ns), sign-off figures
   :header-rows: 1

   * - Mode, corner
     - Setup, 2.0
     - Hold, 2.0
     - Setup, 2.1
     - Hold, 2.1
   * - func, ss_100C_1v60
     - +1.5863
     - +0.3483
     - +1.5863
     - +0.3483
   * - func, tt_025C_1v80
     - +3.7323
     - +0.2245
     - +3.7324
     - +0.2245
   * - func, ff_n40C_1v95
     - +4.0871
     - +0.1218
     - +4.0871
     - +0.1218
   * - shift, ss_100C_1v60
     - +6.5788
     - +0.4291
     - +6.5788
     - +0.4292
   * - shift, tt_025C_1v80
     - +19.8425
     - +0.1397
     - +19.8425
     - +0.1397
   * - shift, ff_n40C_1v95
     - +21.1383
     - +0.0484
     - +21.1383
     - +0.0484

Printed by ``scripts/slack_by_corner.py 2.0=build/signoff/iasi_ribs/report.json 2.1=build/signoff/iasi_ribs_eco/report.json`` from this run's reports.

The hold figure of each mode and corner is sign-off's, the worst of its hold and removal checks; in func it is a removal check at ss and tt (for example +0.348 ns at ss, where the worst hold check reads +0.429 ns).

The project's checks on the ECO layout
--------------------------------------

``make eco-checks``, run by ``make eco-signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock report at ss, tt and ff in both modes (``make eco-clock-report``)
     - every target met at ss (``runs/excerpts/eco_2_1/clock_report_ss.txt``); at ff clk_core reads 1.181 to 1.310 ns against 3.0 to 3.5 ns, the one miss (R2, ``eco_clock_report`` in ``signoff/pending``)
   * - Crossing list (``make eco-crossings``)
     - six directions at ss and ff and the ``core_time`` capture, every slack positive, equal to 2.0's but one hold figure (0.219 against 0.218 ns at ff)
   * - Scan shift simulation through every chain of the ECO netlist (``make eco-scan-sim``)
     - pass, 8 chains of 1,638 to 1,639 flops, 13,254 output bits and 1,559,614 flop states checked, the four ``u_timing.tr_stratum`` flops holding 1111 together in 94 of 3,294 cycles
   * - Spare check (``make eco-check-spares``)
     - 3,127 passed, the five used cells named by ``build/eco/route/9_1_stratum.used.txt``; on the 2.0 layout 3,122 passed with all 560 tied
   * - Four-state reset check on the ECO netlist (``make eco-reset-check``)
     - pass with inputs at zero and at x
   * - Floorplan check (``make eco-floorplan``)
     - 48 passed, the die, pins, macros and straps as at 2.0
   * - Mask comparison (``make eco-masks``)
     - pass: 7 of 51 layers changed, each of them changeable, every frozen layer unchanged
   * - Window-time simulation
     - pass, seeds 1 and 2
   * - Every bench run of the patched copy in the simulator (``make eco-bench``)
     - 23 of 23 passed: sign-off's twelve, the holdover, core reset, log wrap and age clear runs, and the seven new runs

Views
-----

``make handoff`` built and checked the views of both layouts and exited 0. On each, ``check_views`` found no failed check, ``handoff_compare`` put the eight hand-off sessions within 0.8 ps of sign-off's slack with 0 checks failed, and ``handoff_standalone`` read the netlist, SPEF and SDC alone in OpenSTA at every corner and mode with no failed reading. Each netlist view holds 43,780 cells with the six SRAMs, and each GDS view equals its layout's GDS (94,774,356 bytes for 2.0, 94,792,454 for 2.1).

.. list-table:: ECO layout: hand-off sessions against sign-off, worst slack (ns), ``build/eco/handoff/compare.txt``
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
     - 3.7322, 3.7324
     - 0.2241, 0.2245
   * - model, func
     - ff
     - 4.0871, 4.0871
     - 0.1217, 0.1218
   * - mode, shift
     - ss
     - 6.5788, 6.5788
     - 0.4292, 0.4292

Make printed ``warning: overriding recipe`` for ``build/eco/route/final/iasi_ribs.def`` in ``make eco-handoff``, since the hand-off rules name a recipe for the DEF that they are given and the ECO's rules already have one; make keeps the ECO's, and the DEF was not rebuilt.

Landing checks
--------------

``.ci/run`` on a clean clone of ``62f3c17`` (the release commit's checks, in series) passed in 26 min 31 s while a sign-off run shared the machine: the 2.0 RTL's sign-off checks took 6 min 33 s and the 2.1 copy's 14 min 51 s of it, their Verilator builds and mutant simulations running mostly one at a time. ``make check`` now runs the two beside the other checks: ``.ci/run`` on a clean clone of ``2dad563`` passed in 21 min 31 s on an otherwise idle machine, and with the other checks at a lower priority, on a clean clone of ``ba53b09``, in 20 min 1 s, the 2.1 copy's sign-off checks (bench, coverage and mutants with the seven new runs as an extra bench, 19 min 54 s) being the longest part. A clean clone of ``3631157``, whose changes move the 2.1 copy's simulator bench folder, passed in 22 min 56 s. The landing checks are therefore at or above the 20-minute aim.

Not run
-------

* The hand-off GDS of each layout had no DRC or LVS run of its own apart from sign-off's on the GDS that the layout stage writes.
* The IR drop is computed with every met5 strap fed along its length, as for every earlier release.
* The seven new runs are not run by sign-off's ``bench`` check, which runs the twelve runs of the description (sign-off allows no more); they run in the simulator (``make eco-bench``), in the ``faults`` check's command, and as the extra bench of ``mutants`` and ``coverage``. They were not run in Verilator in this run.
* No gate-level simulation of the seven new runs was made: sign-off's ``gatesim`` ran the description's twelve runs on the 2.1 resynthesis and on the ECO layout's netlist, each from four initial states, and all passed.

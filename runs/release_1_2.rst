Release 1.2 sign-off run
========================

Release 1.2 is the switch record, added by ECO to release 1.1's routed layout. A clean checkout of commit ``372b046`` in a fresh folder ran ``make signoff`` and then ``make handoff`` (81 min 23 s for both). ``make signoff`` built release 1.1's layout, signed it off with the project's checks, then built the ECO on it and signed that off with its own configuration and the project's checks on the ECO layout. ``make handoff`` built and checked the views of both layouts. Release 1.1's DEF came out as before (sha256 ``f61cba2067925546``), and the ECO's as the working build of the run record "Switch record ECO: slew and load repair on held routing" (sha256 ``918ab17f133ad133``).

An earlier clean checkout of ``735dfc5`` had run ``make signoff`` (71 min 18 s) with the same DEFs and the same figures, and then ``make handoff-base`` and ``make eco-handoff``, whose stand-alone reading of the ECO's views failed (below). ``372b046`` differs from it in the fix of the hand-off netlist, in ``flow/handoff.tcl``, and in two files of ``tools``. The figures and report lines below are those of ``372b046``, which equal those of ``735dfc5`` wherever both ran.

Both sign-offs gave SIGNOFF PASS. The project's checks failed only on the clock report's ff window on both layouts (design review R2), which is the one allowed miss, so ``make signoff`` exited 2.

Release 1.1's layout
--------------------

``signoff run signoff/iasi_ribs.toml`` gave ``SIGNOFF PASS iasi_ribs: 30 passed`` with the figures of the run record "Release 1.1 sign-off run" (setup +1.600 ns, hold +0.087 ns, 74.54 mW). The project's checks failed only on the clock report at ff (clk_core 1.148 to 1.292 ns). Its views passed ``check_views``, ``handoff_compare`` (8 sessions, 0 checks failed, every one within 0.5 ps of sign-off) and ``handoff_standalone`` (0 readings failed).

The ECO layout
--------------

``signoff run signoff/iasi_ribs_eco.toml`` gave::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  equiv        6 of 6 items passed, 284 s
    PASS  crossings    13 of 13 items passed, 329 s
    PASS  frozen       4 of 4 items passed, 346 s
    PASS  placement    4 of 4 items passed, 379 s
    PASS  grid         7 of 7 items passed, 380 s
    PASS  antenna      1 of 1 items passed, 564 s
    PASS  lvs          11 of 11 items passed, 961 s
    PASS  parasitics   3 of 3 items passed, 1124 s
    PASS  electrical   19 of 19 items passed, 1124 s
    PASS  corners      12 of 12 items passed, 1125 s
    PASS  slack        42 of 42 items passed, 1126 s
    PASS  rtl          6 of 6 items passed, 1147 s
    PASS  routing      6 of 6 items passed, 1247 s
    PASS  power        5 of 5 items passed, 1278 s
    PASS  constrained  19 of 19 items passed, 1370 s
    PASS  clocks       22 of 22 items passed, 1370 s
    PASS  exceptions   3 of 3 items passed, 1370 s
    PASS  sdc          22 of 22 items passed, 1370 s
    PASS  coverage     5 of 5 items passed, 1391 s
    PASS  bench        17 of 17 items passed, 1396 s
    PASS  macros       11 of 11 items passed, 1481 s
    PASS  ir           2 of 2 items passed, 1577 s
    PASS  drc          3 of 3 items passed, 1646 s
    PASS  gatesim      24 of 24 items passed, 1783 s
    PASS  mutants      2 of 2 items passed, 2185 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iasi_ribs_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table:: ECO figures from this run, with the attempt at ``2b65bf8``
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Attempt at ``2b65bf8``
     - Release 1.2
     - Bound
   * - Sign-off
     - SIGNOFF PASS, 30
     - SIGNOFF FAIL, 29 passed
     - SIGNOFF PASS, 31
     - SIGNOFF PASS
   * - Pins over a slew or load limit at ss
     - 0
     - 89 (up to 3.33 ns)
     - 0
     - none
   * - cells_added, cells_removed, cells_moved
     - 
     - 917, 0, 0
     - 999, 0, 0
     - 2,500, 0, not bound
   * - nets_rerouted
     - 
     - 1,682
     - 1,862
     - 3,400
   * - Cells after synthesis, placed
     - 39,319, 43,311
     - 39,788, 44,237
     - 39,788, 44,320
     - 
   * - Setup, func at ss, tt, ff (ns)
     - 1.600, 3.939, 4.224
     - 1.600, 4.028, 4.271
     - 1.608, 4.028, 4.271
     - not negative
   * - Hold, func at ss, tt, ff (ns)
     - 0.305, 0.147, 0.087
     - 0.288, 0.093, 0.052
     - 0.283, 0.092, 0.055
     - not negative
   * - Setup, shift at ss, tt, ff (ns)
     - 3.038, 20.695, 21.629
     - 2.804, 20.704, 21.637
     - 2.779, 20.675, 21.603
     - not negative
   * - Hold, shift at ss, tt, ff (ns)
     - 0.490, 0.230, 0.123
     - 0.396, 0.133, 0.052
     - 0.394, 0.135, 0.055
     - not negative
   * - Wire length (mm)
     - 2,030
     - 
     - 2,245
     - 
   * - Power, static IR drop
     - 74.54 mW, 0.018%
     - 75.17 mW, 0.018%
     - 75.18 mW, 0.018%
     - 3% per rail
   * - Lines, branches, mutants (all and control)
     - 99.43%, 98.82%, 90%, 90%
     - 99.46%, 98.86%, 90%, 90%
     - 99.46%, 98.86%, 90%, 90%
     - 90%, 90%, 85%, 70%

The ECO adds 214 mm of wire (10.6%), about 115 um for each rerouted net, as the layout of the attempt did (2,247 mm in ``runs/signoff.csv``). Its cells lie scattered over the free sites of the filled rows, and the router takes the new nets round the held wiring of the frozen ones (run record "Switch record ECO: slew and load repair on held routing"). Every slew, load and timing limit holds with that wire.

Excerpts of the run at ``735dfc5`` are in ``runs/excerpts`` (release 1.1's layout) and ``runs/excerpts/eco``, taken by ``make excerpts`` and, for the verdict lines, by grep, and the ECO layout's picture is ``runs/layout_eco.png``.

Project checks on the ECO layout
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``eco-switch-check``
     - pass: the committed netlist script equals the one written from this checkout's netlists
   * - ``eco-clock-report``
     - fail at ff alone: clk_core 1.149 to 1.306 ns against 3.0 to 3.5 ns (design review R2). At ss clk_core 3.108 to 3.426 ns, clk_div2 up to 3.472 ns, clk_div4 up to 3.866 ns with its mean 0.449 ns from clk_core's, skew at most 0.414 ns, every clock-network pin within its limit (largest 0.554 ns at ss) and every SRAM input pin within 0.5 ns
   * - ``eco-crossings``
     - pass: six directions, worst setup +2.288 ns (clk_div4 to clk_core, ss), worst hold +0.068 ns (clk_core to clk_div4, ff); the capture of ``core_time`` into clk_div4 setup 7.864 and hold 1.147 ns at ss, setup 9.933 and hold 0.342 ns at ff
   * - ``eco-scan-sim``
     - pass: 8 chains of 1,605 to 1,783 flops (chain 5 1,783, chain 6 1,611), 15,638 output bits and 1,667,328 flop states checked
   * - ``eco-reset-check``
     - pass on the ECO netlist, from zero and X inputs
   * - ``eco-floorplan``
     - pass, 44 of 44

Hand-off views of the ECO
-------------------------

In the checkout of ``735dfc5``, ``make eco-handoff`` (8 min 43 s) built the ECO's views into ``build/eco/handoff``. ``check_views`` and ``handoff_compare`` passed, with every session within 0.6 ps of sign-off, as at ``372b046``::

    compare: model session  func  ss_100C_1v60     1.6076    1.6082  -0.0006    0.2831    0.2829  +0.0002
    compare: flat timing    func  ss_100C_1v60     1.6082    1.6082  +0.0000    0.2828    0.2829  -0.0000
    compare: mode session   shift ss_100C_1v60     2.7793    2.7793  -0.0000    0.3944    0.3944  -0.0000
    compare: 8 sessions against sign-off, 0 checks failed, table in build/eco/handoff/compare.txt

``handoff_standalone`` failed on all six readings, on one warning::

    Warning 198: iasi_ribs.v line 46765, module sky130_fd_sc_hd__fill_4 not found. Creating black box for FILLER_ANT_4.
    standalone: func at ss_100C_1v60 names objects that the netlist lacks

The router's antenna repair in the ECO's routing rounds fills its gaps with fill cells of its own (``FILLER_ANT_1`` to ``FILLER_ANT_4``), and one of them is a ``fill_4``, which the flow's list of fill masters (``fill_1``, ``fill_2``) does not name, so the netlist view kept it. Commit ``372b046`` leaves every fill master in the block out of the hand-off netlist. It changes only ``flow/handoff.tcl``, which no layout or sign-off target reads. In the checkout of ``735dfc5`` moved to it, ``make handoff`` (7 min 14 s) rebuilt the views of both layouts and nothing else, and in the clean checkout of ``372b046`` ``make handoff`` gave the same. Every check of both layouts passed: ``check_views`` 0 failed, ``handoff_compare`` 8 sessions and 0 checks failed (the same tables at both commits), ``handoff_standalone`` 0 readings failed. The ECO's netlist view holds 44,326 cells with the six SRAMs and release 1.1's 43,317, as before.

The routed netlist of the ECO layout (``build/eco/route/final/iasi_ribs.v``, which the scan shift simulation and the reset check read) keeps the ``fill_4``, since the finishing stage writes it with the flow's list. Both checks passed on it.

What changed from the attempt at ``2b65bf8``
--------------------------------------------

* The ECO's repairs set the change step's wire values, use no buffer below ``buf_4``, keep the change's cells in place, release every net over a limit and run three times (run record "Switch record ECO: slew and load repair on held routing"). This closed the electrical miss of the attempt, 89 pins on six nets up to 3.33 ns at ss.
* The hand-off comparison times the model and flat sessions again with the source constraints' port drivers, and the constraints views are written in OpenROAD with sign-off's reference pins (run record "Hand-off comparison under sign-off's port conditions"). On the attempt's ECO views three sessions read hold 27 to 36 ps below sign-off's at ss.
* The attempt's record check had no figures of the ECO's configuration. They were recorded on its layout afterwards, and this run's figures lie within 2% of them.

The attempt at ``2b65bf8``
--------------------------

A clean checkout of ``2b65bf8`` ran ``make signoff`` in 65 min 55 s. Release 1.1's layout was rebuilt exactly and signed off (SIGNOFF PASS), and the ECO (DEF ``a1904204681ea002``) gave ``SIGNOFF FAIL iasi_ribs_eco (not signed off): 29 passed; failed: record; open: electrical``, with::

    OPEN  electrical   11 of 19 items passed, 1084 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for iasi_ribs_eco: run once with --record, and commit it

Its views failed ``handoff_compare`` at ss::

    compare: model session  func  ss_100C_1v60     1.5996    1.6001  -0.0005    0.2522    0.2877  -0.0355
    compare: flat timing    func  ss_100C_1v60     1.6001    1.6001  +0.0000    0.2519    0.2877  -0.0358
    compare: mode session   shift ss_100C_1v60     2.8027    2.8044  -0.0017    0.3690    0.3959  -0.0269

Not run
-------

The views of either layout in a chip-level run. DRC and LVS of the hand-off GDS apart from the routing stage's own file, which sign-off checked.

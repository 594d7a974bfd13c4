Release 1.2 sign-off run
========================

This run tried release 1.2, the switch record as an ECO on release 1.1's routed layout. A clean checkout of commit ``2b65bf8`` in a fresh folder ran ``make signoff`` (65 min 55 s), which built release 1.1's layout, signed it off with the project's checks, then built the ECO on it and signed that off with its own configuration and the project's checks on the ECO layout. Both DEFs came out as before: release 1.1's sha256 ``f61cba2067925546`` and the ECO's ``a1904204681ea002``, the one of the run record "Switch record layout ECO". Release 1.2 is not signed off, so this is not a release.

Release 1.1's layout
--------------------

``signoff run signoff/iasi_ribs.toml`` gave ``SIGNOFF PASS iasi_ribs: 30 passed`` with the figures of release 1.1, and the project's checks failed only on the clock report's ff window, as in the run record "Release 1.1 sign-off run". ``make handoff-base`` in the same checkout rebuilt and checked its views (exit 0).

The ECO layout
--------------

``signoff run signoff/iasi_ribs_eco.toml`` gave::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 347 s
    PASS  frozen       4 of 4 items passed, 446 s
    PASS  rtl          6 of 6 items passed, 860 s
    PASS  antenna      1 of 1 items passed, 932 s
    PASS  bench        17 of 17 items passed, 1029 s
    PASS  parasitics   3 of 3 items passed, 1084 s
    OPEN  electrical   11 of 19 items passed, 1084 s
    PASS  corners      12 of 12 items passed, 1086 s
    PASS  slack        42 of 42 items passed, 1086 s
    PASS  lvs          11 of 11 items passed, 1239 s
    PASS  power        5 of 5 items passed, 1263 s
    PASS  crossings    13 of 13 items passed, 1276 s
    PASS  routing      6 of 6 items passed, 1328 s
    PASS  placement    4 of 4 items passed, 1342 s
    PASS  drc          3 of 3 items passed, 1346 s
    PASS  grid         7 of 7 items passed, 1381 s
    PASS  ir           2 of 2 items passed, 1472 s
    PASS  macros       11 of 11 items passed, 1491 s
    PASS  constrained  19 of 19 items passed, 1493 s
    PASS  clocks       22 of 22 items passed, 1493 s
    PASS  exceptions   3 of 3 items passed, 1493 s
    PASS  sdc          22 of 22 items passed, 1493 s
    PASS  coverage     5 of 5 items passed, 1506 s
    PASS  gatesim      24 of 24 items passed, 1698 s
    PASS  mutants      2 of 2 items passed, 2111 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for iasi_ribs_eco: run once with --record, and commit it
    SIGNOFF FAIL iasi_ribs_eco (not signed off): 29 passed; failed: record; open: electrical

Two items stand between the ECO and SIGNOFF PASS:

* ``electrical`` is open under its ``signoff/pending`` row: 89 pins on six new nets read up to 3.33 ns at ss against 1.5 ns (worst ``u_ahb.u_switch_record._0325_/B`` behind ``load_slew134``, 182 fF against 81 fF). These nets of the second repair were estimated short and then routed 415 to 832 um around the held wiring. The four fixes that were tried are in the run record "Switch record layout ECO".
* ``record`` had no figures of the ECO's configuration to compare with. ``signoff run signoff/iasi_ribs_eco.toml --record`` was run afterwards on the same layout in the same checkout (SIGNOFF OPEN, 29 passed, electrical open, with the same figures), and its 18 rows are in ``runs/signoff.csv``, so the next run compares against them.

.. list-table:: ECO figures from this run
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO
     - Bound
   * - cells_added, cells_removed, cells_moved
     - 
     - 917, 0, 0
     - 2,500, 0, not bound
   * - nets_rerouted
     - 
     - 1,682
     - 3,400
   * - Cells after synthesis, placed
     - 39,319, 43,311
     - 39,788, 44,237
     - 
   * - Setup, func at ss, tt, ff (ns)
     - 1.600, 3.939, 4.224
     - 1.600, 4.028, 4.271
     - not negative
   * - Hold, func at ss, tt, ff (ns)
     - 0.305, 0.147, 0.087
     - 0.288, 0.093, 0.052
     - not negative
   * - Setup, shift at ss, tt, ff (ns)
     - 3.038, 20.695, 21.629
     - 2.804, 20.704, 21.637
     - not negative
   * - Hold, shift at ss, tt, ff (ns)
     - 0.490, 0.230, 0.123
     - 0.396, 0.133, 0.052
     - not negative
   * - Power, static IR drop
     - 74.54 mW, 0.018%
     - 75.17 mW, 0.018%
     - 3% per rail
   * - Lines, branches, mutants (all and control)
     - 99.43%, 98.82%, 90%, 90%
     - 99.46%, 98.86%, 90%, 90%
     - 90%, 90%, 85%, 70%

Project checks on the ECO layout
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``eco-switch-check``
     - pass: the committed netlist script equals the one written from this checkout's netlists
   * - ``eco-clock-report``
     - fail at ff alone: clk_core 1.151 to 1.308 ns against 3.0 to 3.5 ns (design review R2). At ss clk_core 3.117 to 3.432 ns, clk_div2 up to 3.468 ns, clk_div4 up to 3.856 ns with its mean 0.445 ns from clk_core's, skew at most 0.402 ns; every clock-network pin within its limit (largest 0.562 ns at ss, at ``clk_div4_switch_branch_2/A``) and every SRAM input pin within 0.5 ns
   * - ``eco-crossings``
     - pass: six directions, worst setup +2.137 ns (clk_div4 to clk_core, ss), worst hold +0.068 ns (clk_core to clk_div4, ff); the capture of ``core_time`` into clk_div4 setup 7.448 and hold 1.151 ns at ss, setup 9.871 and hold 0.344 ns at ff
   * - ``eco-scan-sim``
     - pass: 8 chains of 1,605 to 1,783 flops (chain 5 1,783, chain 6 1,611), 15,638 output bits and 1,667,328 flop states checked
   * - ``eco-reset-check``
     - pass on the ECO netlist, from zero and X inputs
   * - ``eco-floorplan``
     - pass, 44 of 44

``make signoff`` exited 2, since the ECO's sign-off failed and both clock reports fail at ff.

Hand-off views of the ECO
-------------------------

The views of the ECO layout were built into ``build/eco/handoff`` in the same checkout by the second step of ``make eco-handoff`` (``make handoff-base`` with the ECO's database and configuration), since its first step, ``make eco-src``, had already run inside ``make signoff`` and would have removed the patched copy under the record run.

``check_views`` found no failed check and ``handoff_standalone`` read every corner and mode, but ``handoff_compare`` failed 3 of its checks (exit 2). Setup agrees within 10 ps everywhere, and hold at tt and ff within the 20 ps tolerance, but at ss three sessions read hold below sign-off's::

    compare: model session  func  ss_100C_1v60     1.5996    1.6001  -0.0005    0.2522    0.2877  -0.0355
    compare: flat timing    func  ss_100C_1v60     1.6001    1.6001  +0.0000    0.2519    0.2877  -0.0358
    compare: mode session   shift ss_100C_1v60     2.8027    2.8044  -0.0017    0.3690    0.3959  -0.0269
    compare: 8 sessions against sign-off, 3 checks failed, table in build/eco/handoff/compare.txt

On release 1.1's DEF the same sessions agreed within 1 ps of hold. The func session with the source constraints agrees (0.2880 against 0.2877), while the two that drop ``set_driving_cell`` do not, so a hold path at an input port is the first suspect, but the cause was not found in this session. The views err on the pessimistic side for hold, and the miss is in ``signoff/pending``.

Not run: the ECO's views in a chip-level run, and ``make signoff`` again after the record was written.

Release 1.0 sign-off run
========================

This run gives the figures of release 1.0. A clean checkout of commit ``0d6a041`` in a fresh folder ran ``make signoff`` (24 min 11 s), and ``make handoff`` in the same checkout once the GDS was written (9 min 48 s, run record "Hand-off views of the routed layout"). The DEF that sign-off read has sha256 ``9c88d3c7e0523b89``, the same as the rebuild of commit ``064a315``, so the layout rebuilds exactly. Then ``make excerpts`` wrote ``runs/excerpts``.

Sign-off
--------

``signoff run signoff/iasi_ribs.toml`` gave::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  grid         7 of 7 items passed, 55 s
    PASS  placement    4 of 4 items passed, 94 s
    PASS  antenna      1 of 1 items passed, 97 s
    PASS  bench        17 of 17 items passed, 105 s
    PASS  crossings    13 of 13 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  parasitics   3 of 3 items passed, 134 s
    PASS  macros       11 of 11 items passed, 134 s
    PASS  electrical   19 of 19 items passed, 141 s
    PASS  slack        42 of 42 items passed, 154 s
    PASS  corners      12 of 12 items passed, 155 s
    PASS  coverage     5 of 5 items passed, 166 s
    PASS  clocks       22 of 22 items passed, 261 s
    PASS  constrained  19 of 19 items passed, 261 s
    PASS  exceptions   3 of 3 items passed, 261 s
    PASS  sdc          22 of 22 items passed, 262 s
    PASS  routing      6 of 6 items passed, 313 s
    PASS  rtl          6 of 6 items passed, 338 s
    PASS  gatesim      24 of 24 items passed, 344 s
    PASS  power        5 of 5 items passed, 375 s
    PASS  ir           2 of 2 items passed, 404 s
    PASS  mutants      2 of 2 items passed, 516 s
    PASS  lvs          11 of 11 items passed, 591 s
    PASS  drc          3 of 3 items passed, 942 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iasi_ribs: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures held to ``runs/signoff.csv`` (``record``) were written by ``signoff run --record`` on the same layout, rebuilt from a clean checkout of ``391bbf7``.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``crossings``
     - pass: six directions, worst setup +3.272 ns (clk_div4 to clk_core, ss), worst hold +0.155 ns (clk_core to clk_div2, ff); ``runs/excerpts/crossings.txt``
   * - ``clock_report``
     - fail: at ss every insertion and skew target holds (clk_core 3.135 to 3.326 ns, clk_div2 and clk_div4 up to 3.337 and 3.418 ns, skew at most 0.191 ns), but the six SRAM clock pins read 0.057 to 0.062 ns against 0.040 ns; at ff clk_core reads 1.112 to 1.229 ns against 3.0 to 3.5 ns; ``runs/excerpts/clock_report_ss.txt`` and ``clock_report_ff.txt``
   * - ``scan_sim``
     - pass on the routed netlist: 8 chains of 1,605 to 1,606 flops
   * - ``check_floorplan``
     - pass: starting utilization 47.44%, 6,607 um2 below the tolerance's edge
   * - ``reset-check``
     - pass: RTL, synthesized and placed netlists, from zero and X inputs
   * - ``window-time``
     - pass, two seeds
   * - ``bench-age_clear``
     - pass (6.2 s)
   * - ``bench-log_wrap``
     - pass (57.1 s)

``make signoff`` exited 2, on the clock report alone. Both of its misses are in ``signoff/pending``.

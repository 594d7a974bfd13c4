Release 1.1 sign-off run
========================

This run gives the figures of release 1.1. A clean checkout of commit ``ff8914c`` in a fresh folder ran ``make signoff`` (17 min 7 s from an empty build folder, synthesis to GDS included), and then ``make handoff`` in the same checkout (8 min 37 s) and ``make excerpts``. The DEF that sign-off read has sha256 ``f61cba2067925546``, the same as the build of commit ``91058b5`` on which the figures in ``runs/signoff.csv`` were recorded, so the layout rebuilds exactly.

Sign-off
--------

``signoff run signoff/iasi_ribs.toml`` gave::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  bench        17 of 17 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  crossings    13 of 13 items passed, 76 s
    PASS  parasitics   3 of 3 items passed, 80 s
    PASS  antenna      1 of 1 items passed, 80 s
    PASS  electrical   19 of 19 items passed, 81 s
    PASS  slack        42 of 42 items passed, 84 s
    PASS  corners      12 of 12 items passed, 84 s
    PASS  macros       11 of 11 items passed, 93 s
    PASS  coverage     5 of 5 items passed, 116 s
    PASS  constrained  19 of 19 items passed, 157 s
    PASS  clocks       22 of 22 items passed, 158 s
    PASS  exceptions   3 of 3 items passed, 158 s
    PASS  sdc          22 of 22 items passed, 158 s
    PASS  rtl          6 of 6 items passed, 240 s
    PASS  routing      6 of 6 items passed, 241 s
    PASS  gatesim      24 of 24 items passed, 251 s
    PASS  power        5 of 5 items passed, 268 s
    PASS  ir           2 of 2 items passed, 288 s
    PASS  mutants      2 of 2 items passed, 384 s
    PASS  lvs          11 of 11 items passed, 429 s
    PASS  drc          3 of 3 items passed, 698 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iasi_ribs: 30 passed; not applicable: frozen, rebuilt, levels, faults

Worst slack in ns from the same run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup ss
     - Hold ss
     - Setup tt
     - Hold tt
     - Setup ff
     - Hold ff
   * - func
     - 1.600
     - 0.305
     - 3.939
     - 0.147
     - 4.224
     - 0.087
   * - shift
     - 3.038
     - 0.490
     - 20.695
     - 0.230
     - 21.629
     - 0.123

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``crossings``
     - pass: six directions, worst setup +3.127 ns (clk_div4 to clk_core, ss), worst hold +0.134 ns (clk_core to clk_div2, ff); ``runs/excerpts/crossings.txt``
   * - ``clock_report``
     - fail at ff alone: clk_core reads 1.148 to 1.292 ns against 3.0 to 3.5 ns (design review R2). At ss every target holds: clk_core 3.088 to 3.373 ns (mean 3.177), clk_div2 up to 3.311 ns (mean 3.289), clk_div4 up to 3.492 ns (mean 3.375), skew at most 0.285 ns. Every clock-network pin is within its limit in both modes at ss, tt and ff (largest 0.463 ns at ss, the six SRAM clock pins 0.057 to 0.062 ns against their own 0.5 ns), and every SRAM input pin within 0.5 ns (worst ``u_replica`` ``addr0[4]``, 0.412 ns at ss, 0.237 at tt, 0.166 at ff); ``runs/excerpts/clock_report_ss.txt`` and ``clock_report_ff.txt``
   * - ``scan_sim``
     - pass on the routed netlist: 8 chains of 1,605 to 1,606 flops, 12,988 output bits and 1,502,748 flop states checked
   * - ``check_floorplan``
     - pass: starting utilization 47.44%, 6,607 um2 below the tolerance's edge
   * - ``reset-check``
     - pass: RTL, synthesized and placed netlists, from zero and X inputs
   * - ``window-time``
     - pass, two seeds
   * - ``bench``
     - pass: 14 of 14 runs in the team's simulator, the age clear and the log wrap included

``make signoff`` exited 2, on the clock report's ff window alone, which is the one row of ``signoff/pending``.

Hand-off views
--------------

``make handoff`` wrote every view from ``build/route/7_final.odb``, which writes back the signed-off DEF exactly (sha256 ``f61cba2067925546``), and exited 0. ``check_views`` found no failed check (each timing model's port arcs within 28 ps of flat timing at every corner, against the 30 ps tolerance), ``handoff_compare`` put the eight hand-off sessions within 10.2 ps of sign-off's slack, and ``handoff_standalone`` read the netlist, SPEF and SDC alone in OpenSTA at every corner and mode with no failure.

What changed from release 1.0
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Run record
   * - SRAM input pins over 0.5 ns at ss
     - 205 of 346, worst 1.343 ns (``din0``)
     - none, worst 0.412 ns
     - "SRAM input pin slew"
   * - Slowest clk_core trunk pin at ss
     - 0.893 ns
     - 0.288 ns
     - "Clock trunk split at the port"
   * - Divider gates' clock pins at ss
     - 0.856 ns
     - 0.149 ns
     - "Clock trunk split at the port"
   * - Largest clock-network slew, ss and ff
     - 0.859 and 0.370 ns
     - 0.463 and 0.209 ns
     - "Clock trunk split at the port"
   * - clk_core insertion at ss, skew
     - 3.135 to 3.326 ns, 0.191 ns
     - 3.088 to 3.373 ns, 0.285 ns
     - this run
   * - clk_core insertion at ff
     - 1.112 to 1.229 ns
     - 1.148 to 1.292 ns
     - this run
   * - SRAM clock pins against their limit
     - 0.057 to 0.062 ns against 0.04 ns (fail)
     - 0.057 to 0.062 ns against 0.5 ns
     - "SRAM input pin slew"
   * - Setup, hold (worst over modes and corners)
     - +1.586 ns, +0.120 ns
     - +1.600 ns, +0.087 ns
     - this run
   * - Crossings, worst setup and hold
     - +3.272 ns, +0.155 ns
     - +3.127 ns, +0.134 ns
     - this run
   * - Power, static IR drop
     - 74.66 mW, 0.021%
     - 74.54 mW, 0.018%
     - this run
   * - Mutant 26
     - argued
     - proved equivalent by k-induction (``make mutant-proofs``)
     - "Mutants in local time"

The bench also runs in the team's simulator (run record "Bench runs in both simulators"), and the clock scripts share one file of procs (``flow/clock_procs.tcl``), with the tree stage and the clock report unchanged on the same layout. The SRAM views are typical-only and flat across their slew index, so every SRAM timing figure above is an estimate.

Not run in this checkout: the release 1.2 ECO, whose targets were not yet called by ``make signoff`` at this commit.

Release 3.0 RTL laid out at the 100 MHz grade
==============================================

Before any RTL change for the speed grade, the 3.0 RTL (commit ``644dfa1``) was laid out once with every stage at the 100 MHz grade (``flow/settings/grade.mk``), in a worktree of its own, on four threads. It shows which of the classes that fail on the 3.0 layout at 10 ns (run record "Release 3.0 layout at the 100 MHz grade") come from the RTL and which only from a layout built for 12.5 ns.

Synthesis at 10 ns gave 37,358 cells (13,026 registers) against 35,503 at 12.5 ns, and met its own estimate of 10 ns with 0.009 ns to spare on the lanes' ``first`` flag into ``sum_i``. The start was 44.42% (3.0: 44.56%). Placement took 1 min 17 s and the layout from synthesis to GDS about 6 minutes.

.. list-table:: Worst setup slack by stage (ns), ss
   :header-rows: 1

   * - Stage
     - clk_core
     - clk_div2
     - clk_div4
   * - Placement, ideal clocks
     - +0.565
     - +2.075
     - +3.870
   * - Global route, before repair
     - -0.352
     - 
     - 
   * - Routed and repaired, the flow's extraction
     - +0.629
     - 
     - 
   * - Sign-off, 100 MHz configuration (``--only slack,clocks,electrical,sdc``)
     - +0.630
     - +1.907
     - +1.670

Sign-off's partial run of ``signoff/iasi_ribs_100.toml`` passed slack, clocks, electrical and sdc, with setup +0.630 ns and hold +0.044 ns (shift mode at ff). The 80 MHz configuration's slack check gave setup +3.130 ns and hold +0.044 ns. ``scripts/grade_timing.tcl`` on sign-off's database and the flow's ss extraction found no setup endpoint below +0.5 ns at 10 ns. The worst paths are the lanes' ``first`` flag into the sums (+0.630 ns), the divider's ``partial`` in the holdover fit (+1.670 ns) and the FIFO's read pointer on clk_div2 (+1.907 ns).

.. list-table:: Classes of the 3.0 layout at 10 ns, and the same RTL laid out at 10 ns (worst setup at ss, ns)
   :header-rows: 1

   * - Class
     - 3.0 layout
     - 3.0 RTL laid out at 10 ns
   * - Lanes' sums
     - -2.021 (1,007 endpoints)
     - +0.630
   * - Holdover fit
     - -3.938 (24)
     - +1.670 (the divider)
   * - Pass sequencer in ``u_corr``
     - -1.204 (7)
     - above +0.630
   * - ``core_time`` counter
     - -0.595 (3)
     - above +0.630
   * - Window time (``window_time``, ``distance_sum``)
     - -0.486 (5)
     - above +1.907
   * - Peak magnitude
     - -0.412 (3)
     - above +1.907
   * - clk_div4 to clk_core
     - -0.100 (3)
     - +2.526
   * - clk_core to clk_div4
     - +1.157 (the lockup latch)
     - +1.987

Every class but the lanes thus came from a layout built for 12.5 ns, and synthesis at 10 ns alone takes them above +1.6 ns. The lanes stay the critical path with +0.63 ns at sign-off, so the lane restart is the RTL change with the most to gain, and the fit and the window time are changed at their cause as the specification plans, for margin.

.. list-table:: Crossings at the 100 MHz grade (ns), ``make crossings-100`` on this layout
   :header-rows: 1

   * - From
     - To
     - Setup at ss
     - Hold at ff
   * - clk_core
     - clk_div2
     - +2.565
     - +0.143
   * - clk_core
     - clk_div4
     - +1.987
     - +0.131
   * - clk_div2
     - clk_core
     - +4.132
     - +0.271
   * - clk_div2
     - clk_div4
     - +13.496
     - +0.131
   * - clk_div4
     - clk_core
     - +2.526
     - +0.261
   * - clk_div4
     - clk_div2
     - +12.305
     - +0.119

The worst clock-gating check at 100 MHz was +1.956 ns setup at ss (an unload gate of the lanes) and +0.439 ns hold at ff.

Not checked: the bench, equivalence, power, DRC, LVS and the rest of sign-off, since this layout only judged the RTL classes and is not released. The SRAM paths rest on typical views and are estimates.

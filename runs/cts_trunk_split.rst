Clock trunk split at the port
=============================

On release 1.0 the worst setup path (``u_corr.group[8].first`` to a lane sum, +1.586 ns) showed the trunk: ``clk_core_trunk_start``, a ``buf_8``, drove 349 fF of wire and inputs into ten branch stages and both divider gates with a 0.855 ns edge at ss. The trunk's first stage had been sized down from ``clkbuf_16`` to trim clk_core's insertion, so 0.74 ns of the insertion passed as a slow edge, where on-chip variation and supply noise act most.

Fix
---

The start stage at the port now drives two ``clkbuf_16`` stages beside it. One drives the run of about 860 um to a hub stage at the centroid of the lane gates, which drives the branch stages over short wires. The other drives the run to a stage between the two divider gates, which clocks both, so each gate still sits as deep below the port as a branch stage (``flow/cts.tcl``, ``flow/settings/cts.tcl``).

The first layout of the split trunk kept the start stage at ``clkbuf_16`` and left the trim to the delay cells at the port. A delay cell moves the insertion by 0.16 ns or more, so neither the tree stage nor the trunk ECO found a step that fitted, and the routed clk_core read 3.009 to 3.283 ns at ss, 9 ps above the window's floor::

    eco: trunk start sky130_fd_sc_hd__clkbuf_16, delay cell none, clk_core from 3.009 to 3.283 ns at ss, margin 0.009 ns

The start stage drives only the two stages beside it now, so its size no longer sets a long wire's edge, and sizing it trims the insertion again. The tree stage chose ``clkbuf_4`` (0.117 ns at its output, routed at ss)::

    cts: trunk start sky130_fd_sc_hd__clkbuf_4, last delay cell none, clk_core from 3.181 to 3.390 ns, middle 3.285 ns against 3.285 ns foreseen
    eco: trunk start sky130_fd_sc_hd__clkbuf_4, delay cell none, clk_core from 3.065 to 3.357 ns at ss, margin 0.065 ns

Figures
-------

Before is release 1.0 (DEF sha256 ``9c88d3c7e0523b89``), after is the layout of commit ``61f8e3b``, both routed and read with the flow's extraction of their DEF. Slews are the larger of rise and fall.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Slowest trunk pin at ss
     - 0.893 ns (branch stage inputs), 0.879 ns at the start's output
     - 0.288 ns (hub stage input, at the end of the 860 um run)
   * - Divider gate clock pins at ss
     - 0.856 ns
     - 0.149 ns
   * - Branch stage outputs at ss
     - up to 0.52 ns
     - 0.112 to 0.455 ns
   * - Largest clock-network slew, ss
     - 0.859 ns (``clk_core_trunk_branch_11/A``)
     - 0.467 ns (an SRAM clock driver's input)
   * - Largest clock-network slew, ff
     - 0.370 ns
     - 0.208 ns
   * - clk_core insertion, ss
     - 3.135 to 3.326 ns, skew 0.191 ns
     - 3.066 to 3.356 ns, skew 0.291 ns
   * - clk_core insertion, ff
     - 1.112 to 1.229 ns
     - 1.135 to 1.289 ns
   * - Worst setup path at ss (``u_corr.group[8].first`` to a lane sum), slack and clock reconvergence pessimism
     - +1.586 ns, 0.278 ns
     - +1.600 ns, 0.271 ns (layout of the scan fix below, DEF sha256 ``f61cba2067925546``)
   * - clk_div2, clk_div4 at ss (max, skew)
     - 3.337 ns, 0.137 ns; 3.418 ns, 0.177 ns
     - 3.323 ns, 0.254 ns; 3.445 ns, 0.224 ns

The trunk's pins are now no slower than the branch stages' outputs at ss. The spread of clk_core's arrivals grew from 0.191 to 0.291 ns, within the 0.6 ns target: the tree stage foresaw 0.209 ns on its calibrated wires, and the routed extraction moves the regions apart by up to 0.08 ns more. That was not traced further.

Not checked
-----------

The worst paths were timed in one OpenROAD session a layout at ss (``report_checks -format full_clock_expanded``). The common part of the launch and capture clock paths on the worst path is the trunk down to the group's gate, so its pessimism changed little (0.278 to 0.271 ns). The trunk was judged at the tree stage on the calibrated wires and on the routed layout only; no supply-noise analysis was run.

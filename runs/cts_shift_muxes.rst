Scan clock muxes balanced for shift
===================================

The tree of ``cts_macro_buffers`` was rebuilt with its last delay cell sized to bring clk_core nearest an aim of 3.34 ns (routed 3.154 to 3.353 ns at ss), and sign-off's ``slack`` and ``clocks`` checks were run on it (``--out build/so_slack_try1``)::

    FAIL  slack        39 of 42 items passed, 87 s
            fail hold/shift/ss_100C_1v60: -0.839 ns (at least 0), ahb_haddr[11] to u_ahb.word_addr[9]$_DFFE_PP_/D; 7 of 37984 endpoints miss, by 2.981 ns in all
            fail hold/shift/ff_n40C_1v95: -0.41895 ns (at least 0), ahb_haddr[11] to u_ahb.word_addr[9]$_DFFE_PP_/D; 8 of 37984 endpoints miss, by 2.109 ns in all
    PASS  clocks       22 of 22 items passed, 159 s

Diagnosis
---------

In shift the clk_rx and hclk muxes pass clk_core, and the tester inputs count from clk_core's mean arrival. The muxes' clk_core inputs had hung among clk_core's free registers on a root that was padded to the latest, so in shift the hclk registers were clocked through that root's pads, the mux and their own 1.2 ns tree, well after clk_core's registers, and the AHB inputs that reach them missed hold. The hold ECO works in ``func`` at ff only, so nothing mended the AHB inputs in shift. The committed tree had tapped the muxes early by chance.

Fix
---

Each clock mux now hangs on its region's branch as a root of its own, and the balance counts it as it would arrive in shift: the mux input's arrival plus the latency of its tree from the mux in ``func``. The hclk mux got a pad of 0.48 ns, the clk_rx mux none.

.. list-table::
   :header-rows: 1

   * - 
     - Muxes on a padded root
     - Muxes balanced for shift
   * - Tree stage, clk_core at ss (ns)
     - 3.264 to 3.456
     - 3.185 to 3.360
   * - Routed, clk_core at ss (ns)
     - 3.154 to 3.353, skew 0.199
     - 3.037 to 3.297, skew 0.260
   * - Routed, clk_div2 / clk_div4 at ss (ns)
     - 3.207 to 3.298 / 3.281 to 3.467
     - 3.195 to 3.285 / 3.183 to 3.355
   * - Sign-off ``slack``
     - fail, hold in shift -0.839 ns
     - pass, 42 of 42, setup 0.899 ns, hold 0.129 ns
   * - Sign-off ``clocks``
     - pass, 22 of 22
     - pass, 22 of 22

Without a delay cell (the aim lay within half a step) clk_core's earliest register came 0.037 ns above the 3.0 ns floor after routing, so the next tree sizes the trunk to its aim more finely (``cts_trunk_sizing``).

Padded roots, routed
====================

The tree of ``cts_far_roots`` with its divided roots beside their gates, and clk_core's free registers split into groups of at most 500 um of half perimeter, each with a root of its own at its centroid (seven roots). Every root was padded to the latest (76 pad cells, no delay cell). It passed the judge and was routed with ``make gds``.

.. list-table:: Insertion at ss (ns)
   :header-rows: 1

   * - Clock
     - Tree stage, calibrated
     - Routed, extracted
   * - clk_core
     - 3.258 / 3.336 / 3.437, skew 0.178
     - 3.141 / 3.253 / 3.388, skew 0.247
   * - clk_div2
     - 3.191 / 3.306 / 3.477, skew 0.286
     - 3.134 / 3.255 / 3.436, skew 0.302
   * - clk_div4
     - 3.243 / 3.340 / 3.437, skew 0.194
     - 3.278 / 3.361 / 3.733, skew 0.456

The routed clk_core came inside its window, but clk_div4 rose by 0.3 ns at its two log macros. The builder had put ``u_log0`` and ``u_log1``, 483 um apart, on one leaf net, and the antenna check after detailed routing found both clock pins at 1.85 times the limit, so the antenna ECO put a ``buf_8`` in front of each::

    clknet_leaf_7_u_div4_gate_root_3_clock  u_log.u_log0.u_macro/clk0  1.85
    clknet_leaf_7_u_div4_gate_root_3_clock  u_log.u_log1.u_macro/clk0  1.85

Splitting the free registers of clk_core had also loaded two branches with more roots, which raised their gates' arrival by up to 0.3 ns. The next tree gives every macro clock pin a buffer of its own beside it (``cts_macro_buffers``). At ff clk_core read 1.133 to 1.261 ns (design review R2). Sign-off was not run on this layout.

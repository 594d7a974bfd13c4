Iasi-RIBS integration notes
===========================

Iasi-RIBS is delivered as a hardened sky130hd block with its GDS, LEF, Liberty timing models at the slow, typical and fast corners, the routed netlist, SPEF and the constraints of both modes. This document tells you what the chip around it must provide. The ports and registers are specified in the interface specification (``doc/interface.rst``).

Clocks
------

Drive ``clk_core`` at 80 MHz from the DPLL-steered oscillator, ``clk_rx`` at 30.72 MHz from the RF interface and ``hclk`` at 50 MHz from the fabric. All three enter at the south edge. ``clk_rx`` and ``hclk`` are asynchronous to ``clk_core`` and to each other.

The block divides ``clk_core`` by two and by four itself. The DPLL's divider must be phased by the same ``div_sync`` pulse and follow the same rule: when the clk_core edge S first samples ``div_sync`` high, both divided clocks rise on edge S + 5. Route ``div_sync`` so that it reaches the block and the DPLL in the same clk_core cycle. The DPLL ports of the block are timed against the block's own ``clk_div4``, so the DPLL must sample and drive them on its own divided clock of the same phase.

The clk_core tree inside the block has an insertion delay of about 3.26 ns at ss, which matches the neighbours' 3.2 ns trees for single-cycle paths on ``evt_*`` and ``div_sync``. At ff the insertion is about 1.27 ns, below the 3.0 ns window, because the tree's delay scales with the corner; allow for that in paths to the neighbours at the fast corner.

Resets
------

Each reset is active low, asserts asynchronously and must be held for its minimum length: ``rst_core_n`` 32 clk_core cycles, ``rst_rx_n`` 16 clk_rx cycles and ``rst_hclk_n`` 16 hclk cycles. The resets can be applied in any order and alone. While ``rst_core_n`` is low, host accesses end in ERROR.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget inside the block, from the mean clock arrival
   * - ``rx_*``
     - clk_rx
     - input 13.0 ns
   * - ``evt_*``
     - clk_core
     - output 5.6 ns
   * - ``div_sync``
     - clk_core
     - input 5.0 ns
   * - ``dpll_steer``, ``dpll_stratum``, ``dpll_holdover``
     - clk_div4
     - output 22.5 ns
   * - ``dpll_lock``, ``dpll_phase_err``
     - clk_div4
     - input 20.0 ns
   * - ``ahb_*``
     - hclk
     - 9.0 ns each way

Every input is characterised with a ``sky130_fd_sc_hd__buf_4`` driver and every output with a 20 fF load.

Test
----

Tie ``scan_mode`` and ``scan_en`` low in functional operation. In scan shift, set ``scan_mode`` high and clock every flop from ``clk_core`` at 20 MHz; the eight chains run from ``scan_in[i]`` to ``scan_out[i]``, and each ``scan_out`` is gated by ``scan_mode``, so it is 0 in functional operation.

Power
-----

The block's supply pins are its met5 straps, VPWR and VGND, which run over the whole core. Met5 is the kit's top metal, so the chip grid must join them on met5 at the block's edge, and no chip signal may cross the block. Signals inside the block use met1 to met4 only.

Four-state reset check at 80 lanes
==================================

``make reset-check`` simulates the RTL, the synthesized netlist and the placed netlist in four states (``tests/reset/tb_reset.sv``). The three resets are asserted at power-up with every clock running and released after their minimum lengths (32 clk_core, 16 clk_rx and 16 hclk cycles). From the last release, 400 clk_core cycles are run with one ``div_sync`` pulse at cycle 200, and the ten outputs (``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``evt_valid``, ``evt_offset``, ``evt_source``, ``dpll_holdover``, ``dpll_stratum``, ``dpll_steer``, ``scan_out``) are sampled for unknown bits between the edges of clk_core and of hclk.

Each design runs twice. With ``+inputs=zero`` every other input is 0. With ``+inputs=x`` the inputs that the interface lets be unknown are unknown: ``rx_i`` and ``rx_q`` while ``rx_valid`` is low, the AHB address, control and write data while ``ahb_hsel`` is low, ``dpll_lock`` and ``dpll_phase_err`` until the ``div_sync`` pulse, and ``scan_in`` in functional mode. The netlists run with the kit's functional cell models and no timing.

All six runs passed at commit ``2220759``, each in under a second::

    reset check: rst_hclk_n released at 320.0 ns after 16 hclk edges
    reset check: rst_core_n released at 400.0 ns after 32 clk_core edges
    reset check: rst_rx_n released at 520.8 ns after 16 clk_rx edges
    reset check: every output known for 400 cycles after reset
    RESET CHECK PASS

.. list-table::
   :header-rows: 1

   * - Design
     - Inputs 0
     - Inputs unknown
   * - RTL
     - pass
     - pass
   * - Synthesized netlist
     - pass
     - pass
   * - Placed netlist (scan flops, chains not stitched)
     - pass
     - pass

The run that shows the check failing on a design with a lost reset is in ``reset_check_lost_reset.rst``.

Not checked
-----------

The resets are applied together, once, from power-up. A reset of one domain alone, in mid-traffic, is left to the testbench runs. No AHB transfer and no sample enter the design, so the outputs are known in the idle state only. ``scan_mode`` stays 0.

Reset check on a copy with a lost reset
=======================================

To show that the four-state reset check catches a control flop without a reset, the RTL was copied to ``build/verif/reset_bad/rtl`` and the reset of ``event_toggle`` in ``ribs_timing.sv`` was deleted. That toggle tells the clk_core event registers that a new arrival is waiting, so it stays unknown after reset, and so does every comparison with it::

    cp -r rtl build/verif/reset_bad/rtl
    sed -i "/^      event_toggle <= 1'b0;$/d" build/verif/reset_bad/rtl/ribs_timing.sv
    make FLOW=build/verif/flow RESET_RTL_FILES="build/verif/reset_bad/rtl/..." reset-check-rtl

``RESET_RTL_FILES`` named every file of ``design.json`` in the copy. Both runs failed at the first sample after the resets were released, on ``evt_valid`` alone::

    reset check: FAIL evt_valid is unknown at 532.5 ns (sampled on clk_core)
    RESET CHECK FAIL: 1 of 10 outputs unknown after reset
    reset-rtl: 0 passed, 2 failed

.. list-table::
   :header-rows: 1

   * - RTL
     - Inputs 0
     - Inputs unknown
     - Unknown outputs
   * - ``rtl/``
     - pass
     - pass
     - none
   * - copy without the reset of ``event_toggle``
     - fail, exit 1
     - fail, exit 1
     - ``evt_valid``

``evt_offset`` and ``evt_source`` stayed known, because the simulator takes the ``else`` arm of an ``if`` on an unknown condition and so holds them. The patched copy was not synthesized, so no netlist of it was checked.

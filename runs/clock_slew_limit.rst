Clock-path slew limit
=====================

On the committed tree the SRAM clock pins read up to 225 ps at tt and the ``sdlclkp`` clock pins up to 276 ps, and no limit named them: sign-off's 150 ps at tt counts register clock pins only.

Characterized range
-------------------

The index ranges of the timing tables on the clock pin, read from the kit's Liberty (input transition of the clock-to-output arcs, related-pin transition of the setup, hold and pulse-width checks):

.. list-table::
   :header-rows: 1

   * - Cell
     - View
     - Clock-pin slew range (ns)
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``, ``sky130_sram_1kbyte_1rw1r_32x256_8`` (``clk0``)
     - typical only
     - 0.00125 to 0.04, every table flat across it
   * - ``sky130_fd_sc_hd__sdlclkp_1``, ``_2``, ``_4`` (``CLK``)
     - ss_100C_1v60
     - 0.01 to 5.0
   * - the same
     - tt_025C_1v80, ff_n40C_1v95
     - 0.01 to 1.5

The buffers, inverters, muxes, flops and latches on the clock paths have the same ranges as the gates. No kit cell gives 0.04 ns at ss: an unloaded ``clkbuf_16`` gives 0.041 ns and ``buf_16`` 0.036 ns. So the SRAMs' range cannot be a limit, and their timing stays an estimate. The gates' range bounds every corner at 1.5 ns, which ``constraints/common.sdc`` now states as ``set_max_transition -clock_path 1.5 [all_clocks]``, with its reason; it equals the design-wide limit and adds no constraint that sign-off's ``electrical`` check did not hold already. The tree gives each SRAM clock pin a ``clkbuf_16`` beside it, which keeps those pins at 0.051 ns at tt, near their range.

Measured on the routed layout
-----------------------------

``scripts/clock_report.tcl`` now reads the slew, the larger of rise and fall, at every pin of the three clock networks, walked from each clock port through buffers, gates and muxes, at ss, tt and ff in ``func`` and ``shift``, holds each pin to the smallest clock-path limit of the clocks at it, and fails on any pin over. On the routed layout of ``cts_routed_window`` (extracted parasitics):

.. list-table:: Largest slew on the clock networks (ns), limit 1.5 ns
   :header-rows: 1

   * - Pins
     - ss
     - tt
     - ff
   * - Buffer and pad inputs
     - 0.575
     - 0.368
     - 0.259
   * - Clock gate pins
     - 0.569
     - 0.363
     - 0.255
   * - Clock mux pins
     - 0.399
     - 0.249
     - 0.178
   * - Register clock pins
     - 0.220
     - 0.131
     - 0.099
   * - SRAM clock pins
     - 0.081
     - 0.051
     - 0.039

``func`` and ``shift`` read the same on clk_core's network, which reaches 14,225 pins in both; in ``shift`` it also takes in the clk_rx and hclk trees behind the muxes. The largest slews lie on the branch net of the lane gates of group 0, whose far loads are the front gate's pad and the lane gate itself. Every pin passes at every corner and mode.

Bad inputs
----------

A copy of the constraints in ``build/cts/bad`` lowers the limit to 0.30 ns. ``make clock_report`` with ``FUNC_SDC`` and ``SHIFT_SDC`` pointed at it on the same layout exited 2::

    FAIL clk_core network at ss in func, 40 of 14225 pins over the clock-path slew limit, largest 0.575 ns at clock_pad_44/A
    FAIL clk_core network at ss in shift, 40 of 14225 pins over the clock-path slew limit, largest 0.575 ns at clock_pad_44/A
    FAIL clk_core network at tt in func, 18 of 14225 pins over the clock-path slew limit, largest 0.368 ns at clock_pad_44/A
    FAIL clk_core network at tt in shift, 18 of 14225 pins over the clock-path slew limit, largest 0.368 ns at clock_pad_44/A
    clock report: 5 corners and modes failed

At ff the slews passed (0.259 ns) and only the insertion floor failed, as on the real constraints.

Two copies of the tree database checked the structural checks. In one, the clock pin of ``u_clkgen.div2_next`` was moved onto the trunk net. The repair stage stopped, and the clock report failed::

    Error: cts.tcl, 865 cts: u_clkgen.u_div2_gate.u_cell shares its clock net clk_core_trunk_clock with u_clkgen.div2_next$_DFF_PP0_
    FAIL u_clkgen.u_div2_gate.u_cell clocked from clk_core_trunk_clock, driven by clk_core_trunk_start and shared with 1 other cells: u_clkgen.div2_next$_DFF_PP0_

In the other, the trunk net was renamed as the trunk's first stage, and the repair stage stopped::

    Error: cts.tcl, 865 cts: 1 nets named as instances: clk_core_trunk_start

Not checked
-----------

The SRAMs' behaviour with clock edges beyond 0.04 ns is not modelled by their views, so their timing at any corner is an estimate, as before.

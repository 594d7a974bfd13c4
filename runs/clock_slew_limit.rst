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

SRAM clock pins against their range
-----------------------------------

``scripts/clock_report.tcl`` now also holds each of the six SRAM clock pins to the range over which its Liberty is characterized. It reads that range from the view itself, as the clock-side transition index of every table on an arc related to ``clk0`` (24 tables in each view, 0.00125 to 0.04 ns), and fails where a pin is over it, at every corner and mode. The SRAMs have a typical view only, so the report says so and applies the tt range at ss and ff as well.

On the layout that ``make gds`` rebuilt from ``4420dc1`` (the committed tree), the check failed at ss and tt in both modes, which read the same::

    FAIL sram clock pin u_srctab.u_srctab.u_macro/clk0 at ss in func, slew 0.081 ns over the characterized 0.040 ns
    FAIL sram clock pin u_log.u_log1.u_macro/clk0 at ss in func, slew 0.075 ns over the characterized 0.040 ns
    FAIL sram clock pin u_srctab.u_srctab.u_macro/clk0 at tt in func, slew 0.051 ns over the characterized 0.040 ns
    FAIL sram clock pin u_log.u_log1.u_macro/clk0 at tt in func, slew 0.048 ns over the characterized 0.040 ns
    PASS sram clock pin u_srctab.u_srctab.u_macro/clk0 at ff in func, slew 0.039 ns within the characterized 0.040 ns

Each ``clk0`` was driven by a ``clkbuf_16`` beside it over 32 ohm and about 2 fF of wire, but that buffer hung on the macro root's long net, and its input edge was 0.28 to 0.29 ns at tt and 0.45 to 0.47 ns at ss. The buffer's own output read 0.036 to 0.038 ns at tt, and the pin 0.048 to 0.051 ns.

The tree stage now puts a ``buf_8`` beside each macro buffer as its driver and makes the buffer itself a ``buf_12``. Cells were compared by swapping them on the routed layout with the tt and ss extraction: behind a driver, ``buf_12`` gave the sharpest pin edge (0.035 to 0.039 ns at tt against 0.042 to 0.045 for ``clkbuf_16`` and 0.040 to 0.044 for ``buf_16``), and the driver's size changed the pin by under 1 ps, so the driver is the buffer of least delay. The derivation is kept with the settings in ``flow/settings/cts.tcl``. The tree stage judged the new tree on the calibrated estimate at clk_core 3.239 to 3.452 ns, clk_div2 3.255 to 3.377 ns and clk_div4 3.199 to 3.372 ns, with the SRAM clock pins at 0.058 to 0.060 ns at ss. The macro roots were 0.08 ns less early than before, and the balance placed the same 59 pad cells.

The tree was then routed with ``make gds`` and reported with ``make clock_report`` as ``make signoff`` calls it. This run is ``sram_clock_drive`` in ``runs.csv``.

.. list-table:: Slew at the SRAM clock pins, routed layout with extracted parasitics (ns, limit 0.04)
   :header-rows: 1

   * - Corner
     - Before
     - After
   * - ss
     - 0.075 to 0.081
     - 0.057 to 0.062
   * - tt
     - 0.048 to 0.051
     - 0.035 to 0.038
   * - ff
     - 0.036 to 0.039
     - 0.026 to 0.028

.. list-table:: Insertion after routing (ns, min / mean / max, and skew)
   :header-rows: 1

   * - Clock
     - ss before
     - ss after
     - ff after
   * - clk_core
     - 3.154 / 3.239 / 3.351, 0.196
     - 3.135 / 3.224 / 3.326, 0.191
     - 1.112 / 1.153 / 1.229, 0.118
   * - clk_div2
     - 3.215 / 3.230 / 3.309, 0.095
     - 3.200 / 3.218 / 3.337, 0.137
     - 1.126 / 1.139 / 1.163, 0.037
   * - clk_div4
     - 3.274 / 3.359 / 3.490, 0.216
     - 3.240 / 3.329 / 3.418, 0.177
     - 1.110 / 1.170 / 1.204, 0.094
   * - clk_rx
     - 1.330 / 1.342 / 1.357, 0.026
     - 1.333 / 1.344 / 1.362, 0.029
     - 0.504 / 0.515 / 0.526, 0.022
   * - hclk
     - 1.219 / 1.243 / 1.247, 0.028
     - 1.220 / 1.244 / 1.248, 0.028
     - 0.451 / 0.467 / 0.471, 0.020

At ss every clocking target holds: clk_core lies inside 3.0 to 3.5 ns, the divided clocks end at 3.418 ns and their means lie -0.006 and +0.105 ns from clk_core's, and no skew is over 0.196 ns. The SRAM clock pins count among the divided clocks' sinks. At ff clk_core still misses the window (design review R2). Every pin of the clock networks stays within the 1.5 ns clock-path limit at every corner and mode, as before.

The remaining miss is at ss, where the pins read 0.057 to 0.062 ns against 0.04 ns::

    FAIL sram clock pin u_srctab.u_srctab.u_macro/clk0 at ss in func, slew 0.062 ns over the characterized 0.040 ns
    FAIL sram clock pin u_log.u_log1.u_macro/clk0 at ss in func, slew 0.057 ns over the characterized 0.040 ns
    clock report: 3 corners and modes failed

Its cause is the kit. With an input edge of 0.06 ns at ss, the ``buf_12``'s own output reads 0.043 to 0.046 ns, and its Liberty gives 0.044 ns into 8 fF even from a sharp edge. No kit cell reaches 0.04 ns into the pin's 6.9 fF at ss. The timer reads each pin 0.013 to 0.016 ns above the buffer output at ss (about 0.012 ns at tt), on a net of 32 ohm. That step was not explained. The ``u_srctab`` pin is the worst at every corner, as its buffer has the longest wire (3.8 fF). The three failing corners and modes are ss in ``func`` and ``shift`` (SRAM pins) and ff in ``func`` (clk_core's window).

Sign-off's ``slack`` and ``clocks`` checks passed on the new layout (``signoff run signoff/iasi_ribs.toml --only slack,clocks --out build/so_slack``)::

    PASS  slack        42 of 42 items passed, 97 s
    PASS  clocks       22 of 22 items passed, 202 s
    figures: period_ns=12.5 setup_slack_ns=1.5858 hold_slack_ns=0.12001

Its clock figures were latency 3.329 ns, register clock-pin slew 121.7 ps at tt and port skew 0.201 ns. Its clock skew figure, counted over all ways and edges with the derates, read 0.762 ns, where ``cts_routed_window`` recorded 0.476 ns on an earlier layout. These checks were not run on the layout from before this change, so the cause of that rise is not known.

The range check was also seen to fail on bad views, through its Liberty reader on edited copies of the 512x32 view in ``build/bad_lib``. With every ``related_pin : "clk0"`` renamed, it stopped with ``no table of sky130_sram_2kbyte_1rw1r_32x512_8 in build/bad_lib/no_clk0_tables.lib is indexed by the slew at clk0``, which the report turns into a FAIL. With the template's ``index_1`` cut to 0.02 ns, it read the range as 0.00125 to 0.02 ns.

Not checked
-----------

The SRAMs' behaviour with clock edges beyond 0.04 ns is not modelled by their views, so their timing at any corner is an estimate, as before. At ss and ff the range of the typical view is applied, since no other view exists. The whole sign-off, the crossings, the scan shift simulation and the hand-off views were not run on the new layout.

Clock trees inside the insertion window
=======================================

This is the committed tree, rebuilt from an empty build folder with ``make gds`` and then checked with ``make clock_report`` as ``make signoff`` calls it and with sign-off's ``slack`` and ``clocks`` checks. It is ``cts_trunk_sizing`` with clk_core's gates in twelve regions, which lightened each branch net.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
   * - Port
     - one delay cell (``clkbuf_2``, sized to the aim) and the trunk's first stage (``buf_16``) at the port
   * - Trunk
     - about 870 um of wire to the hub, the centroid of the lane gates at (935.5, 839.6), with ten branch stages (``clkbuf_16``, twelve regions of which two held no gate) and both divider gates on its net
   * - Gates and roots
     - 21 gates of clk_core on the branches, each at the centroid of its registers: ten lane gates of 590 registers, ten unload gates of 288, the front gate of 77; seven roots for clk_core's 279 free registers; both scan clock muxes; behind the clk_div4 gate (1,701 sinks) the log gate (279), four roots and a macro root; behind the clk_div2 gate (639 sinks) two roots and a macro root
   * - Balance
     - 60 pad cells ahead of early roots
   * - Trees
     - 707 cells of the tree builder, mostly inverter pairs, and a ``clkbuf_16`` beside each of the six SRAM clock pins

A lane register is now reached through the delay cell, the trunk's first stage, a branch stage, a pad where its gate was early, the lane gate and two levels of the builder's tree: 6 to 11 cells from the port, the builder's inverters counted singly. The committed tree took 11 cells of buffers: two delay cells, three trunk stages, two tree levels to the gate, the gate and three levels below it.

The tree stage judged it on the calibrated wires: clk_core 3.281 to 3.464 ns (skew 0.183), clk_div2 3.316 to 3.471 ns, clk_div4 3.285 to 3.494 ns. On the routed layout the trunk ECO first took a ``bufbuf_16`` for the trunk's first stage and took the delay cell away, foreseeing a margin of 0.111 ns where the layout had 0.091 ns, and reached 0.097 ns; ``trim_gain`` was raised from 0.02 to 0.05 ns so that the ECO moves the trunk only for a real gain, and in the committed run it changed nothing. Its other edit, a delay cell added on the routed layout, was seen on a scratch copy of the settings with the window moved to 3.3 to 3.8 ns: it added a ``clkbuf_16`` at the port and moved clk_core from 3.159 to 3.409 ns to 3.370 to 3.620 ns, with 4 nets routed again and no router violation.

Insertion and skew
------------------

.. list-table:: Routed layout, extracted parasitics (ns, min / mean / max)
   :header-rows: 1

   * - Clock
     - ss
     - ss skew
     - ff
     - ff skew
   * - clk_core
     - 3.160 / 3.271 / 3.410
     - 0.250
     - 1.159 / 1.221 / 1.275
     - 0.116
   * - clk_div2
     - 3.291 / 3.372 / 3.417
     - 0.126
     - 1.208 / 1.262 / 1.272
     - 0.065
   * - clk_div4
     - 3.311 / 3.388 / 3.490
     - 0.179
     - 1.182 / 1.227 / 1.265
     - 0.082
   * - clk_rx
     - 1.602 / 1.633 / 1.652
     - 0.050
     - 0.604 / 0.618 / 0.628
     - 0.024
   * - hclk
     - 1.107 / 1.178 / 1.183
     - 0.076
     - 0.409 / 0.442 / 0.444
     - 0.035

At ss every target holds: clk_core lies 0.160 ns above the floor and 0.090 ns below the ceiling, the divided clocks end 0.51 ns below 4.0 ns and their means lie +0.101 and +0.117 ns from clk_core's. At ff clk_core misses the window at 1.159 to 1.275 ns, 0.37 of its ss figure (design review R2); the committed tree's longer insertion had read 1.454 to 1.589 ns there. The report's lines::

    PASS clk_core insertion 3.160 to 3.410 ns, within 3.0 to 3.5 ns
    PASS clk_div4 insertion up to 3.490 ns, at most 4.0 ns
    PASS clk_div4 mean 3.388 ns lies +0.117 ns from clk_core's, within 0.6 ns
    FAIL clk_core insertion 1.159 to 1.275 ns, outside 3.0 to 3.5 ns
    clock report: 1 corners and modes failed

The clock-network slews are in ``clock_slew_limit``.

Sign-off
--------

``signoff run signoff/iasi_ribs.toml --only slack,clocks --out build/so_slack``::

    PASS  slack        42 of 42 items passed, 64 s
    PASS  clocks       22 of 22 items passed, 136 s
    figures: period_ns=12.5 setup_slack_ns=0.88983 hold_slack_ns=0.084244

.. list-table:: Sign-off slack (ns)
   :header-rows: 1

   * - Mode
     - Setup ss
     - Setup tt
     - Setup ff
     - Hold ss
     - Hold tt
     - Hold ff
   * - func
     - 0.890
     - 3.780
     - 4.132
     - 0.375
     - 0.200
     - 0.125
   * - shift
     - 6.550
     - 20.345
     - 21.455
     - 0.446
     - 0.168
     - 0.084

Sign-off's own clock figures: latency 3.388 ns, skew 0.476 ns (its count over all ways and edges with the derates), register clock-pin slew 131.6 ps at tt, port skew 0.197 ns. The clock ECO split no net, since no register clock pin came over 140 ps at tt. The hold ECO added 995 hold buffers (797 on the committed tree), and the standard cells take 583,258 um2, 0.7% more.

Sign-off's ``electrical`` and ``sdc`` checks, run apart on the same layout with the new clock-path limit (``--out build/so_electrical``), passed 19 of 19 and 22 of 22 items. ``make crossings`` gave a worst setup slack of 2.986 ns among the synchronous clocks at ss (clk_core to clk_div4) and a worst hold slack of 0.155 ns at ff (clk_core to clk_div2), as on the committed tree, and ``make scan_sim`` passed on the netlist with its trees (12,710 output bits, 0 errors).

Not checked
-----------

The whole sign-off was not run on this layout, nor the hand-off views, the floorplan check or the four-state reset check. The scan shift simulation ran on the netlist after the tree, not on the routed one. Timing that touches the SRAMs rests on their typical view and is an estimate.

Equivalence at 80 lanes
=======================

``make equiv`` proves the synthesized netlist and the placed netlist, scan flops and repair buffers included, equal to the RTL. Both proofs passed on the flow through global placement at commit ``2220759``, run into ``build/verif/flow`` with four threads.

The reference is written from the RTL with the six SRAMs as boxes, so each macro is compared at its pins. The placed netlist is written from the placed database. Both netlists are compared in functional mode, with ``scan_en`` and ``scan_mode`` held at 0, and ``scan_out`` is taken off both designs because the RTL drives it only after scan stitching. Every clock port is listed (``clk_core``, ``clk_rx``, ``hclk``), and the divided clocks are followed through their clock gates.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Compare points
     - Outputs
     - Macro pins
     - Registers (RTL, netlist)
     - Result
     - Time (s)
   * - Synthesized, ``build/verif/flow/synth/iasi_ribs.v``
     - 532
     - 108
     - 352
     - 12,631, 12,586
     - equal, exit 0
     - 8
   * - Placed, written from ``build/verif/flow/5_place.odb``
     - 532
     - 108
     - 352
     - 12,631, 12,586
     - equal, exit 0
     - 10

The placed netlist has 15,648 tap cells, which have no logic and were dropped. Registers are matched by behaviour, not one to one, and the netlist holds 45 fewer of them than the reference. A one-to-one pairing of the placed netlist was tried and ended with no answer, because some registers have no single partner. The check named the lane clock gates among them.

The check's own lines are kept in ``tools/logs/equiv.txt``. The run that shows the check failing on a wrong netlist is in ``equiv_one_gate.rst``.

Not checked
-----------

Because the block has several clocks, glitches on clocks and resets are not looked for. Scan shift is not compared, only functional mode. The scan chains were not yet stitched in this placement, so the proof of the placed netlist covers the scan multiplexers with their own outputs on the scan inputs, not the final chains.

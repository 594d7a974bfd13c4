Reset edges of the clock crossings
==================================

Release 4.0 had two faults at the reset edges of its clock crossings. Both are fixed in the RTL at commit ``10a4edb`` and shown by bench runs that fail on release 4.0's RTL (commit ``9a49349``) and pass on 4.1's.

A div_sync held across the release of rst_core_n
-------------------------------------------------

``ribs_clkgen`` samples ``div_sync`` in two registers and takes a rising edge where the first holds 1 and the second 0. Both reset to 0 with the clk_core reset synchronizer, so the first sample of a ``div_sync`` that was already high when the synchronizer released counted as a rising edge, on an edge that the synchronizer sets one or two cycles after ``rst_core_n`` rises. The specification stated this as the rule and asked the DPLL's divider to follow it, which a DPLL outside that reset cannot do: it phases on the real rising edge, during the block's reset. After such a release the block set ``PHASED``, loaded ``dpll_steer``, ``dpll_stratum`` and ``dpll_holdover`` and read the DPLL inputs with its clk_div4 edges 1, 2 or 3 clk_core edges away from the DPLL's, so the port's 22.5 ns and 20.0 ns budgets did not hold.

Both registers now reset to 1. The first sample after the release only sets the level, so a ``div_sync`` that is high then is not taken: ``PHASED`` stays 0, the DPLL outputs keep their reset values and the DPLL inputs are ignored until the next rising edge, as after any ``rst_core_n`` without ``div_sync`` (design review R13). Every other re-phase is unchanged.

The bench models the DPLL's divider, not reset, phasing on every rising edge of ``div_sync``, and requires every change of the DPLL outputs to follow a clk_div4 edge of both dividers. The new run ``div_sync_release`` releases ``rst_core_n`` six times with ``div_sync`` raised 20 to 28 clk_core cycles into a 45-cycle reset and held for 60 cycles. The ``div_sync`` run's part that held ``div_sync`` across a release expected ``PHASED`` and now expects the new rule.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 4.0 RTL
     - Release 4.1 RTL
   * - ``div_sync`` (changed part)
     - FAIL, 33 checks, first "DPLL outputs changed to 0000000001 at core cycle 109779, not just after a clk_div4 edge of the block's divider"
     - PASS
   * - ``div_sync_release``
     - FAIL, 106 checks, first "DPLL outputs changed to 0000000001 at core cycle 53705, not just after a clk_div4 edge of the block's divider"; the block's clk_div4 would run 3, 2, 1, 0, 1 and 3 edges off the DPLL's
     - PASS

rst_rx_n against the window's full flag
---------------------------------------

The clk_div2 side of ``rst_rx_n`` came from a synchronizer that ``rst_rx_n`` itself cleared, so the window fill (``last_write``, ``write_en``, the sample count) and the FIFO's read side were cleared at once, between clk_div2 edges. The full flag, which only the core reset clears, takes ``last_write`` on the next clk_div2 edge, and the buffer macros take ``csb`` and ``web`` from ``write_en`` on the same edge. A reset near that edge could set the full flag with the last word's write cut, so that a round searched a window whose last word (samples 830 and 831 at 80 lanes) belonged to an older window, or leave the flag metastable. The same reset reached the window time's registers through the FIFO's read side. The crossing configuration's ``rst_rx_n`` entry named only the reset synchronizers, so no check covered these paths.

The synchronizer now takes ``rst_rx_n`` as data and is cleared by the core reset, so the reset asserts and releases on clk_div2 edges, the second or third after ``rst_rx_n`` falls. A window whose last word is written on that edge or before it is full with every word written; otherwise it is discarded. The write pointer that the FIFO's read side sees changes no earlier than that edge, through synchronizers of the same depth, so no sample read after the fall can complete a window either. The crossing configuration lists ``rst_rx_n`` into the clk_div2 synchronizer with this reason. An immediate assertion in ``ribs_window`` (``fill_clear_on_edge``) fires when the fill is cleared while clk_div2 is low and a write is under way.

The new run ``rx_reset_last_write`` asserts ``rst_rx_n`` alone across the last write of six windows, placed from the predicted clk_div2 edge that stores sample 831: four tries 28 to 45 ns before it and two 9 and 17 ns after, in the last write's cycle with clk_div2 low. A try within a clk_div2 period of that edge must leave the window full.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 4.0 RTL
     - Release 4.0 RTL with the assertion
     - Release 4.1 RTL
   * - ``rx_reset_last_write``
     - FAIL: tries 3 and 6 discard a window "whose last word the reset cannot reach"
     - FAIL: ``fill_clear_on_edge`` fires on tries 3 and 6 (Verilator stops at try 3)
     - PASS: tries 1, 2, 4 and 5 discard the window, tries 3 and 6 leave it full and the next round searches it with its own time

No zero-delay simulation shows the fault itself: in it the clear reaches the full flag and the macros together, so release 4.0 only discards the window. The run shows the early clear (a window discarded that the specification requires full) and the assertion shows the clear between edges. A round on a full window cannot show its last word, since a pass reads samples up to 830 and sample 830 enters only offset 319, which no path of the bench's case reaches.

Faults and what was not changed
-------------------------------

Two faults in ``signoff/iasi_ribs.toml`` put release 4.0's reset edges back on a copy: ``tests/faults/div_sync_release.patch`` (caught by ``div_sync_release``) and ``tests/faults/rx_reset_edge.patch`` (caught by the assertion in ``rx_reset_last_write``). Each was seen to fail its run in the simulator, and the unpatched copy to pass.

The other resets that assert in a domain were read for the same cause, a register cleared between edges that feeds a register the reset leaves alone.

* ``rst_core_n`` on clk_rx clears the FIFO's write pointer and settling count between edges, which can cut the write of a FIFO word. The FIFO's read side is in the same reset, and every word is written again before it is read, so nothing reads the cut word. It is left asynchronous, because a synchronous clear would wait for clk_rx, which the core reset does not need to run, and the crossing configuration gives the reason.
* ``rst_hclk_n`` clears the bridge's request and the AHB slave's state in the same instant. If the request clears a few tens of picoseconds before the slave's state, the held registers' gate enable can rise for that time, and a gate closing just then would load the held write flag from the already cleared ``write`` register. A write in flight would then become a read of the same address, which the interface specification's "may or may not take effect" covers. The held address and data would load the values they hold. This was found by reading the RTL and was not simulated.
* ``rst_core_n`` in its own domains clears every register there at once and stops the divided clocks. The window buffers and the log lose their meaning with the reset, but the source table and the replica memory keep their contents through it, and their port signals (``csb``, ``web``, the address select) are formed from registers that it clears. A clk_div4 or clk_div2 edge that the gate passed just before the reset reaches the macro about 3.3 ns later, so a clear that lands within the macro's setup and hold window during a host write, or while a fetch holds a host write back, can write the host's data to another address. This is the same cause, found by reading the RTL and not simulated, and it is left open: the mend would assert the core reset on the divided clocks' edges, which means keeping the dividers running until the divided domains have taken the reset, a change of the reset sequence, its minimum length and the ready flag's latency that release 4.1 does not make.

Memory ports under the resets
=============================

The source table (256x32, clk_div4) and the replica memory (512x32, clk_div2) keep their words through ``rst_core_n`` and ``rst_hclk_n``. In release 4.1 both resets cleared, between clock edges, registers whose outputs reach those macros' select, write enable, address or data, or their clocks. Release 4.2 clears every such register on a clock edge. The RTL changes are commits ``f8de26e`` and ``364c80d``, the checks ``268d044``, ``7c4a53b`` and ``fa5cd52``.

Cause
-----

``rst_core_n`` cleared at once, through ``rst_div4_n``, ``rst_div2_n`` and ``rst_core_sync_n``, the registers that form the table's ``csb``, ``web`` and address select (``fetch_busy``, ``fetch_issued``, ``lookup_pending``, ``lookup_issued``, ``host_pending``), the replica's ``host_waiting``, the correlator's ``rep_rd_en``, the bridges' ``target_req``, and the divider's phase counter. A divided edge that the divider gate has passed reaches the macro about 3.3 ns later, so a clear in that time can change the select, write enable or address inside the macro's setup and hold window and write the host's data at a fetch or lookup address, or a mixture. A clear of the counter near a clk_core edge can cut a divided pulse at its gate. No reset restores the word, and the host has no reason to write it again.

Fix
---

The first form (``f8de26e``) takes ``rst_core_n`` into a two-flop synchronizer on clk_core (``u_rst_core_take``). On the edge after it takes the reset, the phase counter is cleared synchronously, so the last divided edge comes on that edge at the latest. One edge later a register (``core_ports_n``) clears the ports' logic through three new resets: ``rst_core_port_n`` on clk_core, and ``rst_div2_port_n`` and ``rst_div4_port_n`` through synchronizers that release on the same divided edge as their domains. The rest of each core domain keeps its immediate reset, because the locked gating bench requires ``evt_valid`` and the DPLL outputs to be 0 at every clk_core falling edge while ``rst_core_n`` is low. The divider starts one clk_core edge later after the release, so the ready flag rises one clk_core cycle later.

A review of that form found five faults (design review P1 to P5), fixed in ``364c80d``:

* The bridges' ``start`` term came from the request synchronizer, ``busy`` and the acknowledge, which the immediate reset cleared. ``start`` is the gate enable of the target registers and the input of ``target_req``, so a clear at a clk_div2 edge could give the target address a runt clock while ``target_req`` took 1, and the replica could write a mixed address on the last clk_div2 edge before the divider stops (P1). The synchronizer, ``busy`` and ``dropped`` now take the ports' reset. The acknowledge keeps the immediate reset, which can only raise ``start`` after a finished access, while the held registers equal the target registers.
* The clock generator's assertion could not see a register put back on the immediate reset (P2). A structural check now holds every register at the two macros' ports to its reset (below).
* The ``div_sync`` stages and ``rephase`` kept the immediate reset, so the counter could take a mixed load on the edge before it stops and shorten a clk_div4 period (P3). They are now cleared with the counter, and R moves to the third clk_core edge after ``rst_core_n`` rises.
* ``rst_hclk_n`` cleared the bridge's request and the slave's state at once, so the held registers' gate enable could pulse between them and reload the held data from the bus (P4). The slave's state and the bridges' requests now clear on hclk edges, the slave's outputs still at once, and the slave's transfer address, direction and bridge select take no reset.
* The specification's first text was wrong on three points (P5), now corrected.

Checks
------

The clock generator has three immediate assertions, ``port_clear_off_divided_edge`` and its ``_div2`` and ``_div4`` forms, which fire when a port reset falls anywhere but in the high phase of a clk_core cycle that no divided edge began. ``make check_port_resets`` (``scripts/check_port_resets.tcl``) walks back from every select, write enable, address, mask and data pin of both macros and from their clock gates, and requires each register that it reaches to take no reset or the ports' reset, its clock gate's enable to come from such registers, a port register on clk_div2 or clk_core to take no input that the immediate reset clears, and each macro to be clocked by its divider gate. The lookup and chip-read addresses, the bridges' acknowledge in ``start`` and the chip read request's data are allowed, each with its reason in the script.

The bench run ``core_reset_ports`` (second bench of both configurations) writes every word of both memories, then sweeps ``rst_core_n`` at its minimum length across host writes, four places in each clk_core cycle of a transfer, and ``rst_hclk_n`` alone across host writes, five places in each hclk cycle. Each word must hold its old or its new value, the new one if the write ended OKAY, and at the end every other word must hold its value.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 4.1's port resets (``tests/faults/core_reset_ports.patch`` on 4.2)
     - Release 4.2
   * - ``core_reset_ports``, simulator, 80 MHz
     - FAIL, 31 checks: the assertions fire at time 0 and on 276 of the sweep's 355 resets (831 lines), and table reads end OKAY from 208.8 ns after the release, before the ready flag's earliest 215.0 ns. Release 4.1's own RTL (``5469d83``) with the three assertions added fails in the same way
     - PASS: 355 ``rst_core_n`` and 180 ``rst_hclk_n`` resets, every clk_div4 and clk_div2 cycle of the writes reached, 761 of 761 other words kept
   * - ``div_sync_release``
     - FAIL, 36 checks (``div_sync`` first high on R + 1 is taken)
     - PASS, 9 reads answered while ``div_sync`` is held
   * - ``make check_port_resets`` on a synthesis of the RTL
     - FAIL, 190 failed
     - 385 passed (114 registers), also on the routed DEF
   * - the same, with only the bridges' ``target_req`` on its domain's reset
     - FAIL, 3 failed (the assertion does not fire there)
     - (not applicable)

The run's writes to the table took effect in 83 and 85 of 132 tries each (51 and 50 ended OKAY), those to the replica in 61 of 84. Under ``rst_hclk_n`` 88 of 110 table writes and 62 of 70 replica writes took effect. The sign-off fault ``core_reset_ports.patch`` runs the bench run and finds the assertion in its log.

The proofs against release 3.0 read the new resets as follows. The AHB slave's register-by-register proof drives the two memory-port resets from its domains' resets and holds ``rst_hclk_n`` inactive, since its state and requests now clear on hclk edges and its address registers take no reset (EQUIVALENT). The correlator's sequential proofs tie its port reset to its domain reset, and check the divider's invariant from the second cycle, since the divider has no asynchronous reset any more (80 lanes, PASS in 550 s; 8 lanes in the landing checks). ``make equiv`` passed on the final RTL in 14 min.

Other resets read for the same cause
------------------------------------

* ``rst_rx_n`` reaches clk_div2 on its edges since release 4.1, and on clk_rx clears only the filters, the stamp synchronizer and the FIFO's write side, whose words are written again before they are read.
* ``rst_core_n`` on clk_rx clears the FIFO's write pointer and settling count between edges and can cut the write of a FIFO word, which is written again before any read. It is left asynchronous, as the crossing configuration says.
* The windows and the log lose their meaning with ``rst_core_n`` (the window restarts, the log's counts clear), so their port logic keeps the immediate reset.
* The timing unit's lookup source and the correlator's replica read address keep their domains' reset. They only address reads, so a clear near an edge gives at worst a read of another word.

Not checked
-----------

No zero-delay simulation can show the corruption itself, since the macro models sample on the clock edge; the assertions show the condition and the structural check the reset of every register at the ports. Sign-off times recovery and removal but not the clear-to-output arcs of the flops, so the clear of the ports' logic is kept a whole clk_core cycle from the last divided edge by construction rather than by a timing check. How the SRAM behaves when a read's address changes near its edge was not looked into. The cases in which the two clk_core synchronizers of ``rst_core_n`` resolve on different edges, or in which ``rst_core_n`` rises within the setup and hold window of an edge, are stated in the specification but not simulated. The bench's AHB master samples the response at the falling edge of hclk, so a transfer held across ``rst_hclk_n`` in the second half of a cycle is not simulated.

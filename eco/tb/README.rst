Testbench of release 1.2
========================

The testbench of release 1.2 is the frozen testbench with a patch that checks the switch record. The patch is ``eco/tb.patch``, which ``make eco-src`` applies to the copy in ``build/eco/src`` after the RTL patch. It changes ``tb/tb_iasi_ribs.sv``, ``tb/ribs_bench_pkg.sv`` and the run list in ``design.json``. The frozen ``tb/`` stays as it is.

This folder holds the editable copy: the two bench files and ``bench.json``, the bench section of the patched ``design.json``. You edit these files, never the patch, and then write the patch again:

.. code-block:: sh

   scripts/eco_tb_patch.sh > eco/tb.patch    # the patch from this folder
   scripts/eco_tb_patch.sh --check           # fails when eco/tb.patch is stale
   make eco-src eco-bench                    # the patched copy and its twelve runs

The hunk of ``design.json`` touches the run list only, so it applies after the RTL patch, which adds two files to the file list above it.

The record in the bench
-----------------------

The bench keeps its own copy of the record in every run. At each round that it settles, it takes the selection before and after its own update of the round, and a change is counted where SELECTED_VALID moved, or both are 1 and SELECTED moved. The slot of change n is n mod 4, and it holds the selection after the change, with SELECTED kept in a change into holdover.

The bench locates the update edge E from the DPLL outputs, which change on the clk_div4 edge after E, and takes E as the edge of its divider model before that one. The time of the change must then be 16 (k - 3) modulo 2^32, where k is the bench's count of clk_core edges since ``rst_core_n`` at E. COUNT and the slot are written on the edge on which the DPLL outputs change. A change whose edge cannot be located (no ``div_sync`` since the reset, or no move of the DPLL outputs) gets a write window up to its settling, and its time is not checked. Every run prints how many such changes it had.

Every read of ``SWITCH_COUNT``, ``SWITCH_SEL`` or ``SWITCH_TIME`` is checked against that copy once the bench knows every update that could come before the read ended. A read accepted at cycle a and ended at cycle b must return the record after some number of changes between those written by cycle a and those written before cycle b. CORE_RESETS is checked at once:

.. list-table::
   :header-rows: 1

   * - After the last release of ``rst_hclk_n`` at time h
     - CORE_RESETS of a read that ends with OKAY
   * - No ``rst_core_n`` since
     - 1
   * - Each ``rst_core_n`` asserted after h + 200 ns and before the read's address phase less 100 ns
     - one more, modulo 16
   * - A ``rst_core_n`` asserted within 200 ns after h
     - either, because the ready flag may not yet have been seen high once

The record is read after the reset values, at every settled round and by the checks below. The register map of release 1.2 maps 0x02C and 0x080 to 0x09C, so the ``ahb`` run now requires OKAY there and ERROR at 0x030 to 0x03C and 0x0A0 to 0x0FC. The nine record words are among the read-only registers that it writes, and they must keep their values.

Reads at chosen edges
~~~~~~~~~~~~~~~~~~~~~

A read on an idle bus is served at a clk_div4 edge d0 + m + c, where d0 is the first clk_div4 edge after the hclk edge that takes the address phase. The bench measures m at each of the five positions of that hclk edge in the clk_div4 period with ``DPLL_STATUS``, while it changes the DPLL inputs after every clk_div4 edge. A read of ``DPLL_STATUS`` that returns the input set just after edge e is served at e + c. The bench then places single ``STATUS`` and ``SWITCH_COUNT`` reads at chosen edges around updates whose E it predicts from the updates before. From the ``STATUS`` reads it finds c, since ``STATUS`` shows an update from E + 1 on. It then requires ``SWITCH_COUNT`` served at E + 1 to show the old COUNT and at E + 2 the new one.

Note that this rests on two assumptions that the specification does not state: the serving edge of a read on an idle bus depends only on where its address phase falls in the clk_div4 period, and the same for every register. The run fails if the ``STATUS`` reads leave more than one c, or none.

Host reads
~~~~~~~~~~

A host in the bench applies the read rule of the specification, section Switch record: ``SWITCH_COUNT``, the slots that it has not seen oldest first, and ``SWITCH_COUNT`` again, the whole pass again while the two reads differ or one ended in ERROR. It logs each transition with the selection before and after it and its time, and counts the changes that it knows to be lost and the restarts that CORE_RESETS shows. At the end of the run every logged transition is compared with the bench's own changes.

Runs
----

The patched ``design.json`` keeps twelve runs, the most that sign-off's design check allows. Two new runs take the places of ``holdover`` and ``core_reset``, and each of them runs the whole sequence and every check of the run that it replaces before its own part. The two replaced runs stay in the bench.

.. list-table::
   :header-rows: 1
   :widths: 16 20 48 16

   * - Run
     - Plusargs
     - What it does
     - Review items
   * - ``sw_ring``
     - ``+test=sw_ring``
     - The ``holdover`` sequence (source 0 selected in round 0, every source disabled in round 4, holdover at the end of round 5), then source 15 enabled (round 6 selects it, which sets every SELECTED bit of slot 3), source 14 enabled (round 7 moves to it) and the window of round 8 taken from silent inputs, so that round 8 enters holdover with no event and slot 1 keeps source 14. Host "five" reads at COUNT 0 and 5 and must lose change 1, host "four" reads at COUNT 1 and 5 and must log changes 2 to 5, host "each" reads after every round. Reads at chosen edges: ``STATUS`` in rounds 1 to 4, a host pass whose first ``SWITCH_COUNT`` read is served at E + 1 in round 5, so that the change falls between its two reads, and ``SWITCH_COUNT`` at E + 2 and E + 1 in rounds 6 and 7. Host "dense" reads back to back around the updates of rounds 0 and 8.
     - R11, S4, T1, W1, W2, W3
   * - ``sw_core_reset``
     - ``+test=sw_core_reset``
     - The ``core_reset`` sequence with HYST = 1 and ``rst_core_n`` in round 1 instead of round 0, so that COUNT is 1 before the reset. ``SWITCH_COUNT`` must read 0x0001_0001 before the reset, ERROR during it, and 0x0002_0000 at the first read that succeeds after it, which is presented in the first hclk cycle after the release. After the next round it must read 0x0002_0001, with the same source selected again, and the host must see the restart. Then ``rst_hclk_n`` alone cuts a read of ``SWITCH_COUNT``, and the read presented during it must return COUNT 1 with CORE_RESETS 1, and a read in the first cycle after ``rst_rx_n`` alone must return the same.
     - R9, R11, R13, S5, W4

The other ten runs are those of the frozen list, and each of them checks the record at every settled round and after every reset. ``workload`` also requires an update that hysteresis held back, with COUNT unchanged, and ``reset_sweep`` reads the record after its 54 resets of ``rst_core_n``, when CORE_RESETS has wrapped to 7.

.. list-table:: Review items of the switch record
   :header-rows: 1

   * - Item
     - Run
     - Case
   * - W1
     - ``sw_ring``
     - One, four and five changes between two passes, the fifth lost and counted; source 0, holdover, source 15, source 14 and holdover again
   * - W2
     - ``sw_ring``
     - A change placed between the two ``SWITCH_COUNT`` reads of a pass, which the pass repeats; every transition from the record alone
   * - W3
     - ``sw_ring``, every run
     - Every change's time against its update edge; holdover entered after a round with no event (round 8)
   * - W4
     - ``sw_core_reset``
     - ``rst_core_n`` alone in mid-round, CORE_RESETS before and after, the first access after each reset

The cases of W2 and W3 are parts of ``sw_ring`` rather than runs of their own, because sign-off's design check allows no thirteenth run.

Not covered
-----------

* COUNT across its wrap from 4,095 to 0, and A, B, C, A between two passes. The model's self-check ``check_switch_ring`` covers both.
* A ``div_sync`` re-phase between E and E + 1, which moves the DPLL outputs up to 128 units after the time. The ``div_sync`` run re-phases late in each round, but before E.
* ``rst_core_n`` in each hclk cycle of a record read. ``reset_sweep`` sweeps ``CTRL`` and replica reads, and ``sw_core_reset`` reads the record before, during and after one reset.
* The runs take 44 to 46 s together against the 40 s that sign-off asks for, about 8 s more than the frozen list, and sign-off notes it.

Switch record RTL on a patched copy
===================================

The switch record of release 1.2 was built as the RTL patch ``eco/rtl.patch`` on a copy of the frozen sources and checked there with the ECO targets, one at a time on at most four threads. No bench patch existed, so the copy ran the frozen bench. The frozen design was synthesized before and after ``Makefile.eco`` was included, and both netlists have the SHA-256 ``0f1926b638db3cdd8a341b22bab11d4214535acda84e59badbcb37e220c6ad22``, so the frozen build is unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Figures
   * - ``make eco-src``
     - pass
     - patch applied to 6 files, 2 of them new; 26 RTL files in the copy's description
   * - ``make eco-lint``
     - pass
     - sign-off design check 14 of 14 items; no warning on either new module with every warning on
   * - ``make eco-bench``
     - fail, 1 of 12 runs
     - 11 runs pass; ``ahb`` fails 18 checks, listed below
   * - ``make eco-synth``
     - pass
     - 39,809 cells against 39,319, 13,026 registers against 12,844
   * - ``make eco-equiv``
     - pass
     - EQUIVALENT (exit 0) in 8 s
   * - ``make eco-cells``
     - pass
     - 182 register names and cells agree; 457 cells in ``ribs_switch_record`` alone, 51 in ``ribs_core_resets``
   * - four-state reset check of the copy's RTL and netlist (``make reset-check-rtl`` and ``reset-check-synth`` given the copy's files)
     - pass
     - no output unknown for 400 cycles, from zero and from unknown inputs

.. list-table:: Synthesis before and after the patch
   :header-rows: 1

   * - Figure
     - Frozen
     - Patched
   * - Standard cells
     - 39,319
     - 39,809 (+490)
   * - Registers
     - 12,844
     - 13,026 (+182: 181 ``dfrtp_1``, 1 ``dfstp_1``)
   * - Area with macros (um2)
     - 2,092,364.2
     - 2,098,715.3
   * - Setup margin at 12.5 ns, synthesis estimate
     - 0.05 ns
     - 0.10 ns

Every register of the frozen netlist is in the patched one under its own name, so the patch moves and removes none. The flat netlist is synthesized as a whole, so its counts by cell type also move outside the new modules (``xnor2_1`` -98 and ``xor2_1`` +83, for example). The cells that a layout ECO adds are those of the new modules alone:

.. code-block:: text

   ribs_switch_record: 457 cells, 177 registers
     sky130_fd_sc_hd__a22o_1                     153
     sky130_fd_sc_hd__dfrtp_1                    177
   ribs_core_resets: 51 cells, 5 registers
     sky130_fd_sc_hd__buf_1                       28
     sky130_fd_sc_hd__dfrtp_1                      4
     sky130_fd_sc_hd__dfstp_1                      1

The 28 buffers of ``ribs_core_resets`` drive its constant outputs and are left out of a layout ECO.

The miss
--------

The frozen ``ahb`` run checks that every unmapped address from 0x02C up is refused. The patch maps 0x02C and 0x080 to 0x09F, so the run fails there, one read and one write at each of the nine words, and nothing else:

.. code-block:: text

   [  313.128 us] FAIL  read at 002c size 2 completed with OKAY, expected ERROR
   [  313.568 us] FAIL write at 002c size 2 completed with OKAY, expected ERROR
   [  314.568 us] FAIL  read at 0080 size 2 completed with OKAY, expected ERROR
   BENCH FAIL: 18 failed checks, first:  read at 002c size 2 completed with OKAY, expected ERROR (at 313.128 us)

The same run passes on the frozen RTL (``make bench-ahb``, 2.92 s). The bench was not changed, and the run stays a miss until the bench patch moves these checks to the new map.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - ``eco-src``
     - a line added to ``eco/rtl/ribs_core_resets.sv`` without ``make eco-patch``
     - stops: the patch differs from what ``eco/rtl`` gives
   * - ``eco-lint``
     - ``initial $display`` in the copy's ``ribs_core_resets``
     - design check 13 of 14 items, fails
   * - ``eco-cells``
     - ``release_count[2]`` renamed in the patched netlist
     - the lists differ in that register, fails
   * - ``eco-cells``
     - its first form, which compared the full cell names
     - failed on all 182 registers, whose tags differ between the module alone and the flat design; it now compares names without the tag
   * - ``eco-equiv``
     - the D pin of ``time_sample[3]`` moved to ``core_time[4]`` in the patched netlist
     - INCONCLUSIVE (exit 2) after 460 s, fails

Not run
-------

No run reads the new registers for their content, since the frozen bench does not know them. The record's edge relation and COUNT, slot and CORE_RESETS values are therefore checked only by equivalence of the netlist to the RTL, not against the specification. Mutants, coverage, gate-level runs, the scan shift simulation and every layout and sign-off step of the ECO were not run.

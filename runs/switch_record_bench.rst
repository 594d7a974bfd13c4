Switch record in the testbench
==============================

The bench change of release 1.2 (``eco/tb.patch``, from ``eco/tb``) was run on the patched copy that ``make eco-src`` writes, with the RTL patch of the switch record, one run at a time and on at most four CPUs. Its checks were written from the specification and the interface specification. The frozen ``tb/`` is unchanged, so the frozen design's bench and sign-off are as before.

Runs on the patched copy
------------------------

``make eco-src eco-bench`` built the bench of the copy and ran its twelve runs. Every run passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time
     - Record
   * - ``workload``
     - pass
     - 3.23 s
     - 1 change, round 0 held back by hysteresis
   * - ``sw_ring``
     - pass
     - 8.74 s
     - 5 changes, c = 2, ``SWITCH_COUNT`` read at E + 1 (old) twice and at E + 2 (new) once
   * - ``sw_core_reset``
     - pass
     - 3.69 s
     - 2 changes in two runs of ``core_time``, CORE_RESETS 1, 2 and 1 again
   * - ``rx_reset``
     - pass
     - 2.22 s
     - 1 change
   * - ``hclk_reset``
     - pass
     - 1.45 s
     - 1 change
   * - ``reset_sweep``
     - pass
     - 1.99 s
     - CORE_RESETS 7 after 54 resets of ``rst_core_n``, wrapped
   * - ``reset_random_1``
     - pass
     - 2.26 s
     - 0 changes
   * - ``reset_random_2``
     - pass
     - 2.87 s
     - 1 change
   * - ``div_sync``
     - pass
     - 2.72 s
     - 1 change
   * - ``ahb``
     - pass
     - 3.33 s
     - new map, writes to the record ignored
   * - ``drift``
     - pass
     - 8.72 s
     - 3 changes
   * - ``weak``
     - pass
     - 4.16 s
     - 1 change

The runs take 45.4 s one after another, against 37.3 s for the frozen list on the frozen RTL on the same machine (35.9 s in the run record "Local time in the testbench"). The two new runs add 4.3 s over the two that they replace, and the record's reads and checks 0.2 to 0.4 s to each of the others. Two runs of the same list differed by up to 1.5 s in all. Sign-off's bench check of the copy (``signoff run build/eco/lint/iasi_ribs_eco.toml --only design,bench``, the configuration that ``make eco-lint`` writes) passed its design check with 12 runs of at most 12, and its bench check with 17 of 17 items, with this note::

   note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow

In ``sw_ring`` the bench measured the offset m of a read on an idle bus at all five positions of its address phase in the clk_div4 period, and the ``STATUS`` reads then left c = 2, as ``DPLL_STATUS`` sampled straight from the inputs gives:

.. code-block:: text

   probe: STATUS shows each update from edge E + 1 on with c = 2
   probe: SWITCH_COUNT served at E + 1 of round 5 reads 00010001
   probe: SWITCH_COUNT served at E + 2 of round 6 reads 00010003
   probe: SWITCH_COUNT served at E + 1 of round 7 reads 00010003
   host four: 2 passes, 0 repeated, 5 changes logged, 0 lost, 0 restarts
   host five: 2 passes, 0 repeated, 4 changes logged, 1 lost, 0 restarts
   host dense: 102 passes, 2 repeated, 5 changes logged, 0 lost, 0 restarts

Faults
------

Each check was seen to fail on a bad input. The first was the frozen RTL itself, with the new bench built against it by hand (the bench files of ``eco/tb`` in place of ``tb/``), where every read of the record ends in ERROR. The others are faults that ``scripts/eco_bench_fault.py NAME PLUSARGS`` plants in a copy of the patched sources.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Bad input
     - Run
     - First failure
   * - Frozen RTL, record unmapped
     - ``workload``
     - ``FAIL  read at 002c ended with ERROR``
   * - ``late_write``: COUNT and slot one edge late, time sampled there
     - ``sw_ring``
     - ``FAIL host dense: SWITCH_TIME[1] read 000bd050, expected 000bd010``
   * - ``late_write_same_time``: COUNT and slot one edge late, time kept
     - ``sw_ring``
     - ``FAIL probe: SWITCH_COUNT served at E + 2 of round 6 reads COUNT 2, the old value``
   * - ``time_at_write``: time of the write edge
     - ``sw_ring``
     - ``FAIL host dense: SWITCH_TIME[1] read 000bd050, expected 000bd010``
   * - ``window_time``: time from the searched window
     - ``sw_ring``
     - ``FAIL host dense: SWITCH_TIME[1] read 000281a0, expected 000bd010``
   * - ``no_holdover_change``: holdover entry not counted
     - ``sw_ring``
     - ``FAIL host dense: SWITCH_COUNT read 00010001, expected COUNT 2``
   * - ``resets_ready_high``: ``rst_hclk_n`` alone not counted
     - ``sw_core_reset``
     - ``FAIL SWITCH_COUNT in the first cycle after rst_hclk_n reads 00000001, expected COUNT 1 and CORE_RESETS 1``

Before the reads at chosen edges were added, ``late_write_same_time`` passed every run, because a read window of about 13 hclk cycles cannot tell E + 2 from E + 3. That gap is why the bench places single reads.

Sign-off's coverage and mutant checks
-------------------------------------

Both were run on the copy with the same configuration (``--only mutants`` and ``--only coverage``, each with its own ``--out`` folder). Coverage passed with 99.46% of lines and 98.86% of branches, and no line or branch of the two new modules was left out. The mutant check passed with 27 of 30 mutants caught over all modules (90%, bar 85%) and 18 of 20 in control logic (90%, bar 70%). Two of the mutants fell in the new modules, and both were caught:

.. code-block:: text

   20,all,caught,test=sw_ring,"ribs_switch_record.sv:66: u_ahb.u_switch_record.slot_source[13] stuck at 0"
   23,all,caught,test=hclk_reset,"ribs_core_resets.sv:26: 'core_ready && !ready_delayed' stuck at 1"

Mutant 20 survived while ``sw_ring`` moved only between sources 0 and 1, which set no SELECTED bit but bit 0 in any slot. The run now moves to sources 15 and 14 instead, and the mutant is caught. The five survivors are in frozen modules (``ribs_halfband``, ``ribs_log`` and ``ribs_corr``), whose logic the patches do not change.

What was not run
----------------

Sign-off's gate-level runs of the bench on the ECO netlists, and the whole sign-off of the ECO, were not run. The frozen list's runs in the simulator named in the tools folder were not run on the copy, since ``make eco-bench`` builds the bench as sign-off does.

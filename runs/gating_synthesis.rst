Register clock gates in synthesis
=================================

Release 3.0 replaces the hold path of every group of at least eight flops that load under one enable by a clock gate in the RTL. This record gives the first synthesis of the gated RTL against the synthesis of the folded 2.1 RTL, both with the same script and settings, and the one change that the locked bench forced on the RTL.

Gates and flops
---------------

The RTL has 75 new ``clock_gate`` instances beside the 24 of release 2.1 (the two divider gates, which the gate table leaves out, ten lane gates, ten unload gates, the front gate and the log gate). By unit and clock, from ``scripts/gate_table.py`` on the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - New gates
     - Flops behind them
   * - ribs_select (with its divider)
     - clk_div4
     - 14
     - 937
   * - ribs_ingest
     - clk_rx
     - 16
     - 838
   * - ribs_ingest (FIFO read pointer)
     - clk_div2
     - 1
     - 8
   * - ribs_window
     - clk_div2
     - 8
     - 220
   * - ribs_peak
     - clk_div2
     - 5
     - 239
   * - ribs_replica
     - clk_div2
     - 2
     - 64
   * - ribs_ahb (switch record, bridges)
     - clk_div4
     - 7
     - 220
   * - ribs_ahb (bridges)
     - clk_div2
     - 2
     - 74
   * - ribs_ahb (address phase, bridges)
     - hclk
     - 3
     - 99
   * - ribs_srctab
     - clk_div4
     - 5
     - 148
   * - ribs_timing
     - clk_div4
     - 2
     - 156
   * - ribs_timing
     - clk_core
     - 1
     - 36
   * - ribs_corr (sequencer and unload side)
     - clk_core
     - 9
     - 197
   * - Total
     -
     - 75
     - 3,236

The 343 flops behind the log gate and the 8,858 behind the lane, unload and front gates were gated in release 2.1 already.

Flops with an enable that stay ungated, and why:

* Groups under eight flops with an enable of their own, which keep their hold logic: in ``ribs_corr`` the pass, round and tail state, the current source and the slot and unload counts (31 flops); in ``ribs_select`` the selected and streak sources, the fit state, the entry total (7), the selection, holdover, candidate and qualification flags, and each source's two round flags; in ``ribs_srctab`` the fetch and lookup state and the 5 flops of ``tl_control`` that synthesis keeps; the timing state, the two divider flags, the bridges' busy and dropped flags, the count of core resets (4), the half-band phase flags, the window's full flag and the window-time flags, and the peak state (3).
* The classes that the plan leaves out: synchronizer stages and the bridges' request, acknowledge and ready flags, the reset synchronizers, the divider's phase counter and the phase flags of ``ribs_clkgen``, ``core_time`` and its Gray register.
* ``dpll_status`` in ``ribs_select`` (25 flops): its top 7 bits are constant, and under a gate the reading of the RTL for the proof drops them while the 2.1 reference keeps them, so the paired proof does not close. Its enable (``phased``) stays high from the first ``div_sync`` on, so a gate would save no clock power.
* ``CTRL`` (12 flops) and the window's buffer select (1), whose reset values are not 0 (see below).

Area
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 2.1
     - Cells, 3.0
     - um2, 2.1
     - um2, 3.0
   * - ribs_select
     - 4,843
     - 3,610
     - 51,979
     - 43,623
   * - ribs_ingest
     - 2,784
     - 1,725
     - 36,387
     - 29,398
   * - ribs_ahb
     - 1,843
     - 1,355
     - 20,900
     - 17,496
   * - ribs_peak
     - 1,153
     - 908
     - 13,070
     - 11,258
   * - ribs_window
     - 954
     - 770
     - 10,984
     - 9,482
   * - ribs_timing
     - 690
     - 541
     - 8,966
     - 7,629
   * - ribs_srctab
     - 643
     - 383
     - 6,534
     - 5,243
   * - ribs_replica
     - 156
     - 89
     - 2,130
     - 1,577
   * - ribs_corr
     - 24,707
     - 24,687
     - 312,959
     - 312,207
   * - ribs_log, ribs_clkgen, top
     - 1,474
     - 1,435
     - 17,685
     - 17,572
   * - Total
     - 39,247
     - 35,503
     - 481,594
     - 455,483

The logic lost 26,111 um2 (5.4%), more than the plan's 14,150 to 22,200 um2, because the hold went with the gates in the merged next-state logic too, and ``a22o_1`` cells fell from 5,345 to 3,560. The registers stay 13,026. Synthesis meets its own estimate of the clock with 0.007 ns to spare, against 0.04 ns for 2.1; the latest path is the lane accumulate in both. The floorplan starts at 44.06% of the area outside the macros at the 2.0 outline, against 46.70% for 2.1, which is still within 46% plus or minus 2 points, so the 2.0 footprint stays (design review Z3).

Reset values behind a gate
--------------------------

The first gated RTL gated ``CTRL``. Every run of the locked bench then failed in Verilator at its first check, 5.628 us after power-on::

    [    5.628 us] FAIL after power-on reset: read 00000000 at 0008, expected 00040200

The same run passed in the team's simulator. The bench holds the resets low from time 0, and a two-state simulator that starts every variable at 0 sees no falling edge on the synchronized reset, so a flop with an asynchronous reset takes its reset value only on a clock edge while the reset is low. A flop on a free clock gets one; a flop behind a closed gate does not, and keeps its power-on 0. That changes nothing where the reset value is 0, and only ``CTRL`` (``HYST`` = 2, ``MIN_COUNT`` = 4) and the window's buffer select (1) reset to anything else. A first fix put the reset into each such gate's enable, but the proof then has to show that a reset release never meets a clock edge, which it did not finish in 8 minutes, while without it the gated RTL proves in 50 s. So those 13 flops keep their hold logic on the free clock, and the other 34 gates with reset flops stay as they are. The 19 runs of the locked bench then pass in Verilator.

Checks run
----------

``make gating-equiv-rtl`` proves the gated RTL equal to the 2.1 RTL register by register, with the gates read as enables and ``scan_en`` and ``scan_mode`` held at 0, in 50 s. Each unit was also proved alone while its gates were added. Leaving the first-sample clear out of the window-time sum gate's enable gives NOT-EQUIVALENT, with ``win_time[10]`` differing in frame 1548 and the sum gate named; leaving the clear out of a fit gate in ``ribs_select`` gives NOT-EQUIVALENT at ``lr_slot[0]``. Two other such faults, whose difference shows only after a whole round or a whole fit, ended with no answer (exit 2), which the make target also fails on.

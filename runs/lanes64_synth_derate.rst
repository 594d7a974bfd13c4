Synthesis derate for placement margin
=====================================

The first complete run of the flow took the RTL at ``LANES`` = 64, before all units were committed, through global placement. Placement met every clock, but clk_core by only 0.35 ns with ideal clocks. The clock tree, its skew and the 5% derate on the clock paths have yet to come out of that margin.

Cause
-----

All of the worst clk_core paths run from a group's ``first`` flag into the 18-bit lane accumulators. Synthesis had built each accumulator as a ripple of ``fa_1`` cells, because it trades any time that its own estimate leaves for area, and that estimate left 0.08 ns::

    0.69    0.69 ^ u_corr.group[4].first$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
    0.97    2.16 v _33593_/COUT (sky130_fd_sc_hd__fa_1)
    ...
    0.92    8.63 v _33617_/COUT (sky130_fd_sc_hd__fa_1)
           11.30 v u_corr.group[4].lane[7].u_lane.sum_q[16]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
            0.35   slack (MET)

Fix
---

Synthesis now times late paths at a 10% cell derate (``synth_late_derate`` in ``flow/settings/synth.tcl``), 5% over the derate of the layout and sign-off. The layout itself keeps the specification's 5%.

.. list-table::
   :header-rows: 1

   * - Synthesis derate
     - Cells after synthesis
     - clk_core worst slack
     - Worst hold slack
     - Placed cell area
   * - 5%
     - 33,382
     - 0.348 ns
     - 0.184 ns
     - 484,717 um2
   * - 10%
     - 33,408
     - 0.973 ns
     - 0.142 ns
     - 484,358 um2

The placed area fell slightly, since placement then added fewer buffers of its own. The global-route probe found no edge over its real capacity in either run.

Not checked
-----------

Both runs use ideal clocks at the slow corner only. The RTL of this run was a working copy, so its figures are kept for the comparison alone.

Release 3.0 layout at the 100 MHz grade
=======================================

The routed 3.0 layout was timed at the 100 MHz grade before any change for it, to replace the plan's estimate of the paths that fail at 10 ns (specification section Speed grades, design review G2). The layout is the one that sign-off read in the release run of ``5ab8311`` (DEF ``f9884866d03a501b``): its ``layout/final.odb`` and its own extraction at ss and ff. ``scripts/grade_timing.tcl`` timed it in OpenROAD on four threads with ``constraints/func.sdc``, propagated clocks, on-chip variation and the SRAMs' typical views, so every slack into or out of a macro is an estimate. The script lists every setup endpoint below +0.5 ns by launching clock, capturing clock and register pattern (the lanes' ``sum_i`` and ``sum_q`` form one class), and writes the worst path of each class in full::

   SO=<sign-off folder of the 3.0 release run>/iasi_ribs
   CORE_PERIOD=10.0 GRADE_CORNERS=ss GRADE_DIR=build/grade_timing/rel30_10p0_ss \
       GRADE_ODB=$SO/layout/final.odb GRADE_SPEF_SS=$SO/parasitics/ss_100C_1v60.spef \
       openroad -no_splash -no_init -threads 4 -exit scripts/grade_timing.tcl

Each run takes 30 to 45 s. The script stops with a non-zero exit on a missing, empty, truncated or foreign SPEF (the 2.1 layout's SPEF leaves 42,090 routed nets of 3.0 unannotated), a missing SDC, an SDC that does not read, and an SDC that ignores ``CORE_PERIOD`` (``clk_core has a period of 12.500000 ns, wanted 10.0``). Each of these was run once and failed.

Two corners in one session
--------------------------

With ``define_corners ss ff`` in one session, the divided clocks take clk_core's latency up to their divider gates from both corners at once: the early latency from ff and the late one from ss, at either corner. Every path between clk_core and a divided clock, or between clk_div2 and clk_div4, comes out too pessimistic. Paths of clk_core, clk_rx and hclk match the sessions with one corner, and within one divided clock hold matches while setup at ff differs by up to 0.09 ns. Hold at ff shows it most:

.. list-table:: Worst hold at ff (ns), identical at 12.5 and 10 ns
   :header-rows: 1

   * - Clocks
     - ss and ff in one session
     - ff alone
   * - clk_core to clk_div2
     - -0.983
     - +0.148
   * - clk_core to clk_div4
     - -1.005
     - +0.138
   * - clk_div2 to clk_div4
     - -1.018
     - +0.152
   * - clk_div4 to clk_div2
     - -1.024
     - +0.134
   * - clk_div2 to clk_core
     - +0.240
     - +0.259
   * - clk_div4 to clk_core
     - +0.232
     - +0.250
   * - within clk_core, clk_div2, clk_div4
     - +0.124, +0.109, +0.126
     - +0.124, +0.109, +0.126

The one-corner figures equal the 80 MHz crossing report and sign-off's (ff hold +0.109 ns). At ss the same mixing puts clk_core to clk_div4 setup at +0.093 ns instead of +1.157 ns at 10 ns. Every figure below therefore comes from one corner a session. The ff column of the class table was taken in an ff session given the ss session's endpoints (``GRADE_ENDPOINTS``). The script warns when it is given more than one corner.

The 80 MHz control
------------------

.. list-table:: Worst slack at 12.5 ns (ns)
   :header-rows: 1

   * - Session
     - Setup at ss
     - Hold at ss
     - Setup at ff
     - Hold at ff
   * - Sign-off, release run
     - +0.478559
     - +0.327531
     - +3.959826
     - +0.109003
   * - ss alone, ff alone
     - +0.4786
     - +0.328
     - +3.960
     - +0.109
   * - ss and ff in one session
     - +0.4786
     - -0.513
     - +3.943
     - -1.024

The worst setup at ss matches sign-off's to 0.1 ps, on the same lane path. The six crossings of the one-corner sessions lie within 1 ps of ``runs/excerpts/crossings.txt`` (clk_core to clk_div4 +2.407 ns, clk_div4 to clk_core +2.400 ns at ss).

Classes below +0.5 ns at 10 ns
------------------------------

At ss, 1,387 setup endpoints lie below +0.5 ns and 1,052 below zero. At ff none lies below +0.5 ns, and hold is as at 80 MHz (worst +0.109 ns at ff). The run log gives::

   grade timing: ss 1387 setup endpoints below +0.5 ns
   grade timing: clk_div4 to clk_div4 u_select.sum_nr[*]/D    ss    11 below,    10 failing, worst   -3.938
   grade timing: clk_core to clk_core u_corr.*lane*.sum_*     ss  1326 below,  1007 failing, worst   -2.021
   grade timing: clk_core to clk_core u_corr.round_state[*]/D ss     2 below,     2 failing, worst   -1.204

.. list-table:: Setup endpoints below +0.5 ns at ss, 10 ns grade
   :header-rows: 1

   * - Class
     - Clocks
     - Below +0.5 (below 0)
     - Worst at ss
     - Worst at ff
     - Cause
   * - ``u_select.sum_nr``, ``sum_nn``, ``sum_r``
     - clk_div4
     - 27 (24)
     - -3.938
     - +26.590
     - the holdover fit's 56-bit add or subtract into ``sum_nr`` and ``sum_nn`` (operand chosen by ``fit_state``) and the residual sum ``sum_r`` are ripple-carry chains of 43 to 54 full adders at 0.75 to 1.0 ns each
   * - ``u_corr`` lanes' ``sum_i``, ``sum_q``
     - clk_core
     - 1,326 (1,007)
     - -2.021
     - +6.220
     - a group's ``first`` flag clears the sum ahead of the 18-bit add, eight ``fa_2`` stages (6.3 ns) and a ripple of ``_1`` gates over the upper bits (3.5 ns), traced below
   * - ``u_corr.round_state``, ``tail_count``, ``read_pass``
     - clk_core
     - 9 (7)
     - -1.204
     - +6.424
     - the pass sequencer: ``replica_word`` forms ``replica_new``, ``replica_issue`` (with the 4-bit compare of ``par_source`` and ``cur_source``), ``replica_first``, ``window_issue`` and the round state's next value in one core cycle, 21 gates with an ``and2_1`` driving 62 fF (0.75 ns)
   * - ``u_clkgen.core_time``
     - clk_core
     - 5 (3)
     - -0.595
     - +6.520
     - the 32-bit increment of ``core_time`` as a ripple of ``and3_1`` and ``nor2_1`` gates
   * - ``u_window.u_window_time.window_time``
     - clk_div2
     - 3 (3)
     - -0.486
     - +13.784
     - ``distance_sum`` less the constant, then added to ``first_stamp``, 22 ``fa_2`` stages in one cycle
   * - ``u_peak.mag``
     - clk_div2
     - 4 (3)
     - -0.412
     - +13.653
     - absolute values, compare, then larger plus half the smaller, 15 ``fa_2`` stages
   * - ``u_window.u_window_time.distance_sum``
     - clk_div2
     - 2 (2)
     - -0.257
     - +13.862
     - from the FIFO's read pointer through the read multiplexer into the stamp difference and the 20-bit sum, 19 ``fa_2`` stages
   * - ``u_corr.tail_count``, ``round_state``, ``read_pass``
     - clk_div4 to clk_core
     - 6 (3)
     - -0.100
     - +6.715
     - ``u_srctab.par_source`` into the same pass-sequencer cone through the ``par_source == cur_source`` compare
   * - ``u_corr.sample_root``
     - clk_core
     - 3 (0)
     - +0.181
     - +7.049
     - the front's I plus and minus Q of the sample, four ``fa_1`` and two ``maj3_1``
   * - ``u_peak.remainder``
     - clk_div2
     - 2 (0)
     - +0.263
     - +14.375
     - one restoring step of the interpolation divider, a 26-bit subtract of 17 ``fa_1`` and its multiplexer

The ``evt_*`` outputs keep +0.513 ns and the unload gates' enables +0.989 ns, as the plan estimated. Against the plan's list:

* The lanes (1,007 failing, -2.021 ns) and the fit (24 failing, -3.938 ns) are as estimated, but the fit's class holds ``sum_nn`` and ``sum_r`` as well as ``sum_nr``.
* The window time has 3 failing endpoints in ``window_time``, not 8, and ``distance_sum`` itself fails by 0.257 ns from the FIFO's read pointer.
* clk_div4 to clk_core fails by 0.100 ns, as estimated. clk_core to clk_div4 does not fail: its worst path is the one through the lockup latch, which loses 1.25 ns rather than 2.5 ns and keeps +1.157 ns (design review G2). Every other clk_core to clk_div4 path has at least +1.413 ns (a scan input into ``u_select.previous_entry``), and the functional ones at least +3.871 ns (``cur_source`` into the enable of ``u_srctab.u_next_gate``).
* The estimate missed the pass sequencer (-1.204 ns, +1.296 ns at 80 MHz), ``core_time`` (-0.595 ns, +1.905 ns), ``u_peak.mag`` (-0.412 ns) and, above zero, ``sample_root`` and ``u_peak.remainder``. The first two lie behind 246 and 641 lane endpoints in clk_core and do not appear among the five paths a group that sign-off's 80 MHz report lists. ``u_peak.mag`` does appear there, at +4.588 ns, and loses the 5 ns of clk_div2's period change.

.. list-table:: Crossings among the synchronous clocks at 10 ns (ns)
   :header-rows: 1

   * - From
     - To
     - Setup at ss
     - Hold at ss
     - Setup at ff
     - Hold at ff
   * - clk_core
     - clk_div2
     - +2.578
     - +0.608
     - +3.681
     - +0.148
   * - clk_core
     - clk_div4
     - +1.157
     - +0.542
     - +2.710
     - +0.138
   * - clk_div2
     - clk_core
     - +4.616
     - +1.029
     - +7.936
     - +0.259
   * - clk_div2
     - clk_div4
     - +13.807
     - +0.650
     - +17.154
     - +0.152
   * - clk_div4
     - clk_core
     - -0.100
     - +1.218
     - +6.715
     - +0.250
   * - clk_div4
     - clk_div2
     - +12.630
     - +0.624
     - +17.165
     - +0.134

In ``constraints/func.sdc`` every set_max_delay that is a period follows ``CORE_PERIOD``, and no bound was found that should follow it and does not. Note that the scan inputs and outputs keep their functional-mode budget of 5.0 ns, which was 40% of the 80 MHz period and is 50% of 10 ns. That budget is no period bound, and it sets the scan inputs' paths above.

The lane accumulate from 2.1 to 3.0
-----------------------------------

At 80 MHz the worst lane path is ``u_corr.group[2].first`` to ``group[2].lane[1].u_lane.sum_q[17]`` in 2.1 (+1.586 ns) and ``group[8].first`` to ``group[8].lane[2].u_lane.sum_i[17]`` in 3.0 (+0.479 ns). Each layout was timed at ss alone with its own release's constraints, and both figures equal sign-off's. The paths have the same form. The loss is in the upper bits of the add:

.. list-table:: Worst lane path at ss, 12.5 ns (ns)
   :header-rows: 1

   * - Stage
     - 2.1
     - 3.0
     - Change
   * - Launch clock at ``first``
     - 3.447
     - 3.411
     - -0.036
   * - Capture clock at ``sum``, less the period
     - 3.132
     - 3.084
     - -0.048
   * - Reconvergence credit
     - 0.283
     - 0.272
     - -0.011
   * - Clock to Q of ``first`` (``sdfrtp_2``)
     - 0.852
     - 0.761
     - -0.091
   * - ``first`` to the adder (2.1 ``inv_6`` to 19 loads, ``buf_6`` to 11 and ``and2_4``, 3.0 ``inv_2``, ``clkinv_2`` to 14 and ``nor2b_1``)
     - 0.716
     - 0.572
     - -0.144
   * - Eight ``fa_2`` carry stages
     - 6.168
     - 6.292
     - +0.124
   * - Upper bits to D (2.1 eight gates of drive 2 and 4, ``and3_4`` twice, ``o221ai_4`` and ``nor2_4`` among them, 3.0 twelve gates of drive 1, ``a21oi_1``, ``nand2_1``, ``o21ai_1`` and ``nor2_1`` in turn)
     - 2.331
     - 3.527
     - +1.196
   * - Setup time
     - 0.441
     - 0.439
     - -0.002
   * - Wire delay on the data path, included above
     - 0.009
     - 0.010
     - +0.001
   * - Slack
     - +1.586
     - +0.479
     - -1.107

The clock, the ``first`` fanout and the wire do not explain the loss. The upper bits take 1.196 ns more, because 3.0 keeps synthesis's ``_1`` gates there. The shift is general: no lane endpoint of 2.1 lies below +1.5 ns at 80 MHz, and 372 of 3.0 do. Over the whole layout 3.0 has 43 ``a21oi_2`` against 216 ``a21oi_2`` and ``_4`` in 2.1, 92 ``nor2_2`` against 465 ``nor2_2`` and ``_4``, 85 ``nand2_2`` against 298, and 10 ``and2_4`` against 109.

Synthesis times the lanes only to the period: its estimate of the worst lane was +0.005 ns for 2.0 and +0.007 ns for 3.0, each with ``_1`` gates over the upper bits. In the 2.0 layout, which 2.1 kept, two repairs then sized the lane logic up although no endpoint failed: the tree stage's repair kept a sizing step of 815 cells, and the repair at global route kept a sizing of 2,032 cells (1,869 up), which made ``and3_1`` of this path ``and3_4`` and ``o221ai_1`` ``o221ai_4``. In 3.0 the tree stage's repair took its final sizing step back, and the repair at global route took its sizing back too (its own measure of the worst slack went from 0.205 to 0.155 ns), so no lane cell changed after synthesis.

.. list-table:: clk_core setup at ss through the flow (ns)
   :header-rows: 1

   * - Stage
     - 2.0 (kept by 2.1)
     - 3.0
   * - Placement, ideal clocks
     - 1.209
     - 1.243
   * - Tree stage, after repair
     - 1.684 (815 cells resized)
     - 1.146 (none)
   * - Global routes, before repair
     - 0.935
     - 0.205
   * - Global routes, after repair
     - 1.482 (2,032 cells resized)
     - 0.205 (none)
   * - Sign-off
     - 1.586
     - 0.479

The margin at 80 MHz thus rested on optional sizing that 3.0 did not get. At 10 ns the lanes fail from synthesis on, so every stage repairs them, and the plan's RTL change takes the clear out of the carry chain.

The lockup latch on the clk_core to clk_div4 crossing
-----------------------------------------------------

``scan_lockup_0`` (``dlxtn_1``) stands beside ``u_corr.group[4].lane[3].u_lane.unload[35]``, the last clk_core flop of chain 5, and takes that flop's clock, group 4's unload gate. It feeds the scan input of ``u_timing.lw_data[28]`` (clk_div4), 707 um to the south, through a ``buf_2`` that drives 120 fF. Two things make this a functional-mode path. The kit's scan flops check setup on SCD with no condition on SCE, so holding ``scan_en`` at 0 leaves the check in place. The latch is open while its clk_core branch is low, so it launches at the falling edge, half a clk_core period before the next clk_div4 edge. At 80 MHz the path has 6.25 ns: 3.311 ns of clock to the latch, 0.817 ns through it, 0.864 ns of buffer and wire, and 0.571 ns of setup at the slow edge (0.92 ns slew). At 10 ns the half period is 5.0 ns, and the slack falls from +2.407 to +1.157 ns.

The scan order puts it there. ``flow/scan_stitch.tcl`` walks the trees in the order clk_core, clk_div4, hclk, clk_div2, clk_rx as one nearest-neighbour sequence, each tree from the flop nearest the end of the one before, and cuts the sequence into eight chains of equal length. clk_core's 9,256 flops fill 5.65 chains, so chain 5 took clk_core's last 1,067 flops and clk_div4's first 572, and crossed wherever the clk_core walk happened to end. A crossing in the other direction, from a divided clock into clk_core, would give the same half period.

A stitch that gives clk_core whole chains of its own (commit ``1c86b27``, as many as keep the longest chain shortest, with the other trees sharing the rest) was tried, so that no chain passes between clk_core and a divided clock. The stitch stage was run alone on the 3.0 placed database. The unchanged script reproduced the release's chain file exactly, and the changed one gave:

.. list-table:: Chains on the 3.0 placement
   :header-rows: 1

   * - Stitch
     - Chains
     - Flops a chain
     - Lockup latches
     - clk_core to clk_div4 at placement, ideal clocks, 10 ns
   * - Equal lengths
     - 5 clk_core, 1 clk_core and clk_div4, 1 clk_div4, hclk and clk_div2, 1 clk_div2 and clk_rx
     - 1,638 to 1,639
     - 4
     - +1.538 (through ``scan_lockup_0``)
   * - clk_core on its own
     - 5 clk_core, 1 clk_div4, 1 clk_div4, hclk and clk_div2, 1 clk_div2 and clk_rx
     - 1,283 to 1,852
     - 3
     - +2.549 (``scan_in[5]`` into ``lw_data[28]``)

Every chain starts in clk_core, clk_div2 or clk_div4 and crosses only between the pairs that ``flow/settings/cts.tcl`` allows, and no chain ends on a synchronizer's first stage. The shift simulation of the stitched netlist passed (``scan shift: 8 chains of 1283 to 1852 flops, 3720 cycles at 50.0 ns``, 16,662 output bits and 1,743,098 flop states checked, 0 errors). The spare check finds every spare flop in a chain of its own tree, and its 80 leaf checks fail before and after alike, since no tree is built at that stage. A setting of one chain stops the stitch with ``1 chains leave clk_core none of its own``. ``flow/check_floorplan.tcl`` holds no chains.

The cost is a longest chain 13% longer, so a pattern load takes 1,852 shift cycles instead of 1,639. On the routed layout the crossing's worst path is then expected to be a scan input into the first clk_div4 flop of a chain, under the 5.0 ns functional budget above (+1.413 ns for ``scan_in[6]`` on 3.0), so the gain at 10 ns is about 0.25 ns rather than the 1.0 ns that the placement estimate shows.

The change was reverted, and the 4.0 layout keeps the equal-length stitch. The path through the latch is not a failing class at 10 ns (+1.157 ns, above the +0.5 ns line of this record), the gain on the routed layout would be about 0.25 ns, and the cost is 13% more shift cycles for every pattern. The 4.0 crossing report at both grades shows the path again.

Not checked
-----------

* The tt corner and the shift mode.
* A single session with both corners in separate modes (``define_scene``). One attempt gave no paths in its ss scene and was not pursued.
* Slacks into and out of the SRAMs rest on their typical views and are estimates.

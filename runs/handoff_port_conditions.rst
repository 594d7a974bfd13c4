Hand-off comparison under sign-off's port conditions
====================================================

The views of the switch record ECO layout (DEF sha256 ``a1904204681ea002``) failed ``handoff_compare`` at ss in three sessions, while ``check_views`` and the stand-alone reading passed (run record "Release 1.2 sign-off run")::

    compare: model session  func  ss_100C_1v60     1.5996    1.6001  -0.0005    0.2522    0.2877  -0.0355
    compare: flat timing    func  ss_100C_1v60     1.6001    1.6001  +0.0000    0.2519    0.2877  -0.0358
    compare: mode session   shift ss_100C_1v60     2.8027    2.8044  -0.0017    0.3690    0.3959  -0.0269

On release 1.1's layout the same sessions agreed within 1 ps of hold. The worst hold paths at ss were reported in every session on the ECO's hand-off SPEF, and sign-off's own path was read from its report in ``build/eco/so_slack_handoff``.

Cause
-----

Every session has the same worst hold path at ss, from ``scan_in[6]`` through ``scan_in_6_buffer`` (``dlygate4sd1_1``) into the scan input of ``u_select.operand_a[26]``, the first flop of chain 6, which is on clk_div4. In ``func`` the scan ports keep their budget on clk_core, so the path is timed in both modes. It was already there on release 1.1 at 0.4832 ns in ``func``, but the ECO's clk_div4 changes put the flop's clock at 3.9434 ns in place of 3.6642 ns at ss, so it became the worst hold path of both modes. On release 1.1 the worst was the reset removal into ``u_ahb.u_div2_bridge.ready``, which has no port on it.

The first suspect of that record, the new count of ``rst_core_n`` releases in hclk, has no hold check at all, because the constraints set ``set_false_path -hold`` from every reset port. The cause is an input port's hold path all the same, on a frozen port.

.. list-table:: Worst hold path at ss in func, ``scan_in[6]`` to ``u_select.operand_a[26]/SCD`` (ns)
   :header-rows: 1

   * - Session
     - Reference pin, early arrival
     - Port delay, slew
     - Delay cell
     - Capture clock
     - Slack
   * - Sign-off
     - ``u_corr.group[8].lane[6].u_lane.term_i[2]``, 3.0348
     - 0.0274, 0.050
     - 0.7809
     - 3.9434
     - 0.2877
   * - Flat timing, model constraints
     - same pin, 2.9476
     - 0, 0
     - 0.7630
     - 3.8470
     - 0.2519
   * - Model session, model constraints
     - ``u_corr.group[8].lane[6].u_lane.sample[8]``, 2.9481
     - 0, 0
     - 0.7631
     - 3.8472
     - 0.2522
   * - Mode session, source constraints
     - ``sample[8]``, 3.0353
     - 0.0270, 0.050
     - 0.7809
     - 3.9436
     - 0.2880

The model constraints leave out ``set_driving_cell`` on purpose, and that takes the driver off the clock ports as well as the data ports. The ideal edge at ``scan_in[6]`` takes 45.0 ps off the data path, the port's 27.4 ps and 17.9 ps of the delay cell, which sees a zero slew. The ideal edge at ``clk_core`` moves the reference pin 87.2 ps earlier and the capture pin 96.4 ps earlier. The reference pin and the capture pin get no credit for their common clock path, so the 0.95 and 1.05 derates on that common part give back 9.2 ps. The net is 35.8 ps of hold. Setup at tt read 10 ps low for the same reason on both layouts.

In shift the mode session reads the source constraints, drivers included, and the gap is the reference pin of the port budgets. The budgets count from the register nearest the mean clock arrival, which the sign-off helper picks among every register and latch in OpenROAD but among edge-triggered registers alone in the layout tool. On the ECO layout the mean clk_core arrival in shift is 3.2962 ns (midway between early and late), and the lockup latch ``scan_lockup_3`` (3.3084 ns) lies nearer to it than any flop. So sign-off counts from ``scan_lockup_3/GATE_N`` (early 3.1430 ns), and the layout tool's session, like the shift view that it wrote, from ``u_corr.group[7].lane[5].u_lane.chip[1]/CLK`` (early 3.1164 ns), 26.6 ps earlier. On release 1.1 both picked ``u_corr.group[2].lane[3].u_lane.sum_q[8]``. Because the view itself carried the other register, its port budgets in shift were 27 ps off sign-off's, tighter for hold and looser for setup.

Fix
---

Both fixes make the sessions time the block as sign-off does. The tolerance of 20 ps and every check stay.

* The model session writes its model from the model constraints as before and then reads the source constraints' ``set_driving_cell`` lines (``port_drivers.sdc``, taken from ``constraints/func.sdc`` and ``constraints/common.sdc`` by the same pattern that leaves them out of the model constraints). The slack that the comparison takes is timed after that, as the chip would time the block with its own drivers. Flat timing does the same after its port and clock facts are written, with the common-path credit back on. The models, and the flat facts that ``check_views`` holds them to, still have no port drivers.
* The constraints views are resolved and written in OpenROAD from the DEF (``scripts/handoff_mode.tcl``), in place of the layout tool's session on its database. OpenROAD runs the helper's full form, so the views carry sign-off's reference pins (``scan_lockup_3/GATE_N`` in shift, ``term_i[2]`` for clk_core in func on the ECO layout). Apart from the reference pins and the order of some lines, the ECO's views came out as before.

The comparison reads only the new lines (``with the port drivers``, and ``driven`` in the flat facts), so logs of the earlier build fail it.

Results
-------

The sessions that the change touches were rebuilt with make on both layouts (the three model sessions, the three flat sessions and both constraints views), with ``-o`` on the layouts, the SPEFs, the abstract, the netlist and sign-off's slack report, so that make rebuilt nothing else. Sign-off's slack was read from ``build/eco/so_slack_handoff`` and ``build/so_slack_handoff``, which judged the same DEFs. The ECO's sessions took 3 min 25 s on four threads, and ``check_views`` and ``handoff_standalone`` 1 min 27 s. Release 1.1's took 4 min 56 s with both checks.

::

    compare: model session  func  ss_100C_1v60     1.5996    1.6001  -0.0005    0.2880    0.2877  +0.0003
    compare: flat timing    func  ss_100C_1v60     1.6001    1.6001  +0.0000    0.2877    0.2877  -0.0000
    compare: mode session   shift ss_100C_1v60     2.8044    2.8044  +0.0000    0.3959    0.3959  +0.0000
    compare: 8 sessions against sign-off, 0 checks failed, table in build/eco/handoff/compare.txt

Each cell of the table below gives a session's difference to sign-off's worst slack before the change and after it.

.. list-table:: Difference to sign-off's worst slack, before and after (ps)
   :header-rows: 1

   * - Session
     - Mode, corner
     - ECO setup
     - ECO hold
     - Release 1.1 setup
     - Release 1.1 hold
   * - Model session
     - func, ss
     - -0.5, -0.5
     - **-35.5**, +0.3
     - -0.5, -0.5
     - +0.1, +0.1
   * - Flat timing
     - func, ss
     - 0.0, 0.0
     - **-35.8**, 0.0
     - 0.0, 0.0
     - 0.0, 0.0
   * - Model session
     - func, tt
     - -9.8, +0.3
     - -18.9, -0.2
     - -10.1, 0.0
     - 0.0, 0.0
   * - Flat timing
     - func, tt
     - -10.1, 0.0
     - -18.7, 0.0
     - -10.2, 0.0
     - 0.0, 0.0
   * - Model session
     - func, ff
     - -4.8, +0.2
     - -0.1, -0.1
     - -4.9, +0.1
     - 0.0, 0.0
   * - Flat timing
     - func, ff
     - -4.9, 0.0
     - 0.0, 0.0
     - -5.0, 0.0
     - 0.0, 0.0
   * - Mode session
     - func, ss
     - -0.5, 0.0
     - +0.3, 0.0
     - -0.5, 0.0
     - +0.1, 0.0
   * - Mode session
     - shift, ss
     - -1.7, 0.0
     - **-26.9**, 0.0
     - -1.5, 0.0
     - -0.9, 0.0

Sign-off's figures are, for the ECO, setup 1.6001, 4.0278, 4.2711 and 2.8044 ns and hold 0.2877, 0.0931, 0.0519 and 0.3959 ns (func at ss, tt and ff, then shift at ss), and for release 1.1 setup 1.6005, 3.9387, 4.2236 and 3.0385 ns and hold 0.3051, 0.1469, 0.0871 and 0.4901 ns. The model sessions read without drivers as before (ECO at ss 1.5996 and 0.2522 ns), and those lines stay in their logs.

``check_views`` passed on both layouts with 0 failed checks, and ``handoff_standalone`` read all six views of each with 0 failures. On the ECO layout the stand-alone reading now gives sign-off's figures in shift at ss (setup 2.8044, hold 0.3959 ns, before 0.3690 ns of hold). On release 1.1 the functional view's reference pins changed for three clocks (clk_core to ``u_corr.group[8].lane[1].u_lane.unload[12]``, hclk and clk_rx likewise), which are sign-off's, and the shift view's did not.

Bad inputs
----------

Each bad input was run into a folder of its own under the build folder, against the ECO's sign-off report.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The ss model session run with the tt cell library, as a view written at the wrong corner
     - fail: model session at ss setup +2444.2 ps and hold -206.0 ps, 1 check failed
   * - An empty ``port_drivers.sdc`` for the ss model and flat sessions
     - fail: hold -35.5 and -35.8 ps, the miss above, 2 checks failed
   * - The logs of the earlier build, without the lines with the port drivers
     - fail: 6 missing lines and the shift session's -26.9 ps, 7 checks failed

::

    compare: model session  func  ss_100C_1v60     4.0443    1.6001  +2.4442    0.0817    0.2877  -0.2060
    compare: FAIL model session, func at ss_100C_1v60: setup and hold slack differs from sign-off's by more than 0.020 ns

What was not run
----------------

Neither ``make handoff`` nor ``make eco-handoff`` was run whole, and sign-off's slack was not run again. The abstract, netlist, GDS and SPEF views were not rebuilt, since the change does not touch them. The model sessions still resolve their port budgets in the layout tool, so a latch nearest a clock's mean would move a model's input arcs as it moved the shift view. On the ECO layout the model session's clk_core register lies 0.5 ps from sign-off's at ss, and ``check_views`` holds every arc within 30 ps of flat timing, which counts from sign-off's registers. The SDC views keep the reference pins chosen at ss, so in shift at tt release 1.1's stand-alone reading gives 0.2401 ns of hold against sign-off's 0.2297 ns, which no check compares.

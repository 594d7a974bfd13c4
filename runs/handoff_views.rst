Hand-off views of the routed layout
===================================

``make handoff`` was run on a copy of the routing stage's final database with its DEF and GDS, in ``build/handoff/routed``. The DEF is the one that sign-off reads (``build/route/final/iasi_ribs.def``, sha256 ``5a716c36346b706d``)::

    make handoff HANDOFF_DB=build/handoff/routed/7_final.odb \
        HANDOFF_DEF=build/handoff/routed/iasi_ribs.def HANDOFF_GDS=build/handoff/routed/iasi_ribs.gds

It took 7 minutes with one session at a time on four threads, of which sign-off's own slack run (``signoff run signoff/iasi_ribs.toml --only slack -j 2 --out build/so_slack_handoff``) took 164 s. Every view was written, and every check passed but one, which waits for the local timebase (see below), so make exited with 2::

    handoff: build/handoff/routed/7_final.odb writes back build/handoff/routed/iasi_ribs.def exactly, sha256 5a716c36346b706d
    views: FAIL sdc/func has no set_max_delay -ignore_clock_latency from clk_core to clk_rx
    views: 1 checks failed
    compare: 8 sessions against sign-off, 0 checks failed, table in build/handoff/compare.txt
    standalone: 0 readings failed

The release layout
------------------

The sections below were written on an earlier layout. The views of release 1.0 come from ``make signoff`` and then ``make handoff`` in one clean checkout of commit ``0d6a041``, on the layout that sign-off passed there (DEF written back exactly, sha256 ``9c88d3c7e0523b89``). ``make handoff`` took 9 min 48 s beside the sign-off run and exited 0::

    views: PASS lib/ss_100C_1v60 236 ports, clocks on clk_core, clk_rx, hclk, budget arcs on 211 bits, largest gaps to flat timing
        setup_rising max -0.0023, hold_rising min +0.0276, rising_edge max +0.0066, rising_edge min -0.0058 ns,
        clk_core insertion 2.899 to 3.501 ns, minimum period clk_core 11.361, clk_rx 22.392, hclk 6.534 ns
    views: 0 checks failed
    compare: 8 sessions against sign-off, 0 checks failed, table in build/handoff/compare.txt
    standalone: 0 readings failed

.. list-table:: Worst slack of each session against sign-off on the release layout (ns)
   :header-rows: 1

   * - Session
     - Mode, corner
     - Setup
     - Sign-off
     - Hold
     - Sign-off
   * - Model session
     - func, ss
     - 1.5852
     - 1.5858
     - 0.4407
     - 0.4406
   * - Model session
     - func, tt
     - 4.0985
     - 4.0897
     - 0.2342
     - 0.2344
   * - Model session
     - func, ff
     - 4.3718
     - 4.3680
     - 0.1199
     - 0.1200
   * - Mode session
     - shift, ss
     - 4.5558
     - 4.5578
     - 0.5611
     - 0.5613
   * - Stand-alone OpenSTA
     - func, ss / tt / ff
     - 1.5858 / 4.0897 / 4.3680
     - same
     - 0.4406 / 0.2344 / 0.1200
     - same
   * - Stand-alone OpenSTA
     - shift, ss / tt / ff
     - 4.5578 / 20.8150 / 21.7081
     - 4.5578 / 20.8150 / 21.7081
     - 0.5613 / 0.2370 / 0.1200
     - 0.5613 / 0.2370 / 0.1200

The differences have the causes given below: the layout tool's own delay calculation in the model sessions (under 1 ps at ss and ff on hold) and, at tt, the port drivers that the model constraints leave out (+8.8 ps of setup). The stand-alone reading of the netlist, SPEF and SDC equals sign-off's figures to 0.1 ps.

The first ``make handoff`` on this layout, at commit ``064a315``, failed one check::

    views: FAIL lib/ss_100C_1v60 gives clk_core a minimum period of 10.9148 ns, flat timing 11.3605 ns

The model writer gives the clk_core pin the minimum period of clk_core's own paths, 12.5 ns less their worst setup slack. clk_div2 and clk_div4 come from the same pin, and at ss clk_div4's tightest paths need 45.442 ns of its 50 ns period, 11.361 ns of clk_core. The model session now computes each divided clock's need, scaled to clk_core, and raises the model's figure where one is larger; at ss it printed ``clk_core minimum period raised from 10.91482 to 11.36105 ns``, and at tt and ff clk_core's own paths set the figure (5.566 and 3.442 ns). The check then passed.

The views carry the local-time change. The netlist and every view have the same 236 ports as ``rtl/iasi_ribs.sv``, and the functional SDC view holds all of the source constraints' 10 ``set_max_delay`` and their ``set_false_path -hold`` pairs, among them the 12.5 ns bound from clk_core to clk_rx on the Gray-coded ``core_time``, which the check requires by name.

Agreement with sign-off
-----------------------

The earlier record gave -0.254 ns of setup slack at ss in the hand-off session, where sign-off gave +0.90 ns. Two causes made the difference, and both were measured on the same databases.

* The database was another layout. ``build/handoff/input`` held an earlier routing run (DEF sha256 ``6a7d5719474b3fc9``), which sign-off had never judged. With the same extraction, that layout reads about 1.0 ns worse at ss than the one that sign-off passed.
* The hand-off session extracted its own parasitics with the layout tool, which gives more capacitance than OpenROAD's extraction that sign-off uses. That cost 0.18 ns of setup at ss on the earlier layout and 0.12 ns on this one.

.. list-table:: Worst slack at ss in func (ns)
   :header-rows: 1

   * - Layout
     - Parasitics
     - Setup
     - Hold
     - Run
   * - Earlier layout
     - layout tool's extraction
     - -0.254
     - 0.434
     - earlier record
   * - Earlier layout
     - OpenROAD's extraction of its DEF
     - -0.074
     - 0.392
     - ``make -k handoff HANDOFF=build/handoff/bad/old_layout`` on ``build/handoff/input``
   * - This layout
     - layout tool's extraction
     - 0.804
     - 0.475
     - one session with the earlier corner step's commands on ``build/handoff/routed/7_final.odb``
   * - This layout
     - OpenROAD's extraction of the DEF
     - 0.924
     - 0.420
     - this run
   * - This layout
     - sign-off's own
     - 0.925
     - 0.420
     - ``build/so_slack_handoff``

Two fixes follow. The abstract step writes the database back as DEF and make compares it byte for byte with the DEF that sign-off reads, so views of another layout stop at the first step. The SPEF views are extracted from that DEF by ``flow/extract.tcl``, with the kit's rules of each corner as sign-off uses them, and the model sessions read them. At ss the extraction equals sign-off's own up to the order of some coupling lines.

The trunk nets that shared their buffers' names are renamed on this layout (``clk_core_trunk_2_net``), and the netlist check passes. The derates, the SRAMs' typical views and the propagated clocks are the same in every session and in sign-off. OpenROAD's flat timing shows it: its hold slack equals sign-off's to 0.1 ps at every corner, and its setup slack differs only by what the missing drivers move (below).

``make handoff`` now ends with the comparison below (``build/handoff/compare.txt``). It fails when sign-off's report names another DEF than the hand-off's, or when a slack differs by more than 20 ps.

.. list-table:: Worst slack against sign-off's on the same layout (ns)
   :header-rows: 1

   * - Session
     - Mode, corner
     - Setup
     - Sign-off
     - Hold
     - Sign-off
   * - Model session
     - func, ss
     - 0.9239
     - 0.9250
     - 0.4204
     - 0.4200
   * - Flat timing
     - func, ss
     - 0.9250
     - 0.9250
     - 0.4200
     - 0.4200
   * - Model session
     - func, tt
     - 3.9550
     - 3.9469
     - 0.2001
     - 0.1999
   * - Flat timing
     - func, tt
     - 3.9552
     - 3.9469
     - 0.1999
     - 0.1999
   * - Model session
     - func, ff
     - 4.2799
     - 4.2761
     - 0.1151
     - 0.1279
   * - Flat timing
     - func, ff
     - 4.2801
     - 4.2761
     - 0.1280
     - 0.1279
   * - SDC session
     - func, ss
     - 0.9239
     - 0.9250
     - 0.4204
     - 0.4200
   * - SDC session
     - shift, ss
     - 3.9959
     - 3.9965
     - 0.2405
     - 0.2404

The remaining differences have two causes.

* The model sessions and flat timing read the constraints without ``set_driving_cell``, which also takes the driver off the clock ports. That moves the worst setup path by 8.3 ps at tt (a register into the clk_div4 lockup latch) and by 4.0 ps at ff. OpenROAD's flat timing at tt with the full constraints gives 3.9469 ns, as sign-off does.
* The layout tool and OpenROAD calculate a few delays apart on the same SPEF. At ff the model session's worst hold is 12.8 ps below flat timing's and sign-off's, and at ss its setup is 1.1 ps below.

The comparison has changed since. The model sessions and flat timing now time the block again with the source constraints' port drivers before their slack is compared, and the constraints views are resolved in OpenROAD, which picks sign-off's reference pins for the port budgets. The run record "Hand-off comparison under sign-off's port conditions" gives the cause, found on the switch record ECO layout, and the figures of both layouts.

Stand-alone constraints
-----------------------

``make handoff_standalone`` copies the netlist, the three SPEFs and both SDC views into ``/var/tmp/iasi_ribs_standalone``, after checking that the folder lies neither in the checkout nor under the real path of ``build``. It reads them there in OpenSTA 3.1.0 with the kit's cell Liberty of the corner and the SRAMs' typical Liberty, nothing else. A reading fails on any warning of an object not found and on any unconstrained endpoint (``check_setup -unconstrained_endpoints``). The views' heading, which named the libraries read, is replaced by a title, and ``check_views`` fails a view that sources, reads or names a file.

.. list-table:: Stand-alone reading in OpenSTA, worst slack (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Worst setup clock
   * - func
     - ss
     - 0.9250
     - 0.4200
     - clk_core
   * - func
     - tt
     - 3.9469
     - 0.1999
     - clk_div4
   * - func
     - ff
     - 4.2761
     - 0.1279
     - clk_div4
   * - shift
     - ss
     - 3.9965
     - 0.2403
     - clk_core
   * - shift
     - tt
     - 20.1146
     - 0.1244
     - clk_core
   * - shift
     - ff
     - 21.3145
     - 0.0779
     - clk_core

Each equals sign-off's figure of the same mode and corner to 0.1 ps but two. In shift the hold at tt and ff is 6.1 and 7.7 ps better than sign-off's 0.1183 and 0.0702 ns, because the view keeps the reference pins of the port budgets that were chosen at ss. Sign-off chooses them again at each corner (at ff ``u_peak.window_ts[10]``, against the view's ``u_corr.group[4].lane[6].u_lane.unload[22]``), and the worst hold in shift is a port path (from ``rx_q[6]`` at ff). By clock, func at ss reads clk_core 0.9250 and 0.5470, clk_rx 14.9009 and 0.6380, hclk 6.4346 and 0.7509, clk_div2 4.3185 and 0.4200, clk_div4 3.1566 and 0.4566 ns.

Timing model content
--------------------

``scripts/handoff_flat.tcl`` times the DEF and the hand-off SPEF of each corner in OpenROAD with the model's constraints, and ``check_views`` holds each model to it. To read a model as the chip will, the check takes off the clock uncertainty, which the chip adds itself, times the port paths without the credit for a common clock path, which a model cannot hold, and puts the view's 0.95 and 1.05 derates on the output and clock tree arcs. The input constraints already hold the derates, and the output and clock tree arcs do not.

* Each budgeted port of the port table in the interface specification has its arcs on the clock pin that its clock comes from (clk_div4 ports on ``clk_core``) and on no other, and each arc lies within 30 ps of flat timing.
* The clk_core insertion that the model gives (``min_clock_tree_path`` and ``max_clock_tree_path``, rising, with the derates) matches the earliest and latest flat arrival over every register and SRAM clock pin of clk_core, clk_div2 and clk_div4.
* Each clock pin's ``minimum_period`` matches the largest of its clocks' shortest periods in flat timing, each scaled to the pin's clock.

.. list-table:: Models against flat timing of the same layout
   :header-rows: 1

   * - Corner
     - Largest gap, setup and hold arcs (ps)
     - Largest gap, output arcs (ps)
     - clk_core insertion, model without derate (ns)
     - Same with derates, flat timing (ns)
     - Minimum period of clk_core, clk_rx, hclk (ns)
   * - ss
     - -2.0, +27.9
     - +9.7, -3.8
     - 3.799 to 4.387
     - 3.609 to 4.607, 3.608 to 4.606
     - 11.576, 17.652, 7.250
   * - tt
     - -0.5, +14.9
     - +1.3, -3.1
     - 2.124 to 2.412
     - 2.018 to 2.533, 2.017 to 2.533
     - 5.947, 8.702, 3.924
   * - ff
     - +0.5, +8.9
     - +1.1, -2.1
     - 1.416 to 1.579
     - 1.345 to 1.658, 1.345 to 1.658
     - 3.721, 5.393, 2.684

The largest gaps are the hold arcs of ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``. On their paths the falling output of one ``a22o_1`` takes 0.4110 ns in the layout tool and 0.4379 ns in OpenROAD at ss, so the model asks for 25 to 28 ps more hold than flat timing. The clk_core minimum period of 11.576 ns at ss is 12.5 ns less the worst setup slack, and the divided clocks, scaled to clk_core, need less (11.50 ns for clk_div4).

The mean clk_core arrival at its registers in flat timing is 3.921 ns at ss, 2.186 ns at tt and 1.462 ns at ff. The clock report of the routed layout judges these against the specification's window, and this run does not.

Constraints of the views
------------------------

``check_views`` reads the exceptions of ``constraints/func.sdc`` and ``constraints/shift.sdc`` in an interpreter of its own, expands each into its pairs of start and end objects, and fails a view that lacks one of them or holds one more. The functional view holds all 18 pairs of the source, nine of them ``set_max_delay``. The check also holds each budget of the port table to the view's ``set_input_delay`` or ``set_output_delay -max``, on the table's clock and with a reference pin.

The specification's local timebase bounds the Gray-coded ``core_time`` from clk_core into clk_rx by ``set_max_delay -ignore_clock_latency``, which ``constraints/func.sdc`` does not hold yet, so the check fails, as listed above. A copy of the constraints with that bound and its ``set_false_path -hold`` (``build/handoff/bad/localtime/constraints``) gave a functional view with both, which passed. The views of this run failed against the same copy::

    views: FAIL sdc/func lacks exceptions of build/handoff/bad/localtime/constraints/func.sdc (2): set_false_path -hold -from clock:clk_core -to clock:clk_rx, set_max_delay -ignore_clock_latency 12.5 -from clock:clk_core -to clock:clk_rx

Exit-criteria excerpts
----------------------

``make excerpts`` copies short excerpts of the clock report at ss and ff, the crossing table and the workload's round figure into ``runs/excerpts``. Each names its source, the run, the report's date and the commit, and fails when its report is missing, or older than the layout it must describe (``EXCERPT_LAYOUT``, by default the hand-off database). On the build at hand, only the workload's figure was current, so only ``runs/excerpts/workload.txt`` is committed::

    excerpts: FAIL missing report build/cts/clock_report/7_final_ss.txt
    excerpts: FAIL missing report build/cts/clock_report/7_final_ff.txt
    excerpts: FAIL build/route/crossings/crossings.rst (2026-12-24 01:15:27) is older than build/route/7_final.odb (2026-12-24 01:40:33)
    excerpts: wrote runs/excerpts/workload.txt, 4 lines of build/tb/workload.log

Given ``EXCERPT_CLOCK_NAME=8_cts EXCERPT_LAYOUT=build/cts/8_cts.odb``, the target wrote all four excerpts from the clock tree stage's reports, which were then removed.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The earlier layout (``build/handoff/input``), ``make -k handoff``
     - fail: OpenROAD warned 460, 433 and 402 times on reading the SPEF at ss, tt and ff (``pin clk_core_delay_0:18 not found``, ``net scan_in\[0\]_buffer not found``), so no flat timing was written. The layout tool read the same files without a warning
   * - The routed database without ``rx_valid``, with its own DEF
     - fail: 10 checks on the missing port besides the local-time bound, and the slack comparison, since sign-off judged another DEF. The stand-alone reading found ``u_ingest.port_valid`` unconstrained in all six readings
   * - Views with an empty tt model, the ss model over the ff one, ``rx_valid`` setup +0.1 ns, clk_core's latest tree +0.2 ns and its minimum period 10.5 ns in the ss model, and a functional view that sources a file, moves the ``evt_valid`` budget to 6.0 ns and lacks the clk_div2 to clk_rx bound
     - fail: 14 checks, each change among them
   * - The stand-alone folder in ``build`` or in the checkout
     - fail before any copy
   * - A functional view with an unknown port, no ``hclk`` clock and no ``evt_*`` output delays
     - fail: 186 warnings of objects not found (the port, and ``hclk`` wherever it is named) and 333 unconstrained endpoints at ss
   * - The exit-criteria reports of this build
     - fail: two reports missing and one older than the layout

Some lines of the corrupted views' run::

    views: FAIL sdc/func names or runs other files, so it does not stand alone (1): line 3
    views: FAIL sdc/func holds budgets other than the port table's (1): evt_valid (6.0000 ns on clk_core, not 5.6 ns on clk_core)
    views: FAIL lib/ss_100C_1v60 has budget arcs more than 0.030 ns from flat timing (1): rx_valid (setup_rising -0.5699 ns, flat -0.6687 ns)
    views: FAIL lib/ss_100C_1v60 gives clk_core an insertion of 3.6088 to 4.8168 ns, flat timing 3.6080 to 4.6059 ns over 11477 sinks
    views: FAIL lib/ss_100C_1v60 gives clk_core a minimum period of 10.5000 ns, flat timing 11.5750 ns
    views: FAIL lib/ff_n40C_1v95 is at 1.60 V and 100.0 C, not at the corner's 1.95 V and -40 C

Weaknesses and what was not checked
-----------------------------------

* The integration notes tell the chip not to derate the block's cell. The output and clock tree arcs hold no derate, so a chip that follows them sees ``evt_valid`` 0.27 ns early at ss and the clk_core insertion 5% short. The notes must ask for the chip's own derate on the block's cell.
* The DPLL ports are timed on clk_div4, but their arcs refer to the ``clk_core`` pin. A chip that times them against clk_core's 12.5 ns needs a multicycle of four clk_core periods on them, which no check here covers.
* The models leave out exceptions with ``-to``, which bound only paths inside the block.
* A single SDC view keeps the reference pins chosen at ss, so the port budgets at tt and ff count from other registers than sign-off's, as the shift hold there shows.
* ``check_setup -multiple_clock`` on the stand-alone views, run by hand, finds 1095 register clock pins of clk_rx and hclk with more than one clock. Sign-off's own checks pass, and this was not pursued.
* Paths next to the SRAMs rest on their typical-only view, so those arcs are estimates at ss and ff.
* No chip top has placed the abstract, and the GDS copy was not run through DRC or LVS here. The layout is the one in the build folder, not yet the final layout, which the views must be rebuilt from.

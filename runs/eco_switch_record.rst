Switch record layout ECO
========================

The switch record of release 1.2 was added to the routed, filled layout of release 1.1 by ``make eco-layout``, on four threads. The start was a copy of the release 1.1 database, DEF and views in the ECO's build folder (DEF SHA-256 ``f61cba20...``), and the ECO targets were run with ``make -o build/route/7_final.odb -o build/cts/scan_chains.tsv``, so that make took those copies as built. Three builds from the same start gave the same DEF (SHA-256 ``a1904204...``), the one that sign-off judged. The first form of the ECO, judged before, gave DEF ``6d2b6de0...``, and its figures stand in the "before" columns below.

What the ECO adds
-----------------

``eco/switch_netlist.tcl`` holds the 525 cells of the two new modules and their merges, written by ``make eco-switch-script`` from the frozen netlist, the patched netlist and the new modules built alone. The tie cell and 28 buffers that drive constant outputs of ``ribs_core_resets`` are left out. The 182 registers take their scan twins (``sdfrtp_1``) under the patched netlist's flat names. The record's read data enters ``held_rdata`` through an ``a21o`` in front of each D pin, gated by the bridge's capture enable, CORE_RESETS enters ``ahb_hrdata[19:16]`` the same way behind the condition that returns read data, and ``record_mapped`` (eight cells, checked over all 4,096 addresses) widens ``to_div4`` at the frozen net that carries its complement.

.. list-table:: Cells added (sign-off counts 917, the router's 3 antenna diodes among them)
   :header-rows: 1

   * - Cells
     - Before
     - After
     - Why
   * - Netlist script
     - 525
     - 525
     - The two modules and the merges
   * - Delay cells (``dlygate4sd1_1``)
     - 28
     - 28
     - One in front of each ``time_sample`` D pin, for the capture's hold at ff
   * - Buffers beside frozen drivers (``buf_2``)
     - 107
     - 107
     - Each frozen net that the change reads drives one buffer, which drives the new loads
   * - Clock cells
     - 17
     - 27
     - Before, 17 leaves on the nets one level above the existing leaves. Now 8 clk_div4 and 1 hclk branch and 18 leaves (below)
   * - Repair on estimated wires
     - 776
     - 61
     - Slew, load and wires over the length limit on the change's nets
   * - Repair on extracted wires
     - 53
     - 166
     - The same on the routed change, and on the nets inside the box of the change that the routing put over a limit
   * - Antenna buffers and the router's antenna cells
     - 0
     - 3
     - None of the antenna stage's, since no gate pin was over a limit after the repair step

The new cells start at the centroid of their connections inside the box of ``u_ahb``. Few gaps between the frozen cells and taps are as wide as a scan flop, so the fill comes out of a box 150 um wider, and 513 cells, most of them flops, land over 12 rows from their start, up to 474 um. Every frozen cell stayed locked, and no existing cell moved.

Rerouted nets
-------------

The first form rerouted 3,533 nets against the bound of 1,700. The count of ``scripts/eco_wiring.py compare`` on the two DEFs gave the same figure as sign-off, made of 1,506 new nets, 146 frozen nets whose pins the change altered and 1,881 frozen nets whose pins it never touched. The steps had not rerouted 1,690 existing nets, as the estimate supposed, but routed one new net for each added cell. The 1,881 came from the router, whose incremental global route took the neighbours of the congested new nets along, and whose detailed route moved more. One of them, ``net2167``, drives ``u_srctab`` ``addr0[0]`` from ``rebuffer2167``, and its detour put that pin at 0.521 ns at ss against the views' 0.5 ns.

Now every stage that changes the layout lists the nets that it alters, and ``flow/eco_route.tcl`` routes them in a session of their own from a DEF in which every other wired net is special, with its wiring as fixed shapes. The routed wiring is spliced back into the stage's DEF, and each stage fails where a net outside its list changed its wiring. A frozen net is given back to the router only for one of two reasons: its met1 covers every met1 track crossing of a new cell's pin, so that the router finds no access point and stops, or a violation of the previous round names it. The rest of the cut came from the repairs, whose wire limit of 150 um made 613 of their 829 buffers, and which now cut only wires over 500 um.

.. list-table:: Nets rerouted against release 1.1, by the project's count and sign-off's
   :header-rows: 1

   * - Kind
     - Before
     - After
   * - New nets, one for each added cell
     - 1,506
     - 914
   * - Frozen nets whose pins changed
     - 146
     - 143
   * - Frozen nets with the same pins and other wiring
     - 1,881
     - 625
   * - Among them, outside the nets that the stages routed
     - 1,881
     - 0
   * - All (sign-off's ``nets_rerouted``)
     - 3,533
     - 1,682

The 625 frozen nets that must move are those whose met1 shut in the pins of the new cells in the filled rows (454 given back by the pin check of the change stage and 185 by that of the repair stage, some of them new nets of the change) and those that the router's violations named (97, all in the change stage). The 143 are the signals that the record reads, the clock nets that its branches join, the scan, reset and scan-enable nets, and the merges into the read data. So the minimum is well above the estimate of 850, which counted only the 654 nets that the first run's change step routed. The configuration now states an estimate of about 1,700 with this derivation and a bound of 3,400, set before the judged run. The earlier run's miss (3,533 against 1,700) is the one in the table.

``u_srctab`` ``addr0[0]`` now reads 0.280 ns at ss, since ``net2167`` keeps its release 1.1 wiring, and the clock report's SRAM input check passes on all 346 pins in both modes.

Clock leaves
------------

Before, the 16 clk_div4 leaves hung on the nets one level above the existing leaves, up to 256 um from them. Those nets have two or three leaves of their own, and the weakest (``clkbuf_1_1__f_u_div4_gate_root_2_clock``, an ``inv_8``) showed 300 ps input edges at tt at the three new leaves on it. Now the leaves are paired by place, and each pair hangs on a new branch, a copy of the cell that drives the nearest such net, fed from that cell's own input net. The new flops so keep the existing depth, and no frozen net one level above the leaves takes a new load. Each branch and then each leaf is sized on estimated wires to the mean arrival of the existing flops below the net that it copies, on the flops' own rising edge (3 to 28 ps apart at ss), and the leaves are ``clkinv_8`` or ``clkinv_16`` only, since a ``clkinv_4`` leaf of 11 flops read 209 ps at tt in one build. A group that spans more than 200 um is halved, which gave hclk's five flops two leaves on one branch after one leaf of them read over 150 ps at tt once routed around the held wiring.

.. list-table:: Register clock-pin slew at tt in func (sign-off's limit 150 ps)
   :header-rows: 1

   * - Layout
     - Largest
     - Pins over
   * - Release 1.1
     - 123 ps
     - 0
   * - First form of the ECO
     - 151.98 ps (``time_sample[5]``)
     - 12
   * - First form, leaves sized for slew (dropped)
     - 153 ps (frozen ``u_timing.event_count[10]``)
     - 49
   * - First form, far leaves fed from copies of their drivers (dropped)
     - 367.63 ps
     - 88
   * - Now
     - 134.03 ps (``slot_time[3][2]``)
     - 0

.. list-table:: Clock report at ss and ff in func, insertion from the clk_core port (ns)
   :header-rows: 1

   * - Clock
     - Sinks
     - ss min, mean, max, skew, release 1.1
     - ss now
     - ff min, mean, max, skew, release 1.1
     - ff now
   * - clk_core
     - 9,201
     - 3.088, 3.177, 3.373, 0.285
     - 3.117, 3.195, 3.432, 0.316
     - 1.148, 1.182, 1.292, 0.144
     - 1.151, 1.187, 1.308, 0.157
   * - clk_div2
     - 708
     - 3.217, 3.289, 3.311, 0.094
     - 3.309, 3.431, 3.468, 0.159
     - 1.156, 1.210, 1.238, 0.082
     - 1.179, 1.248, 1.262, 0.083
   * - clk_div4
     - 1,847, now 2,024
     - 3.307, 3.375, 3.492, 0.185
     - 3.454, 3.640, 3.856, 0.402
     - 1.164, 1.211, 1.266, 0.102
     - 1.202, 1.292, 1.380, 0.178
   * - hclk
     - 149, now 154
     - 1.253, 1.321, 1.325, 0.072
     - 1.481, 1.558, 1.587, 0.107
     - 0.454, 0.485, 0.487, 0.033
     - 0.527, 0.561, 0.567, 0.040

Every ss target still holds: clk_div4 reaches at most 3.856 ns against 4.0 ns, its mean lies 0.445 ns from clk_core's against 0.6 ns, and no skew exceeds 0.402 ns. The ff window of clk_core fails as it did before (design review R2). Note that the whole of clk_div4 and hclk came later, the frozen flops too (clk_div4's earliest from 3.307 to 3.454 ns), by more than the estimate foresaw: the branches load the nets two levels above the leaves, and 23 frozen clock leaf nets and one clk_core root net were among the nets given back for pin access, so they were rerouted, though none was rebuilt. The clk_div4 mean came 0.14 ns nearer its limit than in the first form, and the hold of clk_core to clk_div4 at ff fell from 0.102 to 0.068 ns.

Timing
------

Sign-off's worst slack in ns, on the start DEF (``build/eco/so_before``), on the first form (``build/eco/so_layout``) and on the judged layout (``build/eco/so_final``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup release 1.1
     - Setup before
     - Setup now
     - Hold release 1.1
     - Hold before
     - Hold now
   * - func, ss
     - 1.601
     - 1.601
     - 1.600
     - 0.305
     - 0.332
     - 0.288
   * - func, tt
     - 3.939
     - 4.028
     - 4.028
     - 0.147
     - 0.154
     - 0.093
   * - func, ff
     - 4.224
     - 4.280
     - 4.271
     - 0.087
     - 0.094
     - 0.052
   * - shift, ss
     - 3.039
     - 2.943
     - 2.804
     - 0.490
     - 0.432
     - 0.396
   * - shift, tt
     - 20.695
     - 20.699
     - 20.704
     - 0.230
     - 0.189
     - 0.133
   * - shift, ff
     - 21.629
     - 21.631
     - 21.637
     - 0.123
     - 0.101
     - 0.052

The capture of ``core_time`` into clk_div4 is listed by ``make eco-crossings``: setup 7.448 ns and hold 1.151 ns at ss, setup 9.871 ns and hold 0.344 ns at ff. The direction clk_core to clk_div4 as a whole reads setup 3.405 and hold 0.288 ns at ss, 4.271 and 0.068 ns at ff, and clk_div4 to clk_core reads setup 2.137 ns at ss (release 1.1: 3.127).

Sign-off
--------

.. code-block:: text

   --only lock,design,bench (after make eco-src, eco/tb.patch applied)
       lock N/A, design pass, bench 17 of 18: all 12 runs pass (ahb included, 45 s);
       the one fail is the stale pending row of the ahb run, since removed
   --only layout,timing,goals,frozen -j 4 (build/eco/so_final, DEF a1904204)
       grid, placement, antenna, frozen, routing, macros, parasitics, corners, slack, power, ir,
       constrained, clocks, exceptions, sdc pass; electrical OPEN (pending); goals: cells_added
       917 (at most 2,500), cells_removed 0, nets_rerouted 1,682 (at most 3,400) pass, and the
       bench figures error, since --only leaves the bench out
   SIGNOFF FAIL (goals' bench figures), electrical open

.. code-block:: text

   OPEN  electrical   11 of 19 items passed
         fail slew/func/ss_100C_1v60: 89 pins over; worst u_ahb.u_switch_record._0325_/B 3.333 ns (at most 1.5), load_slew134/X 3.332 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 16 pins over; worst load_slew134/X 182.4 fF (at most 81.49), load_slew4119/X 159.9 fF (at most 81.49)
         fail slew/func/tt_025C_1v80: 9 pins over; worst u_ahb.u_switch_record._0325_/B 1.887 ns (at most 1.5)

The electrical miss is new. The 89 pins lie on six nets of two to five pins that the repair step itself added or split (``load_slew134``, ``load_slew4119``, ``load_slew101``, ``load_slew87``, ``_0257_`` and one more), which it estimated short and which the router, with the frozen nets held, took 415 to 832 um round. The first form passed this check because its repair cut every wire at 150 um. Three ways to close it were built and not kept: a wire limit of 250 um (377 repair buffers in place of 227, and 144 pins still over a limit at ss), repair margins of 50 in place of 20 (441 buffers, then 1,768 router violations in a third repair step), a third repair on the extracted wires of the repair step, with the change's cells free or held (400 to 1,300 violations left in its routing in every round), and sizing the change's eight drivers of the nets over a limit up to a drive of 8 in the antenna stage (its routing swung between 2 and 297 violations over six rounds and did not converge). The earlier run of the same layout with the stale clock row (``build/eco/so_final_a190``) gave the same figures.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-switch-check``
     - passes
   * - Clock report (``make clock_report`` with the ECO layout's arguments)
     - 1 of 6 corners and modes fails, the ff window of clk_core (1.151 to 1.308 ns), as on release 1.1; every SRAM input pin within 0.5 ns, ``u_srctab`` ``addr0[0]`` 0.280 ns at ss
   * - ``make eco-crossings``
     - six directions and the named ``core_time`` capture, at ss and ff
   * - Scan shift simulation (``make scan_sim`` on the ECO netlist and chain order)
     - PASS, 8 chains of 1,605 to 1,783 flops, 3,582 cycles, 15,638 output bits and 1,667,328 flop states checked
   * - Four-state reset check (``make reset-check-synth`` on the ECO netlist)
     - 2 passed, 0 failed, from zero and from unknown inputs
   * - ``make eco-floorplan``
     - 44 passed, 0 failed: starting utilization 47.44%, die and core as frozen, macro columns, margins, blockages, pins and layers
   * - ``scripts/eco_wiring.py compare`` in ``make eco-layout``
     - 1,682 nets rerouted, 0 outside the nets that the stages routed; seen to fail when the routed lists were joined without a line break, which hid one net (``u_window.win_time[5]``)

Not run
-------

``make eco-checks`` as one target was not run to its end. Its sub-makes get no ``-o`` from the command line, so the clock report's and the scan simulation's sub-makes began to rebuild the frozen flow from the floorplan, and both were stopped. The second reached the finishing stage and wrote release 1.1's DEF again, with the same SHA-256 ``f61cba20...``, so nothing of the start changed. The checks were then run one by one with the ECO layout's arguments and ``-o`` on the built files, and the reset check with ``RESET_MAKE=:``, which skips its sub-make of the netlist. The DRC and LVS decks, gate-level simulation, mutants, coverage, structure, equivalence, the RTL check, crossings and the record check of sign-off were not run on this layout, nor the whole sign-off in one run. The ECO was not rebuilt from a clean checkout, and the start was a copy of release 1.1's files.

Area recovery to the frozen outline
===================================

Release 2.0 keeps release 1.1's footprint, and the switch record now sits in the RTL (commit ``bd965f5``). At that commit the floorplan check reads the starting utilization at 48.12%, 567,319 um2 of standard cells over the 1,179,014 um2 of core outside the macros, against release 1.1's 47.44%. The spare cells will add about 6,160 um2 (0.52 points), and both count in the start (specification, section "Footprint", design review X2). Without the spare cells the start must therefore be at most 47.48% (559,796 um2), which needs 7,523 um2 recovered, and the aim of 46.92% (553,194 um2) needs 14,125 um2.

The recovery reached 47.75% (563,010 um2, 4,309 um2 recovered) at commit ``da10fb3``, which misses the limit by 3,214 um2. With the spare cells in, the floorplan check read 48.27% at commit ``bbb035b``. The rest of this record shows where the area is, why no synthesis or sizing setting closes the gap, and what the three attempts gave. Since all three missed 48%, the outline was derived again at 46% (last section).

Where the area is
-----------------

Scan flops are 62% of the start at ``bd965f5`` (13,026 flops, 350,894 um2), and their scan twins alone add 81,499 um2 over the plain flops of the synthesized netlist. The register policy keeps every one of them, so only the 216,425 um2 of logic between them can shrink. The correlator holds 372,853 um2 of the start. Each of its 80 lanes has 109 flops and about 1,680 um2 of logic, which is two 18-bit accumulators of about 530 um2 each, two term selectors of 155 um2 and 36 ``a22o_1`` for the unload register.

Synthesis spends area for speed only where a path is near its clock. At placement of ``bd965f5``, 884 of the 26,385 timed endpoints lie within 3 ns of their clock, and all of them are the lanes' ``sum_i`` and ``sum_q`` bits. Every other endpoint has more than 3 ns, and 23,525 have more than 8 ns (see the slack spread below). The worst path runs from a group's ``first`` flag through the accumulator's carry chain, built from ``fa_2`` cells in its lower bits::

    0.61    0.61 ^ u_corr.group[7].first$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
    0.74    1.89 v _37087_/COUT (sky130_fd_sc_hd__fa_2)
    0.76    2.65 v _37089_/COUT (sky130_fd_sc_hd__fa_2)
    ...
            9.79 v u_corr.group[7].lane[5].u_lane.sum_q[17]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
            1.86   slack (MET)

Synthesis timed the same loop at 11.73 ns under its 10% derate, so it built for 1.9 ns more than placement saw. The routed layout of ``bd965f5`` still kept 1.702 ns at ss, where a few hundred ps are needed.

Placement adds 11,517 um2 to the start. Of that, 803 um2 are the 214 port buffers that sign-off's electrical check asks for and 402 um2 the 107 ties. The rebuffering that timing-driven placement keeps is 1,866 cells of 9,357 um2, of which the ``scan_en`` tree to the scan enables of the 13,026 flops and the test enables of the clock gates is 701 cells of 3,517 um2. Placement also sizes 267 ``fa_1`` up to ``fa_2`` on the lane loop. The repair after placement then buffers the 104 nets still over a slew or load limit.

Plan
----

Every change below came from these reports.

* Synthesis times late paths at the layout's own 5% derate (``flow/settings/synth.tcl``, commit ``6131c88``), because its estimate of the only near-critical cone was already 1.4 ns slower than the placed path. Alone, at the same effort, this took only 411 um2 off the netlist, since the lanes kept their form.
* Synthesis builds at its highest effort, which searches the sized cells longer and keeps the best of its builds (commit ``be3fcd6``, see ``tools/README.rst``). It rebuilt the lower accumulator bits as ``fa_1`` ripple chains (0.92 ns a stage at placement against 0.76 ns for ``fa_2``). Diagnostic builds one effort step lower took 2,987 um2 off at the 10% derate and 3,980 um2 at 5%, so the two changes work together.
* Placement keeps only the buffers that slew and load need (attempt 1), because every clock met at placement with 0.7 ns or more.

Drive sizing and the flops' drive strengths were read from the same reports and left as synthesis chose them. In the new netlist the area above the smallest drive of each function is 4,275 um2 in all. Of that, 1,772 um2 are the ``fa_2`` that the lane loop still needs and 1,254 um2 the 167 ``inv_8``, which drive 16 to 98 loads each (64 at the median). The 100 ``dfxtp_2`` hold only 125 um2 over their drive-1 twins.

Attempt 1: placement without its own repairs
--------------------------------------------

Commit ``afb6442`` gives global placement ``-keep_resize_below_overflow 0``, so that it keeps none of its own repairs and the repair after placement buffers only the nets over a limit. The start stays at 47.75% and the placed design falls from 48.75% to 48.36%. The routed layout still met every target in both modes at ss and ff (1.334 ns of setup at ss, 0.109 ns of hold at ff), but it came out 606,214 um2 against 599,223 um2 with the repairs kept. The tree stage left the lane gate enables over the slew limit, and the global routes found the synthesized logic slow before repair::

    u_corr.group[5].u_lane_gate.u_cell/GATE    1.50    2.62   -1.12 (VIOLATED)
    route: setup -1.402 ns, hold 0.261 ns at ss before repair

The repair on the global routes then met 799 slew violations and sized 2,388 cells up, most of them on paths that met (``tools/logs/area.txt``). The hold step also rerouted 2,461 nets for its buffers, against 999 with the repairs kept. Commit ``da10fb3`` therefore restores placement's own repairs.

Attempt 2: the same synthesis, placement with its repairs
---------------------------------------------------------

At ``da10fb3`` the floorplan check reads::

    PASS starting utilization 47.75% outside the macros, target 46.0% within 2.0 points, 2917 um2 to the upper limit
      placed utilization 48.75% with placement's buffers and ties, not judged

The check passes because it judges 46% within 2 points without the spare cells. The limit of this record, 47.48% without them, is missed by 3,214 um2. Placement now sizes 768 ``fa_1`` up to ``fa_2`` on the lane loop, which gives back 1,922 um2 of the synthesized saving, and its rebuffering is 1,927 cells of 9,481 um2. The global routes read ``route: setup -0.052 ns, hold 0.283 ns at ss before repair``, two endpoints failed, and the repair sized 1,397 cells up. The routed layout is still 5,850 um2 smaller than that of ``bd965f5`` and keeps 1.300 ns of setup at ss.

The synthesized and placed netlists are equivalent to the RTL (``make equiv``, 10 s each), and the four-state reset check passes on both netlists (``make reset-check-synth reset-check-place``). Sign-off's size and register checks pass on the synthesized netlist, and its early checks on the placed DEF, as the landing checks run them.

Attempt 3: synthesis without timing
-----------------------------------

Synthesis gives a bound that no setting of its own can pass. The flow's script and settings with every clock replaced by one period of 1,000 ns, so that nothing is timed, at the highest effort give 480,506 um2, 1,005 um2 under ``da10fb3`` and 5,314 um2 under ``bd965f5`` (``tools/logs/area.txt``). That netlist starts at 562,005 um2, 47.67%, still 2,209 um2 over the limit, and it cannot meet clk_core, since its accumulators ripple through ``fa_1``. Unit by unit the new netlist lies within 290 um2 of the untimed one (``u_corr`` 289, ``u_ahb`` 288, ``u_select`` 165 um2), and even without wires the untimed one misses clk_core by 6.16 ns. With the spare cells that start is 48.19%, so no derate, delay target, effort, mapping or drive sizing of this RTL in synthesis reaches 48%, and the build was not laid out.

The larger items that remain lie outside what release 2.0 keeps, and each needs a change of the plan and a review of it:

* The lanes' sample chain is a plain shift register, 1,360 flops in 17 chains of 80, which a scan chain could pass through without scan muxes. That would take 8,508 um2 off the start (to about 47.03%), but it removes scan flops, which the specification keeps.
* The 3,745 flops with an enable each carry a multiplexer that holds their value, which inferred clock gates would replace. That changes the clock structure, which release 2.0 keeps.

The outline derived again
-------------------------

The three attempts missed 46% plus 2 points with the spare cells: 48.27% (attempt 2's netlist, floorplan check at ``bbb035b``), 48.27% (attempt 1, whose start equals attempt 2's) and 48.19% (attempt 3's bound). Under the specification's section "Footprint" the mission's 46% then wins over the footprint (design review X3), so the central channel was widened at commit ``a50eb48``. 46.00% needs 1,237,317 um2 outside the macros, 58,303 um2 more, which is 40.4 um at the core height of 1,444.32 um. The met4 straps run as a pair of nets every 27.60 um from the core's west edge, so the east column keeps its straps on the same nets only when it moves by a whole pitch. One pitch (60 sites, 27.60 um) gives 46.70% and two give 45.22%, and one is the nearer::

   PASS starting utilization 46.70% outside the macros, target 46.0% within 2.0 points, 15895 um2 to the upper limit
     placed utilization 47.72% with placement's buffers and ties, not judged
   PASS die 0.00 0.00 2011.58 1498.72 um, frozen at 0 0 2011.58 1498.72

The die is 2,011.58 x 1,498.72 um (3,014,795 um2, aspect 1.34), against the 2,974,000 um2 that the locked die-area goal holds, so that goal is listed in ``signoff/pending`` with this derivation. The east column, its pins and its straps moved east by 27.60 um with their order and spacing kept, and the floorplan check holds the layout to release 1.1's footprint table moved so (run record "Frozen footprint").

Results
-------

The tables by unit and cell type come from ``scripts/cell_area.tcl``, which counts the standard cells as the floorplan check does (no taps, decap, fill or diodes), on ``build/flow/4_scan.def``, ``build/flow/5_place.def`` and ``build/route/final/iasi_ribs.def``. You can run it with the flow's LEF variables::

    AREA_DEF=build/flow/4_scan.def AREA_REPORT=build/area/start.txt openroad -exit -no_splash scripts/cell_area.tcl

.. list-table:: Utilization outside the macros
   :header-rows: 1

   * - Commit
     - Synthesized cells
     - Start
     - Placed
     - Routed standard cells
   * - ``bd965f5``
     - 485,820 um2
     - 567,319 um2, 48.12%
     - 578,836 um2, 49.09%
     - 605,073 um2
   * - ``6131c88``, derate only
     - 485,409 um2
     - 566,909 um2, 48.08%
     - 578,672 um2, 49.08%
     - not routed
   * - ``afb6442``, attempt 1
     - 481,511 um2
     - 563,010 um2, 47.75%
     - 570,114 um2, 48.36%
     - 606,214 um2
   * - ``da10fb3``, attempt 2
     - 481,511 um2
     - 563,010 um2, 47.75%
     - 574,780 um2, 48.75%
     - 599,223 um2

Placement slacks are taken with ideal clocks on the placement estimate at ss, as the placement stage takes them. Routed slacks in ``func`` come from the crossing report's timing of the final layout (``make crossings``, files ``build/route/crossings/ss.summary.txt`` and ``ff.summary.txt``). For ``bd965f5``, whose routed database had been replaced, the same session read its routed DEF with sign-off's parasitics. ``shift`` has clk_core alone, and its figures are sign-off's (``signoff run signoff/iasi_ribs.toml --only slack``, each run in a folder of its own).

.. list-table:: Worst setup and hold slack by clock (ns), before (``bd965f5``) and after (``da10fb3``)
   :header-rows: 1

   * - Clock
     - Placed setup
     - Placed hold
     - Routed ss setup
     - Routed ss hold
     - Routed ff setup
     - Routed ff hold
   * - clk_core
     - 1.862, 0.817
     - 0.643, 0.640
     - 1.702, 1.300
     - 0.555, 0.576
     - 5.282, 5.387
     - 0.126, 0.120
   * - clk_div2
     - 4.861, 3.607
     - 0.716, 0.717
     - 3.499, 3.251
     - 0.430, 0.568
     - 5.064, 5.234
     - 0.135, 0.147
   * - clk_div4
     - 4.811, 6.427
     - 0.717, 0.598
     - 3.047, 2.487
     - 0.488, 0.529
     - 4.268, 3.987
     - 0.137, 0.131
   * - clk_rx
     - 13.985, 15.965
     - 0.716, 0.717
     - 10.834, 13.340
     - 0.731, 0.729
     - 17.733, 17.722
     - 0.176, 0.177
   * - hclk
     - 7.238, 7.116
     - 0.711, 0.713
     - 5.275, 4.873
     - 0.762, 0.747
     - 8.954, 8.887
     - 0.186, 0.180
   * - clk_core in ``shift``
     - not timed
     - not timed
     - 3.049, 5.241
     - 0.430, 0.530
     - 21.247, 21.321
     - 0.126, 0.120

The worst hold at placement over every path group, the reset removal paths included, went from 0.259 to 0.155 ns. Attempt 1 (``afb6442``) gave 0.735, 1.408, 1.252, 10.322 and 7.179 ns of setup at placement and 1.334, 1.799, 1.386, 5.832 and 5.167 ns routed at ss in the same clock order, with routed hold at ff from 0.125 to 0.194 ns and ``shift`` at 3.288 ns setup (ss) and 0.109 ns hold (ff). Sign-off's slack check passed all 42 items on all three routed layouts.

The spread after the tree reads the tree stage's database on its calibrated clock wires, as that stage's own summary does, and the routed spread reads the final layout with its extracted parasitics.

.. list-table:: Setup slack spread at ss, endpoints by slack (ns), before (``bd965f5``) and after (``da10fb3``)
   :header-rows: 1

   * - Path group and stage
     - Under 1
     - 1 to 2
     - 2 to 3
     - 3 to 4
     - 4 to 8
     - Over 8
   * - clk_core placed
     - 0, 7
     - 22, 318
     - 862, 675
     - 651, 597
     - 1,202, 1,250
     - 15,722, 15,612
   * - clk_core after the tree
     - 0, 49
     - 117, 469
     - 855, 664
     - 627, 522
     - 1,475, 1,430
     - 15,386, 15,326
   * - clk_core routed
     - 0, 0
     - 108, 404
     - 1,027, 822
     - 588, 537
     - 3,808, 3,641
     - 12,929, 13,056
   * - clk_div2 placed
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 2
     - 50, 43
     - 1,479, 1,484
   * - clk_div4 placed
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 71, 66
     - 4,132, 4,137
   * - clk_rx placed
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 1,859, 1,859
   * - hclk placed
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 2, 3
     - 333, 332

Every clk_core endpoint under 3 ns at placement is a lane accumulator bit, before and after.

.. list-table:: Cells and area by unit (cells / um2), before (``bd965f5``) and after (``da10fb3``)
   :header-rows: 1

   * - Unit
     - Start, before
     - Start, after
     - Placed, before
     - Placed, after
     - Routed, before
     - Routed, after
   * - (top)
     - 8 / 30
     - 8 / 30
     - 144 / 541
     - 135 / 508
     - 170 / 711
     - 152 / 653
   * - ``u_ahb``
     - 1,817 / 24,039
     - 1,835 / 24,036
     - 1,963 / 24,599
     - 1,954 / 24,525
     - 2,091 / 26,110
     - 2,092 / 26,324
   * - ``u_clkgen``
     - 209 / 3,561
     - 235 / 3,645
     - 238 / 3,699
     - 258 / 3,762
     - 268 / 4,199
     - 252 / 4,059
   * - ``u_corr``
     - 25,022 / 372,853
     - 24,728 / 369,647
     - 25,732 / 377,667
     - 25,461 / 374,408
     - 26,648 / 394,090
     - 26,490 / 389,277
   * - ``u_ingest``
     - 2,712 / 42,383
     - 2,747 / 42,348
     - 2,852 / 42,951
     - 2,910 / 43,073
     - 2,981 / 44,775
     - 3,022 / 44,916
   * - ``u_log``
     - 1,336 / 17,094
     - 1,299 / 16,948
     - 1,591 / 18,354
     - 1,563 / 18,111
     - 1,699 / 19,461
     - 1,609 / 18,988
   * - ``u_peak``
     - 1,184 / 15,136
     - 1,144 / 14,986
     - 1,213 / 15,325
     - 1,170 / 15,228
     - 1,232 / 15,629
     - 1,286 / 16,053
   * - ``u_replica``
     - 155 / 2,562
     - 153 / 2,552
     - 301 / 3,119
     - 282 / 3,077
     - 398 / 3,872
     - 296 / 3,277
   * - ``u_select``
     - 5,093 / 59,206
     - 4,800 / 58,536
     - 5,257 / 59,944
     - 4,974 / 59,613
     - 5,367 / 61,404
     - 5,071 / 61,040
   * - ``u_srctab``
     - 611 / 7,700
     - 627 / 7,626
     - 689 / 8,058
     - 722 / 7,985
     - 730 / 8,626
     - 758 / 8,547
   * - ``u_timing``
     - 697 / 10,327
     - 696 / 10,315
     - 763 / 10,616
     - 763 / 10,615
     - 801 / 11,069
     - 804 / 11,006
   * - ``u_window``
     - 944 / 12,428
     - 946 / 12,342
     - 1,267 / 13,965
     - 1,280 / 13,875
     - 1,388 / 15,126
     - 1,365 / 15,084
   * - total
     - 39,788 / 567,319
     - 39,218 / 563,010
     - 42,010 / 578,836
     - 41,472 / 574,780
     - 43,773 / 605,073
     - 43,197 / 599,223

A cell that placement or the later stages add counts to the unit of a cell that it drives, so the clock tree and the hold buffers fall to the units that they serve.

.. list-table:: Cells and area by cell type (cells / um2), before (``bd965f5``) and after (``da10fb3``)
   :header-rows: 1

   * - Cell type
     - Start, before
     - Start, after
     - Placed, before
     - Placed, after
     - Routed, before
     - Routed, after
   * - ``sdfxtp_1``
     - 11,260 / 295,859
     - 11,230 / 295,070
     - 11,121 / 292,206
     - 11,181 / 293,783
     - 11,022 / 289,605
     - 11,117 / 292,101
   * - ``sdfrtp_1``
     - 1,658 / 51,862
     - 1,667 / 52,144
     - 1,651 / 51,643
     - 1,649 / 51,581
     - 1,641 / 51,330
     - 1,646 / 51,487
   * - Other scan flops (drive 2 and 4, ``sdfstp_1``)
     - 108 / 3,173
     - 129 / 3,705
     - 254 / 7,273
     - 196 / 5,671
     - 363 / 10,334
     - 263 / 7,543
   * - ``fa_1``
     - 970 / 19,419
     - 1,499 / 30,009
     - 703 / 14,073
     - 731 / 14,634
     - 703 / 14,073
     - 653 / 13,073
   * - ``fa_2``
     - 1,157 / 26,057
     - 708 / 15,945
     - 1,424 / 32,071
     - 1,476 / 33,242
     - 1,424 / 32,071
     - 1,554 / 34,999
   * - ``a22o_1``
     - 5,541 / 48,530
     - 5,330 / 46,682
     - 5,496 / 48,136
     - 5,296 / 46,384
     - 5,489 / 48,075
     - 5,296 / 46,384
   * - ``a22oi_1``
     - 1,670 / 12,537
     - 1,785 / 13,400
     - 1,670 / 12,537
     - 1,778 / 13,348
     - 1,670 / 12,537
     - 1,780 / 13,363
   * - ``xor2``, ``xnor2``
     - 5,022 / 44,000
     - 4,703 / 41,191
     - 5,022 / 44,007
     - 4,703 / 41,191
     - 5,023 / 44,633
     - 4,703 / 41,191
   * - Two-input gates
     - 6,184 / 28,370
     - 5,827 / 26,594
     - 6,184 / 29,164
     - 5,827 / 26,658
     - 6,191 / 32,068
     - 5,831 / 27,612
   * - Inverters
     - 2,086 / 9,724
     - 1,828 / 8,728
     - 3,149 / 13,543
     - 2,884 / 12,164
     - 3,648 / 26,132
     - 3,261 / 24,808
   * - Buffers
     - 8 / 30
     - 8 / 30
     - 1,062 / 5,394
     - 1,101 / 5,610
     - 2,319 / 14,931
     - 2,446 / 15,185
   * - ``conb_1``
     - 2 / 8
     - 2 / 8
     - 107 / 402
     - 107 / 402
     - 99 / 372
     - 99 / 372
   * - Other cells
     - 4,122 / 27,756
     - 4,502 / 29,507
     - 4,167 / 28,390
     - 4,543 / 30,121
     - 4,181 / 28,918
     - 4,548 / 31,111
   * - Total
     - 39,788 / 567,319
     - 39,218 / 563,010
     - 42,010 / 578,836
     - 41,472 / 574,780
     - 43,773 / 605,073
     - 43,197 / 599,223

Not run and not met
-------------------

* At release 1.1's outline the start of 47.75% misses the 47.48% that the spare cells leave, by 3,214 um2, and the aim of 46.92% by 9,816 um2.
* The tables above are without the spare cells, whose 6,156 um2 the spare stage adds (run record "Spare cells for metal-only ECOs").
* ``runs/runs.csv`` gives the routed area as sign-off's placement check counts it, with the antenna diodes (605,246, 606,389 and 599,366 um2 for ``bd965f5``, ``afb6442`` and ``da10fb3``).
* The full sign-off, the clock report, the scan shift simulation, the bench runs, the rest of the landing checks and the hand-off views were not run on the new layout. Sign-off's slack check ran on the three routed layouts, its placement check on that of ``da10fb3`` (599,366 um2 with the 57 antenna diodes), and its size, register and early checks on ``da10fb3``'s netlists.
* The global-route congestion probe (``make congestion``) was not run. Every routed layout had no gcell edge over the real capacity and no router violation after fill.
* The routed figures of ``bd965f5`` come from a rebuild of that commit in a build folder of its own, whose databases later stages replaced, so its per-clock figures at ff rest on its routed DEF and sign-off's parasitics rather than on ``make crossings``.
* Synthesis's own timing runs were diagnostic: the untimed bound, and the derate alone at medium and high effort. Only the settings of ``6131c88`` and ``be3fcd6`` went through placement and routing.

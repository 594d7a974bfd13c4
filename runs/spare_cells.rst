Spare cells for metal-only ECOs
===============================

Release 2.0 places 40 clusters of spare cells before global placement (stage ``3_1_spares``, ``flow/spares.tcl``). The stage cuts the core at every macro edge, finds the free rectangles between the macros and lays a grid of tiles about 200 um on a side over each: three by seven in the central channel, three along each 683 um macro channel and along the strip under the west column, two along the 480 um channels and strip of the east column, and three up the 203 um pocket between ``u_log1`` and ``u_srctab``. Each cluster holds 14 cells (two ``sdfrtp_2``, ``mux2_2``, two each of ``nand2_2``, ``nor2_2`` and ``inv_2``, ``a21oi_2``, ``o21ai_2``, ``xor2_2``, ``buf_4`` and its own ``conb_1``), 153.9 um2, 6,156 um2 in all, fixed on legal sites two sites apart and off the taps. Every gate input and each flop's D is on the cluster's tie, and the gate outputs are open (see Ties).

The spare check (``make check_spares``) found on the placed design of ``e99274d`` and on the routed design of ``484bb90`` that every cell, tie, open output, clock, reset and scan enable is as built, and on the routed design that every spare flop hangs on a leaf of its tree and sits in a chain of that tree::

   check spares: build/route/final/iasi_ribs.def, clusters of build/flow/3_1_spares.spares.tsv, chains build/cts/scan_chains.tsv
   check spares: 44334 logic cells, farthest 140.6 um from a cluster (_29411_)
   check spares: 3121 passed, 0 failed

The scan shift simulation on that routed netlist passed with 13,106 flops in eight chains, the 80 spare flops among them.

Clock tree of each cluster's flops
----------------------------------

In the first form of the stage (``f197981``) each cluster took the tree of most of its 50 nearest flops in a trial placement. That put the flops of the cluster in the west column's lower channel (``spare_03`` at 139, 538 um) and of the strip under it on clk_rx. The clk_rx tree is built from its clock mux as one balanced tree, so the channel cluster, 450 um from every other clk_rx register, stretched the whole tree, and the tree stage balances every root to the latest one::

   cts: balance pass 0, 54 roots from 1.775 to 3.615 ns, aim 3.615 ns
   Error: cts.tcl, 796 cts: no delay and trunk sizing puts clk_core from 3.469 to 3.645 ns inside its window

Release 1.1's tree had balanced 40 roots from 2.011 to 3.073 ns. The trees that are built from a gate or a mux serve only where their registers are, while clk_core's trunk gives a region of free loads a root of its own, so a far cluster costs clk_core nothing but a root. From ``e99274d`` a cluster takes the tree of most flops within 150 um of its centre, and clk_core where none lies so near (the threshold is 20 flops from ``71f2776``, below). The balance then read 66 roots from 1.793 to 3.272 ns and the tree stage met the window.

Routed, that layout still missed the window: clk_core read 2.948 to 3.650 ns at ss (skew 0.702 ns). The eight latest sinks were the flops of four clusters in the north of the lane channel (``spare_23``, ``_24``, ``_26``, ``_27``, 3.647 to 3.650 ns), against 3.129 ns for every other register. The tree stage had put all eight on one root, since they were the only free clk_core loads of that region and lay within its 500 um half-perimeter limit. The root needed 1.6 ns of pad cells, and its leaf net ran 400 um, which the routing stage's clock ECO split behind a weak pad cell. From ``484bb90`` the root span is 250 um, so two clusters 200 um apart take roots of their own.

.. list-table:: Routed clk_core at ss, clock report
   :header-rows: 1

   * - Layout
     - clk_core insertion
     - Skew
     - Roots balanced in the tree stage
   * - Release 1.1
     - 3.088 to 3.373 ns
     - 0.285 ns
     - 40
   * - ``f197981``, nearest 50 flops
     - tree stage stopped
     - n/a
     - 54
   * - ``e99274d``, flops within 150 um
     - 2.948 to 3.650 ns
     - 0.702 ns
     - 66
   * - ``484bb90``, root span 250 um
     - 3.145 to 3.365 ns
     - 0.219 ns
     - 90
   * - ``a50eb48``, wider outline, root span 250 um
     - tree stage stopped
     - n/a
     - 82
   * - ``71f2776``, a root for each spare cluster
     - 3.102 to 3.346 ns (trunk step)
     - 0.244 ns
     - 73

The divided clocks on ``484bb90`` read up to 3.479 ns (clk_div2) and 3.571 ns (clk_div4) at ss, with means 0.12 and 0.20 ns after clk_core's.

The 250 um span did not hold once the area recovery and the wider outline came in. At ``a50eb48`` the trial placement gave four clusters clk_rx (two in the west column's lower channel, two at the south of the lane channel), the clk_rx tree grew from 1.05 to 1.56 ns, and the tree stage stopped with 82 roots balanced from 1.924 to 3.940 ns. With those clusters on clk_core (working copy, not committed) the tree stage split the free clk_core loads into 102 roots at a 250 um span and 94 at 350 um, because the place split takes every free load at once and kept cutting the registers' own groups until the far clusters fit its span. Branch 2, which also drives the clk_rx and hclk muxes, carried 38 roots (7 without spare cells), and the tree stage stopped again::

   cts: balance pass 0, 94 roots from 1.795 to 3.748 ns, aim 3.748 ns
   Error: cts.tcl, 796 cts: no delay and trunk sizing puts clk_core from 3.608 to 3.789 ns inside its window

From ``71f2776`` the spare flops of each cluster take a root of their own, grouped apart from the other free loads, and the span is 500 um again. The same runs also showed that the trial placement differed from the real one near the channels: it put 14 clk_rx flops within 150 um of ``spare_29`` in the west column's lower channel, where the real placement put none. The trial now places as global placement proper does (timing-driven, then legalized, repairs not kept), and a cluster takes a tree only when at least 20 of that tree's flops lie within 150 um of it, clk_core otherwise. The tree stage then balanced 73 roots from 1.690 to 3.445 ns, and the routed layout read clk_core from 3.102 to 3.346 ns at ss (trunk step).

Sign-off settings
-----------------

Sign-off's structure check passed on the routed layout of ``484bb90`` with no entry for the spares (``signoff run --only structure,crossings,equiv,rtl,placement,macros,grid``, 7 of 7 checks). It reports no constant output on them, since the gate outputs drive no net and each flop's output drives the next scan input, so the configuration lists none. Its equivalence and RTL checks passed with the 80 spare flops in the final netlist and not in the synthesized one.

Check on a bad input
--------------------

The check was run on a copy of the placed DEF of ``e99274d`` in which the input ``A`` of ``spare_00_nand0`` was taken off its tie net, and again in the same way on the placed DEF of ``64337a2``, once the ties alternated. Both times it failed and named the pin::

   FAIL spare_00 nand0 A on spare_00_tie
   check spares: 2881 passed, 1 failed

Ties
----

The first whole sign-off of the wider outline (``71f2776``) failed its routing and DRC checks on one cut::

   fail rules/Cut_Spacing/mcon: 1 in .../routing/violations.txt: spare_04_tie_lo at 1876.110 66.640 um
   fail rule/ct.2: 1 of 'ct.2 : min. mcon spacing : 0.19um' at (1876.11, 66.64) in iasi_ribs

The router had dropped mcons on both inputs of ``spare_04_xor2``, which lay on one net, 0.34 um apart centre to centre, and its own check passes cuts of one net. From ``64337a2`` a gate's inputs alternate between the tie's LO and HI outputs in pin order, so no two inputs of a cell share a net, and each flop's D stays low.

Not checked: the distance limit is taken from cell centres to cluster centres in a straight line, not along the wiring; the spare gates' timing is not checked, since their inputs are constant and their outputs open.

Lane restart at 10 ns
=====================

The lanes' sums were the one class of the 3.0 layout that synthesis at 10 ns did not lift above +0.63 ns (run record "Release 3.0 RTL laid out at the 100 MHz grade"). In release 3.0 each group of eight lanes has a ``first`` flag, high in the cycle of a pass's first chip, that clears ``sum`` ahead of the 18-bit add, ``sum <= (sum & ~first) + term + carry``. The flag drives 8 lanes x 36 sum bits, so its fanout tree sits in front of the whole carry chain. On the 3.0 layout at 10 ns the flag took 0.57 ns of the -2.02 ns path, and the rest was nine ``fa_2`` cells in series built for 12.5 ns.

Three forms were built. The correlator alone was synthesized at 10 ns with LANES = 80 and the flow's settings (``make lanes-synth``), and the whole design was synthesized and placed with every stage at 10 ns on four threads.

.. list-table::
   :header-rows: 1

   * - Form
     - Correlator alone: cells, um2
     - Whole design: cells, start
     - Placement, worst clk_core setup (ns)
     - Routed, sign-off at 100 MHz (ns)
   * - 3.0: clear ahead of the add
     - 26,169, 315,952
     - 37,358, 44.42%
     - +0.565
     - +0.630
   * - Select after the add, ``first ? term + carry : sum + term + carry`` (commit ``779bc0d``)
     - 31,517, 342,532
     - 41,838, 47.29%
     - +0.508
     - not routed
   * - Clear after the add one cycle early, ``sum <= (sum + term + carry) & ~restart`` (commit ``36e7444``)
     - 26,386, 313,766
     - 37,960, 44.59%
     - +1.420
     - +1.232

The select form needs its two added sums kept as nets, since synthesis otherwise shares one adder between the arms and puts the flag back in front of it, and the second adder of each of the 160 accumulators costs 26,580 um2 (2.3 points of start) for no gain at placement. The clear after the add keeps one adder: each group's flag, renamed ``restart``, comes from ``first_stage[1]``, one cycle ahead of the first chip, and clears the finished sum in the last fill cycle, so its fanout tree runs beside the carry chain. The sums are 0 one cycle earlier than in 3.0 and equal from the first chip on, and the copy into the unload registers comes N - 1 cycles after the clear at the earliest. Its worst lane path now starts at a group's ``carry`` register, and the worst clk_core path of the placement moved to the 32-bit round timer.

Checks: the locked bench's 28 runs, the gating bench and the grade bench pass in Verilator on the clear-after-add form. Its registers differ from 3.0's for one cycle, so the correlator is proved equal to 3.0 by a sequential proof, a miter of both correlators at 80 lanes with every output compared in every cycle, by k-induction at depth 2 on smtbmc with Z3 (``make lanes-seq``, PASS in 908 s; 8 lanes in 5 s). With ``restart`` taken from ``first_stage[0]``, or a carry dropped from the add, the induction stays open and the target fails (80 lanes in 47 to 50 s, 8 lanes in 3 s), and a bounded run at 8 lanes finds the early restart as a register difference at step 19. The proof holds ``scan_en`` at 0; with it high, sums that a reset left different need not be cleared, and that case was not run. No fault was run to an output difference, since a pass is about 1,100 cycles deep.

Clock trunk trial on the routed layout
======================================

The routed 80-lane layout (``route_lanes80``) passes sign-off, but the project's clock report on it, with extracted parasitics, puts clk_core at 3.909 to 4.386 ns at ss against the 3.0 to 3.5 ns window, and both divided clocks above 4.0 ns. The tree had been built to the 3.2 ns aim on placement estimates, which see about half the routed wire capacitance.

The slowest register path at ss on the routed layout reads, from the port: two delay cells 0.49 ns, three trunk stages 300 um apart 1.05 ns, two tree levels to the lane gate 0.96 ns, the lane gate 0.45 ns and three levels below it 1.22 ns (4.24 ns). So the trial took out what the estimates had added and shortened the trunk: trunk stages up to 450 um apart (two stages) and an aim of 2.5 ns at the tree, which adds no delay cell. It was built in a scratch copy from an empty build folder with ``make gds`` and not committed.

.. list-table:: Insertion at ss on the routed layout, extracted parasitics (ns)
   :header-rows: 1

   * - Clock
     - Committed tree, min to max
     - Committed skew
     - Trial, min to max
     - Trial skew
   * - clk_core
     - 3.909 to 4.386
     - 0.476
     - 3.540 to 4.011
     - 0.471
   * - clk_div2
     - 4.037 to 4.383
     - 0.346
     - 3.673 to 4.475
     - 0.801
   * - clk_div4
     - 3.978 to 4.478
     - 0.500
     - 3.618 to 4.122
     - 0.504

The trial brought clk_core's mean from about 4.1 to 3.70 ns, but it still misses the window, and clk_div2's skew rose to 0.801 ns: with two trunk stages the tree builder buffered the trunk's end net and left the clk_div2 gate behind a leaf buffer, so part of clk_div2 arrives late. The trial was dropped and the committed tree stays. A tree that meets the window after routing needs its insertion judged on wires scaled to the extraction (as the routing stages already do) and the divider gates held on the trunk's own net; that is open. At ff the trial read 1.281 to 1.408 ns for clk_core, still far below 3.0 ns (R2).

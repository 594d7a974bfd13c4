Clock report on bad inputs
==========================

``scripts/clock_report.tcl`` was run on two inputs that must fail, to show that each of its checks can.

Database without a tree
-----------------------

The stitched database holds no clock tree, so every clock pin hangs on an unbuffered net. The report ran on it at both corners with ``make clock_report CLOCK_DB=build/cts/6_stitch.odb``, and failed with exit code 1 at each::

    clk_core    9137   3.481   9.033  10.298   6.816
    FAIL clk_core insertion 3.481 to 10.298 ns, outside 3.0 to 3.5 ns
    FAIL clk_div2 insertion up to 11.068 ns, over 4.0 ns
    FAIL clk_div4 mean 18.655 ns lies +9.622 ns from clk_core's, over 0.6 ns
    FAIL clk_core skew 6.816 ns, over 0.6 ns
    clock report: ss, 8 failed

Clock-path slew limit
---------------------

The functional constraints set no clock-path slew limit, so the report lists only the largest slew of each clock network. A copy of them in ``build/cts/bad`` adds ``set_max_transition -clock_path 0.25`` on every clock, and the report ran with it on the repaired database (``FUNC_SDC=build/cts/bad/clock_slew_limit.sdc``). It then printed the slew at each of the 15,211 clock-network pins and failed at ss on the two pins of one clk_div2 tree net::

    slew clk_core   0.275 clkbuf_3_0_0__00386_/X
    FAIL clk_core network, 2 of 14016 pins over the clock-path slew limit of 0.250 ns, largest 0.275 ns at clkbuf_3_0_0__00386_/X
    PASS clk_rx network, 1022 pins within the clock-path slew limit of 0.250 ns, largest 0.243 ns

.. list-table::
   :header-rows: 1

   * - Input
     - ss
     - ff
   * - ``build/cts/8_cts.odb``
     - pass
     - fail, clk_core insertion (R2)
   * - ``build/cts/6_stitch.odb``, no tree
     - fail, 8 checks
     - fail, 8 checks
   * - ``build/cts/8_cts.odb`` with a 0.25 ns clock-path limit
     - fail, 2 pins over
     - fail, clk_core insertion (R2); slews pass

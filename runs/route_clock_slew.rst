Clock-pin slew on the routed layout
===================================

The first whole sign-off of the routed layout failed the clock-pin slew limit of 150 ps at tt on 17 register clock pins, by at most 1.7 ps::

    FAIL  clocks       20 of 22 items passed, 164 s
            fail slew/func/tt_025C_1v80: 151.71 ps (at most 150), u_corr.group[3].lane[7].u_lane.sum_q[11]$_DFF_P_/CLK; 17 of 12566 pins over

Diagnosis
---------

The clock tree aims its leaves at 150 ps at ss on placement estimates, which see half of the wire capacitance that the routed layout has (see ``route_timing``). The worst pins hang on leaf nets of 0.11 pF of wire with 14 or 15 pins, each driven by a ``clkbuf_16``, so the driver cannot grow. On one of them the buffer stands at (727.7, 954.7) and its registers at about (293, 997), in the channel between ``u_window0`` and ``u_replica``.

Two non-default rules were tried on those nets first, from the same routed database: double width on met3 and met4 raised the register pins over 150 ps at tt from 17 to 48, and double spacing to 73. Both rerouted the nets on longer paths.

Fix
---

A clock ECO at tt finds every clock net with a register clock pin over 140 ps. It cuts the net's pins into two halves across their wider spread, moves the buffer to the middle of one half, and puts a copy of the buffer, fed from the same net, at the middle of the other. Both halves keep one buffer stage, and only the clock nets touched are routed again. The hold ECO at ff follows it.

.. list-table::
   :header-rows: 1

   * - Layout
     - Register and macro clock pins over 150 ps at tt
     - Worst (ps)
   * - Before the clock ECO
     - 17
     - 151.7
   * - Split at the nearer half, buffer left in place
     - 3
     - 150.5
   * - Split into halves by place, both buffers moved, macro pins too
     - 0
     - 142.5
   * - Same, macro pins left out (committed)
     - 0
     - 142.2

The first row is sign-off's count, the others were measured on OpenROAD's extraction at tt, and sign-off's ``clocks`` check passed on the committed layout (``PASS clocks 22 of 22 items passed``).

With the macro pins in, the ECO also moved the buffer of ``u_log0``'s clock beside the macro. That lengthened the net above it, which feeds two other leaves, and raised clk_div4's skew at ss from 0.500 to 0.658 ns, over the 0.6 ns of the clock report. Sign-off does not count macro clock pins, so the committed ECO leaves them out: it splits 7 nets, and clk_div4's skew stays at 0.506 ns. The SRAM clock pins read up to 225 ps at tt. Clock gates' own clock pins stay over 150 ps too (up to 276 ps at the lane gates), which sign-off does not count among register clock pins either.

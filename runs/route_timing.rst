Timing of the routed layout
===========================

The clock tree database met setup by 0.687 ns at ss on placement estimates. Three routed runs then showed what the estimates and the stage's own extraction missed, and each led to a change in the routing stages.

Wire estimates at global route
------------------------------

The first routed layout, timed on the extracted wires at ss, missed setup on clk_core by 0.203 ns (TNS -0.737 ns), where the global routes had shown 0.638 ns of slack. The worst path runs from ``u_corr.group[7].first`` through the eight-bit carry chain to ``u_corr.group[7].lane[7].u_lane.sum_q[17]``, and its carry output drove 0.08 pF.

The estimates took the technology LEF's capacitance. Over 4,299 nets, the kit's max rules extracted 2.03 times the wire capacitance that the estimate on the global routes gave (median 2.10). Each routing layer now takes 2.03 times the LEF's capacitance for the estimates at global route, and the stage repairs slew, load and setup there before detailed routing. The routed figure with the LEF's capacitance comes from the routing tool's own extraction, and the one with the scaled capacitance from OpenROAD's, which gives about 5% less.

.. list-table::
   :header-rows: 1

   * - clk_core setup at ss (ns)
     - LEF capacitance
     - Scaled capacitance
   * - Global routes, before repair
     - 0.638
     - -0.385
   * - Global routes, after repair
     - not repaired
     - 0.726
   * - Routed, extracted
     - -0.203
     - 0.903

Slew and load
-------------

Sign-off's ``slack,electrical`` on the next layout passed setup (0.919 ns) and failed the slew limit of 1.5 ns on 811 pins at ss (worst 2.942 ns at ``u_timing.event_seen``) and the load limit on 222 drivers::

    fail slew/func/ss_100C_1v60: 811 pins over; worst u_timing.event_seen$_DFF_PP0_/SCD 2.942 ns (at most 1.5), _35125_/A2 2.923 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 222 pins over; worst rebuffer694/X 520.8 fF (at most 353.4), _27916_/X 337.4 fF (at most 195.9)

The placement and tree stages had repaired against half the real wire capacitance. Repair of slew and load on the scaled global routes mended 635 slew and 616 load violations with 442 buffers and 356 resized cells, and ``electrical`` passed from then on.

Hold at the ports
-----------------

Hold then failed on one path, from ``scan_in[1]`` to a lane register's scan input, by 0.074 ns at tt and 0.065 ns at ff, while the stage's own timing at ff showed 0.14 ns of slack on it. Two things differed from sign-off:

* Sign-off's timer found no wires for the scan input buffers (``net scan_in\[1\]_buffer not found`` in its log), whose names hold a bus index inside them. It timed their 0.12 pF nets at 2 fF.
* The routing tool's own extraction gave 5% more capacitance in sum than OpenROAD's with the same rules, and put clock arrivals at ff up to 0.2 ns away from it. The input budgets count from the mean clock arrival, so the port's reference register and its slack moved too.

The global-route stage now renames such objects (16 on the committed tree), and the routed ECOs and the crossing report read OpenROAD's SPEF of the stage's DEF, which equals sign-off's. A hold ECO at ff pads the hold paths to 0.05 ns of margin. It found two endpoints below the margin and added 723 hold buffers in all (751 on the committed tree), most of them on endpoints that met hold narrowly.

.. list-table::
   :header-rows: 1

   * - Sign-off ``slack,electrical``
     - Setup at ss (ns)
     - Worst hold (ns)
     - Slew pins over
     - Load pins over
   * - Repair at global route on setup only
     - 0.919
     - -0.074 (tt)
     - 811
     - 222
   * - With slew and load repair, hold ECO on the stage's extraction
     - 0.902
     - -0.037 (ff)
     - 0
     - 0
   * - With the names changed and the hold ECO on OpenROAD's SPEF
     - 0.902
     - 0.068
     - 0
     - 0

The three corners were checked by sign-off alone. Slacks into and out of the SRAMs rest on their typical view and are estimates.

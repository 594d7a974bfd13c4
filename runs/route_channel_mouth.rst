Channel blockages
=================

The global route of the 80-lane layout with the fixed outline (commit ``d4c3716``, ``make place route_global``) left 5 gcell edges over the adjusted capacity and none over the real one. Two lay in the channel between ``u_log1`` and ``u_srctab``, at x = 1,538.7 to 1,545.6 um, 10 to 17 um beyond the end of the 50 um soft blockage at its mouth (1,478.90 to 1,528.90 um). The other three lay in the channel between ``u_log0`` and ``u_log1``, at x = 1,331.7 to 1,338.6 um, just beyond the end of its blockage (1,275.58 to 1,325.58 um). The router's tightest area was the first of them, at 119% of what detailed routing can fill, with 2.5% of the die over 100%.

Cause
-----

Global placement spread the cells over all the free area at a density of about 0.58, and the channels beyond the 50 um blockages took their share. Their nets all leave the channel through its mouth, which also carries the port nets and the macros' pin nets, and the edges over capacity lie where that traffic meets the first cells beyond each blockage. The placed design held the following cells in the four channels between macros (cell area over the whole channel, mouth to core edge):

.. list-table::
   :header-rows: 1

   * - Channel
     - Cells before
     - Area before
     - Cells after
     - Area after
     - Port buffers
   * - ``u_window0`` to ``u_replica``
     - 1,511
     - 38.8%
     - 72
     - 0.6%
     - 0
   * - ``u_replica`` to ``u_window1``
     - 1,341
     - 42.8%
     - 139
     - 1.6%
     - 25
   * - ``u_log0`` to ``u_log1``
     - 1,505
     - 39.7%
     - 125
     - 1.9%
     - 38
   * - ``u_log1`` to ``u_srctab``
     - 624
     - 25.1%
     - 130
     - 1.8%
     - 62

Fix
---

A soft blockage now covers each channel between two macros from its mouth to the core edge (commit ``37eccc1``). The channels below the columns reach the die edge and keep their 50 um blockages. The cells then need about 0.665 of the free area, so the placement density goes from 0.60 to 0.68, which the placer would otherwise raise by itself with a warning. Port buffers and a few repair and tie cells are still legalized into the channels, as the table shows. The floorplan check now wants each channel between two macros covered over its whole length. On the placed DEF of commit ``d4c3716`` it fails::

    FAIL soft blockage over the channel between u_window0 and u_replica, 25.30 to 708.40 um
    FAIL soft blockage over the channel between u_replica and u_window1, 25.30 to 708.40 um
    FAIL soft blockage over the channel between u_log0 and u_log1, 1275.58 to 1958.68 um
    FAIL soft blockage over the channel between u_log1 and u_srctab, 1478.90 to 1958.68 um
    40 passed, 4 failed

Other extents were tried first, with the blockage depths read from the environment by a temporary edit of the floorplan script that was not committed. Shorter blockages moved the overflow deeper into the channel, and blocking some channels moved it to the others:

.. list-table::
   :header-rows: 1

   * - Soft blockages
     - Density
     - Edges over the adjusted capacity
     - Where
   * - 50 um into every channel (before)
     - 0.60
     - 5
     - ``u_log1`` to ``u_srctab`` and ``u_log0`` to ``u_log1``
   * - 150 um into every channel
     - 0.60
     - 5
     - mouth of ``u_log1`` to ``u_srctab``
   * - 250 um into every channel
     - raised to 0.62 by the placer
     - 11
     - east end of ``u_log1`` to ``u_srctab``, beside the DPLL pins
   * - whole length of ``u_log1`` to ``u_srctab`` only
     - 0.60
     - 4
     - ``u_window0`` to ``u_replica``
   * - whole length of both east channels
     - raised to 0.61 by the placer
     - 5
     - ``u_window0`` to ``u_replica``
   * - whole length of the four channels between macros
     - raised to 0.66 by the placer
     - 2
     - west edge of ``u_srctab``
   * - whole length of all six channels
     - raised to 0.71 by the placer
     - 2
     - macro corners at the mouths
   * - whole length of the four channels between macros (committed)
     - 0.68
     - 2
     - outside the channels

Three draws of global placement (its random seed, set by a temporary edit of the placement script) gave the same picture. The default draw is seed 1.

.. list-table::
   :header-rows: 1

   * - Seed
     - Edges before
     - Edges after
     - Setup before repair, before and after (ns)
     - Setup after repair, before and after (ns)
   * - 1
     - 5
     - 2
     - -0.398, -0.025
     - 0.715, 1.366
   * - 2
     - 8
     - 3
     - -0.527, -0.998
     - 0.973, 1.187
   * - 3
     - 7
     - 1
     - -0.706, 0.994
     - 0.668, 0.994

In every draw with 50 um blockages the router's last report kept edges in the channel between ``u_log1`` and ``u_srctab``. With the committed blockages it kept none in any channel between macros.

Results
-------

The figures come from ``make place route_global detail`` on commit ``d4c3716`` (before) and ``37eccc1`` (after), at the default draw. The router's tables are in ``tools/logs/channels.txt``. Every layer had 0 edges over the real capacity in both runs, since the route stage counts them and stops on any.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Edges over the real capacity
     - 0
     - 0
   * - Edges over the adjusted capacity, met1 / met2 / met3 / met4
     - 4 / 1 / 0 / 0
     - 1 / 1 / 0 / 0
   * - Usage of the adjusted capacity, met1 / met2 / met3 / met4
     - 26.2% / 43.8% / 31.7% / 18.6%
     - 22.7% / 40.1% / 29.4% / 18.2%
   * - Tightest area of the global route
     - 119% at (1,531.8, 483.0), channel between ``u_log1`` and ``u_srctab``
     - 110% at (1,476.6, 110.4), mouth of the channel below ``u_srctab``
   * - Global-route wire length
     - 3,141,277 um
     - 2,898,613 um
   * - Setup at ss after placement, ideal clocks
     - 0.741 ns
     - 0.967 ns
   * - Setup at ss on the global routes, before and after repair
     - -0.398, 0.715 ns
     - -0.025, 1.366 ns
   * - Hold at ss on the global routes after repair
     - 0.352 ns
     - 0.384 ns
   * - Router violations after detailed route
     - 0
     - 0
   * - Detailed wire length, vias
     - 2,199,157 um, 390,325
     - 1,985,217 um, 379,586
   * - Utilization outside the macros, placed
     - 46.87%
     - 46.66%
   * - Standard cells without taps, after the routed hold step
     - 579,020 um2 (run record "Routed 80-lane layout and its sign-off")
     - 572,842 um2

The congestion probe on the placed design (``make congestion``), which routes with the router's adjustments, gives the real capacity layer by layer:

::

    before                                                   after
    congestion: real capacity, met1 usage 19.50%, 0 edges over   congestion: real capacity, met1 usage 17.03%, 0 edges over
    congestion: real capacity, met2 usage 29.19%, 0 edges over   congestion: real capacity, met2 usage 26.98%, 0 edges over
    congestion: real capacity, met3 usage 29.17%, 0 edges over   congestion: real capacity, met3 usage 27.15%, 0 edges over
    congestion: real capacity, met4 usage 13.67%, 0 edges over   congestion: real capacity, met4 usage 12.34%, 0 edges over
    congestion: 3 gcell edges over the adjusted capacity         congestion: 1 gcell edges over the adjusted capacity

The two edges that remain are each one track over the adjusted capacity, and neither lies in a macro channel. The one that the router's last report keeps, after repair, is at (1,248.9, 565.8) in the central channel, 20 um west of the south-west corner of ``u_log1``. The adjustments hold back 15% of met1 and 25% of met2 there, no edge is over the real capacity, and detailed routing ended without a violation, so they are harmless.

Clock tree
----------

The shorter wires changed the tree. On placement estimates clk_core's mean insertion at ss fell from 3.261 to 3.156 ns and its skew from 0.115 to 0.075 ns, and the tree took one delay cell on the trunk where it had taken two. After routing, ``make gds`` and the clock report on the extracted final layout gave:

.. list-table::
   :header-rows: 1

   * - Clock at ss
     - Before (open item in ``signoff/pending``)
     - After
   * - clk_core insertion
     - 3.909 to 4.386 ns
     - 3.678 to 4.181 ns, skew 0.503 ns
   * - clk_div2, clk_div4 insertion
     - up to 4.383 and 4.478 ns
     - up to 4.128 and 4.115 ns
   * - clk_core insertion at ff
     - 1.454 to 1.589 ns
     - 1.333 to 1.485 ns

The clock report still fails at both corners, closer to the window at ss.

Sign-off timing
---------------

``make gds`` on each commit and then ``signoff run signoff/iasi_ribs.toml --only slack,electrical`` on its final layout, each with its own ``--out`` folder, gave::

    before:  PASS  slack        42 of 42 items passed
             figures: period_ns=12.5 setup_slack_ns=0.89974 hold_slack_ns=0.069487
    after:   FAIL  slack        41 of 42 items passed
             fail hold/shift/ff_n40C_1v95: -0.008696 ns (at least 0), rx_q[1] to u_ingest.port_q[1]$_DFF_P_/D; 2 of 37984 endpoints miss, by 0.01277 ns in all
             figures: period_ns=12.5 setup_slack_ns=1.5154 hold_slack_ns=-0.008696

The electrical check passed on both. Setup gained 0.62 ns, but hold in ``shift`` at ff now misses by 8.7 ps at two ``rx_q`` inputs. The shift-mode input budget counts from the mean clk_core arrival, which fell from 1.426 to 1.324 ns at ff with the shorter tree, while the clk_rx registers behind the scan clock mux see clk_core at 1.570 ns (before 1.646 ns). The port buffer of ``rx_q[1]`` is a ``buf_2`` of 0.13 ns, and before the change the worst such input had a delay buffer of 0.29 ns. The hold step of the routed ECOs times ``func`` alone, so it never repairs these inputs. This miss is open: it needs the hold step to time ``shift`` as well, or a longer port path on the clk_rx inputs, and neither is part of this change.

Not checked
-----------

The whole sign-off (DRC, LVS, antenna, power grid, IR drop, routing, goals) was not run on the new layout, only the slack and electrical checks. The README's figures, the routed layout picture and the clock report's open item still describe the layout before this change.

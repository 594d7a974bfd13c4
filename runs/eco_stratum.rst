Release 2.1 metal-only ECO
==========================

Release 2.1 changes two rules of selection on the routed 2.0 layout (DEF ``4f945104d2de150d``) with spare cells alone: a source of stratum 15 is never qualified, and ``quiet_rounds`` restarts only at a round whose end updates the steering word. The change is ``flow/eco_stratum.tcl`` (``make eco-layout``), and the figures below come from its first complete build in the working tree of ``b1506b7``, which later builds repeated.

What the script found
---------------------

The script finds each net and pin by query and stops unless each query returns exactly what it expects. Four queries needed a second try before they ran through, each for a reason of the database rather than of the design:

* A register is found by the net on its Q, and the names of its flop and net hold brackets, which Tcl's ``string match`` reads as a set. The prefix is now compared as a string.
* The clock trees pass ``clkdlybuf4s25_1`` delay cells on the clk_core trunk, the clk_rx and hclk muxes, and the ``clk_core`` port, which the walk to a tree's root did not take at first.
* The spare cells and their tie nets are dont_touch (``ODB-0370`` on the first disconnect), so the script lifts it for the edit and sets it again after.

It then reported::

   eco: selection load of u_timing.enabled is _37991_/C (and3_1)
   eco: quiet restart on _01869_ (4 loads), enter_holdover on _54820_/A, steering update at round end on _02565_
   eco: 8 spare clusters on the tree of u_clkgen.u_div4_gate.u_cell
   eco: cluster spare_07, 115.2 um on average from 6 cells
   eco: spare_07_o21ai (o21ai_2) wired: A1 eco_stratum_low_n A2 eco_stratum_high_n B1 u_timing.enabled Y eco_qualified_n
   eco: _37991_/C moved from u_timing.enabled to eco_qualified
   eco: cluster spare_06, 94.5 um on average from 6 cells
   eco: spare_06_inv1 (inv_2) wired: A _02565_ Y eco_quiet_restart_n
   eco: 16 nets to route

The holdover rule needs the inverse of round_end and steer_update, which the 2.0 netlist already has as the steering word's hold term (``_02566_``, an ``inv_6`` that drives 37 pins). That net carries met4 (two segments and four ``M3M4`` vias), so moving five pins onto it would have rerouted it and changed met4 (design review Y4). The script takes the inverter's input ``_02565_``, which carries no met4, through a spare ``inv_2`` instead, so the holdover rule costs one spare cell where the plan allowed about two. The qualification takes the four cells that the plan named.

Routing
-------

The 16 nets are 5 new nets and 11 whose pins changed (the four stratum registers' outputs, ``u_timing.enabled``, ``_02565_``, the two nets that lost loads and the three tie nets). The first route session stopped before routing::

   [ERROR GRT-0029] Pin u_srctab.u_srctab.u_macro/dout1[0] does not have geometries below the max routing layer (met3).

With the signal layers set to met1 to met3, the global router still took every unwired net of the layout, 194 single-pin nets: 192 on SRAM pins, whose pins lie on met4, an unused carry output and the unread ``ahb_htrans[0]`` port. The wiring script now holds unwired nets too (``--hold-unwired``), so the session sees only the 16 nets of the change. The second session routed them with no violation and no held net given back::

   eco wiring: none of the 16 nets to route carries wiring on via3,met4,via4,met5
   eco wiring: 46019 nets held as special wiring, 16 signal nets left, 16 of them to route, 0 given back for 0 pins that they shut in
   eco route: 0 router violations, 0 held nets among them
   antenna check: 0 nets and 0 gate pins over a limit
   finish: 0 supply pins left unconnected
   finish: 0 router violations after fill
   eco wiring: 16 nets rerouted: 5 new, 11 with other pins, 0 with the same pins and other wiring; 0 removed
   eco wiring: 0 rerouted nets outside the 16 that the ECO routed

The whole ECO, from the 2.0 database to the GDS and the three SPEF files, took 2 min 0 s on four threads.

.. list-table:: Signal wire length by layer (``scripts/eco_wiring.py lengths``), um
   :header-rows: 1

   * - Layer
     - 2.0 layout
     - 2.1 layout
     - Change
     - The 16 nets in 2.1 (the 11 old ones in 2.0)
   * - met1
     - 735,199.4
     - 734,982.3
     - -217.1
     - 62.7 (279.8)
   * - met2
     - 729,283.6
     - 729,683.6
     - +400.0
     - 633.2 (233.1)
   * - met3
     - 423,608.9
     - 424,229.5
     - +620.6
     - 692.9 (72.2)
   * - met4
     - 252,957.2
     - 252,957.2
     - 0
     - 0 (0)
   * - All
     - 2,141,049.1
     - 2,141,852.7
     - +803.6
     - 1,388.7 (585.2)

Checks of the change
--------------------

* Sign-off's ``frozen`` check passed its nine items with ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and ``nets_rerouted`` at 16, and its ``equiv`` and ``rtl`` checks proved the ECO netlist equal to the 2.1 RTL's resynthesis (39,241 cells) and to the 2.1 RTL.
* ``make eco-equiv`` proved the resynthesis (9 s) and the ECO layout's netlist (27 s) equal to the 2.1 RTL.
* ``make eco-masks`` compared all 51 layers of the two GDS files: li1, mcon, met1, via, met2, via2 and met3 changed, and every other layer, via3, met4, via4 and met5 among them, is unchanged. The li1 and mcon changes are the ``L1M1`` vias of the new pin connections. Given only li1 and met1 as changeable, the comparison failed on mcon, via, met2, via2 and met3.
* The scan shift simulation passed on the ECO netlist, with the four stratum flops holding 1111 together in 94 of its 3,294 cycles. On a copy of that netlist with the Y2 fault put in (the scan input of ``u_select.selected_qualified`` moved from ``u_timing.enabled`` to ``eco_qualified``), it failed::

     scan shift: cycle 1639 chain 5 position 1369 holds 0, expected 1

* The spare check passed its 3,127 items with the five used cells named by the ECO's list, each wired off its tie with a loaded output.
* The clock report gave the 2.0 figures, as the trees are unchanged: clk_core 3.192 to 3.439 ns at ss, and 1.181 to 1.310 ns at ff, the miss of design review R2.

Not run on this build: the hand-off views, which the release run builds (run record "Release 2.1 sign-off run").

Hand-off views of the routed layout
===================================

``make handoff`` was run on a copy of the routing stage's final database, routed from the clock-tree database at 80 lanes, in ``build/handoff/input``::

    make handoff HANDOFF_DB=build/handoff/input/7_final.odb \
        HANDOFF_DEF=build/handoff/input/iasi_ribs.def HANDOFF_GDS=build/handoff/input/iasi_ribs.gds

The six layout sessions took 42 s on four threads. Every view was written, and the checks passed except one, on the netlist::

    handoff: ss_100C_1v60 worst setup slack -0.254 ns, worst hold slack 0.434 ns
    handoff: tt_025C_1v80 worst setup slack 4.014 ns, worst hold slack 0.168 ns
    handoff: ff_n40C_1v95 worst setup slack 4.276 ns, worst hold slack 0.079 ns
    views: PASS lef 236 signal pins on met1 to met4, VPWR and VGND on met5, size 1983.98 by 1498.72 um as the die
    views: PASS lib/ss_100C_1v60 236 ports, clocks on clk_core, clk_rx, hclk, budget arcs on 211 bits, clk_core tree up to 4.1276 ns
    views: PASS lib/tt_025C_1v80 236 ports, clocks on clk_core, clk_rx, hclk, budget arcs on 211 bits, clk_core tree up to 2.24301 ns
    views: PASS lib/ff_n40C_1v95 236 ports, clocks on clk_core, clk_rx, hclk, budget arcs on 211 bits, clk_core tree up to 1.46921 ns
    views: FAIL netlist has nets named as instances, whose SPEF nodes read as instance pins (5): clk_core_delay_0, clk_core_delay_1, clk_core_trunk_0, clk_core_trunk_1, clk_core_trunk_2
    views: PASS spef/ss_100C_1v60 236 ports, 42866 nets
    views: PASS sdc/func clocks clk_core, clk_rx, hclk, dividers clk_div2, clk_div4, delays on 231 ports
    views: PASS sdc/shift clocks clk_core, dividers none, delays on 232 ports
    views: 1 checks failed

The 211 budgeted bits are the 236 port bits less the 18 scan ports, the three clocks, the three resets and ``ahb_htrans[0]``. The minimum clk_core period that the models give is 12.754 ns at ss, 6.468 ns at tt and 4.012 ns at ff, which agrees with the slack at ss. Timing next to the SRAMs in these figures rests on their typical-only view and is an estimate.

Trunk nets named as their buffers
---------------------------------

The clk_core trunk is built with each buffer and its output net under one name (``clk_core_trunk_2`` is both). In the SPEF, the nodes of such a net are written as ``NET:N``, which OpenSTA reads as a pin of the instance of that name. It warns 292 times, ``pin clk_core_trunk_2:3 not found``, and drops those wires. The same ss SPEF read with the hand-off netlist and SDC gives these figures for the last trunk net:

.. list-table::
   :header-rows: 1

   * - Reader
     - Wire capacitance of ``clk_core_trunk_2``
   * - The layout tool, on the routed database
     - 0.1010 pF
   * - OpenSTA, on the hand-off netlist
     - 0.0000 pF

The timing models are written in the layout tool's session and are not affected. The SPEF, as a view for another timer, is. The fix belongs in the trunk builder, which must give each net a name that no instance has. The check now fails the hand-off on any such name, so the views are not handed over until the trunk is rebuilt.

Bad inputs
----------

Two inputs that must fail were checked, to show that the checks can.

A copy of the same database without the ``rx_valid`` terminal went through ``make handoff HANDOFF=build/handoff/bad/no_port HANDOFF_DB=build/handoff/bad/no_rx_valid.odb``. Every view but the GDS lacked the port, and make stopped with exit code 2 after ten failures on the port and the one on the trunk names::

    views: FAIL lef lacks RTL ports (1): rx_valid
    views: FAIL lib/ss_100C_1v60 lacks RTL ports (1): rx_valid
    views: FAIL netlist lacks RTL ports (1): rx_valid
    views: FAIL spef/ff_n40C_1v95 lacks RTL ports (1): rx_valid
    views: FAIL sdc/func gives ports no delay (1): rx_valid
    views: 11 checks failed

A copy of the views in ``build/handoff/bad/corners`` had the tt model emptied, the ss model copied over the ff one, and every ``hclk`` arc of the ss model turned to ``clk_rx``. ``make check_views HANDOFF=build/handoff/bad/corners`` failed with seven checks on the models and the one on the trunk names::

    views: FAIL lib/ss_100C_1v60 lacks arcs of the port budgets (138): ahb_haddr[0] (hclk hold_rising), ...
    views: FAIL lib/ss_100C_1v60 has arcs to other clocks than the budget's (172): ahb_haddr[0] (clk_rx hold_rising), ...
    views: FAIL lib/tt_025C_1v80 empty: build/handoff/bad/corners/iasi_ribs_tt_025C_1v80.lib
    views: FAIL lib/ff_n40C_1v95 is at 1.60 V and 100.0 C, not at the corner's 1.95 V and -40 C
    views: FAIL lib/ff_n40C_1v95 clk_core tree 4.1276 ns is not shorter than 4.1276 ns at ss_100C_1v60

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Routed database, copy in ``build/handoff/input``
     - fail, 5 trunk nets named as instances
   * - Same, without ``rx_valid``
     - fail, 10 checks on the port and the trunk names
   * - Its views with an empty, a misplaced and a changed model
     - fail, 7 checks on the models and the trunk names

Read back by the open tools
---------------------------

OpenROAD read the abstract with the kit's technology LEF (238 pins) and all three models. OpenSTA read the hand-off netlist, each SDC and the ss SPEF. In ``func`` it gave -0.25 ns setup and 0.43 ns hold, as the layout tool did, and in ``shift`` 3.55 ns and 0.38 ns.

Not checked
-----------

* The models' arcs were not compared with flat timing of the netlist at a chip top, and no top has yet placed the abstract or joined its met5 pins.
* The GDS was not run through DRC or LVS here. Sign-off does that on the routing stage's own file, of which this one is a copy.
* Sign-off's own SPEF was not read, so whether its timing sees the trunk wires is unknown.
* The database is the routing stage's run of the moment, with 0.254 ns of setup missed at ss, so these figures stand only until the layout is closed.

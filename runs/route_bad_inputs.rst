Routing checks on bad inputs
============================

Each check that the routing stages add was run once on an input that must fail it. Every run below wrote its files outside the build folder and left the stages' own outputs as they were.

Real capacity at global route
-----------------------------

A copy of the clock tree database got met2 and met4 obstructions over a band 20 um tall across the central channel (x 720 to 1,260 um, y 700 to 720 um), so that no vertical wire can cross it. The global-route stage stopped with exit code 1 and kept the route under a name that no later stage reads::

    route: 262 gcell edges over the real capacity
    Error: route.tcl, 119 route: 262 gcell edges over the real capacity

A band on met3 and met4 alone, over the whole channel, did not fail it: the router carried those nets on met1 and met2, with 62 edges over the adjusted capacity and none over the real one.

Antenna list at finishing
-------------------------

The finishing stage was given an antenna list with one pin of the routed layout (``u_replica.u_replica.u_macro/addr0[3]``). It filled the layout, found the supplies joined and no router violation, and then stopped with exit code 1, writing ``7_final.failed.odb`` and no final DEF, netlist or database::

    finish: 1 gate pins over an antenna limit
    Error: finish.tcl, 61 finish: 0 unconnected supply pins, 0 router violations, 1 antenna pins

GDS merge
---------

``flow/gds.py`` was run on the final DEF without the layout of ``sky130_sram_1kbyte_1rw1r_32x256_8``. It exited with code 1 and wrote no GDS::

    gds: 155 masters, 2 without a layout
    gds: sky130_sram_1kbyte_1rw1r_32x256_8: empty cell
    gds: sky130_sram_1kbyte_1rw1r_32x256_8: no layout

Crossing report
---------------

``scripts/crossings.tcl`` was run at ss on a copy of the functional constraints with one more line, ``set_false_path -from [get_clocks clk_div2] -to [get_clocks clk_div4]``, which hides a direction that the design has. It exited with code 1 and deleted its table for that corner, so the merged table cannot be written::

    crossings: FAIL clk_div2 to clk_div4 shows no max path at ss
    crossings: FAIL clk_div2 to clk_div4 shows no min path at ss
    Error: crossings.tcl, 124 crossings: 2 checks without a path at ss

Not tried
---------

The antenna check's guard against a report whose pins it cannot read was not given such a report. The clock and hold ECOs stop on router violations after rerouting, which no run has left.

Iasi-RIBS integration notes
===========================

Iasi-RIBS is delivered as a hardened sky130hd block with its GDS, LEF, Liberty timing models at the slow, typical and fast corners, the routed netlist, SPEF and the constraints of both modes. This document tells you what the chip around it must provide. The ports and registers are specified in the interface specification (``doc/interface.rst``).

Release 4.2 is a new layout from synthesis with the footprint, pins and straps of releases 2.0 to 4.1, so a chip floorplan made for any of them takes it unchanged. It is signed off at two speed grades, ``clk_core`` at 80 MHz and at 100 MHz (see Speed grades below), and has ``RATE`` in ``CTRL``, which a 100 MHz chip must set. Release 4.1 differs from 4.0 only at two reset edges: a ``div_sync`` that is already high when ``rst_core_n`` ends is not taken (see Clocks), and the clk_div2 side of ``rst_rx_n`` is asserted on clk_div2 edges. Release 4.2 differs from 4.1 only in its reset sequences: the logic at the source table's and the replica's ports, the divider and the ``div_sync`` stages take ``rst_core_n`` on clk_core edges, and the AHB slave's state and the bridges' requests take ``rst_hclk_n`` on hclk edges, so the divided clocks start one clk_core edge later after ``rst_core_n`` and the ready flag rises one clk_core cycle later (see Resets). At ``RATE`` 0 its ports, registers and timing at the ports are otherwise those of release 3.0, except that a holdover fit loads ``DRIFT`` 3 K + 1 clk_div4 cycles later (specification, section Selection and holdover). Release 3.0 clocked the registers that load under an enable through clock gates, and release 2.1 set the selection rules: a source whose stratum is 15 is never qualified, and holdover is entered when the selected source has not been qualified and no candidate taken for ``HYST`` rounds in a row.

Footprint
---------

Release 2.0 changes the footprint of releases 1.1 and 1.2 in one way: the central channel is 27.60 um wider, so the die is 2,011.58 x 1,498.72 um (3,014,795 um2) in place of 1,983.98 x 1,498.72 um. The west column, its pins and the pins of the south edge stay where they were. The east column, every pin of the east edge and the straps over the east column move 27.60 um east, with their order, spacing, layers and shapes kept, and the horizontal met5 straps and supply pins grow by that width. The widening is one pitch of the met4 strap pair, so every strap keeps its net. A chip floorplan made for release 1.1 or 1.2 must therefore move the block's east neighbour, or the routes to the east pins, by 27.60 um.

The widening follows from area. With the switch record and the spare cells the netlist starts at 48.27% of release 1.1's outline, over the 48% limit, and three recovery attempts missed it (run record "Area recovery to the frozen outline"). At the wider outline it starts at 46.70%. The locked sign-off limits hold this outline from release 2.1 on. With the register clock gates of release 3.0 the netlist starts at 44.56% of it, with synthesis at 10 ns in release 4.1 at 45.09%, and in release 4.2 at 45.19%, still within 46% plus or minus 2 points, so the footprint stays. The floorplan check compares the outline, every pin shape, the macro places and the straps with the table of release 1.1's footprint moved so, and fails on any difference (run record "Frozen footprint").

Speed grades
------------

One layout is signed off at two speed grades: 80 MHz, the block's own, and 100 MHz, for a chip whose steered oscillator runs at 100 MHz (specification, section Speed grades). The grades differ only in the clk_core period and the divided clocks that follow it. ``clk_rx``, ``hclk``, the scan shift clock, the port budgets in ns and the setup uncertainties are the same in both.

.. list-table::
   :header-rows: 1

   * - Grade
     - clk_core, clk_div2, clk_div4
     - ``RATE``
     - Unit of every time figure (1/16 clk_core cycle)
     - Constraints view
     - Sign-off configuration
   * - 80 MHz
     - 12.5, 25 and 50 ns
     - 0 (reset value)
     - 0.78125 ns
     - ``iasi_ribs_func.sdc``
     - ``signoff/iasi_ribs.toml``
   * - 100 MHz
     - 10.0, 20 and 40 ns
     - 1
     - 0.625 ns
     - ``iasi_ribs_func_100.sdc``
     - ``signoff/iasi_ribs_100.toml``

At 100 MHz write ``RATE`` (``CTRL`` bit 24) after every ``rst_core_n`` and before you set ``RUN``, in the same write or an earlier one. A block left at ``RATE`` 0 on a 100 MHz clock forms every window time and arrival with the 80 MHz constants, about 3.3 us late. Program ``SRC_PROP_DELAY`` and ``SRC_PERIOD`` in 1/16 clk_core cycle at the grade's clock (0.625 ns at 100 MHz), and read the event offset, the log, ``WINDOW_TS``, ``DRIFT`` and the steering word in the same unit. In ``constraints/func.sdc`` the environment variable ``CORE_PERIOD`` sets the grade (12.5 unless set), and every bound that is a period follows it: the ``core_time`` bound into clk_rx and the ``rst_core_n`` bound at one clk_core period, the ``rst_rx_n`` bound and the clk_rx crossings at 20 ns at 100 MHz (25 ns at 80 MHz), and the hclk crossings at 20 ns in both.

Clocks
------

Drive ``clk_core`` at 80 MHz or 100 MHz (the speed grade) from the DPLL-steered oscillator, ``clk_rx`` at 30.72 MHz from the RF interface and ``hclk`` at 50 MHz from the fabric. All three enter at the south edge. ``clk_rx`` and ``hclk`` are asynchronous to ``clk_core`` and to each other.

The block divides ``clk_core`` by two and by four itself. The DPLL's divider, which the block's reset does not reach, must phase on every rising edge of ``div_sync``. When clk_core edge S is the first to sample ``div_sync`` high, its clk_div4 must rise on edge S + 5 and on every fourth edge after, as the block's does. After ``rst_core_n`` the block does not take a ``div_sync`` that is already high when the reset ends. It keeps the DPLL outputs at their reset values and ignores the DPLL inputs until the next rising edge, so the two dividers agree whenever the port is in use (specification, section Clocking). Space the rising edges as the interface specification's port table requires. Route ``div_sync`` so that it reaches the block and the DPLL in the same clk_core cycle. The DPLL ports of the block are timed against the block's own ``clk_div4``, so the DPLL must sample and drive them on its own divided clock of the same phase.

The clk_core tree inside the block must reach every register and SRAM clock pin in 3.0 to 3.5 ns at ss, the window that matches the neighbours' 3.2 ns trees for the single-cycle paths on ``evt_*`` and ``div_sync``. In release 4.2 (run record "Release 4.2 sign-off run") it reaches them in 3.133 to 3.386 ns at ss (mean 3.226 ns), and the divided clocks reach their sinks in at most 3.469 ns, divider and register clock gates included. At ff the same tree reads 1.158 to 1.293 ns, because a buffer tree at ff keeps only about 0.37 of its ss delay and no cell of the kit keeps more than 0.44. The window is missed at ff, so your tree must match the block's own insertion at each corner, not the 3.2 ns aim. The timing models give that insertion at each corner (``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk_core``), and the hand-off record checks it against flat timing of the same layout.

The DPLL ports are timed on ``clk_div4`` inside the block, but the models refer their arcs to the ``clk_core`` pin, the divider's source, with the divider gate and the clk_div4 tree in the arc. If you time them against ``clk_core``, give them a multicycle of four clk_core periods (setup 4, hold 3), as the DPLL samples and drives them on its own clk_div4 of the same phase.

Resets
------

Each reset is active low, asserts asynchronously and must be held for its minimum length. The resets can be applied in any order and alone. ``rst_core_n`` is also taken on clk_core edges for the logic that drives the source table's and the replica's ports and for the divider, so clk_core must run while it is low. The divided clocks stop from the third or fourth clk_core edge after it falls, and those ports are cleared one edge later, so a host write in flight to either memory takes effect at its own address or not at all, and every other word of both memories is kept.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_core_n``
     - 32 clk_core cycles (400 ns)
     - The clk_core, clk_div2 and clk_div4 logic, ``core_time`` (local time restarts from 0), the log pointers, counts and ages, the selection and the DPLL outputs. Host accesses end in ERROR while it is low and until 215.0 to 247.5 ns (100 MHz: 180.0 to 210.0 ns) after it rises, and the DPLL outputs keep their reset values until the first rising edge of ``div_sync`` that the block takes after the reset. The source table and the replica memory keep their words
   * - ``rst_rx_n``
     - 16 clk_rx cycles (521 ns)
     - The filters, the stamp synchronizer, the FIFO and the window being filled, which restarts unless its last word is written on or before the clk_div2 edge that takes the reset, the second or third after ``rst_rx_n`` falls
   * - ``rst_hclk_n``
     - 16 hclk cycles (320 ns)
     - The AHB slave and the hclk side of its bridges

Local time
----------

Every arrival is in local time, in units of 1/16 clk_core cycle (0.78125 ns at 80 MHz, 0.625 ns at 100 MHz): ``evt_offset``, the log entries, ``WINDOW_TS`` and ``dpll_steer`` while a source is selected. The count behind it restarts from 0 when ``rst_core_n`` ends, and T wraps every 2^32 units (3.36 s at 80 MHz, 2.68 s at 100 MHz). Write ``SRC_PROP_DELAY`` and ``SRC_PERIOD`` in the same unit. In holdover ``dpll_steer`` carries the drift in 1/4096 cycle per symbol period.

The block reports a path later than its arrival at the ``rx_*`` pins by a constant: the stamp's own latency of 4 clk_rx periods less 1.5 clk_core cycles (8.92 cycles, 142.7 units, at 80 MHz; 11.52 cycles, 184.3 units, at 100 MHz), the half-band filters' delay of 9 clk_rx cycles, and your path from the antenna to the pins. Calibrate them out as one constant, measured with a source of known timing. Within a window, a path tau samples from the window's sample 127.5 is off by tau x R x epsilon cycles (R = 125/12 at 80 MHz and 625/48 at 100 MHz), where epsilon is the relative error of clk_core against clk_rx's nominal ratio, plus at most 2 units of rounding at 80 MHz and 2.05 units at 100 MHz.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget inside the block, from the mean clock arrival
   * - ``rx_*``
     - clk_rx
     - input 13.0 ns
   * - ``evt_*``
     - clk_core
     - output 5.6 ns
   * - ``div_sync``
     - clk_core
     - input 5.0 ns
   * - ``dpll_steer``, ``dpll_stratum``, ``dpll_holdover``
     - clk_div4
     - output 22.5 ns
   * - ``dpll_lock``, ``dpll_phase_err``
     - clk_div4
     - input 20.0 ns
   * - ``ahb_*``
     - hclk
     - 9.0 ns each way

Every input is characterised with a ``sky130_fd_sc_hd__buf_4`` driver and every output with a 20 fF load. ``rx_valid`` must be high in at least two clk_rx cycles of three while a window's first 256 samples arrive, and in every cycle for the accuracy of local time.

Registers
---------

The block is an AHB-Lite slave with a 13-bit byte address. The map in brief is below; the interface specification (``doc/interface.rst``) gives every field, its reset value and the outcome of requests that meet.

.. list-table::
   :header-rows: 1

   * - Address
     - Content
   * - 0x0000 to 0x00FF
     - ``ID``, ``CONFIG`` (LANES), ``CTRL`` (RUN, HYST, MIN_COUNT, RATE), ``STATUS``, ``ROUND_CYCLES``, ``FOUND``, ``STEER``, ``DRIFT``, ``DPLL_STATUS``, ``EVENT_COUNT``, ``WINDOW_TS`` and ``LOG_STATE`` of each source
   * - 0x0400 to 0x07FF
     - Source table, 16 words a source: enable, stratum, replica, threshold, ``SRC_PROP_DELAY`` and ``SRC_PERIOD`` in 1/16 cycle
   * - 0x0800 to 0x0FFF
     - Replica memory, 512 chips a replica
   * - 0x1000 to 0x1FFF
     - Log, 64 arrivals a source, read only

Write the source table and the replicas, and at 100 MHz ``RATE``, then set ``RUN``. Unmapped addresses end in ERROR.

Test
----

Tie ``scan_mode`` and ``scan_en`` low in functional operation. In scan shift, set ``scan_mode`` high and clock every flop from ``clk_core`` at 20 MHz: the divider gates pass every pulse, the clk_rx and hclk muxes select ``clk_core``, and ``scan_mode`` holds every reset off. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``, each within one clock tree or through a lockup latch where it passes from one tree to the next, and each ``scan_out`` is gated by ``scan_mode``, so it is 0 in functional operation. ``iasi_ribs_shift.sdc`` times shift with 40% of the 50 ns period for each scan port. From release 2.0 the chains also hold the switch record's flops and the spare flops, whose D is tied low, so a spare flop captures 0. Every clock gate takes its test enable from ``scan_en``, so in shift every flop is clocked, and in capture (``scan_mode`` high, ``scan_en`` low) the functional enables hold the gated registers.

Power
-----

The block's supply pins are its met5 straps, VPWR and VGND, which run east to west over the whole core (1.6 um wide, 27.2 um pitch). Signals inside the block use met1 to met4 only, and no chip signal may cross the block on met5. The block takes 72.6 mW at the sustained workload at tt at 80 MHz (release 4.2, with the SRAMs at their fixed 2.5 and 1.5 mW), and about 88.5 mW at 100 MHz, an estimate, since the SRAMs count at their 80 MHz figures there and take about a quarter more. The static IR drop of 0.020% (0.36 mV) at the 80 MHz power was computed with every met5 strap held at its supply over its whole length, the block's pins as sign-off feeds them. That figure holds only if the chip feeds each strap along its length, with a bump or a chip strap over it at short spacing; a chip that feeds the straps only at their ends on the east and west edges adds the drop along each 1.96 mm strap, which was not computed here, and must budget it in its own IR analysis.

Views
-----

``make handoff`` writes the views below into ``build/handoff`` from the routed database and then checks them. ``make check_views`` runs the checks alone. Each timing model and its SPEF come from a session with only that corner's libraries loaded, so no corner takes another's delays.

.. list-table::
   :header-rows: 1

   * - File
     - Made by
     - Rests on
   * - ``iasi_ribs.gds``
     - Copy of the routing stage's GDS
     - The routed DEF merged with the kit's cell and SRAM layouts, pin shapes also on datatype 20
   * - ``iasi_ribs.lef``
     - Abstract of the routed database
     - Every layer from the wells to met5 blocked over the whole die, signal pins on met2 at the south edge and on met3 at the east and west edges, the met5 straps as the ``VPWR`` and ``VGND`` pins
   * - ``iasi_ribs.v``
     - Netlist of the routed database
     - Every cell except the fill, decap and tap cells, which carry no signal
   * - ``iasi_ribs_ss_100C_1v60.spef``, ``iasi_ribs_tt_025C_1v80.spef``, ``iasi_ribs_ff_n40C_1v95.spef``
     - Extraction of the routed wires, one corner a session
     - The kit's RC rules, maximum at ss, nominal at tt and minimum at ff
   * - ``iasi_ribs_ss_100C_1v60.lib``, ``iasi_ribs_tt_025C_1v80.lib``, ``iasi_ribs_ff_n40C_1v95.lib``
     - Timing model of the routed block, in the session of its SPEF
     - That corner's cell Liberty, the SRAMs' typical Liberty, the corner's SPEF and a copy of the functional constraints without the ``set_driving_cell`` line
   * - ``iasi_ribs_func.sdc``, ``iasi_ribs_func_100.sdc``, ``iasi_ribs_shift.sdc``
     - Constraints of each mode, the functional one at each speed grade, read on the routed DEF with the ss SPEF and written out whole
     - ``constraints/func.sdc`` (at 12.5 ns, and with ``CORE_PERIOD`` at 10.0 for the 100 MHz view) and ``constraints/shift.sdc``, with the divided clocks as generated clocks on the divider gate outputs (``-edges {1 2 5}`` and ``{1 2 9}``) and each port delay referred to the register or latch nearest its clock's mean arrival at ss, the one that the block's sign-off counts from

The timing models describe the functional mode, and their arcs do not depend on the clock period, so one model of each corner serves both speed grades; ``make check_views`` compares each with flat timing at both. Use ``iasi_ribs_func.sdc`` for a chip at 80 MHz and ``iasi_ribs_func_100.sdc`` at 100 MHz. Scan shift is covered by the netlist and ``iasi_ribs_shift.sdc``. The models leave out the port drivers, so that your own drivers are counted once. Their input arcs hold the block's own derate for on-chip variation (5%, and 10% on the SRAMs), but their output and clock tree arcs do not, so put your own derate on the block's cell as on any other cell (without it ``evt_valid`` read 0.27 ns early at ss on a layout before release 1.0, run record "Hand-off views of the routed layout"). The DPLL ports are timed on clk_div4 inside the block, and in the models their arcs refer to ``clk_core``, the divider's source, so they include the divider gate and the clk_div4 tree. The scan ports have no arcs, because ``scan_mode`` and ``scan_en`` are held low, and neither has ``ahb_htrans[0]``, which the slave does not decode.

Exceptions that name an end point, such as the crossings' ``set_max_delay`` and ``set_false_path -hold``, are not carried into the models. They bound only paths between registers inside the block, because every budgeted port reaches registers of its own clock alone.

Timing next to the SRAMs rests on their typical-only Liberty (tt, 1.8 V, 25 C), which every corner reads with a 10% derate each way, and whose tables are flat across the input slew, so the views model no dependence on the input edge. The SRAM paths in the models and in the block's own sign-off figures are therefore estimates at ss and ff. Every SRAM input pin is held to the views' own limit of 0.5 ns at every corner.

.. list-table:: Checks that ``make check_views`` makes
   :header-rows: 1

   * - View
     - Check
   * - GDS
     - Equal to the routing stage's file
   * - LEF
     - Every port bit of ``rtl/iasi_ribs.sv`` with its direction, signal pins on met1 to met4 only, ``VPWR`` and ``VGND`` on met5 alone, obstructions on met1 to met4, size equal to the routed die
   * - Liberty
     - Library name, voltage and temperature of its corner, every port bit with its direction, clocks on ``clk_core``, ``clk_rx`` and ``hclk`` alone, setup and hold arcs on every budgeted input bit and a clock-to-output arc on every budgeted output bit against the budget's clock alone, each within 30 ps of flat timing of the same layout, the clk_core insertion and each clock pin's minimum period against flat timing, and a clk_core tree that is shorter at each faster corner
   * - Netlist
     - Every port bit, the six SRAMs by instance, and no net that has the name of an instance, because a SPEF reader takes that net's nodes for pins of the instance
   * - SPEF
     - Design name, every port bit, the nets
   * - SDC
     - The mode's clocks and dividers at the view's grade, ``scan_mode`` (and in ``func`` also ``scan_en``) held, a delay on every other port except the clocks, the port table's budgets, every ``set_max_delay`` and ``set_false_path -hold`` of the source constraints (the ``core_time`` bound from clk_core to clk_rx among them), and no sourced or named file
   * - Whole set
     - Worst setup and hold of the hand-off sessions at each corner and mode, the functional mode at both grades, against sign-off's of each grade's configuration on the same DEF, the model sessions and flat timing with the source constraints' port drivers put back (``make handoff_compare``), and the netlist, SPEF and SDC read alone in OpenSTA with the kit's Liberty outside the checkout (``make handoff_standalone``)

A missing or empty view fails its check, and any failed check fails the make target.

Spare cells and metal-only ECOs
-------------------------------

About 40 clusters of spare cells let a late logic change be made in the metal layers alone, with the block's base layers and every cell place unchanged. The specification (section Spare cells) lists the cells of a cluster. Every spare gate input and each spare flop's D is tied to an output of the cluster's own ``conb_1`` (a flop's D low, a gate's inputs alternately low and high in pin order), every gate output is open, and each spare flop is an ordinary register of the clock tree, reset and scan chain that serve its place. The cells of a cluster are named ``spare_NN_`` and their role (``spare_07_nand1``, for example), and its tie nets ``spare_NN_tie_lo`` and ``spare_NN_tie_hi``. The table at the end of this section gives every cluster.

Using a spare gate
~~~~~~~~~~~~~~~~~~

Cut the tie of each input that the new logic needs and wire the input to the new logic. Take the output from the gate's open pin. Inputs that the change does not use stay on their tie.

A metal-only change adds no cell, so a new net that misses a slew or load limit can be buffered only with a spare ``buf_4`` or ``inv_2``. Pick gates in the cluster nearest the loads to keep the new wires short.

Using a spare flop
~~~~~~~~~~~~~~~~~~

A spare flop already has its clock, reset and scan connections. Cut the tie of D and wire D to the new logic, and take Q to the new loads. Q is already its chain's next scan input, and that connection stays. The flop is then a register of the domain whose tree clocks it, as the table below names.

Moving a flop to another domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flop that must serve another domain moves to that domain's clock, reset and chain:

#. Move CLK to a leaf net of the other tree nearby.
#. Move RESET_B to that domain's synchronized reset (specification, section Unit interfaces).
#. Take the flop out of its chain by wiring its predecessor's Q to its successor's scan input.
#. Stitch it between two flops of the new tree's chain, with the first flop's Q on its scan input and its Q on the second flop's scan input.

No chain then crosses trees without a lockup latch. Note that the moved clock pin adds load to the new leaf, so the clock report must still show that leaf's sinks within the skew target.

Checks after the change
~~~~~~~~~~~~~~~~~~~~~~~

Route only the nets that the change touches, with every other net held, on the layers below the masks that the change keeps. ``flow/eco_route.tcl`` does this in a session of its own, and ``scripts/eco_wiring.py`` holds the other nets, refuses to route again a net whose wiring lies on a kept layer, and splices the new wiring into the layout. Release 2.1's ECO (``flow/eco_stratum.tcl``, ``make eco-layout``) is a worked example: it finds its nets, pins and clusters by query and routes 16 nets on met1 to met3. Then run the checks below on the changed layout. The change is done only when all of them pass.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - The full sign-off, in a configuration of the change's own with the same limits and a ``[frozen]`` table of the layout that it starts from
     - Setup and hold in both modes at every corner, crossings, slew, load and the layout checks, with the moved flops at their new leaves
   * - The scan shift simulation through every chain (``make scan_sim`` on the changed netlist)
     - Every chain shifts from its scan input to its scan output, a moved flop at its new place included
   * - The spare check (``make check_spares``), with the cells that the change uses named
     - Every unused spare input is still on its tie, and every spare flop on its leaf, reset and chain
   * - The equivalence check against the new RTL
     - The changed netlist does what the changed RTL does
   * - The antenna check
     - No new wire breaks an antenna rule at the gate inputs that it reaches

Give the spare check the cells that the change uses as a file of names (``make check_spares SPARE_USED=FILE``; release 2.1's ECO writes its own). The check then holds each used gate to its place and master, with every input off its tie and a loaded output, and still holds a used flop to its leaf, reset and chain. The settings of the spare stage stay unchanged, so the layout that the change starts from still rebuilds as it was.

Release 2.1 used ``nand0``, ``nand1``, ``o21ai`` and ``inv0`` of ``spare_07`` for the qualification and ``inv1`` of ``spare_06`` for the holdover rule. Release 3.0 takes those rules into the RTL and places the clusters again, so every spare cell of its layout is tied, each spare flop on an ungated leaf of its tree, and releases 4.0 to 4.2 place them again in the same way.

Clusters
~~~~~~~~

The table below is generated from the release 4.2 layout (``make spare_table``). It gives each cluster's place and cells and the clock tree and scan chain of each of its flops.

.. include:: spare_clusters.rst

Open items
----------

Release 3.0 is handed over with the open item below, listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - clk_core insertion at ff
     - 1.147 to 1.263 ns against 3.0 to 3.5 ns (ss: 3.118 to 3.304 ns, inside)
     - A buffer tree keeps about 0.37 of its ss delay at ff, and no cell of the kit keeps more than 0.44, while both windows need 0.86. Balance your tree against the block's own insertion at each corner.

Switch record ECO
=================

Release 1.2 adds the switch record (the SWITCH_COUNT, SWITCH_SEL and SWITCH_TIME registers) to the frozen design as an ECO. The frozen RTL, testbench, constraints and scripts stay as they are, so ``make`` still rebuilds the release 1.1 database. The RTL change is the patch ``eco/rtl.patch``, which the ECO targets apply to a copy of the sources in ``build/eco/src``, together with the bench patch ``eco/tb.patch`` where that file exists.

Design
------

The record is two new modules, each in its own file and on one clock, placed inside ``ribs_ahb`` beside the register block. Every register in them is a plain register with an asynchronous reset, so that a layout ECO can add each one by name.

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Clock, reset
     - Function
     - Registers
   * - ``ribs_switch_record``
     - ``u_ahb.u_switch_record``
     - clk_div4, ``rst_div4_n``
     - Finds each change of the selection, counts it in COUNT and writes it with its time into slot COUNT mod 4; returns SWITCH_COUNT[11:0] and the slots on a register read
     - 177
   * - ``ribs_core_resets``
     - ``u_ahb.u_core_resets``
     - hclk, ``rst_hclk_n`` through its synchronizer
     - Counts the rising edges of the clk_div4 bridge's synchronized ready flag (CORE_RESETS) and merges the count into SWITCH_COUNT[19:16] as the slave returns the word
     - 5

.. list-table:: Registers of the new modules
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Holds
   * - ``source_delayed``, ``valid_delayed``
     - 4, 1
     - 0
     - ``STATUS`` SELECTED and SELECTED_VALID one clk_div4 cycle late
   * - ``time_sample``
     - 28
     - 0
     - ``core_time[27:0]``, taken on every clk_div4 edge
   * - ``change_count``
     - 12
     - 0
     - COUNT, the changes since ``rst_core_n``, wrapping
   * - ``slot_source[k]``, ``slot_valid[k]``, ``slot_time[k]``
     - 4, 1, 28 for each of k = 0 to 3
     - 0
     - Selection after change n and its ``time_sample``, for n mod 4 = k
   * - ``ready_delayed``
     - 1
     - 0
     - The ready flag one hclk cycle late
   * - ``release_count``
     - 4
     - 0
     - CORE_RESETS, wrapping

SWITCH_TIME reads 16 times ``core_time`` modulo 2^32, so only ``core_time[27:0]`` is sampled and stored, and bits [3:0] read 0. That gives 4 x 33 + 12 + 28 + 5 = 177 flops in the record and 182 with the reset count.

``ready_delayed`` resets low, so the flag counts as low during ``rst_hclk_n`` and its first rise after any reset of hclk is counted: CORE_RESETS reads 1 once the core domain is ready, whether ``rst_hclk_n`` ends alone, together with ``rst_core_n`` or after it.

Timing of a change
~~~~~~~~~~~~~~~~~~

A selection update happens on the clk_div4 edge E that ends a round. The record compares the ``STATUS`` selection registers with its delayed copy, so it sees the change in the clk_div4 cycle after E.

.. list-table::
   :header-rows: 1

   * - clk_div4 edge
     - What changes
   * - E
     - ``u_select.sel_source``, ``sel_valid`` and ``holdover`` (``STATUS``) take the update, and so do the steering registers behind the DPLL port. ``time_sample`` takes the value that ``core_time`` held in the clk_core cycle that ends at E
   * - E + 1
     - ``dpll_steer``, ``dpll_stratum`` and ``dpll_holdover`` take the update, once the first ``div_sync`` has set ``phased``. COUNT and the slot of the change are written, the slot time from ``time_sample``. The delayed copy catches up, which ends the change
   * - E + 2 on
     - A register read returns the new COUNT and slot

So the DPLL port changes one clk_div4 edge after ``STATUS`` and on the same edge as the slot write. A register access whose read data is captured on edge E + 1 returns the COUNT and the slot from before the change. Before the first ``div_sync`` the DPLL port keeps its reset values, while the record counts every change.

``core_time`` is sampled by a clk_div4 register on every clk_div4 edge, which is a single-cycle path from clk_core to clk_div4 like the other crossings among the synchronous clocks, and needs no exception.

Signals of the frozen design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new modules read only register outputs of the frozen design. A layout ECO finds them by these flat names.

.. list-table::
   :header-rows: 1

   * - Read by
     - Register (flat name)
     - Meaning
   * - ``u_switch_record``
     - ``u_select.sel_source[3:0]``, ``u_select.sel_valid``
     - ``STATUS`` SELECTED and SELECTED_VALID
   * - ``u_switch_record``
     - ``u_clkgen.core_time[27:0]``
     - Local time count, clk_core
   * - ``u_switch_record``
     - ``u_ahb.u_div4_bridge.target_req``, ``u_ahb.u_div4_bridge.target_addr[10:0]``
     - Register access in flight on the clk_div4 side and its word address
   * - ``u_core_resets``
     - ``u_ahb.u_div4_bridge.u_ready_sync.stage2``
     - Synchronized ready flag of the clk_div4 side (``div4_ready``)
   * - ``u_core_resets``
     - ``u_ahb.word_addr[10:0]``
     - Word address of the transfer in flight on the hclk side

The edits to the frozen files are these.

.. list-table::
   :header-rows: 1

   * - File
     - Edit
   * - ``ribs_clkgen.sv``
     - ``core_time`` becomes an output port
   * - ``iasi_ribs.sv``
     - ``core_time[27:0]`` is connected to ``u_ahb``
   * - ``ribs_ahb.sv``
     - Input ``core_time``; ``record_mapped`` (0x02C and 0x080 to 0x09F) ORed into the clk_div4 decode ``to_div4``; the register block's read data ORed with ``record_rdata`` before the bridge takes it; ``resets_rdata`` ORed into ``ahb_hrdata`` in the branch that returns read data; the two instances
   * - ``design.json``
     - The two new files, before ``ribs_ahb.sv``

In the netlist the record's read data joins the data input of ``u_ahb.u_div4_bridge.held_rdata[31:0]``. ``record_rdata`` is 0 except in the one cycle in which ``target_req`` is high for a record address, and in that cycle the bridge always captures, so the OR can also be placed at the D pin of each ``held_rdata`` register, behind its capture enable. ``resets_rdata`` is nonzero only in bits [19:16], which join the D inputs of ``u_ahb.ahb_hrdata[19:16]`` behind the condition that returns read data. The decode ``record_mapped`` is logic on the ``ahb_haddr`` inputs, with no register.

Building and checking the copy
------------------------------

You edit the RTL change in ``eco/rtl`` (the new modules and the edited copies of the frozen files) and in ``eco/design.json``, never in the patch. Then you regenerate the patch and rebuild the copy:

.. code-block:: sh

   make eco-patch      # rewrites eco/rtl.patch from eco/rtl and eco/design.json
   make eco-src        # copy, patch, and the copy's design description

``eco-src`` stops when the committed patch differs from what ``eco/rtl`` gives, so a stale patch is never applied.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Results in
   * - ``eco-src``
     - Copies ``rtl/``, ``tb/``, ``tests/cases`` and ``design.json``, applies ``eco/rtl.patch`` and ``eco/tb.patch``, and writes a design description whose paths point at the copy
     - ``build/eco/src``, ``build/eco/src/design.json``
   * - ``eco-lint``
     - Sign-off's design check of the copy, as the landing checks run it on the frozen design, and Verilator's lint with every warning on each new module
     - ``build/eco/lint``
   * - ``eco-bench``
     - Builds the bench of the copy as ``tb/bench.mk`` does and runs every run of the copy's list from ``build/eco/src``, so that the bench reads the copy's cases
     - ``build/eco/tb/<run>.log``, ``summary.txt``
   * - ``eco-synth``
     - Synthesis of the copy with the frozen script and settings, and the cells that it adds to the frozen netlist by type
     - ``build/eco/synth/iasi_ribs.v``, ``added.txt``
   * - ``eco-equiv``
     - Equivalence of that netlist with the patched RTL, as ``make equiv`` proves the frozen one
     - ``build/eco/equiv``
   * - ``eco-cells``
     - Synthesis of each new module alone with the same script, library and settings, and a check that its register names and cells, with the instance prefix, equal those of the patched netlist
     - ``build/eco/synth/new_cells.v``, ``new_cells.txt``

A bench patch applies to the copy after the RTL patch, so where it changes ``design.json`` it must apply to the patched one. The runs are the plusargs of the copy's ``design.json``.

Synthesis ends each register's cell name with a tag of its generic form. The tag follows how the reset reached the register, so it differs between a module built alone and the same module in the flat design, and ``eco-cells`` compares names with the tag dropped. A layout ECO that adds the cells of ``new_cells.v`` names them after the flat netlist's registers. The netlist of ``ribs_core_resets`` alone drives its 28 outputs that are constant 0 from a tie cell through a buffer each, which a layout ECO leaves out.

Layout ECO
----------

The layout ECO adds the record to release 1.1's routed and filled database, ``build/route/7_final.odb``, which ``make`` builds first. The frozen cells never move: the new cells go into free sites beside the AHB slave, with the fill taken out where they land.

Each stage that changes the layout lists the nets that it alters (new nets, nets whose pins changed and the nets of added, resized or moved cells) and writes its DEF with them unwired. The router then routes them in a session of its own, in which every other wired net is special and keeps its wiring as fixed shapes, and the new wiring is spliced into the stage's DEF. A frozen net is given back to the router only where its met1 covers every access point of a new cell's pin, or where a violation names it. The stage fails where any net outside its list changed its wiring, and ``build/eco/route/wiring.tsv`` lists every net of the ECO layout whose wiring differs from release 1.1's, by kind (``new``, ``pins``, ``wiring``).

The new flops hang on new clock leaves, and the leaves in pairs on new branches. Each branch is a copy of the cell that drives the nearest net one level above the existing leaves, fed from that cell's own input net, so the new flops keep the existing depth and are sized to the existing flops' mean arrival below the same net.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Results in
   * - ``eco-switch-script``
     - Writes ``eco/switch_netlist.tcl`` from the frozen netlist, the patched netlist and ``new_cells.v`` (run ``eco-synth`` and ``eco-cells`` first)
     - ``eco/switch_netlist.tcl``
   * - ``eco-switch-check``
     - Writes the script again and fails where the committed one differs
     - ``build/eco/switch_netlist.tcl``
   * - ``eco-layout``
     - The change with a repair of its nets (``8_1_switch``), the repair again on the extracted wires of the stage before, three times (``8_2_repair``, ``8_3_repair``, ``8_4_repair``), a buffer beside each gate pin over an antenna limit (``8_5_antenna``), fill and checks (``9_final``), GDS and parasitics at ss, tt and ff, and the count of rerouted nets against release 1.1
     - ``build/eco/route/final``, ``build/eco/route/scan_chains.tsv``, ``build/eco/route/wiring.tsv``
   * - ``eco-checks``
     - ``eco-switch-check``, ``eco-clock-report``, ``eco-crossings`` (with the capture of ``core_time`` listed on its own), ``eco-scan-sim``, ``eco-reset-check`` and ``eco-floorplan``, each as on the frozen layout
     - ``build/eco/clock_report``, ``crossings``, ``scan_sim``, ``verif``, ``logs``
   * - ``eco-signoff-part``, ``eco-signoff``
     - Sign-off of ``signoff/iasi_ribs_eco.toml`` on the netlists and the frozen layout, or whole, then ``eco-checks``
     - ``build/eco/so_part``, ``build/eco/signoff.log``

The script ``flow/eco_switch.tcl`` and its settings in ``flow/settings/eco_switch.tcl`` explain each step, ``flow/eco_route.tcl`` routes a stage's nets, and ``scripts/eco_wiring.py`` holds, splices and counts the wiring. Note that the new flops of each clock are stitched between two neighbouring flops of one chain on their own tree, which lengthens that chain (chain 5 to 1,783 flops and chain 6 to 1,611 on release 1.1), and that the scan shift simulation reads the ECO's chain order from ``build/eco/route/scan_chains.tsv``.

The synthesis, layout, simulation and equivalence tools behind these targets are named in the tools' README.

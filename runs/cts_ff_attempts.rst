Clock insertion at the fast corner
==================================

The specification's clocking targets put clk_core's insertion at 3.0 to 3.5 ns at every register and macro clock pin, at ss and at ff. A tree that meets both windows must run at ff at no less than 3.0 / 3.5 = 0.86 of its ss delay (design review R2). The committed buffer tree runs at 0.37 to 0.39 of it. Three attempts of different kinds were made to raise that ratio: the buffer tree as built, a trunk delay of the cells that keep the most of their delay at ff, and a trunk delay that rests on the resistance of a long met1 wire. All three keep the ss window at the tree stage, and all three miss the ff floor by 1.4 to 1.8 ns, because no cell or wire of the kit keeps more than about half of its ss delay at ff.

Each insertion figure below is from ``scripts/clock_report.tcl`` (``make clock_report``), midway between early and late at each register and macro clock pin. Tree-stage figures rest on placement estimates of the wires, routed figures on OpenROAD's extraction with the kit's max rules at ss and min rules at ff, as sign-off extracts.

The ratio that a tree needs
---------------------------

A tree whose delay at ff is a fraction r of its delay at ss meets both windows only if r times its longest ss insertion (at most 3.5 ns) reaches 3.0 ns, so r must be at least 0.86. Skew lowers the bar very little, since clk_core's skew at ff is 0.05 ns at the tree stage and 0.14 ns routed.

The tree stage was also built without any delay cell at the port (insertion aim 2.9 ns, run ``no_delay`` below), to separate the tree from the trunk delay. The tree alone takes 2.929 ns at ss and 1.139 ns at ff (0.389). With a delay element of ratio r and an ss delay D added in series, clk_core's mean at ff is 1.139 + r D, and the ss window allows D of at most 0.50 ns (mean 3.43 ns, as the longest pin lies 0.07 ns above the mean). So even an element that kept all of its delay at ff (r = 1) would give at most 1.64 ns at ff. Meeting 3.0 ns at ff with such an element needs a buffer tree of at most 0.66 ns at ss, which a trunk of 878 um and a tree to 9,137 pins cannot be.

Attempt 1: the buffer tree as built
-----------------------------------

The committed tree was rebuilt from an empty build folder with ``make gds`` (2 minutes 45 seconds) and reported at the tree stage and on the routed layout. It reproduces the routed figures of ``route_lanes80`` exactly, and the standard cells take 579,020 um2 as there.

.. list-table:: clk_core, committed tree (ns)
   :header-rows: 1

   * - Layout
     - ss min / mean / max
     - ss skew
     - ff min / mean / max
     - ff skew
     - ff / ss of the means
   * - Tree stage, no delay cell (``no_delay``)
     - 2.883 / 2.929 / 2.998
     - 0.115
     - 1.115 / 1.139 / 1.166
     - 0.051
     - 0.389
   * - Tree stage, committed (two ``clkbuf_16`` delay cells)
     - 3.215 / 3.261 / 3.330
     - 0.115
     - 1.242 / 1.265 / 1.293
     - 0.051
     - 0.388
   * - Routed and extracted
     - 3.909 / 4.020 / 4.386
     - 0.476
     - 1.454 / 1.495 / 1.589
     - 0.135
     - 0.372

The two delay cells add 0.332 ns at ss and 0.126 ns at ff (0.380). At ss the routed tree misses the window by 0.4 to 0.9 ns, as ``route_lanes80`` and ``cts_trunk_trial`` record. At ff its earliest pin misses the floor by 1.55 ns. Every stage of the tree is a cell driving a wire, and the kit's buffers and inverters keep 0.34 to 0.44 of their ss delay at ff (below), so the tree can do no better than that.

Attempt 2: a trunk delay of the cells with the highest ratio
------------------------------------------------------------

``scripts/cell_corner_ratio.tcl`` reads the ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 Liberty of sky130_fd_sc_hd and gives 110 cells (every buffer, clock buffer, delay cell and inverter, the tristate buffers and inverters, and the two-input gates and muxes that pass an edge when their other inputs are tied) the mean of their rising and falling delay in a chain of their own. Each stage drives the next one's input and 5 fF of wire, and takes the chain's own slew at each corner. The head of the table and the cells that the tree uses::

    cell ratio: 110 cells, each driving its own input and 5.0 fF of wire, input slew the chain's own slew at each corner
    cell                   in  out    ss_ns    tt_ns    ff_ns  tt/ss  ff/ss
    inv_16                 A   Y     0.0773   0.0468   0.0341  0.606  0.441
    clkinv_16              A   Y     0.0890   0.0539   0.0391  0.606  0.439
    einvp_8                A   Z     0.1067   0.0667   0.0458  0.625  0.429
    lpflow_clkinvkapwr_16  A   Y     0.0847   0.0505   0.0361  0.596  0.427
    inv_12                 A   Y     0.0743   0.0437   0.0310  0.588  0.418
    clkinv_8               A   Y     0.0837   0.0485   0.0339  0.580  0.406
    clkdlybuf4s18_2        A   X     0.3544   0.2095   0.1394  0.591  0.393
    buf_16                 A   X     0.1915   0.1094   0.0753  0.571  0.393
    clkdlybuf4s50_1        A   X     0.8307   0.4891   0.3251  0.589  0.391
    clkbuf_16              A   X     0.2227   0.1250   0.0849  0.561  0.381
    dlygate4sd3_1          A   X     1.1675   0.5836   0.3944  0.500  0.338
    mux2_1                 A0  X     0.5020   0.2323   0.1313  0.463  0.262

Large inverters keep the most (0.44). The ``dlygate`` and ``dlymetal`` delay cells keep less than the buffers (0.32 to 0.35). With 20 fF and 50 fF of wire the large inverters stay at the top, and ``clkinv_16`` reads 0.440 and 0.436. At a fixed input slew of 0.15 ns at every corner the same cells read 0.47 (``clkbuf_16``) and 0.53 (``clkinv_16``), near the design review's 0.46 to 0.48, but that overstates the ff delay, because the ff edges in a tree are faster too.

The trial replaced each delay cell at the port end of the trunk by a pair of ``clkinv_16`` (the clock inverter with the best ratio) and raised the insertion aim to 3.35 ns, so that the pairs fill the ss window's headroom. The loop added two pairs (0.207 and 0.170 ns at ss), and the tree was then routed to GDS in the same scratch copy.

.. list-table:: clk_core, ``clkinv_16`` pairs as the trunk delay (ns)
   :header-rows: 1

   * - Layout
     - ss min / mean / max
     - ss skew
     - ff min / mean / max
     - ff skew
   * - Tree stage
     - 3.260 / 3.306 / 3.375
     - 0.115
     - 1.276 / 1.299 / 1.327
     - 0.051
   * - Routed and extracted
     - 3.933 / 4.049 / 4.439
     - 0.506
     - 1.482 / 1.526 / 1.626
     - 0.145

The pairs add 0.377 ns at ss and 0.160 ns at ff (0.424), close to the table's 0.439. At the tree stage the divided clocks stay within their targets at ss (clk_div2 3.294 to 3.375 ns, clk_div4 3.243 to 3.350 ns, means within 0.01 ns of clk_core's). The routed layout has no router violation and no gcell edge over the real capacity, and sign-off's ``slack`` check passed on it with setup 0.839 ns and hold 0.074 ns. At ff clk_core gains 0.034 ns at the tree stage and 0.031 ns routed, against the 1.7 ns that it lacks.

Attempt 3: a trunk delay that rests on wire resistance
------------------------------------------------------

A wire's delay follows its resistance and capacitance, which the kit's extraction rules give at each corner. For met1 at its minimum width of 0.14 um the calibre rules give:

.. list-table::
   :header-rows: 1

   * - Rules
     - Resistance (ohm/um)
     - Capacitance of a lone wire over the substrate (fF/um)
   * - max (ss)
     - 1.665
     - 0.0489
   * - min (ff)
     - 0.937
     - 0.0434
   * - min / max
     - 0.563
     - 0.887

Every metal layer's resistance falls to between 0.55 and 0.59 of the max value in the min rules, and li1's to 0.56, so the RC of any wire falls to about 0.50. That is more than a cell keeps, but far below 0.86. The wire also cannot work alone, since the cell that drives it adds its resistance times the wire's capacitance, and the cell after it sees a slower edge.

The trial drew a met1 serpentine into the net ``clk_core_delay_1_out``, between the two delay cells at the port, in the margin between the core and the die's south edge (x 795 to 998 um, y 12.4 to 21.5 um), where no other met1 wire runs: six runs 1.82 um apart, which keeps neighbouring runs beyond the rules' coupling distance, and two met2 legs to the cells, 857 um of met1 and 31 um of met2 in all. Estimated from the rules, it adds 1.43 kohm and 42 fF at ss, about 0.04 ns of wire delay and 0.06 ns more in the driving ``clkbuf_16``, so 0.10 ns at ss and 0.045 ns at ff. OpenROAD's extraction of the redrawn routed DEF gave the net 1,514 ohm and 62.2 fF with the max rules and 868 ohm and 55.2 fF with the min rules (a ratio of RC of 0.51), more capacitance than the estimate because of the vias and the wires that cross the runs. The serpentine was then timed in two ways: on the routed layout with the redrawn net's extraction, and at the tree stage with the net's extracted parasitics put in place of its estimate.

.. list-table:: clk_core, met1 serpentine between the delay cells (ns)
   :header-rows: 1

   * - Layout
     - ss min / mean / max
     - ss skew
     - ff min / mean / max
     - ff skew
   * - Tree stage, serpentine extracted
     - 3.379 / 3.426 / 3.495
     - 0.115
     - 1.308 / 1.331 / 1.359
     - 0.051
   * - Routed and extracted, one net redrawn
     - 4.072 / 4.183 / 4.549
     - 0.476
     - 1.520 / 1.561 / 1.655
     - 0.135

The serpentine adds 0.165 ns at ss and 0.066 ns at ff at the tree stage (0.40), and 0.163 and 0.066 ns routed (0.405). That is less than the wire's own 0.51, because the delay cell that drives it and the one that it drives carry part of the added delay. At the tree stage the ss window holds (3.495 ns at most), with clk_div2 up to 3.495 ns and clk_div4 up to 3.470 ns. Sign-off's ``slack`` check on the redrawn DEF passed with setup 0.900 ns and hold 0.063 ns.

Results
-------

.. list-table:: clk_core at the tree stage, placement estimates (ns)
   :header-rows: 1

   * - Attempt
     - ss min / mean / max
     - ff min / mean / max
     - Ratio of the added delay
     - Meets ss, meets ff
   * - Committed tree, two ``clkbuf_16``
     - 3.215 / 3.261 / 3.330
     - 1.242 / 1.265 / 1.293
     - 0.380
     - yes, no
   * - Two ``clkinv_16`` pairs
     - 3.260 / 3.306 / 3.375
     - 1.276 / 1.299 / 1.327
     - 0.424
     - yes, no
   * - Two ``clkbuf_16`` and a met1 serpentine
     - 3.379 / 3.426 / 3.495
     - 1.308 / 1.331 / 1.359
     - 0.40
     - yes, no

.. list-table:: clk_core routed and extracted (ns)
   :header-rows: 1

   * - Attempt
     - ss min / mean / max
     - ff min / mean / max
   * - Committed tree
     - 3.909 / 4.020 / 4.386
     - 1.454 / 1.495 / 1.589
   * - Two ``clkinv_16`` pairs
     - 3.933 / 4.049 / 4.439
     - 1.482 / 1.526 / 1.626
   * - Committed tree and the serpentine
     - 4.072 / 4.183 / 4.549
     - 1.520 / 1.561 / 1.655

The best ff figure that keeps the ss window is 1.308 to 1.359 ns, from the serpentine at the tree stage. The best ratio of an added element is the ``clkinv_16`` pair's 0.424. Neither the tree nor any element that can be put in series with it keeps enough of its delay at ff: the best cell keeps 0.44, a wire about 0.50 and the tree 0.39, against the 0.86 that both windows need. The ff miss of clk_core stays listed, and the ss window is left to the tree's own redesign.

Not tried and not checked
-------------------------

* The redesigned tree that is to meet the ss window after routing was not available, so its ff figure is not given here.
* A serpentine on li1 has a resistance 55 times that of met1 and would rest more on the wire, but its ratio in the rules is the same 0.56, and signals must stay on met1 to met4. A non-default rule only widens or spaces a wire, which lowers its resistance.
* The extraction gives every via the same resistance at every corner, so a long chain of vias would seem to keep about 0.9 of its delay at ff. That rests on the model and not on the metal, whose resistance does change with temperature, and the bound above shows that the buffer tree in front of it would still keep ff below 1.64 ns. It was not tried.
* The serpentine was drawn into the routed DEF by hand. Its DRC, LVS and antenna checks were not run, and the tree-stage figures with it rest on its extraction from the routed layout.
* Only sign-off's ``slack`` check ran on the trial layouts.

Repeating the trials
--------------------

Each trial runs in a scratch copy of the checkout under ``build/trials``, which takes the committed placement::

    mkdir -p build/trials/NAME && git archive HEAD | tar -x -C build/trials/NAME
    mkdir build/trials/NAME/build
    cd build/trials/NAME
    make tree CTS_INPUT=$OLDPWD/build/flow/5_place
    make clock_report CTS_INPUT=$OLDPWD/build/flow/5_place CLOCK_DB=build/cts/7_tree.odb

Without ``CTS_INPUT`` make rebuilds the copy's placement from the RTL, which was seen to give the same file. ``no_delay`` changes one line of ``flow/settings/cts.tcl``: ``set insertion_aim 2.9``. ``inverter_pairs`` applies this change (``patch -p1`` in the copy), and was then built to GDS and reported with ``make gds CTS_INPUT=...``, ``make build/route/7_final.ss.spef build/route/7_final.ff.spef CTS_INPUT=...``, ``make clock_report ... CLOCK_DB=build/route/7_final.odb CLOCK_SPEF_ss=build/route/7_final.ss.spef CLOCK_SPEF_ff=build/route/7_final.ff.spef`` and ``signoff run signoff/iasi_ribs.toml --only slack --out build/signoff_slack``::

    --- a/flow/cts.tcl
    +++ b/flow/cts.tcl
    @@ -193,28 +193,40 @@
             set first [lindex [$port_net getITerms] 0]
             set first_cell [[$first getInst] getName]
             unset_dont_touch $first_cell
    -        set cell [odb::dbInst_create $block $master "clk_core_delay_$delays"]
             set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    -        $cell setLocation $start_x [expr {[[$block getCoreArea] yMin] + 2 * $delays * $row_height}]
    -        $cell setPlacementStatus PLACED
    +        set y [expr {[[$block getCoreArea] yMin] + 2 * $delays * $row_height}]
    +        set first_inverter [odb::dbInst_create $block $master "clk_core_delay_${delays}_a"]
    +        set second_inverter [odb::dbInst_create $block $master "clk_core_delay_${delays}_b"]
    +        $first_inverter setLocation $start_x $y
    +        $second_inverter setLocation [expr {$start_x + 4 * $row_height}] $y
    +        set middle [odb::dbNet_create $block "clk_core_delay_${delays}_mid"]
             set net [odb::dbNet_create $block "clk_core_delay_${delays}_out"]
    +        $middle setSigType CLOCK
             $net setSigType CLOCK
             $first disconnect
             $first connect $net
    -        [$cell findITerm A] connect $port_net
    -        [$cell findITerm X] connect $net
    +        [$first_inverter findITerm A] connect $port_net
    +        [$first_inverter findITerm Y] connect $middle
    +        [$second_inverter findITerm A] connect $middle
    +        [$second_inverter findITerm Y] connect $net
             set_dont_touch $first_cell
             global_connect
    +        foreach cell [list $first_inverter $second_inverter] {
    +            $cell setPlacementStatus PLACED
    +        }
             detailed_placement
    -        $cell setPlacementStatus FIRM
    -        set_dont_touch [$cell getName]
    +        foreach cell [list $first_inverter $second_inverter] {
    +            $cell setPlacementStatus FIRM
    +            set_dont_touch [$cell getName]
    +        }
    +        set_dont_touch [$middle getName]
             set_dont_touch [$net getName]
             estimate_parasitics -placement
             set previous_insertion $insertion
             set insertion [lindex [dict get [clock_insertions] clk_core] 1]
             set step_delay [expr {$insertion - $previous_insertion}]
             incr delays
    -        puts [format "cts: delay cell %d adds %.3f ns, clk_core at %.3f ns" $delays $step_delay $insertion]
    +        puts [format "cts: inverter pair %d adds %.3f ns, clk_core at %.3f ns" $delays $step_delay $insertion]
         }
     
         # Report the trees
    --- a/flow/settings/cts.tcl
    +++ b/flow/settings/cts.tcl
    @@ -52,8 +52,8 @@
     
     # Delay cells at the port end of the trunk, at most trunk_delay_limit of them, bring clk_core's
     # mean insertion at ss to this aim, in ns. They delay every tree alike, since all hang below the trunk.
    -set insertion_aim 3.2
    -set trunk_delay_cell sky130_fd_sc_hd__clkbuf_16
    +set insertion_aim 3.35
    +set trunk_delay_cell sky130_fd_sc_hd__clkinv_16
     set trunk_delay_limit 12
     
     # Timing repair behind the tree

The Liberty table comes from::

    L=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
    tclsh scripts/cell_corner_ratio.tcl $L/sky130_fd_sc_hd__ss_100C_1v60.lib $L/sky130_fd_sc_hd__tt_025C_1v80.lib \
        $L/sky130_fd_sc_hd__ff_n40C_1v95.lib

with ``-wire 0.02``, ``-wire 0.05`` or ``-slew 0.15`` for the other loads and the fixed slew. On a copy of the ss file cut at line 100,000 it stopped with exit code 1 (``cell ratio: /tmp/truncated_ss.lib ends inside cell/pg_pin``), and on a missing file with ``cell ratio: cannot read /tmp/none.lib``.

The serpentine runs in the main checkout on the committed build. In a copy of ``build/route/final/iasi_ribs.def`` under ``build/trials/serpentine``, the entry of ``clk_core_delay_1_out`` in NETS is replaced by::

    - clk_core_delay_1_out ( clk_core_delay_0 A ) ( clk_core_delay_1 X ) + USE CLOCK
      + ROUTED met1 ( 997510 36550 ) ( 1000730 * )
      NEW met1 ( 997510 36550 ) M1M2_PR
      NEW li1 ( 1000730 36550 ) L1M1_PR
      NEW met2 ( 997510 36550 ) ( * 21500 )
      NEW met1 ( 997510 21500 ) M1M2_PR
      NEW met1 ( 997510 21500 ) ( 795000 * )
      NEW met1 ( 795000 21500 ) ( * 19680 )
      NEW met1 ( 795000 19680 ) ( 905000 * )
      NEW met1 ( 905000 19680 ) ( * 17860 )
      NEW met1 ( 905000 17860 ) ( 795000 * )
      NEW met1 ( 795000 17860 ) ( * 16040 )
      NEW met1 ( 795000 16040 ) ( 905000 * )
      NEW met1 ( 905000 16040 ) ( * 14220 )
      NEW met1 ( 905000 14220 ) ( 795000 * )
      NEW met1 ( 795000 14220 ) ( * 12400 )
      NEW met1 ( 795000 12400 ) ( 993830 * )
      NEW met1 ( 993830 12400 ) M1M2_PR
      NEW met2 ( 993830 12400 ) ( * 28390 )
      NEW met1 ( 993830 28390 ) M1M2_PR
      NEW met1 ( 992910 28390 ) ( 993830 * )
      NEW li1 ( 992910 28390 ) L1M1_PR ;

It is extracted and reported with::

    S=build/trials/serpentine K=$PDK_ROOT/sky130A/libs.ref R=$PDK_ROOT/sky130A/libs.tech/openlane
    for pair in ss:max ff:min; do
        TECH_LEF=$K/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef SC_LEF=$K/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
        EXTRACT_LEFS="$(ls build/route/lef/sky130_sram_*.lef | tr '\n' ' ')" EXTRACT_DEF=$S/iasi_ribs.def \
        EXTRACT_RULES=$R/rules.openrcx.sky130A.${pair#*:}.calibre EXTRACT_SPEF=$S/routed.${pair%:*}.spef \
            openroad -no_splash -exit -threads 4 flow/extract.tcl
    done
    make clock_report CLOCK_DB=build/route/7_final.odb CLOCK_SPEF_ss=$S/routed.ss.spef CLOCK_SPEF_ff=$S/routed.ff.spef \
        CLOCK_NAME=serpentine_routed

For the tree stage, the layout tool of ``tools/tools.mk`` writes the placement estimate of ``build/cts/7_tree.odb`` as a SPEF with ``$S/estimate.tcl`` below (``layout=$(make -s --eval 'layout: ; @echo $(RUN_LAYOUT)' layout FLOW_THREADS=4)``, then ``ESTIMATE_DB=build/cts/7_tree.odb ESTIMATE_SPEF=$S/tree_estimate.spef SLOW_LIB=$K/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib SRAM_LIBS="$(ls build/flow/lib/*.lib | tr '\n' ' ')" FUNC_SDC=constraints/func.sdc $layout -log $S/estimate.log $S/estimate.tcl``)::

    source flow/settings/place.tcl
    read_db $::env(ESTIMATE_DB)
    foreach lib [list $::env(SLOW_LIB) {*}$::env(SRAM_LIBS)] {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_wire_rc -signal -layer $signal_wire_layer
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)

The clock report on that SPEF alone gave the committed tree-stage figures to the picosecond. This script then puts the net's extracted D_NET in place of its estimate, renamed to the estimate's name map, with each coupling capacitance taken to ground at the net's own node (``python3 $S/splice.py clk_core_delay_1_out $S/routed.ss.spef $S/tree_estimate.spef $S/tree.ss.spef``, and the same for ff)::

    # Splice one extracted net into an estimated SPEF, couplings taken to ground
    import re, sys

    net, routed_file, estimate_file, out_file = sys.argv[1:5]

    def name_map(text):
        block = text.split('*NAME_MAP', 1)[1].split('\n*D_NET', 1)[0]
        return dict(re.findall(r'^\*(\d+) (\S+)$', block, re.M))

    def d_net(text, index):
        start = text.index('*D_NET *%s ' % index)
        end = text.index('*END', start) + len('*END')
        return start, end

    routed = open(routed_file).read()
    estimate = open(estimate_file).read()
    routed_names = name_map(routed)
    estimate_index = {name: index for index, name in name_map(estimate).items()}
    routed_net = next(index for index, name in routed_names.items() if name == net)
    estimate_net = estimate_index[net]

    def rename(node):
        owner, _, pin = node.lstrip('*').partition(':')
        owner = estimate_net if owner == routed_net else estimate_index[routed_names[owner]]
        return '*%s:%s' % (owner, pin) if pin else '*%s' % owner

    start, end = d_net(routed, routed_net)
    lines = routed[start:end].split('\n')
    conn = routed[start:end].split('*CONN', 1)[1].split('*CAP', 1)[0]
    own = set(re.findall(r'^\*[IP] (\S+)', conn, re.M))
    own |= set(re.findall(r'(\*%s:\d+)' % routed_net, routed[start:end]))
    section = None
    ground = {}
    out = []
    for line in lines:
        words = line.split()
        if words[0] in ('*CONN', '*CAP', '*RES', '*END'):
            section = words[0]
            if section == '*RES':
                out += ['%d %s %s' % (i + 1, node, value) for i, (node, value) in enumerate(ground.items())]
            out.append(line)
            continue
        if words[0] == '*D_NET':
            out.append('*D_NET *%s %s' % (estimate_net, words[2]))
        elif section == '*CONN':
            out.append(' '.join([words[0], rename(words[1])] + words[2:]))
        elif section == '*CAP':
            nodes = [node for node in words[1:-1] if node in own]
            if len(nodes) != 1:
                sys.exit('splice: capacitance line without exactly one node of %s: %s' % (net, line))
            node = rename(nodes[0])
            ground[node] = ground.get(node, 0.0) + float(words[-1])
        elif section == '*RES':
            out.append('%s %s %s %s' % (words[0], rename(words[1]), rename(words[2]), words[3]))
    start, end = d_net(estimate, estimate_net)
    open(out_file, 'w').write(estimate[:start] + '\n'.join(out) + estimate[end:])
    print('splice: %s from %s into %s, %d nodes' % (net, routed_file, out_file, len(ground)))

The tree-stage figures then come from ``make clock_report CLOCK_DB=build/cts/7_tree.odb CLOCK_SPEF_ss=$S/tree.ss.spef CLOCK_SPEF_ff=$S/tree.ff.spef CLOCK_NAME=serpentine_tree``. Sign-off's ``slack`` check ran in a further copy of the checkout that holds the redrawn DEF as ``build/route/final/iasi_ribs.def``, with ``--out build/signoff_slack``.

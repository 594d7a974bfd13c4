Iasi-RIBS design review
=======================

The plan was reviewed against the requirements by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each finding below is a failing case of the plan as it stood, with its severity, the fix that the specification now carries (or the reason for none), and the test or run that covers it. Findings R1 to R13 come from the first review, R14 from reading release 4.1's RTL for the cause of R10, S1 to S6 from a second reading of the plan, T1 to T4 from the review of the local-time change that S1 called for, and W1 to W6 from the review of the switch record of release 1.2 in its first form, two registers with the count of changes, the previous selection and the window time of the last change. Findings X1 to X3 come from the review of release 2.0, Y1 to Y4 from that of release 2.1, Z1 to Z4 from that of release 3.0, G1 to G4 from that of release 4.0 and P1 to P5 from that of release 4.2's fix of R14, each in a section of its own below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A flop divider and mux on the clock path take 1.27 ns at ss, so under the 4.0 ns cap the divider flop is a clk_core sink at about 1.5 ns, against the 3.0 ns floor, and paths from it to the main tree see 1.7 ns of skew.
     - serious
     - Each divider is an ``sdlclkp`` on the clk_core trunk, enabled from a counter in the main tree, with ``scan_mode`` as test enable. The divided clocks have 25% and 12.5% duty.
     - ``make clock_report`` at ss and ff; sign-off ``clocks`` check (port registers)
   * - R2
     - Clock buffers at ff run 0.46 to 0.48 of their ss delay, so a 3.2 ns tree at ss is about 1.5 ns at ff, below the 3.0 ns floor.
     - serious
     - None in the plan. The target stands at both corners; the ff miss is listed with its figure and cause. On this layout the tree keeps about 0.37 of its ss delay at ff, and the kit's best cell 0.44. Three attempts (the buffer tree, a trunk delay of ``clkinv_16`` pairs, a met1 serpentine whose extracted RC keeps 0.51) reached at best 1.308 to 1.359 ns at ff with the ss window kept.
     - ``make clock_report`` at ff; run record "Clock insertion at the fast corner"; listed in ``signoff/pending``
   * - R3
     - A ``div_sync`` re-phase stretches one clk_div2 cycle, which delivers two samples in three core cycles, so every lane pairs sample n+1 with chip n. An odd LANES starts a pass on an odd sample.
     - serious
     - Lanes, chip pipeline and sample chain advance only on a valid sample, held by the lane clock gates. LANES is a multiple of 8. Every synchronous crossing uses a registered phase flag from ``ribs_clkgen``.
     - Bench run ``div_sync``: pulses at each of the four divider phases in mid-pass, results equal to the model
   * - R4
     - I = Q = -128 with chip (-1, -1) gives +256, which wraps in 9 bits, and 512 such terms exceed 18 bits.
     - serious
     - Ingest saturates symmetrically to plus or minus 127, so a term is at most 254 and a sum at most 130,048.
     - Bench run ``clipped`` against the model; accumulator and term range assertions in ``ribs_corr``
   * - R5
     - With magnitudes 0.045, 0.077, 0.90 and 0.55 at offsets 98 to 101, a threshold of 0.06 picks offset 99 and a parabola that curves upward (98.46, 1.84 samples off); a threshold of 0.5 gives 100.20.
     - serious
     - Interpolate at the first local maximum after the crossing; reject a fit with non-negative curvature; keep the last magnitude across the pass boundary.
     - Model self-check; bench run ``div_sync`` on the ``path`` case, three sources on one path with thresholds of 0.06 and 0.5 of the peak and just below it, whose arrivals must agree
   * - R6
     - Source 15's result comes about 170 core cycles after its last pass, after the buffers have swapped, so it was timed against the next window.
     - serious
     - The window's time (now its local time, T2) travels with each source's passes to ``ribs_timing``.
     - Bench run ``workload``, every source's arrival over three back-to-back rounds
   * - R7
     - 16 chips a word at one chip per core cycle last eight clk_div2 cycles, not four.
     - minor
     - One replica word every eight clk_div2 cycles.
     - Bench run ``workload``
   * - R8
     - A 512x32 macro has port 0's pins on its west edge and port 1's on its east edge, so in a column flush with the core edge one port faces the boundary with no room to route.
     - serious
     - Port 0 alone through an arbiter, port 1 tied off; the west column is mirrored; 25 um margin at every macro edge that faces the boundary.
     - ``make check_floorplan`` (orientation, margins); zero global-route overflow over the real capacity
   * - R9
     - An access while ``rst_core_n`` is held raises a request that nothing acknowledges. After ``rst_hclk_n`` alone during a read, an access sees the old acknowledge and returns the previous data.
     - serious
     - A synchronized ready flag answers with a two-cycle ERROR while the target is in reset. A new request waits for the synchronized acknowledge to fall; that synchronizer is not reset by ``rst_hclk_n``. Each reset's minimum length covers its handshakes.
     - Bench runs ``core_reset``, ``hclk_reset``, ``reset_sweep``, ``reset_random``, with an access during each reset and in the first cycle after it
   * - R10
     - ``rst_rx_n`` alone clears the write pointer only, so the reader takes stale entries and the window timestamp is off.
     - serious
     - An rx reset synchronized into clk_div2, asserted and released on its edges, clears the FIFO's read side and the partly filled window, which restarts, and its local time is computed again from its new first samples. A window whose last word is written on that edge or before it is marked full.
     - Bench run ``rx_reset``: ``rst_rx_n`` during a fill at each sample phase, the next window checked against the model; bench run ``rx_reset_last_write``: ``rst_rx_n`` in the clk_div2 cycle of a window's last write, with an assertion in the window that the fill is never cleared between clk_div2 edges while a write is under way
   * - R11
     - After a source is lost, most of its 64 log entries are invalid; after a wrap the newest entries sit at low addresses; the 32-bit arrival wraps every 8.74 s and puts a 2^32 step into the fit.
     - serious
     - An entry count for each source, cleared by ``rst_core_n``; the fit uses the last min(count, 64) entries in age order, on the gaps between consecutive entries (T1); the drift holds below ``MIN_COUNT``.
     - Bench runs ``holdover`` (arrivals wrapping through 2^32 in the fit) and ``core_reset``; bench run ``log_wrap``, 68 rounds that wrap a source's 64-entry log, each fit after the wrap against the bench's own in age order (run by ``make signoff``, outside the landing checks for its length)
   * - R12
     - A host log read meeting a timing write, or a host replica write meeting the prefetch, on two ports in one cycle returns undefined data.
     - minor
     - Port 0 alone; the arbiter orders the requests and the interface specification states the outcome.
     - Bench run ``workload`` reads a log slot on both sides of its write; the exact same cycle cannot be forced from the ports
   * - R13
     - After ``rst_core_n`` alone the dividers restart out of phase with the DPLL's until the next ``div_sync``, so the DPLL port budgets do not hold.
     - minor
     - DPLL outputs keep their reset values and inputs are ignored until the first rising edge of ``div_sync`` taken after the reset. A ``div_sync`` that is already high when the reset ends is not taken, because the DPLL's divider, which is not reset with the block, phased on it before.
     - Bench runs ``core_reset``, ``div_sync`` and ``div_sync_release``, the last with ``div_sync`` rising during ``rst_core_n`` and held past the release, and first high on each edge from R to R + 3, checked against a DPLL divider that is not reset
   * - R14
     - The source table and the replica keep their words through ``rst_core_n``, but the registers that form their select, write enable and address, and the divider, are cleared at once. A clear just after a divided edge has passed the gate reaches the port inside the macro's setup and hold window (the edge arrives about 3.3 ns later), so a host write can land at a fetch or lookup address or a mixture, and a clear of the divider near a clk_core edge can cut a divided pulse.
     - serious
     - ``rst_core_n`` is also taken through a synchronizer on clk_core. The divider and the ``div_sync`` sample stages are cleared on the next clk_core edge, and the ports' logic (with the bridges' target side) one edge later from a register, while both divided clocks are stopped. The rest of the core domains still clear at once. A write in flight takes effect at its own address or not at all (see P1 to P5).
     - Bench run ``core_reset_ports``, ``rst_core_n`` swept across host writes to both memories, every word read back; an assertion in the clock generator that the ports' logic is cleared only in the high phase of a clk_core cycle that no divided edge began; sign-off fault ``core_reset_ports.patch``; ``make check_port_resets``
   * - S1
     - Arrival times are counted in clk_rx samples, and clk_rx is asynchronous to clk_core, so a clk_core frequency error never shows in the measured arrival, and the DPLL loop never measures the clock it steers.
     - serious
     - Arrivals are in local time. ``core_time`` counts clk_core cycles, its Gray code is synchronized into clk_rx and stamps every decimated sample, and each window's local time is the average of its first 256 stamps extrapolated to sample 0. T, ``PROP_DELAY``, ``PERIOD`` and ``dpll_steer`` are in 1/16 clk_core cycle.
     - Bench run ``drift``: clk_core 400 ppm fast, 400 ppm slow and nominal, each arrival against the accuracy bound and its move from round to round; the same run fails on the design before the change (run record "Local time in the testbench")
   * - S2
     - Magnitudes 100, 900, 250, 300, 200 with a threshold of 500: the first local maximum after the crossing is the 300, two samples late.
     - serious
     - The first path is the first local maximum at or after the first offset above the threshold.
     - Model self-check; bench run ``workload``, ``main`` case source 4, whose threshold only its peak exceeds
   * - S3
     - The clk_core edge on which the divided clocks rise after ``div_sync`` was not defined, so the DPLL port could be a core cycle out of phase.
     - serious
     - Both divided clocks rise on edge S + 5 after the edge S that first samples ``div_sync``; the specification gives the phase table, which the DPLL's divider must follow.
     - Every bench run checks the DPLL port against the bench's own divider model of the rule
   * - S4
     - The holdover fit used entry numbers, but entries are not evenly spaced: a source logged at 0, P, 2P and 5P gives a slope of 1.6P per entry.
     - serious
     - The symbol period is a source-table word; each difference is split into a whole number of periods and a residual, and the residual is fitted against the number of periods.
     - Model self-check; bench runs ``holdover`` and ``weak``
   * - S5
     - ``rst_core_n`` alone left the FIFO's clk_rx side writing, so the first window after it mixed old and new samples, up to 10 us early.
     - serious
     - ``rst_core_n`` also clears the FIFO's write side through a synchronizer, and the FIFO accepts samples only while both resets are released.
     - Bench run ``core_reset``, the first window after the reset against the samples delivered
   * - S6
     - An AHB address phase during or just after ``rst_hclk_n`` could be acknowledged with OKAY and lost.
     - serious
     - The slave's reset state is ``HREADYOUT`` low and ``HRESP`` high, left through the second ERROR cycle.
     - Bench run ``hclk_reset``, access in the first cycle after the reset
   * - T1
     - A selected source with a 1 ms period logs 63 entries one period apart, then no round comes for 4 s. The next entry is 5,199,360,000 units after the oldest, 904,392,704 modulo 2^32, and a fit on differences from the oldest returns about -630 ppm instead of 0. A source caught once in twelve rounds spans more than the 3.36 s wrap over 64 entries without any pause.
     - serious
     - The fit works on gaps between consecutive entries, with whole periods and residuals accumulated from the oldest entry in wider arithmetic. Each source has an age in steps of 2^21 clk_div4 cycles, and its entry count is cleared after 15 steps (1.47 to 1.57 s), which keeps every gap in a fit below 2^31 units.
     - Model self-checks of both cases; bench run ``age_clear`` (the rule at a shorter step, in a build of its own); bench run ``log_wrap``
   * - T2
     - A wrap of ``core_time`` between samples 99 and 100 of a window makes the mean of the raw stamps 156 x 2^24 cycles short, and every source found in that window logs and steers 0.84 s off.
     - serious
     - t_window = 16 stamp(0) + floor((S - 340,000)/16), modulo 2^32, with S the 20-bit sum of each stamp's difference from stamp(0) modulo 2^32.
     - Model self-check; ``make window-time``, a simulation of ``ribs_window_time`` alone from random stamp(0) with wraps at four places in the window, against the model
   * - T3
     - At 300 ppm a path at offset 318 is 0.60 cycle off from the nominal ratio alone, against the 0.25 cycle that was stated at 100 ppm; two roundings add 1 unit; and a 30.72 MHz clock simulated at 1 ps resolution runs 2.56 ppm fast, which moves a 10 ms run by 2 cycles if the nominal frequency is used.
     - moderate
     - Each arrival is checked within 16 abs(tau - 127.5) R abs(epsilon) + 2 units, with epsilon from the simulated clock periods; a run at the nominal ratio is added.
     - Model self-check over clock phases and offsets 0 to 319; bench run ``drift`` at +400 ppm, -400 ppm and the nominal ratio
   * - T4
     - With the window's local time in place of the sample timestamp, the 32-bit sample count has no reader, and synthesis removes it.
     - minor
     - The sample count is removed from the specification and the RTL. The window writer pops a waiting sample in every clk_div2 cycle, so no sample is dropped inside a window, and an assertion checks that the FIFO is never written while full.
     - RTL assertion in every bench run; the bench's own match of each window's first sample by its local time
   * - W1
     - A is selected with COUNT 4. Round r moves to B and round r + 1 back to A. A record of one change shows COUNT 6 and one time to a host that polls every 1 ms, so the host never learns when B took over, and with A, B, C, A between two polls B is not seen at all.
     - serious
     - A ring of the last four changes, each with its selection and time, change n in slot n mod 4, and a 12-bit COUNT. The host reads the slots that it has not seen and knows from COUNT how many changes were lost.
     - Model self-check ``check_switch_ring`` (one, four and five changes between two polls, a change and its return, A, B, C, A, and COUNT across its wrap); bench run ``sw_ring`` with the same cases
   * - W2
     - The host reads the record (COUNT 6, previous selection A) and then ``STATUS`` for the new selection. A round that ends between those reads changes B to C, and the host logs A to C at the time of change 6.
     - moderate
     - Each slot holds the selection after its change, so the record alone gives every transition. The host reads ``SWITCH_COUNT``, the slots and ``SWITCH_COUNT`` again, and repeats while it moved.
     - Model self-check ``check_switch_between_reads`` (change 7 at each of 62 clk_div4 edges around a poll); bench run ``sw_ring``, whose host pass in round 5 takes its first ``SWITCH_COUNT`` read at E + 1, so that the change falls between its two reads
   * - W3
     - Under sustained work a round's window lies about 0.95 ms before the update that the DPLL sees (0.58 ms for the first round after reset). After a round in which every source is rejected no event carries its window time, so the record took the time of an older round.
     - moderate
     - The time is 16 ``core_time`` of the clk_core cycle that ends at the clk_div4 edge E at which the selection registers take the update. COUNT and the slot are written at E + 1, when the DPLL outputs change. A clk_div4 register samples ``core_time`` at every edge, a single-cycle path with no exception, listed with the other crossings.
     - Model self-check ``check_switch_time``; bench run ``sw_ring`` (an ordinary change, and holdover entered in round 8 after a round with no event) and every other run, each change's time checked against its update edge; the crossing list on the ECO layout
   * - W4
     - A has been selected since boot (COUNT 1). ``rst_core_n`` is pulsed, and about 0.57 ms later the first round selects A again, so COUNT is 1 again. A host that polls every 10 ms sees no change, though the reference was lost, hysteresis restarted and every time is in a new run of ``core_time``.
     - serious
     - CORE_RESETS, a 4-bit count of ``rst_core_n`` releases kept in hclk and reset by ``rst_hclk_n`` alone, read in ``SWITCH_COUNT`` beside COUNT.
     - Model self-check ``check_switch_core_reset``; bench run ``sw_core_reset``, ``rst_core_n`` alone in mid-round with ``SWITCH_COUNT`` read before it, during it, in the first cycle after it and after the next round
   * - W5
     - About 180 new clock pins of near 1.8 fF each, with their wire, on one existing clk_div4 leaf buffer add several times its load. Every sink already on it then clocks later, with a slower edge, in a tree that was balanced without them.
     - moderate
     - New leaf buffers, driven from the level above the existing leaves and balanced to their arrival, counted in the ECO's bounds on added cells.
     - The clock report on the ECO layout at ss and ff, the new flops included; sign-off of the ECO's own configuration
   * - W6
     - The register logic at the south of the channel sits beside hclk and clk_core flops. A new clk_div4 flop stitched after an hclk flop takes its scan input about 1.5 ns late at ss in shift, about 0.7 ns at ff, against a clock-to-scan-input delay of about 0.2 ns, so shift hold fails.
     - moderate
     - The new clk_div4 flops are stitched between two flops of a clk_div4 chain, and the hclk flops of CORE_RESETS between two flops of an hclk chain, so no chain crosses a clock tree.
     - The scan shift simulation through every chain on the ECO netlist; sign-off's hold in shift for the ECO's configuration

W3, W5 and W6 were covered on the ECO layout and netlist of release 1.2. From release 2.0 the record's flops are ordinary sinks of the clk_div4 and hclk trees and members of their chains, so the crossing list, the clock report, the scan shift simulation and sign-off's hold in shift on the 2.0 layout cover them with every other flop.

Release 2.0 review
------------------

The plan of release 2.0 (the switch record in the RTL, area recovered at the kept footprint, and spare cells for metal-only ECOs) was reviewed against the rest of the plan, sign-off's help and the kit's cell sizes. Three faults were shown, and the specification now carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - X1
     - 80 spare scan flops, two in each of 40 clusters, have CLK on their cluster's tie cell. Sign-off's constrained check requires a clean ``check_setup``, which lists every register clock pin that no clock reaches, so all 80 fail in ``func`` and ``shift`` at every corner, and no exception can cover them, since none matches a real path. The 80 flops are also off the ``clk_core`` pin in shift and outside full scan, and clusters placed after global placement are missing from the database that the landing checks read.
     - serious
     - The spare flops are ordinary registers. Each is clocked from a leaf of the tree that serves its place, reset by that domain's synchronized reset and stitched into that tree's chain, with D tied. The clusters are placed and fixed by a layout stage after the power grid and before global placement.
     - Sign-off's ``constrained``, ``clocks`` and ``slack`` checks on the 2.0 layout; the scan shift simulation through every chain; the landing checks' flow through global placement, which fails on an unconstrained endpoint, with the clusters in; the spare check (``make check_spares``)
   * - X2
     - One cluster is 153.9 um2 (two ``sdfrtp_2`` of 32.53 um2, ``mux2_2``, two each of ``nand2_2``, ``nor2_2`` and ``inv_2``, ``a21oi_2``, ``o21ai_2``, ``xor2_2``, ``buf_4`` and ``conb_1``), and 40 clusters are 6,156 um2, 0.52 points of the 1,179,014 um2 outside the macros. Left out of the figure, a start reported at 47.40% is 47.92% with the spares, 0.08 points from the 48% bound, and a start passed at 47.99% is really 48.51%.
     - moderate
     - The spare cells count in the starting utilization. The start with them must be within 46% plus 2 points, and matching release 1.1's 47.44% needs about 13,700 um2 recovered, not the 7,500 um2 of the switch record alone.
     - The floorplan check's starting utilization on the 2.0 netlist with the clusters in; run record "Area recovery to the frozen outline"
   * - X3
     - Recovery falls short, so the outline is derived again at 46%. The placed logic of about 566,900 um2 then needs 53,300 to 66,700 um2 more outside the macros, about 37 to 46 um of core width. The east column, its straps and every east pin move, so the chip floorplan cannot take the block unchanged, and the die-area goal of the sign-off limits no longer holds.
     - serious
     - The footprint is binding until three different, well-founded recovery attempts miss 46% plus 2 points. Only then does the 46% target win: the central channel widens, the east column and its pins move east with their order and spacing kept, the die-area goal is changed at the 2.0 RTL freeze, and the integration notes give the new footprint. While the footprint is binding, the floorplan check holds the outline, the pins and the macro places to committed tables of release 1.1's footprint.
     - The floorplan check against the committed footprint tables, seen to fail on a moved pin; sign-off's ``goals`` check on die area. The three attempts missed (48.27% at best), so the outline was widened by 27.60 um and the check holds the layout to release 1.1's table moved so; the die-area goal stands in ``signoff/pending``

Release 2.1 review
------------------

The plan of release 2.1 (the do-not-use stratum and the holdover rule as a metal-only ECO on the 2.0 layout) was reviewed against the rest of the plan, the 2.0 RTL and documents, the routed 2.0 layout and sign-off's help on frozen changes and equivalence. One serious and three moderate faults were shown, and the specification and the ECO carry their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Y1
     - With ``HYST`` = 2, source 0 is selected at stratum 3 and the host writes 15 to it, while source 1 (stratum 5) is found every other round. In one round source 1 is the candidate with a streak of 1, so it is not taken, and ``quiet_rounds`` restarts because a candidate exists. In the next nothing is qualified, the streak returns to 0 and ``quiet_rounds`` reaches only 1. The pattern repeats for ever, so ``SELECTED_VALID`` stays 1, ``dpll_holdover`` 0, and ``dpll_steer`` and ``dpll_stratum`` stay frozen on the do-not-use source. Two challengers that take turns do the same, and so does a selected source that is lost in 2.0.
     - serious
     - ``quiet_rounds`` restarts only at a round in which the selected source was qualified or a candidate was taken (the rounds whose end updates the steering word), and the block enters holdover after ``HYST`` rounds without either. The ECO drives the four restart loads of ``quiet_rounds`` and the ``enter_holdover`` load from a spare inverter on the steering update at the round's end.
     - Model self-checks ``check_y1``, ``check_alternating`` and ``check_lost``; bench runs ``st15_challenger``, ``st15_alternate`` and ``lost_challenger`` on the 2.1 copy, each against the model's selection trace; sign-off's ``equiv`` and ``rtl`` checks of the ECO netlist against the resynthesized 2.1 RTL
   * - Y2
     - In the routed 2.0 netlist ``u_timing.enabled`` drives three pins: the ``and3_1`` with ``result_found`` and ``tr_valid`` that feeds the selection, the ``a22o_1`` that forms the register's own next state, and the scan input of the next flop of its chain. Driving the whole net from the gated value makes the register clear itself while a stratum of 15 is held, so sign-off's register-by-register equivalence fails, and it corrupts the chain whenever the four stratum flops hold 1111.
     - moderate
     - Only the selection's load moves to the gated net, and the register's hold path and the chain stay on Q. The ECO script finds that load by its other inputs and stops unless it finds exactly one cell.
     - Sign-off's ``equiv`` check of the ECO netlist; the scan shift simulation through every chain of the ECO netlist with the four stratum flops required to hold 1111 together (94 cycles), which fails at cycle 1639 when the chain's load is moved to the gated net (run record "Release 2.1 metal-only ECO")
   * - Y3
     - The spare check read ``spare_used`` from the spare stage's settings file, which is also an input of the 2.0 spare stage. Editing it reruns the 2.0 layout from that stage, and the 2.0 spare check then stops checking the ties of cells that are still tied in 2.0.
     - moderate
     - The ECO's make target gives the spare check its list of used cells (``SPARE_USED``, empty by default), and the 2.0 settings are unchanged.
     - The spare check on both layouts in ``make signoff`` (the five used cells tied on 2.0, wired with loaded outputs on 2.1); the 2.0 DEF hash unchanged in the rebuild
   * - Y4
     - The ECO route used the flow's signal layers, met1 to met4, and gave back whole held nets on router violations. The new wires include vertical runs of about 100 um from a cluster to the ``enabled`` flop and to the selection's load, and the steering hold net that the holdover rule reads carries met4, so either a new wire or a net given back would change met4, which the ``[frozen]`` layers hold.
     - moderate
     - The changed nets route on met1 to met3 only, and the wiring script stops before routing when any net to route carries via3, met4, via4 or met5 wiring in the 2.0 layout. The holdover rule takes the steering update from the input of the hold net's inverter, which carries no met4, through a spare inverter, instead of the hold net itself.
     - Sign-off's ``frozen`` check with layers via3, met4, via4 and met5; the mask comparison of the two GDS files (``make eco-masks``), in which only li1, mcon, met1, via, met2, via2 and met3 change

Release 3.0 review
------------------

The plan of release 3.0 (register clock gates, with release 2.1 folded into the RTL) was reviewed against the rest of the plan, the 2.1 RTL, the mapped 2.0 netlist, and the instance power, activity and clock reports of the rebuilt 2.0 layout. Two serious and two minor faults were shown, and the specification, the configuration and the flow carry their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Z1
     - The locked limits hold no bound on sign-off's ``power_mw``, and no listed check reads power, so a 3.0 layout that saves nothing gives SIGNOFF PASS. The base was also off: split by the sinks on each leaf net, the enable flops take 1.44 mW of the leaf clock power, not about 2.4 mW, so about 6.3 mW can be gated, and the macros take 18.90 mW of ``power_mw``, not 14.0 mW.
     - serious
     - The configuration holds a goal of at most 73.5 mW on ``power_mw``, half of the 6.3 mW saved, so a miss fails sign-off until it is listed with its figure. The base is 4.87 mW of flops and 1.44 mW of leaves, and the macros 18.90 mW.
     - Sign-off's ``goals`` check on the 3.0 layout; the release record's power by group before and after (run record "Release 3.0 sign-off run")
   * - Z2
     - The only proof against 2.1 was planned before any gate is added. A register with a per-round clear whose gate enable leaves the clear out keeps its old bit into the next round, synthesis carries the mistake into the netlist, so the netlist-to-RTL proof passes, and the locked bench catches it only if a run reads that register in that cycle.
     - serious
     - The gated RTL and the synthesized and placed netlists are proved equal to the 2.1 RTL register by register, with the library clock gates read as enables and ``scan_en`` and ``scan_mode`` held at 0 (``make gating-equiv``). The 2.1 RTL comes from the checkout itself (``tests/equiv/rtl_2_1``). The tests that the gating needs are in a bench of their own, ``tb/tb_gating.sv``.
     - ``make gating-equiv`` in the landing checks and in ``make equiv``, seen failing (NOT-EQUIVALENT, at ``win_time[10]``) on the window-time sum gate with its first-sample clear left out; the gating bench's runs in sign-off and in both simulators
   * - Z3
     - Only 2,099 of the 3,745 enable flops hold through an ``a22o_1``, and the rest have the hold merged into other cells, so the saving is 14,150 to 22,200 um2, not up to 28,000. Under a rule of the strap-pitch count nearest 46%, counts 0 and 1 tie in the middle of that range, so a later change of about 1,000 um2 would move the east column, its pins and straps.
     - minor
     - The estimate is corrected, and the 2.0 footprint stays unless the start leaves 46% plus or minus 2 points.
     - The floorplan check against the 2.0 footprint table, which reports the new start (run record "Release 3.0 sign-off run")
   * - Z4
     - The 2.1 ``sdlclkp_4`` takes 0.384 to 0.648 ns at ss, not about 0.3 ns. The latest clk_div4 branch ended at 3.727 ns at the switch record's ``time_sample``, and its 144 enable flops are on clk_div4, so a slot gate that replaces one inverter level ends near 4.07 ns, over the 4.0 ns cap.
     - minor
     - The tree stage builds each domain through its gates, each a root of its own behind a branch stage, and balances every root to the latest with pad cells, so the room for the gates comes from the pads that followed the divider gates. The switch record's flops are counted on clk_div4. Hold from clk_core into clk_div4 is checked again on the rebuilt trees.
     - The clock report at ss (clk_div4 at most 4.0 ns, mean within 0.6 ns of clk_core's); the crossing list; sign-off's hold at ff

Release 4.0 review
------------------

The plan of release 4.0 (a 100 MHz speed grade on the same layout, with a rate field for local time) was reviewed against the rest of the plan, the 3.0 RTL, constraints and specification, and the 3.0 crossing report. One serious, two moderate and one minor fault were shown, and the specification, the RTL, the benches and the flow carry their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - A 100 MHz chip after power-up or after ``rst_core_n`` alone. The window writer fills without waiting for ``RUN`` and forms the window time at the 256th sample, 33 us after the first, while the host loads the table and replicas (about 150 us) and only then writes the rate and ``RUN``. The waiting window was timed with 340,000 against a sum near 425,000, so t_window is 5,312 units (3.32 us) late, with every event and log entry of round 1, and the outlier stays in the source's log for up to 64 rounds.
     - serious
     - A write that changes ``RATE`` discards the waiting full window and restarts the one being filled, a round starts only with a full window of the current ``RATE``, and each window carries its rate to the timing unit, so no result mixes two rates (specification, Speed grades; interface specification, Collisions and order).
     - Grade bench runs that write ``RATE`` after the first window is full and then set ``RUN``, and that write it during a round
   * - G2
     - The list of paths failing at 10 ns was an estimate from the 3.0 slacks less the change of period. It named only one direction of the clk_core and clk_div4 crossing (clk_div4 to clk_core is +2.399 ns at 80 MHz, about -0.1 ns at 10 ns), and that rule does not hold for a path launched by a lockup latch, which loses 1.25 ns rather than 2.5 ns.
     - moderate
     - The 3.0 routed layout was timed with the 10 ns constraints at ss and ff, one corner a session, and every class below +0.5 ns is listed with its cause. Both directions are in the crossing report at both grades.
     - Run record "Release 3.0 layout at the 100 MHz grade"; the crossing report at both grades on the 4.0 layout (``make crossings crossings-100``)
   * - G3
     - One added stage in the holdover fit loads ``drift`` at least 64 clk_div4 cycles later at 64 entries, so a cycle-by-cycle proof against 3.0 finds a read of ``DRIFT`` that differs. The locked bench reads ``DRIFT`` about 4,000 clk_div4 cycles after the fit starts, and the 64-entry fit takes about 3,550, so about 500 cycles are spare; a stage for each product bit (about +980) would fail the bench.
     - moderate
     - The fit is checked against 3.0 by a miter that compares ``drift`` and the steering word at each load, not cycle by cycle, and its stages add a fixed latency for each entry, within about 250 clk_div4 cycles at 64 entries.
     - The fit's miter against the 3.0 RTL; the locked bench's drift, log-wrap and holdover runs
   * - G4
     - With ``rx_valid`` high in two clk_rx cycles of three, which the specification allows, samples 0 to 255 span 1,530 clk_rx cycles, 4,980 core cycles at 100 MHz, and the assertion that each difference is below 4,096 fires, although the sum (about 637,000) still fits 20 bits.
     - minor
     - The bound is widened to what the sum allows: S is exact while it stays below 2^20, and the assertion holds that, so the lowest duty of two cycles in three stays allowed at both grades. The nominal-R error at 100 MHz for 200 samples at 100 ppm is 0.26 cycle.
     - A grade-bench run at the lowest allowed ``rx_valid`` duty at 100 MHz; the window-time unit simulation at both rates

Release 4.2 review
------------------

The fix of R14 in release 4.2 was reviewed against the specification's Clocking and Resets sections and the changed RTL, by working edge-by-edge cases of ``rst_core_n``, ``rst_hclk_n`` and ``div_sync`` through it. One serious, one moderate and three minor faults were shown, and the RTL, the specification and the checks carry their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The replica is loaded with RUN at 0, and the bridge's request synchronizer has just risen for a read of word 0x1DF after a write of word 0x020. ``rst_core_n`` falls about 2 ns before the clk_div2 edge E1 and clears the request synchronizer and ``busy`` at once, so the bridge's ``start`` falls inside the target gate's window: the target address registers take a runt clock and hold a mixture (0x1FF, say) with the old write flag and data, while the target request takes 1. On the last clk_div2 edge E3, before the divider stops, the macro writes 0x11111111 to word 0x1FF.
     - serious
     - The request synchronizer, ``busy`` and ``dropped`` of each bridge's target side take the ports' reset, so ``start`` changes only on clock edges. The acknowledge keeps the immediate reset; it can only raise ``start`` after a finished access, while the held registers equal the target registers, so the gate reloads the same bits and the access is at most repeated.
     - ``make check_port_resets`` (gate enables and clk_div2 data inputs of the port registers); bench run ``core_reset_ports``
   * - P2
     - The clock generator's assertion watches only the three port resets. Put the bridge's target request back on its domain's immediate reset and no port reset changes, so the assertion never fires, and a zero-delay simulation shows no corrupt word either.
     - moderate
     - A structural check walks back from every select, write enable, address, mask and data pin of both macros and their clock gates, and holds each register to the ports' reset or none, with the read-only addresses listed. It fails on that netlist (3 failures) and on the fault patch (190).
     - ``make check_port_resets`` in the landing checks (synthesized netlist) and in ``make signoff`` (routed DEF)
   * - P3
     - The ``div_sync`` sample stages and ``rephase`` kept the immediate reset while the phase counter cleared on edges. With ``div_sync`` sampled high on edge 8 and ``rst_core_n`` taken one edge late, the counter's flops take a mixed load on edge 10, and clk_div4 rises on 11 and 13, 25 ns apart at 80 MHz.
     - minor
     - The sample stages and ``rephase`` are cleared with the counter, on clk_core edges. R, from which they count after the reset, becomes the third clk_core edge after ``rst_core_n`` rises.
     - Bench runs ``div_sync`` and ``div_sync_release`` with the bench's model at the new R; the lanes' proof against 3.0 with the new clock generator
   * - P4
     - ``rst_hclk_n`` cleared the bridge's request and the slave's state at once. If the request clears first, the held registers' gate enable pulses, and an hclk edge in that pulse reloads the held data from ``ahb_hwdata``, which a master reset by the same event need not hold, so a write in flight writes its own address with data that was never written.
     - minor
     - The slave's state and the bridges' requests take the synchronized ``rst_hclk_n`` as data and clear on hclk edges, the slave's outputs still at once, and the slave's transfer address, direction and bridge select take no reset. A write in flight goes to its own address with its own data or not at all.
     - Bench runs ``hclk_reset`` and ``core_reset_ports`` (``rst_hclk_n`` swept across host writes, every word read back); the locked bench's reset responses
   * - P5
     - The first text said the divided clocks stop from the third edge, where their last edge can be on it; defined R from a synchronizer that the divider does not follow, so the two can resolve on different edges; and called every port access's address its own, which the replica's chip read address, cleared at once, is not.
     - minor
     - The specification gives the last divided edge, defines R from the counter's own release, and lists the two read-only addresses that keep their domain's reset.
     - The specification's Clocking and Resets sections

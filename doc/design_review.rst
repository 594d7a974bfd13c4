Iasi-RIBS design review
=======================

The plan was reviewed against the requirements by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each finding below is a failing case of the plan as it stood, with its severity, the fix that the specification now carries (or the reason for none), and the test or run that covers it. Findings R1 to R13 come from the first review, S1 to S6 from a second reading of the plan.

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
     - None in the plan. The target stands at both corners; the ff miss is listed with its figure and cause.
     - ``make clock_report`` at ff; listed in ``signoff/pending``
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
     - The window timestamp travels with each source's passes to ``ribs_timing``.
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
     - A synchronized rx reset clears the FIFO's read side and the partly filled window, which restarts with a new timestamp.
     - Bench run ``rx_reset``: ``rst_rx_n`` during a fill at each sample phase, the next window checked against the model
   * - R11
     - After a source is lost, most of its 64 log entries are invalid; after a wrap the newest entries sit at low addresses; the 32-bit arrival wraps every 8.74 s and puts a 2^32 step into the fit.
     - serious
     - An entry count for each source, cleared by ``rst_core_n``; the fit uses the last min(count, 64) entries in age order as differences from the oldest; the drift holds below ``MIN_COUNT``.
     - Bench runs ``holdover`` (5 rounds, arrivals wrapping through 2^32 in the fit) and ``core_reset``; a wrap of the 64-entry log is not simulated (65 rounds exceed the bench's time)
   * - R12
     - A host log read meeting a timing write, or a host replica write meeting the prefetch, on two ports in one cycle returns undefined data.
     - minor
     - Port 0 alone; the arbiter orders the requests and the interface specification states the outcome.
     - Bench run ``workload`` reads a log slot on both sides of its write; the exact same cycle cannot be forced from the ports
   * - R13
     - After ``rst_core_n`` alone the dividers restart out of phase with the DPLL's until the next ``div_sync``, so the DPLL port budgets do not hold.
     - minor
     - DPLL outputs keep their reset values and inputs are ignored until the first ``div_sync``.
     - Bench runs ``core_reset`` and ``div_sync``, DPLL port before and after the first ``div_sync``
   * - S1
     - Arrival times are counted in clk_rx samples, and clk_rx is asynchronous to clk_core, so a clk_core frequency error never shows in the measured arrival, and the DPLL loop never measures the clock it steers.
     - serious
     - Open. The fix maps each arrival to clk_core time (a clk_core time counter captured at clk_rx sample ticks and averaged to sub-cycle precision). It changes the timing architecture and is listed as an open item.
     - Not covered yet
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

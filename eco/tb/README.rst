Iasi-RIBS testbench
===================

The testbench ``tb_iasi_ribs`` drives the whole block (``iasi_ribs``, instance ``dut``) from its ports only and checks it against the specification and the interface specification. It reads the reference model's vectors from ``tests/cases/<case>/`` with ``$readmemh``, so every search result is compared with the model, and it computes the local time, the window times, the arrivals, the selection, the holdover drift, the log ages, the switch record, the divider phase and the AHB responses itself from the written rules. It writes no files and uses no DPI. ``LANES`` is taken from the RTL and read back from ``CONFIG``.

This is the bench of release 2.1. It is a patch on the bench of release 2.0, which stays unchanged in ``tb/``, and it runs on the patched copy of the sources that ``make eco-src`` writes to ``build/eco/src``. Its own selection follows the rules of release 2.1: a source of stratum 15 is never qualified, and the block enters holdover after ``HYST`` rounds in which the steering word was not updated (specification, section Selection and holdover). Seven runs check these rules against the model's selection trace. The build that sign-off runs overrides no parameter. The age-clear run needs a second build, in which the bench passes a shorter ``AGE_STEP_BITS`` to the block (see below). Only the step of 21 bits is signed off, and that run checks the age rule at the shorter step.

Running it
----------

You edit the bench in ``eco/tb/`` and its scenarios in ``tests/cases/sel/``, and then run:

.. code-block:: sh

   make eco-cases eco-cases-check   # the model's traces of the scenarios
   make eco-tb-patch                # eco/tb.patch from eco/tb
   make eco-src                     # the patched copy in build/eco/src
   make eco-bench-verilator         # the copy's twelve runs, the seven of 2.1, holdover, core_reset, the log wrap and the age clear
   make eco-bench-new               # the seven runs of 2.1 alone in the simulator
   make eco-bench                   # the same runs in the simulator, four at a time

The runs start in ``build/eco/src``, so the bench reads the copy's ``tests/cases``. The rest of this section describes the 2.0 commands, which work on the copy with ``BENCH_SRC=build/eco/src``.

Sign-off builds the bench in Verilator and runs the twelve runs of ``design.json``, among them ``sw_ring`` and ``sw_core_reset``. Each of these two takes the place of a run of release 1.1 (``holdover`` and ``core_reset``) and runs that run's whole sequence and checks before its own part.

``make bench`` runs the bench in the team's simulator (see ``tools/README.rst``), four runs at a time. ``tb/bench.mk`` writes its run list from ``design.json``, and from the ECO's configuration for the seven runs of 2.1, and adds the runs that ``make signoff`` runs beside them: ``holdover`` and ``core_reset`` (the release 1.1 sequences that ``sw_ring`` and ``sw_core_reset`` start with), the log wrap and the age clear. ``make bench-verilator`` runs the same list in Verilator. ``tb/bench.mk`` builds the bench in Verilator as sign-off does, so the bench must keep building and passing there too.

.. code-block:: sh

   make bench                    # every run in the simulator: sign-off's, holdover, core_reset, the log wrap and the age clear
   make bench-workload           # one run in the simulator; the names are those in the table below
   make bench-sw_ring            # one of sign-off's runs in the simulator
   make bench-verilator          # both Verilator builds, then the same runs
   make bench-verilator-log_wrap # one run in Verilator, here the log wrap
   make bench-build              # Verilator build only

Both take the RTL file list and the bench files from ``design.json``, the SRAM models from ``tb/macros/`` and the clock-gate cell model from the PDK (``$PDK_ROOT``, default ``/opt/pdk``), with ``FUNCTIONAL`` defined. The age-clear run is built with ``BENCH_AGE_STEP_BITS`` defined (default 10), which Verilator builds into ``build/tb/obj_age/``. In the simulator each run writes its file list, its log (``run.log``) and a line with its wall time and result (``time``) into a folder of its own under ``build/``, and ``make bench`` collects the lines in a ``summary.txt`` beside them (``tools/README.rst`` names the folder). In Verilator each run writes ``build/tb/<run>.log`` and ``build/tb/<run>.time``, collected in ``build/tb/summary.txt``. A run prints its progress with the simulated time, and its last line is ``BENCH PASS`` only if every check passed. Otherwise it prints ``BENCH FAIL`` with the number of failed checks and the first one, raises ``$error`` and ends. Every run also has a watchdog on simulated time, and the simulator's runs a wall-time limit.

To run the Verilator build by hand, give the plusargs of a row and the clk_core period. Without ``+case`` a run takes the ``main`` case, except ``hclk_reset``, which takes ``faint``.

.. code-block:: sh

   build/tb/obj/tb_iasi_ribs +test=reset_random +seed=2 +case=weak +period_ns=12.5

Clocks and local time
---------------------

The clocks run at 12.5 ns (clk_core, or the ``+period_ns`` value), 32.552 ns (clk_rx) and 20 ns (hclk), each started at an odd offset. Every high and low phase is a whole number of picoseconds, so the simulated periods are known exactly. Note that 32.552 ns runs 2.56 ppm fast against 30.72 MHz, so a run at the nominal clk_core period has epsilon = -2.56 ppm.

The bench keeps its own local time. It counts the clk_core rising edges after each release of ``rst_core_n``, which it keeps at least 2 ps away from a clk_core edge, and notes the count and the last edge time at every clk_rx edge. Each decimated sample j gets the capture time c of its newest input (input 4j + 3), its stamp floor(l(c + 4 T_rx)) - 1 from the edge four clk_rx cycles later, and l(c). When a round starts, the bench computes t_window from the stamps of 256 samples for every candidate first sample near the fill that it saw, and takes the one whose t_window equals ``WINDOW_TS``. That sample's index in the rx epoch selects the model's ``expect_first`` or ``expect_phase`` entry. A tolerance of one unit is allowed only for a window in which a stamp's clk_rx edge fell within 2 ps of a clk_core edge, since the simulator may then take the two edges in either order. Each run prints how many windows had such an edge and how many of them read one unit off.

A window is steady when its 512 + 4N inputs came in consecutive clk_rx cycles at one clk_core period, that period is within 800 ppm of the nominal ratio, and its sample 0 was captured after the second clk_core edge of the reset. For every arrival in a steady window the bench computes T_true = 16 (l(c_0) + L + tau R_true) - ``PROP_DELAY`` with R_true = 4 T_rx / T_core and L = R_true - 1.5 from the simulated periods, and requires abs(T - T_true) to be within 16 abs(tau - 127.5) R abs(epsilon) + 2 units. Between two rounds it requires the arrival to move by the move of T_true, within the sum of both bounds, and the drift run prints both moves.

Runs
----

A round at ``LANES`` = 80 is 37,888 core cycles of passes plus its overhead, about 474 us, so the runs are sized in rounds. Sign-off runs ``workload``, ``sw_ring``, ``sw_core_reset`` and the nine runs from ``rx_reset`` to ``weak``, the list of ``design.json``. On release 1.2's sources, which release 2.0 holds unchanged, these twelve took 45.4 s one after another in Verilator, over the 40 s that ``design.json`` allows, and sign-off's bench check passed with a note that the runs took 44 s in all (run record "Switch record in the testbench"). The wall time of each run is in that record.

On the 2.1 copy the twelve runs took 44.4 s one after another in Verilator (workload 3.1, sw_ring 8.8, sw_core_reset 3.6, rx_reset 2.1, hclk_reset 1.4, reset_sweep 1.9, reset_random_1 2.2, reset_random_2 3.0, div_sync 2.7, ahb 3.2, drift 8.5 and weak 4.1 s), and the seven runs of release 2.1 took 39.5 s (st15_challenger 5.7, st15_alternate 5.9, lost_challenger 5.8, st15_all 5.8, st15_logged 4.7, st15_lookup_write 5.5 and st15_core_reset 6.2 s), 83.9 s in all. The copy's description keeps the twelve runs of 2.0 and their 40 s, since sign-off's design check allows twelve runs at most, and the seven runs of 2.1 are a second bench of the ECO's configuration (``[[extra_bench]]`` in ``signoff/iasi_ribs_eco.toml``), which sign-off's coverage and mutant checks run with the twelve. Its bench check runs the twelve alone, so the ECO's faults (one for each new term, put back as in 2.0) run the seven in the simulator (``make eco-bench-new``). ``tb/bench.mk`` adds the seven to the copy's run list, so ``make eco-bench`` and ``make eco-bench-verilator`` run all nineteen with the four added runs. The traces are in ``tests/cases/sel``, since sign-off runs the bench from the project's root. Each new run takes three to five rounds, about 0.5 ms of simulated time a round.

.. list-table::
   :header-rows: 1
   :widths: 14 24 48 14

   * - Run
     - Plusargs
     - What it does
     - Review items
   * - ``workload``
     - ``+test=workload``
     - Three back-to-back rounds of the ``main`` case with background AHB traffic. Prints ``FIGURE lanes N`` from ``CONFIG`` and ``FIGURE round_cycles W``, the worst round, measured between the first events of successive rounds and compared with ``ROUND_CYCLES``. Fails if W is above 64 (512 + N) + 1,024. Reads one log slot back to back across the write of the third round's arrival, and requires an update that hysteresis held back, with COUNT unchanged.
     - R6, R7, R12, S1, T4
   * - ``holdover``
     - ``+test=holdover``
     - Run by ``make bench`` only, since ``sw_ring`` runs its sequence for sign-off. Six rounds with ``HYST`` = 1. Every propagation delay is moved by one amount, so that source 0's arrivals wrap through 2^32 inside the fit. After five rounds the log counts, pointers and ages are read, every source is disabled during the fifth round, and the sixth round enters holdover. ``DRIFT`` is compared after every round with the bench's own fit.
     - R11, S4, T1
   * - ``core_reset``
     - ``+test=core_reset``
     - Run by ``make bench`` only, since ``sw_core_reset`` runs its sequence for sign-off. ``rst_core_n`` alone in the first round, during an AHB read, with accesses during the reset and in the first hclk cycle after it. Then the reset values, the table, replicas and log entries that must survive, the DPLL port before and after ``div_sync``, and two more rounds, whose first window must be timed from the new run of ``core_time``.
     - R9, R11, R13, S5
   * - ``sw_ring``
     - ``+test=sw_ring``
     - The ``holdover`` sequence (source 0 selected in round 0, every source disabled in round 4, holdover at the end of round 5), then source 15 enabled (round 6 selects it, which sets every SELECTED bit of slot 3), source 14 enabled (round 7 moves to it) and the window of round 8 taken from silent inputs, so that round 8 enters holdover with no event and slot 1 keeps source 14. Host "five" reads at COUNT 0 and 5 and must lose change 1, host "four" reads at COUNT 1 and 5 and must log changes 2 to 5, and host "each" reads after every round. Reads at chosen edges: ``STATUS`` in rounds 1 to 4, a host pass whose first ``SWITCH_COUNT`` read is served at E + 1 in round 5, so that the change falls between its two reads, and ``SWITCH_COUNT`` at E + 2 and E + 1 in rounds 6 and 7. Host "dense" reads back to back around the updates of rounds 0 and 8.
     - R11, S4, T1, W1, W2, W3
   * - ``sw_core_reset``
     - ``+test=sw_core_reset``
     - The ``core_reset`` sequence with ``HYST`` = 1 and ``rst_core_n`` in round 1 instead of round 0, so that COUNT is 1 before the reset. ``SWITCH_COUNT`` must read 0x0001_0001 before the reset, ERROR during it, and 0x0002_0000 at the first read that succeeds after it, which is presented in the first hclk cycle after the release. After the next round it must read 0x0002_0001 with the same source selected again, and the host must see the restart. Then ``rst_hclk_n`` alone cuts a read of ``SWITCH_COUNT``, the read presented during it must return COUNT 1 with CORE_RESETS 1, and a read in the first cycle after ``rst_rx_n`` alone must return the same.
     - R9, R11, R13, S5, W4
   * - ``rx_reset``
     - ``+test=rx_reset``
     - ``rst_rx_n`` at its minimum length during a fill, once at each clk_rx phase of a decimated sample, with an access during each reset and just after it, then once more while a full window waits. ``WINDOW_TS`` must keep the read buffer's time, and the next round must search the waiting window, whose first sample is sample 0 of the new rx epoch.
     - R10
   * - ``hclk_reset``
     - ``+test=hclk_reset``
     - ``rst_hclk_n`` at its minimum length, started in every hclk cycle of a register read, a table write and a replica read, while a round of the ``faint`` case runs. Checks the response during and after each reset, an address phase presented during the reset and taken in the first cycle after it, and a transfer accepted during the reset through another slave's ready. The case's interpolation denominators are below 512, so every event also checks the low bits of the interpolation. Then, with ``rst_hclk_n`` held low, ``hclk`` stopped and clk_core at 50 ns, ``scan_mode`` rises with ``scan_en`` low. The slave must leave reset as at the end of ``rst_hclk_n`` and answer reads of ``ID`` and ``CONFIG`` driven on clk_core, and it must be back in reset once ``scan_mode`` falls.
     - R9, S6
   * - ``reset_sweep``
     - ``+test=reset_sweep``
     - ``rst_core_n`` at its minimum length, started in every hclk cycle of a CTRL read, a CTRL write and a replica read, with an access in flight, one during the reset and one in the first cycle after it. Then all three resets together at their minimum lengths, four times at random offsets, and one checked round. The record is read after its 54 resets of ``rst_core_n``, when CORE_RESETS has wrapped to 7.
     - R9
   * - ``reset_random_1``
     - ``+test=reset_random +seed=1``
     - Random resets (alone or together, at or near their minimum lengths) at random times in random AHB traffic and random rx gaps, then one checked round.
     - R9, R10
   * - ``reset_random_2``
     - ``+test=reset_random +seed=2 +case=weak``
     - As above on the ``weak`` case, with another seed.
     - R9, R10
   * - ``div_sync``
     - ``+test=div_sync +case=path``
     - ``div_sync`` pulses at each of the four divider phases in mid-pass, one of them held high for 40 cycles, and late in each round so that the DPLL outputs change after each re-phase. The rounds must still match the model. Then ``rst_core_n`` with a source selected, the DPLL outputs and ``DPLL_STATUS`` before the next ``div_sync`` and after it, and ``rst_core_n`` ending while ``div_sync`` is held high, which must phase the dividers. The ``path`` case holds the pair of sources with thresholds of 0.06 and 0.5 of the peak.
     - R3, R5, R13, S3
   * - ``ahb``
     - ``+test=ahb``
     - The whole setup including spare words and unused replicas, every size and alignment, unmapped addresses, log writes, writes to read-only registers and the CTRL fields. Then two rounds with replica writes (same words into the replicas in use, new words into an unused one) and table writes (an enable, a propagation delay and spare words) during the first round, and a read-back of the table and replicas. The map maps 0x02C and 0x080 to 0x09C, so the run requires OKAY there and ERROR at 0x030 to 0x03C and 0x0A0 to 0x0FC. The nine record words are among the read-only registers that it writes, and they must keep their values.
     - R12
   * - ``drift``
     - ``+test=drift +case=clipped``
     - Nine rounds of the full-scale ``clipped`` case with ``HYST`` = 1 and ``MIN_COUNT`` = 2, so that source 0 steers from the first round and is fitted from the second. The windows of rounds 0 to 2 are taken with clk_core at 12.495 ns (epsilon +397.6 ppm), those of rounds 3 to 5 at 12.505 ns (-402.4 ppm) and those of rounds 6 to 8 at 12.5 ns (-2.6 ppm). The period changes in mid-round, after the round's own window is full. Every arrival is checked against the bound, and each round prints the move of source 0's arrival and of ``STEER`` and its log slot, against the move of the true arrival. Fails if fewer than nine steady windows or eight moves were checked.
     - R4, S1, T3, T4
   * - ``weak``
     - ``+test=case +case=weak``
     - Four rounds of the ``weak`` case against the model, with ``HYST`` = 0 (taken as 1) and ``MIN_COUNT`` = 2, so that its one source is selected after the first round and fitted from the second on. After each of the source's first three arrivals the bench changes its ``PERIOD``. A period of 0x4000_0000 makes every n_i 0, so the denominator is 0 and the drift holds. A period of 65,535 is below the fit's minimum, and the drift holds again. A period of 65,536, with the last two arrivals each moved on by 65,000 periods and 6,000 units, puts the denominator above 2^34. The run fails unless each of these three fits is reached.
     - R11, T1
   * - ``age_clear``
     - ``+test=age_clear +case=path`` (age build)
     - With ``AGE_STEP_BITS`` = 10 (4,096 core cycles a step) and ``MIN_COUNT`` = 2, three rounds log sources 0 to 2, then RUN is cleared, source 0's delay is moved and the bench reads ``LOG_STATE[0]`` every third of a step. Each age must follow the last by one, and age 15 must come with the count at 0 and the write pointer kept at 3. Three more rounds follow, whose fits must take only the entries written since the clear, and the bench checks that the whole log would have given other drifts.
     - T1
   * - ``log_wrap``
     - ``+test=log_wrap +case=path``
     - 68 rounds with ``PERIOD`` = 65,536, so that source 0 is logged 68 times and its log wraps. After each event its delay is lowered by a random number of periods and 8,000 units, so that the fit has a slope far from zero. Every fit is compared with the bench's own over the last 64 entries in age order, and each fit after the wrap must differ from a fit in slot order. The count must stay at 64 and the pointer wrap.
     - R11
   * - ``st15_challenger``
     - ``+test=st15_challenger``
     - Five rounds with ``HYST`` = 2. Source 0 (stratum 3) is selected at round 1 and written to stratum 15 for round 2. Source 1 (stratum 5) is found in rounds 0, 2 and 4. Holdover must follow at round 3 and hold at round 4.
     - Y1
   * - ``st15_alternate``
     - ``+test=st15_alternate``
     - As ``st15_challenger``, with source 2 (stratum 6) found in rounds 1 and 3, so that a challenger is found in every round and no streak reaches 2. Holdover at round 3.
     - Y1
   * - ``lost_challenger``
     - ``+test=lost_challenger``
     - As ``st15_challenger``, but source 0 keeps stratum 3 and is not found from round 2 on. Holdover at round 3.
     - Y1
   * - ``st15_all``
     - ``+test=st15_all``
     - Every source enabled at stratum 15 and sources 0 to 2 found. Source 0 is at stratum 3 in rounds 1 and 2 only. ``FOUND[31:16]`` must be 0 in rounds 0, 3 and 4, nothing may be selected before round 2, and holdover must follow at round 4.
     - Y1
   * - ``st15_logged``
     - ``+test=st15_logged``
     - Four rounds with source 0 at stratum 15 and source 1 at stratum 5, both found. Source 1 is selected at round 1 and source 0 never. Source 0 must send an event in every round (checked against the model), be counted in ``FOUND[15:0]`` and not in ``FOUND[31:16]``, and have four log entries, which are read back with ``LOG_STATE[0]``.
     - Y2
   * - ``st15_lookup_write``
     - ``+test=st15_lookup_write``
     - Source 0 at stratum 3 is selected at round 1, with source 1 at stratum 5 found in every round. Stratum 15 is written to source 0 so that the write reaches the table during the timing unit's lookup of source 0 in round 2 (see Selection scenarios). The lookup is served first, so round 2 must still qualify source 0 at stratum 3, the new stratum is used from round 3, and source 1 is taken at round 4.
     - Y1, Y2
   * - ``st15_core_reset``
     - ``+test=st15_core_reset``
     - Source 0 at stratum 3 is selected at round 1 and written to 15 for round 2. ``rst_core_n`` comes in mid-round 2, while source 0 is still selected and ``dpll_stratum`` holds 3. After the reset values, the DPLL port before and after ``div_sync`` and three more rounds, in which source 0 is the only source found, nothing may be selected and COUNT must stay 0.
     - Y1, W4

``make mutant-proofs`` proves that two surviving mutants change no output, one of the half-band saturation by equivalence and one of the correlator (a lane group's first flag without reset) by induction on a miter of the correlator at 80 lanes, which takes about 7 minutes (run record "Mutants in local time"). ``CORR_REGISTER`` names another register of the correlator whose reset the second proof removes instead.

On release 1.1's sources the drift run took 7.7 s and the log wrap 56 s in Verilator, and 2.9 s and 17 s in the simulator (run record "Bench runs in both simulators"). The log wrap is kept out of ``design.json``, because sign-off runs the bench many times in its mutant check and the landing checks aim at 20 minutes. ``make check`` and ``make signoff`` run every run of ``make eco-bench`` in the simulator, so the age clear and the log wrap run there, and sign-off's twelve and the seven of 2.1 run in both simulators.

Selection scenarios
-------------------

Each run of release 2.1 follows a scenario, ``tests/cases/sel/<run>.json``, that gives for each round the sources found, the sources enabled and every stratum, as the parameter fetch and the timing unit's lookup read them. The model writes the trace ``<run>.hex`` from it (``make eco-cases``), one line a round with the state after the round's update, and the bench reads it with ``$readmemh``. The scenarios use the ``main`` case, whose sources 0 to 2 are found in every window but a few of the 256 phases.

The bench sets each round's state through the source table alone. A source in play keeps the case's threshold and is found as the model's vectors say. Every other source, and a source that a round must not find, gets a threshold of 0x3FFFF, which no magnitude (at most 195,072) exceeds. The enable and the stratum go into ``SRC_CONTROL``. The writes for round n + 1 are made in round n, after the latest time at which the events of sources 0 to 2 can come (the round's start plus 4 searches, 1,024 and the bench's slack of 1,500 core cycles), and before round n + 1 fetches source 0 in the last search of round n. So every round reads exactly the scenario. The bench's own rule takes the same timing: a table write after the latest event time of a source was missed by that round.

After each round the bench compares the following with the trace, and it fails if the round's window gives other found sources than the scenario, or if the run settles another number of rounds than the trace holds.

.. list-table::
   :header-rows: 1

   * - Trace bits
     - Compared with
   * - 15:0, 31:16
     - ``FOUND``, both halves, read after the round
   * - 35:32, 36, 37
     - ``STATUS`` SELECTED, SELECTED_VALID and HOLDOVER, read after the round
   * - 37, 41:38
     - ``dpll_holdover`` and ``dpll_stratum`` after the update reaches the DPLL port (E + 1)
   * - 55:44
     - COUNT in ``SWITCH_COUNT``
   * - 43
     - For a change, ``SWITCH_SEL`` of slot COUNT mod 4 must hold SELECTED_VALID and SELECTED of the trace
   * - 36 to 43
     - The bench's own selection, stratum, update and change of the round

The ``st15_lookup_write`` run places its write from the port side. Source 0's event in round 2 is due one round after its event in round 1, since the rounds run back to back. The bench takes the lookup's first read as 21 core cycles before that event and starts the write 12 core cycles before it. The write's request reaches the table 12 core cycles after the slave accepts it, about 15 after the start, which aims it at the lookup's three clk_div4 cycles (in the run it fell 6 core cycles after the first read and 5 before the end of the last). Both figures were measured once in a probe build of the 2.1 RTL, and the specification gives neither, so the run prints where the request fell and fails if it missed the lookup's three clk_div4 cycles. The interface specification, section Collisions and order, gives the outcome, which is that a write waiting while the lookup reads is used from the next round.

Checks in every run
-------------------

Every run checks the following at every cycle or access, in addition to what its own sequence checks.

* Every event (``evt_valid``, ``evt_source``, ``evt_offset``) is matched to its round by time and must be the model's next expected source of that round, with ``evt_offset`` = t_window + floor((125 pos + 24)/48) - ``PROP_DELAY`` mod 2^32, where t_window is the round's ``WINDOW_TS`` and pos the model's position. A round that ends with an expected event missing fails. ``evt_offset`` and ``evt_source`` must hold between events, and ``evt_valid`` is low during ``rst_core_n``.
* Each round's ``WINDOW_TS`` must be the t_window that the bench computes for a window starting inside the samples that it delivered while the window could start. A window is always consecutive samples, so a dropped or repeated sample among the first 256 matches no window, and one among the rest fails against the model. The window must have been full before its round started.
* Every arrival in a steady window lies within the accuracy bound, and moves between rounds as its true arrival does (see Clocks and local time).
* After each round the bench reads ``FOUND``, ``STATUS``, ``STEER``, ``DRIFT``, ``ROUND_CYCLES``, ``EVENT_COUNT`` and every ``LOG_STATE`` and compares them with its own selection, fit and event history. ``ROUND_CYCLES`` must lie between 64 (512 + N) and 64 (512 + N) + 1,024. The fit is computed exactly on the gaps between the entries of the current history, and it takes the ``PERIOD`` that the table held at the selected source's event of that round, because the bench writes a period only just after an event. The bench reads ``DRIFT`` 4,000 core cycles after the next round starts, plus 200 core cycles for each entry of the longest history.
* ``LOG_STATE`` must show the count, the write pointer and the age. The bench counts the age steps from the release of ``rst_core_n`` and allows each step boundary 40 core cycles, plus three for every ``div_sync`` since, and each write 200 core cycles around its event. A count is cleared when the age reaches 15, and the fit then takes only the entries written since.
* Outside shift mode, the DPLL outputs may change only in the clk_core cycle that follows a clk_div4 edge of the bench's DPLL divider model, which follows the specification's ``div_sync`` rule (both divided clocks rise on edge S + 5, with the phase table). Before the first ``div_sync`` after ``rst_core_n`` they must stay at zero, and ``DPLL_STATUS`` must read 0 while the DPLL inputs toggle. After a round they must hold the expected steering word, stratum and holdover, and every value on the way must be the old or the new one.
* A poller reads ``WINDOW_TS`` and ``STATUS`` every 1.5 to 2 us and checks ``ROUND_COUNT``, ``ROUND_ACTIVE``, ``WINDOW_FULL``, ``PHASED`` and the selection fields wherever they are certain.
* Every AHB data phase must be zero or more wait cycles followed by OKAY, or a two-cycle ERROR. Decode errors (size, alignment, unmapped, log write) and accesses during ``rst_core_n`` must end in an immediate two-cycle ERROR, and every other access with the core out of reset in OKAY. ``HRDATA`` must be zero outside the last cycle of a read, and the slave must answer IDLE, BUSY and other slaves' transfers with a zero-wait OKAY. During ``rst_hclk_n`` the response must be ``HREADYOUT`` low and ``HRESP`` high, followed by exactly one cycle of both high. A high ``scan_mode`` counts as a released ``rst_hclk_n``, since it holds every reset off.
* Reads of registers, table words, replica words and log slots are compared with the bench's shadows. Where a read can meet a write (a log slot and its arrival, a count and its event), either the old or the new value is accepted.
* ``scan_out`` stays zero while ``scan_mode`` is low.
* The switch record is checked at every settled round and after every reset, as below.

The random rx gaps of the reset runs leave out one input in ten at random, well within the two in three that the window's 20-bit stamp sum allows.

Switch record
-------------

The bench keeps its own copy of the record in every run. At each round that it settles, it takes the selection before and after its own update of the round, and a change is counted where SELECTED_VALID moved, or both are 1 and SELECTED moved. The slot of change n is n mod 4, and it holds the selection after the change, with SELECTED kept in a change into holdover.

The bench locates the update edge E from the DPLL outputs, which change on the clk_div4 edge after E, and takes E as the edge of its divider model before that one. The time of the change must then be 16 (k - 3) modulo 2^32, where k is the bench's count of clk_core edges since ``rst_core_n`` at E. COUNT and the slot are written on the edge on which the DPLL outputs change. A change whose edge cannot be located (no ``div_sync`` since the reset, or no move of the DPLL outputs) gets a write window up to its settling, and its time is not checked. Every run prints how many such changes it had.

Every read of ``SWITCH_COUNT``, ``SWITCH_SEL`` or ``SWITCH_TIME`` is checked against that copy once the bench knows every update that could come before the read ended. A read accepted at cycle a and ended at cycle b must return the record after some number of changes between those written by cycle a and those written before cycle b. CORE_RESETS is checked at once:

.. list-table::
   :header-rows: 1

   * - After the last release of ``rst_hclk_n`` at time h
     - CORE_RESETS of a read that ends with OKAY
   * - No ``rst_core_n`` since
     - 1
   * - Each ``rst_core_n`` asserted after h + 200 ns and before the read's address phase less 100 ns
     - one more, modulo 16
   * - A ``rst_core_n`` asserted within 200 ns after h
     - either, because the ready flag may not yet have been seen high once

Reads at chosen edges
~~~~~~~~~~~~~~~~~~~~~

A read on an idle bus is served at a clk_div4 edge d0 + m + c, where d0 is the first clk_div4 edge after the hclk edge that takes the address phase. The bench measures m at each of the five positions of that hclk edge in the clk_div4 period with ``DPLL_STATUS``, while it changes the DPLL inputs after every clk_div4 edge. A read of ``DPLL_STATUS`` that returns the input set just after edge e is served at e + c. The bench then places single ``STATUS`` and ``SWITCH_COUNT`` reads at chosen edges around updates whose E it predicts from the updates before. From the ``STATUS`` reads it finds c, since ``STATUS`` shows an update from E + 1 on. It then requires ``SWITCH_COUNT`` served at E + 1 to show the old COUNT and at E + 2 the new one.

Note that this rests on two assumptions that the specification does not state: the serving edge of a read on an idle bus depends only on where its address phase falls in the clk_div4 period, and it is the same for every register. The run fails if the ``STATUS`` reads leave more than one c, or none.

Host reads
~~~~~~~~~~

A host in the bench applies the read rule of the specification, section Switch record: ``SWITCH_COUNT``, the slots that it has not seen oldest first, and ``SWITCH_COUNT`` again, the whole pass again while the two reads differ or one ended in ERROR. It logs each transition with the selection before and after it and its time, and counts the changes that it knows to be lost and the restarts that CORE_RESETS shows. At the end of the run every logged transition is compared with the bench's own changes.

.. list-table:: Review items of the switch record
   :header-rows: 1

   * - Item
     - Run
     - Case
   * - W1
     - ``sw_ring``
     - One, four and five changes between two passes, the fifth lost and counted; source 0, holdover, source 15, source 14 and holdover again
   * - W2
     - ``sw_ring``
     - A change placed between the two ``SWITCH_COUNT`` reads of a pass, which the pass repeats; every transition from the record alone
   * - W3
     - ``sw_ring``, every run
     - Every change's time against its update edge; holdover entered after a round with no event (round 8)
   * - W4
     - ``sw_core_reset``
     - ``rst_core_n`` alone in mid-round, CORE_RESETS before and after, the first access after each reset

The cases of W2 and W3 are parts of ``sw_ring`` rather than runs of their own, because sign-off's design check allows no thirteenth run.

Outcomes left open
------------------

Where the specification allows more than one outcome, the bench accepts each of them and nothing else.

* A write to the source table during a round may or may not be used by that round. For such a round the bench accepts either value of ``ENABLE`` or ``PROP_DELAY`` for each source, and takes the qualified flags that ``FOUND`` reports as the selection's input.
* An access in flight when ``rst_core_n`` falls ends in ERROR, or in OKAY with the value from before the reset. The bench allows five hclk cycles after ``rst_core_n`` falls before it requires the two-cycle ERROR, and 1 us after it rises before it requires OKAY, because the ready flag crosses from clk_div4 to hclk only after the divided clocks have restarted.
* A ``div_sync`` that is high as ``rst_core_n`` ends counts on an edge that the reset synchronizer sets. Until the next ``div_sync`` the bench then knows only the earliest edge at which the DPLL outputs may change.
* A stamp whose clk_rx edge falls within 2 ps of a clk_core edge may take either count, so ``WINDOW_TS`` may then differ by one unit from the bench's t_window.

Not covered
-----------

* The placement of the ``st15_lookup_write`` write rests on two latencies from a probe build. A change of the bridge or the timing unit moves them, and the run then fails on its placement check rather than on the rule.
* The trace of ``st15_core_reset`` covers the three rounds after the reset. The rounds before it are checked by the bench's own rule, and the round cut by the reset by neither.
* A scenario names the found sources ahead of the run. A window at one of the few phases where the ``main`` case misses source 0, 1 or 2 would fail the run on the scenario check.

* The age rule at the signed-off step of 2^21 clk_div4 cycles needs 1.5 s of simulated time. The ``age_clear`` run checks it at 2^10, and every other run checks that no age moves from 0 within its few milliseconds.
* A wrap of ``core_time`` (every 53.7 s) inside a window is never reached at the top level (design review T2).
* A host log read in exactly the clk_div4 cycle of the timing write cannot be forced from the ports. The workload run reads the slot on both sides of the write and checks that every read returns the old or the new arrival, never anything else, and never the old one after the new.
* The accumulator range assertion of R4 belongs in the RTL, and a random register start state is left to the gate-level runs of sign-off, which start from random values. The bench's own runs use random timing, traffic and reset offsets instead.
* R1, R2 and R8 are timing and floorplan items.
* The sample count that T4 questions is not in the specification any more. The bench has no reader for it, and the window match above is its consecutive-window check.
* COUNT across its wrap from 4,095 to 0, and A, B, C, A between two passes. The model's self-check ``check_switch_ring`` covers both.
* A ``div_sync`` re-phase between E and E + 1, which moves the DPLL outputs up to 128 units after the time. The ``div_sync`` run re-phases late in each round, but before E.
* ``rst_core_n`` in each hclk cycle of a record read. ``reset_sweep`` sweeps ``CTRL`` and replica reads, and ``sw_core_reset`` reads the record before, during and after one reset.

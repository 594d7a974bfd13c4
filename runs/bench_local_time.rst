Local time in the testbench
===========================

The specification now times every arrival in local time, in 1/16 clk_core cycle, from the stamps of each window's first 256 samples (design review S1, T1 to T4). The testbench was rewritten to keep its own local time from its clk_core edges, to stamp every decimated sample by the specification's definition, and to find each window's first sample by matching ``WINDOW_TS`` to its own t_window. Every event is then checked exactly, every arrival in a steady window against the accuracy bound, and the holdover fit on the gaps between entries with the age rule. The clipped run became the drift run, so sign-off's list keeps twelve runs, and the age clear and the log wrap run outside it.

Runs
----

All runs below used the bench of commit ``ec88cec``, the RTL of commit ``449a74c`` and the reference vectors of commit ``eae98c5``, built and run one at a time with ``make bench`` and ``make bench-log_wrap``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time
     - Arrivals in steady windows
     - Worst error against its bound (units)
   * - ``workload``
     - pass
     - 2.82 s
     - 45
     - -1.38 of 2.05
   * - ``holdover``
     - pass
     - 5.20 s
     - 90
     - -1.31 of 2.04
   * - ``core_reset``
     - pass
     - 2.44 s
     - 35
     - -0.94 of 2.01
   * - ``rx_reset``
     - pass
     - 1.96 s
     - 30
     - -0.95 of 2.04
   * - ``hclk_reset``
     - pass
     - 1.29 s
     - 4
     - -0.99 of 2.02
   * - ``reset_sweep``
     - pass
     - 1.71 s
     - 15
     - -0.23 of 2.04
   * - ``reset_random_1``
     - pass
     - 2.04 s
     - 15
     - -0.95 of 2.04
   * - ``reset_random_2``
     - pass
     - 1.81 s
     - 1
     - -0.62 of 2.02
   * - ``div_sync``
     - pass
     - 2.35 s
     - 9
     - -0.96 of 2.01
   * - ``ahb``
     - pass
     - 2.88 s
     - 30
     - -0.95 of 2.04
   * - ``drift``
     - pass
     - 7.65 s
     - 27
     - 7.42 of 9.05
   * - ``weak``
     - pass
     - 3.79 s
     - 4
     - -1.20 of 2.02
   * - ``age_clear`` (age build)
     - pass
     - 5.98 s
     - 18
     - -1.21 of 2.03
   * - ``log_wrap``
     - pass
     - 56.22 s
     - 203
     - -1.61 of 2.05

Sign-off's twelve runs take 35.9 s together, against the 40 s of ``design.json`` (29 s before this change). Sign-off's own bench check passed them in 43 s with its build (``signoff run signoff/iasi_ribs.toml --only lock,design,bench,mutants,coverage --out build/so_function``, run record "Mutants in local time").

Over all fourteen runs, 21 windows had a stamp's clk_rx edge within 2 ps of a clk_core edge, and none of them read one unit off the bench's t_window, so the tolerance was never used.

Drift
-----

The drift run takes the windows of rounds 0 to 2 with clk_core at 12.495 ns, 3 to 5 at 12.505 ns and 6 to 8 at 12.5 ns. With clk_rx at 32.552 ns the ratios give epsilon of +397.6, -402.4 and -2.6 ppm. A move is taken between a round and the one before, so rounds 3 and 6 span a change of period. The drift is the move less the move at the nominal ratio.

.. list-table::
   :header-rows: 1

   * - Round
     - epsilon (ppm)
     - Move (units)
     - Samples
     - Per 256 samples, measured
     - Per 256 samples, expected
     - Drift, measured
     - Drift, expected
   * - 1
     - +397.6
     - 256,098
     - 1,536
     - 42,683.00
     - 42,683.63
     - 98.00
     - 101.79
   * - 2
     - +397.6
     - 597,574
     - 3,584
     - 42,683.86
     - 42,683.63
     - 240.67
     - 237.50
   * - 3
     - -402.4
     - 639,948
     - 3,840
     - 42,663.20
     - 42,663.09
     - -52.00
     - -53.62
   * - 4
     - -402.4
     - 597,088
     - 3,584
     - 42,649.14
     - 42,649.50
     - -245.33
     - -240.37
   * - 5
     - -402.4
     - 597,090
     - 3,584
     - 42,649.29
     - 42,649.50
     - -243.33
     - -240.37
   * - 6
     - -2.6
     - 597,237
     - 3,584
     - 42,659.79
     - 42,659.76
     - -96.33
     - -96.63
   * - 7
     - -2.6
     - 597,332
     - 3,584
     - 42,666.57
     - 42,666.56
     - -1.33
     - -1.53
   * - 8
     - -2.6
     - 639,998
     - 3,840
     - 42,666.53
     - 42,666.56
     - -2.00
     - -1.64

``STEER`` and the log slot of source 0 moved by exactly the arrival's move in every round (for example ``round 4: STEER 001ff495 moved 597088 units and log slot 4 597088 units, the true arrival 597092.97``). The worst arrival was 7.42 units from its true time against a bound of 9.05.

The same run on commit ``bc3ad57``
-----------------------------------

The drift run was built with the same bench against the RTL and vectors of commit ``bc3ad57``, in a scratch worktree. It fails with 87 checks::

    FAIL round 0: WINDOW_TS 0 is no sample's local time but a sample index in the fill from 0 to 1, so the window is timed by a sample count
    FAIL round 0 (ts 00000000, sample 0): source 0 offset 00000066, expected 00000774 (pos 1126)
    FAIL round 0: source 0 arrival 00000066 is -3412.58 units from its true time, bound 9.28 (tau 17.59, epsilon 397.6 ppm)
    round 1: source 0 moved 98304 units over 1536.00 samples, 16384.00 a period of 256 samples against 42683.63 expected; ...
    FAIL round 1: source 0 moved 98304 units since round 0, its true arrival 256101.79 (drift -157696.00, expected 101.79)
    round 4: source 0 moved 229376 units over 3584.00 samples, 16384.00 a period of 256 samples against 42649.50 expected; ...

The first three failures are of units: that design reports ``WINDOW_TS`` as a sample count and the arrival in 1/64 sample, so the window match, the exact event check and the bound fail from the first round on. The failure that shows the missing drift is the move check. On ``bc3ad57`` source 0 moves 16,384.00 units for every 256 samples in all three segments, while local time gives 42,683.6, 42,649.5 and 42,666.6. A clock 400 ppm off changes nothing in its arrivals, which is the fault of design review S1.

Age clear and log wrap
----------------------

The age-clear run was built with ``AGE_STEP_BITS`` = 10. After three rounds, ``LOG_STATE[0]`` went from age 11 to 15 one step at a time, and age 15 came with the count at 0 and the write pointer at 3::

    source 0: age 14, count 3, write pointer 3
    source 0: age 15, count 0, write pointer 3
    round 4: fit over the 2 entries since the clear, not the 5 in the log

The fits of rounds 4 and 5 took only the new entries and matched ``DRIFT``, and a fit over the whole log would have given other drifts. Only the step of 21 bits is signed off.

In the log-wrap run source 0 was logged 67 times in 68 rounds, since the model finds no path in one window. The three fits after the wrap (denominators near 1.45 x 10^12, drift about 2,695) matched ``DRIFT``, and each differs from a fit in slot order.

Faults found in the bench
-------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Seen as
     - Fix
   * - The fit read its entries from the log shadow when the round settled, after the next round had rewritten the oldest slot of a full log
     - ``FAIL round 64: DRIFT 00000a86, expected 00000a7e`` in the log wrap, where the RTL was right
     - Entries come from the event history
   * - ``DRIFT`` was read 4,000 core cycles after the next round started, before a fit of many entries had ended
     - ``DRIFT`` one round behind from 17 entries on
     - 200 core cycles an entry are added. The specification gives no time for the fit
   * - The transfer accepted during ``rst_hclk_n`` waited behind a poller read, whose reset it was itself holding
     - ``hclk_reset`` hung at seeds 1 and 3 once the random stream changed
     - The poller is held for that step
   * - The round length was measured across a pause with RUN cleared
     - ``68860 core cycles between first events`` in the age clear
     - No measurement across a round that ended a sequence
   * - A cast of ``$realtime`` is rounded to whole nanoseconds by the simulator
     - Every clk_rx edge taken as a coincidence
     - The time goes through a real variable

Not checked
-----------

* No window read one unit off, so the tolerance for edges within 2 ps was never exercised.
* The bound and the moves are checked only in steady windows. The random rx gaps of the reset runs leave one steady window in each.
* The age rule at 21 bits, and a wrap of ``core_time`` inside a window, are not reached.

Bench runs in both simulators
=============================

Sign-off runs the testbench in Verilator, and until now ``make bench`` did too, while the tools table named the team's simulator (the simulator of ``tools/README.rst``) for it. Every run of the bench was therefore run in that simulator with the same plusargs, the same SRAM models, the kit's cell models and the same ``FUNCTIONAL`` and ``BENCH_AGE_STEP_BITS`` defines, and its result and wall time were compared with Verilator's. The bench and the RTL were not changed.

Runs
----

The bench of commit ``1df520c`` was run in the simulator with seed 1, once with four runs at a time on four CPUs (``taskset -c 0-3 make bench``) and once one at a time. Each time in the simulator includes its compile. The Verilator times are those of ``make bench-verilator`` and ``make bench-verilator-log_wrap``, one at a time, without the two Verilator builds, which took about 53 s more at four jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulator, result
     - Simulator, 4 at a time (s)
     - Simulator, 1 at a time (s)
     - Verilator, result
     - Verilator (s)
   * - ``workload``
     - pass
     - 1.99
     - 1.29
     - pass
     - 2.96
   * - ``holdover``
     - pass
     - 3.12
     - 2.06
     - pass
     - 5.43
   * - ``core_reset``
     - pass
     - 2.02
     - 1.21
     - pass
     - 2.49
   * - ``rx_reset``
     - pass
     - 1.82
     - 0.98
     - pass
     - 1.99
   * - ``hclk_reset``
     - pass
     - 1.35
     - 0.86
     - pass
     - 1.30
   * - ``reset_sweep``
     - pass
     - 1.61
     - 1.08
     - pass
     - 1.71
   * - ``reset_random_1``
     - pass
     - 1.39
     - 0.92
     - pass
     - 2.00
   * - ``reset_random_2``
     - pass
     - 1.10
     - 0.91
     - pass
     - 1.80
   * - ``div_sync``
     - pass
     - 1.45
     - 1.16
     - pass
     - 2.34
   * - ``ahb``
     - pass
     - 2.07
     - 1.31
     - pass
     - 2.89
   * - ``drift``
     - pass
     - 3.73
     - 2.85
     - pass
     - 7.92
   * - ``weak``
     - pass
     - 2.34
     - 1.53
     - pass
     - 3.75
   * - ``age_clear`` (age build)
     - pass
     - 2.65
     - 2.31
     - pass
     - 5.96
   * - ``log_wrap``
     - pass
     - 17.34
     - 16.79
     - pass
     - 56.35
   * - Whole set
     - 14 of 14
     - 25.9 for ``make bench``
     - 38.9
     - 14 of 14
     - 98.9 of runs, about 153 with the builds

Sign-off's twelve take 16.2 s one at a time in the simulator against 36.6 s in Verilator. The workload run gives the same figures in both (``FIGURE lanes 80``, ``FIGURE round_cycles 37896``, 3 rounds and 45 events).

Results
-------

No run failed in the simulator. The simulator's seed also seeds the bench's own random numbers, so its runs take other clock offsets, resets and traffic than Verilator's, and a few counts differ for that reason alone (``holdover`` checked 88 events against Verilator's 90, ``reset_random_1`` 21 against 30). Seeds 2 and 3 were run as well, and every run passed at each of them.

The simulator warns that the bench uses two module variables (``selection_from`` and ``rephase``) in tasks above their declarations. SystemVerilog asks for the declaration first, but both simulators accept the order and the runs do not depend on it, so the bench was left as it is. Its exact lines are in ``tools/README.rst``.

Each run in the simulator keeps a second thread busy for about a third of a CPU. Four runs at a time were therefore held to four CPUs with ``taskset``, which is what the 4-at-a-time column measures.

The pass check was seen to fail. A run of ``workload`` against a copy of the ``main`` case with one expected path position moved by 1/64 sample ended in the bench's ``BENCH FAIL: 2 failed checks, first: round 0 (ts 00000643, sample 0): source 1 offset ffffc7d3, expected ffffc7d5`` in both simulators, and its make target failed in the team's simulator. ``make bench`` with that run in its list failed, a run name without plusargs failed, and ``log_wrap`` under a 3 s limit failed as a time-out.

Decision
--------

The simulator passes every run and takes less than half of Verilator's time with no separate build, so ``make bench`` runs all fourteen runs in it through the make include in ``tools/``, four at a time. ``make check`` and ``make signoff`` call ``make bench``, which puts the log wrap into the landing checks for about 26 s, in place of the age-clear run in Verilator (about 59 s with the two builds that its target made). Sign-off's twelve runs then run in both simulators on every landing, since sign-off's own bench check stays in Verilator. The Verilator build stays as ``make bench-verilator`` so that the bench can be seen to build and pass as sign-off runs it.

Not run
-------

``make check`` and ``make signoff`` were not run in whole, and neither was sign-off's bench check. The four-state reset check ran on the RTL (both input sets passed) but not on the netlists, and the scan shift simulation was not run, because both need synthesis or a routed layout. The window-time simulation stays in Verilator and was not tried in the simulator.

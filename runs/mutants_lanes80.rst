Mutants at 80 lanes
===================

Sign-off's mutant check was run once the testbench passed. The bench check came first, at commit ``9acb7e9`` (RTL of ``04441c0``, testbench of ``e167ccb``)::

    signoff run signoff/iasi_ribs.toml --only lock,design,bench --out build/verif/so_bench
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 29 s
    figures: bench_lanes=80 bench_round_cycles=37896

The mutant check then passed on the same sources in 321 s on four cores::

    signoff run signoff/iasi_ribs.toml --only mutants --out build/verif/so_mut
    PASS  mutants      2 of 2 items passed, 321 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Score
     - Bar
   * - All modules
     - 26 of 30
     - 86.7%
     - 85%
   * - Control logic
     - 19 of 20, one more proved to change no output
     - 95%
     - 70%

Survivors
---------

Five mutants survived. Two change no output after reset, one shows only in scan mode, and two need cases that the testbench does not have yet.

.. list-table::
   :header-rows: 1

   * - Number
     - Place
     - Change
     - Why it survives
     - Test that would catch it
   * - 8
     - ``rtl/ribs_peak.sv:164``
     - bit 3 of ``u_peak.numerator_size`` inverted
     - The error of 8 in the numerator moves the interpolated fraction by about 512/den in 1/64 sample, less than one step for the sharp peaks of every case
     - A faint path whose three magnitudes around the peak differ by a few hundred, so that den = 2 (2 mc - ml - mr) is below 512, with the path on each side of a sample; every event offset against the model
   * - 11
     - ``rtl/ribs_halfband.sv:126``
     - bit 3 of ``u_ingest.u_stage1.scaled_i`` stuck at 0 in ``value > 13'sd2047``
     - It changes no output. Clearing bit 3 keeps every 13-bit value of 2048 or more at 2048 or more and only lowers the others, which was checked over all 8,192 values. The proof ran out of time
     - None can
   * - 20
     - ``rtl/clock_mux.sv:10``
     - ``scan_mode`` stuck at 0 at the select of ``u_clkgen.u_hclk_mux``
     - hclk logic stays on ``hclk`` in scan mode, and no run raises ``scan_mode``
     - A run with ``scan_mode`` at 1, ``scan_en`` at 0 and ``hclk`` stopped, in which ``ahb_hreadyout`` must rise within a few clk_core cycles of a held ``rst_hclk_n`` and a read of ``ID`` driven on clk_core must return 0x52494253
   * - 25
     - ``rtl/ribs_corr.sv:342``
     - ``u_corr.group[4].first`` is never reset
     - It changes no output. The first edge of the group's lane clock loads it from ``first_stage``, which is reset, and until then it can only clear lane sums that the first chip of every pass clears again
     - None can
   * - 103
     - ``rtl/ribs_select.sv:305``
     - ``u_select.divider_wide`` stuck at 0
     - The drift quotient then runs on the divider's narrow part, which is wrong only once the fit's denominator K Σn² - (Σn)² reaches 2^32. With the cases' periods of about 16,384 it stays far below
     - A holdover case with ``PERIOD`` = 128 and ``MIN_COUNT`` at most 12, selected for at least 12 rounds, which gives a denominator of about 6 x 10^9; ``DRIFT`` and ``dpll_steer`` against the model

Survivors 11 and 25 stay, since no test can reach them and the design is not changed to remove a mutant.

Not checked
-----------

The check draws 50 mutants over the RTL as it is read for synthesis, without assertions. Mutants in the netlists and in the SRAM models are not drawn.

Later
-----

On the RTL in local time, survivor 11 of this run was proved to change no output, and survivor 25 is survivor 26 there, since proved by induction to change no output (run record "Mutants in local time").

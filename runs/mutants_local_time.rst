Mutants in local time
=====================

Sign-off's function checks were run on the RTL in local time (commit ``449a74c``) with the bench of commit ``ec88cec`` and the vectors of commit ``eae98c5``, merged in a scratch worktree::

    signoff run signoff/iasi_ribs.toml --only lock,design,bench,mutants,coverage --out build/so_function
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 43 s
    PASS  coverage     5 of 5 items passed, 44 s
    PASS  mutants      2 of 2 items passed, 248 s

The whole call took 4 min 8 s. The same call at commit ``0f281c4``, which holds all three, gave the same verdicts and survivors in 4 min 10 s, with ``lock`` not applicable in that worktree. Its bench check noted ``the runs took 42 s in all; over 40 s makes gatesim and mutants slow``, while the log-wrap run was using another core; alone they take 35.9 s. The first call, with the bench of commit ``e7af099``, caught one mutant fewer in control logic (105). Coverage is in the run record "Coverage in local time".

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench ``e7af099``
     - Bench ``ec88cec``
     - Bar
   * - All modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
     - 85%
   * - Control logic
     - 17 of 20, one more proved to change no output (85%)
     - 18 of 20, one more proved to change no output (90%)
     - 70%

The draw comes from the RTL's text, so its numbers differ from those of the frozen RTL (run record "Mutants at 80 lanes").

Mutant 105 and the weak run
---------------------------

Mutant 105 holds the drift divider's wide mode off, so the final division runs on the 34-bit low part alone. That part is exact while the remainder stays below 2^33, and the weak run's largest denominator was 8.45 x 10^9, just below it. The weak run now moves two arrivals on by 65,000 periods of 65,536, which gives a denominator of 4.65 x 10^10. A scratch copy of the RTL with the same change (and without the divider's assertion, as the mutant check reads it) fails there::

    FAIL round 3: DRIFT 00000010, expected 00000005

In the second call it is caught by ``test=case,case=weak``.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Number
     - Place
     - Change
     - Disposition
   * - 11
     - ``rtl/ribs_halfband.sv:126``
     - bit 3 of ``u_ingest.u_stage1.scaled_i`` held at 0 in ``value > 13'sd2047``
     - Changes no output, proved. ``value > 2047`` depends only on bits 12 and 11 of the 13-bit value. ``make mutant-proofs`` writes the stage with the I path's compare changed and proves it equal to the stage as written, partition by partition on smtbmc with Z3 (49 partitions, 19 s, ``DONE (PASS, rc=0)``). With bit 11 held instead the same proof fails on ``ribs_halfband.out_i`` (``DONE (FAIL, rc=2)``)
   * - 24
     - ``rtl/ribs_log.sv:192``
     - bit 2 of the next age held at 0
     - Caught by the age-clear run, which sign-off does not run. A sign-off run never sees an age step, which comes after 2^21 clk_div4 cycles (105 ms). A scratch copy with the same change fails in the age build with ``FAIL traffic: LOG_STATE[14] read 00010000``, where the age had reached 5
   * - 94, 110
     - ``rtl/ribs_log.sv:194`` and ``195``
     - ``age[source] == 4'd14`` inverted, seen by the entry count and as the condition of its clear
     - As 24: the count is cleared on every step but the 15th. A scratch copy with the comparison inverted fails in the age build with ``FAIL traffic: LOG_STATE[1] read 00020100``
   * - 26
     - ``rtl/ribs_corr.sv:342``
     - ``u_corr.group[4].first`` is never reset
     - Changes no output, proved. ``make mutant-proofs`` writes the correlator at 80 lanes with that register's reset input held inactive (``tb/proofs/corr_lost_reset.py``) and proves a miter of it and the unit as written, from a common reset with the mutant's register free, every input shared and every output compared, by k-induction on smtbmc with Z3 (``tb/proofs/corr_first_reset.sby``, with asserted invariants that follow the first-chip pulse): ``summary: successful proof by k-induction``, ``DONE (PASS, rc=0)``, in about 5 minutes at commit ``b59e099``. With ``copy_stage``'s reset lost instead (``CORR_REGISTER``), the proof fails, and a bounded run shows the outputs differ in cycle 3. The clock gate and mux cells of the proof are plain behavioural models in ``tb/proofs/kit_cells.sv``, not the kit's

Mutant 26 is survivor 25 of the first run at 80 lanes.

The age build as an extra bench of sign-off
--------------------------------------------

The age-clear build was listed once as an ``[[extra_bench]]`` of sign-off (the same bench with ``BENCH_AGE_STEP_BITS=10``), so that the mutant check would run it against 24, 94 and 110. The whole sign-off at commit ``391bbf7`` then stopped the mutant check, because it elaborates the block without its parameters::

    ERROR mutants      0 of 1 items passed, 144 s
            error run: the bench does not build: %Error-PINNOTFOUND: tb/tb_iasi_ribs.sv:53:16: Parameter not found: 'AGE_STEP_BITS'

The entry was taken out again, and the three age mutants stay answered by the age-clear run, which ``make check`` and ``make signoff`` run.

Not checked
-----------

The scratch copies for 24, 94 and 105 were made by hand from the mutants' descriptions, and 110 was taken as the same change as 94. The check draws 50 mutants over the RTL as it is read for synthesis, without assertions. Mutants in the netlists and in the SRAM models are not drawn.

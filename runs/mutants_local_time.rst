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
     - Changes no output, proved. ``make mutant-proofs`` writes the correlator with that register's reset input held inactive and proves a miter of it and the RTL at 80 lanes, fed by the clock generator's phase flags, by k-induction on smtbmc with Z3 (depth 2, 6 min 56 s, ``DONE (PASS, rc=0)``), with the invariants in "Survivor 26 by induction" below. With ``copy_stage``'s reset lost instead the same proof fails (``DONE (FAIL, rc=2)``)

Mutant 26 is survivor 25 of the first run at 80 lanes. Sign-off's mutant check still lists it as a survivor, since its own proof gives up after about a minute, so the counts above are unchanged.

Survivor 26 by induction
------------------------

Group 4's ``first`` flag restarts the sums of lanes 32 to 39 on the first chip of a pass. It is loaded from ``first_stage[2]`` at every edge of the group's lane clock, and ``first_stage`` is reset, so the mutant's flag can differ from the original's only in a cycle in which ``rst_core_n`` is asserted. The lane clock runs in that cycle, because ``advance`` resets to 1. There the mutant's flag can clear the group's sums where the original adds to them, so the sums differ from then on. They become equal again at the next first chip, which clears both, and the proof shows that no copy into the unload registers comes before it.

The miter holds ``ribs_corr`` as written and the mutated copy, both at 80 lanes, on one set of inputs, and compares all 14 outputs in every cycle. In the first cycle both resets are asserted. Registers without a reset start at one unconstrained value shared by both copies, which is the only assumption, and the mutant's flag starts free. Every input is free in every later cycle, ``rst_core_n``, ``scan_en``, ``scan_mode`` and ``div_sync`` included, and the correlator's reset is independent of the clock generator's, which covers the block, where both come from one synchronizer.

``div2_next`` and ``div2_first`` come from ``ribs_clkgen`` as written rather than from free inputs. With free flags both can be high in one cycle, and a slot then falls on a cycle in which the array is held, so the first-chip pulse of that pass is lost. A scratch copy of the miter with the flags as inputs reaches such a slot in cycle 6 (bounded run, the held-cycle invariant fails). Whether an output then differs was not run, since it needs a trace of about 650 cycles.

The clock gates are turned into enables of ``clk_core`` on a latch-and-gate model of the clock-gate cell, and each asynchronous reset is taken as held over whole ``clk_core`` cycles. The correlator's reset in the block asserts between edges and is held across at least two, so this covers it. A reset shorter than one cycle is not modelled.

.. list-table::
   :header-rows: 1

   * - Check
     - Invariant
     - Why it holds
   * - ``register_check``, ``group_check``, ``lane_check``
     - Every register is equal in both copies except group 4's flag and the sums of its lanes. The unload registers of lanes 32 to 79, which the flag can reach, are equal too
     - Outside the changed register's fan-out each register has one next-state function in both copies. An unload register loads its lane's sums only with ``copy`` set, and then the group's sums are equal (``cleared_check``)
   * - ``control_check[6]``
     - ``div2_next`` and ``div2_first`` are never high together
     - ``div2_first`` is ``div2_next`` one cycle later, and ``div2_next`` never stays high for two cycles
   * - ``control_check[5]``
     - A held cycle (``advance`` low) has no slot
     - ``advance`` falls only after a cycle with ``div2_next``, ``win_asked`` and at most one slot left, and no word can land in that cycle, since ``div2_first`` is low
   * - ``control_check[4:1]``
     - The first-chip pulse in ``first_stage[0]``, ``[1]`` and ``[2]`` and in the group's flag, with ``slot_index`` at 80, 80 to 81, 80 to 82 and 80 to 83, and never two pulses
     - The pulse is made at slot 79. The front and lane clocks share one enable, and ``slot_index`` moves only on a slot, which is never held, so it cannot outrun the pulse
   * - ``control_check[0]``
     - The mutant's flag equals the original's except while the reset is asserted
     - Both load ``first_stage[2]`` at every lane edge
   * - ``cleared_check``
     - A lane of group 4 has different sums only while ``copy_stage`` and the group's ``copy`` are clear and the pulse is still to come (``slot_index`` at most 79) or on its way
     - Sums part only in a reset cycle, after which ``slot_index`` is 0 and both pipes are empty, and no copy pulse is made before slot 591

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
     - Time
   * - Survivor 26
     - ``make mutant-proofs``
     - base case and induction pass, ``DONE (PASS, rc=0)``
     - 6 min 56 s (6 min 2 s in an earlier identical run), 7 min 15 s with survivor 11
   * - ``copy_stage`` without reset
     - ``make mutant-proofs CORR_REGISTER=copy_stage``
     - base case fails in cycle 0 on ``register_check``, ``DONE (FAIL, rc=2)``, make exits 2
     - 4 s
   * - The same, outputs alone
     - ``sby -f tb/proofs/corr_first_reset.sby -d build/proofs/corr_outputs outputs``
     - fails in cycle 3, where the mutant's ``unl_valid``, ``unl_first`` and ``unl_i`` leave the original's
     - 15 s
   * - Free phase flags (scratch copy of the miter)
     - the ``outputs`` task at depth 16 on copies of the miter and run file with the flags as inputs, the invariants kept and ``control_check[6]`` taken out
     - ``control_check[5]`` fails in cycle 6
     - 34 s

The lines of the proof::

    SBY 11:12:17 [build/proofs/corr_first] engine_0.induction: ##   0:06:52  Temporal induction successful.
    SBY 11:12:17 [build/proofs/corr_first] summary: Elapsed clock time [H:MM:SS (secs)]: 0:06:56 (416)
    SBY 11:12:17 [build/proofs/corr_first] DONE (PASS, rc=0)

and of the bad input::

    corr_lost_reset: wrote build/proofs/ribs_corr_mutant.sv with the reset of copy_stage lost
    SBY 14:30:12 [build/proofs/corr_first] summary:   failed assertion corr_first_miter._witness_.check_flatten_u_checks__50 at corr_checks.sv:32.19-32.46
    SBY 14:30:12 [build/proofs/corr_first] DONE (FAIL, rc=2)
    SBY 14:30:27 [build/proofs/corr_outputs] summary:   failed assertion corr_first_miter._witness_.check_flatten_u_checks__17 at corr_checks.sv:26.17-26.42 step 3

Note that the ``outputs`` task reads whatever ``build/proofs/ribs_corr_mutant.sv`` the last ``make mutant-proofs`` wrote. The proof covers ``LANES`` = 80 only, and ``make check`` does not run it.

The age build as an extra bench of sign-off
--------------------------------------------

The age-clear build was listed once as an ``[[extra_bench]]`` of sign-off (the same bench with ``BENCH_AGE_STEP_BITS=10``), so that the mutant check would run it against 24, 94 and 110. The whole sign-off at commit ``391bbf7`` then stopped the mutant check, because it elaborates the block without its parameters::

    ERROR mutants      0 of 1 items passed, 144 s
            error run: the bench does not build: %Error-PINNOTFOUND: tb/tb_iasi_ribs.sv:53:16: Parameter not found: 'AGE_STEP_BITS'

The entry was taken out again, and the three age mutants stay answered by the age-clear run, which ``make check`` and ``make signoff`` run.

Not checked
-----------

The scratch copies for 24, 94 and 105 were made by hand from the mutants' descriptions, and 110 was taken as the same change as 94. The check draws 50 mutants over the RTL as it is read for synthesis, without assertions. Mutants in the netlists and in the SRAM models are not drawn.

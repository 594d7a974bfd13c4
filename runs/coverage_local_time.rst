Coverage in local time
======================

Sign-off's coverage check passed over the twelve runs of ``design.json`` on the RTL in local time (commit ``449a74c``), with the bench of commit ``ec88cec``, in 44 s. The call is in the run record "Mutants in local time"::

    PASS  coverage     5 of 5 items passed, 44 s
            note: 4 points in constant functions, or in code that constants switch off, are not counted

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
     - Figure
     - Bar
   * - Lines
     - 1,055 of 1,061
     - 99.4%
     - 90%
   * - Branches
     - 502 of 508
     - 98.8%
     - 90%

Branches not reached
--------------------

.. list-table::
   :header-rows: 1

   * - Place
     - Branch
     - Why
     - Test that reaches it
   * - ``rtl/ribs_log.sv:177``
     - the entry count held at 64
     - No run of sign-off's list logs a source more than 64 times
     - ``log_wrap``, outside the list
   * - ``rtl/ribs_log.sv:192`` and ``194``
     - an age step, and the clear at age 15
     - An age step comes after 2^21 clk_div4 cycles (105 ms), beyond every run of the list
     - ``age_clear``, in the build with a 10-bit step
   * - ``rtl/ribs_select.sv:200``
     - quiet rounds held at 15
     - No run has 16 rounds in a row without a qualified source
     - Holdover kept for 16 rounds, not run
   * - ``rtl/ribs_srctab.sv:187``
     - host write to the source being fetched, during the fetch
     - No host write meets the parameter fetch
     - Writes to ``SRC_THRESHOLD`` of the next source swept across its fetch, not run

The uncovered lines are the bodies of these branches (``rtl/ribs_log.sv:192`` to ``195`` among them). The two exclusions of the configuration (the round state's ``default`` and the challenger streak held at 15) still match one and two points.

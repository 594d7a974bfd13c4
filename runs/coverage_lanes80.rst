Coverage at 80 lanes
====================

Sign-off's coverage check passed at commit ``4d78870`` (RTL of ``04441c0``, testbench of ``e167ccb``), over the twelve testbench runs, in 39 s::

    signoff run signoff/iasi_ribs.toml --only coverage --out build/verif/so_cov
    PASS  coverage     3 of 3 items passed, 39 s
            note: 4 points in constant functions, or in code that constants switch off, are not counted

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
     - Figure
     - Bar
   * - Lines
     - 1,015 of 1,024
     - 99.1%
     - 90%
   * - Branches
     - 487 of 494
     - 98.6%
     - 90%

Branches not reached
--------------------

.. list-table::
   :header-rows: 1

   * - Place
     - Branch
     - Why
     - Test that would reach it
   * - ``rtl/ribs_corr.sv:128``
     - ``default`` of the round state
     - The 2-bit state register takes only its three named codes
     - None, an exclusion with that reason fits
   * - ``rtl/ribs_log.sv:159``
     - ``else``, the entry count held at 64
     - No source is logged more than 64 times in one run
     - A source found in 65 rounds, which also gives the holdover fit after a wrap of the log
   * - ``rtl/ribs_select.sv:200``
     - quiet rounds held at 15
     - No run has 16 rounds in a row without a qualified source
     - Holdover kept for 16 rounds
   * - ``rtl/ribs_select.sv:207``
     - challenger streak held at 15
     - A challenger is selected once its streak reaches ``HYST``, which is at most 15, so the streak never holds 15
     - None, an exclusion with that reason fits
   * - ``rtl/ribs_select.sv:385``
     - denominator of 2^53 or more
     - Such a denominator needs a ``PERIOD`` of a few units and some 40 entries
     - ``PERIOD`` = 1 with 40 rounds logged
   * - ``rtl/ribs_select.sv:388``
     - denominator of 0
     - Every case spreads its entries over several periods
     - ``MIN_COUNT`` = 2 and a ``PERIOD`` far above the arrival spread (0x4000_0000), so every n_i is 0 and the drift must hold
   * - ``rtl/ribs_srctab.sv:187``
     - host write to the source being fetched, during the fetch
     - No host write meets the parameter fetch
     - Writes to ``SRC_THRESHOLD`` of the next source swept across its fetch, with the next round's result against the new value

The uncovered lines are the bodies of these branches (``rtl/ribs_corr.sv:128`` and ``129``, ``rtl/ribs_select.sv:385`` to ``389``, ``rtl/ribs_srctab.sv:188`` among them).

Note that the specification says only that the last drift holds when the denominator is not positive. The RTL also sets the drift to 0 when the denominator reaches 2^53 (``rtl/ribs_select.sv:385``), which the specification does not state.

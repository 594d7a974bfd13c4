Mutants after the faint case
============================

Three mutants survived the first mutant run at 80 lanes (``mutants_lanes80.rst``). Each got a better test inside an existing bench run, and the run count stays at twelve.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survived
     - Test added
     - Caught by
   * - 8, bit 3 of the interpolation numerator size in ``ribs_peak``
     - No case reached a parabola denominator below 512 (``weak`` reaches 6,184)
     - ``faint`` case: two paths below one 8-bit step near half-sample positions, denominators 320 and 340
     - ``test=hclk_reset``
   * - 20, select of the hclk clock mux stuck at 0
     - No run raised ``scan_mode`` with ``hclk`` stopped
     - Shift-mode phase at the end of ``hclk_reset``: ``hclk`` stopped, reads of ``ID`` and ``CONFIG`` on clk_core
     - ``test=hclk_reset``
   * - 103, wide denominator path of the drift divider stuck at 0
     - No fit had a denominator above 2^32
     - ``weak`` runs four rounds and changes ``PERIOD`` between them, giving denominators of 0, about 2.16e10 and above 2^53
     - ``test=case,case=weak``

Run: ``signoff run signoff/iasi_ribs.toml -j 4 --only lock,design,bench,mutants,coverage`` at commit ``ba534c7``, 5 min 48 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants, all modules
     - 26 of 30
     - 28 of 30
   * - Mutants, control logic
     - 19 of 20
     - 20 of 20
   * - Lines covered
     - 99.1%
     - 99.8%
   * - Branches covered
     - 98.6%
     - 99.4%

Mutants 11 and 25 still survive. Neither changes any output: 11 sits in a saturation compare that no 12-bit input reaches (checked over all 8,192 values), and 25 loses the reset of a register that is reloaded from a reset stage before any output reads it. Sign-off's own proof of 11 timed out, so it stays listed as a survivor. The branches not reached are the log count saturating at 64 and 16 rounds of holdover, which need 65 and 16 rounds (more simulated time than the bench's 40 s allows), and a source-table write that meets the parameter fetch in the same cycle, which the bench could not place.

Release 4.0 against release 3.0
===============================

With ``RATE`` at 0, release 4.0 must behave as release 3.0. Its RTL changes in five ways: the rate field and the rate that travels with each window (the register block, the AHB slave, the window, the peak and timing units), the window time's centred sum, the lanes' clear after the add, and the pipelined fit. Each change is checked against the 3.0 RTL, kept in ``tests/equiv/rtl_3_0`` and assembled by ``scripts/golden_rtl.py``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Check
     - Result
   * - Register block, AHB slave, peak unit, timing unit, window with its window time as a box
     - Register by register, the new input removed and held at 0 and the rate copies read as 0, clock gates as enables (``make rate-equiv``)
     - EQUIVALENT, 0 to 1 s each. The timing unit with 501 in place of 500 in its scale is NOT-EQUIVALENT (3 s)
   * - Timing unit with its rate copy left free
     - The same
     - No answer (exit 2, 7 s), which is expected, since the copy can be 1
   * - Window with its window time inside
     - Sequential, from reset (``make rate-equiv-window-time``)
     - No answer in 514 s, nor in about 500 s with registers chosen after reset. Covered by the window-time unit simulation at both rates against the model (``make window-time``) and the benches
   * - Window time alone
     - Register by register
     - NOT-EQUIVALENT at ``time_valid``, the intended one-cycle latency of the centred sum
   * - Correlator and lanes
     - Sequential, k-induction on a miter at 80 lanes (``make lanes-seq``)
     - PASS in 908 s (run record "Lane restart at 10 ns")
   * - Holdover fit in the selection unit
     - Miter of both selection units on one log model, every ``DRIFT`` and steering load compared in order (``make fit-miter``)
     - 100,000 random fits pass in Verilator (four seeds, about 75 s each) and 10,000 in the simulator, K from 2 to 64, periods up to 2^32 - 1, gaps with wraps of T. A dropped carry in the high half of ``sum_nr`` fails at fit 1, one in the completion of ``sum_r`` in round 3
   * - Holdover fit, formal
     - BMC on smtbmc with Z3 at K = 2 to depth 302, and abc pdr (``make fit-formal``)
     - No answer in 20 minutes each (BMC reached step 288), and the same on a faulty copy, so the formal check is open

The fit takes 3 K + 1 clk_div4 cycles more than in 3.0, so no cycle-by-cycle proof can pass (design review G3). The locked bench's closest ``DRIFT`` read, in the log-wrap run, falls 470 clk_div4 cycles after a 64-entry fit ends. The top level (``rtl/iasi_ribs.sv``) only connects the rate between units and holds no register of its own that changed, and it is not proved separately. The landing checks run the units, the correlator at 8 lanes and one seed of 5,000 fits (``make grade-equiv-check``, 33 s), and ``make equiv`` runs all of them. The synthesized and placed netlists are proved equal to the 4.0 RTL by ``make equiv-synth equiv-place`` and the routed one by sign-off's ``equiv`` check.

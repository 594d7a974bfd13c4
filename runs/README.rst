Runs
====

``runs.csv`` has one row for each run of the flow that decided something, and each such run has a record beside it. The columns are:

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``run``
     - Name of the run and of its record
   * - ``stage``
     - Last stage that the run reached
   * - ``wns_ns``
     - Worst setup slack over all clocks of ``func`` at the slow corner, positive where every path meets
   * - ``tns_ns``
     - Total negative setup slack
   * - ``hold_ns``
     - Worst hold slack
   * - ``overflow``
     - Global-route edges over their real track capacity
   * - ``drc``
     - Router violations, ``n/a`` before detailed routing
   * - ``area_um2``
     - Standard-cell area without taps and macros

Before the clock tree is built, slacks are taken with ideal clocks and placement estimates of the wires. Every slack that involves an SRAM rests on its typical view, derated by 10%, and is an estimate.

From release 4.0 the layout is built at the 100 MHz grade, and the rows of its runs (``grade_100_*``, ``lanes_restart_*``, ``release_4_0`` and ``release_4_1``) give setup at 10 ns; hold is the worst over both modes at ff, which does not depend on the period.

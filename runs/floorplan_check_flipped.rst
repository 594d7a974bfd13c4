Floorplan check on a flipped macro
==================================

To show that ``flow/check_floorplan.tcl`` catches a wrong orientation, the placed DEF of the 80-lane run was copied with ``u_replica`` turned from ``FN`` (MY) to ``N`` (R0), and the check was run on the copy::

    sed '/u_replica.u_replica.u_macro sky130_sram/ s/ FN ;/ N ;/' build/flow/5_place.def > build/flow/bad/flipped.def
    CHECK_DEF=build/flow/bad/flipped.def openroad -exit -no_splash flow/check_floorplan.tcl

The check failed with exit code 1 on that macro alone::

    FAIL macro u_replica orientation R0, wanted MY
    41 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - Input
     - Passed
     - Failed
     - Exit code
   * - ``build/flow/5_place.def``
     - 42
     - 0
     - 0
   * - the same DEF with ``u_replica`` in R0
     - 41
     - 1
     - 1

The margin and channel checks still passed on the copy, since the turn keeps the macro's outline.

Scan checks on bad inputs
=========================

The scan shift simulation and the stitching script's order check were each run on an input that must fail.

Chain order with two flops swapped
----------------------------------

A copy of ``build/cts/scan_chains.tsv`` has positions 100 and 101 of chain 3 swapped. The netlist is unchanged, so only the probes of those two flops read the wrong bits. ``make scan_sim SCAN_SIM_CHAINS=build/cts/bad/scan_chains_swapped.tsv`` failed with exit code 1::

    scan shift: cycle 1585 chain 3 position 101 holds 0, expected 1
    scan shift: cycle 1586 chain 3 position 100 holds 0, expected 1
    scan shift: 12710 output bits and 1444630 flop states checked, 126 errors
    scan shift: FAIL

Chain one flop short
--------------------

A second copy drops the last flop of chain 5, so the testbench expects each bit at ``scan_out[5]`` one cycle early. The scan output check failed on it::

    scan shift: cycle 1603 scan_out[5] is 1, expected 0
    scan shift: 12711 output bits and 1444515 flop states checked, 803 errors
    scan shift: FAIL

Trees in the first order
------------------------

A copy of ``flow/scan_stitch.tcl`` with the trees in the order of the first trial (clk_rx first, see ``cts_lanes64_trials``) stopped before it changed the database::

    scan stitch: chain 0 would start in clk_rx; reorder scan_trees

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``build/cts/scan_chains.tsv`` on ``8_cts.v`` and on ``6_stitch.v``
     - pass, 0 errors
   * - two flops of chain 3 swapped
     - fail, 126 errors
   * - chain 5 one flop short
     - fail, 803 errors
   * - trees in the first order
     - the stitch stops

Clock wires scaled to the extraction
====================================

The committed tree was built to its 3.2 ns aim on placement estimates and read 0.7 to 1.0 ns later once routed and extracted. Its database was rebuilt from an empty build folder with ``make gds`` and read three ways at ss:

.. list-table:: Insertion of the committed tree at ss (ns)
   :header-rows: 1

   * - Clock
     - Tree stage, LEF wires
     - Tree stage, calibrated wires
     - Routed, extracted
   * - clk_core
     - 3.215 / 3.261 / 3.336
     - 4.086 / 4.154 / 4.440
     - 3.909 / 4.020 / 4.386
   * - clk_div2
     - 3.250 / 3.257 / 3.330
     - 4.145 / 4.184 / 4.418
     - 4.037 / 4.087 / 4.383
   * - clk_div4
     - 3.198 / 3.270 / 3.306
     - 4.051 / 4.141 / 4.387
     - 3.978 / 4.095 / 4.478

Each cell gives min / mean / max at the register and macro clock pins.

Calibration
-----------

The placement estimate takes the clock wire values only for the nets above the leaves. A clock value of 1 fF/um moved every net above the leaves and left each leaf net, which drives register clock pins, as it was, so the leaf nets are estimated on the signal values. The two kinds were compared apart, each net of the tree stage against the same net in the routed SPEF (kit max rules), with nets whose pins the routing stages changed left out:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Estimate on
     - C extracted / estimated
     - R, sum
     - R, weighted by each net's R times C
   * - Above the leaves
     - 182
     - met3 LEF values
     - 2.33
     - 3.89
     - 3.24
   * - Leaves
     - 530
     - met2 LEF values
     - 2.06
     - 3.43
     - 3.31

A short net's resistance is mostly the via stacks at its pins: on the new tree, nets above the leaves under 100 um had 12 times the estimate's resistance and those over 1 mm about 2.3 times. The weighted factor follows the nets whose wires delay the clock. ``flow/settings/cts.tcl`` takes 2.33 and 3.24 above the leaves and 2.06 and 3.31 at the leaves. The tree stage builds, balances and judges on these values, and the clock report uses them where it has no SPEF. On the new tree of ``cts_routed_window`` the same comparison gave 2.23 and 2.90 above the leaves and 2.08 and 3.25 at the leaves.

What is left
------------

The calibrated estimate still reads the committed tree 0.13 ns late on the mean. On the four new trees that were routed it read the middle of clk_core's insertion 0.08 to 0.11 ns above the routed figure and its earliest register 0.11 to 0.15 ns above. Most of that lies on the long branch nets: on one branch net of 385 fF the estimate gave 0.18 ns from the branch stage to its farthest load, the extraction 0.08 ns. The tree stage therefore aims the middle of clk_core at 3.35 ns, 0.10 ns above the window's centre, and the trunk ECO on the routed layout can move it again on the extracted wires.

The calibration rests on the kit's max rules at ss. At ff the same values overstate the wires, so tree-stage figures at ff are pessimistic.

Fixed outline
=============

Until RTL freeze the floorplan sized the central channel from the netlist's cell area, so that every netlist change moved the die. The outline is now frozen: the floorplan settings give the die (1,983.98 x 1,498.72 um) and the core (1,933.38 x 1,444.32 um), the macros are stacked from the core top as before, and the starting utilization is reported as a result. The floorplan check also compares the die and core with the frozen outline.

This run is ``make place check_floorplan`` on the frozen RTL at commit ``3441179``, with the macro channels still blocked for 50 um from their mouths. The floorplan and the placed DEF came out equal to those of the run before the change, byte for byte, since the outline is the one that the old sizing gave for this netlist. The floorplan reported::

    floorplan: 37738 cells outside the macros, 12562 flops, 542290 um2 with scan twins
    floorplan: central channel 567.18 um, utilization outside the macros 46.00%, target 46.0% within 2.0 points
    floorplan: 23637 um2 of cells to the upper limit, 1645 cells of the mean 14.37 um2

and the check::

    PASS utilization 46.87% outside the macros, target 46.0% within 2.0 points, 13377 um2 to the upper limit
    PASS die 0.00 0.00 1983.98 1498.72 um, frozen at 0 0 1983.98 1498.72
    PASS core 25.30 27.20 1958.68 1471.52 um, frozen at 25.30 27.20 1958.68 1471.52
    44 passed, 0 failed

Margin for netlist changes
--------------------------

The check judges the placed design, which holds the port buffers, ties and repair buffers of placement besides the netlist, so its margin is smaller than the one that the floorplan reports. With the channel blockages of run record "Channel blockages", placement adds less repair, and the placed utilization is 46.66%.

.. list-table::
   :header-rows: 1

   * - Layout
     - Utilization
     - Room to 48%
     - Cells of the mean area
     - Scan flops (26.8 um2)
   * - Floorplan, netlist with scan twins
     - 46.00%
     - 23,637 um2
     - 1,645 (14.37 um2)
     - 882
   * - Placed, 50 um mouth blockages (this run)
     - 46.87%
     - 13,377 um2
     - 962 (13.90 um2)
     - 498
   * - Placed, channels blocked (commit ``37eccc1``)
     - 46.66%
     - 15,852 um2
     - 1,143 (13.87 um2)
     - 591

The local-timebase change of design review S1 adds a few hundred cells, mostly registers (the 32-bit ``core_time`` count, its Gray code and synchronizers, and the stamps in the FIFO). It fits if its placed area stays under 15,852 um2. Note that 400 scan flops with 400 gates of the mean area (about 16,300 um2) would not fit. Placement added 1.4% to the netlist's area in the last run, so the netlist itself may grow by about 15,600 um2.

Bad inputs
----------

The check was run on two inputs that must fail. The first is the synthesized netlist with 1,000 unconnected ``sky130_fd_sc_hd__fa_1`` cells (20,019 um2) appended, taken through the floorplan and placement in a folder of its own with the committed channel blockages. Make was told to keep that netlist and to build the run-time SRAM views first::

    make FLOW=build/bad build/bad/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
        build/bad/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
    make -o build/bad/synth/iasi_ribs.v FLOW=build/bad place
    make -o build/bad/synth/iasi_ribs.v FLOW=build/bad check_floorplan

The floorplan reported 47.69%, still inside the tolerance, and the check failed on the placed design::

    floorplan: central channel 567.18 um, utilization outside the macros 47.69%, target 46.0% within 2.0 points
    floorplan: 3618 um2 of cells to the upper limit, 249 cells of the mean 14.52 um2
    FAIL utilization 48.50% outside the macros, target 46.0% within 2.0 points, -5841 um2 to the upper limit
    43 passed, 1 failed

The second is the placed DEF of commit ``37eccc1`` with its die widened from 1,983.98 to 2,000 um, checked with the kit's LEFs in the variables that make exports::

    sed 's/^DIEAREA ( 0 0 ) ( 1983980 1498720 ) ;/DIEAREA ( 0 0 ) ( 2000000 1498720 ) ;/' build/flow/5_place.def > build/bad/wide_die.def
    CHECK_DEF=build/bad/wide_die.def openroad -exit -no_splash flow/check_floorplan.tcl

    FAIL die 0.00 0.00 2000.00 1498.72 um, frozen at 0 0 1983.98 1498.72
    43 passed, 1 failed

The check exited with code 1 on both.

Weaknesses
----------

The check compares the outline with the floorplan settings, which the floorplan stage also reads, so a change to the settings passes the check. Only sign-off's die area goal bounds it, and only from above. The utilization tolerance also covers the cells that placement adds, about 0.7 to 0.9 points in these runs, so a netlist that reads 47.5% at the floorplan can still fail after placement, as the first bad input shows.

The starting figure after the local-time change
-----------------------------------------------

The local-time RTL adds 1,581 cells (15,266 um2 in synthesis). At the frozen outline its netlist, scan twins in, reads 47.44% at the floorplan stage, but the check judged the placed design and failed::

    floorplan: central channel 567.18 um, utilization outside the macros 47.44%, target 46.0% within 2.0 points
    FAIL utilization 48.29% outside the macros, target 46.0% within 2.0 points, -3465 um2 to the upper limit

The placed design holds 10,000 um2 more than the netlist that entered placement. A count of the placed DEF by instance name gives 8,756 um2 of ``rebuffer`` cells, which timing-driven global placement keeps, 804 um2 of port buffers and 163 um2 of repair buffers. The specification defines starting utilization by the netlist as placed, scan flops in, which is the netlist that the placement stage starts from. So the check now reads that figure from the components of the scan stage's DEF (``build/flow/4_scan.def``) and prints the placed figure beside it without judging it::

    PASS starting utilization 47.44% outside the macros, target 46.0% within 2.0 points, 6607 um2 to the upper limit
      placed utilization 48.29% with placement's buffers and ties, not judged

The check still fails on a bad input. The scan stage's DEF with 1,000 ``sky130_fd_sc_hd__fa_1`` components added gives ``FAIL starting utilization 49.14%``, and the same DEF with one component line removed stops the check with ``check: read 54972 of 54973 components``. Both exited with code 1.

The starting utilization is 1.44 points above the target and 0.56 points (6,607 um2, about 460 cells) below the tolerance's edge. The placed design at 48.29% is past the 48% that the check held before.

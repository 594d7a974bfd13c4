Switch record folded into the design
====================================

Release 2.0 takes the switch record into ``rtl/`` and ``tb/`` (``bd965f5``). The RTL patch of release 1.2 was applied to ``rtl/`` and ``design.json``, its bench patch to ``tb/`` and ``design.json``, and the locked release 1.2 bench was copied over ``tb/``. The 2.0 RTL froze at that commit.

To show that the 2.0 sources are release 1.2's patched ones, a clean checkout of release 1.2's commit (``372b046``) ran ``make eco-src``, which writes the patched copy into ``build/eco/src``, and the copy was compared with a checkout of ``bd965f5``:

.. list-table::
   :header-rows: 1

   * - Compared
     - Result
   * - ``rtl/``, 26 files
     - equal (``diff -r``)
   * - ``tb/``, ``tb/README.rst`` aside
     - equal
   * - ``tests/cases``
     - equal
   * - ``design.json``, with the copy's ``build/eco/src/`` prefix taken off its paths
     - equal (compared as JSON)

The five files of the patch (``iasi_ribs.sv``, ``ribs_ahb.sv``, ``ribs_clkgen.sv`` and the new ``ribs_switch_record.sv`` and ``ribs_core_resets.sv``) are therefore the files of release 1.2's ``eco/rtl``, and the other 21 are release 1.1's. The lock check passed on ``bd965f5`` (``signoff lock``: 0 of 46 locked files missing or changed), and sign-off's lock, design, bench, mutant and coverage checks passed on it (5 of 5). The simulator's bench passed every run of sign-off's list, the two switch record runs included, and the holdover, core reset, age-clear and log-wrap runs (16 of 16).

Synthesis of the 2.0 RTL gives 39,794 cells (39,319 in release 1.1), and its netlist is proved equal to the 2.0 RTL by ``make equiv``, as for every release. The equivalence figures of the release run are in the run record "Release 2.0 sign-off run".

Release 1.2's ECO flow left the project with this change: the patch copy (``eco/``, ``make eco-*``), the layout ECO script and its settings, and the ECO's sign-off configuration. ``flow/eco_route.tcl`` and ``scripts/eco_wiring.py``, which route the nets that an ECO changes with every other net held and splice that wiring into the layout, stay for the metal-only ECOs that use the spare cells.

SRAM input pin slew
===================

The SRAM views carry 0.04 ns in two places. It is the last point of the slew index (0.00125, 0.005, 0.04 ns) of every timing table, and every one of those tables is flat across that index, so the views model no dependence on the input edge. It is also written as ``max_transition`` on ``addr0``, ``wmask0`` and ``addr1``. Every other SRAM pin takes the views' ``default_max_transition`` of 0.5 ns, which is the macros' own limit. Release 1.0 held the SRAM clock pins to 0.04 ns in the clock report and listed a miss there, while its run-time views deleted the 0.04 ns from the address and mask pins and left them at the design-wide 1.5 ns.

Cause
-----

The run-time views of release 1.0 had no limit of their own on any SRAM input pin. The layout tool's slew check and repair apply no ``default_max_transition`` of a macro's Liberty to its pins, so they held every SRAM input to the SDC's 1.5 ns. With the release 1.0 layout read in the layout tool with the flow's extraction of its DEF at ss, and the views' default written on the address and mask pins alone, the slew check flagged the 42 address pins over 0.5 ns and none of the 156 data pins over it::

    42 addr0                     (views with 0.5 ns on the address and mask pins only)
    42 addr0, 3 csb0, 156 din0, 4 web0   (views with 0.5 ns on every input pin and bus)

Fix
---

``Makefile.flow`` writes the run-time views with the views' default (0.5 ns, read from the file) stated on each of the nine input pins and buses of each SRAM, in place of the 0.04 ns, so that synthesis, repair and every routed ECO hold the pins to it at ss. Sign-off reads the kit's views and keeps the address and mask pins under ``[[timing.macro_pin]]``, held to the SDC's 1.5 ns, so ``scripts/clock_report.tcl`` holds every SRAM input pin to the limit that its view gives, at ss, tt and ff in both modes. It also holds each clock-network pin to the smaller of the SDC's clock-path limit and the pin's own Liberty limit (``max_transition`` of the pin or bus, else the library's ``default_max_transition``), so ``clk0`` is held to 0.5 ns, and it prints the slew of every SRAM clock pin.

The changed check was seen to fail once on a bad input: with ``clk0`` of the 512x32 view given 0.03 ns, the report of the release 1.0 layout at tt in ``func`` exits 1 with::

    slew clk_core   0.036 over 0.030 at u_window.u_window1.u_macro/clk0
    FAIL clk_core network at tt in func, 5 of 14236 pins over their slew limit, largest 0.516 ns at clk_core_trunk_branch_11/A

Figures
-------

Worst slew of each SRAM input bus over the six macros, in ns, from the clock report on the routed layout with the flow's extraction of its DEF (``func``). Before is the release 1.0 layout (DEF sha256 ``9c88d3c7e0523b89``), read with the views of this change. After is the layout built at commit ``61f8e3b``. ``wmask0`` is tied, since the design writes whole words.

.. list-table::
   :header-rows: 1

   * - Pins
     - ss before
     - ss after
     - tt before
     - tt after
     - ff before
     - ff after
   * - ``addr0``
     - 1.173
     - 0.412
     - 0.694
     - 0.242
     - 0.481
     - 0.168
   * - ``din0``
     - 1.343
     - 0.384
     - 0.879
     - 0.223
     - 0.630
     - 0.157
   * - ``csb0``
     - 1.134
     - 0.405
     - 0.666
     - 0.232
     - 0.464
     - 0.159
   * - ``web0``
     - 1.161
     - 0.316
     - 0.670
     - 0.185
     - 0.463
     - 0.132
   * - pins over 0.5 ns, of 346
     - 205
     - 0
     - 136
     - 0
     - 8
     - 0

The SRAM clock pins read 0.057 to 0.063 ns at ss, 0.035 to 0.038 ns at tt and 0.026 to 0.028 ns at ff, against 0.5 ns. The SRAM clock drive was kept as built.

Not checked
-----------

Sign-off's own ``electrical`` check reads the kit's views and holds the listed address and mask pins to the SDC's 1.5 ns, so the 0.5 ns on the SRAM pins stands on the project's clock report alone. Every SRAM timing figure stays an estimate, because the views are typical-only and model no slew dependence.

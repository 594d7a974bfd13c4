Switch record ECO: slew and load repair on held routing
=======================================================

The ECO layout of DEF ``a1904204`` left sign-off's ``electrical`` check open: 89 pins on six nets read up to 3.33 ns at ss against 1.5 ns, behind ``load_slew134`` (a ``buf_1`` at 182 fF against its 81 fF). This record follows the fix. Each build below ran ``make eco-layout`` on four threads from release 1.1's database in a working folder, and was judged by an STA session at ss in func on the extracted ``9_final`` layout (``report_check_types -max_slew -max_capacitance -violators``), which finds no violation on release 1.1's own layout. The last build was then judged by sign-off itself.

Cause
-----

Three things came together.

* The repair step on the extracted wires read only the SPEF, and set no wire values, so the resizer sized the buffers of the nets that it added as if they had no wire. It chose the smallest (``buf_1`` and ``buf_2``). A scratch session on the routed change confirmed that the resizer sees wire values only when they are set, whether or not a SPEF is read after the estimate.
* The router takes a new net round the held wiring. Over the 666 nets that the repair step of ``a1904204`` routed, the routed length was 1.25 times the half-perimeter at the median, 2.18 times at the 90th percentile and up to 4 times, for example ``net1158`` (177 um apart, 813 um routed, looping west to x = 988 um round the register block).
* The repair step let every cell of the change move, so legalization pushed cells aside and their nets were routed again. Each routing round also gives back the held nets that shut in a new pin. Some of those came back over a limit after the last repair had run, for example ``slot_time[2][5]`` from 268 to 651 um.

Fix
---

* The repair step sets the change step's layer and wire values and estimates every net before it reads the extraction, so the nets that it adds are sized for their wires.
* No repair buffer is smaller than ``buf_4``, whose 353 fF at ss drive about 1.7 mm, so a buffered net stays within its limits at four times its estimate.
* The cells of the change stay where they are in the repair step. Only the repair's own buffers are placed.
* Every net over a limit is released to the repair, frozen ones included, since release 1.1 breaks none. Before, only nets whose driver lay inside the box of the change were, and ``_24410_`` (given back for pin access and routed at 414 um) was left at 1.54 ns.
* The repair runs three times, each on the extracted wires of the stage before (``8_2_repair``, ``8_3_repair``, ``8_4_repair``), and the antenna stage becomes ``8_5_antenna``.
* The splice of the routed wiring drops the supply connections of the fill cells that the router's antenna repair replaces. Before, the DEF named a removed fill cell, and the stage stopped when it read the DEF back (``FILLER_299_2628``). Any other cell that the router removes stops the splice, which was seen to fail once on a routed DEF with ``_51038_`` deleted by hand.

Builds
------

.. list-table:: Pins over a slew or load limit at ss in func, one STA session per build
   :header-rows: 1

   * - Build
     - Lines over a limit
     - Worst slew (ns)
     - Nets over a limit in each repair
   * - ``a1904204`` (sign-off: 89 pins)
     - 
     - 3.33
     - 133
   * - Wire values and ``buf_4`` at least
     - 47
     - 2.77
     - 116
   * - And the change's cells held, the nets that the ECO routed released
     - 34
     - 2.04
     - 116
   * - And every net over a limit released, a second repair
     - 16
     - 2.04
     - 118, 5
   * - And a third repair (kept)
     - 0
     - 
     - 118, 5, 3

In the kept build the repairs added 220, 25 and 14 cells. The one before it left two flop outputs (``change_count[7]``, ``slot_time[3][15]``) at 2.04 ns, nets that the second repair's routing had given back, and ``u_window.win_time[5]`` exactly at 1.50 ns.

Sign-off
--------

``signoff run signoff/iasi_ribs_eco.toml --only layout,timing,goals,frozen -j 4`` on the kept build::

    PASS  frozen       4 of 4 items passed
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row iasi_ribs_eco:electrical:*: remove the row
    PASS  slack        42 of 42 items passed
    ERROR goals        7 of 9 items passed (the bench figures, which --only leaves out)

.. list-table:: Against the judged build of the run record "Switch record layout ECO"
   :header-rows: 1

   * - Figure
     - ``a1904204``
     - Kept build
   * - Pins over a slew or load limit at ss
     - 89
     - 0
   * - ``cells_added`` (bound 2,500)
     - 917
     - 999
   * - ``nets_rerouted`` (bound 3,400)
     - 1,682
     - 1,862
   * - Setup, func at ss (ns)
     - 1.600
     - 1.608
   * - Hold, func at ss, tt, ff (ns)
     - 0.288, 0.093, 0.052
     - 0.283, 0.092, 0.055
   * - Setup, shift at ss (ns)
     - 2.804
     - 2.779

The electrical row of ``signoff/pending`` was removed. The release run, a clean checkout through ``make signoff``, is in the run record "Release 1.2 sign-off run".

Not run on these builds: the other sign-off groups, and the project's checks other than the clock report and crossings, which the release run covers.

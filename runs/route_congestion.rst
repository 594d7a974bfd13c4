Global route in the macro channels
==================================

The first global routes of the 80-lane layout overflowed only in the channels between the macros, and only against the capacity that the router holds back for detailed routing. This record gives the cause and the route settings that followed from it.

Congestion map
--------------

With the placement probe's adjustments (0.45, 0.35, 0.10 and 0.10 on met1 to met4), the global route left 1,138 gcell edges over the adjusted capacity and none over the real one. Every edge but a few lay in the four channels between stacked macros, in the gcell rows of the channel itself. The channels run east to west, where only met1 and met3 carry wires, while met2 and met4 were at 49% and 19% of their capacity over the die. The worst was the channel between ``u_log1`` and ``u_srctab``, which also carries the DPLL port to the east edge.

The net count across one cut of that channel, at x = 1,540 um, shows why. Of the 198 nets whose met1 or met3 routes cross it:

.. list-table::
   :header-rows: 1

   * - Nets crossing the cut
     - Count
   * - Logic cells placed in the channel east of the cut, to cells west of it
     - 138
   * - Port buffers of the DPLL port in the channel
     - 24
   * - Pins of ``u_log0``, ``u_log1`` and ``u_srctab``
     - 27
   * - Other nets
     - 9

The channel holds cells at 30% to 41% of its area beyond the soft blockage at its mouth, mostly ``ribs_select`` logic drawn towards the DPLL pins. Their own nets take two thirds of the cut.

Settings
--------

The adjustments now keep every met3 track and hold back less on met1 and met2, since their cut is the limit and pin access in the channels is sparse. The route stage first routes on the real tracks and stops if any edge is over them, then routes again with the adjustments to spread the routes.

.. list-table::
   :header-rows: 1

   * - Adjustments, met1 to met4
     - Edges over the adjusted capacity
     - Edges over the real capacity
     - Router violations after detailed routing
   * - 0.45, 0.35, 0.10, 0.10
     - 1,138
     - 0
     - not routed
   * - 0.20, 0.35, 0, 0.10
     - 12 to 15
     - 0
     - 0
   * - 0.15, 0.25, 0, 0.10 (committed)
     - 3 to 5
     - 0
     - 0

The remaining edges over the adjusted capacity all lie on the cut above or beside the north-west corner of ``u_srctab``, each by one track. Keeping the cells out of that channel beyond its mouth would clear them; the floorplan was not changed in this run.

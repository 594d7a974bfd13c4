Poly-cut spacing beside and2_0
==============================

Sign-off's DRC of the first routed GDS found one rule broken, at 22 places, and its LVS passed::

    FAIL  drc          3 of 4 items passed, 676 s
            fail rule/npc.2: 22 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1062.68, 624.08) in iasi_ribs, (739.30, 1037.52) in iasi_ribs, (921.00, 248.72) in iasi_ribs and 19 more

Diagnosis
---------

All 22 markers lay between a ``decap_12`` of the fill and an ``and2_0`` on its right, 0.16 um apart. With ``decap_12`` left out of the fill, a second run found 3 markers, each between ``and2_0`` and a ``clkbuf_1`` or ``buf_1`` that repair had put on its left.

The poly cut of every cell of the library that the layout uses was then set against that of every other, abutting in both row orientations and both mirror images. Every pair that breaks npc.2 holds ``and2_0`` or ``conb_1``: ``and2_0`` with 16 other cells (among them ``buf_1``, ``clkbuf_1``, ``o21ai_0``, ``a21boi_0`` and every decap cell placed mirrored), and ``conb_1`` with ``o21ai_0``, ``and3_1``, ``a2111oi_0`` and ``a21boi_0``. The fill places decap cells in the row's own orientation, in which only ``decap_12`` breaks the rule. The clock tree database had no such pair. Legalization in the routing stages, which ran without the placement's padding, made them.

Fix
---

Every legalization in the routing stages keeps a free site on each side of ``and2_0`` and ``conb_1``, and the fill uses decap cells of 3 to 8 sites.

.. list-table::
   :header-rows: 1

   * - Layout
     - npc.2 markers
   * - Fill with ``decap_12``
     - 22
   * - Without ``decap_12``
     - 3
   * - With the padding of ``and2_0`` and ``conb_1``
     - 0

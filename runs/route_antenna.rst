Antenna repair judged by sign-off's cell view
=============================================

The first routed layout had no antenna violation by the router's own count, after diodes at global route and the detailed router's own repair. Sign-off's antenna check failed it on 20 nets::

    FAIL  antenna      0 of 1 items passed, 163 s
            fail nets: 20 nets break an antenna rule: _00465_ on met4 at u_srctab.u_srctab.u_macro/csb0 (ratio 3065.60, at most 3022.28), _00470_ on met4 at u_replica.u_replica.u_macro/addr0[2] (ratio 13674.13, at most 2952.08), _00471_ on met4 at u_replica.u_replica.u_macro/addr0[3] (ratio 13528.00, at most 3130.28) and 17 more

Diagnosis
---------

Every failing net carried exactly one diode. The kit's cell LEF gives the diode's pin an ``ANTENNAGATEAREA`` of 0.4347 um2 as well as its diffusion area, and the router counted it as gate area: on ``_00470_`` it divided the met4 side area by 0.4947 um2 (SRAM pin and diode) and found 1,658 against the limit of 2,952, where sign-off divides by the SRAM pin's 0.06 um2 alone and finds 13,674. Sign-off reads the cells from a view whose diode has diffusion only. OpenROAD's ``check_antennas`` on a run-time copy of the kit's LEF without that one line listed the same 20 nets as sign-off.

The long nets are the replica's address, driven from the south of the central channel, the tied-off port-1 clocks of two macros, and a few register inputs that missed by 1% to 7%. A diode cannot mend a ratio four times over the limit, since the allowed ratio grows only slowly with diffusion area above 0.02 um2.

Fix
---

Each routed stage is now checked in OpenROAD with that copy of the LEF. An ECO on the routed database puts a ``buf_8`` beside each listed gate pin, so that the long wire ends on the buffer's input (0.7425 um2, twelve times an SRAM pin), legalizes the new cells with every other cell held, and routes the changed nets again.

.. list-table::
   :header-rows: 1

   * - Layout
     - Nets over a limit, sign-off's view
     - Gate pins
     - Buffers added
   * - First routed layout, before the ECO
     - 20
     - 27
     - 0
   * - Routed 80-lane layout, before the ECO
     - 22
     - 23
     - 0
   * - Same, after the ECO and the hold ECO
     - 0
     - 0
     - 23

Sign-off's antenna check then passed (``PASS antenna 1 of 1 items passed``). The SRAM pins are judged by the gate area of 0.06 um2 that the run-time copies of their LEFs give each input pin, which the kit's views leave out.

Equivalence check on a netlist with one gate changed
====================================================

To show that ``make equiv`` fails on a wrong netlist, the first ``and2_1`` of the synthesized 80-lane netlist was changed to an ``or2_1`` with the same pins. The cell, ``_27596_``, drives bit 3 of the source table macro's address. The check was run on the copy::

    N=build/verif/flow/synth/iasi_ribs.v
    L=$(grep -n -m1 "sky130_fd_sc_hd__and2_1 " $N | cut -d: -f1)
    sed "${L}s/sky130_fd_sc_hd__and2_1 /sky130_fd_sc_hd__or2_1 /" $N > build/verif/bad/iasi_ribs_one_gate.v
    make FLOW=build/verif/flow EQUIV_SYNTH_NETLIST=build/verif/bad/iasi_ribs_one_gate.v equiv-synth

The check found exactly one compare point that differs, ``addr0[3]`` of ``u_srctab.u_srctab.u_macro``, named the changed cell as the one change that mends it, and exited with code 1, so make failed. The check's lines are in ``tools/logs/equiv.txt``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Points compared
     - Points that differ
     - Exit code
     - Time (s)
   * - ``build/verif/flow/synth/iasi_ribs.v``
     - 532
     - 0
     - 0
     - 8
   * - the same netlist with ``_27596_`` as ``or2_1``
     - 532
     - 1
     - 1
     - 42

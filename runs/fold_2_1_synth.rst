Release 2.1 folded into the design
==================================

Release 3.0 starts from the RTL of release 2.1. Commit ``dc39b10`` takes the 2.1 patched copy into ``rtl/``, ``tb/`` and ``tests/cases`` (the two changed units, ``ribs_timing`` and ``ribs_select``, and the bench with the seven selection runs; ``design.json`` and the test cases were already the copy's), makes the seven runs a second bench of ``signoff/iasi_ribs.toml`` with the three 2.1 faults, and removes the 2.1 ECO flow.

Before any clock gate was added, the synthesis of that commit's RTL (``f71dac1``, with the ECO include removed) was proved equal to it in a worktree of its own::

    FLOW-040: 39247 cells, 13026 of them registers, area 2094999.3; the clock of 12.50 ns is met with 0.04 ns to spare
    equiv synth: Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ... assuming inputs held at constants: scan_en=0, scan_mode=0
    equiv synth: exit 0 after 13 s

The netlist's sha256 begins ``38a7e7d40685347f``. Its 481,594 um2 of logic by unit is the 2.1 column of the run record "Register clock gates in synthesis". The layout of this RTL was not built, since release 2.1's layout of the same RTL is the ECO layout of its own release.

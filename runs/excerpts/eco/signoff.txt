Generated from build/eco/signoff.log by grep -E '^(PASS|FAIL|OPEN|ERROR|SIGNOFF) ' (each check's verdict line); do not edit.
Run: make signoff in a clean checkout of 735dfc5 (run record "Release 1.2 sign-off run").

PASS  lock         1 of 1 items passed, 0 s
PASS  design       14 of 14 items passed, 2 s
PASS  size         2 of 2 items passed, 6 s
PASS  structure    7 of 7 items passed, 16 s
PASS  equiv        6 of 6 items passed, 284 s
PASS  crossings    13 of 13 items passed, 329 s
PASS  frozen       4 of 4 items passed, 346 s
PASS  placement    4 of 4 items passed, 379 s
PASS  grid         7 of 7 items passed, 380 s
PASS  antenna      1 of 1 items passed, 564 s
PASS  lvs          11 of 11 items passed, 961 s
PASS  parasitics   3 of 3 items passed, 1124 s
PASS  electrical   19 of 19 items passed, 1124 s
PASS  corners      12 of 12 items passed, 1125 s
PASS  slack        42 of 42 items passed, 1126 s
PASS  rtl          6 of 6 items passed, 1147 s
PASS  routing      6 of 6 items passed, 1247 s
PASS  power        5 of 5 items passed, 1278 s
PASS  constrained  19 of 19 items passed, 1370 s
PASS  clocks       22 of 22 items passed, 1370 s
PASS  exceptions   3 of 3 items passed, 1370 s
PASS  sdc          22 of 22 items passed, 1370 s
PASS  coverage     5 of 5 items passed, 1391 s
PASS  bench        17 of 17 items passed, 1396 s
PASS  macros       11 of 11 items passed, 1481 s
PASS  ir           2 of 2 items passed, 1577 s
PASS  drc          3 of 3 items passed, 1646 s
PASS  gatesim      24 of 24 items passed, 1783 s
PASS  mutants      2 of 2 items passed, 2185 s
PASS  goals        10 of 10 items passed, 0 s
PASS  record       20 of 20 items passed, 0 s
SIGNOFF PASS iasi_ribs_eco: 31 passed; not applicable: rebuilt, levels, faults

{
  "top": "tb_iasi_ribs",
  "files": [
    "tb/ribs_bench_pkg.sv",
    "tb/tb_iasi_ribs.sv"
  ],
  "inc": [],
  "data": [
    "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
    "+test=workload",
    "+test=sw_ring",
    "+test=sw_core_reset",
    "+test=rx_reset",
    "+test=hclk_reset",
    "+test=reset_sweep",
    "+test=reset_random +seed=1",
    "+test=reset_random +seed=2 +case=weak",
    "+test=div_sync +case=path",
    "+test=ahb",
    "+test=drift +case=clipped",
    "+test=case +case=weak"
  ]
}

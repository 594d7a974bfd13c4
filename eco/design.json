{
  "top": "iasi_ribs",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/ribs_clkgen.sv",
    "rtl/ribs_halfband.sv",
    "rtl/ribs_sample_fifo.sv",
    "rtl/ribs_ingest.sv",
    "rtl/ribs_window_time.sv",
    "rtl/ribs_window.sv",
    "rtl/ribs_replica.sv",
    "rtl/ribs_lane.sv",
    "rtl/ribs_corr.sv",
    "rtl/ribs_peak.sv",
    "rtl/ribs_timing.sv",
    "rtl/ribs_log.sv",
    "rtl/ribs_srctab.sv",
    "rtl/ribs_divider.sv",
    "rtl/ribs_select.sv",
    "rtl/ribs_bridge.sv",
    "rtl/ribs_regs.sv",
    "rtl/ribs_switch_record.sv",
    "rtl/ribs_core_resets.sv",
    "rtl/ribs_ahb.sv",
    "rtl/iasi_ribs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_rx",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_hclk_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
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
  },
  "spec": "doc/plan.rst",
  "model": "model/ribs_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "round_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

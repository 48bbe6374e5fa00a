{
  "top": "aod",
  "files": [
    "rtl/aod_pkg.sv",
    "rtl/aod_icg.sv",
    "rtl/aod_sync.sv",
    "rtl/aod_rst_sync.sv",
    "rtl/aod_sram_256x64.sv",
    "rtl/aod_sram_256x128.sv",
    "rtl/aod_sep.sv",
    "rtl/aod_cor.sv",
    "rtl/aod_cov.sv",
    "rtl/aod_lane.sv",
    "rtl/aod_bsc.sv",
    "rtl/aod_div.sv",
    "rtl/aod_ref.sv",
    "rtl/aod_seq.sv",
    "rtl/aod_regs.sv",
    "rtl/aod_ring.sv",
    "rtl/aod_cdc.sv",
    "rtl/aod_pt.sv",
    "rtl/aod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    },
    {
      "port": "bus_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rng_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bus_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rng_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aod_tb",
    "files": [
      "tb/aod_ring_driver.sv",
      "tb/aod_fft_driver.sv",
      "tb/aod_result_checker.sv",
      "tb/aod_bus_agent.sv",
      "tb/aod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=antennas",
      "+test=order",
      "+test=errors",
      "+test=ring",
      "+test=busy",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_bus",
      "+test=reset_all",
      "+test=scan_capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aod_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/aod_func.sdc"
    ]
  },
  "goal": {
    "figure": "estimate_cycles_at_3_lanes",
    "claimed": 15139
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

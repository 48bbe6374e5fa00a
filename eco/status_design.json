{
  "top": "aod",
  "files": [
    "build/status/rtl/aod_pkg.sv",
    "build/status/rtl/aod_icg.sv",
    "build/status/rtl/aod_sync.sv",
    "build/status/rtl/aod_rst_sync.sv",
    "build/status/rtl/aod_sram_256x64.sv",
    "build/status/rtl/aod_sram_256x128.sv",
    "build/status/rtl/aod_sep.sv",
    "build/status/rtl/aod_cor.sv",
    "build/status/rtl/aod_cov.sv",
    "build/status/rtl/aod_lane.sv",
    "build/status/rtl/aod_bsc.sv",
    "build/status/rtl/aod_div.sv",
    "build/status/rtl/aod_ref.sv",
    "build/status/rtl/aod_seq.sv",
    "build/status/rtl/aod_regs.sv",
    "build/status/rtl/aod_ring.sv",
    "build/status/rtl/aod_cdc.sv",
    "build/status/rtl/aod_pt.sv",
    "build/status/rtl/aod.sv"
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
      "build/status/tb/aod_ring_driver.sv",
      "build/status/tb/aod_fft_driver.sv",
      "build/status/tb/aod_result_checker.sv",
      "build/status/tb/aod_bus_agent.sv",
      "build/status/tb/aod_tb.sv"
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
      "+test=clear",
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

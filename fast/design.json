{
  "top": "aod",
  "files": [
    "build/metal/rtl/aod_pkg.sv",
    "build/metal/rtl/aod_icg.sv",
    "build/metal/rtl/aod_sync.sv",
    "build/metal/rtl/aod_rst_sync.sv",
    "build/metal/rtl/aod_sram_256x64.sv",
    "build/metal/rtl/aod_sram_256x128.sv",
    "build/metal/rtl/aod_sep.sv",
    "build/metal/rtl/aod_cor.sv",
    "build/metal/rtl/aod_cov.sv",
    "build/metal/rtl/aod_lane.sv",
    "build/metal/rtl/aod_bsc.sv",
    "build/metal/rtl/aod_div.sv",
    "build/metal/rtl/aod_ref.sv",
    "build/metal/rtl/aod_seq.sv",
    "build/metal/rtl/aod_regs.sv",
    "build/metal/rtl/aod_ring.sv",
    "build/metal/rtl/aod_cdc.sv",
    "build/metal/rtl/aod_pt.sv",
    "build/metal/rtl/aod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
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
      "build/metal/tb/aod_ring_driver.sv",
      "build/metal/tb/aod_fft_driver.sv",
      "build/metal/tb/aod_result_checker.sv",
      "build/metal/tb/aod_bus_agent.sv",
      "build/metal/tb/aod_tb.sv"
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
    "config": "fast/config.mk",
    "sdc": [
      "constraints/aod_fast_func.sdc"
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

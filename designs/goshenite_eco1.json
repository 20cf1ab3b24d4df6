{
  "top": "goshenite",
  "files": [
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/sram_64x64.sv",
    "build/eco1/src/rtl/sram_256x32.sv",
    "build/eco1/src/rtl/sram_256x64.sv",
    "build/eco1/src/rtl/axis_slice.sv",
    "build/eco1/src/rtl/ingest.sv",
    "build/eco1/src/rtl/snap_banks.sv",
    "build/eco1/src/rtl/cov_lane.sv",
    "build/eco1/src/rtl/cov_lanes.sv",
    "build/eco1/src/rtl/regfile.sv",
    "build/eco1/src/rtl/cmac.sv",
    "build/eco1/src/rtl/rsqrt.sv",
    "build/eco1/src/rtl/cov_round.sv",
    "build/eco1/src/rtl/tracker_seq.sv",
    "build/eco1/src/rtl/tracker.sv",
    "build/eco1/src/rtl/egress.sv",
    "build/eco1/src/rtl/host_ahb.sv",
    "build/eco1/src/rtl/host_regs.sv",
    "build/eco1/src/rtl/goshenite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "fabric_clk",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "goshenite_tb",
    "files": [
      "build/eco1/src/tb/axis_checker.sv",
      "build/eco1/src/tb/ahb_checker.sv",
      "build/eco1/src/tb/proj_ram_count.sv",
      "build/eco1/src/tb/goshenite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=backtoback",
      "+case=single",
      "+case=dr_edges",
      "+case=malformed +ready=random +seed=5 +fabric_ns=15.013",
      "+case=host +fabric_ns=14.993",
      "+case=workload +ready=random +seed=7 +fabric_ns=15.007",
      "+case=dr_edges +ready=held +fabric_ns=15.029",
      "+test=core_reset +case=workload +fabric_ns=15.011",
      "+test=fabric_reset +access=both +case=workload +fabric_ns=15.017",
      "+test=both_resets +case=host +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=host_race +case=single"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/goshenite_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/goshenite_eco1.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/regfile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

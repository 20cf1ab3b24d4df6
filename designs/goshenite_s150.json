{
  "top": "goshenite_s150",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/axis_slice.sv",
    "rtl/ingest.sv",
    "rtl/snap_banks.sv",
    "rtl/cov_lane.sv",
    "rtl/cov_lanes.sv",
    "rtl/s150/regfile_s150.sv",
    "rtl/s150/cmac_s150.sv",
    "rtl/rsqrt.sv",
    "rtl/cov_round.sv",
    "rtl/s150/tracker_seq_s150.sv",
    "rtl/s150/tracker_s150.sv",
    "rtl/egress.sv",
    "rtl/host_ahb.sv",
    "rtl/host_regs.sv",
    "rtl/s150/goshenite_s150.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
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
    "top": "goshenite_s150_tb",
    "files": [
      "tb/axis_checker.sv",
      "tb/ahb_checker.sv",
      "tb/proj_ram_count.sv",
      "tb/goshenite_s150_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/goshenite_s150"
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
    "config": "flow/goshenite_s150.mk",
    "sdc": [
      "constraints/s150/func.sdc",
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

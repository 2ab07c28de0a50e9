{
  "top": "sbt_lane",
  "files": [
    "rtl/common/sbt_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_res.sv",
    "rtl/common/rf_trp.sv",
    "rtl/common/rf_lvl.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sbt_rdo_tb",
    "files": [
      "rtl/common/sram_cub.sv",
      "rtl/top/*.sv",
      "tb/sbt_rdo_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1 +multipliers=4",
      "+test=cases +seed=2",
      "+test=cases +seed=3",
      "+test=stall_res +seed=4",
      "+test=stall_lvl +seed=5",
      "+test=stall_both +seed=6",
      "+test=resets +seed=7",
      "+test=resets +seed=8",
      "+test=reset_phases +seed=9",
      "+test=reset_phases +seed=10",
      "+test=cases +seed=13 +case=side32",
      "+test=cases +seed=14 +case=side4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sbt_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sbt_lane.mk",
    "sdc": [
      "constraints/sbt_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.266 (VVC), clause 8.7.4"
    ]
  }
}

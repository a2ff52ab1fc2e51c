{
  "top": "bp_cluster",
  "files": [
    "build/bp_cluster_eco/src/rtl/bp_pkg.sv",
    "build/bp_cluster_eco/src/rtl/sram_128x64.sv",
    "build/bp_cluster_eco/src/rtl/clock_gate.sv",
    "build/bp_cluster_eco/src/rtl/tile_angles.sv",
    "build/bp_cluster_eco/src/rtl/tile_load.sv",
    "build/bp_cluster_eco/src/rtl/tile_banks.sv",
    "build/bp_cluster_eco/src/rtl/tile_agen.sv",
    "build/bp_cluster_eco/src/rtl/tile_align.sv",
    "build/bp_cluster_eco/src/rtl/tile_lane.sv",
    "build/bp_cluster_eco/src/rtl/tile_pack.sv",
    "build/bp_cluster_eco/src/rtl/tile_out.sv",
    "build/bp_cluster_eco/src/rtl/tile_ctrl.sv",
    "build/bp_cluster_eco/src/rtl/bp_tile.sv",
    "build/bp_cluster_eco/src/rtl/sync_bit.sv",
    "build/bp_cluster_eco/src/rtl/reset_sync.sv",
    "build/bp_cluster_eco/src/rtl/top_reset.sv",
    "build/bp_cluster_eco/src/rtl/top_regs.sv",
    "build/bp_cluster_eco/src/rtl/top_angle.sv",
    "build/bp_cluster_eco/src/rtl/top_input.sv",
    "build/bp_cluster_eco/src/rtl/top_output.sv",
    "build/bp_cluster_eco/src/rtl/bp_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bp_cluster_tb",
    "files": [
      "build/bp_cluster_eco/src/tb/bp_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=reset_start",
      "+test=commit +seed=3",
      "+test=commit +seed=4",
      "+test=pixstall +seed=5",
      "+test=order",
      "+test=registers",
      "+test=core_reset +seed=7",
      "+test=reg_reset +seed=9",
      "+test=both_resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=both_resets +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/hbp.py",
  "macros": [
    "fakeram7_128x64",
    "bp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bp_cluster/config.mk",
    "sdc": [
      "constraints/bp_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}

{
  "top": "extrinsic_store",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_bank.sv",
    "rtl/clock_reset.sv",
    "rtl/ahb_registers.sv",
    "rtl/half_iteration_control.sv",
    "rtl/detector_port.sv",
    "rtl/decoder_port.sv",
    "rtl/bank_tile.sv",
    "rtl/reorder_buffer.sv",
    "rtl/extrinsic_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_s",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "HCLK",
      "period_ns": 15.15,
      "target_ns": 15.15
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "HRESETn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "extrinsic_store_tb",
    "files": [
      "tb/extrinsic_store_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=phase +then=phase_counts",
      "+test=resets +then=reset_crossing",
      "+test=admission",
      "+test=config",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=small",
      "+test=priority +then=ahb",
      "+test=counters",
      "+test=collisions"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reference.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/extrinsic_store/setup.tcl",
    "sdc": [
      "constraints/extrinsic_store_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llrs_per_clk_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

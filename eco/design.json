{
  "top": "extrinsic_store",
  "files": [
    "build/eco/source/rtl/synchronizer.sv",
    "build/eco/source/rtl/reset_synchronizer.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/clock_mux.sv",
    "build/eco/source/rtl/sram_bank.sv",
    "build/eco/source/rtl/clock_reset.sv",
    "build/eco/source/rtl/ahb_registers.sv",
    "build/eco/source/rtl/half_iteration_control.sv",
    "build/eco/source/rtl/detector_port.sv",
    "build/eco/source/rtl/decoder_port.sv",
    "build/eco/source/rtl/bank_tile.sv",
    "build/eco/source/rtl/reorder_buffer.sv",
    "build/eco/source/rtl/extrinsic_store.sv"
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
      "period_ns": null,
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
      "build/eco/source/tb/extrinsic_store_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=phase",
      "+test=resets",
      "+test=admission",
      "+test=config",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=ahb",
      "+test=small",
      "+test=priority",
      "+test=counters"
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

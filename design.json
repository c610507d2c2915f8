{
  "top": "lytham_tpk",
  "files": [
    "rtl/tpk_pkg.sv",
    "rtl/tpk_cfg.sv",
    "rtl/tpk_clock_gate.sv",
    "rtl/tpk_dadda24.sv",
    "rtl/tpk_dedup.sv",
    "rtl/tpk_dedup_queue.sv",
    "rtl/tpk_fp_sub.sv",
    "rtl/tpk_lane.sv",
    "rtl/tpk_leaf_input.sv",
    "rtl/tpk_leaf_skid.sv",
    "rtl/tpk_pack_assemble.sv",
    "rtl/tpk_pack_chain.sv",
    "rtl/tpk_pack_fit.sv",
    "rtl/tpk_pack_range.sv",
    "rtl/tpk_pack_split.sv",
    "rtl/tpk_pack_store.sv",
    "rtl/tpk_packer.sv",
    "rtl/tpk_quant_axis.sv",
    "rtl/tpk_reset_sync.sv",
    "rtl/tpk_ring.sv",
    "rtl/tpk_sram_256x128.sv",
    "rtl/tpk_sram_256x64.sv",
    "rtl/tpk_strip.sv",
    "rtl/tpk_strip_walker.sv",
    "rtl/tpk_sync.sv",
    "rtl/tpk_writer.sv",
    "rtl/lytham_tpk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpk_tb",
    "files": [
      "tb/tpk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/own_cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=splits",
      "+test=dedup",
      "+test=malformed",
      "+test=edges",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=commits",
      "+test=commits +seed=2",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tpk_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lytham_tpk.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_leaf",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "hayward_bru",
  "files": [
    "rtl/bru_pkg.sv",
    "rtl/bru_sync.sv",
    "rtl/bru_clock_gate.sv",
    "rtl/bru_sram_64x256.sv",
    "rtl/bru_sram_256x64.sv",
    "rtl/bru_sram_128x64.sv",
    "rtl/bru_sram_256x32.sv",
    "rtl/bru_guide_intake.sv",
    "rtl/bru_sequencer.sv",
    "rtl/bru_feature_mux.sv",
    "rtl/bru_mac_column.sv",
    "rtl/bru_mac_array.sv",
    "rtl/bru_requant.sv",
    "rtl/bru_writeback.sv",
    "rtl/bru_param_table.sv",
    "rtl/bru_network.sv",
    "rtl/bru_map_fetch.sv",
    "rtl/bru_interp.sv",
    "rtl/bru_blend_lane.sv",
    "rtl/bru_out_fifo.sv",
    "rtl/bru_blender.sv",
    "rtl/bru_cdc_fifo.sv",
    "rtl/bru_ring.sv",
    "rtl/bru_config.sv",
    "rtl/hayward_bru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "bru_tb",
    "files": [
      "tb/bru_model_pkg.sv",
      "tb/bru_bench_pkg.sv",
      "tb/bru_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=ring +seed=3",
      "+test=resets +seed=4",
      "+test=framing +seed=5",
      "+test=lead +seed=6",
      "+test=lockstep +seed=7",
      "+test=weights +seed=8",
      "+test=extremes +seed=9",
      "+test=stalls +seed=10",
      "+test=resets +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bru_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hayward_bru_func.sdc",
      "constraints/hayward_bru_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

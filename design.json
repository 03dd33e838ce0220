{
  "top": "plainsong_hdm",
  "files": [
    "rtl/hdm_sync.v",
    "rtl/hdm_reset_sync.v",
    "rtl/hdm_reset_stage.v",
    "rtl/hdm_clock_gate.v",
    "rtl/hdm_clock_mux.v",
    "rtl/hdm_sram_256x128.v",
    "rtl/hdm_sram_64x256.v",
    "rtl/hdm_fifo.v",
    "rtl/hdm_skid.v",
    "rtl/hdm_decoder.v",
    "rtl/hdm_regs.v",
    "rtl/hdm_ahb.v",
    "rtl/hdm_ingress.v",
    "rtl/hdm_extent_map.v",
    "rtl/hdm_sf_bank.v",
    "rtl/hdm_match_table.v",
    "rtl/hdm_park_buffer.v",
    "rtl/hdm_egress.v",
    "rtl/plainsong_hdm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plainsong_hdm_tb",
    "files": [
      "tb/hdm_reference_model.sv",
      "tb/hdm_subchannel_model.sv",
      "tb/hdm_link_model.sv",
      "tb/hdm_host_model.sv",
      "tb/hdm_ahb_master.sv",
      "tb/plainsong_hdm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=interleave",
      "+test=filter",
      "+test=conflict",
      "+test=ordering",
      "+test=backpressure",
      "+test=completions",
      "+test=evict_rate",
      "+test=core_reset",
      "+test=hclk_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hdm_reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "fce",
  "files": [
    "rtl/fce_pkg.sv",
    "rtl/fce.sv",
    "rtl/fce_ahb_regs.sv",
    "rtl/fce_alloc.sv",
    "rtl/fce_axi_wr.sv",
    "rtl/fce_cdc.sv",
    "rtl/fce_clock_gate.sv",
    "rtl/fce_front.sv",
    "rtl/fce_hdr_cache.sv",
    "rtl/fce_packer.sv",
    "rtl/fce_passthru.sv",
    "rtl/fce_payload_queue.sv",
    "rtl/fce_queue_head.sv",
    "rtl/fce_ram_256x128.sv",
    "rtl/fce_ram_256x34.sv",
    "rtl/fce_ram_64x256.sv",
    "rtl/fce_reset_sync.sv",
    "rtl/fce_rf_128x64.sv",
    "rtl/fce_rf_64x64.sv",
    "rtl/fce_sum.sv",
    "rtl/fce_sync.sv",
    "rtl/fce_synth.sv",
    "rtl/fce_tile_queue.sv",
    "rtl/fce_tile_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fce_tb",
    "files": [
      "model/fce_model_pkg.sv",
      "tb/fce_bench_pkg.sv",
      "tb/fce_ahb_master.sv",
      "tb/fce_axi_slave.sv",
      "tb/fce_axi_checker.sv",
      "tb/fce_west_driver.sv",
      "tb/fce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cleared",
      "+test=backpressure",
      "+test=pool",
      "+test=rewrite",
      "+test=superblock_gaps",
      "+test=responses",
      "+test=resets",
      "+test=protocol",
      "+test=registers",
      "+test=overlap",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

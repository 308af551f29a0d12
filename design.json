{
  "top": "wtu",
  "files": [
    "rtl/wtu.v",
    "rtl/wtu_async_fifo.v",
    "rtl/wtu_burst.v",
    "rtl/wtu_cfg_cdc.v",
    "rtl/wtu_clock_gate.v",
    "rtl/wtu_ctrl.v",
    "rtl/wtu_ingress.v",
    "rtl/wtu_miss.v",
    "rtl/wtu_packer.v",
    "rtl/wtu_prefetch.v",
    "rtl/wtu_regs.v",
    "rtl/wtu_rf_32x46.v",
    "rtl/wtu_rf_64x64.v",
    "rtl/wtu_rst_sync.v",
    "rtl/wtu_sram_sp256x64.v",
    "rtl/wtu_sync.v",
    "rtl/wtu_tlb.v",
    "rtl/wtu_walker.v",
    "rtl/wtu_wcb.v",
    "rtl/wtu_wdq.v",
    "rtl/wtu_xlat.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "wclk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 3.367,
      "target_ns": 3.367
    },
    {
      "port": "rclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "wrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wtu_tb",
    "files": [
      "tb/wtu_ref.sv",
      "tb/wtu_tb_axi.sv",
      "tb/wtu_tb_pixel.sv",
      "tb/wtu_tb_ring.sv",
      "tb/wtu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=lookup_rate",
      "+test=drain_stall",
      "+test=reset_wclk",
      "+test=reset_pclk",
      "+test=reset_rclk",
      "+test=reset_all",
      "+test=fault",
      "+test=flush_remap",
      "+test=disable",
      "+test=framing",
      "+test=fill_race"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/wtu_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/wtu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

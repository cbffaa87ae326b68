{
  "top": "snowbell",
  "files": [
    "rtl/apb_regs.v",
    "rtl/carrier.v",
    "rtl/carrier_clocks.v",
    "rtl/carrier_gearbox.v",
    "rtl/carrier_ingress.v",
    "rtl/ce_extract.v",
    "rtl/chunk_alloc.v",
    "rtl/clock_gate.v",
    "rtl/core_to_d2_fifo.v",
    "rtl/count_derive.v",
    "rtl/egress.v",
    "rtl/lcid_table.v",
    "rtl/line_packer.v",
    "rtl/line_relay.v",
    "rtl/mac_parser.v",
    "rtl/payload_bank.v",
    "rtl/payload_ram.v",
    "rtl/pdcp_sn.v",
    "rtl/reorder_window.v",
    "rtl/reset_sync.v",
    "rtl/rlc_strip.v",
    "rtl/segment_packer.v",
    "rtl/snowbell.v",
    "rtl/sync_bit.v",
    "rtl/top_clocks.v",
    "rtl/window_ram.v",
    "rtl/window_release.v",
    "rtl/write_crossbar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low"
    }
  ],
  "bench": {
    "top": "snowbell_tb",
    "files": [
      "model/reference/snowbell_reference_pkg.sv",
      "tb/snowbell_stimulus_pkg.sv",
      "tb/snowbell_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ce_latency +seed=2",
      "+test=duplicates +seed=3",
      "+test=large +seed=4",
      "+test=skew +seed=5",
      "+test=mixed +seed=6",
      "+test=reset_traffic +seed=7",
      "+test=reset_min +seed=8",
      "+test=apb_reset +seed=9",
      "+test=divider +seed=10",
      "+test=review +seed=11",
      "+test=murphi +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reference/snowbell_reference_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "sim/fakeram_256x64.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "sim/fakeregfile_128x64.v"
    },
    {
      "name": "carrier"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/snowbell/config.mk",
    "sdc": [
      "sdc/snowbell.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "carrier",
  "files": [
    "rtl/carrier.v",
    "rtl/carrier_clocks.v",
    "rtl/carrier_gearbox.v",
    "rtl/carrier_ingress.v",
    "rtl/ce_extract.v",
    "rtl/clock_gate.v",
    "rtl/core_to_d2_fifo.v",
    "rtl/lcid_table.v",
    "rtl/line_packer.v",
    "rtl/line_relay.v",
    "rtl/mac_parser.v",
    "rtl/pdcp_sn.v",
    "rtl/reset_sync.v",
    "rtl/rlc_strip.v",
    "rtl/segment_packer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "snowbell_tb",
    "files": [
      "rtl/apb_regs.v",
      "rtl/chunk_alloc.v",
      "rtl/count_derive.v",
      "rtl/egress.v",
      "rtl/payload_bank.v",
      "rtl/payload_ram.v",
      "rtl/reorder_window.v",
      "rtl/snowbell.v",
      "rtl/sync_bit.v",
      "rtl/top_clocks.v",
      "rtl/window_ram.v",
      "rtl/window_release.v",
      "rtl/write_crossbar.v",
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
    ],
    "instance": "dut.u_carrier0"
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/carrier/config.mk",
    "sdc": [
      "sdc/carrier.sdc"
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
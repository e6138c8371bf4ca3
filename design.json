{
  "top": "vrf_top",
  "files": [
    "rtl/common/vrf_pkg.sv",
    "rtl/common/vrf_clock_gate.sv",
    "rtl/common/vrf_sync.sv",
    "rtl/common/vrf_reset_sync.sv",
    "rtl/models/fakeregfile_64x64.sv",
    "rtl/bank/vrf_sram.sv",
    "rtl/bank/vrf_visible.sv",
    "rtl/bank/vrf_read.sv",
    "rtl/bank/vrf_tags.sv",
    "rtl/bank/vrf_write_queue.sv",
    "rtl/bank/vrf_restore.sv",
    "rtl/bank/vrf_bank_bist.sv",
    "rtl/bank/vrf_bank.sv",
    "rtl/top/vrf_bist_golden_pkg.sv",
    "rtl/top/vrf_reset.sv",
    "rtl/top/vrf_port.sv",
    "rtl/top/vrf_flow.sv",
    "rtl/top/vrf_merge.sv",
    "rtl/top/vrf_axi.sv",
    "rtl/top/vrf_bist.sv",
    "rtl/top/vrf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "aclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vrf_tb",
    "files": [
      "tb/vrf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=third",
      "+test=idle",
      "+test=restore",
      "+test=nesting",
      "+test=vectors",
      "+test=reset_clk",
      "+test=reset_axi",
      "+test=reset_min",
      "+test=axi",
      "+test=bist_pin",
      "+test=bist_axi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vrf_model.py",
  "macros": [
    "fakeregfile_64x64",
    "vrf_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vrf_top/config.mk",
    "sdc": [
      "constraints/vrf_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "kvc_top",
  "files": [
    "rtl/kvc_pkg.sv",
    "rtl/kvc_clock_gate.sv",
    "rtl/kvc_reset_pipe.sv",
    "rtl/kvc_sram_256x128.sv",
    "rtl/kvc_sram_256x32.sv",
    "rtl/kvc_wbuf.sv",
    "rtl/kvc_way.sv",
    "rtl/kvc_slice.sv",
    "rtl/kvc_regfile_128x64.sv",
    "rtl/kvc_hash.sv",
    "rtl/kvc_req_in.sv",
    "rtl/kvc_sketch.sv",
    "rtl/kvc_promote.sv",
    "rtl/kvc_merge.sv",
    "rtl/kvc_axil.sv",
    "rtl/kvc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axil_aclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kvc_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/kvc_tb_pkg.sv",
      "tb/kvc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=cases",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_min",
      "+test=reset_handshake",
      "+test=review",
      "+test=aging",
      "+test=axil"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/kvc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "kvc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kvc_top/config.mk",
    "sdc": [
      "flow/kvc_top/kvc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "kvc_slice",
  "files": [
    "rtl/kvc_pkg.sv",
    "rtl/kvc_clock_gate.sv",
    "rtl/kvc_reset_pipe.sv",
    "rtl/kvc_sram_256x128.sv",
    "rtl/kvc_sram_256x32.sv",
    "rtl/kvc_wbuf.sv",
    "rtl/kvc_way.sv",
    "rtl/kvc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kvc_tb",
    "files": [
      "rtl/kvc_regfile_128x64.sv",
      "rtl/kvc_hash.sv",
      "rtl/kvc_req_in.sv",
      "rtl/kvc_sketch.sv",
      "rtl/kvc_promote.sv",
      "rtl/kvc_merge.sv",
      "rtl/kvc_axil.sv",
      "rtl/kvc_top.sv",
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
    "instance": "dut.u_slice_nw",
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kvc_slice/config.mk",
    "sdc": [
      "flow/kvc_slice/kvc_slice.sdc"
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

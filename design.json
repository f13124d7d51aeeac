{
  "top": "coronet_pua",
  "files": [
    "rtl/cp_pkg.sv",
    "rtl/models/fakeram_256x128.sv",
    "rtl/models/fakeregfile_128x64.sv",
    "rtl/cp_clock_gate.sv",
    "rtl/cp_sync.sv",
    "rtl/cp_reset_sync.sv",
    "rtl/cp_ram_hist.sv",
    "rtl/cp_ram_2p.sv",
    "rtl/cp_ingress.sv",
    "rtl/cp_xbar.sv",
    "rtl/cp_head_bank.sv",
    "rtl/cp_match_lane.sv",
    "rtl/cp_token_enc.sv",
    "rtl/cp_packer.sv",
    "rtl/cp_map_delta.sv",
    "rtl/cp_unit_fifo.sv",
    "rtl/cp_unit_out.sv",
    "rtl/coronet_pua.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_unit",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_unit_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coronet_pua_tb",
    "files": [
      "tb/coronet_pua_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=incompressible",
      "+test=compressible",
      "+test=identical",
      "+test=tail",
      "+test=config",
      "+test=geometry",
      "+test=backpressure",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/coronet_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "coronet_pua",
  "files": [
    "build/eco1/src/rtl/cp_pkg.sv",
    "build/eco1/src/rtl/models/fakeram_256x128.sv",
    "build/eco1/src/rtl/models/fakeregfile_128x64.sv",
    "build/eco1/src/rtl/cp_clock_gate.sv",
    "build/eco1/src/rtl/cp_sync.sv",
    "build/eco1/src/rtl/cp_reset_sync.sv",
    "build/eco1/src/rtl/cp_ram_hist.sv",
    "build/eco1/src/rtl/cp_ram_2p.sv",
    "build/eco1/src/rtl/cp_ingress.sv",
    "build/eco1/src/rtl/cp_xbar.sv",
    "build/eco1/src/rtl/cp_head_bank.sv",
    "build/eco1/src/rtl/cp_match_lane.sv",
    "build/eco1/src/rtl/cp_token_enc.sv",
    "build/eco1/src/rtl/cp_packer.sv",
    "build/eco1/src/rtl/cp_map_delta.sv",
    "build/eco1/src/rtl/cp_unit_fifo.sv",
    "build/eco1/src/rtl/cp_unit_out.sv",
    "build/eco1/src/rtl/coronet_pua.sv"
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
      "build/eco1/src/tb/coronet_pua_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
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
  "model": "build/eco1/src/model/coronet_model.py",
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

{
  "top": "ldpc_engine",
  "files": [
    "rtl/gf64_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/code_table.sv",
    "rtl/engine_ctrl.sv",
    "rtl/candidate_gen.sv",
    "rtl/merge_sorter.sv",
    "rtl/syndrome_delta.sv",
    "rtl/syndrome_file.sv",
    "rtl/record_mem.sv",
    "rtl/load_unit.sv",
    "rtl/unload_unit.sv",
    "rtl/ldpc_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldpc_engine_tb",
    "files": [
      "tb/models/fakeram7_256x256.sv",
      "tb/ldpc_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+set=workload +ready=random +gaps +seed=4",
      "+set=basic",
      "+set=basic +ready=random +gaps +seed=1",
      "+set=engine +ready=random +seed=5",
      "+set=framing +gaps +seed=2",
      "+set=clean +nolast",
      "+set=config_alt +ready=random +seed=3",
      "+set=basic +reset_mid +seed=6",
      "+set=engine +reset_mid +gaps +seed=9 +verilator+rand+reset+2",
      "+set=vote3 +reshape +ready=random +gaps +seed=7",
      "+set=vote3_high +reshape +seed=8",
      "+set=zero_groups"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldpc_engine/setup.tcl",
    "sdc": [
      "constraints/ldpc_engine.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

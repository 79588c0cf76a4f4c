{
  "top": "hosur_ldpc",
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
    "rtl/ldpc_engine.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/cdc_handshake.sv",
    "rtl/crc32.sv",
    "rtl/dispatcher.sv",
    "build/eco3/rtl/collector.sv",
    "build/eco1/rtl/engine_counters.sv",
    "rtl/apb_regs.sv",
    "rtl/hosur_ldpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hosur_ldpc_tb",
    "files": [
      "tb/models/fakeram7_256x256.sv",
      "build/eco3/tb/hosur_ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=clean",
      "+test=framing +seed=2",
      "+test=backpressure +seed=3",
      "+test=config +seed=4",
      "+test=core_reset +seed=5",
      "+test=apb_reset +seed=6",
      "+test=reset_both +seed=7 +verilator+rand+reset+2",
      "+test=reset_step +seed=8",
      "+test=apb_errors +seed=9",
      "+test=zero_groups",
      "+test=counter_clear +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram7_256x256",
    "ldpc_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hosur_ldpc/eco3.tcl",
    "sdc": [
      "constraints/hosur_ldpc.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

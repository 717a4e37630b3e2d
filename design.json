{
  "top": "mardan_tc",
  "files": [
    "rtl/tc_pkg.sv",
    "rtl/tc_rf_64x64.sv",
    "rtl/tc_sram_64x256.sv",
    "rtl/tc_tag.sv",
    "rtl/tc_tag_front.sv",
    "rtl/tc_tag_lookup.sv",
    "rtl/tc_tag_queue.sv",
    "rtl/tc_tag_resolve.sv",
    "rtl/tc_tag_state.sv",
    "rtl/tc_tag_table.sv",
    "rtl/tc_bank.sv",
    "rtl/tc_bank_arbiter.sv",
    "rtl/tc_bank_queue.sv",
    "rtl/tc_bank_read_queue.sv",
    "rtl/tc_sram_256x128.sv",
    "rtl/mardan_tc.sv",
    "rtl/tc_axi_slave.sv",
    "rtl/tc_clock_gate.sv",
    "rtl/tc_counter48.sv",
    "rtl/tc_edge.sv",
    "rtl/tc_fill_path.sv",
    "rtl/tc_miss_path.sv",
    "rtl/tc_regs.sv",
    "rtl/tc_req_xbar.sv",
    "rtl/tc_ret_xbar.sv",
    "rtl/tc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tc_tb",
    "files": [
      "tb/tc_tb_pkg.sv",
      "tb/tc_tb.sv",
      "tb/tc_tb_l2.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/replacement.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflict",
      "+test=latency",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=invalidate",
      "+test=errors",
      "+test=full",
      "+test=ways",
      "+test=dupfill",
      "+test=replacement",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "tc_tag",
    "tc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mardan_tc/config.mk",
    "sdc": [
      "constraints/mardan_tc.sdc"
    ]
  },
  "goal": {
    "figure": "quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of an Embedded Flash Controller Based on a Cache Mechanism",
      "Distributed Cache Design in Reconfigurable Array Processor",
      "Design of Reconfigurable Cache Scheme in Multi-core Processor"
    ]
  }
}
{
  "top": "rbc_bank",
  "files": [
    "rtl/common/rbc_pkg.sv",
    "rtl/common/rbc_secded_pkg.sv",
    "rtl/bank/rbc_bank_pkg.sv",
    "rtl/common/rbc_check_sram.sv",
    "rtl/common/rbc_clock_gate.sv",
    "rtl/common/rbc_data_sram.sv",
    "rtl/common/rbc_plru_touch.sv",
    "rtl/common/rbc_plru_victim.sv",
    "rtl/common/rbc_secded_data_decode.sv",
    "rtl/common/rbc_secded_data_encode.sv",
    "rtl/common/rbc_secded_tag_decode.sv",
    "rtl/common/rbc_secded_tag_encode.sv",
    "rtl/common/rbc_tag_sram.sv",
    "rtl/bank/rbc_bank.sv",
    "rtl/bank/rbc_bank_partial_tag.sv",
    "rtl/bank/rbc_bank_pipeline.sv",
    "rtl/bank/rbc_bank_read_queue.sv",
    "rtl/bank/rbc_bank_release_queue.sv",
    "rtl/bank/rbc_bank_return.sv",
    "rtl/bank/rbc_bank_state.sv",
    "rtl/bank/rbc_bank_write_queue.sv",
    "rtl/bank/rbc_bank_writeback_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "crieff_rbc_tb",
    "files": [
      "rtl/spine/rbc_config.sv",
      "rtl/spine/rbc_ingress.sv",
      "rtl/spine/rbc_read_issue.sv",
      "rtl/spine/rbc_release_engine.sv",
      "rtl/spine/rbc_reset_sync.sv",
      "rtl/spine/rbc_response_merge.sv",
      "rtl/spine/rbc_return_buffer.sv",
      "rtl/spine/rbc_write_lane.sv",
      "rtl/spine/rbc_writeback.sv",
      "rtl/crieff_rbc.sv",
      "tb/rbc_tb_pkg.sv",
      "tb/rbc_writeback_receiver.sv",
      "tb/crieff_rbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=evict",
      "+test=errors",
      "+test=config",
      "+test=reset",
      "+test=backpressure",
      "+test=evict_regime",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rbc_tb_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rbc_bank/config.mk",
    "sdc": [
      "constraints/rbc_bank_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "reference thesis, sections 2.2 Caching and 3.2.2 Cache Hierarchy"
    ]
  }
}

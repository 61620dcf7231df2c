{
  "top": "sf_bank",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_sram_256x64.sv",
    "rtl/sf_secded_encode.sv",
    "rtl/sf_secded_decode.sv",
    "rtl/sf_bank_lowest.sv",
    "rtl/sf_bank_inject.sv",
    "rtl/sf_bank_way.sv",
    "rtl/sf_bank_match.sv",
    "rtl/sf_bank_answer.sv",
    "rtl/sf_bank_update.sv",
    "rtl/sf_bank_victim.sv",
    "rtl/sf_bank_buffer.sv",
    "rtl/sf_bank_slots.sv",
    "rtl/sf_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "barcoo_sf_tb",
    "files": [
      "rtl/sf_xbar_queue.sv",
      "rtl/sf_xbar_arbiter.sv",
      "rtl/sf_xbar_wot.sv",
      "rtl/sf_xbar_command.sv",
      "rtl/sf_xbar_barrier.sv",
      "rtl/sf_xbar_response.sv",
      "rtl/sf_xbar_error.sv",
      "rtl/sf_xbar.sv",
      "rtl/sf_top_reset.sv",
      "rtl/sf_top_req_port.sv",
      "rtl/sf_top_rsp_port.sv",
      "rtl/sf_top_link.sv",
      "rtl/sf_config.sv",
      "rtl/barcoo_sf.sv",
      "model/sf_model.sv",
      "tb/sf_scoreboard.sv",
      "tb/barcoo_sf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency,lookup_stream",
      "+test=workload",
      "+test=failover,uncorrectable_repair,no_mirror_victim",
      "+test=ordering,mirror",
      "+test=reset",
      "+test=config,all_ways_disabled",
      "+test=backpressure,slots,credit_starvation",
      "+test=table,table_depth",
      "+test=eviction,victim",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0"
  },
  "spec": "doc/specification.rst",
  "model": "model/sf_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sf_bank/config.mk",
    "sdc": [
      "flow/sf_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "uaru_fec",
  "files": [
    "rtl/uaru_gf_pkg.sv",
    "rtl/uaru_bank.sv",
    "rtl/uaru_capture_clock.sv",
    "rtl/uaru_carry.sv",
    "rtl/uaru_clock_gate.sv",
    "rtl/uaru_clock_mux.sv",
    "rtl/uaru_crossbar.sv",
    "rtl/uaru_fec.sv",
    "rtl/uaru_gf_inverse.sv",
    "rtl/uaru_gf_log.sv",
    "rtl/uaru_ingest.sv",
    "rtl/uaru_locator.sv",
    "rtl/uaru_mbist.sv",
    "rtl/uaru_reader.sv",
    "rtl/uaru_retire.sv",
    "rtl/uaru_shift_clock_divider.sv",
    "rtl/uaru_spill.sv",
    "rtl/uaru_sram_256x64.sv",
    "rtl/uaru_sweep.sv",
    "rtl/uaru_sync.sv",
    "rtl/uaru_update_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "test_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "test_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uaru_fec_tb",
    "files": [
      "tb/models/AND2x2_ASAP7_75t_SL.sv",
      "tb/models/AO22x1_ASAP7_75t_SL.sv",
      "tb/models/DLLx1_ASAP7_75t_SL.sv",
      "tb/models/ICGx1_ASAP7_75t_SL.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/uaru_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=sample_1073",
      "+test=three_flips,diagonal,capped_workload +case=sample_1020",
      "+test=inflight,backpressure,workload",
      "+test=stream,threshold_flush,flush_chain,break_chain",
      "+test=zero_block,workload +case=sample_1093",
      "+test=malformed,spill_break,short_chain,short_chain_late",
      "+test=reset,spill_reset,workload +case=workload_b",
      "+test=bist,spill_bist,workload +case=sample_1064",
      "+test=bist +sram_stuck_bank=7 +sram_stuck_bit=31 +sram_stuck_value=1",
      "+test=test_clock,spill_flush,carry_hold",
      "+test=s1_undo,threshold,workload +case=workload_c",
      "+test=retire_stall,end_wait"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/window.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

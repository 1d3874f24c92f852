{
  "top": "wabash_tmr",
  "files": [
    "build/eco2/src/rtl/tmr_bank_arbiter.v",
    "build/eco2/src/rtl/tmr_clock_gate.v",
    "build/eco2/src/rtl/tmr_config.v",
    "build/eco2/src/rtl/tmr_deadline_order.v",
    "build/eco2/src/rtl/tmr_earliest4.v",
    "build/eco2/src/rtl/tmr_event_ingress.v",
    "build/eco2/src/rtl/tmr_event_steer.v",
    "build/eco2/src/rtl/tmr_expiry_buffer.v",
    "build/eco2/src/rtl/tmr_expiry_egress.v",
    "build/eco2/src/rtl/tmr_expiry_merge.v",
    "build/eco2/src/rtl/tmr_expiry_queue.v",
    "build/eco2/src/rtl/tmr_forward_match.v",
    "build/eco2/src/rtl/tmr_row_forward.v",
    "build/eco2/src/rtl/tmr_slice.v",
    "build/eco2/src/rtl/tmr_slice_ingress.v",
    "build/eco2/src/rtl/tmr_spine_station.v",
    "build/eco2/src/rtl/tmr_sram_256x128.v",
    "build/eco2/src/rtl/tmr_sweep.v",
    "build/eco2/src/rtl/tmr_ts_broadcast.v",
    "build/eco2/src/rtl/tmr_update_pipe.v",
    "build/eco2/src/rtl/wabash_tmr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wabash_tmr_tb",
    "files": [
      "build/eco2/src/tb/tmr_ref_model.sv",
      "build/eco2/src/tb/wabash_tmr_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=slice_banks",
      "+test=slice_onebank",
      "+test=slice_oneconn",
      "+test=idle",
      "+test=reset",
      "+test=config",
      "+test=karn +then=probe",
      "+test=storm",
      "+test=bursts",
      "+test=cases",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/tb/tmr_ref_model.sv",
  "macros": [
    "tmr_slice",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wabash_tmr/config.mk",
    "sdc": [
      "constraints/wabash_tmr.sdc",
      "constraints/wabash_tmr_scan.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "wadmal_acq",
  "files": [
    "rtl/acq_sync.v",
    "rtl/acq_reset_sync.v",
    "rtl/acq_flush_sync.v",
    "rtl/acq_clock_gate.v",
    "rtl/acq_async_fifo.v",
    "rtl/acq_ingress.v",
    "rtl/acq_preamble_gen.v",
    "rtl/acq_timing_recovery.v",
    "rtl/acq_corr_lane.v",
    "rtl/acq_correlator.v",
    "rtl/acq_bank.v",
    "rtl/acq_matrix_loader.v",
    "rtl/acq_mac_lane.v",
    "rtl/acq_reciprocal.v",
    "rtl/acq_tap_round.v",
    "rtl/acq_solver.v",
    "rtl/acq_stream_rx.v",
    "rtl/acq_status_tx.v",
    "rtl/acq_sequencer.v",
    "rtl/wadmal_acq.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.88889, "target_ns": 0.88889},
    {"port": "clk_mac", "period_ns": 3.21502, "target_ns": 3.21502}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_mac_n", "active": "low", "sync": false}],
  "bench": {
    "top": "wadmal_acq_tb",
    "files": ["tb/wadmal_acq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=rate25",
      "+test=correlated",
      "+test=config_queue",
      "+test=reset_core",
      "+test=reset_mac",
      "+test=no_descriptor",
      "+test=errors",
      "+test=missed",
      "+test=backpressure",
      "+test=start_position"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acq_model.py",
  "macros": ["fakeram7_64x21"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_solve_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Multiple-lifting scheme: memory-efficient VLSI implementation for line-based 2-D DWT, Section III-B",
    "Combining parallel lifting and retiming architecture for discrete wavelet transform, Section 4"
  ]}
}

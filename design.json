{
  "top": "lmq",
  "files": [
    "rtl/lmq_sync.sv",
    "rtl/lmq_reset_sync.sv",
    "rtl/lmq_clock_gate.sv",
    "rtl/lmq_sram_32x46.sv",
    "rtl/lmq_secded_enc.sv",
    "rtl/lmq_secded_dec.sv",
    "rtl/lmq_store_read.sv",
    "rtl/lmq_store_cam.sv",
    "rtl/lmq_store_data.sv",
    "rtl/lmq_lookup.sv",
    "rtl/lmq_miss_table.sv",
    "rtl/lmq_merge_list.sv",
    "rtl/lmq_fill.sv",
    "rtl/lmq_drain.sv",
    "rtl/lmq_regs.sv",
    "rtl/lmq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "lmq_tb", "files": ["tb/lmq_ref.sv", "tb/lmq_tb_pkg.sv", "tb/lmq_tb.sv"], "inc": ["tests/cases"], "data": null, "seconds": 3, "timescale": "1ns/1ps", "plusargs": ["+test=workload", "+test=review_ordering", "+test=review_drain_priority", "+test=review_reservation", "+test=review_ecc", "+test=review_resets +seed=3", "+test=forwarding", "+test=miss_merging", "+test=thread_enables", "+test=protocol_counterexamples", "+test=stress +seed=11", "+test=stress_hot_lines +seed=12"]},
  "spec": "doc/lmq.rst",
  "model": "tb/lmq_ref.sv",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/lmq/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["RapidIO Traffic Management and Flow Arbitration Protocol"]}
}

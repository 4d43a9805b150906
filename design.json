{
  "top": "burgee_smg",
  "files": [
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/gated_register.v",
    "rtl/sram_resp.v",
    "rtl/sram_gram.v",
    "rtl/cfg_ring.v",
    "rtl/code_gen.v",
    "rtl/job_intake.v",
    "rtl/convolver.v",
    "rtl/resp_fetch.v",
    "rtl/gram_seq.v",
    "rtl/gram_pe.v",
    "rtl/acc_xbar.v",
    "rtl/gram_port.v",
    "rtl/burgee_smg.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.02, "target_ns": 13.02},
    {"port": "ring_clk", "period_ns": 52.08, "target_ns": 52.08}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "burgee_smg_tb",
    "files": ["tb/burgee_smg_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sf_mix",
      "+test=reject",
      "+test=core_reset +ring_ns=52.29",
      "+test=ring +ring_ns=52.29",
      "+test=pages",
      "+test=collide",
      "+test=tags",
      "+test=ring_hold",
      "+test=reject_hold",
      "+test=timeslot",
      "+test=overlap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/burgee_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "slot_cycles_at_six_elements", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

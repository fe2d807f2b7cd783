{
  "top": "gpm_refine",
  "files": [
    "rtl/gpm_reset_pipe.v",
    "rtl/gpm_clock_gate.v",
    "rtl/gpm_sram_256x128.v",
    "rtl/gpm_sram_64x256.v",
    "rtl/gpm_intake.v",
    "rtl/gpm_mask_gen.v",
    "rtl/gpm_eval_front.v",
    "rtl/gpm_evaluator.v",
    "rtl/gpm_split_rank.v",
    "rtl/gpm_blend_satd.v",
    "rtl/gpm_decision.v",
    "rtl/gpm_sequencer.v",
    "rtl/gpm_regs.v",
    "rtl/gpm_chain.v",
    "rtl/gpm_record_count.v",
    "rtl/gpm_refine.v",
    "models/fakeram_256x128.v",
    "models/fakeram7_64x256.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "clk_cfg", "period_ns": 1.7778, "target_ns": 1.7778}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": true}],
  "bench": {
    "top": "gpm_refine_tb",
    "files": ["tb/gpm_refine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +period_ns=0.8",
      "+test=sizes,ties,selection,random +seed=7",
      "+test=framing",
      "+test=regs",
      "+test=chain,chain_block",
      "+test=reset_core",
      "+test=reset_cfg,reset_both",
      "+test=counters",
      "+test=counters_saturate",
      "+test=counters_reset_cfg",
      "+test=counters_reset_core"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gpm_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gpm_refine_func.sdc"]},
  "goal": {"figure": "bench_cu_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

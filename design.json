{
  "top": "mdp_parser",
  "files": [
    "rtl/mdp_reset_sync.sv",
    "rtl/mdp_sync_bit.sv",
    "rtl/mdp_clock_gate.sv",
    "rtl/mdp_sram_256x64.sv",
    "rtl/mdp_time_sync.sv",
    "rtl/mdp_config_status.sv",
    "rtl/mdp_ingress.sv",
    "rtl/mdp_offset_decoder.sv",
    "rtl/mdp_chain_resolver.sv",
    "rtl/mdp_store_bank.sv",
    "rtl/mdp_candidate_store.sv",
    "rtl/mdp_record_aligner.sv",
    "rtl/mdp_parser.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "tod_clk", "period_ns": 3.2, "target_ns": 3.2}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "tod_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mdp_parser_tb",
    "files": ["model/mdp_ref_pkg.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv", "tb/cells/AO22x2_ASAP7_75t_R.sv", "tb/mdp_parser_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=trains",
      "+test=long",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=config+boundary",
      "+test=errors+eos",
      "+test=stalls",
      "+test=review",
      "+test=loss",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mdp_ref_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/mdp_parser_func.sdc", "constraints/mdp_parser_shift.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

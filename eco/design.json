{
  "top": "mdp_parser",
  "files": [
    "build/eco/src/rtl/mdp_reset_sync.sv",
    "build/eco/src/rtl/mdp_sync_bit.sv",
    "build/eco/src/rtl/mdp_clock_gate.sv",
    "build/eco/src/rtl/mdp_sram_256x64.sv",
    "build/eco/src/rtl/mdp_time_sync.sv",
    "build/eco/src/rtl/mdp_config_status.sv",
    "build/eco/src/rtl/mdp_ingress.sv",
    "build/eco/src/rtl/mdp_offset_decoder.sv",
    "build/eco/src/rtl/mdp_chain_resolver.sv",
    "build/eco/src/rtl/mdp_store_bank.sv",
    "build/eco/src/rtl/mdp_candidate_store.sv",
    "build/eco/src/rtl/mdp_record_aligner.sv",
    "build/eco/src/rtl/mdp_parser.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "tod_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tod_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdp_parser_tb",
    "files": [
      "build/eco/src/model/mdp_ref_pkg.sv",
      "build/eco/src/tb/cells/ICGx1_ASAP7_75t_R.sv",
      "build/eco/src/tb/cells/AO22x2_ASAP7_75t_R.sv",
      "build/eco/src/tb/mdp_parser_tb.sv"
    ],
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
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/model/mdp_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mdp_parser_func.sdc",
      "constraints/mdp_parser_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "pfe",
  "files": [
    "build/c1/rtl/pfe_acc_alloc.v",
    "build/c1/rtl/pfe_acc_memory.v",
    "build/c1/rtl/pfe_acc_retire.v",
    "build/c1/rtl/pfe_acc_slot_steer.v",
    "build/c1/rtl/pfe_acc_search.v",
    "build/c1/rtl/pfe_acc_table.v",
    "build/c1/rtl/pfe_acc_write_queue.v",
    "build/c1/rtl/pfe_burst_queue.v",
    "build/c1/rtl/pfe_cfg_endpoint.v",
    "build/c1/rtl/pfe_clock_gate.v",
    "build/c1/rtl/pfe_lookup_queue.v",
    "build/c1/rtl/pfe_mem_acc_footprint.v",
    "build/c1/rtl/pfe_mem_acc_trigger.v",
    "build/c1/rtl/pfe_mem_pt_footprint.v",
    "build/c1/rtl/pfe_mem_pt_tag.v",
    "build/c1/rtl/pfe_obs_input.v",
    "build/c1/rtl/pfe_pattern_table.v",
    "build/c1/rtl/pfe_pt_bank.v",
    "build/c1/rtl/pfe_pt_bank_arbiter.v",
    "build/c1/rtl/pfe_pt_footprint_ways.v",
    "build/c1/rtl/pfe_pt_tag_ways.v",
    "build/c1/rtl/pfe_pt_vote.v",
    "build/c1/rtl/pfe_reg_block.v",
    "build/c1/rtl/pfe_reset_sync.v",
    "build/c1/rtl/pfe_sync.v",
    "build/c1/rtl/pfe_train_queue.v",
    "build/c1/rtl/pfe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_llc",
      "period_ns": 0.8928,
      "target_ns": 0.8928
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_llc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfe_tb",
    "files": [
      "build/c1/tb/pfe_ref_model.sv",
      "build/c1/tb/pfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency +verilator+rand+reset+1",
      "+test=drain",
      "+test=config",
      "+test=meetings",
      "+test=pattern",
      "+test=allocation",
      "+test=reset_llc +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_cfg",
      "+test=reset_crossing",
      "+test=power_up +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/c1/tb/pfe_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pfe_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

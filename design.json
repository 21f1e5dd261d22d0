{
  "top": "spm_top",
  "files": [
    "rtl/spm_pkg.sv",
    "rtl/mem/spm_sram_256x128.sv",
    "rtl/mem/spm_sram_256x32.sv",
    "rtl/mem/spm_sram_128x64.sv",
    "rtl/mem/spm_sram_64x256.sv",
    "rtl/bank/spm_bank_pkg.sv",
    "rtl/bank/spm_bank_access.sv",
    "rtl/bank/spm_bank_command.sv",
    "rtl/bank/spm_bank_input_queue.sv",
    "rtl/bank/spm_bank_issue.sv",
    "rtl/bank/spm_bank_line_buffers.sv",
    "rtl/bank/spm_bank_lookup.sv",
    "rtl/bank/spm_bank_pages.sv",
    "rtl/bank/spm_bank_requests.sv",
    "rtl/bank/spm_bank_response.sv",
    "rtl/bank/spm_bank_storage.sv",
    "rtl/map/spm_map_arbiter.sv",
    "rtl/map/spm_map_command.sv",
    "rtl/map/spm_map_commit.sv",
    "rtl/map/spm_map_desc.sv",
    "rtl/map/spm_map_dirty.sv",
    "rtl/map/spm_map_generator.sv",
    "rtl/map/spm_map_install.sv",
    "rtl/map/spm_map_phase.sv",
    "rtl/map/spm_map_product.sv",
    "rtl/map/spm_map_queue.sv",
    "rtl/map/spm_map_retire.sv",
    "rtl/map/spm_map_span.sv",
    "rtl/map/spm_map_sweep.sv",
    "rtl/map/spm_map_tlb.sv",
    "rtl/top/spm_top_pkg.sv",
    "rtl/top/spm_answer.sv",
    "rtl/top/spm_core_port.sv",
    "rtl/top/spm_credit_count.sv",
    "rtl/top/spm_credit_grant.sv",
    "rtl/top/spm_csr.sv",
    "rtl/top/spm_csr_bridge.sv",
    "rtl/top/spm_dma.sv",
    "rtl/top/spm_l2_port.sv",
    "rtl/top/spm_lookup.sv",
    "rtl/top/spm_queue.sv",
    "rtl/top/spm_rr_arbiter.sv",
    "rtl/top/spm_snoop_port.sv",
    "rtl/top/spm_xbar_req.sv",
    "rtl/top/spm_xbar_rsp.sv",
    "rtl/spm_bank.sv",
    "rtl/spm_map.sv",
    "rtl/spm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.814,
      "target_ns": 0.814
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.628,
      "target_ns": 1.628
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "spm_tb",
    "files": [
      "tb/spm_tb_pkg.sv",
      "tb/spm_ref_model.sv",
      "tb/spm_tb_core.sv",
      "tb/spm_tb_l2.sv",
      "tb/spm_tb_dma.sv",
      "tb/spm_tb_csr.sv",
      "tb/spm_tb_tests.sv",
      "tb/spm_core_agent.sv",
      "tb/spm_l2_model.sv",
      "tb/spm_dma_master.sv",
      "tb/spm_csr_master.sv",
      "tb/spm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=remap",
      "+test=refuse",
      "+test=dma",
      "+test=phase,phase_dma",
      "+test=snoop,revoke_fill,revoke_waiting",
      "+test=lbfull",
      "+test=stores,line_order",
      "+test=reset_core,reset_dma",
      "+test=reset_ctrl",
      "+test=control"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/spm_ref_model.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "macros/models/fakeram_256x128.sv"
    },
    {
      "name": "fakeram7_256x32",
      "model": "macros/models/fakeram7_256x32.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "macros/models/fakeram7_128x64.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "macros/models/fakeram7_64x256.sv"
    },
    {
      "name": "spm_bank",
      "model": "rtl/spm_bank.sv"
    },
    {
      "name": "spm_map",
      "model": "rtl/spm_map.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spm_top/config.mk",
    "sdc": [
      "constraints/spm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_accesses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Stash: Have Your Scratchpad and Cache it Too"
    ]
  }
}

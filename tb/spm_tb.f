tb/spm_tb_pkg.sv
tb/spm_ref_model.sv
tb/spm_tb_core.sv
tb/spm_tb_l2.sv
tb/spm_tb_dma.sv
tb/spm_tb_csr.sv
tb/spm_tb_tests.sv
tb/spm_core_agent.sv
tb/spm_l2_model.sv
tb/spm_dma_master.sv
tb/spm_csr_master.sv
tb/spm_tb.sv

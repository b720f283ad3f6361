rtl/lcu_pkg.sv
rtl/lcu.sv
rtl/lcu_addr_gen.sv
rtl/lcu_axil_regs.sv
rtl/lcu_bank_map.sv
rtl/lcu_bank_ram.sv
rtl/lcu_butterfly.sv
rtl/lcu_corner_turn.sv
rtl/lcu_desc_queue.sv
rtl/lcu_exchange.sv
rtl/lcu_loop_count.sv
rtl/lcu_merge.sv
rtl/lcu_merge_credits.sv
rtl/lcu_merge_lane.sv
rtl/lcu_out_queue.sv
rtl/lcu_read_issue.sv
rtl/lcu_read_plan.sv
rtl/lcu_reset_sync.sv
rtl/lcu_scan_mux.sv
rtl/lcu_sequencer.sv
rtl/lcu_slice.sv
rtl/lcu_stage_ram.sv
rtl/lcu_sync.sv
rtl/lcu_transpose_issue.sv
rtl/lcu_write_issue.sv
rtl/lcu_write_plan.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram_256x64.sv
tb/lcu_tb_pkg.sv
tb/lcu_tb.sv
-y rtl
+libext+.sv

rtl/tsf_sync.sv
rtl/tsf_reset_sync.sv
rtl/tsf_clock_gate.sv
rtl/tsf_sram_2p.sv
rtl/tsf_mbist_compare.sv
rtl/tsf_ingress_align.sv
rtl/tsf_frame_timer.sv
rtl/tsf_slot_memory.sv
rtl/tsf_connection_map.sv
rtl/tsf_select.sv
rtl/tsf_axi_slave.sv
rtl/tsf_registers.sv
rtl/tsf_mbist_diag.sv
rtl/tsf_mbist.sv
rtl/tsf_revision_strap.sv
rtl/tsf_tap.sv
rtl/tsf_slice.sv

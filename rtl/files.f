rtl/rvd_reorder_pkg.sv
rtl/rvd_demosaic_pkg.sv
rtl/rvd_idct_pkg.sv
rtl/rvd_reset_sync.sv
rtl/rvd_sync.sv
rtl/rvd_clock_gate.sv
rtl/rvd_sram_256x64.sv
rtl/rvd_regfile_64x64.sv
rtl/rvd_sram_256x128.sv
rtl/rvd_sram_256x256.sv
rtl/rvd_dispatch.sv
rtl/rvd_vld.sv
rtl/rvd_iq.sv
rtl/rvd_idct_column.sv
rtl/rvd_idct_row.sv
rtl/rvd_idct_transpose.sv
rtl/rvd_idct.sv
rtl/rvd_lane.sv
rtl/rvd_packer.sv
rtl/rvd_reorder_pair.sv
rtl/rvd_reorder.sv
rtl/rvd_edge_rows.sv
rtl/rvd_demosaic_seq.sv
rtl/rvd_demosaic_core.sv
rtl/rvd_axis_out.sv
rtl/rvd_demosaic.sv
rtl/rvd_ring_node.sv
rtl/rvd_shadow_regs.sv
rtl/rvd_active_regs.sv
rtl/rvd_status_sync.sv
rtl/rvd_regs_lookup.sv
rtl/rvd_regs.sv
rtl/evenlode_rvd.sv

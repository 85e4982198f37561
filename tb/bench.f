// =====================================================================
// bench.f
// Source list of the top-level testbench
// =====================================================================

// Package
rtl/common/tfo_pkg.sv

// Common cells
rtl/common/tfo_clock_gate.sv
rtl/common/tfo_reset_sync.sv
rtl/common/tfo_sync.sv

// Tile
rtl/tile/tfo_chip_delay.sv
rtl/tile/tfo_lane.sv
rtl/tile/tfo_magnitude.sv
rtl/tile/tfo_ranker.sv
rtl/tile/tfo_rotator.sv
rtl/tile/tfo_tile_ctrl.sv
rtl/tile/tfo_tile.sv

// Top
rtl/top/tfo_capture_ctrl.sv
rtl/top/tfo_ingress_fifo.sv
rtl/top/tfo_mbist.sv
rtl/top/tfo_packet_decoder.sv
rtl/top/tfo_reference_ctrl.sv
rtl/top/tfo_refine_ctrl.sv
rtl/top/tfo_result_tx.sv
rtl/top/tfo_spine_stage.sv
rtl/top/tfo_sram_2048x39.sv
rtl/top/tfo_sram_256x128.sv
rtl/top/tfo_surface_ctrl.sv
rtl/top/tfo_top.sv

// SRAM models
tb/sram/fakeram7_2048x39.sv
tb/sram/fakeram_256x128.sv

// Testbench
tb/tfo_tb.sv

// Clock gate rules, RTL simulation only
tb/tfo_gate_check.sv

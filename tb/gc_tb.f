rtl/gc_pkg.sv
rtl/gc_sync.sv
rtl/gc_reset_sync.sv
rtl/gc_clock_gate.sv
rtl/gc_sram.sv
rtl/gc_control_pipe.sv
rtl/gc_data_pipe.sv
rtl/lane_block_decode.sv
rtl/lane_event_sync.sv
rtl/lane_elastic_buffer.sv
rtl/lane_fcs_check.sv
rtl/lane_uplane_parser.sv
rtl/lane_bfp_decompress.sv
rtl/lane_rotator.sv
rtl/lane_word_pack.sv
rtl/lane_regs.sv
rtl/gc_lane.sv
rtl/gc_apb.sv
rtl/gc_symbol_timer.sv
rtl/gc_phasor.sv
rtl/gc_landing_fifo.sv
rtl/gc_write_xbar.sv
rtl/gc_bank_arbiter.sv
rtl/gc_bank.sv
rtl/gc_read_schedule.sv
rtl/gc_read_window.sv
rtl/gc_readout.sv
rtl/gc_top.sv
tb/models/fakeram_256x128.sv
tb/models/icg_cell.sv
model/gc_model_pkg.sv
tb/gc_tb_pkg.sv
tb/gc_tb.sv
tb/gc_fill_probe.sv
tb/gc_transit_probe.sv

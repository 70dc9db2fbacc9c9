rtl/belluno_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_64x64_2p.sv
rtl/event_counter.sv
rtl/register_crossing.sv
rtl/ring_node.sv
rtl/spine_registers.sv
rtl/partition_registers.sv
rtl/rx_gearbox.sv
rtl/am_lock.sv
rtl/deskew_buffer.sv
rtl/receive_path.sv
rtl/delay_line.sv
rtl/poison_mux.sv
rtl/tx_gearbox.sv
rtl/transmit_path.sv
rtl/syndrome_engine.sv
rtl/lane_partition.sv
rtl/deskew_control.sv
rtl/reorder_crossbar.sv
rtl/syndrome_combine.sv
rtl/poison_broadcast.sv
rtl/belluno_fec.sv

rtl/clock_gate.sv
rtl/sram_1024x64.sv
rtl/sram_2048x64.sv
rtl/sram_512x32.sv
rtl/ldpc_walker.sv
rtl/ldpc_rotator.sv
rtl/ldpc_lane.sv
rtl/ldpc_row_buffer.sv
rtl/ldpc_scoreboard.sv
rtl/ldpc_sequencer.sv
rtl/ldpc_decoder.sv
rtl/ldpc_core_ports.sv
rtl/ldpc_init_multiplier.sv
rtl/ldpc_load_control.sv
rtl/ldpc_corner_turn_control.sv
rtl/ldpc_corner_turn.sv
rtl/ldpc_init_lanes.sv
rtl/ldpc_mem_mux.sv
rtl/ldpc_core_bist.sv
rtl/ldpc_core.sv
tests/unit/ldpc_core_tb.sv

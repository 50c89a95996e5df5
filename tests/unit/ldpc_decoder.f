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
tests/unit/ldpc_decoder_tb.sv

rtl/seashore_pkg.sv
rtl/clock_gate.sv
rtl/packet_parser.sv
rtl/frame_staging.sv
rtl/recon_controller.sv
tests/unit/packet_parser_tb.sv

rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/jtag_tap.sv
tests/unit/jtag_tap_tb.sv

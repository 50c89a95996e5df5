rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/async_fifo.sv
rtl/link_rx.sv
rtl/link_tx.sv
tests/unit/link_fifo_tb.sv

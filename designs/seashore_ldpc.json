{
  "top": "seashore_ldpc",
  "files": [
    "rtl/seashore_pkg.sv",
    "rtl/seashore_ldpc.sv",
    "rtl/async_fifo.sv",
    "rtl/bist_control.sv",
    "rtl/clock_mux.sv",
    "rtl/dispatcher.sv",
    "rtl/frame_staging.sv",
    "rtl/jtag_tap.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/packet_parser.sv",
    "rtl/recon_controller.sv",
    "rtl/reset_sync.sv",
    "rtl/result_arbiter.sv",
    "rtl/skid_buffer.sv",
    "rtl/stage_bist.sv",
    "rtl/sync_2ff.sv",
    "rtl/ldpc_core.sv",
    "rtl/ldpc_core_bist.sv",
    "rtl/ldpc_core_ports.sv",
    "rtl/ldpc_corner_turn.sv",
    "rtl/ldpc_corner_turn_control.sv",
    "rtl/ldpc_decoder.sv",
    "rtl/ldpc_init_lanes.sv",
    "rtl/ldpc_init_multiplier.sv",
    "rtl/ldpc_lane.sv",
    "rtl/ldpc_load_control.sv",
    "rtl/ldpc_mem_mux.sv",
    "rtl/ldpc_rotator.sv",
    "rtl/ldpc_row_buffer.sv",
    "rtl/ldpc_scoreboard.sv",
    "rtl/ldpc_sequencer.sv",
    "rtl/ldpc_walker.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "link_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seashore_tb",
    "files": [
      "tb/seashore_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=reveal",
      "+test=config",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_sweep +verilator+rand+reset+2",
      "+test=tap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "ldpc_core",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/seashore_ldpc/config.mk",
    "sdc": [
      "constraints/seashore_ldpc_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_16_lanes_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

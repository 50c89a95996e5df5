{
  "top": "seashore_ldpc",
  "files": [
    "build/eco_src/rtl/seashore_pkg.sv",
    "build/eco_src/rtl/seashore_ldpc.sv",
    "build/eco_src/rtl/async_fifo.sv",
    "build/eco_src/rtl/bist_control.sv",
    "build/eco_src/rtl/clock_mux.sv",
    "build/eco_src/rtl/dispatcher.sv",
    "build/eco_src/rtl/frame_staging.sv",
    "build/eco_src/rtl/jtag_tap.sv",
    "build/eco_src/rtl/link_rx.sv",
    "build/eco_src/rtl/link_tx.sv",
    "build/eco_src/rtl/packet_parser.sv",
    "build/eco_src/rtl/recon_controller.sv",
    "build/eco_src/rtl/reset_sync.sv",
    "build/eco_src/rtl/result_arbiter.sv",
    "build/eco_src/rtl/skid_buffer.sv",
    "build/eco_src/rtl/stage_bist.sv",
    "build/eco_src/rtl/sync_2ff.sv",
    "build/eco_src/rtl/ldpc_core.sv",
    "build/eco_src/rtl/ldpc_core_bist.sv",
    "build/eco_src/rtl/ldpc_core_ports.sv",
    "build/eco_src/rtl/ldpc_corner_turn.sv",
    "build/eco_src/rtl/ldpc_corner_turn_control.sv",
    "build/eco_src/rtl/ldpc_decoder.sv",
    "build/eco_src/rtl/ldpc_init_lanes.sv",
    "build/eco_src/rtl/ldpc_init_multiplier.sv",
    "build/eco_src/rtl/ldpc_lane.sv",
    "build/eco_src/rtl/ldpc_load_control.sv",
    "build/eco_src/rtl/ldpc_mem_mux.sv",
    "build/eco_src/rtl/ldpc_rotator.sv",
    "build/eco_src/rtl/ldpc_row_buffer.sv",
    "build/eco_src/rtl/ldpc_scoreboard.sv",
    "build/eco_src/rtl/ldpc_sequencer.sv",
    "build/eco_src/rtl/ldpc_walker.sv",
    "build/eco_src/rtl/sram_1024x64.sv",
    "build/eco_src/rtl/sram_2048x64.sv",
    "build/eco_src/rtl/sram_512x32.sv",
    "build/eco_src/rtl/clock_gate.sv"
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
  "model": "build/eco_src/model/ldpc_model.py",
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

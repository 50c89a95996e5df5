// Decoder core partition: memories, decode engine, job sequencer and memory BIST.
module ldpc_core #(
  parameter int LANES = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // load channel
  input  logic        ld_valid,
  output logic        ld_ready,
  input  logic [31:0] ld_data,
  input  logic        ld_last,

  // result channel
  output logic        rs_valid,
  input  logic        rs_ready,
  output logic [31:0] rs_data,
  output logic        rs_last,

  // test
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,        // used once the chains are inserted
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  input  logic        bist_start,
  input  logic [11:0] bist_range,
  input  logic        bist_inject,
  output logic        bist_done,
  output logic        bist_fail
);

  // Chains are stitched after placement.
  assign scan_out = 2'b00;

  // BOUNDARY REGISTERS
  // test_mode is static and only opens clock gates, so it is not registered.
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_last;
  logic        head_pop;
  logic        result_valid;
  logic [31:0] result_data;
  logic        result_last;
  logic        result_pop;
  logic        bist_request;
  logic [11:0] bist_range_q;
  logic        bist_inject_q;
  logic        bist_busy;
  logic        bist_done_int;
  logic        bist_fail_int;

  ldpc_core_ports u_ports (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_data       (ld_data),
    .ld_last       (ld_last),
    .rs_valid      (rs_valid),
    .rs_ready      (rs_ready),
    .rs_data       (rs_data),
    .rs_last       (rs_last),
    .bist_start    (bist_start),
    .bist_range    (bist_range),
    .bist_inject   (bist_inject),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_last     (head_last),
    .head_pop      (head_pop),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_last   (result_last),
    .result_pop    (result_pop),
    .bist_request  (bist_request),
    .bist_range_q  (bist_range_q),
    .bist_inject_q (bist_inject_q),
    .bist_done_in  (bist_done_int),
    .bist_fail_in  (bist_fail_int)
  );

  // MEMORY SIGNALS
  logic         post_req;
  logic         post_we;
  logic [9:0]   post_addr;
  logic [127:0] post_wdata;
  logic [127:0] post_rdata;
  logic         msg_req;
  logic         msg_we;
  logic [10:0]  msg_addr;
  logic [63:0]  msg_wdata;
  logic [63:0]  msg_rdata;
  logic         ctrl_req;
  logic         ctrl_we;
  logic [8:0]   ctrl_addr;
  logic [31:0]  ctrl_wdata;
  logic [31:0]  ctrl_wmask;
  logic [31:0]  ctrl_rdata;

  logic         bist_en;
  logic [3:0]   bist_req;
  logic         bist_we;
  logic [10:0]  bist_addr;
  logic         bist_value;

  // DECODE ENGINE
  logic         engine_start;
  logic [5:0]   engine_iter_cap;
  logic [1:0]   engine_offset_code;
  logic         engine_select;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         engine_busy;          // the select is registered from start and done
  /* verilator lint_on UNUSEDSIGNAL */
  logic         engine_done;
  logic         engine_success;
  logic         engine_watchdog;
  logic [5:0]   engine_iterations;
  logic [7:0]   engine_stalls;
  logic         engine_post_req;
  logic         engine_post_we;
  logic [9:0]   engine_post_addr;
  logic [127:0] engine_post_wdata;
  logic         engine_ctrl_req;
  logic [8:0]   engine_ctrl_addr;

  ldpc_decoder #(
    .LANES (LANES)
  ) u_decoder (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .start      (engine_start),
    .iter_cap   (engine_iter_cap),
    .offset_code (engine_offset_code),
    .busy       (engine_busy),
    .done       (engine_done),
    .success    (engine_success),
    .watchdog   (engine_watchdog),
    .iterations (engine_iterations),
    .stalls     (engine_stalls),
    .post_req   (engine_post_req),
    .post_we    (engine_post_we),
    .post_addr  (engine_post_addr),
    .post_wdata (engine_post_wdata),
    .post_rdata (post_rdata),
    .msg_req    (msg_req),
    .msg_we     (msg_we),
    .msg_addr   (msg_addr),
    .msg_wdata  (msg_wdata),
    .msg_rdata  (msg_rdata),
    .ctrl_req   (engine_ctrl_req),
    .ctrl_addr  (engine_ctrl_addr),
    .ctrl_rdata (ctrl_rdata)
  );

  // JOB SEQUENCER
  logic         start_frame;
  logic         start_reinit;
  logic         start_unload;
  logic         stream_finished;
  logic         stream_pop;
  logic         stream_valid;
  logic [31:0]  stream_data;
  logic         stream_last;
  logic         bist_go;

  logic         lanes_ready;
  logic         lane_clear;
  logic         lane_spread;
  logic         lane_add;
  logic [3:0]   lane_stage;
  logic [13:0]  lane_step_value;
  logic         lane_step;
  logic         lane_wrap;
  logic         lane_wrap_next;
  logic [15:0]  lane_bits;
  logic [13:0]  punctured_end;
  logic [14:0]  shortened_end;
  logic [14:0]  revealed_end;
  logic [6:0]   magnitude;

  logic         job_ctrl_req;
  logic [8:0]   job_ctrl_addr;
  logic [31:0]  job_ctrl_wdata;
  logic [31:0]  job_ctrl_wmask;

  ldpc_load_control u_control (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_last         (head_last),
    .head_pop          (head_pop),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .result_last       (result_last),
    .result_pop        (result_pop),
    .bist_request      (bist_request),
    .bist_go           (bist_go),
    .bist_busy         (bist_busy),
    .start_frame       (start_frame),
    .start_reinit      (start_reinit),
    .start_unload      (start_unload),
    .stream_finished   (stream_finished),
    .stream_pop        (stream_pop),
    .stream_valid      (stream_valid),
    .stream_data       (stream_data),
    .stream_last       (stream_last),
    .lanes_ready       (lanes_ready),
    .lane_clear        (lane_clear),
    .lane_spread       (lane_spread),
    .lane_add          (lane_add),
    .lane_stage        (lane_stage),
    .lane_step_value   (lane_step_value),
    .lane_step         (lane_step),
    .lane_wrap         (lane_wrap),
    .lane_wrap_next    (lane_wrap_next),
    .punctured_end     (punctured_end),
    .shortened_end     (shortened_end),
    .revealed_end      (revealed_end),
    .magnitude         (magnitude),
    .engine_start      (engine_start),
    .engine_iter_cap   (engine_iter_cap),
    .engine_offset_code (engine_offset_code),
    .engine_select     (engine_select),
    .engine_done       (engine_done),
    .engine_success    (engine_success),
    .engine_watchdog   (engine_watchdog),
    .engine_iterations (engine_iterations),
    .engine_stalls     (engine_stalls),
    .ctrl_req          (job_ctrl_req),
    .ctrl_addr         (job_ctrl_addr),
    .ctrl_wdata        (job_ctrl_wdata),
    .ctrl_wmask        (job_ctrl_wmask)
  );

  // CORNER TURN
  logic [1:0]   turn_shift;
  logic [1:0]   turn_by_rows;
  logic [31:0]  turn_word_in;
  logic [31:0]  turn_word_out [2];
  logic [31:0]  turn_pair_in;
  logic [31:0]  turn_pair_out [2];

  logic         stream_post_req;
  logic         stream_post_we;
  logic [9:0]   stream_post_addr;
  logic         stream_ctrl_req;
  logic         stream_ctrl_we;
  logic [8:0]   stream_ctrl_addr;
  logic [31:0]  stream_ctrl_wdata;
  logic [15:0]  post_signs;

  for (genvar i = 0; i < 16; i++) begin : g_sign
    assign post_signs[i] = post_rdata[8*i + 7];
  end

  ldpc_corner_turn_control u_stream (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .start_frame    (start_frame),
    .start_reinit   (start_reinit),
    .start_unload   (start_unload),
    .lanes_ready    (lanes_ready),
    .finished       (stream_finished),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_pop       (stream_pop),
    .shift          (turn_shift),
    .by_rows        (turn_by_rows),
    .word_in        (turn_word_in),
    .word_out       (turn_word_out),
    .pair_in        (turn_pair_in),
    .pair_out       (turn_pair_out),
    .lane_step      (lane_step),
    .lane_wrap      (lane_wrap),
    .lane_wrap_next (lane_wrap_next),
    .lane_bits      (lane_bits),
    .post_req       (stream_post_req),
    .post_we        (stream_post_we),
    .post_addr      (stream_post_addr),
    .post_signs     (post_signs),
    .ctrl_req       (stream_ctrl_req),
    .ctrl_we        (stream_ctrl_we),
    .ctrl_addr      (stream_ctrl_addr),
    .ctrl_wdata     (stream_ctrl_wdata),
    .ctrl_rdata     (ctrl_rdata),
    .result_valid   (stream_valid),
    .result_data    (stream_data),
    .result_last    (stream_last),
    .result_pop     (result_pop)
  );

  ldpc_corner_turn u_corner_turn (
    .clk       (core_clk),
    .test_mode (test_mode),
    .shift     (turn_shift),
    .by_rows   (turn_by_rows),
    .word_in   (turn_word_in),
    .word_out  (turn_word_out),
    .pair_in   (turn_pair_in),
    .pair_out  (turn_pair_out)
  );

  // INITIAL POSTERIORS
  logic [127:0] init_llr;

  ldpc_init_lanes u_lanes (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .clear         (lane_clear),
    .spread        (lane_spread),
    .stage         (lane_stage),
    .step          (lane_step | lane_add),
    .step_value    (lane_step_value),
    .punctured_end (punctured_end),
    .shortened_end (shortened_end),
    .revealed_end  (revealed_end),
    .magnitude     (magnitude),
    .bits          (lane_bits),
    .llr           (init_llr)
  );

  // MEMORY PORT SELECT
  // The table and reveal writes never overlap the corner-turn traffic.
  logic         shell_ctrl_req;
  logic         shell_ctrl_we;
  logic [8:0]   shell_ctrl_addr;
  logic [31:0]  shell_ctrl_wdata;
  logic [31:0]  shell_ctrl_wmask;

  assign shell_ctrl_req   = job_ctrl_req | stream_ctrl_req;
  assign shell_ctrl_we    = job_ctrl_req | stream_ctrl_we;
  assign shell_ctrl_addr  = job_ctrl_req ? job_ctrl_addr  : stream_ctrl_addr;
  assign shell_ctrl_wdata = job_ctrl_req ? job_ctrl_wdata : stream_ctrl_wdata;
  assign shell_ctrl_wmask = job_ctrl_req ? job_ctrl_wmask : 32'hFFFF_FFFF;

  ldpc_mem_mux u_mux (
    .engine_select     (engine_select),
    .engine_post_req   (engine_post_req),
    .engine_post_we    (engine_post_we),
    .engine_post_addr  (engine_post_addr),
    .engine_post_wdata (engine_post_wdata),
    .engine_ctrl_req   (engine_ctrl_req),
    .engine_ctrl_addr  (engine_ctrl_addr),
    .shell_post_req    (stream_post_req),
    .shell_post_we     (stream_post_we),
    .shell_post_addr   (stream_post_addr),
    .shell_post_wdata  (init_llr),
    .shell_ctrl_req    (shell_ctrl_req),
    .shell_ctrl_we     (shell_ctrl_we),
    .shell_ctrl_addr   (shell_ctrl_addr),
    .shell_ctrl_wdata  (shell_ctrl_wdata),
    .shell_ctrl_wmask  (shell_ctrl_wmask),
    .post_req          (post_req),
    .post_we           (post_we),
    .post_addr         (post_addr),
    .post_wdata        (post_wdata),
    .ctrl_req          (ctrl_req),
    .ctrl_we           (ctrl_we),
    .ctrl_addr         (ctrl_addr),
    .ctrl_wdata        (ctrl_wdata),
    .ctrl_wmask        (ctrl_wmask)
  );

  // MEMORY BIST
  ldpc_core_bist u_bist (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .go            (bist_go),
    .range         (bist_range_q),
    .inject        (bist_inject_q),
    .busy          (bist_busy),
    .done          (bist_done_int),
    .fail          (bist_fail_int),
    .bist_en       (bist_en),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .post_lo_rdata (post_rdata[63:0]),
    .post_hi_rdata (post_rdata[127:64]),
    .msg_rdata     (msg_rdata),
    .ctrl_rdata    (ctrl_rdata)
  );

  // MEMORIES
  sram_1024x64 u_post_lo (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req        (post_req),
    .we         (post_we),
    .addr       (post_addr),
    .wdata      (post_wdata[63:0]),
    .wmask      ({64{1'b1}}),
    .rdata      (post_rdata[63:0]),
    .bist_en    (bist_en),
    .bist_req   (bist_req[0]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[9:0]),
    .bist_wdata ({64{bist_value}})
  );

  sram_1024x64 u_post_hi (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req        (post_req),
    .we         (post_we),
    .addr       (post_addr),
    .wdata      (post_wdata[127:64]),
    .wmask      ({64{1'b1}}),
    .rdata      (post_rdata[127:64]),
    .bist_en    (bist_en),
    .bist_req   (bist_req[1]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[9:0]),
    .bist_wdata ({64{bist_value}})
  );

  sram_2048x64 u_msg (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req        (msg_req),
    .we         (msg_we),
    .addr       (msg_addr),
    .wdata      (msg_wdata),
    .wmask      ({64{1'b1}}),
    .rdata      (msg_rdata),
    .bist_en    (bist_en),
    .bist_req   (bist_req[2]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_value}})
  );

  sram_512x32 u_ctrl (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req        (ctrl_req),
    .we         (ctrl_we),
    .addr       (ctrl_addr),
    .wdata      (ctrl_wdata),
    .wmask      (ctrl_wmask),
    .rdata      (ctrl_rdata),
    .bist_en    (bist_en),
    .bist_req   (bist_req[3]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[8:0]),
    .bist_wdata ({32{bist_value}})
  );

endmodule

// Seashore-LDPC top: link ports, staging, dispatch, reconciliation, results and test access.
module seashore_ldpc
  import seashore_pkg::*;
(
  input  logic        core_clk,
  input  logic        link_clk,
  input  logic        tck,
  input  logic        core_rst_n,
  input  logic        link_rst_n,
  input  logic        trst_n,

  // west stream
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [63:0] in_data,
  output logic        in_ready,

  // north stream
  output logic        out_valid,
  output logic        out_last,
  output logic        out_abort,
  output logic [63:0] out_data,
  input  logic        out_ready,

  // test
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,          // used once the chains are inserted
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  localparam int FIFO_DEPTH_LOG2 = 2;
  localparam int FREE_BITS       = FIFO_DEPTH_LOG2 + 1;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // CLOCKS
  // In scan shift tck drives both functional trees.
  logic core_clock;
  logic link_clock;

  clock_mux u_core_clock_mux (
    .func_clk    (core_clk),
    .test_clk    (tck),
    .select_test (test_mode),
    .clk         (core_clock)
  );

  clock_mux u_link_clock_mux (
    .func_clk    (link_clk),
    .test_clk    (tck),
    .select_test (test_mode),
    .clk         (link_clock)
  );

  // RESETS
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic link_reset_n;
  logic core_reset_link_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_link_reset_sync (
    .clk       (link_clock),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_reset_n)
  );

  // The core reset also enters link_clk, where it drops in_ready at once.
  reset_sync u_core_reset_link_sync (
    .clk       (link_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_link_n)
  );

  // The scan chain ends take their reset from this synchronizer. Nothing here
  // reads it, because the chains are stitched after placement. test_mode does
  // not bypass it, so trst_n still resets the chain ends in shift.
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_tap_reset_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (1'b0),
    .rst_n_out ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // WEST PORT AND INPUT FIFO
  logic                 input_push;
  logic [64:0]          input_push_data;
  logic                 input_fifo_open;
  logic [FREE_BITS-1:0] input_fifo_free;
  logic                 word_valid;
  logic [64:0]          word;
  logic                 word_ready;
  logic                 word_open;

  link_rx #(
    .FREE_BITS (FREE_BITS)
  ) u_link_rx (
    .clk        (link_clock),
    .rst_n      (link_reset_n),
    .core_rst_n (core_reset_link_n),
    .in_valid   (in_valid),
    .in_last    (in_last),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .push_valid (input_push),
    .push_data  (input_push_data),
    .fifo_open  (input_fifo_open),
    .fifo_free  (input_fifo_free)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH      (65),
    .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
  ) u_input_fifo (
    .test_mode (test_mode),
    .wr_clk   (link_clock),
    .wr_rst_n (link_reset_n),
    .wr_valid (input_push),
    .wr_data  (input_push_data),
    .wr_ready (),
    .wr_open  (input_fifo_open),
    .wr_free  (input_fifo_free),
    .rd_clk   (core_clock),
    .rd_rst_n (core_reset_n),
    .rd_valid (word_valid),
    .rd_data  (word),
    .rd_ready (word_ready),
    .rd_open  (word_open)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // PARSER
  logic                config_valid;
  logic [7:0]          config_address;
  logic [34:0]         config_value;
  logic                config_bad;
  logic [3:0]          rate_index;
  logic [6:0]          rate_magnitude;
  logic [13:0]         rate_shortened;
  logic [13:0]         rate_punctured;
  logic [5:0]          iteration_cap;
  logic [3:0]          reveal_rounds;
  logic [13:0]         reveal_block;
  logic [15:0]         reveal_timeout;
  logic [1:0]          offset_code;          // min-sum offset XOR 1
  logic                frame_slot_free;
  logic                frame_slot;
  logic                frame_open;
  frame_record_t       frame_record;
  logic [1:0]          frame_offset_code;
  logic                frame_commit;
  logic                frame_abort;
  logic [1:0]          table_slot;
  logic                table_open;
  logic                table_commit;
  logic [6:0]          table_entries;
  logic                table_abort;
  logic                stage_write;
  logic                stage_write_macro;
  logic [8:0]          stage_write_address;
  logic [31:0]         stage_write_data;
  logic [7:0]          reveal_tag;
  logic [3:0]          reveal_round;
  logic [13:0]         reveal_count;
  logic                reveal_match;
  logic [1:0]          reveal_match_core;
  logic                reveal_accept;
  logic                reveal_poison;
  logic                reveal_done;
  logic                reveal_unmatched;
  frame_record_t       reveal_record;
  logic [1:0]          reveal_offset_code;
  logic [13:0]         reveal_old;
  logic [13:0]         reveal_total;
  logic                forward_valid;
  logic [1:0]          forward_core;
  logic [31:0]         forward_data;
  logic                forward_last;
  logic                forward_ready;
  logic                parser_event_valid;
  logic [3:0]          parser_event_code;
  logic [7:0]          parser_event_tag;
  logic                parser_event_ready;
  logic                parser_idle;
  logic                input_enable;
  logic                bist_hold;
  logic                bist_clear;

  packet_parser u_parser (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .word_valid        (word_valid),
    .word_data         (word[63:0]),
    .word_last         (word[64]),
    .word_ready        (word_ready),
    .link_open         (word_open),
    .hold              (bist_hold || !input_enable),
    .config_valid      (config_valid),
    .config_address    (config_address),
    .config_value      (config_value),
    .config_bad        (config_bad),
    .rate_index        (rate_index),
    .rate_magnitude    (rate_magnitude),
    .rate_shortened    (rate_shortened),
    .rate_punctured    (rate_punctured),
    .iteration_cap     (iteration_cap),
    .reveal_rounds     (reveal_rounds),
    .reveal_block      (reveal_block),
    .reveal_timeout    (reveal_timeout),
    .offset_code       (offset_code),
    .frame_slot_free   (frame_slot_free),
    .frame_slot        (frame_slot),
    .frame_open        (frame_open),
    .frame_record      (frame_record),
    .frame_offset_code (frame_offset_code),
    .frame_commit      (frame_commit),
    .frame_abort       (frame_abort),
    .table_slot        (table_slot),
    .table_open        (table_open),
    .table_commit      (table_commit),
    .table_entries     (table_entries),
    .table_abort       (table_abort),
    .stage_write       (stage_write),
    .stage_macro       (stage_write_macro),
    .stage_address     (stage_write_address),
    .stage_data        (stage_write_data),
    .reveal_tag        (reveal_tag),
    .reveal_round      (reveal_round),
    .reveal_count      (reveal_count),
    .reveal_match      (reveal_match),
    .reveal_match_core (reveal_match_core),
    .reveal_accept     (reveal_accept),
    .reveal_poison     (reveal_poison),
    .reveal_done       (reveal_done),
    .reveal_unmatched  (reveal_unmatched),
    .reveal_record      (reveal_record),
    .reveal_offset_code (reveal_offset_code),
    .reveal_old        (reveal_old),
    .reveal_total      (reveal_total),
    .forward_valid     (forward_valid),
    .forward_core      (forward_core),
    .forward_data      (forward_data),
    .forward_last      (forward_last),
    .forward_ready     (forward_ready),
    .event_valid       (parser_event_valid),
    .event_code        (parser_event_code),
    .event_tag         (parser_event_tag),
    .event_ready       (parser_event_ready),
    .idle              (parser_idle)
  );

  // STAGING
  logic                staged_ready;
  logic                staged_slot;
  logic                view_slot;
  frame_record_t       view_record;
  logic [1:0]          view_offset_code;
  logic                view_table_valid;
  logic [1:0]          view_table;
  logic [6:0]          view_table_entries;
  logic                take;
  logic                release_slot;
  logic                release_index;
  logic                read;
  logic                read_macro;
  logic [8:0]          read_address;
  logic                read_grant;
  logic                table_reused;
  logic [1:0]          table_reused_slot;
  logic [1:0]          macro_req;
  logic [1:0]          macro_we;
  logic [8:0]          macro_address [2];
  logic [31:0]         macro_data;
  logic [31:0]         macro_read_data [2];
  logic                staging_idle;
  logic [1:0]          staged;

  frame_staging u_staging (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .clear              (bist_clear),
    .frame_slot_free    (frame_slot_free),
    .frame_slot         (frame_slot),
    .frame_open         (frame_open),
    .frame_record       (frame_record),
    .frame_offset_code  (frame_offset_code),
    .frame_commit       (frame_commit),
    .frame_abort        (frame_abort),
    .table_slot         (table_slot),
    .table_open         (table_open),
    .table_commit       (table_commit),
    .table_entries      (table_entries),
    .table_abort        (table_abort),
    .write              (stage_write),
    .write_macro        (stage_write_macro),
    .write_address      (stage_write_address),
    .write_data         (stage_write_data),
    .ready              (staged_ready),
    .ready_slot         (staged_slot),
    .view_slot          (view_slot),
    .view_record        (view_record),
    .view_offset_code   (view_offset_code),
    .view_table_valid   (view_table_valid),
    .view_table         (view_table),
    .view_table_entries (view_table_entries),
    .take               (take),
    .release_slot       (release_slot),
    .release_index      (release_index),
    .read               (read),
    .read_macro         (read_macro),
    .read_address       (read_address),
    .read_grant         (read_grant),
    .table_reused       (table_reused),
    .table_reused_slot  (table_reused_slot),
    .macro_req          (macro_req),
    .macro_we           (macro_we),
    .macro_address      (macro_address),
    .macro_data         (macro_data),
    .staged             (staged),
    .idle               (staging_idle)
  );

  logic        stage_bist_en;
  logic        stage_bist_req;
  logic        stage_bist_we;
  logic [8:0]  stage_bist_address;
  logic [31:0] stage_bist_data;

  sram_512x32 u_stage0 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .req        (macro_req[0]),
    .we         (macro_we[0]),
    .addr       (macro_address[0]),
    .wdata      (macro_data),
    .wmask      ({32{1'b1}}),
    .rdata      (macro_read_data[0]),
    .bist_en    (stage_bist_en),
    .bist_req   (stage_bist_req),
    .bist_we    (stage_bist_we),
    .bist_addr  (stage_bist_address),
    .bist_wdata (stage_bist_data)
  );

  sram_512x32 u_stage1 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .req        (macro_req[1]),
    .we         (macro_we[1]),
    .addr       (macro_address[1]),
    .wdata      (macro_data),
    .wmask      ({32{1'b1}}),
    .rdata      (macro_read_data[1]),
    .bist_en    (stage_bist_en),
    .bist_req   (stage_bist_req),
    .bist_we    (stage_bist_we),
    .bist_addr  (stage_bist_address),
    .bist_wdata (stage_bist_data)
  );

  // DISPATCHER
  logic [3:0]  core_free;
  logic [3:0]  core_table_lost;
  logic        assign_valid;
  logic [1:0]  assign_core;
  logic        dispatched;
  logic        dispatch_event_valid;
  logic [7:0]  dispatch_event_tag;
  logic        dispatch_event_ready;
  logic        job_valid;
  logic [1:0]  job_core;
  logic [31:0] job_data;
  logic        job_last;
  logic        job_ready;
  logic        dispatcher_idle;

  dispatcher u_dispatcher (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .clear              (bist_clear),
    .hold               (bist_hold),
    .ready              (staged_ready),
    .ready_slot         (staged_slot),
    .view_slot          (view_slot),
    .view_record        (view_record),
    .view_offset_code   (view_offset_code),
    .view_table_valid   (view_table_valid),
    .view_table         (view_table),
    .view_table_entries (view_table_entries),
    .take               (take),
    .release_slot       (release_slot),
    .release_index      (release_index),
    .read               (read),
    .read_macro         (read_macro),
    .read_address       (read_address),
    .read_grant         (read_grant),
    .read_data          (macro_read_data),
    .table_reused       (table_reused),
    .table_reused_slot  (table_reused_slot),
    .core_free          (core_free),
    .core_table_lost    (core_table_lost),
    .assign_valid       (assign_valid),
    .assign_core        (assign_core),
    .dispatched         (dispatched),
    .event_valid        (dispatch_event_valid),
    .event_tag          (dispatch_event_tag),
    .event_ready        (dispatch_event_ready),
    .job_valid          (job_valid),
    .job_core           (job_core),
    .job_data           (job_data),
    .job_last           (job_last),
    .job_ready          (job_ready),
    .idle               (dispatcher_idle)
  );

  // CONTROLLER
  logic        result_done;
  logic [1:0]  result_core;
  logic [3:0]  result_outcome;
  logic [7:0]  result_stalls;
  logic [7:0]  core_tag [4];
  logic [3:0]  core_rounds [4];
  logic [3:0]  core_poisoned;
  logic [7:0]  released;
  logic        packet_valid;
  logic [63:0] packet_data;
  logic        packet_ready;
  logic        controller_idle;
  logic        link_open;

  recon_controller u_controller (
    .clk                  (core_clock),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .clear                (bist_clear),
    .config_valid         (config_valid),
    .config_address       (config_address),
    .config_value         (config_value),
    .config_bad           (config_bad),
    .rate_index           (rate_index),
    .rate_magnitude       (rate_magnitude),
    .rate_shortened       (rate_shortened),
    .rate_punctured       (rate_punctured),
    .iteration_cap        (iteration_cap),
    .reveal_rounds        (reveal_rounds),
    .reveal_block         (reveal_block),
    .reveal_timeout       (reveal_timeout),
    .offset_code          (offset_code),
    .parser_event_valid   (parser_event_valid),
    .parser_event_code    (parser_event_code),
    .parser_event_tag     (parser_event_tag),
    .parser_event_ready   (parser_event_ready),
    .reveal_tag           (reveal_tag),
    .reveal_round         (reveal_round),
    .reveal_count         (reveal_count),
    .reveal_match         (reveal_match),
    .reveal_match_core    (reveal_match_core),
    .reveal_accept        (reveal_accept),
    .reveal_poison        (reveal_poison),
    .reveal_done          (reveal_done),
    .reveal_unmatched     (reveal_unmatched),
    .forward_core         (forward_core),
    .reveal_record        (reveal_record),
    .reveal_offset_code   (reveal_offset_code),
    .reveal_old           (reveal_old),
    .reveal_total         (reveal_total),
    .input_enable         (input_enable),
    .core_free            (core_free),
    .core_table_lost      (core_table_lost),
    .assign_valid         (assign_valid),
    .assign_core          (assign_core),
    .assign_record        (view_record),
    .assign_offset_code   (view_offset_code),
    .dispatched           (dispatched),
    .dispatch_event_valid (dispatch_event_valid),
    .dispatch_event_tag   (dispatch_event_tag),
    .dispatch_event_ready (dispatch_event_ready),
    .result_done          (result_done),
    .result_core          (result_core),
    .result_outcome       (result_outcome),
    .result_stalls        (result_stalls),
    .core_tag             (core_tag),
    .core_rounds          (core_rounds),
    .core_poisoned        (core_poisoned),
    .released             (released),
    .link_open            (link_open),
    .staged               (staged),
    .packet_valid         (packet_valid),
    .packet_data          (packet_data),
    .packet_ready         (packet_ready),
    .idle                 (controller_idle)
  );

  // LOAD AND RESULT CHANNELS
  // The dispatcher and the reveal path never serve the same core at once,
  // because a core waiting for reveal data is not free.
  logic [3:0]  load_valid;
  logic [32:0] load_word [4];
  logic [3:0]  load_ready;
  logic [3:0]  ld_valid;
  logic [31:0] ld_data [4];
  logic [3:0]  ld_last;
  logic [3:0]  ld_ready;
  logic [3:0]  rs_valid;
  logic [31:0] rs_data [4];
  logic [3:0]  rs_last;
  logic [3:0]  rs_ready;
  logic [3:0]  result_valid;
  logic [31:0] result_data [4];
  logic [3:0]  result_last;
  logic [3:0]  result_ready;
  logic        core_bist_start;
  logic [11:0] core_bist_range;
  logic        core_bist_inject;
  logic [3:0]  core_bist_done;
  logic [3:0]  core_bist_fail;

  assign job_ready     = load_ready[job_core];
  assign forward_ready = load_ready[forward_core];

  for (genvar i = 0; i < 4; i++) begin : g_core
    logic job_here;

    assign job_here      = job_valid && job_core == 2'(i);
    assign load_valid[i] = job_here || (forward_valid && forward_core == 2'(i));
    assign load_word[i]  = job_here ? {job_last, job_data} : {forward_last, forward_data};

    skid_buffer #(
      .WIDTH (33)
    ) u_load (
      .clk       (core_clock),
      .rst_n     (core_reset_n),
      .test_mode (test_mode),
      .in_valid  (load_valid[i]),
      .in_data   (load_word[i]),
      .in_ready  (load_ready[i]),
      .out_valid (ld_valid[i]),
      .out_data  ({ld_last[i], ld_data[i]}),
      .out_ready (ld_ready[i])
    );

    skid_buffer #(
      .WIDTH (33)
    ) u_result (
      .clk       (core_clock),
      .rst_n     (core_reset_n),
      .test_mode (test_mode),
      .in_valid  (rs_valid[i]),
      .in_data   ({rs_last[i], rs_data[i]}),
      .in_ready  (rs_ready[i]),
      .out_valid (result_valid[i]),
      .out_data  ({result_last[i], result_data[i]}),
      .out_ready (result_ready[i])
    );
  end

  /* verilator lint_off PINCONNECTEMPTY */
  ldpc_core u_core0 (
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .ld_valid    (ld_valid[0]),
    .ld_ready    (ld_ready[0]),
    .ld_data     (ld_data[0]),
    .ld_last     (ld_last[0]),
    .rs_valid    (rs_valid[0]),
    .rs_ready    (rs_ready[0]),
    .rs_data     (rs_data[0]),
    .rs_last     (rs_last[0]),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (),
    .bist_start  (core_bist_start),
    .bist_range  (core_bist_range),
    .bist_inject (core_bist_inject),
    .bist_done   (core_bist_done[0]),
    .bist_fail   (core_bist_fail[0])
  );

  ldpc_core u_core1 (
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .ld_valid    (ld_valid[1]),
    .ld_ready    (ld_ready[1]),
    .ld_data     (ld_data[1]),
    .ld_last     (ld_last[1]),
    .rs_valid    (rs_valid[1]),
    .rs_ready    (rs_ready[1]),
    .rs_data     (rs_data[1]),
    .rs_last     (rs_last[1]),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (),
    .bist_start  (core_bist_start),
    .bist_range  (core_bist_range),
    .bist_inject (core_bist_inject),
    .bist_done   (core_bist_done[1]),
    .bist_fail   (core_bist_fail[1])
  );

  ldpc_core u_core2 (
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .ld_valid    (ld_valid[2]),
    .ld_ready    (ld_ready[2]),
    .ld_data     (ld_data[2]),
    .ld_last     (ld_last[2]),
    .rs_valid    (rs_valid[2]),
    .rs_ready    (rs_ready[2]),
    .rs_data     (rs_data[2]),
    .rs_last     (rs_last[2]),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (),
    .bist_start  (core_bist_start),
    .bist_range  (core_bist_range),
    .bist_inject (core_bist_inject),
    .bist_done   (core_bist_done[2]),
    .bist_fail   (core_bist_fail[2])
  );

  ldpc_core u_core3 (
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .ld_valid    (ld_valid[3]),
    .ld_ready    (ld_ready[3]),
    .ld_data     (ld_data[3]),
    .ld_last     (ld_last[3]),
    .rs_valid    (rs_valid[3]),
    .rs_ready    (rs_ready[3]),
    .rs_data     (rs_data[3]),
    .rs_last     (rs_last[3]),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (),
    .bist_start  (core_bist_start),
    .bist_range  (core_bist_range),
    .bist_inject (core_bist_inject),
    .bist_done   (core_bist_done[3]),
    .bist_fail   (core_bist_fail[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // RESULT ARBITER AND OUTPUT FIFO
  logic                 output_push;
  logic [64:0]          output_push_data;
  logic                 output_push_ready;
  logic                 output_fifo_open;
  logic                 output_pop_valid;
  logic [64:0]          output_pop_data;
  logic                 output_pop_ready;
  logic                 output_pop_open;

  result_arbiter u_arbiter (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_last    (result_last),
    .result_ready   (result_ready),
    .packet_valid   (packet_valid),
    .packet_data    (packet_data),
    .packet_ready   (packet_ready),
    .core_tag       (core_tag),
    .core_rounds    (core_rounds),
    .core_poisoned  (core_poisoned),
    .released       (released),
    .result_done    (result_done),
    .result_core    (result_core),
    .result_outcome (result_outcome),
    .result_stalls  (result_stalls),
    .push_valid     (output_push),
    .push_data      (output_push_data),
    .push_ready     (output_push_ready),
    .fifo_open      (output_fifo_open)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH      (65),
    .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
  ) u_output_fifo (
    .test_mode (test_mode),
    .wr_clk   (core_clock),
    .wr_rst_n (core_reset_n),
    .wr_valid (output_push),
    .wr_data  (output_push_data),
    .wr_ready (output_push_ready),
    .wr_open  (output_fifo_open),
    .wr_free  (),
    .rd_clk   (link_clock),
    .rd_rst_n (link_reset_n),
    .rd_valid (output_pop_valid),
    .rd_data  (output_pop_data),
    .rd_ready (output_pop_ready),
    .rd_open  (output_pop_open)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign link_open = word_open && output_fifo_open;

  link_tx u_link_tx (
    .clk        (link_clock),
    .rst_n      (link_reset_n),
    .core_rst_n (core_reset_link_n),
    .pop_valid  (output_pop_valid),
    .pop_data   (output_pop_data),
    .pop_ready  (output_pop_ready),
    .fifo_open  (output_pop_open),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_abort  (out_abort),
    .out_data   (out_data),
    .out_ready  (out_ready)
  );

  // TEST ACCESS AND MEMORY BIST
  logic [13:0] mbist_control;
  logic        bist_busy;
  logic        bist_finished;
  logic        bist_failed;
  logic        bist_refused;
  logic [3:0]  bist_core_failed;
  logic        bist_stage_failed;
  logic        stage_bist_start;
  logic        stage_bist_done;
  logic [1:0]  stage_bist_fail;

  // The TAP is released straight from trst_n, so that it follows TMS from the
  // first tck edge. TMS is 1 while trst_n rises, so the state machine and its
  // registers load their reset values at that edge whatever its timing, and
  // the status synchronizers sample a foreign level anyway. The TAP is off the
  // scan chains, and test_mode leaves its reset alone.
  jtag_tap u_tap (
    .tck          (tck),
    .rst_n        (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .control      (mbist_control),
    .status_async ({bist_stage_failed, bist_core_failed, bist_refused,
                    bist_failed, bist_finished, bist_busy})
  );

  bist_control u_bist_control (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .request        (mbist_control[0]),
    .request_range  (mbist_control[13:2]),
    .request_inject (mbist_control[1]),
    .block_idle     (parser_idle && staging_idle && dispatcher_idle && controller_idle),
    .hold           (bist_hold),
    .clear          (bist_clear),
    .core_start     (core_bist_start),
    .core_range     (core_bist_range),
    .core_inject    (core_bist_inject),
    .core_done      (core_bist_done),
    .core_fail      (core_bist_fail),
    .stage_start    (stage_bist_start),
    .stage_done     (stage_bist_done),
    .stage_fail     (stage_bist_fail),
    .busy           (bist_busy),
    .finished       (bist_finished),
    .failed         (bist_failed),
    .refused        (bist_refused),
    .core_failed    (bist_core_failed),
    .stage_failed   (bist_stage_failed)
  );

  stage_bist u_stage_bist (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .start        (stage_bist_start),
    .range        (core_bist_range),
    .inject       (core_bist_inject),
    .done         (stage_bist_done),
    .fail         (stage_bist_fail),
    .bist_en      (stage_bist_en),
    .bist_req     (stage_bist_req),
    .bist_we      (stage_bist_we),
    .bist_address (stage_bist_address),
    .bist_data    (stage_bist_data),
    .read_data    (macro_read_data)
  );

endmodule

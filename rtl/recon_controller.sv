// Reconciliation controller: registers, per-core frame records, reveal rounds and status packets.
module recon_controller
  import seashore_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                clear,

  // configuration
  input  logic                config_valid,
  input  logic [7:0]          config_address,
  input  logic [34:0]         config_value,
  output logic                config_bad,
  input  logic [3:0]          rate_index,
  output logic [6:0]          rate_magnitude,
  output logic [13:0]         rate_shortened,
  output logic [13:0]         rate_punctured,
  output logic [5:0]          iteration_cap,
  output logic [3:0]          reveal_rounds,
  output logic [13:0]         reveal_block,
  output logic [15:0]         reveal_timeout,
  output logic [1:0]          offset_code,     // min-sum offset XOR 1

  // parser
  input  logic                parser_event_valid,
  input  logic [3:0]          parser_event_code,
  input  logic [7:0]          parser_event_tag,
  output logic                parser_event_ready,
  input  logic [7:0]          reveal_tag,
  input  logic [3:0]          reveal_round,
  input  logic [13:0]         reveal_count,
  output logic                reveal_match,
  output logic [1:0]          reveal_match_core,
  input  logic                reveal_accept,
  input  logic                reveal_poison,
  input  logic                reveal_done,
  input  logic                reveal_unmatched,
  input  logic [1:0]          forward_core,
  output frame_record_t       reveal_record,
  output logic [1:0]          reveal_offset_code,
  output logic [13:0]         reveal_old,
  output logic [13:0]         reveal_total,
  output logic                input_enable,

  // dispatcher
  output logic [3:0]          core_free,
  output logic [3:0]          core_table_lost,
  input  logic                assign_valid,
  input  logic [1:0]          assign_core,
  input  frame_record_t       assign_record,
  input  logic [1:0]          assign_offset_code,
  input  logic                dispatched,
  input  logic                dispatch_event_valid,
  input  logic [7:0]          dispatch_event_tag,
  output logic                dispatch_event_ready,

  // result arbiter
  input  logic                result_done,
  input  logic [1:0]          result_core,
  input  logic [3:0]          result_outcome,
  input  logic [7:0]          result_stalls,
  output logic [7:0]          core_tag [4],
  output logic [3:0]          core_rounds [4],
  output logic [3:0]          core_poisoned,
  output logic [7:0]          released,

  // link side and staging
  input  logic                link_open,       // both FIFOs open
  input  logic [1:0]          staged,

  // status and request packets
  output logic                packet_valid,
  output logic [63:0]         packet_data,
  input  logic                packet_ready,

  output logic                idle
);

  // REGISTERS
  logic [6:0]  rate_magnitude_table [16];
  logic [13:0] rate_shortened_table [16];
  logic [13:0] rate_punctured_table [16];
  logic [5:0]  cap_register;
  logic [3:0]  rounds_register;
  logic [13:0] block_register;
  logic [15:0] timeout_register;
  logic [1:0]  offset_register;         // min-sum offset XOR 1
  logic [14:0] config_sum;

  assign config_sum = {1'b0, config_value[27:14]} + {1'b0, config_value[13:0]};

  always_comb begin
    config_bad = 1'b1;
    if (config_address < 8'h10)
      config_bad = (config_value[34:28] == 7'd0) || (config_sum > {1'b0, FRAME_BITS});
    else if (config_address == 8'h40)
      config_bad = (config_value[34:6] != '0) || (config_value[5:0] == 6'd0);
    else if (config_address == 8'h41)
      config_bad = config_value[34:4] != '0;
    else if (config_address == 8'h42)
      config_bad = (config_value[34:14] != '0) || (config_value[13:0] == 14'd0)
                   || (config_value[13:0] > FRAME_BITS);
    else if (config_address == 8'h43)
      config_bad = (config_value[34:16] != '0) || (config_value[15:0] == 16'd0);
    else if (config_address == 8'h44)
      config_bad = config_value[34:2] != '0;
  end

  logic config_write;

  assign config_write = config_valid && !config_bad;

  // Each rate-table entry has its own clock gate in place of a write enable.
  for (genvar e = 0; e < 16; e++) begin : g_rate
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (config_write && config_address == 8'(e)),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    logic [6:0]  magnitude;
    logic [13:0] shortened;
    logic [13:0] punctured;

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        magnitude <= 7'd3;
        shortened <= '0;
        punctured <= '0;
      end else begin
        magnitude <= config_value[34:28];
        shortened <= config_value[27:14];
        punctured <= config_value[13:0];
      end
    end

    assign rate_magnitude_table[e] = magnitude;
    assign rate_shortened_table[e] = shortened;
    assign rate_punctured_table[e] = punctured;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_register     <= 6'd10;
      rounds_register  <= 4'd2;
      block_register   <= 14'd256;
      timeout_register <= 16'd1024;
    end else if (config_write) begin
      if (config_address == 8'h40)
        cap_register <= config_value[5:0];
      if (config_address == 8'h41)
        rounds_register <= config_value[3:0];
      if (config_address == 8'h42)
        block_register <= config_value[13:0];
      if (config_address == 8'h43)
        timeout_register <= config_value[15:0];
    end
  end

  assign rate_magnitude = rate_magnitude_table[rate_index];
  assign rate_shortened = rate_shortened_table[rate_index];
  assign rate_punctured = rate_punctured_table[rate_index];
  assign iteration_cap  = cap_register;
  assign reveal_rounds  = rounds_register;
  assign reveal_block   = block_register;
  assign reveal_timeout = timeout_register;

  // The offset is held as offset XOR 1, so that its reset value of 1 is
  // carried as zeros.
  logic offset_write;

  assign offset_write = config_write && config_address == 8'h44;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      offset_register <= '0;
    else if (offset_write)
      offset_register <= config_value[1:0] ^ 2'b01;
  end

  assign offset_code = offset_register;

  // CORE RECORDS
  typedef enum logic [2:0] {
    C_FREE,
    C_BUSY,
    C_REPORT,
    C_WAIT,
    C_REVEAL
  } core_state_t;

  core_state_t [3:0]      core_state;
  frame_record_t          record [4];
  logic [1:0]             record_offset [4];   // min-sum offset XOR 1
  logic [3:0][13:0]       revealed_old;
  logic [3:0][13:0]       revealed;
  logic [3:0][13:0]       next_start;
  logic [3:0][13:0]       request_count;
  logic [3:0][3:0]        rounds_used;
  logic [3:0]             poisoned;
  logic [3:0][3:0]        report_code;
  logic [3:0]             report_request;
  logic [3:0][7:0]        report_stalls;
  logic [3:0][16:0]       waited;
  logic [9:0]             prescaler;
  logic                   tick;

  // Time-outs count whole units of 1,024 cycles after the request is selected,
  // so a request never expires early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      prescaler <= '0;
    else
      prescaler <= prescaler + 10'd1;
  end

  assign tick = prescaler == 10'h3FF;

  // REVEAL MATCH
  always_comb begin
    reveal_match      = 1'b0;
    reveal_match_core = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (core_state[i] == C_WAIT && record[i].tag == reveal_tag
          && rounds_used[i] + 4'd1 == reveal_round && request_count[i] == reveal_count) begin
        reveal_match      = 1'b1;
        reveal_match_core = 2'(i);
      end
    end
  end

  assign reveal_record      = record[forward_core];
  assign reveal_offset_code = record_offset[forward_core];
  assign reveal_old         = revealed_old[forward_core];
  assign reveal_total       = revealed[forward_core];

  // RESULT DECISION
  // The arbiter's event is registered first, which keeps its round-robin
  // choice out of the request arithmetic.
  logic        done_valid;
  logic [1:0]  done_core;
  logic [3:0]  done_outcome;
  logic [7:0]  done_stalls;
  logic [13:0] remaining;
  logic [13:0] result_count;
  logic        result_request;
  logic [3:0]  result_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid   <= 1'b0;
      done_core    <= '0;
      done_outcome <= '0;
      done_stalls  <= '0;
    end else begin
      done_valid   <= result_done;
      done_core    <= result_core;
      done_outcome <= result_outcome;
      done_stalls  <= result_stalls;
    end
  end

  assign remaining    = FRAME_BITS - next_start[done_core];
  assign result_count = (record[done_core].block < remaining) ? record[done_core].block : remaining;

  always_comb begin
    result_request = 1'b0;
    result_code    = STATUS_DECODE_FAILED;
    case (done_outcome)
      OUTCOME_SUCCESS: result_code = STATUS_DECODE_FAILED;
      OUTCOME_FAILED: begin
        result_request = !poisoned[done_core]
                         && rounds_used[done_core] < record[done_core].rounds
                         && next_start[done_core] < FRAME_BITS;
      end
      OUTCOME_WATCHDOG: result_code = STATUS_WATCHDOG;
      OUTCOME_NO_TABLE: result_code = STATUS_NO_TABLE;
      default: ;
    endcase
  end

  // PACKET SELECTION
  // Selected items wait in one register, then the word is built with the
  // counts as they stand after the selection took effect.
  logic        resync_pending;
  logic        resync_sent;
  logic        stale_event;             // parser event from before the last RESYNC
  logic        credit_pending;
  logic [7:0]  unmatched;
  logic        selected_valid;
  logic        selected_request;
  logic [7:0]  selected_tag;
  logic [3:0]  selected_code;
  logic [3:0]  selected_round;
  logic [13:0] selected_count;
  logic [13:0] selected_start;
  logic [7:0]  selected_stalls;
  logic        selected_resync;
  logic        packet_resync;
  logic        load_packet;
  logic        select;
  logic [3:0]  report_ready;
  logic        have_report;
  logic [1:0]  report_core;
  logic        pick_resync;
  logic        pick_parser;
  logic        pick_dispatch;
  logic        pick_report;
  logic        pick_credit;
  logic        parser_release;
  logic [1:0]  release_count;

  assign load_packet = selected_valid && (!packet_valid || packet_ready);
  assign select      = !selected_valid || load_packet;

  always_comb begin
    have_report = 1'b0;
    report_core = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      report_ready[i] = core_state[i] == C_REPORT;
      if (report_ready[i]) begin
        have_report = 1'b1;
        report_core = 2'(i);
      end
    end
  end

  assign pick_resync   = select && resync_pending && link_open;
  assign pick_parser   = select && !resync_pending && parser_event_valid;
  assign pick_dispatch = select && !resync_pending && !parser_event_valid && dispatch_event_valid;
  assign pick_report   = select && !resync_pending && !parser_event_valid && !dispatch_event_valid
                         && have_report;
  assign pick_credit   = select && !resync_pending && !parser_event_valid && !dispatch_event_valid
                         && !have_report && credit_pending;

  assign parser_event_ready   = pick_parser;
  assign dispatch_event_ready = pick_dispatch;
  assign parser_release       = pick_parser && !stale_event
                                && (parser_event_code == STATUS_NO_CREDIT
                                    || parser_event_code == STATUS_BAD_FRAME);
  assign release_count        = 2'(dispatched) + 2'(parser_release) + 2'(pick_dispatch);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_pending   <= 1'b1;
      resync_sent      <= 1'b0;
      stale_event      <= 1'b0;
      credit_pending   <= 1'b0;
      released         <= '0;
      unmatched        <= '0;
      selected_valid   <= 1'b0;
      selected_request <= 1'b0;
      selected_resync  <= 1'b0;
      selected_tag     <= '0;
      selected_code    <= '0;
      selected_round   <= '0;
      selected_count   <= '0;
      selected_start   <= '0;
      selected_stalls  <= '0;
      packet_valid     <= 1'b0;
      packet_resync    <= 1'b0;
      packet_data      <= '0;
    end else begin
      // counts
      // Every restart, a link reset alone included, begins a new count at
      // RESYNC with released at minus the frames still staged. The parser
      // event waiting then belongs to the old count, so its release is not
      // added.
      if (clear || !link_open) begin
        resync_pending <= 1'b1;
        resync_sent    <= 1'b0;
      end else begin
        if (pick_resync)
          resync_pending <= 1'b0;
        if (packet_valid && packet_ready && packet_resync && !(selected_valid && selected_resync))
          resync_sent <= 1'b1;
      end

      if (clear) begin
        released       <= '0;
        unmatched      <= '0;
        credit_pending <= 1'b0;
      end else if (pick_resync) begin
        released       <= 8'(dispatched) - 8'(staged);
        unmatched      <= '0;
        credit_pending <= 1'b0;
        stale_event    <= parser_event_valid;
      end else begin
        released <= released + 8'(release_count);
        if (release_count != 2'd0)
          credit_pending <= 1'b1;
        else if (pick_credit)
          credit_pending <= 1'b0;
        if (reveal_unmatched)
          unmatched <= unmatched + 8'd1;
        if (pick_parser)
          stale_event <= 1'b0;
      end

      // selection
      if (select) begin
        selected_valid   <= pick_resync || pick_parser || pick_dispatch || pick_report || pick_credit;
        selected_request <= pick_report && report_request[report_core];
        selected_resync  <= pick_resync;
        selected_round   <= rounds_used[report_core] + 4'd1;
        selected_count   <= request_count[report_core];
        selected_start   <= next_start[report_core];
        selected_stalls  <= pick_report ? report_stalls[report_core] : 8'd0;
        if (pick_parser) begin
          selected_tag  <= parser_event_tag;
          selected_code <= parser_event_code;
        end else if (pick_dispatch) begin
          selected_tag  <= dispatch_event_tag;
          selected_code <= STATUS_NO_TABLE;
        end else if (pick_report) begin
          selected_tag  <= record[report_core].tag;
          selected_code <= report_code[report_core];
        end else begin
          selected_tag  <= '0;
          selected_code <= pick_resync ? STATUS_RESYNC : STATUS_CREDIT;
        end
      end

      // packet word
      if (load_packet) begin
        packet_valid  <= 1'b1;
        packet_resync <= selected_resync;
        if (selected_request)
          packet_data <= {OUTPUT_REQUEST, selected_tag, selected_round, selected_count,
                          6'd0, selected_start, 14'd0};
        else
          packet_data <= {OUTPUT_STATUS, selected_tag, selected_code, 6'd0,
                          released, unmatched, selected_stalls, 18'd0};
      end else if (packet_ready) begin
        packet_valid <= 1'b0;
      end
    end
  end

  assign input_enable = resync_sent;

  // CORE STATE
  // The sums that follow a new frame or a reveal match are taken one cycle
  // later from registered operands, which keeps the header compare and the
  // adders out of one cycle. Nothing reads them sooner, because the reveal
  // job sends R_old and R in its third word at the earliest.
  logic        assign_pending;
  logic [1:0]  assign_pending_core;
  logic        reveal_pending;
  logic [1:0]  reveal_pending_core;
  logic [13:0] reveal_pending_count;
  logic [13:0] revealed_sum;
  logic [13:0] start_sum;
  logic [13:0] first_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assign_pending       <= 1'b0;
      assign_pending_core  <= '0;
      reveal_pending       <= 1'b0;
      reveal_pending_core  <= '0;
      reveal_pending_count <= '0;
    end else begin
      assign_pending       <= assign_valid;
      assign_pending_core  <= assign_core;
      reveal_pending       <= reveal_accept;
      reveal_pending_core  <= reveal_match_core;
      reveal_pending_count <= reveal_count;
    end
  end

  assign revealed_sum = revealed[reveal_pending_core] + reveal_pending_count;
  assign start_sum    = next_start[reveal_pending_core] + reveal_pending_count;
  assign first_start  = record[assign_pending_core].punctured + record[assign_pending_core].shortened;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        core_state[i]     <= C_FREE;
        revealed_old[i]   <= '0;
        revealed[i]       <= '0;
        next_start[i]     <= '0;
        request_count[i]  <= '0;
        rounds_used[i]    <= '0;
        report_code[i]    <= '0;
        report_stalls[i]  <= '0;
        waited[i]         <= '0;
      end
      poisoned       <= '0;
      report_request <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (assign_pending && assign_pending_core == 2'(i)) begin
          revealed_old[i] <= '0;
          revealed[i]     <= '0;
          next_start[i]   <= first_start;
        end
        if (reveal_pending && reveal_pending_core == 2'(i)) begin
          revealed_old[i] <= revealed[i];
          revealed[i]     <= revealed_sum;
          next_start[i]   <= start_sum;
        end

        case (core_state[i])
          C_WAIT: begin
            if (tick)
              waited[i] <= waited[i] + 17'd1;
            if (reveal_accept && reveal_match_core == 2'(i)) begin
              core_state[i]  <= C_REVEAL;
              rounds_used[i] <= rounds_used[i] + 4'd1;
            end else if (waited[i] > {1'b0, record[i].timeout}) begin
              core_state[i]     <= C_REPORT;
              report_request[i] <= 1'b0;
              report_code[i]    <= STATUS_REVEAL_TIMEOUT;
              report_stalls[i]  <= 8'd0;
            end
          end
          C_REVEAL: begin
            if (reveal_poison && forward_core == 2'(i))
              poisoned[i] <= 1'b1;
            if (reveal_done && forward_core == 2'(i))
              core_state[i] <= C_BUSY;
          end
          C_REPORT: begin
            if (pick_report && report_core == 2'(i)) begin
              core_state[i] <= report_request[i] ? C_WAIT : C_FREE;
              waited[i]     <= '0;
            end
          end
          C_BUSY: begin
            if (done_valid && done_core == 2'(i)) begin
              if (done_outcome == OUTCOME_SUCCESS && !poisoned[i]) begin
                core_state[i] <= C_FREE;
              end else begin
                core_state[i]     <= C_REPORT;
                report_request[i] <= result_request;
                report_code[i]    <= result_code;
                report_stalls[i]  <= (result_code == STATUS_DECODE_FAILED || result_code == STATUS_WATCHDOG)
                                     ? done_stalls : 8'd0;
                request_count[i]  <= result_count;
              end
            end
          end
          default: begin
            if (assign_valid && assign_core == 2'(i)) begin
              core_state[i]  <= C_BUSY;
              rounds_used[i] <= '0;
              poisoned[i]    <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_record
    logic record_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (assign_valid && assign_core == 2'(i)),
      .test_enable (test_mode),
      .gated_clk   (record_clock)
    );

    frame_record_t value;

    always_ff @(posedge record_clock)
      value <= assign_record;

    assign record[i] = value;

    // Unlike the record, the offset has a reset, so that it holds the reset
    // offset's zeros from reset on.
    logic [1:0] offset;

    always_ff @(posedge record_clock or negedge rst_n) begin
      if (!rst_n)
        offset <= '0;
      else
        offset <= assign_offset_code;
    end

    assign record_offset[i] = offset;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      core_free[i]       = core_state[i] == C_FREE;
      core_tag[i]        = record[i].tag;
      core_rounds[i]     = rounds_used[i];
      core_table_lost[i] = done_valid && done_core == 2'(i) && done_outcome == OUTCOME_NO_TABLE;
    end
  end

  assign core_poisoned = poisoned;
  assign idle          = core_free == 4'hF;

endmodule

// Job sequencer of the decoder core: headers, table, reveal bits, engine run and status.
module ldpc_load_control (
  input  logic         clk,
  input  logic         rst_n,

  // load words
  input  logic         head_valid,
  input  logic [31:0]  head_data,
  input  logic         head_last,
  output logic         head_pop,

  // result words
  output logic         result_valid,
  output logic [31:0]  result_data,
  output logic         result_last,
  input  logic         result_pop,

  // BIST
  input  logic         bist_request,
  output logic         bist_go,
  input  logic         bist_busy,

  // corner-turn traffic
  output logic         start_frame,
  output logic         start_reinit,
  output logic         start_unload,
  input  logic         stream_finished,
  input  logic         stream_pop,
  input  logic         stream_valid,
  input  logic [31:0]  stream_data,
  input  logic         stream_last,

  // index lanes
  output logic         lanes_ready,
  output logic         lane_clear,
  output logic         lane_spread,
  output logic         lane_add,
  output logic [3:0]   lane_stage,
  output logic [13:0]  lane_step_value,
  input  logic         lane_step,
  input  logic         lane_wrap,
  input  logic         lane_wrap_next,
  output logic [13:0]  punctured_end,
  output logic [14:0]  shortened_end,
  output logic [14:0]  revealed_end,
  output logic [6:0]   magnitude,

  // engine
  output logic         engine_start,
  output logic [5:0]   engine_iter_cap,
  output logic [1:0]   engine_offset_code,   // min-sum offset XOR 1
  output logic         engine_select,
  input  logic         engine_done,
  input  logic         engine_success,
  input  logic         engine_watchdog,
  input  logic [5:0]   engine_iterations,
  input  logic [7:0]   engine_stalls,

  // u_ctrl writes for the table and reveal bits
  output logic         ctrl_req,
  output logic [8:0]   ctrl_addr,
  output logic [31:0]  ctrl_wdata,
  output logic [31:0]  ctrl_wmask
);

  localparam logic [14:0] MODULUS = 15'd9216;

  localparam logic [3:0] JOB_TABLE  = 4'd1;
  localparam logic [3:0] JOB_FRAME  = 4'd2;
  localparam logic [3:0] JOB_REVEAL = 4'd3;

  localparam logic [3:0] OUTCOME_SUCCESS  = 4'd0;
  localparam logic [3:0] OUTCOME_FAILED   = 4'd1;
  localparam logic [3:0] OUTCOME_WATCHDOG = 4'd2;
  localparam logic [3:0] OUTCOME_NO_TABLE = 4'd3;

  typedef enum logic [3:0] {
    S_IDLE,
    S_TABLE,
    S_HEADER,
    S_LOAD,
    S_REVEAL_MULTIPLY,
    S_REVEAL_BITS,
    S_DRAIN,
    S_REINIT,
    S_START,
    S_RUN,
    S_STATUS,
    S_UNLOAD,
    S_BIST
  } state_t;

  typedef enum logic [1:0] {
    AFTER_IDLE,
    AFTER_STATUS,
    AFTER_REINIT,
    AFTER_START
  } after_t;

  state_t      state;
  after_t      after_drain;
  logic        last_seen;          // the job's last word has been popped

  // JOB HEADER
  logic        reveal_job;
  logic [2:0]  header_index;
  logic [7:0]  tag;
  logic [5:0]  iter_cap;
  logic [13:0] reveal_count;       // R - R_old
  logic [14:0] reveal_start;       // P + S + R_old
  logic [13:0] offset_b;
  logic [13:0] factor_a;
  logic [13:0] factor_a_inv;

  // RESULT
  logic [3:0]  outcome;
  logic [5:0]  iterations;
  logic [7:0]  stalls;

  // TABLE CHECK
  logic        table_valid;
  logic        table_error;
  logic [6:0]  entry_count;
  logic [4:0]  layer_edges;
  logic [2:0]  layer_ends;
  logic [23:0] layer_blocks;

  // REVEAL BITS
  logic [4:0]  bit_index;
  logic        reveal_loaded;      // the first product has been started
  logic        reveal_write;
  logic        reveal_word_end;

  // MULTIPLIER
  logic        multiply_load;
  logic        multiply_step;
  logic        multiply_double;
  logic [13:0] multiply_acc_in;
  logic [13:0] multiply_x_in;
  logic [14:0] multiply_y_in;
  logic        multiply_busy;
  logic [13:0] multiply_acc;
  logic [13:0] multiply_x_next;

  ldpc_init_multiplier u_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .load   (multiply_load),
    .step   (multiply_step),
    .double (multiply_double),
    .acc_in (multiply_acc_in),
    .x_in   (multiply_x_in),
    .y_in   (multiply_y_in),
    .busy   (multiply_busy),
    .acc    (multiply_acc),
    .x_next (multiply_x_next)
  );

  // SETUP OF THE INDEX LANES
  // Lane i starts at A_inv (24 i - B). The lanes are cleared while the
  // multiplier takes A_inv (9216 - B), and at multiplier step k lane i adds
  // 2^k A_inv where bit k of 24 i is set. The product is then added to every
  // lane, and 361 A_inv for the block wrap stays in the accumulator.
  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_LOAD,
    SETUP_SPREAD,
    SETUP_BASE_WAIT,
    SETUP_BASE_ADD,
    SETUP_WRAP,
    SETUP_WRAP_WAIT,
    SETUP_DONE
  } setup_t;

  setup_t      setup;
  logic [3:0]  spread_stage;
  logic        setup_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup        <= SETUP_IDLE;
      spread_stage <= 4'd0;
    end else begin
      case (setup)
        SETUP_LOAD: begin
          setup        <= SETUP_SPREAD;
          spread_stage <= 4'd0;
        end
        SETUP_SPREAD: begin
          spread_stage <= spread_stage + 4'd1;
          if (spread_stage == 4'd8)
            setup <= SETUP_BASE_WAIT;
        end
        SETUP_BASE_WAIT: if (!multiply_busy) setup <= SETUP_BASE_ADD;
        SETUP_BASE_ADD:  setup <= SETUP_WRAP;
        SETUP_WRAP:      setup <= SETUP_WRAP_WAIT;
        SETUP_WRAP_WAIT: if (!multiply_busy) setup <= SETUP_DONE;
        default: begin
          if (setup_start)
            setup <= SETUP_LOAD;
          else if (state == S_IDLE)
            setup <= SETUP_IDLE;
        end
      endcase
    end
  end

  assign lanes_ready = (setup == SETUP_WRAP) || (setup == SETUP_WRAP_WAIT) || (setup == SETUP_DONE);
  assign lane_clear  = (setup == SETUP_LOAD);
  assign lane_spread = (setup == SETUP_SPREAD);
  assign lane_add    = (setup == SETUP_BASE_ADD);
  assign lane_stage  = spread_stage;

  // The step operand is a register, one cycle ahead of the lanes' use, to
  // keep its 16-lane fan-out out of the stepper's add. During the spread it
  // follows the doubling x register.
  logic spread_next;

  assign spread_next = (setup == SETUP_LOAD) || ((setup == SETUP_SPREAD) && (spread_stage != 4'd8));

  always_ff @(posedge clk) begin
    if (spread_next)
      lane_step_value <= multiply_x_next;
    else if ((setup == SETUP_BASE_WAIT) || lane_wrap_next)
      lane_step_value <= multiply_acc;
    else
      lane_step_value <= factor_a_inv;
  end

  // Lanes start stepping before 361 A_inv is ready. The first wrap step
  // comes 23 steps later, and that product takes at most 10 cycles.
  always_ff @(posedge clk) begin
    if (lane_step && lane_wrap)
      assert (setup == SETUP_DONE)
        else $error("ldpc_load_control: wrap step before its constant is ready");
  end

  // MULTIPLIER COMMANDS
  always_comb begin
    multiply_load   = 1'b0;
    multiply_step   = 1'b0;
    multiply_double = 1'b0;
    multiply_acc_in = 14'd0;
    multiply_x_in   = factor_a_inv;
    multiply_y_in   = 15'd0;
    case (setup)
      SETUP_LOAD: begin
        multiply_load = 1'b1;
        multiply_y_in = MODULUS - {1'b0, offset_b};
      end
      SETUP_SPREAD: begin
        multiply_double = 1'b1;
      end
      SETUP_WRAP: begin
        multiply_load = 1'b1;
        multiply_y_in = 15'd361;
      end
      default: ;
    endcase
    if (state == S_REVEAL_MULTIPLY && !multiply_busy) begin
      // p = A (P + S + R_old) + B, then x is reloaded with A for the steps
      multiply_load   = 1'b1;
      multiply_acc_in = reveal_loaded ? multiply_acc : offset_b;
      multiply_x_in   = factor_a;
      multiply_y_in   = reveal_loaded ? 15'd0 : reveal_start;
    end
    if (reveal_write)
      multiply_step = 1'b1;
  end

  // REVEAL WRITES
  // One revealed bit a cycle at position p through the bit mask of u_ctrl.
  assign reveal_write    = (state == S_REVEAL_BITS) && (reveal_count != 14'd0) && head_valid;
  assign reveal_word_end = (bit_index == 5'd31) || (reveal_count == 14'd1);

  // TABLE ENTRY CHECK
  logic [4:0]  entry_block;
  logic [8:0]  entry_shift;
  logic        entry_layer_end;
  logic        entry_error;

  assign entry_block     = head_data[4:0];
  assign entry_shift     = head_data[13:5];
  assign entry_layer_end = head_data[14];
  assign entry_error     = (entry_count == 7'd64) || (entry_block >= 5'd24) || (entry_shift >= 9'd384)
                           || (layer_edges == 5'd16) || (layer_ends == 3'd6)
                           || layer_blocks[entry_block];

  // SEQUENCER
  logic header_pop;
  logic table_pop;
  logic drain_pop;
  logic reveal_pop;

  assign header_pop = ((state == S_IDLE) && !bist_request && head_valid) || ((state == S_HEADER) && head_valid);
  assign table_pop  = (state == S_TABLE) && head_valid;
  assign drain_pop  = (state == S_DRAIN) && head_valid;
  assign reveal_pop = reveal_write && reveal_word_end;
  assign head_pop   = header_pop || table_pop || drain_pop || reveal_pop || stream_pop;

  assign bist_go      = (state == S_IDLE) && bist_request;
  assign start_frame  = (state == S_HEADER) && head_valid && (header_index == 3'd4)
                        && table_valid && !reveal_job;
  assign start_reinit = ((state == S_REVEAL_BITS) && (reveal_count == 14'd0) && last_seen)
                        || ((state == S_DRAIN) && head_valid && head_last && (after_drain == AFTER_REINIT));
  assign start_unload = (state == S_STATUS) && result_pop && (outcome == OUTCOME_SUCCESS);
  assign setup_start  = start_frame || start_reinit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      after_drain   <= AFTER_IDLE;
      last_seen     <= 1'b0;
      reveal_job    <= 1'b0;
      header_index  <= 3'd0;
      table_valid   <= 1'b0;
      table_error   <= 1'b0;
      entry_count   <= 7'd0;
      layer_edges   <= 5'd0;
      layer_ends    <= 3'd0;
      layer_blocks  <= 24'd0;
      outcome       <= OUTCOME_SUCCESS;
      iterations    <= 6'd0;
      stalls        <= 8'd0;
      engine_select <= 1'b0;
      engine_start  <= 1'b0;
      bit_index     <= 5'd0;
      reveal_loaded <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      if (head_pop && head_last)
        last_seen <= 1'b1;

      case (state)
        S_IDLE: begin
          last_seen <= 1'b0;
          if (bist_request) begin
            table_valid <= 1'b0;
            state       <= S_BIST;
          end else if (head_valid) begin
            last_seen    <= head_last;
            header_index <= 3'd1;
            reveal_job   <= (head_data[31:28] == JOB_REVEAL);
            outcome      <= OUTCOME_SUCCESS;
            iterations   <= 6'd0;
            stalls       <= 8'd0;
            case (head_data[31:28])
              JOB_TABLE: begin
                table_valid  <= 1'b0;
                table_error  <= 1'b0;
                entry_count  <= 7'd0;
                layer_edges  <= 5'd0;
                layer_ends   <= 3'd0;
                layer_blocks <= 24'd0;
                if (!head_last)
                  state <= S_TABLE;
              end
              JOB_FRAME, JOB_REVEAL: begin
                if (!head_last)
                  state <= S_HEADER;
              end
              default: begin
                after_drain <= AFTER_IDLE;
                if (!head_last)
                  state <= S_DRAIN;
              end
            endcase
          end
        end

        S_TABLE: begin
          if (head_valid) begin
            if (entry_error)
              table_error <= 1'b1;
            if (entry_count != 7'd64)
              entry_count <= entry_count + 7'd1;
            if (entry_layer_end) begin
              layer_edges  <= 5'd0;
              layer_ends   <= layer_ends + 3'd1;
              layer_blocks <= 24'd0;
            end else begin
              layer_edges                <= layer_edges + 5'd1;
              layer_blocks[entry_block]  <= 1'b1;
            end
            if (head_last) begin
              table_valid   <= !entry_error && !table_error && entry_layer_end && (layer_ends == 3'd5);
              state         <= S_IDLE;
            end
          end
        end

        S_HEADER: begin
          if (head_valid) begin
            header_index <= header_index + 3'd1;
            if (header_index == 3'd4) begin
              if (!table_valid) begin
                outcome     <= OUTCOME_NO_TABLE;
                after_drain <= AFTER_STATUS;
                state       <= head_last ? S_STATUS : S_DRAIN;
              end else if (reveal_job) begin
                reveal_loaded <= 1'b0;
                bit_index     <= 5'd0;
                state         <= S_REVEAL_MULTIPLY;
              end else begin
                state <= S_LOAD;
              end
            end else if (head_last) begin
              state <= S_IDLE;
            end
          end
        end

        S_LOAD: begin
          if (stream_finished) begin
            after_drain <= AFTER_START;
            state       <= last_seen ? S_START : S_DRAIN;
          end
        end

        S_REVEAL_MULTIPLY: begin
          if (!multiply_busy) begin
            reveal_loaded <= 1'b1;
            if (reveal_loaded)
              state <= S_REVEAL_BITS;
          end
        end

        S_REVEAL_BITS: begin
          if (reveal_write) begin
            bit_index <= bit_index + 5'd1;
            if (reveal_word_end)
              bit_index <= 5'd0;
          end
          if (reveal_count == 14'd0) begin
            after_drain <= AFTER_REINIT;
            state       <= last_seen ? S_REINIT : S_DRAIN;
          end
        end

        S_DRAIN: begin
          if (head_valid && head_last) begin
            case (after_drain)
              AFTER_STATUS: state <= S_STATUS;
              AFTER_REINIT: state <= S_REINIT;
              AFTER_START:  state <= S_START;
              default:      state <= S_IDLE;
            endcase
          end
        end

        S_REINIT: begin
          if (stream_finished)
            state <= S_START;
        end

        S_START: begin
          engine_start  <= 1'b1;
          engine_select <= 1'b1;
          state         <= S_RUN;
        end

        S_RUN: begin
          if (engine_done) begin
            engine_select <= 1'b0;
            iterations    <= engine_iterations;
            stalls        <= engine_stalls;
            if (engine_success)
              outcome <= OUTCOME_SUCCESS;
            else if (engine_watchdog)
              outcome <= OUTCOME_WATCHDOG;
            else
              outcome <= OUTCOME_FAILED;
            state <= S_STATUS;
          end
        end

        S_STATUS: begin
          if (result_pop)
            state <= (outcome == OUTCOME_SUCCESS) ? S_UNLOAD : S_IDLE;
        end

        S_UNLOAD: begin
          if (stream_finished)
            state <= S_IDLE;
        end

        S_BIST: begin
          if (!bist_busy)
            state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // HEADER FIELDS
  always_ff @(posedge clk) begin
    if (state == S_IDLE && head_valid) begin
      tag       <= head_data[27:20];
      iter_cap  <= head_data[19:14];
      magnitude <= head_data[6:0];
    end
    if (state == S_HEADER && head_valid) begin
      case (header_index)
        3'd1: begin
          punctured_end <= head_data[13:0];
          shortened_end <= {1'b0, head_data[13:0]} + {1'b0, head_data[27:14]};
        end
        3'd2: begin
          revealed_end <= shortened_end + {1'b0, head_data[13:0]};
          reveal_start <= shortened_end + {1'b0, head_data[27:14]};
          reveal_count <= head_data[13:0] - head_data[27:14];
        end
        3'd3: begin
          offset_b <= head_data[27:14];
          factor_a <= head_data[13:0];
        end
        default: begin
          factor_a_inv <= head_data[13:0];
        end
      endcase
    end
    if (reveal_write)
      reveal_count <= reveal_count - 14'd1;
  end

  assign engine_iter_cap = iter_cap;

  // MIN-SUM OFFSET
  // Frame and reveal jobs carry the offset XOR 1, so a reset or a header
  // with zeros there means offset 1. Table jobs leave it as it is.
  logic [1:0] offset_code;
  logic       offset_load;

  assign offset_load = (state == S_IDLE) && !bist_request && head_valid
                       && ((head_data[31:28] == JOB_FRAME) || (head_data[31:28] == JOB_REVEAL));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      offset_code <= 2'd0;
    else if (offset_load)
      offset_code <= head_data[8:7];
  end

  assign engine_offset_code = offset_code;

  // U_CTRL WRITES
  logic [31:0] bit_mask;

  assign bit_mask = 32'd1 << multiply_acc[4:0];

  always_comb begin
    ctrl_req   = 1'b0;
    ctrl_addr  = {2'b00, entry_count};
    ctrl_wdata = {17'd0, head_data[14:0]};
    ctrl_wmask = 32'hFFFF_FFFF;
    if (table_pop && entry_count != 7'd64)
      ctrl_req = 1'b1;
    if (reveal_write) begin
      ctrl_req   = 1'b1;
      ctrl_addr  = 9'd136 + multiply_acc[13:5];
      ctrl_wdata = {32{head_data[bit_index]}};
      ctrl_wmask = bit_mask;
    end
  end

  // STATUS WORD
  assign result_valid = (state == S_STATUS) || stream_valid;
  assign result_data  = (state == S_STATUS)
                        ? {4'd0, tag, iterations, 2'd0, stalls, outcome}
                        : stream_data;
  assign result_last  = (state == S_STATUS) ? (outcome != OUTCOME_SUCCESS) : stream_last;

endmodule

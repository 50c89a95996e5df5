// Input packet parser: configuration, base-matrix, frame and reveal-data packets.
module packet_parser
  import seashore_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // input FIFO
  input  logic                word_valid,
  input  logic [63:0]         word_data,
  input  logic                word_last,
  output logic                word_ready,
  input  logic                link_open,
  input  logic                hold,

  // configuration
  output logic                config_valid,
  output logic [7:0]          config_address,
  output logic [34:0]         config_value,
  input  logic                config_bad,
  output logic [3:0]          rate_index,
  input  logic [6:0]          rate_magnitude,
  input  logic [13:0]         rate_shortened,
  input  logic [13:0]         rate_punctured,
  input  logic [5:0]          iteration_cap,
  input  logic [3:0]          reveal_rounds,
  input  logic [13:0]         reveal_block,
  input  logic [15:0]         reveal_timeout,
  input  logic [1:0]          offset_code,

  // staging
  input  logic                frame_slot_free,
  input  logic                frame_slot,
  output logic                frame_open,
  output frame_record_t       frame_record,
  output logic [1:0]          frame_offset_code,
  output logic                frame_commit,
  output logic                frame_abort,
  input  logic [1:0]          table_slot,
  output logic                table_open,
  output logic                table_commit,
  output logic [6:0]          table_entries,
  output logic                table_abort,
  output logic                stage_write,
  output logic                stage_macro,
  output logic [8:0]          stage_address,
  output logic [31:0]         stage_data,

  // reveal data
  output logic [7:0]          reveal_tag,
  output logic [3:0]          reveal_round,
  output logic [13:0]         reveal_count,
  input  logic                reveal_match,
  input  logic [1:0]          reveal_match_core,
  output logic                reveal_accept,
  output logic                reveal_poison,
  output logic                reveal_done,
  output logic                reveal_unmatched,
  input  frame_record_t       reveal_record,
  input  logic [1:0]          reveal_offset_code,
  input  logic [13:0]         reveal_old,
  input  logic [13:0]         reveal_total,

  // reveal job towards a core
  output logic                forward_valid,
  output logic [1:0]          forward_core,
  output logic [31:0]         forward_data,
  output logic                forward_last,
  input  logic                forward_ready,

  // status events
  output logic                event_valid,
  output logic [3:0]          event_code,
  output logic [7:0]          event_tag,
  input  logic                event_ready,

  output logic                idle
);

  typedef enum logic [2:0] {
    S_HEADER,
    S_CONFIG,
    S_TABLE,
    S_FRAME,
    S_REVEAL_HEAD,
    S_REVEAL,
    S_PAD,
    S_DRAIN
  } state_t;

  state_t      state;
  logic        half;                    // high half of the word is next
  logic [15:0] count;
  logic [15:0] expected;
  logic [15:0] last_index;              // expected - 1, the index of the last payload word
  logic        bad;
  logic        ignored;                 // configuration header with unused bits set
  logic [7:0]  tag;
  logic        slot;
  logic [1:0]  table_target;
  logic        link_open_q;
  logic        cut;
  logic        packet_ended;            // reveal packet ended before its data

  // table checks
  logic [2:0]  layers;
  logic [4:0]  layer_entries;
  logic [23:0] layer_blocks;

  // reveal job
  logic [8:0]  words_left;
  logic [2:0]  head_index;

  // frame check
  logic [13:0] check_sum;
  logic [13:0] check_addend;
  logic [13:0] check_multiplier;
  logic [3:0]  check_steps;
  logic        check_busy;
  logic [13:0] frame_b;

  // HEADER FIELDS
  logic [3:0]  header_type;
  logic [7:0]  header_tag;
  logic [15:0] header_count;
  logic        header_unused_short;     // configuration and table headers
  logic        header_unused_frame;
  logic        header_unused_reveal;
  logic [13:0] header_a;
  logic [13:0] header_a_inv;

  function automatic logic [13:0] reduce(input logic [13:0] value);
    return (value >= FRAME_BITS) ? value - FRAME_BITS : value;
  endfunction

  function automatic logic [13:0] add_mod(input logic [13:0] x, input logic [13:0] y);
    logic [14:0] sum;
    sum = {1'b0, x} + {1'b0, y};
    return (sum >= {1'b0, FRAME_BITS}) ? 14'(sum - {1'b0, FRAME_BITS}) : sum[13:0];
  endfunction

  assign header_type          = word_data[63:60];
  assign header_tag           = word_data[59:52];
  assign header_count         = word_data[15:0];
  assign header_unused_short  = |word_data[51:16];
  assign header_unused_frame  = |word_data[51:50];
  assign header_unused_reveal = |word_data[33:0];
  assign header_a             = reduce(word_data[41:28]);
  assign header_a_inv         = reduce(word_data[27:14]);

  assign rate_index = word_data[49:46];

  always_comb begin
    frame_record.tag       = header_tag;
    frame_record.cap       = iteration_cap;
    frame_record.magnitude = rate_magnitude;
    frame_record.punctured = rate_punctured;
    frame_record.shortened = rate_shortened;
    frame_record.a         = header_a;
    frame_record.a_inv     = header_a_inv;
    frame_record.b         = word_data[13:0];
    frame_record.rounds    = reveal_rounds;
    frame_record.block     = reveal_block;
    frame_record.timeout   = reveal_timeout;
  end

  assign frame_offset_code = offset_code;

  assign reveal_tag   = header_tag;
  assign reveal_round = word_data[51:48];
  assign reveal_count = word_data[47:34];

  // TABLE ENTRY CHECK
  logic [4:0]  entry_block;
  logic [8:0]  entry_shift;
  logic        entry_end;
  logic        entry_bad;
  logic        table_good;

  assign entry_block = word_data[4:0];
  assign entry_shift = word_data[13:5];
  assign entry_end   = word_data[14];
  assign entry_bad   = (entry_block >= 5'd24)
                     || (entry_shift >= 9'd384)
                     || ((entry_block < 5'd24) && layer_blocks[entry_block])
                     || (layers == 3'd6)
                     || (count >= 16'd64)
                     || (layer_entries == 5'd16);
  assign table_good  = !bad && !entry_bad && entry_end && (layers == 3'd5)
                     && (count == last_index);

  // FRAME RESULT
  logic frame_good;

  assign frame_good = !check_busy && (check_sum == 14'd1) && (frame_b < FRAME_BITS);

  // CONTROL
  logic header_take;
  logic forward_take;

  assign header_take  = (state == S_HEADER) && word_valid && !hold && !event_valid;
  assign forward_take = forward_valid && forward_ready;
  assign cut          = link_open_q && !link_open;
  assign idle         = (state == S_HEADER) && !event_valid;

  assign table_entries = expected[6:0];

  always_comb begin
    word_ready       = 1'b0;
    config_valid     = 1'b0;
    frame_open       = 1'b0;
    frame_commit     = 1'b0;
    frame_abort      = 1'b0;
    table_open       = 1'b0;
    table_commit     = 1'b0;
    table_abort      = 1'b0;
    stage_write      = 1'b0;
    stage_macro      = slot;
    stage_address    = {count[7:0], half};
    stage_data       = half ? word_data[63:32] : word_data[31:0];
    reveal_accept    = 1'b0;
    reveal_poison    = 1'b0;
    reveal_done      = 1'b0;
    reveal_unmatched = 1'b0;
    forward_valid    = 1'b0;
    forward_data     = half ? word_data[63:32] : word_data[31:0];
    forward_last     = words_left == 9'd1;

    config_address = word_data[63:56];
    config_value   = word_data[34:0];

    case (state)
      S_HEADER: begin
        word_ready = header_take;
        if (header_take) begin
          case (header_type)
            INPUT_TABLE: begin
              table_open = !word_last;
            end
            INPUT_FRAME: begin
              frame_open = frame_slot_free && !word_last && !header_unused_frame;
            end
            INPUT_REVEAL: begin
              reveal_accept    = reveal_match && !header_unused_reveal;
              reveal_unmatched = !reveal_accept;
            end
            default: ;
          endcase
        end
      end

      S_CONFIG: begin
        word_ready   = word_valid;
        config_valid = word_valid && !ignored && (count < expected);
      end

      S_TABLE: begin
        word_ready    = word_valid;
        stage_write   = word_valid && !bad && !entry_bad;
        stage_macro   = table_target[1];
        stage_address = {2'b11, table_target[0], count[5:0]};
        stage_data    = {17'd0, word_data[14:0]};
        if (word_valid && word_last) begin
          table_commit = table_good;
          table_abort  = !table_good;
        end else if (cut) begin
          table_abort  = 1'b1;
        end
      end

      S_FRAME: begin
        if (word_valid && !half && word_last && count != 16'd179) begin
          word_ready  = 1'b1;
          frame_abort = 1'b1;
        end else if (word_valid && half && count == 16'd179) begin
          if (!word_last) begin
            word_ready  = 1'b1;
            frame_abort = 1'b1;
          end else if (!check_busy) begin
            word_ready   = 1'b1;
            stage_write  = 1'b1;
            frame_commit = frame_good;
            frame_abort  = !frame_good;
          end
        end else if (word_valid) begin
          word_ready  = half;
          stage_write = 1'b1;
        end else if (cut) begin
          frame_abort = 1'b1;
        end
      end

      S_REVEAL_HEAD: begin
        forward_valid = 1'b1;
        forward_data  = job_word(JOB_REVEAL, reveal_record, reveal_offset_code, reveal_old, reveal_total,
                                 head_index);
        forward_last  = 1'b0;
      end

      S_REVEAL: begin
        forward_valid = word_valid;
        if (forward_take) begin
          word_ready  = half || words_left == 9'd1;
          reveal_done = words_left == 9'd1;
        end
      end

      S_PAD: begin
        forward_valid = 1'b1;
        forward_data  = '0;
        if (forward_take && words_left == 9'd1) begin
          reveal_done   = 1'b1;
          reveal_poison = 1'b1;
        end
      end

      default: begin
        word_ready = word_valid;
      end
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= S_HEADER;
      half         <= 1'b0;
      count        <= '0;
      expected     <= '0;
      last_index   <= '0;
      bad          <= 1'b0;
      ignored      <= 1'b0;
      tag          <= '0;
      slot         <= 1'b0;
      table_target <= '0;
      link_open_q  <= 1'b0;
      packet_ended <= 1'b0;
      layers       <= '0;
      layer_entries <= '0;
      layer_blocks <= '0;
      words_left   <= '0;
      head_index   <= '0;
      forward_core <= '0;
      event_valid  <= 1'b0;
      event_code   <= '0;
      event_tag    <= '0;
    end else begin
      link_open_q <= link_open;

      if (event_valid && event_ready)
        event_valid <= 1'b0;

      case (state)
        S_HEADER: begin
          if (header_take) begin
            tag      <= header_tag;
            count    <= '0;
            half     <= 1'b0;
            expected   <= header_count;
            last_index <= header_count - 16'd1;
            case (header_type)
              INPUT_CONFIG: begin
                bad     <= header_unused_short;
                ignored <= header_unused_short;
                if (!word_last)
                  state <= S_CONFIG;
                else if (header_unused_short || header_count != 16'd0)
                  raise(STATUS_BAD_CONFIG, header_tag);
              end
              INPUT_TABLE: begin
                bad           <= header_unused_short || header_count == 16'd0
                                 || header_count > 16'd64;
                layers        <= '0;
                layer_entries <= '0;
                layer_blocks  <= '0;
                table_target  <= table_slot;
                if (!word_last)
                  state <= S_TABLE;
                else
                  raise(STATUS_TABLE_ERROR, header_tag);
              end
              INPUT_FRAME: begin
                slot <= frame_slot;
                if (!frame_slot_free) begin
                  raise(STATUS_NO_CREDIT, header_tag);
                  if (!word_last)
                    state <= S_DRAIN;
                end else if (word_last || header_unused_frame) begin
                  raise(STATUS_BAD_FRAME, header_tag);
                  if (!word_last)
                    state <= S_DRAIN;
                end else begin
                  state <= S_FRAME;
                end
              end
              INPUT_REVEAL: begin
                if (reveal_accept) begin
                  forward_core <= reveal_match_core;
                  words_left   <= 9'((15'(reveal_count) + 15'd31) >> 5);
                  head_index   <= '0;
                  packet_ended <= word_last;
                  state        <= S_REVEAL_HEAD;
                end else if (!word_last) begin
                  state <= S_DRAIN;
                end
              end
              default: begin
                raise(STATUS_BAD_PACKET, header_tag);
                if (!word_last)
                  state <= S_DRAIN;
              end
            endcase
          end
        end

        S_CONFIG: begin
          if (word_valid) begin
            count <= count + 16'd1;
            if ((config_valid && config_bad) || count >= expected)
              bad <= 1'b1;
            if (word_last) begin
              state <= S_HEADER;
              if (bad || (config_valid && config_bad) || count != last_index)
                raise(STATUS_BAD_CONFIG, tag);
            end
          end else if (cut) begin
            state <= S_HEADER;
            if (bad)
              raise(STATUS_BAD_CONFIG, tag);
          end
        end

        S_TABLE: begin
          if (word_valid) begin
            count <= count + 16'd1;
            if (entry_bad)
              bad <= 1'b1;
            if (entry_end) begin
              layers        <= layers + 3'd1;
              layer_entries <= '0;
              layer_blocks  <= '0;
            end else begin
              layer_entries <= layer_entries + 5'd1;
              if (entry_block < 5'd24)
                layer_blocks[entry_block] <= 1'b1;
            end
            if (word_last) begin
              state <= S_HEADER;
              if (!table_good)
                raise(STATUS_TABLE_ERROR, tag);
            end
          end else if (cut) begin
            state <= S_HEADER;
            raise(STATUS_TABLE_ERROR, tag);
          end
        end

        S_FRAME: begin
          if (frame_abort || frame_commit) begin
            if (frame_abort)
              raise(STATUS_BAD_FRAME, tag);
            state <= (word_valid && !word_last && !cut) ? S_DRAIN : S_HEADER;
          end else if (word_valid) begin
            half <= ~half;
            if (half)
              count <= count + 16'd1;
          end
        end

        S_REVEAL_HEAD: begin
          if (cut)
            packet_ended <= 1'b1;
          if (forward_take) begin
            head_index <= head_index + 3'd1;
            if (head_index == 3'd4)
              state <= (packet_ended || cut) ? S_PAD : S_REVEAL;
          end
        end

        S_REVEAL: begin
          if (forward_take) begin
            words_left <= words_left - 9'd1;
            half       <= ~half;
            if (words_left == 9'd1) begin
              half  <= 1'b0;
              state <= word_last ? S_HEADER : S_DRAIN;
            end else if (half && word_last) begin
              state <= S_PAD;
            end
          end else if (cut) begin
            state <= S_PAD;
          end
        end

        S_PAD: begin
          if (forward_take) begin
            words_left <= words_left - 9'd1;
            if (words_left == 9'd1) begin
              half  <= 1'b0;
              state <= S_HEADER;
            end
          end
        end

        default: begin
          if ((word_valid && word_last) || cut)
            state <= S_HEADER;
        end
      endcase
    end
  end

  task automatic raise(input logic [3:0] code, input logic [7:0] event_tag_value);
    event_valid <= 1'b1;
    event_code  <= code;
    event_tag   <= event_tag_value;
  endtask

  // FRAME CHECK
  // A * A_inv mod 9216 is found by shift and add over 14 cycles, well
  // inside the 360 cycles the payload takes to arrive.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_busy       <= 1'b0;
      check_steps      <= '0;
      check_sum        <= '0;
      check_addend     <= '0;
      check_multiplier <= '0;
      frame_b          <= '0;
    end else if (frame_open) begin
      check_busy       <= 1'b1;
      check_steps      <= '0;
      check_sum        <= '0;
      check_addend     <= header_a;
      check_multiplier <= header_a_inv;
      frame_b          <= word_data[13:0];
    end else if (check_busy) begin
      if (check_multiplier[0])
        check_sum <= add_mod(check_sum, check_addend);
      check_addend     <= add_mod(check_addend, check_addend);
      check_multiplier <= check_multiplier >> 1;
      check_steps      <= check_steps + 4'd1;
      if (check_steps == 4'd13)
        check_busy <= 1'b0;
    end
  end

endmodule

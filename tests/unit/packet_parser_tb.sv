`timescale 1ns/1ps

// Parser with staging bookkeeping and the reconciliation controller: every
// packet type, each refusal rule, credit counting and reveal forwarding.
module packet_parser_tb;

  import seashore_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.68 clk = ~clk;

  // DEVICE
  logic                word_valid = 1'b0;
  logic [63:0]         word_data = '0;
  logic                word_last = 1'b0;
  logic                word_ready;
  logic                link_open = 1'b1;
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
  logic                frame_slot_free;
  logic                frame_slot;
  logic                frame_open;
  frame_record_t       frame_record;
  logic                frame_commit;
  logic                frame_abort;
  logic [1:0]          table_slot;
  logic                table_open;
  logic                table_commit;
  logic [6:0]          table_entries;
  logic                table_abort;
  logic                stage_write;
  logic                stage_macro;
  logic [8:0]          stage_address;
  logic [31:0]         stage_data;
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
  logic [13:0]         reveal_old;
  logic [13:0]         reveal_total;
  logic                forward_valid;
  logic [1:0]          forward_core;
  logic [31:0]         forward_data;
  logic                forward_last;
  logic                forward_ready = 1'b1;
  logic                event_valid;
  logic [3:0]          event_code;
  logic [7:0]          event_tag;
  logic                event_ready;
  logic                parser_idle;
  logic                input_enable;

  logic                ready;
  logic                ready_slot;
  logic                view_slot = 1'b0;
  frame_record_t       view_record;
  logic                view_table_valid;
  logic [1:0]          view_table;
  logic [6:0]          view_table_entries;
  logic                release_slot = 1'b0;
  logic                release_index = 1'b0;
  logic                dispatched = 1'b0;
  logic [3:0]          core_free;
  logic [3:0]          core_table_lost;
  logic                assign_valid = 1'b0;
  logic [1:0]          assign_core = '0;
  frame_record_t       assign_record = '0;
  logic                result_done = 1'b0;
  logic [1:0]          result_core = '0;
  logic [3:0]          result_outcome = '0;
  logic [7:0]          core_tag [4];
  logic [3:0]          core_rounds [4];
  logic [3:0]          core_poisoned;
  logic [7:0]          released;
  logic                packet_valid;
  logic [63:0]         packet_data;
  logic                staging_idle;
  logic                controller_idle;

  /* verilator lint_off PINCONNECTEMPTY */
  packet_parser u_parser (
    .clk (clk), .rst_n (rst_n),
    .word_valid (word_valid), .word_data (word_data), .word_last (word_last), .word_ready (word_ready),
    .link_open (link_open), .hold (!input_enable),
    .config_valid (config_valid), .config_address (config_address), .config_value (config_value),
    .config_bad (config_bad), .rate_index (rate_index), .rate_magnitude (rate_magnitude),
    .rate_shortened (rate_shortened), .rate_punctured (rate_punctured), .iteration_cap (iteration_cap),
    .reveal_rounds (reveal_rounds), .reveal_block (reveal_block), .reveal_timeout (reveal_timeout),
    .frame_slot_free (frame_slot_free), .frame_slot (frame_slot), .frame_open (frame_open),
    .frame_record (frame_record), .frame_commit (frame_commit), .frame_abort (frame_abort),
    .table_slot (table_slot), .table_open (table_open), .table_commit (table_commit),
    .table_entries (table_entries), .table_abort (table_abort),
    .stage_write (stage_write), .stage_macro (stage_macro), .stage_address (stage_address),
    .stage_data (stage_data),
    .reveal_tag (reveal_tag), .reveal_round (reveal_round), .reveal_count (reveal_count),
    .reveal_match (reveal_match), .reveal_match_core (reveal_match_core), .reveal_accept (reveal_accept),
    .reveal_poison (reveal_poison), .reveal_done (reveal_done), .reveal_unmatched (reveal_unmatched),
    .reveal_record (reveal_record), .reveal_old (reveal_old), .reveal_total (reveal_total),
    .forward_valid (forward_valid), .forward_core (forward_core), .forward_data (forward_data),
    .forward_last (forward_last), .forward_ready (forward_ready),
    .event_valid (event_valid), .event_code (event_code), .event_tag (event_tag),
    .event_ready (event_ready), .idle (parser_idle)
  );

  frame_staging u_staging (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .clear (1'b0),
    .frame_slot_free (frame_slot_free), .frame_slot (frame_slot), .frame_open (frame_open),
    .frame_record (frame_record), .frame_commit (frame_commit), .frame_abort (frame_abort),
    .table_slot (table_slot), .table_open (table_open), .table_commit (table_commit),
    .table_entries (table_entries), .table_abort (table_abort),
    .write (stage_write), .write_macro (stage_macro), .write_address (stage_address),
    .write_data (stage_data),
    .ready (ready), .ready_slot (ready_slot), .view_slot (view_slot), .view_record (view_record),
    .view_table_valid (view_table_valid), .view_table (view_table),
    .view_table_entries (view_table_entries), .take (1'b0), .release_slot (release_slot),
    .release_index (release_index), .read (1'b0), .read_macro (1'b0), .read_address (9'd0),
    .read_grant (), .table_reused (), .table_reused_slot (),
    .macro_req (), .macro_we (), .macro_address (), .macro_data (), .idle (staging_idle)
  );

  recon_controller u_controller (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .clear (1'b0),
    .config_valid (config_valid), .config_address (config_address), .config_value (config_value),
    .config_bad (config_bad), .rate_index (rate_index), .rate_magnitude (rate_magnitude),
    .rate_shortened (rate_shortened), .rate_punctured (rate_punctured), .iteration_cap (iteration_cap),
    .reveal_rounds (reveal_rounds), .reveal_block (reveal_block), .reveal_timeout (reveal_timeout),
    .parser_event_valid (event_valid), .parser_event_code (event_code), .parser_event_tag (event_tag),
    .parser_event_ready (event_ready),
    .reveal_tag (reveal_tag), .reveal_round (reveal_round), .reveal_count (reveal_count),
    .reveal_match (reveal_match), .reveal_match_core (reveal_match_core), .reveal_accept (reveal_accept),
    .reveal_poison (reveal_poison), .reveal_done (reveal_done), .reveal_unmatched (reveal_unmatched),
    .forward_core (forward_core), .reveal_record (reveal_record), .reveal_old (reveal_old),
    .reveal_total (reveal_total), .input_enable (input_enable),
    .core_free (core_free), .core_table_lost (core_table_lost), .assign_valid (assign_valid),
    .assign_core (assign_core), .assign_record (assign_record), .dispatched (dispatched),
    .dispatch_event_valid (1'b0), .dispatch_event_tag (8'd0), .dispatch_event_ready (),
    .result_done (result_done), .result_core (result_core), .result_outcome (result_outcome),
    .result_stalls (8'd0), .link_open (1'b1), .staged (2'd0),
    .core_tag (core_tag), .core_rounds (core_rounds), .core_poisoned (core_poisoned),
    .released (released), .packet_valid (packet_valid), .packet_data (packet_data),
    .packet_ready (1'b1), .idle (controller_idle)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // MONITORS
  int          errors = 0;
  logic [63:0] packets [$];
  logic [31:0] macro [2][512];
  logic [32:0] forwarded [$];
  int          poisons = 0;

  always @(posedge clk) begin
    if (packet_valid)
      packets.push_back(packet_data);
    if (stage_write)
      macro[stage_macro][stage_address] = stage_data;
    if (forward_valid && forward_ready)
      forwarded.push_back({forward_last, forward_data});
    if (reveal_poison)
      poisons++;
  end

  task automatic fail(input string text);
    errors++;
    $error("%0t: %s", $time, text);
  endtask

  // STIMULUS
  // Words change on the falling edge; ready is combinational, so it is read
  // 1 ns before the rising edge that takes the word.
  task automatic send(input logic [63:0] data, input logic last);
    @(negedge clk);
    word_valid <= 1'b1;
    word_data  <= data;
    word_last  <= last;
    forever begin
      #4.5;
      if (word_ready) begin
        @(posedge clk);
        break;
      end
      @(posedge clk);
    end
    @(negedge clk);
    word_valid <= 1'b0;
  endtask

  task automatic expect_packet(input logic [63:0] mask, input logic [63:0] value, input string what);
    logic [63:0] got;
    int waited = 0;
    while (packets.size() == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (packets.size() == 0) begin
      fail($sformatf("%s: no packet", what));
      return;
    end
    got = packets.pop_front();
    if ((got & mask) != value)
      fail($sformatf("%s: packet %h, expected %h under mask %h", what, got, value, mask));
  endtask

  localparam logic [63:0] STATUS_MASK = 64'hFFFF_0000_0000_0000;
  localparam logic [63:0] COUNTS_MASK = 64'hFFFF_03FF_FC00_0000;

  function automatic logic [63:0] status(input logic [7:0] tag, input logic [3:0] code);
    return {OUTPUT_STATUS, tag, code, 48'd0};
  endfunction

  function automatic logic [63:0] counted(input logic [7:0] tag, input logic [3:0] code,
                                          input logic [7:0] released_count,
                                          input logic [7:0] unmatched_count);
    return {OUTPUT_STATUS, tag, code, 6'd0, released_count, unmatched_count, 26'd0};
  endfunction

  task automatic quiet(input int cycles);
    repeat (cycles) @(posedge clk);
    if (packets.size() != 0)
      fail($sformatf("unexpected packet %h", packets[0]));
  endtask

  // TABLES
  logic [14:0] table_entry [$];

  task automatic good_table();
    table_entry.delete();
    for (int layer = 0; layer < 6; layer++)
      for (int edge_index = 0; edge_index < 4; edge_index++)
        table_entry.push_back({edge_index == 3, 9'((layer * 53 + edge_index * 97) % 384),
                               5'((layer * 4 + edge_index) % 24)});
  endtask

  task automatic send_table(input logic [7:0] tag, input int count_field);
    send({INPUT_TABLE, tag, 36'd0, 16'(count_field)}, table_entry.size() == 0);
    for (int k = 0; k < table_entry.size(); k++)
      send({49'd0, table_entry[k]}, k == table_entry.size() - 1);
  endtask

  // FRAMES
  logic [63:0] frame_word [180];
  logic [7:0]  released_now = 0;

  task automatic send_frame(input logic [7:0] tag, input logic [7:0] rate, input logic [13:0] a,
                            input logic [13:0] a_inv, input logic [13:0] b, input int words);
    send({INPUT_FRAME, tag, 2'd0, rate, a, a_inv, b}, words == 0);
    for (int w = 0; w < words; w++)
      send(frame_word[w], w == words - 1);
  endtask

  task automatic expect_refusal(input logic [7:0] tag, input logic [3:0] code, input string what);
    released_now++;
    expect_packet(STATUS_MASK | 64'h0000_03FC_0000_0000, counted(tag, code, released_now, 8'd0), what);
    expect_packet(STATUS_MASK | 64'h0000_03FC_0000_0000, counted(8'd0, STATUS_CREDIT, released_now, 8'd0),
                  {what, " credit"});
  endtask

  task automatic free_slot(input logic slot);
    @(negedge clk);
    release_slot  <= 1'b1;
    release_index <= slot;
    dispatched    <= 1'b1;
    @(negedge clk);
    release_slot <= 1'b0;
    dispatched   <= 1'b0;
    released_now++;
    expect_packet(STATUS_MASK | 64'h0000_03FC_0000_0000, counted(8'd0, STATUS_CREDIT, released_now, 8'd0),
                  "credit after dispatch");
  endtask

  initial begin
    for (int w = 0; w < 180; w++)
      frame_word[w] = {$urandom, $urandom};
    #100;
    rst_n = 1'b1;

    // RESYNC comes first, and no word is taken before it.
    expect_packet(STATUS_MASK, status(8'd0, STATUS_RESYNC), "resync");

    // CONFIGURATION
    send({INPUT_CONFIG, 8'd1, 36'd0, 16'd3}, 1'b0);
    send({8'h03, 21'd0, 7'd9, 14'd100, 14'd50}, 1'b0);
    send({8'h40, 21'd0, 35'd20}, 1'b0);
    send({8'h42, 21'd0, 35'd1000}, 1'b1);
    quiet(20);
    if (iteration_cap != 6'd20 || reveal_block != 14'd1000)
      fail("configuration registers not written");

    // an unknown address and an illegal value: one BAD_CONFIG, the rest applied
    send({INPUT_CONFIG, 8'd2, 36'd0, 16'd3}, 1'b0);
    send({8'h77, 21'd0, 35'd1}, 1'b0);
    send({8'h40, 21'd0, 35'd64}, 1'b0);
    send({8'h41, 21'd0, 35'd3}, 1'b1);
    expect_packet(STATUS_MASK, status(8'd2, STATUS_BAD_CONFIG), "bad configuration");
    quiet(20);
    if (iteration_cap != 6'd20 || reveal_rounds != 4'd3)
      fail("configuration after a bad word");

    // word count differs from n
    send({INPUT_CONFIG, 8'd3, 36'd0, 16'd2}, 1'b0);
    send({8'h43, 21'd0, 35'd5}, 1'b1);
    expect_packet(STATUS_MASK, status(8'd3, STATUS_BAD_CONFIG), "short configuration");
    if (reveal_timeout != 16'd5)
      fail("configuration word of a short packet lost");

    // rate entry with P + S over 9216
    send({INPUT_CONFIG, 8'd4, 36'd0, 16'd1}, 1'b0);
    send({8'h05, 21'd0, 7'd9, 14'd9000, 14'd300}, 1'b1);
    expect_packet(STATUS_MASK, status(8'd4, STATUS_BAD_CONFIG), "P + S too large");

    // UNKNOWN TYPES
    send({4'd0, 8'd5, 52'd0}, 1'b1);
    expect_packet(STATUS_MASK, status(8'd5, STATUS_BAD_PACKET), "type 0");
    send({4'd12, 8'd6, 52'd0}, 1'b0);
    send(64'd7, 1'b0);
    send(64'd8, 1'b1);
    expect_packet(STATUS_MASK, status(8'd6, STATUS_BAD_PACKET), "type 12");

    // BASE MATRIX
    good_table();
    send_table(8'd10, 24);
    quiet(20);
    if (!u_staging.current_valid)
      fail("good table not taken");
    for (int k = 0; k < 24; k++)
      if (macro[table_slot_of_current()[1]][{2'b11, table_slot_of_current()[0], 6'(k)}] != {17'd0, table_entry[k]})
        fail($sformatf("table entry %0d not stored", k));

    check_bad_table(8'd11, 0, "n differs");
    check_bad_table(8'd12, 1, "five layers");
    check_bad_table(8'd13, 2, "block 24");
    check_bad_table(8'd14, 3, "shift 384");
    check_bad_table(8'd15, 4, "block twice in a layer");
    check_bad_table(8'd16, 5, "17 entries in a layer");
    check_bad_table(8'd17, 6, "last entry without layer end");
    check_bad_table(8'd18, 7, "seven layers");
    check_bad_table(8'd19, 8, "65 entries");
    check_bad_table(8'd20, 9, "empty table");

    // FRAMES
    // rate 0x35 selects entry 3; A = 9217 is taken as 1
    send_frame(8'd30, 8'h35, 14'd9217, 14'd1, 14'd77, 180);
    quiet(20);
    if (!ready)
      fail("good frame not staged");
    view_slot = ready_slot;
    #1;
    if (view_record.tag != 8'd30 || view_record.magnitude != 7'd9 || view_record.shortened != 14'd100
        || view_record.punctured != 14'd50 || view_record.cap != 6'd20 || view_record.a != 14'd1
        || view_record.a_inv != 14'd1 || view_record.b != 14'd77 || view_record.block != 14'd1000
        || view_record.rounds != 4'd3 || view_record.timeout != 16'd5 || !view_table_valid)
      fail($sformatf("frame record %p", view_record));
    for (int w = 0; w < 180; w++)
      if ({macro[ready_slot][2*w+1], macro[ready_slot][2*w]} != frame_word[w])
        fail($sformatf("frame word %0d not staged", w));

    // refusals, each releasing its credit
    send_frame(8'd31, 8'd0, 14'd5, 14'd5, 14'd0, 180);
    expect_refusal(8'd31, STATUS_BAD_FRAME, "A times A_inv");
    send_frame(8'd32, 8'd0, 14'd5, 14'd3688, 14'd9216, 180);
    expect_refusal(8'd32, STATUS_BAD_FRAME, "B too large");
    send_frame(8'd33, 8'd0, 14'd5, 14'd3688, 14'd0, 100);
    expect_refusal(8'd33, STATUS_BAD_FRAME, "short frame");
    send_frame(8'd34, 8'd0, 14'd5, 14'd3688, 14'd0, 183);
    expect_refusal(8'd34, STATUS_BAD_FRAME, "long frame");
    send_frame(8'd35, 8'd0, 14'd5, 14'd3688, 14'd0, 0);
    expect_refusal(8'd35, STATUS_BAD_FRAME, "header only");
    send({INPUT_FRAME, 8'd36, 2'd1, 8'd0, 14'd1, 14'd1, 14'd0}, 1'b0);
    send(64'd0, 1'b1);
    expect_refusal(8'd36, STATUS_BAD_FRAME, "unused header bits");

    // A = 5, A_inv = 3688: 5 * 3688 = 18440 = 2 * 9216 + 8, refused; 5 * 5530 = 27650 = 3 * 9216 + 2
    // 7 * 2633 = 18431 = 9216 + 9215; 5 * 1843 = 9215; 5 * 7373 = 36865 = 4 * 9216 + 1
    send_frame(8'd37, 8'd0, 14'd5, 14'd7373, 14'd9215, 180);
    quiet(20);
    if (!(u_staging.slot_state[0] == 2'd2 && u_staging.slot_state[1] == 2'd2))
      fail("second good frame not staged");

    // no credit while both slots hold frames
    send_frame(8'd38, 8'd0, 14'd1, 14'd1, 14'd0, 180);
    expect_refusal(8'd38, STATUS_NO_CREDIT, "no credit");
    free_slot(1'b0);
    free_slot(1'b1);

    // REVEAL DATA
    // unmatched: drained and counted, no status of its own
    send({INPUT_REVEAL, 8'd40, 4'd1, 14'd100, 34'd0}, 1'b0);
    send(64'd1, 1'b0);
    send(64'd2, 1'b1);
    quiet(30);

    // a core that failed at the cap is asked for reveal data
    assign_record           = '0;
    assign_record.tag       = 8'd41;
    assign_record.cap       = 6'd10;
    assign_record.magnitude = 7'd3;
    assign_record.punctured = 14'd100;
    assign_record.shortened = 14'd20;
    assign_record.a         = 14'd5;
    assign_record.a_inv     = 14'd7373;
    assign_record.b         = 14'd9;
    assign_record.rounds    = 4'd2;
    assign_record.block     = 14'd100;
    assign_record.timeout   = 16'd100;
    @(negedge clk);
    assign_valid <= 1'b1;
    assign_core  <= 2'd2;
    @(negedge clk);
    assign_valid <= 1'b0;
    repeat (3) @(negedge clk);
    result_done    <= 1'b1;
    result_core    <= 2'd2;
    result_outcome <= OUTCOME_FAILED;
    @(negedge clk);
    result_done <= 1'b0;
    expect_packet(64'hFFFF_FFFF_F000_0000 | 64'h0000_0000_0FFF_C000,
                  {OUTPUT_REQUEST, 8'd41, 4'd1, 14'd100, 6'd0, 14'd120, 14'd0}, "reveal request");

    // matching data: five header words, then four 32-bit words of 100 bits
    forwarded.delete();
    send({INPUT_REVEAL, 8'd41, 4'd1, 14'd100, 34'd0}, 1'b0);
    send(64'h1111_2222_3333_4444, 1'b0);
    send(64'h5555_6666_7777_8888, 1'b1);
    quiet(20);
    if (forwarded.size() != 9)
      fail($sformatf("reveal job of %0d words", forwarded.size()));
    else begin
      if (forwarded[0] != {1'b0, JOB_REVEAL, 8'd41, 6'd10, 7'd0, 7'd3}
          || forwarded[1] != {1'b0, 4'd0, 14'd20, 14'd100}
          || forwarded[2] != {1'b0, 4'd0, 14'd0, 14'd100}
          || forwarded[3] != {1'b0, 4'd0, 14'd9, 14'd5}
          || forwarded[4] != {1'b0, 18'd0, 14'd7373})
        fail("reveal job header");
      if (forwarded[5] != {1'b0, 32'h3333_4444} || forwarded[6] != {1'b0, 32'h1111_2222}
          || forwarded[7] != {1'b0, 32'h7777_8888} || forwarded[8] != {1'b1, 32'h5555_6666})
        fail("reveal job words");
    end
    if (u_controller.core_state[2] != 3'd1)
      fail("core not decoding after its reveal job");

    // a duplicate of the same data matches nothing now
    send({INPUT_REVEAL, 8'd41, 4'd1, 14'd100, 34'd0}, 1'b0);
    send(64'd0, 1'b0);
    send(64'd0, 1'b1);
    quiet(20);

    // second round fails too; its data is cut short and padded
    @(negedge clk);
    result_done    <= 1'b1;
    result_core    <= 2'd2;
    result_outcome <= OUTCOME_FAILED;
    @(negedge clk);
    result_done <= 1'b0;
    expect_packet(64'hFFFF_FFFF_F000_0000 | 64'h0000_0000_0FFF_C000,
                  {OUTPUT_REQUEST, 8'd41, 4'd2, 14'd100, 6'd0, 14'd220, 14'd0}, "second request");
    forwarded.delete();
    send({INPUT_REVEAL, 8'd41, 4'd2, 14'd100, 34'd0}, 1'b0);
    send(64'h1, 1'b1);
    quiet(20);
    if (forwarded.size() != 9 || forwarded[8] != {1'b1, 32'd0} || poisons != 1)
      fail("short reveal data not padded and marked");
    if (forwarded.size() == 9 && forwarded[2] != {1'b0, 4'd0, 14'd100, 14'd200})
      fail("second reveal job counts");

    // its result is not trusted: DECODE_FAILED, with two unmatched so far
    @(negedge clk);
    result_done    <= 1'b1;
    result_core    <= 2'd2;
    result_outcome <= OUTCOME_SUCCESS;
    @(negedge clk);
    result_done <= 1'b0;
    expect_packet(COUNTS_MASK, counted(8'd41, STATUS_DECODE_FAILED, released_now, 8'd2), "poisoned result");
    quiet(20);
    if (!core_free[2])
      fail("core not freed");

    // LINK CUT
    // a frame cut by a link-side restart is refused and its credit released
    send({INPUT_FRAME, 8'd50, 2'd0, 8'd0, 14'd1, 14'd1, 14'd0}, 1'b0);
    for (int w = 0; w < 20; w++)
      send(frame_word[w], 1'b0);
    @(negedge clk);
    link_open <= 1'b0;
    @(negedge clk);
    link_open <= 1'b1;
    expect_refusal(8'd50, STATUS_BAD_FRAME, "cut frame");
    if (!staging_idle)
      fail("cut frame left a slot in use");

    quiet(50);
    if (!parser_idle)
      fail("parser not idle at the end");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  function automatic logic [1:0] table_slot_of_current();
    return u_staging.current_table;
  endfunction

  // Each variant breaks one rule of the good table.
  task automatic check_bad_table(input logic [7:0] tag, input int variant, input string what);
    int count_field;
    good_table();
    count_field = 24;
    case (variant)
      0: count_field = 23;
      1: begin
        for (int k = 0; k < 4; k++)
          void'(table_entry.pop_back());
        count_field = 20;
      end
      2: table_entry[5][4:0] = 5'd24;
      3: table_entry[6][13:5] = 9'd384;
      4: table_entry[9][4:0] = table_entry[8][4:0];
      5: begin
        for (int k = 0; k < 13; k++)
          table_entry.insert(0, {1'b0, 9'd0, 5'(k + 4)});
        count_field = 37;
      end
      6: table_entry[23][14] = 1'b0;
      7: begin
        for (int k = 0; k < 4; k++)
          table_entry.push_back({k == 3, 9'd0, 5'(k)});
        count_field = 28;
      end
      8: begin
        for (int k = 0; k < 41; k++)
          table_entry.insert(0, {1'b1, 9'd0, 5'd0});
        count_field = 65;
      end
      default: begin
        table_entry.delete();
        count_field = 0;
      end
    endcase
    send_table(tag, count_field);
    expect_packet(STATUS_MASK, status(tag, STATUS_TABLE_ERROR), what);
  endtask

  initial begin
    #5ms;
    $error("packet_parser_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// Unit testbench of the decoder core shell with the real engine and memory models.
`timescale 1ns/1ps

module ldpc_core_tb;

  localparam real PERIOD_NS = 11.36;
  localparam int  MODULUS   = 9216;
  localparam int  WATCHDOG  = 400000;

  // DUT
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ld_valid = 1'b0;
  logic        ld_ready;
  logic [31:0] ld_data = 32'd0;
  logic        ld_last = 1'b0;
  logic        rs_valid;
  logic        rs_ready = 1'b0;
  logic [31:0] rs_data;
  logic        rs_last;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = 2'b00;
  logic [1:0]  scan_out;
  logic        bist_start = 1'b1;
  logic [11:0] bist_range = 12'd0;
  logic        bist_inject = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  ldpc_core #(
    .LANES (16)
  ) dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_data     (ld_data),
    .ld_last     (ld_last),
    .rs_valid    (rs_valid),
    .rs_ready    (rs_ready),
    .rs_data     (rs_data),
    .rs_last     (rs_last),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_start  (bist_start),
    .bist_range  (bist_range),
    .bist_inject (bist_inject),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  // CYCLE COUNT AND WATCHDOG
  int cycle = 0;
  int errors = 0;
  int ready_percent = 100;
  int gap_percent = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // CODE TABLE
  int table_entries;
  int table_block [64];
  int table_shift [64];
  bit table_end [64];

  task automatic make_table(input int degree, input int extra = 0);
    int entry;
    int edges;
    entry = 0;
    for (int layer = 0; layer < 6; layer++) begin
      edges = degree + ((layer < extra) ? 1 : 0);
      for (int e = 0; e < edges; e++) begin
        table_block[entry] = (4 * layer + 5 * e) % 24;
        table_shift[entry] = (97 * layer + 131 * e + 5) % 384;
        table_end[entry]   = (e == edges - 1);
        entry++;
      end
    end
    table_entries = entry;
  endtask

  // FRAME AND JOB PARAMETERS
  bit frame [MODULUS];        // transmitter's bits
  bit received [MODULUS];     // receiver's bits, as sent in the frame job
  bit stored [MODULUS];       // expected received-bit store of u_ctrl
  bit syndrome [2304];
  int param_p, param_s, param_r, param_r_old;
  int factor_a, factor_a_inv, offset_b;
  int magnitude;

  function automatic int inverse(input int a);
    for (int x = 1; x < MODULUS; x++) begin
      if ((a * x) % MODULUS == 1)
        return x;
    end
    return 0;
  endfunction

  function automatic int position(input int k);
    return (factor_a * k + offset_b) % MODULUS;
  endfunction

  function automatic int sequence_index(input int p);
    return (factor_a_inv * ((p - offset_b + MODULUS) % MODULUS)) % MODULUS;
  endfunction

  task automatic make_syndrome();
    int layer;
    for (int i = 0; i < 2304; i++)
      syndrome[i] = 1'b0;
    layer = 0;
    for (int e = 0; e < table_entries; e++) begin
      for (int row = 0; row < 384; row++)
        syndrome[384 * layer + row] ^= frame[384 * table_block[e] + (row + table_shift[e]) % 384];
      if (table_end[e])
        layer++;
    end
  endtask

  function automatic logic [7:0] expected_llr(input int column);
    int k;
    k = sequence_index(column);
    if (k < param_p)
      return 8'd0;
    if (k < param_p + param_s)
      return 8'd127;
    if (k < param_p + param_s + param_r)
      return stored[column] ? 8'h81 : 8'd127;
    return stored[column] ? 8'(-magnitude) : 8'(magnitude);
  endfunction

  // LOAD CHANNEL DRIVER
  // Words wait in a queue; the handshake is sampled at the clock edge only.
  logic [33:0] send_queue [$];     // {first word of a job, last, data}
  int          job_first_cycle;

  task automatic send(input logic [31:0] data, input logic last, input logic first = 1'b0);
    send_queue.push_back({first, last, data});
  endtask

  always @(posedge core_clk) begin
    if (ld_valid && ld_ready) begin
      if (send_queue[0][33])
        job_first_cycle <= cycle;
      void'(send_queue.pop_front());
    end
    if (!(ld_valid && !ld_ready)) begin
      if (send_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        ld_valid <= 1'b1;
        ld_last  <= send_queue[0][32];
        ld_data  <= send_queue[0][31:0];
      end else begin
        ld_valid <= 1'b0;
        ld_last  <= 1'b0;
      end
    end
  end

  // RESULT CHANNEL
  logic [31:0] result_words [$];
  logic        result_lasts [$];
  int          last_result_cycle;
  int          previous_valid_cycle = -10;

  always @(posedge core_clk) begin
    if (rs_valid && rs_ready) begin
      result_words.push_back(rs_data);
      result_lasts.push_back(rs_last);
      last_result_cycle <= cycle;
    end
    if (rs_valid) begin
      if (previous_valid_cycle == cycle - 1)
        fail("rs_valid high in two cycles running");
      previous_valid_cycle <= cycle;
    end
    rs_ready <= ($urandom_range(99) < ready_percent);
  end

  task automatic receive(output logic [31:0] words [$]);
    words = {};
    forever begin
      @(posedge core_clk);
      while (result_words.size() > 0) begin
        logic last;
        words.push_back(result_words.pop_front());
        last = result_lasts.pop_front();
        if (last)
          return;
      end
    end
  endtask

  // JOB SENDERS
  task automatic send_table(input bit duplicate);
    send({4'd1, 12'd0, 16'(table_entries)}, 1'b0);
    for (int e = 0; e < table_entries; e++) begin
      logic [31:0] word;
      word = {17'd0, table_end[e], 9'(table_shift[e]), 5'(table_block[e])};
      if (duplicate && e == 1)
        word[4:0] = 5'(table_block[0]);
      send(word, e == table_entries - 1);
    end
  endtask

  task automatic send_header(input logic [3:0] job, input logic [7:0] tag);
    send({job, tag, 6'd10, 7'd0, 7'(magnitude)}, 1'b0, 1'b1);
    send({4'd0, 14'(param_s), 14'(param_p)}, 1'b0);
    send({4'd0, 14'(param_r_old), 14'(param_r)}, 1'b0);
    send({4'd0, 14'(offset_b), 14'(factor_a)}, 1'b0);
    send({18'd0, 14'(factor_a_inv)}, job == 4'd3 && param_r == param_r_old);
  endtask

  task automatic send_frame(input logic [7:0] tag);
    send_header(4'd2, tag);
    for (int n = 0; n < 288; n++) begin
      logic [31:0] word;
      for (int b = 0; b < 32; b++)
        word[b] = received[32 * n + b];
      send(word, 1'b0);
    end
    for (int m = 0; m < 72; m++) begin
      logic [31:0] word;
      for (int b = 0; b < 32; b++)
        word[b] = syndrome[32 * m + b];
      send(word, m == 71);
    end
  endtask

  task automatic send_reveal(input logic [7:0] tag);
    int count;
    send_header(4'd3, tag);
    count = param_r - param_r_old;
    for (int w = 0; w < (count + 31) / 32; w++) begin
      logic [31:0] word;
      word = 32'd0;
      for (int b = 0; b < 32; b++) begin
        if (32 * w + b < count)
          word[b] = frame[position(param_p + param_s + param_r_old + 32 * w + b)];
      end
      send(word, w == (count + 31) / 32 - 1);
    end
  endtask

  // INITIAL POSTERIOR CHECK
  // Every posterior write outside an engine run is an initial value.
  int init_writes;
  int init_errors;
  int start_cycle;
  int done_cycle;

  always @(posedge core_clk) begin
    if (core_rst_n && dut.post_req && dut.post_we && !dut.engine_select) begin
      for (int i = 0; i < 16; i++) begin
        int column;
        logic [7:0] expected;
        column   = 384 * (int'(dut.post_addr) / 24) + 24 * i + int'(dut.post_addr) % 24;
        expected = expected_llr(column);
        if (dut.post_wdata[8*i +: 8] !== expected) begin
          if (init_errors < 10)
            $display("ERROR: address %0d lane %0d column %0d: LLR %0d, expected %0d",
                     dut.post_addr, i, column, $signed(dut.post_wdata[8*i +: 8]), $signed(expected));
          init_errors++;
        end
      end
      init_writes++;
    end
    if (dut.engine_start)
      start_cycle <= cycle;
    if (dut.engine_done)
      done_cycle <= cycle;
  end

  // U_CTRL CONTENTS
  function automatic logic [31:0] ctrl_word(input int address);
    return dut.u_ctrl.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
  endfunction

  task automatic check_ctrl(input string name);
    int bad;
    bad = 0;
    for (int e = 0; e < table_entries; e++) begin
      if (ctrl_word(e) !== {17'd0, table_end[e], 9'(table_shift[e]), 5'(table_block[e])}) begin
        if (bad < 5)
          $display("  table entry %0d: %h", e, ctrl_word(e));
        bad++;
      end
    end
    for (int layer = 0; layer < 6; layer++) begin
      for (int group = 0; group < 24; group++) begin
        int row_group;
        logic [31:0] word;
        row_group = 24 * layer + group;
        word      = ctrl_word(64 + row_group / 2);
        for (int i = 0; i < 16; i++) begin
          if (word[16 * (row_group % 2) + i] !== syndrome[384 * layer + group + 24 * i]) begin
            if (bad < 5)
              $display("  syndrome layer %0d group %0d bit %0d: word %h", layer, group, i, word);
            bad++;
          end
        end
      end
    end
    for (int n = 0; n < 288; n++) begin
      logic [31:0] word;
      word = ctrl_word(136 + n);
      for (int b = 0; b < 32; b++) begin
        if (word[b] !== stored[32 * n + b])
          bad++;
      end
    end
    if (bad != 0)
      fail($sformatf("%s: %0d u_ctrl bits differ from the table, syndrome or stored frame", name, bad));
  endtask

  // STATUS AND FRAME CHECK
  task automatic check_result(input string name, input logic [7:0] tag, input int expect_outcome,
                              input int expect_iterations, input bit check_frame);
    logic [31:0] words [$];
    int outcome;
    int bad;
    receive(words);
    outcome = int'(words[0][3:0]);
    $display("%s: outcome %0d, iterations %0d, stalls %0d, %0d words", name, outcome,
             words[0][19:14], words[0][11:4], words.size());
    if (words[0][27:20] != tag)
      fail($sformatf("%s: tag %0h, expected %0h", name, words[0][27:20], tag));
    if (expect_outcome >= 0 && outcome != expect_outcome)
      fail($sformatf("%s: outcome %0d, expected %0d", name, outcome, expect_outcome));
    if (expect_iterations >= 0 && int'(words[0][19:14]) != expect_iterations)
      fail($sformatf("%s: %0d iterations, expected %0d", name, words[0][19:14], expect_iterations));
    if (outcome == 0 && words.size() != 289)
      fail($sformatf("%s: %0d result words, expected 289", name, words.size()));
    if (outcome != 0 && words.size() != 1)
      fail($sformatf("%s: %0d result words, expected a status word alone", name, words.size()));
    if (check_frame && outcome == 0 && words.size() == 289) begin
      bad = 0;
      for (int n = 0; n < 288; n++) begin
        for (int b = 0; b < 32; b++) begin
          if (words[1 + n][b] !== frame[32 * n + b])
            bad++;
        end
      end
      if (bad != 0)
        fail($sformatf("%s: %0d corrected bits differ from the transmitted frame", name, bad));
    end
  endtask

  task automatic check_init(input string name);
    if (init_writes != 576)
      fail($sformatf("%s: %0d initial posterior writes, expected 576", name, init_writes));
    if (init_errors != 0)
      fail($sformatf("%s: %0d initial posterior values wrong", name, init_errors));
    init_writes = 0;
    init_errors = 0;
  endtask

  // BIST RUN
  bit bist_seen = 1'b0;

  always @(posedge core_clk) begin
    if (dut.bist_en)
      bist_seen <= 1'b1;
  end

  task automatic run_bist(input int range, input bit inject, input bit expect_fail, input bit fault = 1'b0);
    int begin_cycle;
    bist_range  <= 12'(range);
    bist_inject <= inject;
    bist_start  <= 1'b0;
    repeat (4) @(posedge core_clk);
    bist_start  <= 1'b1;
    begin_cycle = cycle;
    repeat (4) @(posedge core_clk);
    // A bit of u_msg word 3 flips after the march has written ones there.
    if (fault) begin
      repeat (60) @(posedge core_clk);
      dut.u_msg.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[3][17] = 1'b0;
    end
    if (bist_done)
      fail("bist_done still high after the start");
    while (!bist_done)
      @(posedge core_clk);
    $display("BIST range %0d inject %0b: fail %0b after %0d cycles", range, inject, bist_fail,
             cycle - begin_cycle);
    if (bist_fail != expect_fail)
      fail($sformatf("BIST range %0d inject %0b: fail %0b, expected %0b", range, inject, bist_fail, expect_fail));
  endtask

  // MALFORMED TABLES
  task automatic send_words(input logic [31:0] words [$]);
    for (int n = 0; n < words.size(); n++)
      send(words[n], n == words.size() - 1);
  endtask

  task automatic refused_table(input string name, input int kind);
    logic [31:0] words [$];
    words = {};
    words.push_back({4'd1, 28'd0});
    for (int e = 0; e < table_entries; e++)
      words.push_back({17'd0, table_end[e], 9'(table_shift[e]), 5'(table_block[e])});
    case (kind)
      0: words[3][4:0] = 5'd24;                        // block out of range
      1: words[3][13:5] = 9'd384;                      // shift out of range
      2: words.push_back({17'd0, 1'b1, 9'd3, 5'd7});    // entry after the sixth layer end
      3: words[words.size() - 1][14] = 1'b0;           // five layer ends
      default: begin                                   // seventeen edges in one layer
        words = {};
        words.push_back({4'd1, 28'd0});
        for (int e = 0; e < 17; e++)
          words.push_back({17'd0, 1'b0, 9'(e), 5'(e)});
        words[17][14] = 1'b1;
        for (int layer = 1; layer < 6; layer++)
          words.push_back({17'd0, 1'b1, 9'd0, 5'(layer)});
      end
    endcase
    send_words(words);
    send_frame(8'h50 + 8'(kind));
    check_result(name, 8'h50 + 8'(kind), 3, 0, 1'b0);
  endtask

  // RESET IN A JOB
  task automatic reset_core(input int cycles);
    core_rst_n <= 1'b0;
    @(posedge core_clk);
    send_queue = {};
    ld_valid <= 1'b0;
    ld_last  <= 1'b0;
    repeat (cycles) begin
      @(posedge core_clk);
      if (ld_ready !== 1'b0)
        fail("ld_ready high during reset");
    end
    core_rst_n <= 1'b1;
    repeat (2) @(posedge core_clk);
    result_words = {};
    result_lasts = {};
  endtask

  // TESTS
  int load_cycles;
  int unload_cycles;

  initial begin
    logic [31:0] words [$];

    magnitude    = 3;
    param_p      = 0;
    param_s      = 0;
    param_r      = 0;
    param_r_old  = 0;
    factor_a     = 1;
    factor_a_inv = 1;
    offset_b     = 0;
    init_writes  = 0;
    init_errors  = 0;

    // Reset with the BIST request already high must not start a run.
    repeat (20) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (50) @(posedge core_clk);
    if (dut.bist_en || bist_done)
      fail("BIST started from a request that was high through reset");
    if ($isunknown({ld_ready, rs_valid, rs_data, rs_last, bist_done, bist_fail, scan_out}))
      fail("core output unknown after reset");
    bist_start <= 1'b0;
    repeat (5) @(posedge core_clk);

    // Frame before any table
    make_table(5);
    for (int c = 0; c < MODULUS; c++) begin
      frame[c]    = 1'($urandom_range(1));
      received[c] = frame[c];
      stored[c]   = frame[c];
    end
    make_syndrome();
    send_frame(8'h11);
    check_result("frame without table", 8'h11, 3, 0, 1'b0);
    if (init_writes != 0)
      fail("posterior writes for a frame without table");

    // Refused table
    send_table(1'b1);
    send_frame(8'h12);
    check_result("frame after a refused table", 8'h12, 3, 0, 1'b0);

    // Error-free frame
    send_table(1'b0);
    ready_percent = 100;
    send_frame(8'h21);
    check_result("error-free frame", 8'h21, 0, 1, 1'b1);
    load_cycles   = start_cycle - job_first_cycle;
    unload_cycles = last_result_cycle - done_cycle;
    $display("FIGURE load_cycles %0d", load_cycles);
    $display("FIGURE unload_cycles %0d", unload_cycles);
    $display("FIGURE decode_cycles %0d", done_cycle - start_cycle);
    check_init("error-free frame");
    check_ctrl("error-free frame");

    // Position classes, permutation and gaps on both channels
    param_p      = 700;
    param_s      = 900;
    magnitude    = 5;
    factor_a     = 3001;
    factor_a_inv = inverse(factor_a);
    offset_b     = 1234;
    // Punctured bits are 0 here, so a clean frame still stops after one iteration.
    for (int k = 0; k < param_p + param_s; k++)
      frame[position(k)] = 1'b0;
    for (int c = 0; c < MODULUS; c++) begin
      received[c] = frame[c];
      stored[c]   = frame[c];
    end
    for (int e = 0; e < 40; e++) begin
      int c;
      c = position(param_p + param_s + 3 * e);
      received[c] = ~frame[c];
      stored[c]   = received[c];
    end
    make_syndrome();
    gap_percent   = 20;
    ready_percent = 60;
    send_frame(8'h31);
    check_result("classes with errors", 8'h31, -1, -1, 1'b1);
    check_init("classes with errors");
    check_ctrl("classes with errors");

    // Reveal round over the erroneous positions
    param_r_old = 0;
    param_r     = 130;
    for (int k = param_p + param_s; k < param_p + param_s + param_r; k++)
      stored[position(k)] = frame[position(k)];
    send_reveal(8'h31);
    check_result("after reveal", 8'h31, 0, 1, 1'b1);
    $display("FIGURE reveal_cycles %0d", start_cycle - job_first_cycle);
    check_init("after reveal");
    check_ctrl("after reveal");

    // Second reveal round that continues the first
    param_r_old = 130;
    param_r     = 131;
    stored[position(param_p + param_s + 130)] = frame[position(param_p + param_s + 130)];
    send_reveal(8'h32);
    check_result("second reveal", 8'h32, 0, 1, 1'b1);
    check_init("second reveal");
    check_ctrl("second reveal");
    gap_percent   = 0;
    ready_percent = 100;

    // Memory BIST
    run_bist(40, 1'b0, 1'b0);
    run_bist(40, 1'b1, 1'b1);
    run_bist(0, 1'b0, 1'b0);
    run_bist(1500, 1'b0, 1'b0);
    run_bist(40, 1'b0, 1'b1, 1'b1);

    // BIST leaves no valid table
    param_r_old = 0;
    param_r     = 0;
    send_frame(8'h41);
    check_result("frame after BIST", 8'h41, 3, 0, 1'b0);

    // Malformed tables
    for (int kind = 0; kind < 5; kind++)
      refused_table($sformatf("refused table %0d", kind), kind);

    // Unknown job, drained without an answer
    for (int c = 0; c < MODULUS; c++) begin
      received[c] = frame[c];
      stored[c]   = frame[c];
    end
    words = {};
    words.push_back({4'd9, 28'd0});
    words.push_back(32'h1234_5678);
    words.push_back(32'h9abc_def0);
    send_words(words);
    send_table(1'b0);
    send_frame(8'h61);
    check_result("frame after an unknown job", 8'h61, 0, 1, 1'b1);
    check_init("frame after an unknown job");

    // A reveal job without reveal words restarts the frame
    param_r_old = 0;
    param_r     = 0;
    send_reveal(8'h62);
    check_result("restart without reveal words", 8'h62, 0, 1, 1'b1);
    check_init("restart without reveal words");

    // A BIST request that rises during a job is ignored
    bist_seen = 1'b0;
    send_frame(8'h63);
    while (!dut.engine_select)
      @(posedge core_clk);
    bist_start <= 1'b1;
    check_result("BIST request during a job", 8'h63, 0, 1, 1'b1);
    check_init("BIST request during a job");
    repeat (20) @(posedge core_clk);
    if (bist_seen)
      fail("BIST started from a request during a job");
    bist_start <= 1'b0;

    // Core reset in the middle of a frame load
    send_frame(8'h64);
    repeat (300) @(posedge core_clk);
    reset_core(20);
    init_writes = 0;
    init_errors = 0;
    send_frame(8'h65);
    check_result("frame after a reset", 8'h65, 3, 0, 1'b0);
    send_table(1'b0);
    send_frame(8'h66);
    check_result("table and frame after a reset", 8'h66, 0, 1, 1'b1);
    check_init("table and frame after a reset");

    // Full table of 64 entries
    make_table(10, 4);
    make_syndrome();
    send_table(1'b0);
    send_frame(8'h71);
    check_result("full table", 8'h71, 0, 1, 1'b1);
    check_init("full table");
    check_ctrl("full table");
    $display("FIGURE full_table_decode_cycles %0d", done_cycle - start_cycle);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

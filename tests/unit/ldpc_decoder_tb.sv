// Unit testbench of the decode engine against a bit-exact reference decoder.
`timescale 1ns/1ps

module ldpc_decoder_tb;

  localparam int LANES   = 16;
  localparam int COLUMNS = 9216;
  localparam int ROWS    = 2304;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n;

  always #5.68 clk = ~clk;

  // ENGINE
  logic              start;
  logic [5:0]        iter_cap;
  logic [1:0]        offset_code;          // min-sum offset XOR 1
  logic              busy;
  logic              done;
  logic              success;
  logic              watchdog;
  logic [5:0]        iterations;
  logic [7:0]        stalls;
  logic              post_req;
  logic              post_we;
  logic [9:0]        post_addr;
  logic [127:0]      post_wdata;
  logic [127:0]      post_rdata;
  logic              msg_req;
  logic              msg_we;
  logic [10:0]       msg_addr;
  logic [63:0]       msg_wdata;
  logic [63:0]       msg_rdata;
  logic              ctrl_req;
  logic [8:0]        ctrl_addr;
  logic [31:0]       ctrl_rdata;

  ldpc_decoder #(.LANES(LANES)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .start      (start),
    .iter_cap   (iter_cap),
    .offset_code (offset_code),
    .busy       (busy),
    .done       (done),
    .success    (success),
    .watchdog   (watchdog),
    .iterations (iterations),
    .stalls     (stalls),
    .post_req   (post_req),
    .post_we    (post_we),
    .post_addr  (post_addr),
    .post_wdata (post_wdata),
    .post_rdata (post_rdata),
    .msg_req    (msg_req),
    .msg_we     (msg_we),
    .msg_addr   (msg_addr),
    .msg_wdata  (msg_wdata),
    .msg_rdata  (msg_rdata),
    .ctrl_req   (ctrl_req),
    .ctrl_addr  (ctrl_addr),
    .ctrl_rdata (ctrl_rdata)
  );

  // MEMORY PORT SELECT
  // Registered from busy, as the core shell does it.
  logic         engine_selected;
  logic         bench_post_req;
  logic         bench_post_we;
  logic [9:0]   bench_post_addr;
  logic [127:0] bench_post_wdata;
  logic         bench_msg_req;
  logic         bench_msg_we;
  logic [10:0]  bench_msg_addr;
  logic [63:0]  bench_msg_wdata;
  logic         bench_ctrl_req;
  logic         bench_ctrl_we;
  logic [8:0]   bench_ctrl_addr;
  logic [31:0]  bench_ctrl_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      engine_selected <= 1'b0;
    else
      engine_selected <= busy;
  end

  logic         mem_post_req;
  logic         mem_post_we;
  logic [9:0]   mem_post_addr;
  logic [127:0] mem_post_wdata;
  logic         mem_msg_req;
  logic         mem_msg_we;
  logic [10:0]  mem_msg_addr;
  logic [63:0]  mem_msg_wdata;
  logic         mem_ctrl_req;
  logic         mem_ctrl_we;
  logic [8:0]   mem_ctrl_addr;

  assign mem_post_req   = engine_selected ? post_req   : bench_post_req;
  assign mem_post_we    = engine_selected ? post_we    : bench_post_we;
  assign mem_post_addr  = engine_selected ? post_addr  : bench_post_addr;
  assign mem_post_wdata = engine_selected ? post_wdata : bench_post_wdata;
  assign mem_msg_req    = engine_selected ? msg_req    : bench_msg_req;
  assign mem_msg_we     = engine_selected ? msg_we     : bench_msg_we;
  assign mem_msg_addr   = engine_selected ? msg_addr   : bench_msg_addr;
  assign mem_msg_wdata  = engine_selected ? msg_wdata  : bench_msg_wdata;
  assign mem_ctrl_req   = engine_selected ? ctrl_req   : bench_ctrl_req;
  assign mem_ctrl_we    = engine_selected ? 1'b0       : bench_ctrl_we;
  assign mem_ctrl_addr  = engine_selected ? ctrl_addr  : bench_ctrl_addr;

  // MEMORIES
  sram_1024x64 u_post_lo (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (mem_post_req),
    .we         (mem_post_we),
    .addr       (mem_post_addr),
    .wdata      (mem_post_wdata[63:0]),
    .wmask      ({64{1'b1}}),
    .rdata      (post_rdata[63:0]),
    .bist_en    (1'b0),
    .bist_req   (1'b0),
    .bist_we    (1'b0),
    .bist_addr  (10'd0),
    .bist_wdata (64'd0)
  );

  sram_1024x64 u_post_hi (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (mem_post_req),
    .we         (mem_post_we),
    .addr       (mem_post_addr),
    .wdata      (mem_post_wdata[127:64]),
    .wmask      ({64{1'b1}}),
    .rdata      (post_rdata[127:64]),
    .bist_en    (1'b0),
    .bist_req   (1'b0),
    .bist_we    (1'b0),
    .bist_addr  (10'd0),
    .bist_wdata (64'd0)
  );

  sram_2048x64 u_msg (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (mem_msg_req),
    .we         (mem_msg_we),
    .addr       (mem_msg_addr),
    .wdata      (mem_msg_wdata),
    .wmask      ({64{1'b1}}),
    .rdata      (msg_rdata),
    .bist_en    (1'b0),
    .bist_req   (1'b0),
    .bist_we    (1'b0),
    .bist_addr  (11'd0),
    .bist_wdata (64'd0)
  );

  sram_512x32 u_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (mem_ctrl_req),
    .we         (mem_ctrl_we),
    .addr       (mem_ctrl_addr),
    .wdata      (bench_ctrl_wdata),
    .wmask      ({32{1'b1}}),
    .rdata      (ctrl_rdata),
    .bist_en    (1'b0),
    .bist_req   (1'b0),
    .bist_we    (1'b0),
    .bist_addr  (9'd0),
    .bist_wdata (32'd0)
  );

  // INTERFACE CHECKS
  int unsigned cycle;
  int unsigned errors;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && !busy && !engine_selected && (post_req || msg_req || ctrl_req)) begin
      $display("BENCH FAIL: engine request while idle at cycle %0d", cycle);
      errors <= errors + 1;
    end
    if (rst_n && engine_selected && post_req && post_addr > 10'd575) begin
      $display("BENCH FAIL: posterior address %0d out of range", post_addr);
      errors <= errors + 1;
    end
  end

  // REFERENCE DECODER
  int        entries;
  int        watchdog_stalls;
  int        table_block [64];
  int        table_shift [64];
  bit        table_end [64];
  int        layer_first [6];
  int        layer_last [6];
  bit        frame [COLUMNS];
  bit        syndrome [ROWS];
  int        initial_llr [COLUMNS];
  int        llr [COLUMNS];
  int        message [64][384];
  bit        reference_success;
  int        reference_iterations;
  int        offset;

  function automatic int saturate(int value);
    if (value > 127)
      return 127;
    if (value < -127)
      return -127;
    return value;
  endfunction

  function automatic int clip_magnitude(int value);
    if (value - offset < 0)
      return 0;
    if (value - offset > 7)
      return 7;
    return value - offset;
  endfunction

  task automatic reference_decode(input int cap);
    int extrinsic [16];
    int edge_count;
    int column [16];
    reference_success    = 1'b0;
    reference_iterations = cap;
    for (int iteration = 1; iteration <= cap; iteration++) begin
      bit failed;
      failed = 1'b0;
      for (int layer = 0; layer < 6; layer++) begin
        edge_count = layer_last[layer] - layer_first[layer] + 1;
        for (int row = 0; row < 384; row++) begin
          int min1;
          int min2;
          int min_edge;
          bit sign;
          bit parity;
          min1     = 127;
          min2     = 127;
          min_edge = 0;
          sign     = syndrome[384 * layer + row];
          for (int e = 0; e < edge_count; e++) begin
            int entry;
            int old_message;
            int magnitude;
            entry       = layer_first[layer] + e;
            column[e]   = 384 * table_block[entry] + (row + table_shift[entry]) % 384;
            old_message = iteration == 1 ? 0 : message[entry][row];
            extrinsic[e] = saturate(llr[column[e]] - old_message);
            magnitude   = extrinsic[e] < 0 ? -extrinsic[e] : extrinsic[e];
            if (magnitude < min1) begin
              min2     = min1;
              min1     = magnitude;
              min_edge = e;
            end else if (magnitude < min2) begin
              min2 = magnitude;
            end
            sign ^= extrinsic[e] < 0;
          end
          parity = 1'b0;
          for (int e = 0; e < edge_count; e++) begin
            int entry;
            int magnitude;
            int new_message;
            bit negative;
            bit hard_old;
            entry       = layer_first[layer] + e;
            magnitude   = clip_magnitude(e == min_edge ? min2 : min1);
            negative    = sign ^ (extrinsic[e] < 0);
            new_message = negative ? -magnitude : magnitude;
            message[entry][row] = new_message;
            hard_old    = llr[column[e]] < 0;
            llr[column[e]] = saturate(extrinsic[e] + new_message);
            parity ^= llr[column[e]] < 0;
            if ((llr[column[e]] < 0) != hard_old)
              failed = 1'b1;
          end
          if (parity != syndrome[384 * layer + row])
            failed = 1'b1;
        end
      end
      if (!failed) begin
        reference_success    = 1'b1;
        reference_iterations = iteration;
        return;
      end
    end
  endtask

  // TABLES
  task automatic make_table(input int degrees [6], input bit chained);
    int block_used [24];
    int entry;
    entry = 0;
    for (int layer = 0; layer < 6; layer++) begin
      layer_first[layer] = entry;
      for (int b = 0; b < 24; b++)
        block_used[b] = 0;
      for (int e = 0; e < degrees[layer]; e++) begin
        int block;
        if (chained && layer > 0 && e == 0) begin
          // the first edge needs the word that the previous layer writes last
          block              = table_block[entry - 1];
          table_shift[entry] = (table_shift[entry - 1] / 24) * 24 + (table_shift[entry - 1] % 24 + 23) % 24;
        end else if (chained && layer == 5 && e == degrees[layer] - 1) begin
          // and layer 0 of the next iteration waits for layer 5
          block              = table_block[0];
          table_shift[entry] = (table_shift[0] / 24) * 24 + (table_shift[0] % 24 + 1) % 24;
        end else begin
          do
            block = $urandom_range(23);
          while (block_used[block] != 0 || (chained && layer > 0 && block == table_block[0]));
          table_shift[entry] = $urandom_range(383);
        end
        block_used[block]  = 1;
        table_block[entry] = block;
        table_end[entry]   = e == degrees[layer] - 1;
        entry++;
      end
      layer_last[layer] = entry - 1;
    end
    entries = entry;
  endtask

  // Code table of the workload (block, shift), layers of 11, 11, 11, 11, 10 and 10 edges
  localparam int CODE_TABLE [128] = '{
    19,  24, 10, 208, 12,  18, 14, 160, 13, 158, 17, 166,  5,  14, 22, 184,  9, 324,  6, 127,  8, 330,
     4, 185,  8, 372, 11, 224,  9, 249,  7,  14, 23,  76, 18, 169,  2,  64, 14,  64, 15,  68, 13, 323,
    20, 167,  8, 237,  5,  46,  3, 176, 22, 177, 12,   6,  7,   5, 16, 307,  6, 314, 18, 130,  1, 103,
     7, 287,  2, 116, 20, 306, 17, 115,  3, 143,  9,  18, 23,  78, 11, 326, 10,   5,  0, 177, 21,  15,
     0,  74, 19, 121, 16, 109, 13, 200, 15, 375,  1, 252,  3, 159,  4, 367,  6,  15, 10, 105,
    21, 159, 15, 277, 14, 151,  2, 316, 12, 118,  4, 202,  1, 304,  0, 125, 11, 233,  5, 270
  };

  task automatic code_table();
    int degrees [6] = '{11, 11, 11, 11, 10, 10};
    int entry;
    entry = 0;
    for (int layer = 0; layer < 6; layer++) begin
      layer_first[layer] = entry;
      for (int e = 0; e < degrees[layer]; e++) begin
        table_block[entry] = CODE_TABLE[2 * entry];
        table_shift[entry] = CODE_TABLE[2 * entry + 1];
        table_end[entry]   = e == degrees[layer] - 1;
        entry++;
      end
      layer_last[layer] = entry - 1;
    end
    entries = entry;
  endtask

  // FRAMES
  function automatic int llr_magnitude(input int magnitude);
    return magnitude != 0 ? magnitude : int'($urandom_range(1, 6));
  endfunction

  task automatic make_frame(input int error_per_mille, input bit consistent, input bit punctured = 1'b1,
                           input int magnitude = 0);
    for (int n = 0; n < COLUMNS; n++)
      frame[n] = $urandom_range(1);
    for (int r = 0; r < ROWS; r++)
      syndrome[r] = consistent ? 1'b0 : 1'($urandom_range(1));
    if (consistent) begin
      for (int layer = 0; layer < 6; layer++)
        for (int e = layer_first[layer]; e <= layer_last[layer]; e++)
          for (int row = 0; row < 384; row++)
            syndrome[384 * layer + row] ^= frame[384 * table_block[e] + (row + table_shift[e]) % 384];
    end
    for (int n = 0; n < COLUMNS; n++) begin
      bit received;
      int kind;
      received = frame[n] ^ ($urandom_range(999) < error_per_mille);
      kind     = $urandom_range(99);
      if (kind < 3 && punctured)
        initial_llr[n] = 0;
      else if (kind < 6)
        initial_llr[n] = frame[n] ? -127 : 127;
      else
        initial_llr[n] = received ? -llr_magnitude(magnitude) : llr_magnitude(magnitude);
    end
  endtask

  // BENCH MEMORY ACCESS
  task automatic bench_idle();
    bench_post_req <= 1'b0;
    bench_post_we  <= 1'b0;
    bench_msg_req  <= 1'b0;
    bench_msg_we   <= 1'b0;
    bench_ctrl_req <= 1'b0;
    bench_ctrl_we  <= 1'b0;
  endtask

  task automatic load_memories(input bit scramble_messages);
    @(posedge clk);
    for (int address = 0; address < 576; address++) begin
      logic [127:0] word;
      for (int i = 0; i < 16; i++)
        word[8 * i +: 8] = 8'(initial_llr[384 * (address / 24) + 24 * i + address % 24]);
      bench_post_req   <= 1'b1;
      bench_post_we    <= 1'b1;
      bench_post_addr  <= 10'(address);
      bench_post_wdata <= word;
      @(posedge clk);
    end
    bench_post_req <= 1'b0;
    bench_post_we  <= 1'b0;
    if (scramble_messages) begin
      for (int address = 0; address < 1536; address++) begin
        bench_msg_req   <= 1'b1;
        bench_msg_we    <= 1'b1;
        bench_msg_addr  <= 11'(address);
        bench_msg_wdata <= {$urandom, $urandom};
        @(posedge clk);
      end
      bench_msg_req <= 1'b0;
      bench_msg_we  <= 1'b0;
    end
    for (int address = 0; address < 136; address++) begin
      logic [31:0] word;
      word = '0;
      if (address < 64) begin
        word = 32'($urandom);
        if (address < entries)
          word[14:0] = {table_end[address], 9'(table_shift[address]), 5'(table_block[address])};
      end else begin
        for (int half = 0; half < 2; half++) begin
          int row_group;
          row_group = 2 * (address - 64) + half;
          for (int i = 0; i < 16; i++)
            word[16 * half + i] = syndrome[384 * (row_group / 24) + row_group % 24 + 24 * i];
        end
      end
      bench_ctrl_req   <= 1'b1;
      bench_ctrl_we    <= 1'b1;
      bench_ctrl_addr  <= 9'(address);
      bench_ctrl_wdata <= word;
      @(posedge clk);
    end
    bench_idle();
    for (int n = 0; n < COLUMNS; n++)
      llr[n] = initial_llr[n];
  endtask

  task automatic read_post(input int address, output logic [127:0] word);
    bench_post_req  <= 1'b1;
    bench_post_we   <= 1'b0;
    bench_post_addr <= 10'(address);
    @(posedge clk);
    bench_post_req <= 1'b0;
    repeat (3) @(posedge clk);
    word = post_rdata;
  endtask

  task automatic read_msg(input int address, output logic [63:0] word);
    bench_msg_req  <= 1'b1;
    bench_msg_we   <= 1'b0;
    bench_msg_addr <= 11'(address);
    @(posedge clk);
    bench_msg_req <= 1'b0;
    repeat (3) @(posedge clk);
    word = msg_rdata;
  endtask

  // JOBS
  int unsigned job_cycles;

  task automatic run_job(input int cap);
    int unsigned begin_cycle;
    iter_cap <= 6'(cap);
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start       <= 1'b0;
    begin_cycle = cycle;
    fork
      begin
        @(posedge clk iff done);
      end
      begin
        repeat (cap * 3400 + 1000) @(posedge clk);
        $display("BENCH FAIL: no done after %0d cycles", cap * 3400 + 1000);
        errors++;
      end
    join_any
    disable fork;
    job_cycles = cycle - begin_cycle;
    @(posedge clk);
  endtask

  task automatic check_result(input string name);
    int post_errors;
    int message_errors;
    logic [127:0] word;
    logic [63:0]  message_word;
    post_errors    = 0;
    message_errors = 0;
    for (int address = 0; address < 576; address++) begin
      read_post(address, word);
      for (int i = 0; i < 16; i++)
        if (word[8 * i +: 8] !== 8'(llr[384 * (address / 24) + 24 * i + address % 24]))
          post_errors++;
    end
    for (int entry = 0; entry < entries; entry++)
      for (int group = 0; group < 24; group++) begin
        read_msg(24 * entry + group, message_word);
        for (int i = 0; i < 16; i++) begin
          int value;
          value = message[entry][group + 24 * i];
          if (message_word[4 * i +: 4] !== {value < 0, 3'(value < 0 ? -value : value)})
            message_errors++;
        end
      end
    if (post_errors != 0 || message_errors != 0 || success !== reference_success
        || iterations !== 6'(reference_iterations) || watchdog !== 1'b0) begin
      $display("BENCH FAIL: %s: %0d posterior and %0d message lanes differ, success %0b/%0b, iterations %0d/%0d, watchdog %0b",
               name, post_errors, message_errors, success, reference_success, iterations, reference_iterations, watchdog);
      errors++;
    end else begin
      $display("%s: matches the reference, success %0b after %0d iterations, %0d cycles, longest iteration %0d cycles",
               name, success, iterations, job_cycles, 48 * entries + stalls);
    end
  endtask

  // The engine's lanes copy the offset one cycle after the input, long before a
  // job can start.
  task automatic set_offset(input int value);
    offset      = value;
    offset_code <= 2'(value ^ 1);
  endtask

  task automatic decode_and_check(input string name, input int cap, input bit scramble);
    load_memories(scramble);
    run_job(cap);
    reference_decode(cap);
    check_result(name);
  endtask

  // TESTS
  initial begin
    int degrees [6];
    int unsigned seed;
    int unsigned cycles_two;
    int unsigned cycles_four;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    errors   = 0;
    cycle    = 0;
    rst_n    = 1'b0;
    start    = 1'b0;
    iter_cap = 6'd1;
    set_offset(1);
    bench_idle();
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // small degrees, including a single-edge layer
    degrees = '{2, 3, 1, 4, 2, 3};
    make_table(degrees, 1'b0);
    make_frame(30, 1'b1);
    decode_and_check("small table, 3% errors", 12, 1'b1);

    make_frame(0, 1'b1, 1'b0);
    decode_and_check("small table, no errors", 5, 1'b0);

    // full degree, degree falling from 16 to 1 and rising again
    degrees = '{16, 16, 1, 16, 14, 1};
    make_table(degrees, 1'b0);
    make_frame(20, 1'b1);
    decode_and_check("full table, 2% errors", 3, 1'b0);

    // a real code corrects its errors
    code_table();
    make_frame(10, 1'b1, 1'b0, 3);
    decode_and_check("code table, 1% errors", 20, 1'b0);

    // every offset, with and without stale messages in memory
    for (int value = 0; value < 4; value++) begin
      set_offset(value);
      make_frame(10, 1'b1, 1'b0, 2 + value);
      decode_and_check($sformatf("code table, 1%% errors, magnitude %0d, offset %0d", 2 + value, value),
                       20, 1'(value));
    end
    set_offset(1);

    // every layer's first edge waits for the previous layer's last write
    degrees = '{11, 11, 11, 11, 10, 10};
    make_table(degrees, 1'b1);
    make_frame(500, 1'b0);
    load_memories(1'b0);
    run_job(2);
    cycles_two = job_cycles;
    load_memories(1'b0);
    run_job(4);
    cycles_four = job_cycles;
    reference_decode(4);
    check_result("worst-case table");
    $display("FIGURE worst_iteration_cycles %0d", (cycles_four - cycles_two) / 2);
    // each layer boundary stalls for the previous layer's 2d cycles and 6 cycles of loop latency
    if ((cycles_four - cycles_two) / 2 != 3072 + 2 * 64 + 6 * 6 || stalls != 8'(2 * 64 + 6 * 6)) begin
      $display("BENCH FAIL: worst-case iteration took %0d cycles, %0d stalls", (cycles_four - cycles_two) / 2, stalls);
      errors++;
    end

    // a block twice in one layer with equal word offsets never resolves
    degrees = '{2, 3, 1, 4, 2, 3};
    make_table(degrees, 1'b0);
    table_block[layer_first[3] + 1] = table_block[layer_first[3]];
    table_shift[layer_first[3] + 1] = (table_shift[layer_first[3]] + 24) % 384;
    make_frame(30, 1'b1);
    load_memories(1'b0);
    run_job(5);

    // the watchdog's 3,301 cycles less 48 a table entry, saturated to 8 bits
    watchdog_stalls = 3301 - 48 * entries > 255 ? 255 : 3301 - 48 * entries;
    if (!watchdog || success || stalls != 8'(watchdog_stalls)) begin
      $display("BENCH FAIL: deadlocking table gave watchdog %0b, success %0b, stalls %0d", watchdog, success, stalls);
      errors++;
    end else begin
      $display("deadlocking table: watchdog after %0d cycles in iteration %0d", job_cycles, iterations);
    end

    // a normal job after the watchdog
    make_table(degrees, 1'b0);
    make_frame(30, 1'b1);
    decode_and_check("after the watchdog", 8, 1'b0);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

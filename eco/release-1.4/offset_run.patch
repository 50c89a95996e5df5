--- /dev/null
+++ b/tb/offset_tb.rst
@@ -0,0 +1,126 @@
+Offset run
+==========
+
+``offset_tb`` tests the min-sum offset of release 1.4 (register 0x44) on the
+whole block. Like the top-level testbench it drives ``seashore_ldpc``
+(instance ``dut``, default parameters) only through its ports, and it uses
+no DPI, writes no files and does not look inside the design. What it expects
+comes from the interface specification (register 0x44, the decoding rule
+with the frame's offset, the rules for resets and BIST) and from the offset
+case set, which the reference model writes at every offset.
+
+Clocks have random phases: core_clk from ``+period_ns`` (10.0 ns by
+default), link_clk at 16 ns and tck at 50 ns. The case set is read from
+``tests/cases/offset`` under the project root (``+cases=DIR`` names
+another). A watchdog ends a run after 3 ms of simulated time (``+limit_us``
+changes it), and every wait has its own limit.
+
+How it checks
+-------------
+
+Every frame is sent under a tag of its own, after a write of 0x44 that sets
+the offset at which its result is expected. The case set holds, for each
+frame, the results at offsets 0, 1, 2 and 3, and the bench compares with the
+one that the frame should have taken:
+
+- outcome of every decode (reveal request, corrected frame or
+  DECODE_FAILED), its iterations and the reveal round, start and count;
+- all 144 words of a corrected frame;
+- stalls at most 228 in every result.
+
+A result that fails names the offsets whose result it matches, so a frame
+decoded at the wrong offset shows which one it took. Each probe frame of the
+set decodes in a different number of iterations at every offset, so a probe
+shows the offset in force at its header.
+
+Configuration headers carry tags of their own. Every BAD_CONFIG must name a
+packet that holds an illegal write, each such packet must give exactly one,
+and a packet of legal writes must give none. A marker (a packet of unknown
+type, answered with BAD_PACKET) shows when the packets ahead of it have
+been read. Released counts, RESYNC after each reset and BIST, and framing of
+every north packet are checked as in the top-level testbench.
+
+Runs
+----
+
+.. list-table::
+   :header-rows: 1
+
+   * - run
+     - covers
+   * - ``registers``
+     - the reset value (1); legal writes of 3, 2 (followed by an illegal
+       one in the same packet), 0 and 1, each taken without BAD_CONFIG;
+       values with bit 2 or bit 34 set, and writes of 0x45, 0x46 and 0x47,
+       each refused with its own BAD_CONFIG and without effect; words after
+       an unknown address in the same packet still apply. Six probe frames
+       show the offset after each step
+   * - ``decode``
+     - the plain frame at offsets 3, 2, 1 and 0 and the reveal frames at
+       offsets 1 and 0, each behind its own write, with the reveal rounds
+       answered at once: corrected frames after one and two decodes, and
+       DECODE_FAILED
+   * - ``reveal``
+     - four frames wait for reveal data on the four cores (offsets 3, 2, 2
+       and 3) and two probes are staged behind them (offsets 3 and 2); then
+       0 is written and the marker confirms the write. The four restarts,
+       two of which end in DECODE_FAILED, and the two staged frames must
+       keep the offsets of their headers, and a probe sent after the write
+       takes 0
+   * - ``resets``
+     - a core reset at 200 ns while a frame decodes at offset 0 (its result
+       must not come), with the configuration and table offered as the reset
+       ends: the next probe decodes at 1. A link reset at 200 ns alone while
+       a frame decodes at offset 2: that frame and a probe after the reset
+       both decode at 2. Memory BIST over 16 words of each macro after a
+       write of 0, then the table again: the probe decodes at 0
+
+Each run ends with ``BENCH PASS`` as its last line, or with ``BENCH FAIL``
+and the first error. Lines starting with ``ERROR`` and ``NOTE`` come before
+it, and ``+trace`` prints every word on both streams and every result.
+
+How to run
+----------
+
+``make offset-run`` builds the offset run with Verilator on the patched
+copy of the RTL and runs all four runs, and ``make offset-run-one
+OFFSET_RUN=reveal`` runs one. ``make offset-run-sim`` runs them on the
+simulator in four states, ``make offset-run-gates`` on the synthesized top
+with the core's RTL, and ``make offset-run-core-gates`` on the synthesized
+core in all four places with the top's RTL; ``OFFSET_START`` gives the
+simulator a random start state instead of X. ``OFFSET_RUNS`` picks runs,
+``OFFSET_RTL_DIR`` builds on another copy of the RTL (``rtl`` for the frozen
+1.3 design, which must fail every run) and ``OFFSET_CASES`` names another
+case set. The targets are in ``tools/offset_run.mk``.
+
+The four runs take about 2.4 ms of simulated time at 10.0 ns, 10 s in
+Verilator.
+
+Not tested
+----------
+
+- The core's own copy of the offset after a core reset cannot be seen at
+  the ports, since every frame and reveal job carries the frame's offset.
+- A link reset in the middle of a configuration packet that writes 0x44,
+  and a core reset while frames with a written offset are staged.
+- Writes of 0x44 under back-pressure or with gaps on either stream, and
+  resets at other moments than those above. The top-level testbench covers
+  these at the reset offset.
+- Addresses 0x48 to 0x4F and values with bits other than 2 and 34 set.
+
+Surviving mutants
+-----------------
+
+Sign-off's mutants check of the ECO configurations leaves the survivors that
+"Top-level testbench", section "Surviving mutants", explains for 1.3, and
+one more at the top level: bit 2 of ``min1`` inverted at the flop's output
+in lane 3 of core 1. We found no behaviour at the ports that can differ.
+Every reader of ``min1`` sees the inverted bit, the hold path included, so
+while ``update`` is low the stored bit flips in every cycle and reads back
+true every second cycle. ``update`` comes five cycles after an edge-word
+read, and reads fall on even cycles only, so the updates of one row are
+always an even number of cycles apart. Each of them, the last one that gives
+the row result included, sees the true ``min1``. A monitor in a copy of the
+RTL saw no update gap of odd length in any run of either testbench, and
+lane 3 of core 1 gave the same outputs in every cycle with and without the
+fault.
--- /dev/null
+++ b/tb/offset_tb.sv
@@ -0,0 +1,1111 @@
+module offset_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  // CONSTANTS
+  localparam int OFFSETS      = 4;
+  localparam int ROUNDS       = 2;                          // decodes kept for each offset
+  localparam int RESULT_WORDS = ROUNDS + 144;
+  localparam int RESULT_BASE  = 326;
+  localparam int RECORD       = RESULT_BASE + OFFSETS * RESULT_WORDS;
+  localparam int MAX_FRAMES   = 8;
+  localparam int SET_WORDS    = 1 + MAX_FRAMES * RECORD;
+  localparam int MAX_JOBS     = 64;
+  localparam int STALL_LIMIT  = 228;
+
+  // record layout: kind, header, 144 received, 36 syndrome, 144 transmitted, results
+  localparam int KIND_WORD        = 0;
+  localparam int HEADER_WORD      = 1;
+  localparam int PAYLOAD_WORD     = 2;
+  localparam int TRANSMITTED_WORD = 182;
+
+  localparam int KIND_PROBE  = 1;
+  localparam int KIND_REVEAL = 2;
+  localparam int KIND_PLAIN  = 3;
+
+  localparam int ST_CREDIT         = 0;
+  localparam int ST_RESYNC         = 1;
+  localparam int ST_DECODE_FAILED  = 2;
+  localparam int ST_BAD_CONFIG     = 9;
+  localparam int ST_BAD_PACKET     = 10;
+
+  localparam logic [7:0] OFFSET_REGISTER = 8'h44;
+
+  localparam int IR_MBIST_CTRL   = 4'b1000;
+  localparam int IR_MBIST_STATUS = 4'b1001;
+
+  localparam realtime LINK_PERIOD    = 16.0;
+  localparam realtime TCK_PERIOD     = 50.0;
+  localparam realtime CORE_RESET_MIN = 200.0;
+  localparam realtime LINK_RESET_MIN = 200.0;
+  localparam realtime TAP_RESET_MIN  = 100.0;
+
+  // RUN SELECTION
+  string   test_name;
+  string   cases;
+  bit      started = 1'b0;
+  int      seed;
+  real     core_period;
+  realtime time_limit;
+
+  // CLOCKS AND RESETS
+  logic core_clk   = 1'b0;
+  logic link_clk   = 1'b0;
+  logic tck        = 1'b0;
+  logic core_rst_n = 1'b1;
+  logic link_rst_n = 1'b1;
+  logic trst_n     = 1'b1;
+
+  // PORTS
+  logic        in_valid  = 1'b0;
+  logic        in_last   = 1'b0;
+  logic [63:0] in_data   = '0;
+  logic        in_ready;
+  logic        out_valid;
+  logic        out_last;
+  logic        out_abort;
+  logic [63:0] out_data;
+  logic        out_ready = 1'b0;
+  logic        tms       = 1'b1;
+  logic        tdi       = 1'b0;
+  logic        tdo;
+  logic        test_mode = 1'b0;
+  logic        scan_en   = 1'b0;
+  logic [9:0]  scan_in   = '0;
+  logic [9:0]  scan_out;
+
+  seashore_ldpc dut (
+    .core_clk   (core_clk),
+    .link_clk   (link_clk),
+    .tck        (tck),
+    .core_rst_n (core_rst_n),
+    .link_rst_n (link_rst_n),
+    .trst_n     (trst_n),
+    .in_valid   (in_valid),
+    .in_last    (in_last),
+    .in_data    (in_data),
+    .in_ready   (in_ready),
+    .out_valid  (out_valid),
+    .out_last   (out_last),
+    .out_abort  (out_abort),
+    .out_data   (out_data),
+    .out_ready  (out_ready),
+    .tms        (tms),
+    .tdi        (tdi),
+    .tdo        (tdo),
+    .test_mode  (test_mode),
+    .scan_en    (scan_en),
+    .scan_in    (scan_in),
+    .scan_out   (scan_out)
+  );
+
+  // ERRORS
+  int    error_count = 0;
+  string first_error = "";
+  int    north_packets = 0;
+  int    results_done  = 0;
+  int    status_seen   [16];
+
+  task automatic fail(input string message);
+    error_count++;
+    $display("ERROR %0.1f ns: %s", $realtime, message);
+    if (error_count == 1)
+      first_error = message;
+    if (error_count >= 20)
+      finish_run();
+  endtask
+
+  task automatic note(input string message);
+    $display("NOTE %0.1f ns: %s", $realtime, message);
+  endtask
+
+  task automatic finish_run();
+    $display("offset_tb: %0d north packets, %0d frame results, %0d RESYNC, %0d BAD_CONFIG",
+             north_packets, results_done, status_seen[ST_RESYNC], status_seen[ST_BAD_CONFIG]);
+    if (error_count == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
+    $finish;
+  endtask
+
+  // CASE SET
+  logic [63:0] set_words    [SET_WORDS];
+  logic [63:0] table_words  [128];
+  logic [63:0] config_words [32];
+  int          frame_count  = 0;
+
+  function automatic int record_base(input int frame);
+    return 1 + frame * RECORD;
+  endfunction
+
+  function automatic logic [63:0] frame_word(input int frame, input int index);
+    return set_words[record_base(frame) + index];
+  endfunction
+
+  // Expected decode word: [63] valid, [62] success, [61:56] iterations,
+  // [55:48] stalls, [47:34] reveal start, [33:20] reveal count, [19:16] status.
+  function automatic logic [63:0] expected_decode(input int frame, input int offset, input int round);
+    return frame_word(frame, RESULT_BASE + offset * RESULT_WORDS + round);
+  endfunction
+
+  function automatic logic [63:0] expected_corrected(input int frame, input int offset, input int index);
+    return frame_word(frame, RESULT_BASE + offset * RESULT_WORDS + ROUNDS + index);
+  endfunction
+
+  function automatic int expected_iterations(input int frame, input int offset);
+    logic [63:0] decode;
+    int total;
+    total = 0;
+    for (int r = 0; r < ROUNDS; r++) begin
+      decode = expected_decode(frame, offset, r);
+      if (decode[63])
+        total += int'(decode[61:56]);
+    end
+    return total;
+  endfunction
+
+  function automatic logic transmitted_bit(input int frame, input int position);
+    return frame_word(frame, TRANSMITTED_WORD + position / 64)[position % 64];
+  endfunction
+
+  task automatic load_cases();
+    for (int i = 0; i < SET_WORDS; i++)
+      set_words[i] = '0;
+    for (int i = 0; i < 128; i++)
+      table_words[i] = '0;
+    for (int i = 0; i < 32; i++)
+      config_words[i] = '0;
+    $readmemh({cases, "/frames.hex"}, set_words);
+    $readmemh({cases, "/table.hex"}, table_words);
+    $readmemh({cases, "/config.hex"}, config_words);
+    frame_count = int'(set_words[0]);
+    if (frame_count < 1 || frame_count > MAX_FRAMES) begin
+      fail($sformatf("%s/frames.hex holds %0d frames", cases, frame_count));
+      finish_run();
+    end
+    for (int f = 0; f < frame_count; f++)
+      if (!(int'(frame_word(f, KIND_WORD)) inside {KIND_PROBE, KIND_REVEAL, KIND_PLAIN}) ||
+          frame_word(f, HEADER_WORD)[63:60] != 4'd3)
+        fail($sformatf("%s/frames.hex: record %0d is not a frame record", cases, f));
+    if (table_words[0] == 0 || table_words[0] > 64 || config_words[0] == 0 || config_words[0] > 31)
+      fail($sformatf("%s: no usable table.hex or config.hex", cases));
+    if (error_count != 0)
+      finish_run();
+  endtask
+
+  // Frames of one kind, in the order of the set.
+  function automatic int frame_of_kind(input int kind, input int number);
+    int seen;
+    seen = 0;
+    for (int f = 0; f < frame_count; f++)
+      if (int'(frame_word(f, KIND_WORD)) == kind) begin
+        if (seen == number)
+          return f;
+        seen++;
+      end
+    return -1;
+  endfunction
+
+  // JOBS
+  // A job is one frame of the set sent under a tag of its own, and expected
+  // to decode at the offset that the run has written before its header.
+  typedef enum int {
+    JOB_QUEUED,
+    JOB_SENT,
+    JOB_WAIT_REVEAL,
+    JOB_DONE,
+    JOB_CUT
+  } job_state_t;
+
+  int         job_count = 0;
+  int         job_frame  [MAX_JOBS];
+  int         job_offset [MAX_JOBS];
+  logic [7:0] job_tag    [MAX_JOBS];
+  job_state_t job_state  [MAX_JOBS];
+  int         job_round  [MAX_JOBS];
+  bit         job_hold   [MAX_JOBS];  // reveal data waits for release_reveals
+  bit         job_taken  [MAX_JOBS];  // last word taken by the west port
+  int         tag_owner  [256];
+  int         next_tag   = 32;
+
+  // COUNTERS
+  int sent_frames     = 0;
+  int released_seen   = 0;
+  bit awaiting_resync = 1'b0;
+  int resync_expected = 0;
+  int resync_staged   = 0;
+
+  // Status that packets asked for, by the tag of the packet's header
+  int bad_config_tags [$];
+  int bad_packet_tags [$];
+  int marker_seen     [256];
+
+  // WEST STREAM
+  // Reveal data goes first; configuration, table, marker and frame packets
+  // keep their order, and a frame waits for its credit.
+  logic [64:0] reveal_words  [$];   // {last, data}
+  logic [64:0] ordered_words [$];
+  int          ordered_jobs  [$];   // one entry a packet: the job of a frame, -1 otherwise
+  logic [64:0] current_words [$];
+  int          current_index = 0;
+  int          current_job   = -1;
+
+  function automatic bit credit_ok();
+    return !awaiting_resync && ((sent_frames - released_seen) & 255) < 2;
+  endfunction
+
+  function automatic logic [63:0] header(input int kind, input int tag, input logic [51:0] fields);
+    return {4'(kind), 8'(tag), fields};
+  endfunction
+
+  task automatic push_ordered(input logic [63:0] words [$], input int job);
+    foreach (words[i])
+      ordered_words.push_back({i == words.size() - 1, words[i]});
+    ordered_jobs.push_back(job);
+  endtask
+
+  task automatic build_frame(input int id);
+    int frame;
+    logic [63:0] first;
+    frame = job_frame[id];
+    first = frame_word(frame, HEADER_WORD);
+    first[59:52] = job_tag[id];
+    current_words.delete();
+    current_words.push_back({1'b0, first});
+    for (int i = 0; i < 180; i++)
+      current_words.push_back({i == 179, frame_word(frame, PAYLOAD_WORD + i)});
+  endtask
+
+  task automatic next_west_packet();
+    logic [64:0] word;
+    current_job = -1;
+    current_words.delete();
+    current_index = 0;
+    if (reveal_words.size() != 0) begin
+      do begin
+        word = reveal_words.pop_front();
+        current_words.push_back(word);
+      end while (!word[64] && reveal_words.size() != 0);
+    end else if (ordered_jobs.size() != 0 && ordered_jobs[0] < 0) begin
+      void'(ordered_jobs.pop_front());
+      do begin
+        word = ordered_words.pop_front();
+        current_words.push_back(word);
+      end while (!word[64] && ordered_words.size() != 0);
+    end else if (ordered_jobs.size() != 0 && credit_ok()) begin
+      current_job = ordered_jobs.pop_front();
+      build_frame(current_job);
+      job_state[current_job] = JOB_SENT;
+      sent_frames++;
+    end
+  endtask
+
+  always @(posedge link_clk) begin
+    bit accepted;
+    accepted = in_valid && in_ready;
+    if (accepted) begin
+      current_index++;
+      if (in_last && current_job >= 0)
+        job_taken[current_job] = 1'b1;
+    end
+    #1;
+
+    // A word once offered stays until it is taken.
+    if (!(in_valid && !accepted && current_index < current_words.size())) begin
+      if (current_index >= current_words.size())
+        next_west_packet();
+      if (current_index < current_words.size()) begin
+        in_valid <= 1'b1;
+        in_data  <= current_words[current_index][63:0];
+        in_last  <= current_words[current_index][64];
+      end else begin
+        in_valid <= 1'b0;
+        in_data  <= '0;
+        in_last  <= 1'b0;
+      end
+    end
+  end
+
+  // PACKETS
+  // Configuration headers carry a tag of their own, so that every BAD_CONFIG
+  // names the packet that it reports.
+  function automatic logic [63:0] write_word(input logic [7:0] address, input logic [34:0] value);
+    return {address, 21'h0, value};
+  endfunction
+
+  task automatic send_config_words(input int tag, input logic [63:0] payload [$], input bit bad);
+    logic [63:0] words [$];
+    words.push_back(header(1, tag, 52'(payload.size())));
+    foreach (payload[i])
+      words.push_back(payload[i]);
+    push_ordered(words, -1);
+    if (bad)
+      bad_config_tags.push_back(tag);
+  endtask
+
+  task automatic send_config(input int tag);
+    logic [63:0] payload [$];
+    for (int i = 1; i <= int'(config_words[0]); i++)
+      payload.push_back(config_words[i]);
+    send_config_words(tag, payload, 1'b0);
+  endtask
+
+  task automatic send_table();
+    logic [63:0] words [$];
+    words.push_back(header(2, 0, 52'(table_words[0])));
+    for (int i = 1; i <= int'(table_words[0]); i++)
+      words.push_back(table_words[i]);
+    push_ordered(words, -1);
+  endtask
+
+  task automatic write_offset(input int tag, input int value);
+    send_config_words(tag, '{write_word(OFFSET_REGISTER, 35'(value))}, 1'b0);
+  endtask
+
+  // An unknown packet type: its BAD_PACKET status shows that every packet
+  // sent ahead of it has been read.
+  task automatic send_marker(input int tag);
+    push_ordered('{header(14, tag, 52'h0)}, -1);
+    bad_packet_tags.push_back(tag);
+    marker_seen[tag] = 0;
+  endtask
+
+  function automatic int add_job(input int frame, input int offset);
+    int id;
+    int tag;
+    id = job_count++;
+    if (id >= MAX_JOBS || frame < 0)
+      $fatal(1, "job %0d of frame %0d cannot be added", id, frame);
+    tag = next_tag;
+    while (tag_owner[tag] >= 0)
+      tag = (tag + 1) & 255;
+    next_tag = (tag + 1) & 255;
+    tag_owner[tag] = id;
+    job_frame[id]  = frame;
+    job_offset[id] = offset;
+    job_tag[id]    = 8'(tag);
+    job_state[id]  = JOB_QUEUED;
+    job_round[id]  = 0;
+    job_hold[id]   = 1'b0;
+    job_taken[id]  = 1'b0;
+    ordered_jobs.push_back(id);
+    return id;
+  endfunction
+
+  task automatic retire(input int id, input job_state_t state);
+    job_state[id] = state;
+    if (tag_owner[job_tag[id]] == id)
+      tag_owner[job_tag[id]] = -1;
+  endtask
+
+  // REVEAL DATA
+  int held_jobs [$];
+
+  task automatic send_reveal(input int id);
+    logic [63:0] words [$];
+    logic [63:0] word;
+    logic [63:0] expected;
+    int frame;
+    int a;
+    int b;
+    int start;
+    int count;
+    int position;
+    frame = job_frame[id];
+    expected = expected_decode(frame, job_offset[id], job_round[id] - 1);
+    start = int'(expected[47:34]);
+    count = int'(expected[33:20]);
+    a = int'(frame_word(frame, HEADER_WORD)[41:28]);
+    b = int'(frame_word(frame, HEADER_WORD)[13:0]);
+    words.push_back(header(4, job_tag[id], {4'(job_round[id]), 14'(count), 34'h0}));
+    word = '0;
+    for (int i = 0; i < count; i++) begin
+      position = int'((longint'(a) * longint'(start + i) + longint'(b)) % 64'd9216);
+      word[i % 64] = transmitted_bit(frame, position);
+      if (i % 64 == 63 || i == count - 1) begin
+        words.push_back(word);
+        word = '0;
+      end
+    end
+    foreach (words[i])
+      reveal_words.push_back({i == words.size() - 1, words[i]});
+    job_state[id] = JOB_SENT;
+  endtask
+
+  task automatic release_reveals();
+    while (held_jobs.size() != 0)
+      send_reveal(held_jobs.pop_front());
+  endtask
+
+  // NORTH STREAM
+  logic [63:0] north_packet [$];
+  bit          trace = 1'b0;
+
+  always @(posedge link_clk) begin
+    #1;
+    out_ready <= started && core_rst_n && link_rst_n;
+  end
+
+  always @(posedge link_clk) begin
+    if (trace) begin
+      if (in_valid && in_ready)
+        $display("TRACE %0.1f west %h%s", $realtime, in_data, in_last ? " last" : "");
+      if (out_valid && out_ready)
+        $display("TRACE %0.1f north %h%s%s", $realtime, out_data, out_last ? " last" : "",
+                 out_abort ? " abort" : "");
+    end
+    if (out_valid === 1'b1 && out_ready) begin
+      if ($isunknown({out_data, out_last, out_abort}))
+        fail("unknown value on the north stream");
+      north_packet.push_back(out_data);
+      if (out_last) begin
+        if (out_abort)
+          fail($sformatf("north packet of %0d words ended with out_abort", north_packet.size()));
+        else
+          take_packet();
+        north_packet.delete();
+      end else if (north_packet.size() > 145) begin
+        fail("north packet runs past 145 words without out_last");
+        north_packet.delete();
+      end
+    end
+  end
+
+  task automatic take_packet();
+    logic [63:0] word;
+    word = north_packet[0];
+    north_packets++;
+    case (int'(word[63:60]))
+      1: begin
+        if (north_packet.size() != 145)
+          fail($sformatf("corrected frame of %0d words, tag %0d", north_packet.size(), word[59:52]));
+        else
+          take_frame(word);
+      end
+      2: begin
+        if (north_packet.size() != 1)
+          fail($sformatf("status packet of %0d words", north_packet.size()));
+        else
+          take_status(word);
+      end
+      3: begin
+        if (north_packet.size() != 1)
+          fail($sformatf("reveal request of %0d words", north_packet.size()));
+        else
+          take_request(word);
+      end
+      default: fail($sformatf("north packet of unknown type %0d (%h)", word[63:60], word));
+    endcase
+  endtask
+
+  task automatic update_released(input logic [63:0] word);
+    int released;
+    if (awaiting_resync)
+      return;
+    released = int'(word[41:34]);
+    if (((released - released_seen) & 255) > ((sent_frames - released_seen) & 255))
+      fail($sformatf("released went from %0d to %0d with %0d frames sent", released_seen, released, sent_frames));
+    released_seen = released;
+  endtask
+
+  function automatic string job_name(input int id);
+    return $sformatf("tag %0d (frame %0d at offset %0d)", job_tag[id], job_frame[id], job_offset[id]);
+  endfunction
+
+  // Results at another offset, named in the message to help a diagnosis.
+  function automatic string offsets_matching(input int id, input int round, input logic success,
+                                             input int iterations);
+    string text;
+    logic [63:0] other;
+    text = "";
+    for (int o = 0; o < OFFSETS; o++) begin
+      other = expected_decode(job_frame[id], o, round);
+      if (other[63] && other[62] == success && int'(other[61:56]) == iterations)
+        text = {text, $sformatf(" %0d", o)};
+    end
+    return text == "" ? " none" : text;
+  endfunction
+
+  task automatic take_frame(input logic [63:0] word);
+    int id;
+    int round;
+    int wrong;
+    logic [63:0] expected;
+    id = tag_owner[word[59:52]];
+    if (id < 0) begin
+      fail($sformatf("corrected frame with tag %0d that no frame in flight has", word[59:52]));
+      return;
+    end
+    update_released(word);
+    if (job_state[id] == JOB_CUT) begin
+      fail($sformatf("%s: result of a frame cut by a core reset", job_name(id)));
+      return;
+    end
+    round = job_round[id];
+    expected = expected_decode(job_frame[id], job_offset[id], round);
+    if (!expected[63] || !expected[62]) begin
+      fail($sformatf("%s: corrected in %0d iterations after decode %0d, which the model fails; offsets giving this:%s",
+                     job_name(id), word[51:46], round, offsets_matching(id, round, 1'b1, int'(word[51:46]))));
+      retire(id, JOB_DONE);
+      return;
+    end
+    if (word[51:46] != expected[61:56])
+      fail($sformatf("%s: %0d iterations in decode %0d, expected %0d; offsets giving this:%s", job_name(id),
+                     word[51:46], round, expected[61:56], offsets_matching(id, round, 1'b1, int'(word[51:46]))));
+    if (int'(word[45:42]) != round)
+      fail($sformatf("%s: rounds %0d, expected %0d", job_name(id), word[45:42], round));
+    if (int'(word[25:18]) > STALL_LIMIT)
+      fail($sformatf("%s: stalls %0d", job_name(id), word[25:18]));
+    wrong = 0;
+    for (int i = 0; i < 144; i++)
+      if (north_packet[i + 1] !== expected_corrected(job_frame[id], job_offset[id], i))
+        wrong++;
+    if (wrong != 0)
+      fail($sformatf("%s: %0d of 144 corrected words differ from the model", job_name(id), wrong));
+    if (trace)
+      $display("TRACE %0.1f result %s: %0d iterations, round %0d", $realtime, job_name(id), word[51:46], round);
+    results_done++;
+    retire(id, JOB_DONE);
+  endtask
+
+  task automatic take_request(input logic [63:0] word);
+    int id;
+    int round;
+    logic [63:0] expected;
+    id = tag_owner[word[59:52]];
+    if (id < 0 || job_state[id] == JOB_CUT) begin
+      fail($sformatf("reveal request with tag %0d that no frame in flight has", word[59:52]));
+      return;
+    end
+    round = job_round[id];
+    expected = expected_decode(job_frame[id], job_offset[id], round);
+    if (!expected[63] || expected[62] || expected[33:20] == 0) begin
+      fail($sformatf("%s: reveal request after decode %0d, where the model %s", job_name(id), round,
+                     expected[62] ? $sformatf("succeeds in %0d iterations", expected[61:56]) : "ends the frame"));
+      retire(id, JOB_DONE);
+      return;
+    end
+    if (int'(word[51:48]) != round + 1 || word[47:34] != expected[33:20] || word[27:14] != expected[47:34])
+      fail($sformatf("%s: reveal request round %0d start %0d count %0d, expected %0d, %0d, %0d", job_name(id),
+                     word[51:48], word[27:14], word[47:34], round + 1, expected[47:34], expected[33:20]));
+    job_round[id] = round + 1;
+    job_state[id] = JOB_WAIT_REVEAL;
+    if (job_hold[id])
+      held_jobs.push_back(id);
+    else
+      send_reveal(id);
+  endtask
+
+  task automatic take_status(input logic [63:0] word);
+    int code;
+    int tag;
+    int id;
+    int found [$];
+    logic [63:0] expected;
+    code = int'(word[51:48]);
+    tag = int'(word[59:52]);
+    status_seen[code]++;
+    if (trace)
+      $display("TRACE %0.1f status %0d tag %0d", $realtime, code, tag);
+    case (code)
+      ST_RESYNC: begin
+        if (resync_expected == 0)
+          fail("RESYNC with no reset or memory BIST before it");
+        else
+          resync_expected--;
+        if (((256 - int'(word[41:34])) & 255) > resync_staged || word[33:26] != 0 || tag != 0)
+          fail($sformatf("RESYNC with tag %0d, released %0d and unmatched %0d", tag, word[41:34], word[33:26]));
+        if (resync_expected == 0) begin
+          awaiting_resync = 1'b0;
+          released_seen = int'(word[41:34]);
+        end
+      end
+      ST_CREDIT: begin
+        if (tag != 0)
+          fail($sformatf("CREDIT with tag %0d", tag));
+        update_released(word);
+      end
+      ST_BAD_CONFIG: begin
+        update_released(word);
+        found = bad_config_tags.find_first_index(t) with (t == tag);
+        if (found.size() == 0)
+          fail($sformatf("BAD_CONFIG for the configuration packet of tag %0d, which holds only legal writes", tag));
+        else
+          bad_config_tags.delete(found[0]);
+      end
+      ST_BAD_PACKET: begin
+        update_released(word);
+        found = bad_packet_tags.find_first_index(t) with (t == tag);
+        if (found.size() == 0)
+          fail($sformatf("BAD_PACKET with tag %0d, which no unknown packet sent carried", tag));
+        else begin
+          bad_packet_tags.delete(found[0]);
+          marker_seen[tag] = 1;
+        end
+      end
+      ST_DECODE_FAILED: begin
+        id = tag_owner[tag];
+        if (id < 0 || job_state[id] == JOB_CUT) begin
+          fail($sformatf("DECODE_FAILED with tag %0d that no frame in flight has", tag));
+          return;
+        end
+        update_released(word);
+        expected = expected_decode(job_frame[id], job_offset[id], job_round[id]);
+        if (!expected[63] || expected[62] || int'(expected[19:16]) != ST_DECODE_FAILED)
+          fail($sformatf("%s: DECODE_FAILED after decode %0d, where the model %s", job_name(id), job_round[id],
+                         expected[62] ? $sformatf("succeeds in %0d iterations", expected[61:56]) : "asks for reveal data"));
+        if (int'(word[25:18]) > STALL_LIMIT)
+          fail($sformatf("%s: stalls %0d", job_name(id), word[25:18]));
+        results_done++;
+        retire(id, JOB_DONE);
+      end
+      default: fail($sformatf("status %0d with tag %0d (%h)", code, tag, word));
+    endcase
+  endtask
+
+  // RESETS
+  task automatic restart_counts(input int staged);
+    sent_frames = 0;
+    released_seen = 0;
+    resync_staged = staged;
+    awaiting_resync = 1'b1;
+    resync_expected = 1;
+  endtask
+
+  // A core reset ends every frame in the block.
+  task automatic cut_frames();
+    for (int id = 0; id < job_count; id++)
+      if (job_state[id] == JOB_SENT || job_state[id] == JOB_WAIT_REVEAL)
+        retire(id, JOB_CUT);
+    held_jobs.delete();
+    reveal_words.delete();
+  endtask
+
+  // Frames are staged or decoding, so a link reset alone keeps them.
+  task automatic pulse_link_reset();
+    link_rst_n = 1'b0;
+    restart_counts(2);
+    #(LINK_RESET_MIN);
+    link_rst_n = 1'b1;
+  endtask
+
+  task automatic power_on();
+    #(3.0);
+    core_rst_n = 1'b0;
+    link_rst_n = 1'b0;
+    trst_n     = 1'b0;
+    restart_counts(0);
+    #(TAP_RESET_MIN);
+    trst_n = 1'b1;
+    #(CORE_RESET_MIN - TAP_RESET_MIN);
+    core_rst_n = 1'b1;
+    link_rst_n = 1'b1;
+    started = 1'b1;
+    wait_resync();
+  endtask
+
+  // WAITING
+  task automatic wait_resync();
+    realtime start;
+    start = $realtime;
+    while (awaiting_resync && $realtime - start < 100_000.0)
+      @(posedge link_clk);
+    if (awaiting_resync) begin
+      fail("no RESYNC after a reset");
+      finish_run();
+    end
+  endtask
+
+  task automatic wait_marker(input int tag);
+    realtime start;
+    start = $realtime;
+    while (marker_seen[tag] == 0 && $realtime - start < 200_000.0)
+      @(posedge link_clk);
+    if (marker_seen[tag] == 0)
+      fail($sformatf("no BAD_PACKET for the marker of tag %0d", tag));
+  endtask
+
+  task automatic wait_state(input int id, input job_state_t state);
+    realtime start;
+    start = $realtime;
+    while (job_state[id] != state && $realtime - start < 1_000_000.0)
+      @(posedge link_clk);
+    if (job_state[id] != state)
+      fail($sformatf("%s: still %s, waited for %s", job_name(id), job_state[id].name(), state.name()));
+  endtask
+
+  task automatic wait_taken(input int id);
+    realtime start;
+    start = $realtime;
+    while (!job_taken[id] && $realtime - start < 200_000.0)
+      @(posedge link_clk);
+    if (!job_taken[id])
+      fail($sformatf("%s: not taken by the west port", job_name(id)));
+  endtask
+
+  function automatic bit all_settled();
+    for (int id = 0; id < job_count; id++)
+      if (job_state[id] != JOB_DONE && job_state[id] != JOB_CUT)
+        return 1'b0;
+    return bad_config_tags.size() == 0 && bad_packet_tags.size() == 0 && reveal_words.size() == 0 &&
+           ordered_jobs.size() == 0 && current_index >= current_words.size() && !awaiting_resync &&
+           north_packet.size() == 0;
+  endfunction
+
+  // Called from several places, so it runs in a process of its own that a
+  // flag starts: Verilator expands every task call in place.
+  bit      settle_busy  = 1'b0;
+  realtime settle_limit = 0;
+  string   settle_what  = "";
+
+  task automatic wait_settled(input realtime limit, input string what);
+    settle_limit = limit;
+    settle_what  = what;
+    settle_busy  = 1'b1;
+    wait (!settle_busy);
+  endtask
+
+  always begin
+    realtime start;
+    wait (settle_busy);
+    start = $realtime;
+    while (!all_settled() && $realtime - start < settle_limit)
+      @(posedge link_clk);
+    if (!all_settled()) begin
+      fail($sformatf("%s: still waiting after %0.0f us", settle_what, settle_limit / 1000.0));
+      for (int id = 0; id < job_count; id++)
+        if (job_state[id] != JOB_DONE && job_state[id] != JOB_CUT)
+          note($sformatf("%s is %s after round %0d", job_name(id), job_state[id].name(), job_round[id]));
+      foreach (bad_config_tags[i])
+        note($sformatf("no BAD_CONFIG for the configuration packet of tag %0d", bad_config_tags[i]));
+      foreach (bad_packet_tags[i])
+        note($sformatf("no BAD_PACKET for tag %0d", bad_packet_tags[i]));
+    end
+    settle_busy = 1'b0;
+  end
+
+  // A marker brings the running count out after the last frame's result.
+  task automatic check_counts(input string what);
+    wait_settled(3_000_000.0, what);
+    send_marker(255);
+    wait_settled(200_000.0, what);
+    if (((sent_frames - released_seen) & 255) != 0)
+      fail($sformatf("%s: released %0d after %0d frames", what, released_seen, sent_frames));
+  endtask
+
+  // TAP
+  task automatic tap_step(input bit mode, input bit data, output bit out);
+    @(negedge tck);
+    tms = mode;
+    tdi = data;
+    @(posedge tck);
+    out = tdo;
+  endtask
+
+  bit          tap_busy     = 1'b0;
+  bit          tap_ir       = 1'b0;
+  int          tap_length   = 0;
+  logic [31:0] tap_data_in  = '0;
+  logic [31:0] tap_data_out = '0;
+
+  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
+                          output logic [31:0] data_out);
+    tap_ir      = instruction;
+    tap_length  = length;
+    tap_data_in = data_in;
+    tap_busy    = 1'b1;
+    wait (!tap_busy);
+    data_out = tap_data_out;
+  endtask
+
+  // From Run-Test/Idle through Shift-IR or Shift-DR and back; a length
+  // below zero goes to Run-Test/Idle through Test-Logic-Reset.
+  always begin
+    bit out;
+    bit unused;
+    wait (tap_busy);
+    tap_data_out = '0;
+    if (tap_length < 0) begin
+      repeat (5) tap_step(1'b1, 1'b0, unused);
+      tap_step(1'b0, 1'b0, unused);
+    end else begin
+      tap_step(1'b1, 1'b0, unused);
+      if (tap_ir)
+        tap_step(1'b1, 1'b0, unused);
+      tap_step(1'b0, 1'b0, unused);
+      tap_step(1'b0, 1'b0, unused);
+      for (int i = 0; i < tap_length; i++) begin
+        tap_step(i == tap_length - 1, tap_data_in[i], out);
+        tap_data_out[i] = out;
+      end
+      tap_step(1'b1, 1'b0, unused);
+      tap_step(1'b0, 1'b0, unused);
+    end
+    tap_busy = 1'b0;
+  end
+
+  task automatic mbist_write(input logic [15:0] value);
+    logic [31:0] out;
+    tap_scan(1'b1, 4, 32'(IR_MBIST_CTRL), out);
+    tap_scan(1'b0, 16, 32'(value), out);
+  endtask
+
+  task automatic mbist_status(output logic [15:0] value);
+    logic [31:0] out;
+    tap_scan(1'b1, 4, 32'(IR_MBIST_STATUS), out);
+    tap_scan(1'b0, 16, 32'h0, out);
+    value = out[15:0];
+  endtask
+
+  // CLOCKS
+  initial begin
+    realtime phase;
+    if (!$value$plusargs("period_ns=%f", core_period))
+      core_period = 10.0;
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    void'($urandom(seed));
+    phase = $urandom_range(1000) * core_period / 1000.0;
+    #(phase);
+    forever #(core_period / 2.0) core_clk = ~core_clk;
+  end
+
+  initial begin
+    realtime phase;
+    #(0.1);
+    phase = $urandom_range(1000) * LINK_PERIOD / 1000.0;
+    #(phase);
+    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
+  end
+
+  initial begin
+    realtime phase;
+    #(0.2);
+    phase = $urandom_range(1000) * TCK_PERIOD / 1000.0;
+    #(phase);
+    forever #(TCK_PERIOD / 2.0) tck = ~tck;
+  end
+
+  // WATCHDOG
+  initial begin
+    if (!$value$plusargs("limit_us=%f", time_limit))
+      time_limit = 3000.0;
+    #(time_limit * 1000.0);
+    fail($sformatf("watchdog: run still going after %0.0f us", time_limit));
+    finish_run();
+  end
+
+  // RUNS
+  // Every legal value of register 0x44 is taken, and every illegal write is
+  // refused with BAD_CONFIG and changes nothing. Each probe frame decodes in
+  // a different number of iterations at every offset, so it shows the offset
+  // in force at its header. An illegal write would leave a different one.
+  task automatic test_registers();
+    int probe [2];
+    probe[0] = frame_of_kind(KIND_PROBE, 0);
+    probe[1] = frame_of_kind(KIND_PROBE, 1);
+    power_on();
+    send_config(1);
+    send_table();
+    void'(add_job(probe[0], 1));
+
+    write_offset(2, 3);
+    void'(add_job(probe[0], 3));
+
+    // bit 2 set after a legal write in the same packet, then bit 34 set
+    send_config_words(3, '{write_word(OFFSET_REGISTER, 35'd2), write_word(OFFSET_REGISTER, 35'd7)}, 1'b1);
+    send_config_words(4, '{write_word(OFFSET_REGISTER, {1'b1, 34'd0})}, 1'b1);
+    void'(add_job(probe[1], 2));
+
+    // the unknown addresses next to it
+    send_config_words(5, '{write_word(8'h45, 35'd0)}, 1'b1);
+    send_config_words(6, '{write_word(8'h46, 35'd3)}, 1'b1);
+    send_config_words(7, '{write_word(8'h47, 35'd0)}, 1'b1);
+    void'(add_job(probe[0], 2));
+
+    // words after an unknown address still apply
+    send_config_words(8, '{write_word(8'h47, 35'd1), write_word(OFFSET_REGISTER, 35'd0), write_word(8'h45, 35'd3),
+                           write_word(8'h40, 35'd10)}, 1'b1);
+    void'(add_job(probe[1], 0));
+
+    write_offset(9, 1);
+    void'(add_job(probe[1], 1));
+    check_counts("registers");
+  endtask
+
+  // The plain frame at every offset and the reveal frames at offsets 0 and
+  // 1, whose offsets 2 and 3 the reveal run takes. Every job has its own
+  // write, and the longest go first.
+  task automatic test_decode();
+    int frames [$];
+    int offsets [$];
+    int costs [$];
+    int pick;
+    for (int f = 0; f < frame_count; f++)
+      for (int o = 0; o < OFFSETS; o++)
+        if (int'(frame_word(f, KIND_WORD)) == KIND_PLAIN || (int'(frame_word(f, KIND_WORD)) == KIND_REVEAL && o < 2)) begin
+          frames.push_back(f);
+          offsets.push_back(o);
+          costs.push_back(expected_iterations(f, o));
+        end
+    power_on();
+    send_config(1);
+    send_table();
+    for (int n = 0; frames.size() != 0; n++) begin
+      pick = 0;
+      foreach (costs[i])
+        if (costs[i] > costs[pick])
+          pick = i;
+      write_offset(2 + n, offsets[pick]);
+      void'(add_job(frames[pick], offsets[pick]));
+      frames.delete(pick);
+      offsets.delete(pick);
+      costs.delete(pick);
+    end
+    check_counts("decode");
+  endtask
+
+  // Four frames wait for reveal data on the four cores, two more are staged
+  // behind them, and each took a different offset from its neighbour. Offset
+  // 0 is then written. The restarts and the staged frames must keep their
+  // own offsets, where 0 gives a different result; a frame sent after the
+  // write takes 0.
+  task automatic test_reveal();
+    int reveal [2];
+    int probe [2];
+    int waiting [4];
+    int staged [2];
+    reveal[0] = frame_of_kind(KIND_REVEAL, 0);
+    reveal[1] = frame_of_kind(KIND_REVEAL, 1);
+    probe[0] = frame_of_kind(KIND_PROBE, 0);
+    probe[1] = frame_of_kind(KIND_PROBE, 1);
+    power_on();
+    send_config(1);
+    send_table();
+
+    write_offset(2, 3);
+    waiting[0] = add_job(reveal[0], 3);
+    write_offset(3, 2);
+    waiting[1] = add_job(reveal[1], 2);
+    waiting[2] = add_job(reveal[0], 2);
+    write_offset(4, 3);
+    waiting[3] = add_job(reveal[1], 3);
+    foreach (waiting[i])
+      job_hold[waiting[i]] = 1'b1;
+    staged[0] = add_job(probe[0], 3);
+    write_offset(5, 2);
+    staged[1] = add_job(probe[1], 2);
+
+    foreach (waiting[i])
+      wait_state(waiting[i], JOB_WAIT_REVEAL);
+    foreach (staged[i])
+      wait_taken(staged[i]);
+    if (((sent_frames - released_seen) & 255) != 2)
+      fail($sformatf("%0d frames sent and %0d released, so two are not staged", sent_frames, released_seen));
+    foreach (staged[i])
+      if (job_state[staged[i]] != JOB_SENT)
+        fail($sformatf("%s: decoded before the write", job_name(staged[i])));
+
+    write_offset(6, 0);
+    send_marker(6);
+    wait_marker(6);
+    note("offset 0 written with four frames waiting for reveal data and two staged");
+    release_reveals();
+    void'(add_job(probe[1], 0));
+    check_counts("reveal");
+  endtask
+
+  // A core reset sets the offset back to 1, with the configuration and the
+  // table offered as it ends. A link reset alone and memory BIST keep it.
+  task automatic test_resets();
+    int probe [2];
+    int cut;
+    int id;
+    logic [15:0] status;
+    logic [31:0] unused;
+    realtime start;
+    probe[0] = frame_of_kind(KIND_PROBE, 0);
+    probe[1] = frame_of_kind(KIND_PROBE, 1);
+    power_on();
+    send_config(1);
+    send_table();
+
+    // core reset while a frame decodes at offset 0, which takes longer than the probe
+    write_offset(2, 0);
+    id = add_job(probe[1], 0);
+    cut = add_job(frame_of_kind(KIND_REVEAL, 1), 0);
+    wait_state(id, JOB_DONE);
+    if (job_state[cut] != JOB_SENT || !job_taken[cut])
+      fail($sformatf("%s: not decoding when the core reset came", job_name(cut)));
+    core_rst_n = 1'b0;
+    cut_frames();
+    restart_counts(0);
+    #(CORE_RESET_MIN);
+    send_config(3);
+    send_table();
+    void'(add_job(probe[0], 1));
+    core_rst_n = 1'b1;
+    wait_settled(1_000_000.0, "after a core reset");
+
+    // link reset while a frame decodes at offset 2, then a frame after it
+    write_offset(4, 2);
+    id = add_job(probe[1], 2);
+    wait_taken(id);
+    while (released_seen != sent_frames)
+      @(posedge link_clk);
+    #(2000.0);
+    pulse_link_reset();
+    wait_resync();
+    void'(add_job(probe[0], 2));
+    wait_settled(1_000_000.0, "after a link reset");
+
+    // memory BIST over 16 words of every macro, then the table again
+    write_offset(5, 0);
+    check_counts("before memory BIST");
+    restart_counts(0);
+    tap_scan(1'b0, -1, 32'h0, unused);
+    mbist_write({2'b00, 12'd16, 1'b0, 1'b0});
+    mbist_write({2'b00, 12'd16, 1'b0, 1'b1});
+    start = $realtime;
+    do
+      mbist_status(status);
+    while (!status[1] && $realtime - start < 400_000.0);
+    if (status !== 16'h0002)
+      fail($sformatf("MBIST_STATUS %h after the run, expected 0002", status));
+    mbist_write(16'h0);
+    wait_resync();
+    send_table();
+    void'(add_job(probe[1], 0));
+    check_counts("resets");
+  endtask
+
+  // RUN START
+  initial begin
+    for (int t = 0; t < 256; t++) begin
+      tag_owner[t] = -1;
+      marker_seen[t] = 0;
+    end
+    trace = $test$plusargs("trace");
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "registers";
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases/offset";
+    #(1.0);
+    $display("offset_tb: test %s, seed %0d, core_clk period %0.3f ns, cases %s", test_name, seed, core_period, cases);
+    if (!(test_name inside {"registers", "decode", "reveal", "resets"})) begin
+      fail({"unknown test ", test_name});
+      finish_run();
+    end
+    load_cases();
+    case (test_name)
+      "registers": test_registers();
+      "decode":    test_decode();
+      "reveal":    test_reveal();
+      default:     test_resets();
+    endcase
+    finish_run();
+  end
+
+endmodule

// Read side of the decode loop: table scan, table fetch, addresses, hazard stalls and iteration timing.
module ldpc_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            running,
  input  logic            read_slot,         // a read decided now is presented in the next cycle
  input  logic [5:0]      iter_cap,
  // control memory
  output logic            ctrl_req,
  output logic [8:0]      ctrl_addr,
  input  logic [31:0]     ctrl_rdata,
  // write side
  input  logic            write_now,         // a posterior write is presented in this cycle
  output logic [9:0]      write_address,
  output logic [5:0][5:0] layer_ends,
  // read issue
  output logic            issue,
  output logic [9:0]      read_address,
  output logic [10:0]     message_address,
  output logic [3:0]      rotation,
  output logic [3:0]      position,
  output logic            group_last,
  output logic            first_pass,
  output logic [15:0]     syndrome,          // row group of the last edge read four cycles ago
  // iteration timing
  output logic            overrun,
  output logic [5:0]      read_iteration,
  output logic [7:0]      stalls
);

  localparam int FETCH_DEPTH = 4;
  localparam logic [11:0] CYCLE_LIMIT  = 12'd3300;

  // CONTROL MEMORY REQUESTS
  logic        scanning;
  logic [5:0]  scan_address;
  logic [5:0]  scan_return;
  logic [2:0]  end_count;
  logic        scan_request;
  logic        table_request;
  logic        syndrome_request;
  logic [2:0]  reserved;
  logic [5:0]  fetch_entry;
  logic [8:0]  syndrome_word;
  logic        syndrome_half;
  logic        request_scan;
  logic        request_table;
  logic        request_syndrome;
  logic        request_half;
  logic [2:0]  scan_pipe;
  logic [2:0]  table_pipe;
  logic [2:0]  syndrome_pipe;
  logic [2:0]  half_pipe;

  assign scan_request     = scanning;
  assign syndrome_request = issue && group_last;
  assign table_request    = running && !scanning && !read_slot && reserved != 3'(FETCH_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_req         <= 1'b0;
      ctrl_addr        <= '0;
      request_scan     <= 1'b0;
      request_table    <= 1'b0;
      request_syndrome <= 1'b0;
      request_half     <= 1'b0;
      scan_pipe        <= '0;
      table_pipe       <= '0;
      syndrome_pipe    <= '0;
      half_pipe        <= '0;
    end else if (start) begin
      ctrl_req         <= 1'b0;
      request_scan     <= 1'b0;
      request_table    <= 1'b0;
      request_syndrome <= 1'b0;
      scan_pipe        <= '0;
      table_pipe       <= '0;
      syndrome_pipe    <= '0;
    end else begin
      ctrl_req         <= scan_request || table_request || syndrome_request;
      request_scan     <= scan_request;
      request_table    <= table_request;
      request_syndrome <= syndrome_request;
      request_half     <= syndrome_half;
      if (scan_request)
        ctrl_addr <= {3'd0, scan_address};
      else if (syndrome_request)
        ctrl_addr <= syndrome_word;
      else if (table_request)
        ctrl_addr <= {3'd0, fetch_entry};
      scan_pipe     <= {scan_pipe[1:0], request_scan};
      table_pipe    <= {table_pipe[1:0], request_table};
      syndrome_pipe <= {syndrome_pipe[1:0], request_syndrome};
      half_pipe     <= {half_pipe[1:0], request_half};
    end
  end

  // TABLE SCAN
  // Layer ends are learned at every job start because the fetch runs three
  // entries ahead of the returned data and could not otherwise know where a layer ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning     <= 1'b0;
      scan_address <= '0;
      scan_return  <= '0;
      end_count    <= '0;
      layer_ends   <= '0;
    end else if (start) begin
      scanning     <= 1'b1;
      scan_address <= '0;
      scan_return  <= '0;
      end_count    <= '0;
    end else begin
      if (scanning)
        scan_address <= scan_address + 6'd1;
      if (scan_pipe[2] && scanning) begin
        scan_return <= scan_return + 6'd1;
        if (ctrl_rdata[14]) begin
          layer_ends[end_count] <= scan_return;
          end_count             <= end_count + 3'd1;
          if (end_count == 3'd5)
            scanning <= 1'b0;
        end
      end
    end
  end

  // TABLE FETCH
  logic fetch_step_unused_group_last;
  logic fetch_unused_layer_last;
  logic fetch_unused_iteration_last;
  logic [4:0] fetch_unused_group;
  logic [2:0] fetch_unused_layer;
  logic [3:0] fetch_unused_position;

  ldpc_walker u_fetch_walker (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (start),
    .step           (table_request),
    .layer_ends     (layer_ends),
    .entry          (fetch_entry),
    .group          (fetch_unused_group),
    .layer          (fetch_unused_layer),
    .position       (fetch_unused_position),
    .group_last     (fetch_step_unused_group_last),
    .layer_last     (fetch_unused_layer_last),
    .iteration_last (fetch_unused_iteration_last)
  );

  // Fetched entries decoded to block, lane rotation a and word offset b of shift = 24 a + b
  logic [5:0]  shift_high;
  logic [13:0] decoded;
  logic [FETCH_DEPTH-1:0][13:0] fetched;
  logic [1:0]  fetch_write;
  logic [1:0]  fetch_read;
  logic [2:0]  fetch_count;
  logic        load;

  assign shift_high = ctrl_rdata[13:8];
  assign decoded    = {ctrl_rdata[4:0], 4'(shift_high / 6'd3), 2'(shift_high % 6'd3), ctrl_rdata[7:5]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_write <= '0;
      fetch_read  <= '0;
      fetch_count <= '0;
      reserved    <= '0;
    end else if (start) begin
      fetch_write <= '0;
      fetch_read  <= '0;
      fetch_count <= '0;
      reserved    <= '0;
    end else begin
      if (table_pipe[2])
        fetch_write <= fetch_write + 2'd1;
      if (load)
        fetch_read <= fetch_read + 2'd1;
      fetch_count <= fetch_count + 3'(table_pipe[2]) - 3'(load);
      reserved    <= reserved + 3'(table_request) - 3'(load);
    end
  end

  always_ff @(posedge clk) begin
    if (table_pipe[2])
      fetched[fetch_write] <= decoded;
  end

  // ADDRESS STAGE
  logic [5:0]  walk_entry;
  logic [4:0]  walk_group;
  logic [2:0]  walk_layer;
  logic [3:0]  walk_position;
  logic        walk_group_last;
  logic        walk_layer_unused;
  logic        walk_iteration_last;
  logic        candidate_valid;
  logic        candidate_iteration_first;
  logic        candidate_iteration_last;
  logic [8:0]  candidate_syndrome_word;
  logic        candidate_half;
  logic        reads_done;

  ldpc_walker u_read_walker (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (start),
    .step           (load),
    .layer_ends     (layer_ends),
    .entry          (walk_entry),
    .group          (walk_group),
    .layer          (walk_layer),
    .position       (walk_position),
    .group_last     (walk_group_last),
    .layer_last     (walk_layer_unused),
    .iteration_last (walk_iteration_last)
  );

  logic [4:0]  head_block;
  logic [3:0]  head_rotation;
  logic [4:0]  head_offset;
  logic [5:0]  word_sum;
  logic        word_wrap;
  logic [4:0]  word;
  logic [7:0]  row_group;

  assign {head_block, head_rotation, head_offset} = fetched[fetch_read];
  assign word_sum  = {1'b0, walk_group} + {1'b0, head_offset};
  assign word_wrap = word_sum >= 6'd24;
  assign word      = word_wrap ? 5'(word_sum - 6'd24) : word_sum[4:0];
  assign row_group = {5'd0, walk_layer} * 8'd24 + {3'd0, walk_group};

  // The address stage refills in the cycle after an issue, which still keeps
  // up with one read every two cycles and keeps the hazard check off the
  // walker. Four fetched entries cover the control memory's latency then.
  assign load = fetch_count != 3'd0 && !reads_done && !candidate_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      reads_done      <= 1'b0;
      read_iteration  <= 6'd1;
    end else if (start) begin
      candidate_valid <= 1'b0;
      reads_done      <= 1'b0;
      read_iteration  <= 6'd1;
    end else begin
      if (load)
        candidate_valid <= 1'b1;
      else if (issue)
        candidate_valid <= 1'b0;
      if (load && walk_iteration_last) begin
        if (read_iteration == iter_cap)
          reads_done <= 1'b1;
        else
          read_iteration <= read_iteration + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      read_address              <= {5'd0, head_block} * 10'd24 + {5'd0, word};
      rotation                  <= head_rotation + 4'(word_wrap);
      message_address           <= {5'd0, walk_entry} * 11'd24 + {6'd0, walk_group};
      position                  <= walk_position;
      group_last                <= walk_group_last;
      first_pass                <= read_iteration == 6'd1;
      candidate_iteration_first <= walk_layer == 3'd0 && walk_group == 5'd0 && walk_position == 4'd0;
      candidate_iteration_last  <= walk_iteration_last;
      candidate_syndrome_word   <= 9'd64 + {2'd0, row_group[7:1]};
      candidate_half            <= row_group[0];
    end
  end

  assign syndrome_word = candidate_syndrome_word;
  assign syndrome_half = candidate_half;

  // READ ISSUE
  // A group's last read waits until the previous group's writes are done, so
  // that the write slots never collide when the degree falls between layers.
  logic       hit;
  logic [4:0] gap;

  ldpc_scoreboard #(
    .DEPTH (20)
  ) u_scoreboard (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (start),
    .allocate         (issue),
    .allocate_address (read_address),
    .release_head     (write_now),
    .probe_address    (read_address),
    .hit              (hit),
    .head_address     (write_address)
  );

  assign issue = read_slot && running && candidate_valid && !hit && (!group_last || gap == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gap <= '0;
    else if (start)
      gap <= '0;
    else if (issue && group_last)
      gap <= {position, 1'b1};
    else if (gap != 5'd0)
      gap <= gap - 5'd1;
  end

  // SYNDROME
  always_ff @(posedge clk) begin
    if (syndrome_pipe[2])
      syndrome <= half_pipe[2] ? ctrl_rdata[31:16] : ctrl_rdata[15:0];
  end

  // ITERATION TIMING
  // An iteration is counted from the slot after the previous iteration's last
  // read to the slot after its own last read, so that it takes 48 cycles a
  // table entry plus stalls.
  logic [11:0] span;
  logic [11:0] longest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span    <= '0;
      longest <= '0;
    end else if (start) begin
      span    <= '0;
      longest <= '0;
    end else if (running) begin
      if (issue && candidate_iteration_first && first_pass) begin
        span <= 12'd2;
      end else if (issue && candidate_iteration_last) begin
        span <= '0;
        if (span + 12'd1 > longest)
          longest <= span + 12'd1;
      end else if (span != 12'hfff) begin
        span <= span + 12'd1;
      end
    end
  end

  assign overrun = span == CYCLE_LIMIT;

  // STALL COUNT
  logic [11:0] table_cycles;
  logic [11:0] counted;

  assign table_cycles = ({6'd0, layer_ends[5]} + 12'd1) * 12'd48;
  assign counted      = overrun ? CYCLE_LIMIT + 12'd1 : longest;

  always_comb begin
    if (counted <= table_cycles)
      stalls = '0;
    else if (counted - table_cycles > 12'd255)
      stalls = 8'hff;
    else
      stalls = 8'(counted - table_cycles);
  end

endmodule

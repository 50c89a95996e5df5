// Layered offset min-sum decode engine of one core.
module ldpc_decoder #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  // job control
  input  logic               start,
  input  logic [5:0]         iter_cap,
  input  logic [1:0]         offset_code,         // min-sum offset XOR 1
  output logic               busy,
  output logic               done,
  output logic               success,
  output logic               watchdog,
  output logic [5:0]         iterations,
  output logic [7:0]         stalls,
  // posterior memories
  output logic               post_req,
  output logic               post_we,
  output logic [9:0]         post_addr,
  output logic [8*LANES-1:0] post_wdata,
  input  logic [8*LANES-1:0] post_rdata,
  // check messages
  output logic               msg_req,
  output logic               msg_we,
  output logic [10:0]        msg_addr,
  output logic [4*LANES-1:0] msg_wdata,
  input  logic [4*LANES-1:0] msg_rdata,
  // control memory
  output logic               ctrl_req,
  output logic [8:0]         ctrl_addr,
  input  logic [31:0]        ctrl_rdata
);

  localparam int ROW_BUFFER_DEPTH = 16;
  localparam int ROTATION_BITS    = $clog2(LANES);

  // The memory maps (24 words a block, 16 syndrome bits a row group) hold for 16 lanes only.
  if (LANES != 16) begin : g_lanes_check
    initial assert (LANES == 16) else $error("ldpc_decoder: only 16 lanes are supported");
  end

  // JOB CONTROL
  logic       job_start;
  logic       finish_pending;
  logic       running;
  logic       read_slot;
  logic       overrun;
  logic [5:0] read_iteration;
  logic [5:0] write_iteration;
  logic [7:0] stall_count;
  logic       iteration_clean;
  logic       iteration_end;

  assign job_start = start && !busy;
  assign running   = busy && !finish_pending && !overrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      success    <= 1'b0;
      watchdog   <= 1'b0;
      iterations <= '0;
      stalls     <= '0;
      read_slot  <= 1'b0;
    end else begin
      done <= 1'b0;
      if (job_start) begin
        busy      <= 1'b1;
        success   <= 1'b0;
        watchdog  <= 1'b0;
        read_slot <= 1'b0;
      end else if (busy) begin
        read_slot <= !read_slot;
        if (finish_pending) begin
          busy   <= 1'b0;
          done   <= 1'b1;
          stalls <= stall_count;
        end else if (overrun) begin
          busy       <= 1'b0;
          done       <= 1'b1;
          watchdog   <= 1'b1;
          iterations <= read_iteration;
          stalls     <= stall_count;
        end
      end
      if (iteration_end && (iteration_clean || write_iteration == iter_cap)) begin
        success    <= iteration_clean;
        iterations <= write_iteration;
      end
    end
  end

  // READ SIDE
  logic                     issue;
  logic [9:0]               read_address;
  logic [10:0]              read_message_address;
  logic [ROTATION_BITS-1:0] read_rotation;
  logic [3:0]               read_position;
  logic                     read_group_last;
  logic                     read_first_pass;
  logic [15:0]              syndrome;
  logic                     write_now;
  logic [9:0]               write_address;
  logic [5:0][5:0]          layer_ends;

  ldpc_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (job_start),
    .running         (running),
    .read_slot       (read_slot),
    .iter_cap        (iter_cap),
    .ctrl_req        (ctrl_req),
    .ctrl_addr       (ctrl_addr),
    .ctrl_rdata      (ctrl_rdata),
    .write_now       (write_now),
    .write_address   (write_address),
    .layer_ends      (layer_ends),
    .issue           (issue),
    .read_address    (read_address),
    .message_address (read_message_address),
    .rotation        (read_rotation),
    .position        (read_position),
    .group_last      (read_group_last),
    .first_pass      (read_first_pass),
    .syndrome        (syndrome),
    .overrun         (overrun),
    .read_iteration  (read_iteration),
    .stalls          (stall_count)
  );

  // READ PIPELINE
  // Stage 0 is the cycle the read is presented, stage 3 has the word in the
  // capture registers (rotation), stage 4 subtracts the old message and stage 5
  // does the compare-select. Reads are at least two cycles apart, so three
  // copies of the edge fields suffice.
  logic [5:0]               read_stage;
  logic [ROTATION_BITS-1:0] issued_rotation;
  logic [3:0]               issued_position;
  logic                     issued_group_last;
  logic                     issued_first_pass;
  logic [ROTATION_BITS-1:0] fetched_rotation;
  logic [3:0]               fetched_position;
  logic                     fetched_group_last;
  logic                     fetched_first_pass;
  logic [ROTATION_BITS-1:0] compare_rotation;
  logic [3:0]               compare_position;
  logic                     compare_group_last;
  logic                     compare_first_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_stage <= '0;
    else if (job_start || !busy)
      read_stage <= '0;
    else
      read_stage <= {read_stage[4:0], issue};
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_rotation   <= read_rotation;
      issued_position   <= read_position;
      issued_group_last <= read_group_last;
      issued_first_pass <= read_first_pass;
    end
    if (read_stage[1]) begin
      fetched_rotation   <= issued_rotation;
      fetched_position   <= issued_position;
      fetched_group_last <= issued_group_last;
      fetched_first_pass <= issued_first_pass;
    end
    if (read_stage[3]) begin
      compare_rotation   <= fetched_rotation;
      compare_position   <= fetched_position;
      compare_group_last <= fetched_group_last;
      compare_first_pass <= fetched_first_pass;
    end
  end

  // FORWARD ROTATION
  logic [8*LANES-1:0] rotated;

  ldpc_rotator #(
    .LANES   (LANES),
    .WIDTH   (8),
    .INVERSE (1'b0)
  ) u_forward_rotator (
    .data_in  (post_rdata),
    .amount   (fetched_rotation),
    .data_out (rotated)
  );

  // WRITE SIDE CONTROL
  // The first update of a row group comes two cycles after its last
  // compare-select so that its write falls on a write slot, then one every two cycles.
  logic       resolved;
  logic       resolved_late;
  logic       write_step;
  logic       write_again;
  logic       check_step;
  logic       write_request;
  logic [5:0] write_entry;
  logic [4:0] write_group;
  logic [2:0] write_layer_unused;
  logic [3:0] write_position;
  logic       write_group_last;
  logic       write_layer_last_unused;
  logic       write_iteration_last;

  assign write_step    = resolved_late || write_again;
  assign write_request = check_step && busy && !overrun;
  assign write_now     = post_req && post_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolved      <= 1'b0;
      resolved_late <= 1'b0;
      write_again   <= 1'b0;
      check_step    <= 1'b0;
    end else if (job_start || !busy) begin
      resolved      <= 1'b0;
      resolved_late <= 1'b0;
      write_again   <= 1'b0;
      check_step    <= 1'b0;
    end else begin
      resolved      <= read_stage[5] && compare_group_last;
      resolved_late <= resolved;
      write_again   <= check_step && !write_group_last;
      check_step    <= write_step;
    end
  end

  ldpc_walker u_write_walker (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (job_start),
    .step           (check_step),
    .layer_ends     (layer_ends),
    .entry          (write_entry),
    .group          (write_group),
    .layer          (write_layer_unused),
    .position       (write_position),
    .group_last     (write_group_last),
    .layer_last     (write_layer_last_unused),
    .iteration_last (write_iteration_last)
  );

  // ROW BUFFER
  localparam int ENTRY_WIDTH = ROTATION_BITS + 9 * LANES;

  logic [LANES-1:0][7:0]    extrinsic;
  logic [LANES-1:0]         sign_read;
  logic [ENTRY_WIDTH-1:0]   head;
  logic [ROTATION_BITS-1:0] head_rotation;
  logic [LANES-1:0]         head_sign;
  logic [LANES-1:0][7:0]    head_extrinsic;
  logic [ROTATION_BITS-1:0] write_rotation;

  ldpc_row_buffer #(
    .DEPTH (ROW_BUFFER_DEPTH),
    .WIDTH (ENTRY_WIDTH)
  ) u_row_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (job_start),
    .push      (read_stage[5]),
    .push_data ({compare_rotation, sign_read, extrinsic}),
    .pop       (write_step),
    .head      (head)
  );

  assign {head_rotation, head_sign, head_extrinsic} = head;

  always_ff @(posedge clk) begin
    if (write_step)
      write_rotation <= head_rotation;
  end

  // LANES
  logic [LANES-1:0][7:0] posterior_new;
  logic [LANES-1:0][3:0] message_new;
  logic [LANES-1:0]      hard_old_unused;
  logic [LANES-1:0]      parity_error;
  logic [LANES-1:0]      hard_changed;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    ldpc_lane u_lane (
      .clk              (clk),
      .offset_code      (offset_code),
      .capture          (read_stage[3]),
      .rotated          (rotated[8*i+:8]),
      .subtract         (read_stage[4]),
      .message_old      (msg_rdata[4*i+:4]),
      .first_pass       (compare_first_pass),
      .update           (read_stage[5]),
      .position         (compare_position),
      .group_first      (compare_position == 4'd0),
      .group_last       (compare_group_last),
      .syndrome         (syndrome[i]),
      .extrinsic        (extrinsic[i]),
      .sign_read        (sign_read[i]),
      .write_step       (write_step),
      .write_position   (write_position),
      .extrinsic_stored (head_extrinsic[i]),
      .sign_stored      (head_sign[i]),
      .posterior_new    (posterior_new[i]),
      .message_new      (message_new[i]),
      .hard_old         (hard_old_unused[i]),
      .check_step       (check_step),
      .check_first      (write_position == 4'd0),
      .parity_error     (parity_error[i]),
      .hard_changed     (hard_changed[i])
    );
  end

  // INVERSE ROTATION
  ldpc_rotator #(
    .LANES   (LANES),
    .WIDTH   (8),
    .INVERSE (1'b1)
  ) u_inverse_rotator (
    .data_in  (posterior_new),
    .amount   (write_rotation),
    .data_out (post_wdata)
  );

  assign msg_wdata = message_new;

  // EARLY STOP
  logic parity_failed;
  logic decision_changed;
  logic parity_failed_next;
  logic decision_changed_next;

  assign parity_failed_next    = parity_failed || (write_group_last && |parity_error);
  assign decision_changed_next = decision_changed || |hard_changed;
  assign iteration_end         = check_step && write_iteration_last && !finish_pending;
  assign iteration_clean       = !parity_failed_next && !decision_changed_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_failed    <= 1'b0;
      decision_changed <= 1'b0;
      write_iteration  <= 6'd1;
      finish_pending   <= 1'b0;
    end else if (job_start) begin
      parity_failed    <= 1'b0;
      decision_changed <= 1'b0;
      write_iteration  <= 6'd1;
      finish_pending   <= 1'b0;
    end else if (finish_pending) begin
      finish_pending <= 1'b0;
    end else if (check_step && busy && !overrun) begin
      if (write_iteration_last) begin
        parity_failed    <= 1'b0;
        decision_changed <= 1'b0;
        if (iteration_clean || write_iteration == iter_cap)
          finish_pending <= 1'b1;
        else
          write_iteration <= write_iteration + 6'd1;
      end else begin
        parity_failed    <= parity_failed_next;
        decision_changed <= decision_changed_next;
      end
    end
  end

  // MEMORY REQUESTS
  logic [10:0] write_message_address;

  assign write_message_address = {5'd0, write_entry} * 11'd24 + {6'd0, write_group};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_req  <= 1'b0;
      post_we   <= 1'b0;
      post_addr <= '0;
      msg_req   <= 1'b0;
      msg_we    <= 1'b0;
      msg_addr  <= '0;
    end else begin
      post_req <= issue || write_request;
      post_we  <= write_request;
      msg_req  <= issue || write_request;
      msg_we   <= write_request;
      if (write_request) begin
        post_addr <= write_address;
        msg_addr  <= write_message_address;
      end else if (issue) begin
        post_addr <= read_address;
        msg_addr  <= read_message_address;
      end
    end
  end

endmodule

// Memory BIST start, refusal and result collection at core_clk.
module bist_control (
  input  logic        clk,
  input  logic        rst_n,

  // MBIST_CTRL from the TAP
  input  logic        request,
  input  logic [11:0] request_range,
  input  logic        request_inject,

  input  logic        block_idle,
  output logic        hold,
  output logic        clear,

  // core engines
  output logic        core_start,
  output logic [11:0] core_range,
  output logic        core_inject,
  input  logic [3:0]  core_done,
  input  logic [3:0]  core_fail,

  // staging engine
  output logic        stage_start,
  input  logic        stage_done,
  input  logic [1:0]  stage_fail,

  // MBIST_STATUS
  output logic        busy,
  output logic        finished,
  output logic        failed,
  output logic        refused,
  output logic [3:0]  core_failed,
  output logic        stage_failed
);

  typedef enum logic [1:0] {
    B_IDLE,
    B_QUIESCE,
    B_RUN,
    B_FINISH
  } state_t;

  state_t     state;
  logic       request_seen;
  logic       request_previous;
  logic       rising;
  logic       late_request;   // rose again before the run started
  logic [3:0] wait_count;
  logic [3:0] core_finished;
  logic [3:0] core_cleared;
  logic       stage_finished;

  // The synchronizer and the edge register come out of reset high, so a
  // request that is already high at reset must be seen low before it counts.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign rising = request_seen && !request_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= B_IDLE;
      request_previous <= 1'b1;
      wait_count       <= '0;
      hold             <= 1'b0;
      clear            <= 1'b0;
      core_start       <= 1'b0;
      core_range       <= '0;
      core_inject      <= 1'b0;
      stage_start      <= 1'b0;
      busy             <= 1'b0;
      finished         <= 1'b0;
      refused          <= 1'b0;
      late_request     <= 1'b0;
      core_finished    <= '0;
      core_cleared     <= '0;
      core_failed      <= '0;
      stage_finished   <= 1'b0;
      stage_failed     <= 1'b0;
    end else begin
      request_previous <= request_seen;
      clear            <= 1'b0;
      stage_start      <= 1'b0;

      case (state)
        B_IDLE: begin
          if (rising) begin
            hold         <= 1'b1;
            wait_count   <= '0;
            late_request <= 1'b0;
            state        <= B_QUIESCE;
          end
        end

        // Activity is held for a few cycles before the idle test, so no
        // packet or job can start between the test and the run.
        B_QUIESCE: begin
          wait_count <= wait_count + 4'd1;
          if (rising)
            late_request <= 1'b1;
          if (wait_count == 4'd3) begin
            if (block_idle) begin
              core_range     <= request_range;
              core_inject    <= request_inject;
              core_start     <= 1'b1;
              stage_start    <= 1'b1;
              busy           <= 1'b1;
              finished       <= 1'b0;
              refused        <= late_request;
              core_finished  <= '0;
              core_cleared   <= '0;
              core_failed    <= '0;
              stage_finished <= 1'b0;
              stage_failed   <= 1'b0;
              wait_count     <= '0;
              state          <= B_RUN;
            end else begin
              refused <= 1'b1;
              hold    <= 1'b0;
              state   <= B_IDLE;
            end
          end
        end

        // A core's done level may still show the previous run, so it counts
        // only after it has been seen low during this run.
        B_RUN: begin
          for (int i = 0; i < 4; i++) begin
            if (!core_done[i])
              core_cleared[i] <= 1'b1;
            if (core_done[i] && core_cleared[i] && !core_finished[i]) begin
              core_finished[i] <= 1'b1;
              core_failed[i]   <= core_fail[i];
            end
          end
          if (stage_done) begin
            stage_finished <= 1'b1;
            stage_failed   <= |stage_fail;
          end
          if (core_finished == 4'hF && stage_finished) begin
            core_start <= 1'b0;
            clear      <= 1'b1;
            wait_count <= '0;
            state      <= B_FINISH;
          end
        end

        // busy and done change a cycle after fail has settled, so a status
        // read across the crossing never shows done without its fail bits.
        default: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd0) begin
            busy     <= 1'b0;
            finished <= 1'b1;
          end
          if (wait_count == 4'd2) begin
            hold  <= 1'b0;
            state <= B_IDLE;
          end
        end
      endcase

      // A request that rises while a run is being set up, running or ending
      // is refused and changes nothing else.
      if (rising && state != B_IDLE)
        refused <= 1'b1;
    end
  end

  // Registered, because it crosses to tck through a synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      failed <= 1'b0;
    else
      failed <= |core_failed || stage_failed;
  end

endmodule

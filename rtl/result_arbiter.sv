// Output packet builder over the controller's packets and the four result channels.
module result_arbiter
  import seashore_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // result channels
  input  logic [3:0]           result_valid,
  input  logic [31:0]          result_data [4],
  input  logic [3:0]           result_last,
  output logic [3:0]           result_ready,

  // controller
  input  logic                 packet_valid,
  input  logic [63:0]          packet_data,
  output logic                 packet_ready,
  input  logic [7:0]           core_tag [4],
  input  logic [3:0]           core_rounds [4],
  input  logic [3:0]           core_poisoned,
  input  logic [7:0]           released,
  output logic                 result_done,
  output logic [1:0]           result_core,
  output logic [3:0]           result_outcome,
  output logic [7:0]           result_stalls,

  // output FIFO
  output logic                 push_valid,
  output logic [64:0]          push_data,     // {last, data}
  input  logic                 push_ready,
  input  logic                 fifo_open
);

  typedef enum logic [1:0] {
    A_IDLE,
    A_BODY,
    A_DRAIN
  } state_t;

  state_t      state;
  logic [1:0]  current;
  logic [1:0]  next_turn;
  logic [3:0]  outcome;
  logic [7:0]  stalls;
  logic [31:0] low_word;
  logic        low_valid;
  logic        low_last;

  // ROUND ROBIN
  logic       have_result;
  logic [1:0] chosen;

  always_comb begin
    have_result = 1'b0;
    chosen      = next_turn;
    for (int k = 3; k >= 0; k--) begin
      if (result_valid[2'(next_turn + 2'(k))]) begin
        have_result = 1'b1;
        chosen      = 2'(next_turn + 2'(k));
      end
    end
  end

  // STATUS WORD
  logic [5:0]  status_iterations;
  logic [3:0]  status_outcome;
  logic [7:0]  status_stalls;
  logic        status_forward;
  logic [63:0] header_word;

  assign status_iterations = result_data[chosen][19:14];
  assign status_outcome    = result_data[chosen][3:0];
  assign status_stalls     = result_data[chosen][11:4];
  assign status_forward = status_outcome == OUTCOME_SUCCESS && !core_poisoned[chosen]
                          && !result_last[chosen];
  assign header_word    = {OUTPUT_FRAME, core_tag[chosen], status_iterations,
                           core_rounds[chosen], released, 8'd0, status_stalls, 18'd0};

  // CONTROL
  logic idle_turn;

  assign idle_turn = (state == A_IDLE) && fifo_open;

  always_comb begin
    push_valid     = 1'b0;
    push_data      = {1'b1, packet_data};
    packet_ready   = 1'b0;
    result_ready   = '0;
    result_done    = 1'b0;
    result_core    = current;
    result_outcome = outcome;
    result_stalls  = stalls;

    case (state)
      A_IDLE: begin
        if (idle_turn && packet_valid) begin
          push_valid   = 1'b1;
          packet_ready = push_ready;
        end else if (idle_turn && have_result) begin
          push_data = {1'b0, header_word};
          if (status_forward) begin
            push_valid           = 1'b1;
            result_ready[chosen] = push_ready;
          end else begin
            result_ready[chosen] = 1'b1;
            result_done          = result_last[chosen];
            result_core          = chosen;
            result_outcome       = (status_outcome == OUTCOME_SUCCESS) ? 4'hF : status_outcome;
            result_stalls        = status_stalls;
          end
        end
      end

      A_BODY: begin
        if (!fifo_open) begin
          result_done = low_valid && low_last;
        end else begin
          if (low_valid && low_last) begin
            push_valid = 1'b1;
            push_data  = {1'b1, 32'd0, low_word};
            result_done = push_ready;
          end else if (low_valid) begin
            push_valid            = result_valid[current];
            push_data             = {result_last[current], result_data[current], low_word};
            result_ready[current] = push_ready;
            result_done           = push_ready && result_valid[current] && result_last[current];
          end else begin
            result_ready[current] = 1'b1;
          end
        end
      end

      default: begin
        result_ready[current] = 1'b1;
        result_done           = result_valid[current] && result_last[current];
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= A_IDLE;
      current       <= '0;
      next_turn     <= '0;
      outcome       <= '0;
      stalls        <= '0;
      low_valid     <= 1'b0;
      low_last      <= 1'b0;
    end else begin
      case (state)
        A_IDLE: begin
          if (idle_turn && !packet_valid && have_result && (push_ready || !status_forward)) begin
            current   <= chosen;
            next_turn <= chosen + 2'd1;
            outcome   <= status_outcome;
            stalls    <= status_stalls;
            low_valid <= 1'b0;
            low_last  <= 1'b0;
            if (status_forward)
              state <= A_BODY;
            else if (!result_last[chosen])
              state <= A_DRAIN;
          end
        end

        A_BODY: begin
          if (!fifo_open) begin
            low_valid <= 1'b0;
            state     <= (low_valid && low_last) ? A_IDLE : A_DRAIN;
          end else if (low_valid && low_last) begin
            if (push_ready) begin
              low_valid <= 1'b0;
              state     <= A_IDLE;
            end
          end else if (low_valid) begin
            if (push_ready && result_valid[current]) begin
              low_valid <= 1'b0;
              if (result_last[current])
                state <= A_IDLE;
            end
          end else if (result_valid[current]) begin
            low_valid <= 1'b1;
            low_last  <= result_last[current];
          end
        end

        default: begin
          if (result_valid[current] && result_last[current])
            state <= A_IDLE;
        end
      endcase
    end
  end

  logic low_clock;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (state == A_BODY && fifo_open && !low_valid && result_valid[current]),
    .test_enable (test_mode),
    .gated_clk   (low_clock)
  );

  always_ff @(posedge low_clock)
    low_word <= result_data[current];

endmodule

// Check-node arithmetic of one row lane: forward compare-select and message and posterior update.
module ldpc_lane (
  input  logic       clk,
  input  logic [1:0] offset_code,        // min-sum offset XOR 1, from the job register
  // extrinsic
  input  logic       capture,
  input  logic [7:0] rotated,            // posterior of this row's edge, from the forward rotator
  input  logic       subtract,
  input  logic [3:0] message_old,        // sign and magnitude
  input  logic       first_pass,
  // compare-select
  input  logic       update,
  input  logic [3:0] position,
  input  logic       group_first,
  input  logic       group_last,
  input  logic       syndrome,
  output logic [7:0] extrinsic,          // Q for the row buffer
  output logic       sign_read,          // hard decision as read
  // update
  input  logic       write_step,
  input  logic [3:0] write_position,
  input  logic [7:0] extrinsic_stored,
  input  logic       sign_stored,
  output logic [7:0] posterior_new,
  output logic [3:0] message_new,
  output logic       hard_old,
  // parity check
  input  logic       check_step,
  input  logic       check_first,
  output logic       parity_error,       // valid with check_step on the row's last edge
  output logic       hard_changed        // valid with check_step
);

  // EXTRINSIC
  // Rotation, subtraction and compare-select take one cycle each, because
  // the rotator spans all lanes and its select lines drive every one of them.
  logic [7:0] posterior_read;

  always_ff @(posedge clk) begin
    if (capture)
      posterior_read <= rotated;
  end

  logic       message_negative;
  logic [2:0] message_magnitude;
  logic [8:0] difference;
  logic [7:0] difference_saturated;

  assign message_negative  = message_old[3] && !first_pass;
  assign message_magnitude = first_pass ? 3'd0 : message_old[2:0];
  assign difference        = message_negative ? {posterior_read[7], posterior_read} + {6'd0, message_magnitude}
                                              : {posterior_read[7], posterior_read} - {6'd0, message_magnitude};

  always_comb begin
    if (!difference[8] && difference[7])
      difference_saturated = 8'sd127;
    else if (difference[8] && difference[7:0] <= 8'h80)
      difference_saturated = -8'sd127;
    else
      difference_saturated = difference[7:0];
  end

  always_ff @(posedge clk) begin
    if (subtract) begin
      extrinsic <= difference_saturated;
      sign_read <= posterior_read[7];
    end
  end

  // The lane keeps its own copy of the offset, so that the job register's
  // fan-out across the lanes ends in a register and not in the candidate path.
  // The job register changes only while the engine is idle.
  logic [1:0] offset_copy;
  logic [1:0] offset;

  always_ff @(posedge clk)
    offset_copy <= offset_code;

  assign offset = offset_copy ^ 2'b01;

  // Candidate magnitude min(max(|Q| - offset, 0), 7). Comparing these instead of
  // |Q| gives the same messages, ties included, because the clip is monotonic.
  // Every |Q| of 16 or more saturates. Below that, the low four bits are
  // clipped for each of the five values that offset - sign can take, and the
  // offset and sign choose one at the end, which keeps the subtraction short.
  logic [6:0] ones_magnitude;            // |Q| - 1 for negative Q, |Q| otherwise
  logic [2:0] choice;                    // offset + 1 - sign
  logic [2:0] clipped [5];
  logic [2:0] candidate;

  assign ones_magnitude = extrinsic[7] ? ~extrinsic[6:0] : extrinsic[6:0];
  assign choice         = {1'b0, offset} + 3'd1 - {2'b00, extrinsic[7]};

  for (genvar k = 0; k < 5; k++) begin : g_clip
    logic [5:0] reduced;

    assign reduced    = {2'b00, ones_magnitude[3:0]} + 6'd1 - 6'(k);
    assign clipped[k] = reduced[5] ? 3'd0 : (|reduced[4:3] ? 3'd7 : reduced[2:0]);
  end

  assign candidate = |ones_magnitude[6:4] ? 3'd7 : clipped[choice];

  // COMPARE-SELECT
  logic [2:0] min1;
  logic [2:0] min2;
  logic [3:0] min_position;
  logic       sign_parity;
  logic [2:0] min1_next;
  logic [2:0] min2_next;
  logic [3:0] min_position_next;
  logic       sign_parity_next;

  always_comb begin
    min1_next         = min1;
    min2_next         = min2;
    min_position_next = min_position;
    sign_parity_next  = sign_parity ^ extrinsic[7];
    if (group_first) begin
      min1_next         = candidate;
      min2_next         = 3'd7;
      min_position_next = position;
      sign_parity_next  = extrinsic[7];
    end else if (candidate < min1) begin
      min1_next         = candidate;
      min2_next         = min1;
      min_position_next = position;
    end else if (candidate < min2) begin
      min2_next = candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      min1         <= min1_next;
      min2         <= min2_next;
      min_position <= min_position_next;
      sign_parity  <= sign_parity_next;
    end
  end

  // ROW RESULT
  logic [2:0] row_min1;
  logic [2:0] row_min2;
  logic [3:0] row_position;
  logic       row_sign;
  logic       row_syndrome;

  always_ff @(posedge clk) begin
    if (update && group_last) begin
      row_min1     <= min1_next;
      row_min2     <= min2_next;
      row_position <= min_position_next;
      row_sign     <= sign_parity_next ^ syndrome;
      row_syndrome <= syndrome;
    end
  end

  // UPDATE
  logic [2:0] new_magnitude;
  logic       new_negative;
  logic [8:0] sum;
  logic [7:0] sum_saturated;

  assign new_magnitude = write_position == row_position ? row_min2 : row_min1;
  assign new_negative  = row_sign ^ extrinsic_stored[7];
  assign sum           = new_negative ? {extrinsic_stored[7], extrinsic_stored} - {6'd0, new_magnitude}
                                      : {extrinsic_stored[7], extrinsic_stored} + {6'd0, new_magnitude};

  always_comb begin
    if (!sum[8] && sum[7])
      sum_saturated = 8'sd127;
    else if (sum[8] && sum[7:0] <= 8'h80)
      sum_saturated = -8'sd127;
    else
      sum_saturated = sum[7:0];
  end

  // The row's syndrome bit is carried along because the next row group may
  // overwrite the row result in the cycle of this group's last update.
  logic check_syndrome;

  always_ff @(posedge clk) begin
    if (write_step) begin
      posterior_new  <= sum_saturated;
      message_new    <= {new_negative && new_magnitude != 3'd0, new_magnitude};
      hard_old       <= sign_stored;
      check_syndrome <= row_syndrome;
    end
  end

  // PARITY CHECK
  logic hard_parity;
  logic hard_parity_next;

  assign hard_parity_next = (check_first ? 1'b0 : hard_parity) ^ posterior_new[7];
  assign parity_error     = hard_parity_next ^ check_syndrome;
  assign hard_changed     = posterior_new[7] ^ hard_old;

  always_ff @(posedge clk) begin
    if (check_step)
      hard_parity <= hard_parity_next;
  end

endmodule

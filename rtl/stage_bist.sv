// March C- engine for the two staging macros, run side by side through their BIST ports.
module stage_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] range,
  input  logic        inject,
  output logic        done,
  output logic [1:0]  fail,

  output logic        bist_en,
  output logic        bist_req,
  output logic        bist_we,
  output logic [8:0]  bist_address,
  output logic [31:0] bist_data,
  input  logic [31:0] read_data [2]
);

  typedef enum logic [2:0] {
    M_IDLE,
    M_ENTER,
    M_RUN,
    M_DRAIN,
    M_LEAVE
  } state_t;

  state_t     state;
  logic [2:0] element;                  // 0 to 5: w0, r0w1, r1w0, r0w1 down, r1w0 down, r0
  logic       phase;                    // 0 read, 1 write, in the two-step elements
  logic [8:0] address;
  logic [8:0] last_address;
  logic [2:0] wait_count;
  logic       first_compare;

  // OPERATION
  logic       op_read;
  logic       op_value;
  logic       down;
  logic       address_done;
  logic       step_done;

  always_comb begin
    op_read  = 1'b0;
    op_value = 1'b0;
    case (element)
      3'd0: op_value = 1'b0;
      3'd1: begin op_read = !phase; op_value = phase;  end
      3'd2: begin op_read = !phase; op_value = !phase; end
      3'd3: begin op_read = !phase; op_value = phase;  end
      3'd4: begin op_read = !phase; op_value = !phase; end
      default: begin op_read = 1'b1; op_value = 1'b0; end
    endcase
  end

  assign down         = element == 3'd3 || element == 3'd4;
  assign address_done = down ? address == 9'd0 : address == last_address;
  assign step_done    = (element == 3'd0 || element == 3'd5) ? 1'b1 : phase;

  assign bist_req     = state == M_RUN;
  assign bist_we      = !op_read;
  assign bist_address = address;
  assign bist_data    = {32{op_value}};

  // SEQUENCE
  // bist_en changes only with two idle cycles on each side, because the
  // macro forbids any access next to an A_BIST_EN edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= M_IDLE;
      element      <= '0;
      phase        <= 1'b0;
      address      <= '0;
      last_address <= '0;
      wait_count   <= '0;
      bist_en      <= 1'b0;
      done         <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        M_IDLE: begin
          if (start) begin
            state        <= M_ENTER;
            wait_count   <= '0;
            element      <= '0;
            phase        <= 1'b0;
            address      <= '0;
            last_address <= (range == 12'd0 || range > 12'd512) ? 9'd511 : 9'(range - 12'd1);
          end
        end
        M_ENTER: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd1)
            bist_en <= 1'b1;
          if (wait_count == 3'd4)
            state <= M_RUN;
        end
        M_RUN: begin
          phase <= step_done ? 1'b0 : 1'b1;
          if (step_done) begin
            if (address_done) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? last_address : 9'd0;
              if (element == 3'd5) begin
                state      <= M_DRAIN;
                wait_count <= '0;
              end
            end else begin
              address <= down ? address - 9'd1 : address + 9'd1;
            end
          end
        end
        M_DRAIN: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd5) begin
            bist_en    <= 1'b0;
            wait_count <= '0;
            state      <= M_LEAVE;
          end
        end
        default: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd3) begin
            done  <= 1'b1;
            state <= M_IDLE;
          end
        end
      endcase
    end
  end

  // COMPARE
  // Read data is in the capture register three cycles after the request.
  logic [2:0] compare_valid;
  logic [2:0] compare_value;
  logic [31:0] expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= '0;
      compare_value <= '0;
      first_compare <= 1'b0;
      fail          <= '0;
    end else begin
      compare_valid <= {compare_valid[1:0], bist_req && op_read};
      compare_value <= {compare_value[1:0], (element == 3'd2 || element == 3'd4)};
      if (start) begin
        first_compare <= 1'b1;
        fail          <= '0;
      end else if (compare_valid[2]) begin
        first_compare <= 1'b0;
        for (int m = 0; m < 2; m++)
          if (read_data[m] != expected)
            fail[m] <= 1'b1;
      end
    end
  end

  assign expected = {{31{compare_value[2]}}, compare_value[2] ^ (inject && first_compare)};

endmodule

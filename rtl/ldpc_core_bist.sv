// March C- memory BIST over the four macros of the core.
module ldpc_core_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        go,
  input  logic [11:0] range,          // words a macro, 0 for the whole macro
  input  logic        inject,
  output logic        busy,
  output logic        done,
  output logic        fail,

  // BIST ports of u_post_lo, u_post_hi, u_msg, u_ctrl
  output logic        bist_en,
  output logic [3:0]  bist_req,
  output logic        bist_we,
  output logic [10:0] bist_addr,
  output logic        bist_value,     // replicated over the word
  input  logic [63:0] post_lo_rdata,
  input  logic [63:0] post_hi_rdata,
  input  logic [63:0] msg_rdata,
  input  logic [31:0] ctrl_rdata
);

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0.
  typedef enum logic [2:0] {
    IDLE,
    ENABLE,
    SETTLE,
    MARCH,
    FLUSH,
    DISABLE,
    RECOVER
  } state_t;

  state_t      state;
  logic [2:0]  element;
  logic        second;               // second operation of an address
  logic [11:0] address;
  logic [11:0] limit [4];
  logic [11:0] last_address;
  logic [1:0]  flush_count;
  logic        first_compare;

  // MACRO LIMITS
  function automatic logic [11:0] clip(input logic [11:0] words, input logic [11:0] size);
    return (words == 12'd0 || words > size) ? size : words;
  endfunction

  // OPERATION OF THE CURRENT STEP
  logic down;
  logic single;
  logic op_write;
  logic op_value;
  logic element_end;
  logic address_end;

  assign down   = (element == 3'd3) || (element == 3'd4);
  assign single = (element == 3'd0) || (element == 3'd5);

  always_comb begin
    op_write = (element == 3'd0) || second;
    case (element)
      3'd0:    op_value = 1'b0;
      3'd1:    op_value = second;
      3'd2:    op_value = ~second;
      3'd3:    op_value = second;
      3'd4:    op_value = ~second;
      default: op_value = 1'b0;
    endcase
  end

  assign address_end = down ? (address == 12'd0) : (address == last_address);
  assign element_end = address_end & (single | second);

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= 3'd0;
      second      <= 1'b0;
      address     <= 12'd0;
      flush_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (go)
            state <= ENABLE;
        end
        ENABLE: begin
          state <= SETTLE;
        end
        SETTLE: begin
          state   <= MARCH;
          element <= 3'd0;
          second  <= 1'b0;
          address <= 12'd0;
        end
        MARCH: begin
          if (single || second) begin
            second <= 1'b0;
            if (element_end) begin
              if (element == 3'd5) begin
                state       <= FLUSH;
                flush_count <= 2'd0;
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? last_address : 12'd0;
              end
            end else begin
              address <= down ? address - 12'd1 : address + 12'd1;
            end
          end else begin
            second <= 1'b1;
          end
        end
        FLUSH: begin
          flush_count <= flush_count + 2'd1;
          if (flush_count == 2'd3)
            state <= DISABLE;
        end
        DISABLE: begin
          state <= RECOVER;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && go) begin
      limit[0]     <= clip(range, 12'd1024);
      limit[1]     <= clip(range, 12'd1024);
      limit[2]     <= clip(range, 12'd2048);
      limit[3]     <= clip(range, 12'd512);
      last_address <= clip(range, 12'd2048) - 12'd1;
    end
  end

  // MACRO PORTS
  // Enable rises one idle cycle after the sequencer leaves IDLE and falls one
  // idle cycle before it returns, so no request sits next to an edge.
  logic [3:0] active;

  for (genvar m = 0; m < 4; m++) begin : g_active
    assign active[m] = (address < limit[m]);
  end

  assign bist_en    = (state == ENABLE) || (state == SETTLE) || (state == MARCH) || (state == FLUSH);
  assign bist_req   = (state == MARCH) ? active : 4'd0;
  assign bist_we    = op_write;
  assign bist_addr  = address[10:0];
  assign bist_value = op_value;
  assign busy       = (state != IDLE);

  // COMPARE PIPELINE
  // Read data is in the capture registers three cycles after the request.
  logic [3:0] compare_mask [3];
  logic       compare_value [3];
  logic       compare_first [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        compare_mask[k]  <= 4'd0;
        compare_value[k] <= 1'b0;
        compare_first[k] <= 1'b0;
      end
      first_compare <= 1'b0;
    end else begin
      compare_mask[0]  <= ((state == MARCH) && !op_write) ? active : 4'd0;
      compare_value[0] <= op_value;
      compare_first[0] <= first_compare & inject & (state == MARCH) & ~op_write;
      for (int k = 1; k < 3; k++) begin
        compare_mask[k]  <= compare_mask[k-1];
        compare_value[k] <= compare_value[k-1];
        compare_first[k] <= compare_first[k-1];
      end
      if (state == IDLE && go)
        first_compare <= 1'b1;
      else if (state == MARCH && !op_write)
        first_compare <= 1'b0;
    end
  end

  logic [63:0] expect64;
  logic [3:0]  mismatch;

  assign expect64 = {{63{compare_value[2]}}, compare_value[2] ^ compare_first[2]};

  assign mismatch[0] = compare_mask[2][0] && (post_lo_rdata != expect64);
  assign mismatch[1] = compare_mask[2][1] && (post_hi_rdata != expect64);
  assign mismatch[2] = compare_mask[2][2] && (msg_rdata != expect64);
  assign mismatch[3] = compare_mask[2][3] && (ctrl_rdata != expect64[31:0]);

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (state == IDLE && go) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (mismatch != 4'd0)
        fail <= 1'b1;
      if (state == RECOVER)
        done <= 1'b1;
    end
  end

endmodule

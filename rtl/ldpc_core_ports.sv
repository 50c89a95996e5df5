// Boundary registers of the decoder core with load and result handshakes.
module ldpc_core_ports (
  input  logic        clk,
  input  logic        rst_n,

  // load channel pins
  input  logic        ld_valid,
  output logic        ld_ready,
  input  logic [31:0] ld_data,
  input  logic        ld_last,

  // result channel pins
  output logic        rs_valid,
  input  logic        rs_ready,
  output logic [31:0] rs_data,
  output logic        rs_last,

  // BIST pins
  input  logic        bist_start,
  input  logic [11:0] bist_range,
  input  logic        bist_inject,
  output logic        bist_done,
  output logic        bist_fail,

  // load words towards the sequencer
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        head_last,
  input  logic        head_pop,

  // result words from the sequencer
  input  logic        result_valid,
  input  logic [31:0] result_data,
  input  logic        result_last,
  output logic        result_pop,

  // BIST control inside the core
  output logic        bist_request,   // rising edge of bist_start
  output logic [11:0] bist_range_q,
  output logic        bist_inject_q,
  input  logic        bist_done_in,
  input  logic        bist_fail_in
);

  // LOAD CHANNEL INPUT REGISTERS
  logic        ld_valid_q;
  logic [31:0] ld_data_q;
  logic        ld_last_q;
  logic        ld_ready_q;
  logic        ready_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid_q <= 1'b0;
      ld_last_q  <= 1'b0;
      ready_d    <= 1'b0;
    end else begin
      ld_valid_q <= ld_valid;
      ld_last_q  <= ld_last;
      ready_d    <= ld_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    ld_data_q <= ld_data;
  end

  // INPUT FIFO
  // Ready is a register, so two words can still arrive after the sequencer
  // stops popping. Every arriving word is written without looking at the
  // pop, which keeps the pop off the 33-bit write enables.
  logic        in_valid;
  logic [32:0] fifo [3];             // {last, data}
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        pop;

  assign in_valid   = ld_valid_q & ready_d;
  assign head_valid = (count != 2'd0);
  assign head_data  = fifo[read_pointer][31:0];
  assign head_last  = fifo[read_pointer][32];
  assign pop        = head_pop & head_valid;
  assign count_next = count + {1'b0, in_valid} - {1'b0, pop};

  function automatic logic [1:0] advance(input logic [1:0] pointer);
    return (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      ld_ready_q    <= 1'b0;
    end else begin
      count      <= count_next;
      ld_ready_q <= ({1'b0, count_next} + {2'b0, ld_ready_q}) <= 3'd2;
      if (in_valid)
        write_pointer <= advance(write_pointer);
      if (pop)
        read_pointer <= advance(read_pointer);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      fifo[write_pointer] <= {ld_last_q, ld_data_q};
  end

  assign ld_ready = ld_ready_q;

  // RESULT CHANNEL OUTPUT REGISTERS
  // rs_ready is seen one cycle late, so a word is shown for one cycle and
  // the next cycle decides from the registered ready whether it was taken.
  // rs_valid is therefore never high in two cycles running.
  logic        rs_valid_q;
  logic [31:0] rs_data_q;
  logic        rs_last_q;
  logic        rs_ready_q;
  logic        holding;
  logic        taken;

  assign taken      = holding & ~rs_valid_q & rs_ready_q;
  assign result_pop = result_valid & (~holding | taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid_q <= 1'b0;
      rs_data_q  <= 32'd0;
      rs_last_q  <= 1'b0;
      rs_ready_q <= 1'b0;
      holding    <= 1'b0;
    end else begin
      rs_ready_q <= rs_ready;
      if (result_pop) begin
        rs_data_q  <= result_data;
        rs_last_q  <= result_last;
        rs_valid_q <= 1'b1;
        holding    <= 1'b1;
      end else if (rs_valid_q) begin
        rs_valid_q <= 1'b0;
      end else if (holding) begin
        rs_valid_q <= ~rs_ready_q;
        holding    <= ~rs_ready_q;
      end
    end
  end

  assign rs_valid = rs_valid_q;
  assign rs_data  = rs_data_q;
  assign rs_last  = rs_last_q;

  // BIST REGISTERS
  // Start and its delayed copy reset high, so a request already high at
  // reset release must be seen low before it can start a run.
  logic bist_start_q;
  logic bist_start_d;
  logic bist_done_q;
  logic bist_fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_q  <= 1'b1;
      bist_start_d  <= 1'b1;
      bist_range_q  <= 12'd0;
      bist_inject_q <= 1'b0;
      bist_done_q   <= 1'b0;
      bist_fail_q   <= 1'b0;
    end else begin
      bist_start_q  <= bist_start;
      bist_start_d  <= bist_start_q;
      bist_range_q  <= bist_range;
      bist_inject_q <= bist_inject;
      bist_done_q   <= bist_done_in;
      bist_fail_q   <= bist_fail_in;
    end
  end

  assign bist_request = bist_start_q & ~bist_start_d;
  assign bist_done    = bist_done_q;
  assign bist_fail    = bist_fail_q;

endmodule

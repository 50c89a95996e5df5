// Per-lane sequence-index registers and initial posterior values.
module ldpc_init_lanes (
  input  logic         clk,
  input  logic         test_mode,

  // index registers
  input  logic         clear,
  input  logic         spread,         // lane i adds step_value when bit stage of 24 i is set
  input  logic [3:0]   stage,
  input  logic         step,           // every lane adds step_value
  input  logic [13:0]  step_value,

  // position classes
  input  logic [13:0]  punctured_end,  // P
  input  logic [14:0]  shortened_end,  // P + S
  input  logic [14:0]  revealed_end,   // P + S + R
  input  logic [6:0]   magnitude,
  input  logic [15:0]  bits,           // stored bit of each lane
  output logic [127:0] llr
);

  localparam logic [14:0] MODULUS = 15'd9216;

  // CHANNEL VALUES
  logic [7:0] plus_magnitude;
  logic [7:0] minus_magnitude;

  assign plus_magnitude  = {1'b0, magnitude};
  assign minus_magnitude = -plus_magnitude;

  for (genvar i = 0; i < 16; i++) begin : g_lane
    localparam logic [15:0] OFFSET = 16'(24 * i);

    logic [13:0] index;               // sequence index of this lane's column
    logic [14:0] sum;
    logic [13:0] wrapped;
    logic [7:0]  value;
    logic        gated_clk;

    // STEPPER
    // A lane's own clock gate selects it during the spread. Both operands
    // are below 9216, so one conditional subtract brings the sum back into
    // range.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear | step | (spread & OFFSET[stage])),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    assign sum     = {1'b0, index} + {1'b0, step_value};
    assign wrapped = sum[13:0] - MODULUS[13:0];

    always_ff @(posedge gated_clk) begin
      if (clear)
        index <= 14'd0;
      else if (sum >= MODULUS)
        index <= wrapped;
      else
        index <= sum[13:0];
    end

    // CLASS AND VALUE
    always_comb begin
      if ({1'b0, index} < {1'b0, punctured_end})
        value = 8'd0;
      else if ({1'b0, index} < shortened_end)
        value = 8'd127;
      else if ({1'b0, index} < revealed_end)
        value = bits[i] ? 8'h81 : 8'd127;
      else
        value = bits[i] ? minus_magnitude : plus_magnitude;
    end

    assign llr[8*i +: 8] = value;
  end

endmodule

// Serial multiply-accumulate modulo 9216, one multiplier bit a cycle.
module ldpc_init_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,          // acc, x and y take their inputs
  input  logic        step,          // acc = acc + x
  input  logic        double,        // x = 2x
  input  logic [13:0] acc_in,
  input  logic [13:0] x_in,
  input  logic [14:0] y_in,
  output logic        busy,
  output logic [13:0] acc,
  output logic [13:0] x_next
);

  localparam logic [14:0] MODULUS = 15'd9216;

  logic [14:0] y;
  logic [13:0] x;
  logic [14:0] acc_sum;
  logic [13:0] acc_wrapped;
  logic [13:0] acc_added;
  logic [14:0] x_sum;
  logic [13:0] x_wrapped;
  logic [13:0] x_doubled;

  // MODULAR ADDERS
  // acc and x stay below 9216, so each sum needs one conditional subtract.
  assign acc_sum     = {1'b0, acc} + {1'b0, x};
  assign acc_wrapped = acc_sum[13:0] - MODULUS[13:0];
  assign acc_added   = (acc_sum >= MODULUS) ? acc_wrapped : acc_sum[13:0];

  assign x_sum       = {x, 1'b0};
  assign x_wrapped   = x_sum[13:0] - MODULUS[13:0];
  assign x_doubled   = (x_sum >= MODULUS) ? x_wrapped : x_sum[13:0];

  assign busy = (y != 15'd0);

  // LSB FIRST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= 15'd0;
    end else if (load) begin
      y <= y_in;
    end else if (busy) begin
      y <= y >> 1;
    end
  end

  always_comb begin
    if (load)
      x_next = x_in;
    else if (busy || double)
      x_next = x_doubled;
    else
      x_next = x;
  end

  always_ff @(posedge clk) begin
    x <= x_next;
    if (load)
      acc <= acc_in;
    else if ((busy && y[0]) || (!busy && step))
      acc <= acc_added;
  end

endmodule

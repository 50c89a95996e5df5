// Lane rotator built as a logarithmic shifter.
module ldpc_rotator #(
  parameter int LANES   = 16,
  parameter int WIDTH   = 8,
  parameter bit INVERSE = 1'b0     // 0: lane i takes lane i + amount, 1: lane i + amount takes lane i
) (
  input  logic [LANES*WIDTH-1:0]   data_in,
  input  logic [$clog2(LANES)-1:0] amount,
  output logic [LANES*WIDTH-1:0]   data_out
);

  localparam int STAGES = $clog2(LANES);

  logic [STAGES:0][LANES*WIDTH-1:0] stage;

  assign stage[0] = data_in;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int STEP = (INVERSE ? LANES - (1 << s) : (1 << s)) * WIDTH;

    logic [LANES*WIDTH-1:0] rotated;

    assign rotated      = {stage[s][STEP-1:0], stage[s][LANES*WIDTH-1:STEP]};
    assign stage[s + 1] = amount[s] ? rotated : stage[s];
  end

  assign data_out = stage[STAGES];

endmodule

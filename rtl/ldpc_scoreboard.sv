// Posterior addresses read and not yet written back, in read order.
module ldpc_scoreboard #(
  parameter int DEPTH = 20
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       allocate,
  input  logic [9:0] allocate_address,
  input  logic       release_head,       // the head's write is presented this cycle
  input  logic [9:0] probe_address,
  output logic       hit,
  output logic [9:0] head_address
);

  localparam int INDEX = $clog2(DEPTH);

  logic [INDEX-1:0]       allocate_index;
  logic [INDEX-1:0]       release_index;
  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0][9:0]  tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_index <= '0;
      release_index  <= '0;
      valid          <= '0;
    end else if (clear) begin
      allocate_index <= '0;
      release_index  <= '0;
      valid          <= '0;
    end else begin
      if (release_head) begin
        release_index        <= release_index == INDEX'(DEPTH - 1) ? '0 : release_index + 1'b1;
        valid[release_index] <= 1'b0;
      end
      if (allocate) begin
        allocate_index        <= allocate_index == INDEX'(DEPTH - 1) ? '0 : allocate_index + 1'b1;
        valid[allocate_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate)
      tag[allocate_index] <= allocate_address;
  end

  // A word whose write is presented now may be read from the next cycle on.
  logic [DEPTH-1:0] match;

  for (genvar n = 0; n < DEPTH; n++) begin : g_match
    assign match[n] = valid[n] && tag[n] == probe_address && !(release_head && release_index == INDEX'(n));
  end

  assign hit          = |match;
  assign head_address = tag[release_index];

  always_ff @(posedge clk) begin
    if (rst_n && allocate)
      assert (!valid[allocate_index] || (release_head && release_index == allocate_index))
        else $error("ldpc_scoreboard: allocation into a busy entry");
  end

endmodule

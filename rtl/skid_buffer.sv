// Two-entry valid/ready register slice with registered ready and outputs.
module skid_buffer #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             give;

  assign take = in_valid & in_ready;
  assign give = out_valid & out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (!out_valid || give) begin
        out_valid   <= spare_valid | take;
        spare_valid <= 1'b0;
        in_ready    <= 1'b1;
      end else if (take) begin
        spare_valid <= 1'b1;
        in_ready    <= 1'b0;
      end else begin
        in_ready    <= ~spare_valid;
      end
    end
  end

  // DATA
  logic out_clock;
  logic spare_clock;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (!out_valid || give),
    .test_enable (test_mode),
    .gated_clk   (out_clock)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (take && out_valid && !give),
    .test_enable (test_mode),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge out_clock)
    out_data <= spare_valid ? spare_data : in_data;

  always_ff @(posedge spare_clock)
    spare_data <= in_data;

endmodule

// Two-entry valid/ready register slice with registered ready and outputs.
module skid_buffer #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             rst_n,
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

  always_ff @(posedge clk) begin
    if (!out_valid || give)
      out_data <= spare_valid ? spare_data : in_data;
    if (take && out_valid && !give)
      spare_data <= in_data;
  end

endmodule

// Reset synchronizer: asserts at once, releases after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  (* keep *) logic released;   // kept for readers added in layout

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // Scan shift holds every reset released, so chains shift through.
  assign rst_n_out = released | test_mode;

endmodule

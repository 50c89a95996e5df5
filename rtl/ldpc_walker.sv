// Table position in decode order: edges of a row group, groups of a layer, layers of an iteration.
module ldpc_walker (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            step,
  input  logic [5:0][5:0] layer_ends,      // last table entry of each layer
  output logic [5:0]      entry,
  output logic [4:0]      group,
  output logic [2:0]      layer,
  output logic [3:0]      position,        // edge number within the row group
  output logic            group_last,
  output logic            layer_last,
  output logic            iteration_last
);

  logic [5:0] layer_first;

  assign group_last     = entry == layer_ends[layer];
  assign layer_last     = group_last && group == 5'd23;
  assign iteration_last = layer_last && layer == 3'd5;
  assign position       = entry[3:0] - layer_first[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry       <= '0;
      layer_first <= '0;
      group       <= '0;
      layer       <= '0;
    end else if (clear || (step && iteration_last)) begin
      entry       <= '0;
      layer_first <= '0;
      group       <= '0;
      layer       <= '0;
    end else if (step) begin
      if (!group_last) begin
        entry <= entry + 6'd1;
      end else if (!layer_last) begin
        entry <= layer_first;
        group <= group + 5'd1;
      end else begin
        entry       <= entry + 6'd1;
        layer_first <= entry + 6'd1;
        group       <= '0;
        layer       <= layer + 3'd1;
      end
    end
  end

endmodule

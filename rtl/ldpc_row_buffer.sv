// Extrinsic values of the edge-words between their read and their write, kept in read order.
module ldpc_row_buffer #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 148
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head
);

  localparam int INDEX = $clog2(DEPTH);

  logic [INDEX-1:0] write_index;
  logic [INDEX-1:0] read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
    end else if (clear) begin
      write_index <= '0;
      read_index  <= '0;
    end else begin
      if (push)
        write_index <= write_index == INDEX'(DEPTH - 1) ? '0 : write_index + 1'b1;
      if (pop)
        read_index <= read_index == INDEX'(DEPTH - 1) ? '0 : read_index + 1'b1;
    end
  end

  // ENTRIES
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar n = 0; n < DEPTH; n++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX'(n)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= push_data;

    assign entry[n] = value;
  end

  assign head = entry[read_index];

endmodule

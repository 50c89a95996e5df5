// Corner-turn buffer: two 384-bit halves between natural bit order and lane order.
module ldpc_corner_turn (
  input  logic        clk,
  input  logic        test_mode,

  input  logic [1:0]  shift,          // one a half
  input  logic [1:0]  by_rows,        // kind of shift, one a half

  // natural-order side, one 32-bit word a shift
  input  logic [31:0] word_in,
  output logic [31:0] word_out [2],

  // lane-order side, two columns a shift
  input  logic [31:0] pair_in,        // [15:0] even column, [31:16] odd column
  output logic [31:0] pair_out [2]    // [15:0] row bits 0, [31:16] row bits 1
);

  // Position p of a half is bit p mod 24 of row p / 24. Row i holds lane i,
  // so bit w of row i is column w of the block, and word n of the block sits
  // at positions 32n to 32n + 31. A word shift moves every position down by
  // 32 and a row shift moves every row down by two bits.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [383:0] store;
    logic [383:0] by_word;
    logic [383:0] by_row;
    logic         gated_clk;

    assign by_word = {word_in, store[383:32]};

    for (genvar r = 0; r < 16; r++) begin : g_row
      assign by_row[24*r +: 22] = store[24*r + 2 +: 22];
      assign by_row[24*r + 22]  = pair_in[r];
      assign by_row[24*r + 23]  = pair_in[16 + r];
      assign pair_out[h][r]      = store[24*r];
      assign pair_out[h][16 + r] = store[24*r + 1];
    end

    assign word_out[h] = store[31:0];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shift[h]),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (by_rows[h])
        store <= by_row;
      else
        store <= by_word;
    end
  end

endmodule

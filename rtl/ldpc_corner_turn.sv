// Corner-turn buffer: two 384-bit halves between natural bit order and lane order.
module ldpc_corner_turn (
  input  logic        clk,
  input  logic        test_mode,

  // natural-order words in
  input  logic [1:0]  word_write,     // one a half
  input  logic [3:0]  word_index,     // 0 to 11
  input  logic [31:0] word_data,

  // column pairs, shifted by two positions a row
  input  logic [1:0]  shift,          // one a half
  input  logic [31:0] pair_in,        // [15:0] even column, [31:16] odd column
  output logic [31:0] pair_out [2],   // [15:0] row bits 0, [31:16] row bits 1

  // natural-order words out
  input  logic        read_half,
  input  logic [3:0]  read_index,
  output logic [31:0] read_data
);

  // Position p of a half is bit p mod 24 of row p / 24. Row i holds lane i,
  // so bit w of row i is column w of the block. Word n covers positions
  // 32n to 32n + 31.
  logic [383:0] store [2];

  for (genvar h = 0; h < 2; h++) begin : g_half

    // SHIFT VALUES
    logic [383:0] shifted;

    for (genvar r = 0; r < 16; r++) begin : g_row
      assign shifted[24*r +: 22] = store[h][24*r + 2 +: 22];
      assign shifted[24*r + 22]  = pair_in[r];
      assign shifted[24*r + 23]  = pair_in[16 + r];
      assign pair_out[h][r]      = store[h][24*r];
      assign pair_out[h][16 + r] = store[h][24*r + 1];
    end

    // WORD GROUPS
    // One clock gate a word, opened for a write to that word or a shift.
    for (genvar n = 0; n < 12; n++) begin : g_word
      logic        enable;
      logic        gated_clk;
      logic [31:0] value;

      assign enable = shift[h] | (word_write[h] & (word_index == 4'(n)));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (shift[h])
          value <= shifted[32*n +: 32];
        else
          value <= word_data;
      end

      assign store[h][32*n +: 32] = value;
    end

  end

  // WORD READ
  logic [383:0] read_store;

  assign read_store = read_half ? store[1] : store[0];

  always_comb begin
    read_data = 32'd0;
    for (int n = 0; n < 12; n++) begin
      if (read_index == 4'(n))
        read_data = read_store[32*n +: 32];
    end
  end

endmodule

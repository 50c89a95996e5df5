// Dual-clock FIFO with Gray pointers and a restart handshake for one-sided resets.
module async_fifo #(
  parameter int WIDTH      = 65,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic                  test_mode,

  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_ready,
  output logic                  wr_open,
  output logic [DEPTH_LOG2:0]   wr_free,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_ready,
  output logic                  rd_open
);

  localparam int DEPTH        = 1 << DEPTH_LOG2;
  localparam int POINTER_BITS = DEPTH_LOG2 + 1;
  localparam int SETTLE       = 5;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] value;
    value[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic                    wr_up;          // out of reset with the pointer cleared
  logic [2:0]              wr_settle;
  logic                    rd_up_seen;
  logic [POINTER_BITS-1:0] wr_binary;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] rd_gray_seen;
  logic [POINTER_BITS-1:0] rd_binary_seen;
  logic                    wr_full;
  logic                    push;
  logic                    rd_up;
  logic [2:0]              rd_settle;
  logic                    wr_up_seen;
  logic [POINTER_BITS-1:0] rd_binary;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] wr_gray_seen;
  logic                    rd_empty;
  logic                    fetch;
  logic                    held_valid;

  // WRITE SIDE

  // A side leaves reset by clearing its own pointer, then waits SETTLE
  // cycles before it announces itself, so the far side never opens on a
  // pointer that is still passing through its synchronizers.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_up     <= 1'b0;
      wr_settle <= '0;
    end else if (!wr_up) begin
      if (wr_settle == 3'(SETTLE))
        wr_up <= 1'b1;
      else
        wr_settle <= wr_settle + 3'd1;
    end
  end

  sync_2ff u_rd_up_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_up),
    .q     (rd_up_seen)
  );

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_rd_pointer_sync
    sync_2ff u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_seen[i])
    );
  end

  assign wr_open        = wr_up & rd_up_seen;
  assign rd_binary_seen = to_binary(rd_gray_seen);
  assign wr_full        = wr_gray == {~rd_gray_seen[POINTER_BITS-1:POINTER_BITS-2],
                                      rd_gray_seen[POINTER_BITS-3:0]};
  assign wr_ready       = wr_open & ~wr_full;
  assign push           = wr_valid & wr_ready;
  assign wr_free        = (DEPTH_LOG2+1)'(DEPTH) - (wr_binary - rd_binary_seen);

  // The pointer has no asynchronous clear. It holds through its own reset
  // and is cleared in its own clock once the far side can no longer read it.
  logic wr_clear;
  logic wr_hold;

  assign wr_hold  = ~wr_up & (wr_settle == '0);
  assign wr_clear = ~wr_open & ~wr_hold;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (push) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray   <= to_gray(wr_binary + 1'b1);
    end
  end

  // One clock gate an entry stands in for the write enable of its flops.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (push && wr_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(k)),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clock)
      entry <= wr_data;

    assign storage[k] = entry;
  end

  // READ SIDE

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_up     <= 1'b0;
      rd_settle <= '0;
    end else if (!rd_up) begin
      if (rd_settle == 3'(SETTLE))
        rd_up <= 1'b1;
      else
        rd_settle <= rd_settle + 3'd1;
    end
  end

  sync_2ff u_wr_up_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_up),
    .q     (wr_up_seen)
  );

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_wr_pointer_sync
    sync_2ff u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_seen[i])
    );
  end

  assign rd_open  = rd_up & wr_up_seen;
  assign rd_empty = rd_gray == wr_gray_seen;
  assign fetch    = rd_open & ~rd_empty & (~held_valid | rd_ready);
  assign rd_valid = held_valid & rd_open;

  logic rd_clear;
  logic rd_hold;

  assign rd_hold  = ~rd_up & (rd_settle == '0);
  assign rd_clear = ~rd_open & ~rd_hold;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (fetch) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray   <= to_gray(rd_binary + 1'b1);
    end
  end

  // OUTPUT REGISTER
  // Loaded only when the synchronized write pointer shows a word, so the
  // storage entry it reads has been stable for two read clocks.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n)
      held_valid <= 1'b0;
    else if (!rd_open)
      held_valid <= 1'b0;
    else if (fetch)
      held_valid <= 1'b1;
    else if (rd_ready)
      held_valid <= 1'b0;
  end

  always_ff @(posedge rd_clk) begin
    if (fetch)
      rd_data <= storage[rd_binary[DEPTH_LOG2-1:0]];
  end

endmodule

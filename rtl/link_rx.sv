// West stream port register with input dropping after a restart of either side.
module link_rx #(
  parameter int FREE_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_rst_n,  // core reset, released in this clock

  input  logic                 in_valid,
  input  logic                 in_last,
  input  logic [63:0]          in_data,
  output logic                 in_ready,

  output logic                 push_valid,
  output logic [64:0]          push_data,   // {last, data}
  input  logic                 fifo_open,
  input  logic [FREE_BITS-1:0] fifo_free
);

  logic        capture_valid;
  logic        capture_last;
  logic [63:0] capture_data;
  logic        packet_open;                 // a packet started at the port and has not ended
  logic        dropping;
  logic        next_open;
  logic [FREE_BITS-1:0] committed;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= in_valid & in_ready;
  end

  always_ff @(posedge clk) begin
    capture_last <= in_last;
    capture_data <= in_data;
  end

  // READY
  // Ready is registered, so it is granted only while the FIFO has room for
  // the captured word and for one more that may arrive with ready high.
  // The core reset clears it at once, because the FIFO learns of that reset
  // only through its synchronizers.
  logic ready_rst_n;

  assign committed   = FREE_BITS'(capture_valid) + FREE_BITS'(in_ready);
  assign ready_rst_n = rst_n & core_rst_n;

  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= fifo_open & (fifo_free > committed);
  end

  // PACKET RECORD
  // A restart of either side loses the packet head, so the rest of a packet
  // that was open at the port is dropped up to its last word. The record is
  // taken at the port and cleared only when both resets are asserted, so it
  // outlives a reset of either side alone.
  logic accepted;
  logic record_rst_n;

  assign accepted     = in_valid & in_ready;
  assign next_open    = accepted ? ~in_last : packet_open;
  assign record_rst_n = rst_n | core_rst_n;

  always_ff @(posedge clk or negedge record_rst_n) begin
    if (!record_rst_n)
      packet_open <= 1'b0;
    else
      packet_open <= next_open;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dropping <= 1'b0;
    else if (!fifo_open && next_open)
      dropping <= 1'b1;
    else if (capture_valid && capture_last)
      dropping <= 1'b0;
  end

  assign push_valid = capture_valid & fifo_open & ~dropping & core_rst_n;
  assign push_data  = {capture_last, capture_data};

endmodule

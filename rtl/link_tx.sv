// North stream port register that closes a packet cut by a core-side restart.
module link_tx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pop_valid,
  input  logic [65:0] pop_data,    // {abort, last, data}
  output logic        pop_ready,
  input  logic        fifo_open,

  output logic        out_valid,
  output logic        out_last,
  output logic        out_abort,
  output logic [63:0] out_data,
  input  logic        out_ready
);

  logic load;
  logic packet_open;                 // words of an unfinished packet were presented
  logic filler_owed;

  assign load      = ~out_valid | out_ready;
  assign pop_ready = load & fifo_open & ~filler_owed;

  // A packet still open when the core side goes down is owed a filler word,
  // which goes out before anything else even if the core side is back by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_last    <= 1'b0;
      out_abort   <= 1'b0;
      packet_open <= 1'b0;
      filler_owed <= 1'b0;
    end else begin
      if (load) begin
        if (filler_owed) begin
          out_valid   <= 1'b1;
          out_last    <= 1'b1;
          out_abort   <= 1'b1;
          filler_owed <= 1'b0;
        end else if (pop_valid) begin
          out_valid   <= 1'b1;
          out_last    <= pop_data[64];
          out_abort   <= pop_data[65];
          packet_open <= ~pop_data[64];
        end else begin
          out_valid   <= 1'b0;
        end
      end
      if (!fifo_open && packet_open) begin
        filler_owed <= 1'b1;
        packet_open <= 1'b0;
      end
    end
  end

  // Filler words carry zero data.
  always_ff @(posedge clk) begin
    if (load) begin
      if (filler_owed || !pop_valid)
        out_data <= '0;
      else
        out_data <= pop_data[63:0];
    end
  end

endmodule

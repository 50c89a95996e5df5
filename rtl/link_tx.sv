// North stream port register that closes a packet cut by a restart of either side.
module link_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,  // core reset, released in this clock

  input  logic        pop_valid,
  input  logic [64:0] pop_data,    // {last, data}
  output logic        pop_ready,
  input  logic        fifo_open,

  output logic        out_valid,
  output logic        out_last,
  output logic        out_abort,
  output logic [63:0] out_data,
  input  logic        out_ready
);

  logic load;
  logic moved;
  logic unfinished;                  // the key store holds part of a packet
  logic packet_open;                 // unfinished once the port register's word has moved
  logic filler_owed;

  assign load        = ~out_valid | out_ready;
  assign moved       = out_valid & out_ready;
  assign packet_open = out_valid ? ~out_last : unfinished;
  assign pop_ready   = load & fifo_open & ~filler_owed;

  // PACKET RECORD
  // The key store keeps its packet through a reset of either side alone, so
  // the record does too. It is cleared only while both resets are asserted.
  logic record_rst_n;

  assign record_rst_n = rst_n | core_rst_n;

  always_ff @(posedge clk or negedge record_rst_n) begin
    if (!record_rst_n)
      unfinished <= 1'b0;
    else if (moved)
      unfinished <= ~out_last;
  end

  // PORT REGISTER AND FILLER
  // A packet still open when the FIFO closes has lost the rest of its words
  // and is owed a filler word, which goes out before anything else. The FIFO
  // is still closed when a link reset ends, so the record alone brings back
  // a filler that the reset cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_last    <= 1'b0;
      out_abort   <= 1'b0;
      filler_owed <= 1'b0;
    end else begin
      if (load) begin
        if (filler_owed) begin
          out_valid <= 1'b1;
          out_last  <= 1'b1;
          out_abort <= 1'b1;
        end else if (pop_valid) begin
          out_valid <= 1'b1;
          out_last  <= pop_data[64];
          out_abort <= 1'b0;
        end else begin
          out_valid <= 1'b0;
        end
      end

      if (load && filler_owed)
        filler_owed <= 1'b0;
      else if (!fifo_open && packet_open)
        filler_owed <= 1'b1;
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

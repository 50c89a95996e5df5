`timescale 1ns/1ps

// Random traffic through both link paths with core and link resets at random
// moments, checking order, loss, stale words, input dropping and the abort filler.
module link_fifo_tb;

  localparam real CORE_HALF = 5.68;
  localparam real LINK_HALF = 8.0;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(LINK_HALF) link_clk = ~link_clk;

  // DEVICE
  logic core_reset_n;
  logic link_reset_n;
  logic core_reset_link_n;

  reset_sync u_core_sync (.clk(core_clk), .rst_n_in(core_rst_n), .test_mode(1'b0), .rst_n_out(core_reset_n));
  reset_sync u_link_sync (.clk(link_clk), .rst_n_in(link_rst_n), .test_mode(1'b0), .rst_n_out(link_reset_n));
  reset_sync u_cross_sync (.clk(link_clk), .rst_n_in(core_rst_n), .test_mode(1'b0), .rst_n_out(core_reset_link_n));

  logic        in_valid = 1'b0;
  logic        in_last = 1'b0;
  logic [63:0] in_data = '0;
  logic        in_ready;
  logic        west_push;
  logic [64:0] west_push_data;
  logic        west_open;
  logic [2:0]  west_free;
  logic        core_valid;
  logic [64:0] core_word;
  logic        core_ready = 1'b0;
  logic        core_open;

  link_rx #(.FREE_BITS(3)) u_link_rx (
    .clk (link_clk), .rst_n (link_reset_n), .core_rst_n (core_reset_link_n),
    .in_valid (in_valid), .in_last (in_last), .in_data (in_data), .in_ready (in_ready),
    .push_valid (west_push), .push_data (west_push_data),
    .fifo_open (west_open), .fifo_free (west_free)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(65), .DEPTH_LOG2(2)) u_west_fifo (
    .test_mode (1'b0),
    .wr_clk (link_clk), .wr_rst_n (link_reset_n), .wr_valid (west_push), .wr_data (west_push_data),
    .wr_ready (), .wr_open (west_open), .wr_free (west_free),
    .rd_clk (core_clk), .rd_rst_n (core_reset_n), .rd_valid (core_valid), .rd_data (core_word),
    .rd_ready (core_ready), .rd_open (core_open)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic        north_push = 1'b0;
  logic [64:0] north_push_data = '0;
  logic        north_push_ready;
  logic        north_open;
  logic [2:0]  north_free;
  logic        pop_valid;
  logic [64:0] pop_data;
  logic        pop_ready;
  logic        pop_open;
  logic        out_valid;
  logic        out_last;
  logic        out_abort;
  logic [63:0] out_data;
  logic        out_ready = 1'b0;

  async_fifo #(.WIDTH(65), .DEPTH_LOG2(2)) u_north_fifo (
    .test_mode (1'b0),
    .wr_clk (core_clk), .wr_rst_n (core_reset_n), .wr_valid (north_push), .wr_data (north_push_data),
    .wr_ready (north_push_ready), .wr_open (north_open), .wr_free (north_free),
    .rd_clk (link_clk), .rd_rst_n (link_reset_n), .rd_valid (pop_valid), .rd_data (pop_data),
    .rd_ready (pop_ready), .rd_open (pop_open)
  );

  link_tx u_link_tx (
    .clk (link_clk), .rst_n (link_reset_n), .core_rst_n (core_reset_link_n),
    .pop_valid (pop_valid), .pop_data (pop_data), .pop_ready (pop_ready), .fifo_open (pop_open),
    .out_valid (out_valid), .out_last (out_last), .out_abort (out_abort), .out_data (out_data),
    .out_ready (out_ready)
  );

  int errors = 0;
  int west_words = 0;
  int north_packets = 0;
  int fillers = 0;
  int resets = 0;
  bit quiet = 0;

  task automatic fail(input string text);
    errors++;
    $error("%0t: %s", $time, text);
  endtask

  // Words carry {packet id, index, last}; a packet id is never reused.
  function automatic logic [63:0] west_word(input int packet, input int index);
    return {32'(packet), 32'(index)};
  endfunction

  // WEST DRIVER
  // The upstream goes on with its packet through a reset of one side, and
  // abandons it after a reset of both.
  int   next_packet = 1;
  int   open_packet = 0;         // packet open at the port, 0 when none
  int   drop_packet = -1;        // rest of this packet must never arrive
  bit   abandon = 0;             // upstream drops its packet after a joint reset
  logic [63:0] expected [$];
  bit          optional [$];

  // The driver changes its outputs on the falling edge and samples in_ready
  // 1 ns before the rising edge, where the port decides. Resets start in the
  // first 7 ns after a falling edge, so they never meet a rising edge.
  initial begin
    int  length;
    bit  took;
    @(posedge link_rst_n);
    @(negedge link_clk);
    forever begin
      length = 1 + ($urandom % 6);
      for (int index = 0; index < length; index++) begin
        while (quiet || ($urandom % 4) == 0) begin
          in_valid <= 1'b0;
          @(negedge link_clk);
        end
        in_valid <= 1'b1;
        in_data  <= west_word(next_packet, index);
        in_last  <= index == length - 1;
        forever begin
          #7;
          took = in_ready;
          if (took && (!core_rst_n || !link_rst_n))
            fail("west port took a word during a reset");
          @(posedge link_clk);
          if (took || abandon)
            break;
          @(negedge link_clk);
        end
        abandon = 0;
        if (!took) begin
          open_packet = 0;
          @(negedge link_clk);
          in_valid <= 1'b0;
          break;
        end
        west_words++;
        if (next_packet != drop_packet) begin
          expected.push_back(west_word(next_packet, index));
          optional.push_back(1'b0);
        end
        open_packet = (index == length - 1) ? 0 : next_packet;
        @(negedge link_clk);
        in_valid <= 1'b0;
      end
      next_packet++;
    end
  end

  // WEST CONSUMER
  always @(posedge core_clk) begin
    core_ready <= ($urandom % 3) != 0;
    if (core_valid && core_ready) begin
      while (expected.size() > 0 && optional[0] && expected[0] != core_word[63:0]) begin
        void'(expected.pop_front());
        void'(optional.pop_front());
      end
      if (expected.size() == 0 || expected[0] != core_word[63:0])
        fail($sformatf("west delivered %h out of order, stale or duplicated (expected %h, %0d queued)",
                       core_word[63:0], expected.size() > 0 ? expected[0] : 64'd0, expected.size()));
      else begin
        void'(expected.pop_front());
        void'(optional.pop_front());
      end
    end
  end

  // NORTH PRODUCER
  // Packets of 1 to 6 words from the core side, abandoned when the FIFO closes.
  int north_next = 1;
  int north_index = 0;
  int north_length = 0;

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      north_push   <= 1'b0;
      north_index  = 0;
      north_length = 0;
    end else begin
      if (north_push && north_push_ready) begin
        north_index++;
        if (north_index == north_length) begin
          north_index  = 0;
          north_length = 0;
          north_next++;
        end
      end
      if (!north_open && north_length != 0) begin
        north_index  = 0;
        north_length = 0;
        north_next++;
      end
      if (north_length == 0)
        north_length = 1 + ($urandom % 6);
      north_push      <= north_open && !quiet && ($urandom % 4) != 0;
      north_push_data <= {north_index == north_length - 1, 32'(north_next), 32'(north_index)};
    end
  end

  // NORTH RECEIVER
  // A packet is whole, or ends early in an abort filler. Like the key store,
  // the receiver keeps its open packet through a reset of either side alone.
  int receive_packet = 0;
  int receive_index = 0;
  int last_finished = 0;

  always @(posedge link_clk) begin
    if (!link_rst_n && !core_rst_n) begin
      receive_packet <= 0;
      receive_index  <= 0;
    end else begin
      out_ready <= ($urandom % 3) != 0;
      if (out_valid && out_ready) begin
        if (out_abort) begin
          fillers++;
          if (!out_last || out_data != 64'd0)
            fail("abort word without last or with data");
          if (receive_index == 0)
            fail("abort filler with no packet open");
          receive_packet <= 0;
          receive_index  <= 0;
        end else begin
          if (receive_index == 0) begin
            if (out_data[31:0] != 0)
              fail($sformatf("north packet %0d starts at word %0d", out_data[63:32], out_data[31:0]));
            if (int'(out_data[63:32]) <= last_finished)
              fail($sformatf("north packet %0d repeated", out_data[63:32]));
          end else if (out_data != {32'(receive_packet), 32'(receive_index)}) begin
            fail($sformatf("north word %h inside packet %0d", out_data, receive_packet));
          end
          receive_packet <= int'(out_data[63:32]);
          receive_index  <= receive_index + 1;
          if (out_last) begin
            north_packets++;
            last_finished  = int'(out_data[63:32]);
            receive_packet <= 0;
            receive_index  <= 0;
          end
        end
      end
    end
  end

  // RESETS
  // Each reset lasts its minimum of 200 ns and starts at a random phase.
  task automatic make_unsure();
    for (int k = 0; k < optional.size(); k++)
      optional[k] = 1'b1;
  endtask

  initial begin
    int kind;
    #300;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    for (int round = 0; round < 60; round++) begin
      #(2000 + ($urandom % 3000));
      @(negedge link_clk);
      #($urandom % 7);
      kind = $urandom % 3;
      resets++;
      make_unsure();
      if (kind != 2 && open_packet != 0)
        drop_packet = open_packet;
      if (kind == 2 && open_packet != 0)
        abandon = 1;
      if (kind == 0) begin
        core_rst_n = 1'b0;
        #200;
        core_rst_n = 1'b1;
      end else if (kind == 1) begin
        link_rst_n = 1'b0;
        #200;
        link_rst_n = 1'b1;
      end else begin
        core_rst_n = 1'b0;
        #($urandom % 40);
        link_rst_n = 1'b0;
        #200;
        core_rst_n = 1'b1;
        #($urandom % 40);
        link_rst_n = 1'b1;
      end
    end

    // Let everything drain, then no word accepted must be missing.
    quiet = 1;
    #3000;
    for (int k = 0; k < optional.size(); k++)
      if (!optional[k])
        fail($sformatf("west word %h accepted but never delivered", expected[k]));
    if (receive_index != 0)
      fail("a north packet was left open");
    if (west_words < 500 || north_packets < 200)
      fail($sformatf("too little traffic: %0d west words, %0d north packets", west_words, north_packets));
    $display("link_fifo_tb: %0d resets, %0d west words, %0d north packets, %0d fillers",
             resets, west_words, north_packets, fillers);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $error("link_fifo_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module scan_shift_tb;

  // CORE_LEVEL shifts through the partition alone, clocked on core_clk.
`ifdef CORE_LEVEL
  localparam int CHAINS = 2;
`else
  localparam int CHAINS = 10;
`endif
  localparam int WINDOW = 96;           // bits compared after each chain's length
  localparam real HALF_PERIOD = 25.0;   // tck at 20 MHz
  localparam int TAP_RESET = 2;         // trst_n low, 100 ns
  localparam int TAP_RELEASE = 2;       // tck edges of the TAP's reset synchronizer

  logic              shift_clock = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic              trst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef CORE_LEVEL
  ldpc_core dut (
    .core_clk    (shift_clock),
    .core_rst_n  (1'b1),
    .ld_valid    (1'b0),
    .ld_data     (32'b0),
    .ld_last     (1'b0),
    .rs_ready    (1'b0),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_start  (1'b0),
    .bist_range  (12'b0),
    .bist_inject (1'b0)
  );
`else
  seashore_ldpc dut (
    .core_clk   (1'b0),
    .link_clk   (1'b0),
    .tck        (shift_clock),
    .core_rst_n (1'b1),
    .link_rst_n (1'b1),
    .trst_n     (trst_n),
    .in_valid   (1'b0),
    .in_last    (1'b0),
    .in_data    (64'b0),
    .out_ready  (1'b0),
    .tms        (1'b1),
    .tdi        (1'b0),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #HALF_PERIOD shift_clock = ~shift_clock;

  int lengths[CHAINS];
  int longest;
  bit pattern[CHAINS][$];
  int failed;

  // A chain passes when every bit of its pattern leaves exactly its length
  // after it went in. Otherwise the lag that fits, if any, is reported.
  function automatic int fitting_lag(int chain, logic seen[$]);
    for (int lag = 1; lag < seen.size() - WINDOW; lag++) begin
      bit fits = 1'b1;
      for (int cycle = lag; cycle < lag + WINDOW && fits; cycle++) begin
        fits = seen[cycle] === logic'(pattern[chain][cycle - lag]);
      end
      if (fits) return lag;
    end
    return -1;
  endfunction

  logic seen[CHAINS][$];

  initial begin
    failed = 0;
    longest = 0;

    // Lengths from the stitching reports, as +length_0=N and so on.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain])) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $error("chain map incomplete");
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end

    // Each chain gets its own random pattern, long enough to pass through
    // the longest chain and then fill the compared window.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < longest + 2 * WINDOW; cycle++) begin
        pattern[chain].push_back($urandom_range(0, 1));
      end
    end

    // The chain ends reset from the TAP's synchronized reset, which test mode
    // does not hold released. Before that synchronizer releases they take a
    // 1 as unknown, so trst_n is pulsed and released before the first bit.
`ifndef CORE_LEVEL
    repeat (TAP_RESET) @(negedge shift_clock);
    trst_n = 1'b1;
    repeat (TAP_RELEASE) @(negedge shift_clock);
`endif

    // Scan_out is sampled at each falling edge before the next bit goes in,
    // so the bit put in at cycle n leaves at cycle n + length.
    for (int cycle = 0; cycle < longest + 2 * WINDOW; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      automatic int first = -1;
      for (int cycle = lengths[chain]; cycle < lengths[chain] + WINDOW; cycle++) begin
        if (seen[chain][cycle] !== logic'(pattern[chain][cycle - lengths[chain]])) begin
          mismatches++;
          if (first < 0) first = cycle;
        end
      end
      if (mismatches == 0) begin
        $display("chain %0d: %0d flops, %0d bits out as they went in", chain, lengths[chain], WINDOW);
      end else begin
        automatic int lag = fitting_lag(chain, seen[chain]);
        failed++;
        $display("chain %0d: %0d of %0d bits wrong after %0d flops, first at cycle %0d (%b); %s", chain, mismatches, WINDOW,
                 lengths[chain], first, seen[chain][first],
                 lag > 0 ? $sformatf("the pattern leaves after %0d cycles", lag) : "the pattern never leaves");
      end
    end

    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule

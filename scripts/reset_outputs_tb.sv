`timescale 1ns / 1ps

module reset_outputs_tb;

  // core_clk's period in ns, from the make variable of the period file
  parameter real CORE_PERIOD_NS = 10.0;

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        tck = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_last = 1'b0;
  logic [63:0] in_data = '0;
  logic        out_ready = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = '0;
  wire         in_ready;
  wire         out_valid;
  wire         out_last;
  wire         out_abort;
  wire  [63:0] out_data;
  wire         tdo;
  wire  [9:0]  scan_out;

  seashore_ldpc dut (
    .core_clk   (core_clk),
    .link_clk   (link_clk),
    .tck        (tck),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n),
    .trst_n     (trst_n),
    .in_valid   (in_valid),
    .in_last    (in_last),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_abort  (out_abort),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #8.0 link_clk = ~link_clk;
  always #25.0 tck = ~tck;

  // CONTROL OUTPUTS
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(in_ready))  names = {names, " in_ready"};
    if ($isunknown(out_valid)) names = {names, " out_valid"};
    if ($isunknown(out_last))  names = {names, " out_last"};
    if ($isunknown(out_abort)) names = {names, " out_abort"};
    if ($isunknown(tdo))       names = {names, " tdo"};
    for (int chain = 0; chain < 10; chain++) begin
      if ($isunknown(scan_out[chain])) names = {names, $sformatf(" scan_out[%0d]", chain)};
    end
    return names;
  endfunction

  // Every reset is held at least twice its minimum low time, and the outputs
  // are judged once the slowest synchronizer (tck, two stages) has released.
  int unsigned samples;
  int unsigned misses;
  string first_miss;

  initial begin
    samples = 0;
    misses = 0;
    first_miss = "";
    #400.0;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    trst_n = 1'b1;
    #200.0;
    repeat (64) begin
      @(negedge link_clk);
      samples++;
      if (unknown_outputs() != "") begin
        misses++;
        if (first_miss == "") first_miss = $sformatf("at %0.1f ns:%s", $realtime, unknown_outputs());
      end
    end
    if (misses != 0) begin
      $display("RESET OUTPUTS FAIL: %0d of %0d samples with unknown outputs, first %s", misses, samples, first_miss);
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET OUTPUTS PASS: %0d samples over %0d ns, every control output known", samples, 64 * 16);
    end
    $finish;
  end

endmodule

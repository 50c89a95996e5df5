`timescale 1ns/1ps

// TAP state machine, IDCODE, BYPASS and the MBIST registers, with tdo
// launched on the falling edge of tck.
module jtag_tap_tb;

  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic [13:0] control;
  logic [8:0]  status = 9'h000;
  logic        tap_reset_n;

  always #25 tck = ~tck;

  reset_sync u_reset_sync (.clk(tck), .rst_n_in(trst_n), .test_mode(1'b0), .rst_n_out(tap_reset_n));

  jtag_tap u_tap (
    .tck (tck), .rst_n (tap_reset_n), .tms (tms), .tdi (tdi), .tdo (tdo),
    .control (control), .status_async (status)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $error("%0t: %s", $time, text);
  endtask

  // tdo may move only just after a falling edge of tck.
  always @(tdo) begin
    if (trst_n && tck)
      fail("tdo changed while tck was high");
  end

  // One tck cycle: inputs set after the falling edge, tdo read at the rising edge.
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  // From Run-Test/Idle through a shift of the instruction register and back.
  task automatic load_instruction(input logic [3:0] instruction, output logic [3:0] captured);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++)
      clock(i == 3, instruction[i], captured[i]);
    move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++)
      clock(i == length - 1, data_in[i], data_out[i]);
    move(1'b1);
    move(1'b0);
    #1;
  endtask

  initial begin
    logic [31:0] value;
    logic [3:0]  captured;

    #120;
    trst_n = 1'b1;
    repeat (3) move(1'b1);
    move(1'b0);

    // IDCODE is selected after reset
    shift_data(32, 32'h0, value);
    if (value != 32'h15EA5001)
      fail($sformatf("IDCODE %h", value));

    // instruction capture value and BYPASS
    load_instruction(4'b1111, captured);
    if (captured != 4'b0001)
      fail($sformatf("instruction capture %b", captured));
    shift_data(8, 32'hA5, value);
    if (value[7:0] != 8'h4A)
      fail($sformatf("bypass gave %h", value[7:0]));

    // an unused code also selects BYPASS
    load_instruction(4'b0110, captured);
    shift_data(4, 32'hF, value);
    if (value[3:0] != 4'hE)
      fail($sformatf("unused instruction gave %h", value[3:0]));

    // MBIST_CTRL written and read back; bits 15:14 stay zero
    load_instruction(4'b1000, captured);
    shift_data(16, 32'hFA5B, value);
    if (control != 14'h3A5B)
      fail($sformatf("MBIST_CTRL holds %h", control));
    shift_data(16, 32'h0000, value);
    if (value[15:0] != 16'h3A5B)
      fail($sformatf("MBIST_CTRL read %h", value[15:0]));
    if (control != 14'h0000)
      fail("MBIST_CTRL not rewritten by the second update");

    // MBIST_STATUS reads the synchronized status and is not written
    status = 9'h1A5;
    load_instruction(4'b1001, captured);
    shift_data(16, 32'hFFFF, value);
    if (value[15:0] != 16'h01A5)
      fail($sformatf("MBIST_STATUS read %h", value[15:0]));
    if (control != 14'h0000)
      fail("MBIST_STATUS update wrote MBIST_CTRL");

    // Test-Logic-Reset brings IDCODE back and keeps MBIST_CTRL
    load_instruction(4'b1000, captured);
    shift_data(16, 32'h0005, value);
    repeat (5) move(1'b1);
    move(1'b0);
    shift_data(32, 32'h0, value);
    if (value != 32'h15EA5001)
      fail($sformatf("IDCODE after Test-Logic-Reset %h", value));
    if (control != 14'h0005)
      fail("MBIST_CTRL lost in Test-Logic-Reset");

    // trst_n clears MBIST_CTRL
    trst_n = 1'b0;
    #100;
    trst_n = 1'b1;
    if (control != 14'h0000)
      fail("trst_n did not clear MBIST_CTRL");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #1ms;
    $error("jtag_tap_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

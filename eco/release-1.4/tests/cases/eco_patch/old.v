module tiny (clk,
    rst_n,
    a,
    b,
    sel,
    scan_en,
    test_mode,
    scan_in,
    y,
    scan_out,
    word);
 input clk;
 input rst_n;
 input a;
 input b;
 input sel;
 input scan_en;
 input test_mode;
 input scan_in;
 output y;
 output scan_out;
 output [1:0] word;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire _01_;
 wire _02_;
 wire clknet_0_clk;
 wire gclk;
 wire r1;
 wire \r0[0] ;
 wire scan_out_port;
 wire [1:0] table_out;

 sg13g2_buf_1 input1 (.A(a),
    .X(net1));
 sg13g2_buf_1 input2 (.A(b),
    .X(net2));
 sg13g2_buf_1 input3 (.A(sel),
    .X(net3));
 sg13g2_buf_4 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(net3),
    .SCE(test_mode),
    .CLK(clknet_0_clk),
    .GCLK(gclk));
 sg13g2_nand2_1 _10_ (.A(net1),
    .B(net2),
    .Y(_01_));
 sg13g2_buf_1 hold1 (.A(_01_),
    .X(net4));
 sg13g2_antennanp ANTENNA_1 (.A(_01_));
 sg13g2_sdfrbpq_1 \r0_reg[0]$_DFF_PN0_  (.Q(\r0[0] ),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .D(net4),
    .SCD(scan_in),
    .SCE(scan_en));
 sg13g2_xor2_1 _11_ (.A(\r0[0] ),
    .B(net3),
    .X(_02_));
 sg13g2_sdfrbpq_1 \r1_reg$_DFFE_PN0P_  (.Q(r1),
    .CLK(gclk),
    .RESET_B(rst_n),
    .D(_02_),
    .SCD(\r0[0] ),
    .SCE(scan_en));
 table_box u_table (.CLK(clknet_0_clk),
    .DIN({r1, \r0[0] }),
    .DOUT(table_out));
 sg13g2_buf_1 output1 (.A(r1),
    .X(y));
 sg13g2_buf_1 output2 (.A(table_out[1]),
    .X(word[1]));
 sg13g2_buf_1 output3 (.A(table_out[0]),
    .X(word[0]));
 sg13g2_buf_1 scan_out_buffer (.A(r1),
    .X(scan_out_port));
 sg13g2_fill_1 FILLER_0_0 ();
 assign scan_out = scan_out_port;
endmodule

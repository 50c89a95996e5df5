module tiny(clk, rst_n, a, b, sel, scan_en, test_mode, scan_in, y, scan_out, word);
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
  wire gclk;
  wire r1;
  wire \r0[0] ;
  wire \r2[0] ;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  sg13g2_slgcp_1 \u_gate.u_cell  (
    .GCLK(gclk),
    .CLK(clk),
    .GATE(sel),
    .SCE(test_mode)
  );
  sg13g2_and2_1 _20_ (
    .X(_05_),
    .A(b),
    .B(\r2[0] )
  );
  sg13g2_nand2_1 _21_ (
    .Y(_06_),
    .A(a),
    .B(_05_)
  );
  sg13g2_dfrbpq_1 \r0_reg[0]$_DFF_PN0_  (
    .Q(\r0[0] ),
    .CLK(clk),
    .D(_06_),
    .RESET_B(rst_n)
  );
  sg13g2_xor2_1 _22_ (
    .X(_07_),
    .A(\r0[0] ),
    .B(sel)
  );
  sg13g2_dfrbpq_1 \r1_reg$_DFFE_PN0P_  (
    .Q(r1),
    .CLK(gclk),
    .D(_07_),
    .RESET_B(rst_n)
  );
  sg13g2_mux2_1 _23_ (
    .X(_08_),
    .A0(\r2[0] ),
    .A1(a),
    .S(sel)
  );
  sg13g2_dfrbpq_1 \r2_reg[0]$_DFFE_PN0P_  (
    .Q(\r2[0] ),
    .CLK(gclk),
    .D(_08_),
    .RESET_B(rst_n)
  );
  table_box u_table (
    .CLK(clk),
    .DIN({ r1, \r0[0]  }),
    .DOUT(word)
  );
  sg13g2_buf_1 _24_ (
    .X(y),
    .A(r1)
  );
  sg13g2_tielo _25_ (
    .L_LO(scan_out)
  );
endmodule

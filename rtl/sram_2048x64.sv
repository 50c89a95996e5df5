// Single-port 2048x64 SRAM with registered pins and a capture register.
module sram_2048x64 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          req,
  input  logic          we,
  input  logic [10:0]   addr,
  input  logic [63:0]  wdata,
  input  logic [63:0]  wmask,
  output logic [63:0]  rdata,
  input  logic          bist_en,
  input  logic          bist_req,
  input  logic          bist_we,
  input  logic [10:0]   bist_addr,
  input  logic [63:0]  bist_wdata
);

  // PIN REGISTERS
  logic          men_q;
  logic          wen_q;
  logic          ren_q;
  logic [10:0]   addr_q;
  logic [63:0]  din_q;
  logic [63:0]  bm_q;
  logic          bist_en_q;
  logic          bist_men_q;
  logic          bist_wen_q;
  logic          bist_ren_q;
  logic [10:0]   bist_addr_q;
  logic [63:0]  bist_din_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q      <= 1'b0;
      wen_q      <= 1'b0;
      ren_q      <= 1'b0;
      bist_en_q  <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      men_q      <= req;
      wen_q      <= req & we;
      ren_q      <= req & ~we;
      bist_en_q  <= bist_en;
      bist_men_q <= bist_req;
      bist_wen_q <= bist_req & bist_we;
      bist_ren_q <= bist_req & ~bist_we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q      <= addr;
    din_q       <= wdata;
    bm_q        <= wmask;
    bist_addr_q <= bist_addr;
    bist_din_q  <= bist_wdata;
  end

  // MACRO
  logic [63:0]  dout;

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm_q),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (bist_din_q),
    .A_BIST_BM   ({64{1'b1}})
  );

  // CAPTURE REGISTER
  // Loaded only in the cycle after a read, so the word stays until the next read.
  logic          read_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_done_q <= 1'b0;
    else
      read_done_q <= bist_en_q ? bist_ren_q : ren_q;
  end

  always_ff @(posedge clk) begin
    if (read_done_q)
      rdata <= dout;
  end

  // BIST SWITCH RULE
  // The datasheet forbids any access in the cycle before and the cycle after
  // an A_BIST_EN edge, and the macro model does not check it.
  logic          bist_en_d;
  logic          idle_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_d <= 1'b0;
      idle_d    <= 1'b1;
    end else begin
      bist_en_d <= bist_en_q;
      idle_d    <= ~men_q & ~bist_men_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && bist_en_q != bist_en_d)
      assert (idle_d && !men_q && !bist_men_q)
        else $error("sram_2048x64: access next to an A_BIST_EN edge");
  end

endmodule

// Single-port 256x64 point buffer SRAM
module rcu_sram_1p (
  input  logic        clk,

  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_data
);

  RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_we),
    .A_BIST_REN  (bist_men & ~bist_we),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule

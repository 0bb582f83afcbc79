// Single-port 1024x32 SRAM with one-cycle read latency.
module sram_1p_1024x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic macro_enable;

  // The enable is held low in test mode and scan shift, because shifting would write random data into the array.
  assign macro_enable = enable & ~test_mode & ~scan_en;

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({10{1'b0}}),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}})
  );

endmodule

// Two-port 1024x32 SRAM, port A writes and port B reads, with one-cycle read latency.
module sram_2p_1024x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [9:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [9:0]  read_addr,
  output logic [31:0] read_data
);

  logic test_block_n;
  logic write_macro_enable;
  logic read_macro_enable;

  // The enables are held low in test mode and scan shift, because shifting would write random data into the array.
  assign test_block_n = ~test_mode & ~scan_en;
  assign write_macro_enable = write_enable & test_block_n;
  assign read_macro_enable = read_enable & test_block_n;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    // WRITE PORT
    .A_CLK       (clk),
    .A_MEN       (write_macro_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .A_DOUT      (),  // port A never reads
    /* verilator lint_on PINCONNECTEMPTY */
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({10{1'b0}}),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}}),

    // READ PORT
    .B_CLK       (clk),
    .B_MEN       (read_macro_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ({10{1'b0}}),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );

endmodule

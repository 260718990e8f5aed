// Two-port 512x32 SRAM macro with its BIST port brought out.
module ifp_sram_2p (
  input  logic        clk,

  input  logic        a_select,
  input  logic        a_write,
  input  logic        a_read,
  input  logic [8:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,

  input  logic        b_select,
  input  logic        b_write,
  input  logic        b_read,
  input  logic [8:0]  b_address,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data,

  input  logic        bist_a_enable,
  input  logic        bist_a_select,
  input  logic        bist_a_write,
  input  logic        bist_a_read,
  input  logic [8:0]  bist_a_address,
  input  logic [31:0] bist_a_write_data,

  input  logic        bist_b_enable,
  input  logic        bist_b_select,
  input  logic        bist_b_write,
  input  logic        bist_b_read,
  input  logic [8:0]  bist_b_address,
  input  logic [31:0] bist_b_write_data
);

  // Every access writes whole words, so both bit masks stay open.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_select),
    .A_WEN       (a_write),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_a_enable),
    .A_BIST_MEN  (bist_a_select),
    .A_BIST_WEN  (bist_a_write),
    .A_BIST_REN  (bist_a_read),
    .A_BIST_ADDR (bist_a_address),
    .A_BIST_DIN  (bist_a_write_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_select),
    .B_WEN       (b_write),
    .B_REN       (b_read),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_b_enable),
    .B_BIST_MEN  (bist_b_select),
    .B_BIST_WEN  (bist_b_write),
    .B_BIST_REN  (bist_b_read),
    .B_BIST_ADDR (bist_b_address),
    .B_BIST_DIN  (bist_b_write_data),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule

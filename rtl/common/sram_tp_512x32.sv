// Two-port 512x32 SRAM: port A writes, port B reads
module sram_tp_512x32 (
  input  logic        clk,
  input  logic        wr_men,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_men,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_wr_men,
  input  logic [8:0]  bist_wr_addr,
  input  logic [31:0] bist_wr_data,
  input  logic        bist_rd_men,
  input  logic [8:0]  bist_rd_addr
);

  logic [31:0] unused_a_dout;

  // Port A only writes and port B only reads, so both enables double as
  // write and read strobes. Delay selects stay at 1.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(wr_men),
    .A_WEN(wr_men),
    .A_REN(1'b0),
    .A_ADDR(wr_addr),
    .A_DIN(wr_data),
    .A_DLY(1'b1),
    .A_DOUT(unused_a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_wr_men),
    .A_BIST_WEN(bist_wr_men),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(bist_wr_addr),
    .A_BIST_DIN(bist_wr_data),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(rd_men),
    .B_WEN(1'b0),
    .B_REN(rd_men),
    .B_ADDR(rd_addr),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(rd_data),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(bist_rd_men),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_rd_men),
    .B_BIST_ADDR(bist_rd_addr),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM({32{1'b1}})
  );

endmodule

// Small placed block for the self-tests of the clock-net and hold-buffer checks
module checks_small (
  input  wire clk,
  input  wire rst_n,
  input  wire enable,
  input  wire scan_en,
  input  wire d,
  output wire q
);

  wire clk_root;
  wire clk_gated;
  wire [16:0] stage;

  assign stage[0] = d;
  assign q = stage[16];

  sg13g2_buf_4 u_clock_root (.A(clk), .X(clk_root));

  sg13g2_slgcp_1 u_clock_gate (.CLK(clk_root), .GATE(enable), .SCE(scan_en), .GCLK(clk_gated));

  sg13g2_dfrbpq_2 u_stage0 (.CLK(clk_root), .D(stage[0]), .RESET_B(rst_n), .Q(stage[1]));
  sg13g2_dfrbpq_2 u_stage1 (.CLK(clk_root), .D(stage[1]), .RESET_B(rst_n), .Q(stage[2]));
  sg13g2_dfrbpq_2 u_stage2 (.CLK(clk_root), .D(stage[2]), .RESET_B(rst_n), .Q(stage[3]));
  sg13g2_dfrbpq_2 u_stage3 (.CLK(clk_root), .D(stage[3]), .RESET_B(rst_n), .Q(stage[4]));
  sg13g2_dfrbpq_2 u_stage4 (.CLK(clk_root), .D(stage[4]), .RESET_B(rst_n), .Q(stage[5]));
  sg13g2_dfrbpq_2 u_stage5 (.CLK(clk_root), .D(stage[5]), .RESET_B(rst_n), .Q(stage[6]));
  sg13g2_dfrbpq_2 u_stage6 (.CLK(clk_root), .D(stage[6]), .RESET_B(rst_n), .Q(stage[7]));
  sg13g2_dfrbpq_2 u_stage7 (.CLK(clk_root), .D(stage[7]), .RESET_B(rst_n), .Q(stage[8]));
  sg13g2_dfrbpq_2 u_stage8 (.CLK(clk_gated), .D(stage[8]), .RESET_B(rst_n), .Q(stage[9]));
  sg13g2_dfrbpq_2 u_stage9 (.CLK(clk_gated), .D(stage[9]), .RESET_B(rst_n), .Q(stage[10]));
  sg13g2_dfrbpq_2 u_stage10 (.CLK(clk_gated), .D(stage[10]), .RESET_B(rst_n), .Q(stage[11]));
  sg13g2_dfrbpq_2 u_stage11 (.CLK(clk_gated), .D(stage[11]), .RESET_B(rst_n), .Q(stage[12]));
  sg13g2_dfrbpq_2 u_stage12 (.CLK(clk_gated), .D(stage[12]), .RESET_B(rst_n), .Q(stage[13]));
  sg13g2_dfrbpq_2 u_stage13 (.CLK(clk_gated), .D(stage[13]), .RESET_B(rst_n), .Q(stage[14]));
  sg13g2_dfrbpq_2 u_stage14 (.CLK(clk_gated), .D(stage[14]), .RESET_B(rst_n), .Q(stage[15]));
  sg13g2_dfrbpq_2 u_stage15 (.CLK(clk_gated), .D(stage[15]), .RESET_B(rst_n), .Q(stage[16]));

endmodule

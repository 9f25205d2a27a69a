// Pipeline slot register with gated data and valid clocks
module stage_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic valid_clk;
  logic data_clk;

  clock_gate u_valid_gate (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gclk(valid_clk)
  );

  clock_gate u_data_gate (
    .clk(clk),
    .enable(advance & in_valid),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule

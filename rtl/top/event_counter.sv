// Event counter, saturating or wrapping, on a gated clock
module event_counter #(
  parameter int WIDTH = 16,
  parameter int STEP_WIDTH = 1,
  parameter bit SATURATE = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      count
);

  logic             count_clk;
  logic             advance;
  logic [WIDTH-1:0] next_count;

  if (SATURATE) begin : g_saturate
    logic [WIDTH:0] sum;
    assign sum = {1'b0, count} + (WIDTH + 1)'(step);
    assign advance = step != '0 && count != '1;
    assign next_count = sum[WIDTH] ? '1 : sum[WIDTH-1:0];
  end else begin : g_wrap
    assign advance = step != '0;
    assign next_count = count + WIDTH'(step);
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= next_count;
    end
  end

endmodule

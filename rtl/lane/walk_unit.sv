// Time-walk correction, time - (p0 / (E - p1) + p2).
// The first stage forms d = E - p1 and time - p2, the recip instance turns d into
// a normalised reciprocal r1 over five stages, and the last three stages take
// p0 * r1, undo the normalisation and subtract the quotient. A divisor that is
// not positive zeroes p0, so the quotient comes out as zero without a bypass.
module walk_unit #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  advance,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [13:0]           in_energy,
  input  logic [63:0]           in_coef,
  input  logic [31:0]           in_time,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  out_valid,
  output logic [31:0]           out_time,
  output logic                  out_range,
  output logic [SIDE_WIDTH-1:0] out_side
);

  localparam int STAGES = hcu_pkg::WALK_LATENCY;

  // Valid bits and stage clocks
  logic              valid_clk;
  logic [STAGES:1]   valid;
  logic [STAGES:1]   stage_enable;
  logic [STAGES:1]   stage_clk;

  clock_gate u_valid_gate (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gclk(valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  assign stage_enable = {valid[STAGES-1:1], in_valid} & {STAGES{advance}};

  for (genvar s = 1; s <= STAGES; s++) begin : gate
    clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[s]),
      .scan_en(scan_en),
      .gclk(stage_clk[s])
    );
  end

  // Side-band
  for (genvar s = 1; s <= STAGES; s++) begin : side
    logic [SIDE_WIDTH-1:0] q;

    if (s == 1) begin : first
      always_ff @(posedge stage_clk[s]) begin
        q <= in_side;
      end
    end else begin : later
      always_ff @(posedge stage_clk[s]) begin
        q <= side[s-1].q;
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_side = side[STAGES].q;

  // Walk word fields
  logic [19:0] p0;
  logic [13:0] p1;
  logic [15:0] p2;

  assign p0 = in_coef[19:0];
  assign p1 = in_coef[33:20];
  assign p2 = in_coef[49:34];

  // Stage 1: d = E - p1, time - p2
  logic [14:0] d;
  logic        d_positive;
  logic [13:0] s1_d;
  logic [19:0] s1_p0;
  logic [31:0] s1_base;
  logic        s1_range;

  assign d = {1'b0, in_energy} - {1'b0, p1};
  assign d_positive = !d[14] && (d[13:0] != '0);

  always_ff @(posedge stage_clk[1]) begin
    s1_d <= d[13:0];
    s1_p0 <= d_positive ? p0 : '0;
    s1_base <= in_time - {{16{p2[15]}}, p2};
    s1_range <= !d_positive;
  end

  // Stages 2 to 6: reciprocal
  logic [15:0] r1;
  logic [3:0]  lz;

  recip u_recip (
    .stage_clk(stage_clk[6:2]),
    .divisor(s1_d),
    .reciprocal(r1),
    .shift(lz)
  );

  for (genvar s = 2; s <= 6; s++) begin : hold
    logic [19:0] p0_q;
    logic [31:0] base_q;
    logic        range_q;

    if (s == 2) begin : first
      always_ff @(posedge stage_clk[s]) begin
        p0_q <= s1_p0;
        base_q <= s1_base;
        range_q <= s1_range;
      end
    end else begin : later
      always_ff @(posedge stage_clk[s]) begin
        p0_q <= hold[s-1].p0_q;
        base_q <= hold[s-1].base_q;
        range_q <= hold[s-1].range_q;
      end
    end
  end

  // Stage 7: p0 * r1 in carry-save form
  logic [35:0] product_sum;
  logic [35:0] product_carry;
  logic [3:0]  s7_lz;
  logic [31:0] s7_base;
  logic        s7_range;

  mul_csa #(
    .A_WIDTH(20),
    .B_WIDTH(16),
    .ADDEND_WIDTH(1),
    .PRODUCT_WIDTH(36)
  ) u_product (
    .clk(stage_clk[7]),
    .a(hold[6].p0_q),
    .b(r1),
    .addend(1'b0),
    .sum(product_sum),
    .carry(product_carry)
  );

  always_ff @(posedge stage_clk[7]) begin
    s7_lz <= lz;
    s7_base <= hold[6].base_q;
    s7_range <= hold[6].range_q;
  end

  // Stage 8: p0 * r1 >> 16. The remaining shift of 13 - lz is applied in the
  // last stage, which leaves this one with only the 36-bit carry chain.
  logic [35:0] product;
  logic [19:0] s8_high;
  logic [3:0]  s8_right;
  logic [31:0] s8_base;
  logic        s8_range;

  assign product = product_sum + product_carry;

  always_ff @(posedge stage_clk[8]) begin
    s8_high <= product[35:16];
    s8_right <= 4'd13 - s7_lz;
    s8_base <= s7_base;
    s8_range <= s7_range;
  end

  // Stage 9: q = p0 * r1 >> (29 - lz), time - q - p2
  logic [19:0] q;

  assign q = s8_high >> s8_right;

  always_ff @(posedge stage_clk[9]) begin
    out_time <= s8_base - {12'b0, q};
    out_range <= s8_range;
  end

endmodule

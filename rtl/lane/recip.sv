// Reciprocal of a 14-bit divisor by seed table and one Newton step.
// The divisor is shifted left until bit 13 is set (dn), its next six bits pick
// a 10-bit seed r0, and r1 = r0 * (2^16 - x) >> 9 with x = dn * r0 >> 8 comes
// within 0.01 % of 2^29 / dn. The result is registered five stages after the
// divisor, together with the shift that the caller has to undo.
module recip (
  input  logic [4:0]  stage_clk,
  input  logic [13:0] divisor,
  output logic [15:0] reciprocal,
  output logic [3:0]  shift
);

  // Seed table, 2^17 / (129 + 2i) rounded to nearest
  logic [9:0] seed_table [64];

  for (genvar i = 0; i < 64; i++) begin : seed_rom
    assign seed_table[i] = 10'((2 ** 18 + 129 + 2 * i) / (2 * (129 + 2 * i)));
  end

  // Leading-zero count
  logic [3:0]  zeros;
  logic [13:0] normal;

  always_comb begin
    zeros = 4'd13;
    for (int i = 0; i < 14; i++) begin
      if (divisor[i]) begin
        zeros = 4'(13 - i);
      end
    end
  end

  assign normal = divisor << zeros;

  // Stage 1: normalised divisor and seed
  logic [12:0] s1_fraction;
  logic [9:0]  s1_seed;
  logic [3:0]  s1_shift;

  always_ff @(posedge stage_clk[0]) begin
    s1_fraction <= normal[12:0];
    s1_seed <= seed_table[normal[12:7]];
    s1_shift <= zeros;
  end

  // Stage 2: dn * r0, with bit 13 of dn taken as set. A zero divisor then
  // yields garbage, which the caller masks.
  logic [23:0] estimate_sum;
  logic [23:0] estimate_carry;
  logic [9:0]  s2_seed;
  logic [3:0]  s2_shift;

  mul_csa #(
    .A_WIDTH(14),
    .B_WIDTH(10),
    .ADDEND_WIDTH(1),
    .PRODUCT_WIDTH(24)
  ) u_estimate (
    .clk(stage_clk[1]),
    .a({1'b1, s1_fraction}),
    .b(s1_seed),
    .addend(1'b0),
    .sum(estimate_sum),
    .carry(estimate_carry)
  );

  always_ff @(posedge stage_clk[1]) begin
    s2_seed <= s1_seed;
    s2_shift <= s1_shift;
  end

  // Stage 3: x = dn * r0 >> 8
  logic [23:0] estimate;
  logic [15:0] s3_estimate;
  logic [9:0]  s3_seed;
  logic [3:0]  s3_shift;

  assign estimate = estimate_sum + estimate_carry;

  always_ff @(posedge stage_clk[2]) begin
    s3_estimate <= estimate[23:8];
    s3_seed <= s2_seed;
    s3_shift <= s2_shift;
  end

  // Stage 4: r0 * (2^16 - x), formed as r0 * ~x + r0
  logic [25:0] refine_sum;
  logic [25:0] refine_carry;
  logic [3:0]  s4_shift;

  mul_csa #(
    .A_WIDTH(16),
    .B_WIDTH(10),
    .ADDEND_WIDTH(10),
    .PRODUCT_WIDTH(26)
  ) u_refine (
    .clk(stage_clk[3]),
    .a(~s3_estimate),
    .b(s3_seed),
    .addend(s3_seed),
    .sum(refine_sum),
    .carry(refine_carry)
  );

  always_ff @(posedge stage_clk[3]) begin
    s4_shift <= s3_shift;
  end

  // Stage 5: r1 = r0 * (2^16 - x) >> 9
  logic [25:0] refine;

  assign refine = refine_sum + refine_carry;

  always_ff @(posedge stage_clk[4]) begin
    reciprocal <= refine[24:9];
    shift <= s4_shift;
  end

endmodule

// Reciprocal of a 14-bit divisor: normalise, seed table, one Newton step.
// The divisor is shifted left until bit 13 is set, its next six bits pick a
// 10-bit seed r0, and r1 = r0 * (2^16 - x) >> 9 with x = dn * r0 >> 8 gives
// 2^29 / dn to about 16 bits. The result is valid five stages after the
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
  logic [12:0] fraction_1;
  logic [9:0]  seed_1;
  logic [3:0]  shift_1;

  always_ff @(posedge stage_clk[0]) begin
    fraction_1 <= normal[12:0];
    seed_1 <= seed_table[normal[12:7]];
    shift_1 <= zeros;
  end

  // Stage 2: dn * r0, with bit 13 of dn taken as set. A zero divisor then
  // yields garbage, which the caller masks.
  logic [23:0] estimate_sum;
  logic [23:0] estimate_carry;
  logic [9:0]  seed_2;
  logic [3:0]  shift_2;

  mul_csa #(
    .A_WIDTH(14),
    .B_WIDTH(10),
    .ADDEND_WIDTH(1),
    .PRODUCT_WIDTH(24)
  ) u_estimate (
    .clk(stage_clk[1]),
    .a({1'b1, fraction_1}),
    .b(seed_1),
    .addend(1'b0),
    .sum(estimate_sum),
    .carry(estimate_carry)
  );

  always_ff @(posedge stage_clk[1]) begin
    seed_2 <= seed_1;
    shift_2 <= shift_1;
  end

  // Stage 3: x = dn * r0 >> 8
  logic [23:0] estimate;
  logic [15:0] estimate_3;
  logic [9:0]  seed_3;
  logic [3:0]  shift_3;

  assign estimate = estimate_sum + estimate_carry;

  always_ff @(posedge stage_clk[2]) begin
    estimate_3 <= estimate[23:8];
    seed_3 <= seed_2;
    shift_3 <= shift_2;
  end

  // Stage 4: r0 * (2^16 - x), formed as r0 * ~x + r0
  logic [25:0] refine_sum;
  logic [25:0] refine_carry;
  logic [3:0]  shift_4;

  mul_csa #(
    .A_WIDTH(16),
    .B_WIDTH(10),
    .ADDEND_WIDTH(10),
    .PRODUCT_WIDTH(26)
  ) u_refine (
    .clk(stage_clk[3]),
    .a(~estimate_3),
    .b(seed_3),
    .addend(seed_3),
    .sum(refine_sum),
    .carry(refine_carry)
  );

  always_ff @(posedge stage_clk[3]) begin
    shift_4 <= shift_3;
  end

  // Stage 5: r1 = r0 * (2^16 - x) >> 9
  logic [25:0] refine;

  assign refine = refine_sum + refine_carry;

  always_ff @(posedge stage_clk[4]) begin
    reciprocal <= refine[24:9];
    shift <= shift_4;
  end

endmodule

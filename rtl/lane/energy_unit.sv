// Energy from the ToT surrogate, by the larger root of its quadratic.
// Six stages form the discriminant (4u - at)^2 + ac4, the isqrt instance takes
// its root in SQRT_STAGES stages, and three stages scale 4u + at + root by
// inv2a with rounding and saturation. Each stage's data registers run on their
// own gated clock, enabled by advance and the valid bit of the stage before, and
// only the valid bits are reset.
module energy_unit #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  advance,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [10:0]           in_tot,
  input  logic [63:0]           in_coef,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  early_valid,
  output logic [SIDE_WIDTH-1:0] early_side,
  output logic                  out_valid,
  output logic [13:0]           out_energy,
  output logic                  out_range,
  output logic [SIDE_WIDTH-1:0] out_side
);

  localparam int WIDTH = hcu_pkg::SQRT_WIDTH;
  localparam int STAGES = hcu_pkg::ENERGY_LATENCY;
  localparam int ROOT_FIRST = hcu_pkg::DISC_STAGES + 1;
  localparam int ROOT_LAST = hcu_pkg::DISC_STAGES + hcu_pkg::SQRT_STAGES;
  localparam int SQUARE_WIDTH = (2 * WIDTH > 24 ? 2 * WIDTH : 24) + 1;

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

  assign early_valid = valid[STAGES-2];
  assign early_side = side[STAGES-2].q;
  assign out_valid = valid[STAGES];
  assign out_side = side[STAGES].q;

  // Energy word fields
  logic [11:0] a;
  logic [11:0] b;
  logic [11:0] t;
  logic [15:0] c;
  logic [11:0] inv2a;

  assign a = in_coef[11:0];
  assign b = in_coef[23:12];
  assign t = in_coef[35:24];
  assign c = in_coef[51:36];
  assign inv2a = in_coef[63:52];

  // Stage 1: u = tot - b, a*t and a*c in carry-save form
  logic [12:0] s1_u;
  logic [11:0] s1_inv2a;
  logic [23:0] at_sum;
  logic [23:0] at_carry;
  logic [27:0] ac_sum;
  logic [27:0] ac_carry;

  always_ff @(posedge stage_clk[1]) begin
    s1_u <= {2'b00, in_tot} - {b[11], b};
    s1_inv2a <= inv2a;
  end

  mul_csa #(
    .A_WIDTH(12),
    .B_WIDTH(12),
    .ADDEND_WIDTH(1),
    .PRODUCT_WIDTH(24)
  ) u_at (
    .clk(stage_clk[1]),
    .a(t),
    .b(a),
    .addend(1'b0),
    .sum(at_sum),
    .carry(at_carry)
  );

  mul_csa #(
    .A_WIDTH(16),
    .B_WIDTH(12),
    .ADDEND_WIDTH(1),
    .PRODUCT_WIDTH(28)
  ) u_ac (
    .clk(stage_clk[1]),
    .a(c),
    .b(a),
    .addend(1'b0),
    .sum(ac_sum),
    .carry(ac_carry)
  );

  // Stage 2: at = a*t >> 8, ac4 = a*c >> 4
  logic [23:0] at_full;
  logic [27:0] ac_full;
  logic [12:0] s2_u;
  logic [15:0] s2_at;
  logic [23:0] s2_ac4;
  logic [11:0] s2_inv2a;

  assign at_full = at_sum + at_carry;
  assign ac_full = ac_sum + ac_carry;

  always_ff @(posedge stage_clk[2]) begin
    s2_u <= s1_u;
    s2_at <= at_full[23:8];
    s2_ac4 <= ac_full[27:4];
    s2_inv2a <= s1_inv2a;
  end

  // Stage 3: v = 4u - at and its clamped magnitude, 4u + at for the numerator
  logic [17:0]      u_times_4;
  logic [17:0]      at_wide;
  logic [17:0]      v;
  logic [17:0]      v_negated;
  logic [16:0]      v_abs;
  logic             v_over;
  logic [WIDTH-1:0] s3_vmag;
  logic [17:0]      s3_base;
  logic [23:0]      s3_ac4;
  logic [11:0]      s3_inv2a;
  logic             s3_range;

  assign u_times_4 = {{3{s2_u[12]}}, s2_u, 2'b00};
  assign at_wide = {2'b00, s2_at};
  assign v = u_times_4 - at_wide;
  assign v_negated = at_wide - u_times_4;
  assign v_abs = v[17] ? v_negated[16:0] : v[16:0];
  assign v_over = |v_abs[16:WIDTH];

  always_ff @(posedge stage_clk[3]) begin
    s3_vmag <= v_over ? '1 : v_abs[WIDTH-1:0];
    s3_base <= u_times_4 + at_wide;
    s3_ac4 <= s2_ac4;
    s3_inv2a <= s2_inv2a;
    s3_range <= v_over;
  end

  // Stage 4: vmag^2 + ac4 in carry-save form
  logic [SQUARE_WIDTH-1:0] square_sum;
  logic [SQUARE_WIDTH-1:0] square_carry;
  logic [17:0]             s4_base;
  logic [11:0]             s4_inv2a;
  logic                    s4_range;

  mul_csa #(
    .A_WIDTH(WIDTH),
    .B_WIDTH(WIDTH),
    .ADDEND_WIDTH(24),
    .PRODUCT_WIDTH(SQUARE_WIDTH),
    .SQUARE(1'b1)
  ) u_square (
    .clk(stage_clk[4]),
    .a(s3_vmag),
    .b(s3_vmag),
    .addend(s3_ac4),
    .sum(square_sum),
    .carry(square_carry)
  );

  always_ff @(posedge stage_clk[4]) begin
    s4_base <= s3_base;
    s4_inv2a <= s3_inv2a;
    s4_range <= s3_range;
  end

  // Stage 5: carry-propagate add of the discriminant
  logic [SQUARE_WIDTH-1:0] s5_total;
  logic [17:0]             s5_base;
  logic [11:0]             s5_inv2a;
  logic                    s5_range;

  always_ff @(posedge stage_clk[5]) begin
    s5_total <= square_sum + square_carry;
    s5_base <= s4_base;
    s5_inv2a <= s4_inv2a;
    s5_range <= s4_range;
  end

  // Stage 6: saturate the discriminant to 2W bits
  logic               disc_over;
  logic [2*WIDTH-1:0] s6_disc;
  logic [17:0]        s6_base;
  logic [11:0]        s6_inv2a;
  logic               s6_range;

  assign disc_over = |s5_total[SQUARE_WIDTH-1:2*WIDTH];

  always_ff @(posedge stage_clk[6]) begin
    s6_disc <= disc_over ? '1 : s5_total[2*WIDTH-1:0];
    s6_base <= s5_base;
    s6_inv2a <= s5_inv2a;
    s6_range <= s5_range | disc_over;
  end

  // Square root
  logic [WIDTH-1:0] root;

  isqrt #(
    .WIDTH(WIDTH)
  ) u_isqrt (
    .stage_clk(stage_clk[ROOT_LAST:ROOT_FIRST]),
    .radicand(s6_disc),
    .root(root)
  );

  for (genvar s = ROOT_FIRST; s <= ROOT_LAST; s++) begin : hold
    logic [17:0] base_q;
    logic [11:0] inv2a_q;
    logic        range_q;

    if (s == ROOT_FIRST) begin : first
      always_ff @(posedge stage_clk[s]) begin
        base_q <= s6_base;
        inv2a_q <= s6_inv2a;
        range_q <= s6_range;
      end
    end else begin : later
      always_ff @(posedge stage_clk[s]) begin
        base_q <= hold[s-1].base_q;
        inv2a_q <= hold[s-1].inv2a_q;
        range_q <= hold[s-1].range_q;
      end
    end
  end

  // Scale stage 1: num = 4u + at + root, forced to zero when not positive
  logic [18:0] num;
  logic        num_positive;
  logic [17:0] e1_num;
  logic [11:0] e1_inv2a;
  logic        e1_range;

  assign num = {hold[ROOT_LAST].base_q[17], hold[ROOT_LAST].base_q} + 19'(root);
  assign num_positive = !num[18] && (num[17:0] != '0);

  always_ff @(posedge stage_clk[STAGES-2]) begin
    e1_num <= num_positive ? num[17:0] : '0;
    e1_inv2a <= hold[ROOT_LAST].inv2a_q;
    e1_range <= hold[ROOT_LAST].range_q | !num_positive;
  end

  // Scale stage 2: num * inv2a + 2^12 in carry-save form
  logic [29:0] scale_sum;
  logic [29:0] scale_carry;
  logic        e2_range;

  mul_csa #(
    .A_WIDTH(18),
    .B_WIDTH(12),
    .ADDEND_WIDTH(13),
    .PRODUCT_WIDTH(30)
  ) u_scale (
    .clk(stage_clk[STAGES-1]),
    .a(e1_num),
    .b(e1_inv2a),
    .addend(13'h1000),
    .sum(scale_sum),
    .carry(scale_carry)
  );

  always_ff @(posedge stage_clk[STAGES-1]) begin
    e2_range <= e1_range;
  end

  // Scale stage 3: round, shift and saturate to 14 bits
  logic [29:0] scaled;
  logic        energy_over;

  assign scaled = scale_sum + scale_carry;
  assign energy_over = |scaled[29:27];

  always_ff @(posedge stage_clk[STAGES]) begin
    out_energy <= energy_over ? '1 : scaled[26:13];
    out_range <= e2_range | energy_over;
  end

endmodule

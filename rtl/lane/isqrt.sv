// Pipelined integer square root, floor(sqrt(radicand)), two result bits per stage.
// Each stage brings down four radicand bits and tries the digits 1, 2 and 3
// against the partial root q in parallel, keeping the largest digit whose
// remainder is not negative. The remainder never exceeds 2q, so its register
// grows by two bits a stage, and an odd WIDTH gets one leading zero result bit.
module isqrt #(
  parameter int WIDTH = 14,
  localparam int STAGES = (WIDTH + 1) / 2
) (
  input  logic [STAGES-1:0]  stage_clk,
  input  logic [2*WIDTH-1:0] radicand,
  output logic [WIDTH-1:0]   root
);

  localparam int BITS = 4 * STAGES;

  logic [BITS-1:0] padded;

  assign padded = BITS'(radicand);

  for (genvar k = 1; k <= STAGES; k++) begin : stage
    localparam int TRIAL_WIDTH = 2 * k + 4;

    logic [2*k-1:0]             partial;
    logic [2*k-2:0]             partial_in;
    logic [2*k-2:0]             remainder_in;
    logic [4*(STAGES-k+1)-1:0]  upcoming;
    logic [TRIAL_WIDTH-1:0]     trial;
    logic [TRIAL_WIDTH-1:0]     minus_one;
    logic [TRIAL_WIDTH-1:0]     minus_two;
    logic [TRIAL_WIDTH-1:0]     minus_three;
    logic [TRIAL_WIDTH-1:0]     minus_16q;
    logic [TRIAL_WIDTH-1:0]     minus_8q;
    logic [TRIAL_WIDTH-1:0]     csa_sum;
    logic [TRIAL_WIDTH-1:0]     csa_carry;
    logic [1:0]                 digit;
    logic [2*k:0]               remainder_next;

    // Previous partial root, remainder and radicand bits
    if (k == 1) begin : first
      assign partial_in = '0;
      assign remainder_in = '0;
      assign upcoming = padded;
    end else begin : later
      assign partial_in = {1'b0, stage[k-1].partial};
      assign remainder_in = stage[k-1].forward.remainder;
      assign upcoming = stage[k-1].forward.bits;
    end

    // Trial remainders for digits 1 and 2
    assign trial = TRIAL_WIDTH'({remainder_in, upcoming[4*(STAGES-k+1)-1 -: 4]});
    assign minus_one = trial - TRIAL_WIDTH'({partial_in, 3'b001});
    assign minus_two = trial - TRIAL_WIDTH'({partial_in, 4'b0100});

    // Digit 3 takes off 24q + 9 as -(16q + 1) and -(8q + 8) in carry-save
    // form, which keeps this trial to one carry chain like the other two.
    assign minus_16q = ~TRIAL_WIDTH'({partial_in, 4'b0000});
    assign minus_8q = ~TRIAL_WIDTH'({partial_in, 3'b111});
    assign csa_sum = trial ^ minus_16q ^ minus_8q;
    assign csa_carry = ((trial & minus_16q) | (trial & minus_8q) | (minus_16q & minus_8q)) << 1;
    assign minus_three = csa_sum + csa_carry;

    // Largest digit that fits
    assign digit = !minus_three[TRIAL_WIDTH-1] ? 2'd3 :
                   !minus_two[TRIAL_WIDTH-1]   ? 2'd2 :
                   !minus_one[TRIAL_WIDTH-1]   ? 2'd1 : 2'd0;
    assign remainder_next = !minus_three[TRIAL_WIDTH-1] ? minus_three[2*k:0] :
                            !minus_two[TRIAL_WIDTH-1]   ? minus_two[2*k:0] :
                            !minus_one[TRIAL_WIDTH-1]   ? minus_one[2*k:0] : trial[2*k:0];

    always_ff @(posedge stage_clk[k-1]) begin
      partial <= (2*k)'({partial_in, digit});
    end

    // Remainder and radicand bits still to come
    if (k < STAGES) begin : forward
      logic [2*k:0]            remainder;
      logic [4*(STAGES-k)-1:0] bits;

      always_ff @(posedge stage_clk[k-1]) begin
        remainder <= remainder_next;
        bits <= upcoming[4*(STAGES-k)-1:0];
      end
    end
  end

  assign root = stage[STAGES].partial[WIDTH-1:0];

endmodule

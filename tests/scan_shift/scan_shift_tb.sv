// Shifts a pseudo-random pattern through every scan chain of the lane's
// netlist and checks that each bit leaves its chain after exactly the
// chain's length in clock edges. Lengths come as +length<j>=N.
module scan_shift_tb;

  localparam int CHAINS = 5;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_EDGES = 4096;
  localparam time HALF_PERIOD = 20ns;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #HALF_PERIOD clk = ~clk;

  hcu_lane dut (
    .core_clk(clk),
    .core_rst_n(1'b1),
    .link_clk(clk),
    .link_rst_n(1'b1),
    .link_data('0),
    .link_valid(1'b0),
    .hit_data(),
    .hit_valid(),
    .hit_credit(1'b0),
    .coef_valid(1'b0),
    .coef_ready(),
    .coef_start(1'b0),
    .coef_data('0),
    .ctl_enable(1'b0),
    .ctl_lane_id('0),
    .sts_drained(),
    .sts_coef_valid(),
    .sts_drop(),
    .sts_err_word(),
    .sts_discard(),
    .sts_epoch_lost(),
    .bist_mode(1'b0),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail(),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int longest;
  int edges;
  int errors [CHAINS];
  logic [MAX_EDGES-1:0] pattern [CHAINS];
  int ones [CHAINS];
  int toggles [CHAINS];
  logic [15:0] lfsr [CHAINS];

  // Pattern bit that entered chain j at a given edge, counting from 1
  function automatic bit sent(int chain, int edge_number);
    if (edge_number < 1 || edge_number > edges) begin
      return 1'b0;
    end
    return pattern[chain][edge_number - 1];
  endfunction

  initial begin
    length = '{default: 0};
    void'($value$plusargs("length0=%d", length[0]));
    void'($value$plusargs("length1=%d", length[1]));
    void'($value$plusargs("length2=%d", length[2]));
    void'($value$plusargs("length3=%d", length[3]));
    void'($value$plusargs("length4=%d", length[4]));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no +length%0d", chain);
        $fatal(1);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      errors[chain] = 0;
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
    end

    // One pattern bit per edge, long enough to flush the longest chain
    edges = longest + PATTERN_BITS;
    if (edges > MAX_EDGES) begin
      $display("SCAN SHIFT FAIL: chains longer than %0d flops", MAX_EDGES - PATTERN_BITS);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = '0;
      ones[chain] = 0;
      toggles[chain] = 0;
      for (int bit_index = 0; bit_index < edges; bit_index++) begin
        pattern[chain][bit_index] = lfsr[chain][0];
        ones[chain] += int'(lfsr[chain][0]);
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end

    // Inputs change on the falling edge, away from the flops' sampling edge
    @(negedge clk);
    scan_en = 1'b1;
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent(chain, edge_number);
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_number > length[chain] && scan_out[chain] !== sent(chain, edge_number - length[chain])) begin
          toggles[chain]++;
        end
        if (edge_number >= length[chain]
            && scan_out[chain] !== sent(chain, edge_number - length[chain] + 1)) begin
          if (errors[chain] < 5) begin
            $display("chain %0d: edge %0d gave %b, expected bit %0d = %b", chain, edge_number,
                     scan_out[chain], edge_number - length[chain] + 1,
                     sent(chain, edge_number - length[chain] + 1));
          end
          errors[chain]++;
        end
      end
    end

    // A pattern without enough changes would hide a wrong length
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches", chain, length[chain],
               edges - length[chain] + 1, errors[chain]);
      if (ones[chain] < edges / 4 || toggles[chain] < PATTERN_BITS / 4) begin
        $display("chain %0d: pattern has %0d ones and %0d changes at the output, too few", chain,
                 ones[chain], toggles[chain]);
        errors[chain]++;
      end
    end
    if (errors.sum() != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule

// Shifts a pseudo-random pattern through every scan chain of a level's
// netlist and checks that each bit leaves its chain after exactly the
// chain's length in clock edges. Lengths come as +length<j>=N. TOP_LEVEL
// selects hcu_top, whose core chains run through the four lanes.
module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 8;
  localparam int MAX_EDGES = 8192;
`else
  localparam int CHAINS = 5;
  localparam int MAX_EDGES = 4096;
`endif
  localparam int PATTERN_BITS = 256;
  localparam time HALF_PERIOD = 20ns;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #HALF_PERIOD clk = ~clk;

`ifdef TOP_LEVEL
  hcu_top dut (
    .core_clk(clk),
    .core_rst_n(1'b1),
    .link0_clk(clk),
    .link0_rst_n(1'b1),
    .link0_data('0),
    .link0_valid(1'b0),
    .link1_clk(clk),
    .link1_rst_n(1'b1),
    .link1_data('0),
    .link1_valid(1'b0),
    .link2_clk(clk),
    .link2_rst_n(1'b1),
    .link2_data('0),
    .link2_valid(1'b0),
    .link3_clk(clk),
    .link3_rst_n(1'b1),
    .link3_data('0),
    .link3_valid(1'b0),
    .cfg_in_data('0),
    .cfg_in_valid(1'b0),
    .cfg_in_ready(),
    .cfg_out_data(),
    .cfg_out_valid(),
    .cfg_out_ready(1'b0),
    .out_data(),
    .out_valid(),
    .out_ready(1'b0),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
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

`endif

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
    for (int chain = 0; chain < CHAINS; chain++) begin
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
    end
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

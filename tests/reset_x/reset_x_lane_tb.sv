// Four-state check of hcu_lane alone: no unknown control output after reset
`timescale 1ns / 1ps
module reset_x_lane_tb;

  parameter int WINDOW = 250;
  parameter int RESET_LINK_CYCLES = 4;

  logic        core_clk;
  logic        core_rst_n;
  logic        link_clk;
  logic        link_rst_n;
  logic [39:0] link_data;
  logic        link_valid;
  logic        hit_credit;
  logic        coef_valid;
  logic        coef_start;
  logic [31:0] coef_data;
  logic        ctl_enable;
  logic [1:0]  ctl_lane_id;
  logic        bist_mode;
  logic        bist_start;
  logic        scan_en;
  logic        test_mode;
  logic [4:0]  scan_in;

  wire  [63:0] hit_data;
  wire         hit_valid;
  wire         coef_ready;
  wire         sts_drained;
  wire         sts_coef_valid;
  wire         sts_drop;
  wire         sts_err_word;
  wire         sts_discard;
  wire         sts_epoch_lost;
  wire         bist_done;
  wire  [3:0]  bist_fail;
  wire  [4:0]  scan_out;

  hcu_lane dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .link_data      (link_data),
    .link_valid     (link_valid),
    .hit_data       (hit_data),
    .hit_valid      (hit_valid),
    .hit_credit     (hit_credit),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_start     (coef_start),
    .coef_data      (coef_data),
    .ctl_enable     (ctl_enable),
    .ctl_lane_id    (ctl_lane_id),
    .sts_drained    (sts_drained),
    .sts_coef_valid (sts_coef_valid),
    .sts_drop       (sts_drop),
    .sts_err_word   (sts_err_word),
    .sts_discard    (sts_discard),
    .sts_epoch_lost (sts_epoch_lost),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #4.1665 core_clk = !core_clk;
  end

  initial begin
    link_clk = 1'b0;
    #1.7;
    forever #6.25 link_clk = !link_clk;
  end

  // Known inputs from time 0, resets asserted. LEAVE_X_INPUT leaves
  // hit_credit undriven for the self-test.
  initial begin
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    link_data = '0;
    link_valid = 1'b0;
    coef_valid = 1'b0;
    coef_start = 1'b0;
    coef_data = '0;
    ctl_enable = 1'b0;
    ctl_lane_id = 2'd2;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // Credits come back two cycles after each hit, as from the top's queue
`ifndef LEAVE_X_INPUT
  logic [1:0] credit_delay;

  initial begin
    hit_credit = 1'b0;
    credit_delay = '0;
  end

  always @(posedge core_clk) begin
    credit_delay <= {credit_delay[0], hit_valid === 1'b1};
    hit_credit <= credit_delay[1];
  end
`endif

  // Sampling
  int  edges = 0;
  int  unknown = 0;
  int  hits = 0;
  bit  checking = 1'b0;

  task automatic report_unknown(input string name, input string value);
    unknown++;
    if (unknown <= 10) begin
      $display("RESET_X FAIL: %s is %s at core cycle %0d after reset (%0.3f ns)",
               name, value, edges, $realtime);
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      edges++;
      if ($isunknown(hit_valid)) report_unknown("hit_valid", $sformatf("%b", hit_valid));
      if ($isunknown(coef_ready)) report_unknown("coef_ready", $sformatf("%b", coef_ready));
      if ($isunknown(sts_drained)) report_unknown("sts_drained", $sformatf("%b", sts_drained));
      if ($isunknown(sts_coef_valid)) report_unknown("sts_coef_valid", $sformatf("%b", sts_coef_valid));
      if ($isunknown(sts_drop)) report_unknown("sts_drop", $sformatf("%b", sts_drop));
      if ($isunknown(sts_err_word)) report_unknown("sts_err_word", $sformatf("%b", sts_err_word));
      if ($isunknown(sts_discard)) report_unknown("sts_discard", $sformatf("%b", sts_discard));
      if ($isunknown(sts_epoch_lost)) report_unknown("sts_epoch_lost", $sformatf("%b", sts_epoch_lost));
      if ($isunknown(bist_done)) report_unknown("bist_done", $sformatf("%b", bist_done));
      if ($isunknown(bist_fail)) report_unknown("bist_fail", $sformatf("%b", bist_fail));
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
      if (hit_valid === 1'b1) begin
        hits++;
        $display("hcu_lane: hit %h at core cycle %0d", hit_data, edges);
        if ($isunknown(hit_data)) report_unknown("hit_data with hit_valid", $sformatf("%h", hit_data));
      end
    end
  end

  // Stimulus
  task automatic coef_piece(input logic start, input logic [31:0] data);
    coef_valid <= 1'b1;
    coef_start <= start;
    coef_data <= data;
    @(posedge core_clk);
    coef_valid <= 1'b0;
    coef_start <= 1'b0;
  endtask

  task automatic link_word(input logic [39:0] word);
    @(posedge link_clk);
    link_data <= word;
    link_valid <= 1'b1;
    @(posedge link_clk);
    link_valid <= 1'b0;
  endtask

  initial begin
    repeat (RESET_LINK_CYCLES) @(posedge link_clk);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    link_rst_n <= 1'b1;
    checking <= 1'b1;

    // Coefficient write for pixel 5, the flag command, then one hit on that
    // pixel. The coefficient port has no ready, so the pieces wait until the
    // lane's own reset synchronizer has released.
    repeat (4) @(posedge core_clk);
    coef_piece(1'b1, {2'b01, 20'd0, 10'd5});
    coef_piece(1'b0, 32'h0010_0400);
    coef_piece(1'b0, 32'h4000_0000);
    coef_piece(1'b0, 32'h0000_1000);
    coef_piece(1'b0, 32'h0000_0000);
    do @(posedge core_clk); while (coef_ready !== 1'b1);
    coef_piece(1'b1, {2'b10, 29'd0, 1'b1});
    do @(posedge core_clk); while (coef_ready !== 1'b1);
    ctl_enable <= 1'b1;
    link_word({2'b10, 15'd3, 23'd0});
    link_word({2'b01, 10'd5, 12'h600, 5'd7, 11'd300});
  end

  initial begin
    wait (checking);
    repeat (WINDOW) @(posedge core_clk);
    #1;
    $display("hcu_lane: %0d core edges sampled, %0d hits, %0d unknown", edges, hits, unknown);
    if (unknown > 0) begin
      $display("RESET_X FAIL hcu_lane: %0d unknown control or data samples", unknown);
    end else if (hits == 0) begin
      $display("RESET_X FAIL hcu_lane: hit_valid never rose, so hit_data went unchecked");
    end else begin
      $display("RESET_X PASS hcu_lane");
    end
    $finish;
  end

endmodule

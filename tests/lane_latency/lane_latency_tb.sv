// Lane latency from the FIFO read register to the output register
`timescale 1ps/1ps
module lane_latency_tb;

  parameter int LIMIT = 40;

  logic core_clk = 0;
  logic link_clk = 0;
  logic core_rst_n = 0;
  logic link_rst_n = 0;
  logic [39:0] link_data = '0;
  logic link_valid = 0;
  logic [63:0] hit_data;
  logic hit_valid;
  logic coef_valid = 0;
  logic coef_ready;
  logic coef_start = 0;
  logic [31:0] coef_data = '0;
  logic ctl_enable = 0;
  logic sts_drained;
  logic sts_coef_valid;
  logic sts_drop;
  logic sts_err_word;
  logic sts_discard;
  logic sts_epoch_lost;
  logic bist_done;
  logic [3:0] bist_fail;
  logic [4:0] scan_out;

  always #4166 core_clk = !core_clk;

  initial begin
    #1700;
    forever #6250 link_clk = !link_clk;
  end

  hcu_lane dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_data(link_data),
    .link_valid(link_valid),
    .hit_data(hit_data),
    .hit_valid(hit_valid),
    .hit_credit(1'b0),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_start(coef_start),
    .coef_data(coef_data),
    .ctl_enable(ctl_enable),
    .ctl_lane_id(2'd1),
    .sts_drained(sts_drained),
    .sts_coef_valid(sts_coef_valid),
    .sts_drop(sts_drop),
    .sts_err_word(sts_err_word),
    .sts_discard(sts_discard),
    .sts_epoch_lost(sts_epoch_lost),
    .bist_mode(1'b0),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  // Cycle counter and the two events
  int cycle = 0;
  int read_cycle = -1;
  int out_cycle = -1;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (dut.u_fifo.read_valid && dut.u_fifo.read_word[39:38] == 2'b01 && read_cycle < 0) begin
      read_cycle <= cycle;
    end
    if (hit_valid && out_cycle < 0) begin
      out_cycle <= cycle;
    end
  end

  task automatic send_link(input logic [39:0] word);
    @(posedge link_clk);
    #100;
    link_data = word;
    link_valid = 1;
    @(posedge link_clk);
    #100;
    link_valid = 0;
  endtask

  task automatic send_piece(input logic start, input logic [31:0] data);
    @(posedge core_clk);
    #100;
    coef_valid = 1;
    coef_start = start;
    coef_data = data;
    @(posedge core_clk);
    #100;
    coef_valid = 0;
    coef_start = 0;
  endtask

  initial begin
    repeat (5) @(posedge core_clk);
    core_rst_n = 1;
    link_rst_n = 1;
    repeat (10) @(posedge core_clk);
    ctl_enable = 1;

    // One coefficient write for pixel 5
    send_piece(1, {2'b01, 20'd0, 10'd5});
    send_piece(0, 32'h0010_0400);
    send_piece(0, 32'h4000_0000);
    send_piece(0, 32'h0000_1000);
    send_piece(0, 32'h0000_0000);
    wait (coef_ready);

    // Epoch word, then one hit on pixel 5 with coarse time in the middle region
    send_link({2'b10, 15'd3, 23'd0});
    send_link({2'b01, 10'd5, 12'h600, 5'd7, 11'd300});

    repeat (80) @(posedge core_clk);
    if (read_cycle < 0 || out_cycle < 0) begin
      $display("LATENCY FAIL: the hit never left the lane");
      $finish;
    end
    $display("lane_latency_cycles %0d", out_cycle - read_cycle);
    if (out_cycle - read_cycle > LIMIT) begin
      $display("LATENCY FAIL: %0d cycles, the limit is %0d", out_cycle - read_cycle, LIMIT);
    end else begin
      $display("LATENCY PASS");
    end
    $finish;
  end

endmodule

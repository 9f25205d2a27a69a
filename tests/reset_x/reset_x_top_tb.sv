// Four-state check of hcu_top: no unknown control output after reset
`timescale 1ns / 1ps
module reset_x_top_tb;

  parameter int WINDOW = 250;
  parameter int RESET_LINK_CYCLES = 4;

  localparam logic [3:0] PACKET_COEF = 4'd1;
  localparam logic [3:0] PACKET_WRITE = 4'd2;
  localparam logic [3:0] PACKET_READ = 4'd3;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0001;
  localparam logic [15:0] REG_COEF_VALID = 16'h0002;

  logic         core_clk;
  logic         core_rst_n;
  logic [3:0]   link_clk;
  logic [3:0]   link_rst_n;
  logic [39:0]  link_data [4];
  logic [3:0]   link_valid;
  logic [31:0]  cfg_in_data;
  logic         cfg_in_valid;
  logic         cfg_out_ready;
  logic         out_ready;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;

  wire          cfg_in_ready;
  wire  [31:0]  cfg_out_data;
  wire          cfg_out_valid;
  wire  [127:0] out_data;
  wire          out_valid;
  wire  [7:0]   scan_out;

  hcu_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .link0_clk     (link_clk[0]),
    .link0_rst_n   (link_rst_n[0]),
    .link0_data    (link_data[0]),
    .link0_valid   (link_valid[0]),
    .link1_clk     (link_clk[1]),
    .link1_rst_n   (link_rst_n[1]),
    .link1_data    (link_data[1]),
    .link1_valid   (link_valid[1]),
    .link2_clk     (link_clk[2]),
    .link2_rst_n   (link_rst_n[2]),
    .link2_data    (link_data[2]),
    .link2_valid   (link_valid[2]),
    .link3_clk     (link_clk[3]),
    .link3_rst_n   (link_rst_n[3]),
    .link3_data    (link_data[3]),
    .link3_valid   (link_valid[3]),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks, each link at its own phase
  initial begin
    core_clk = 1'b0;
    forever #4.1665 core_clk = !core_clk;
  end

  for (genvar k = 0; k < 4; k++) begin : g_link_clock
    initial begin
      link_clk[k] = 1'b0;
      #(1.3 + 2.9 * k);
      forever #6.25 link_clk[k] = !link_clk[k];
    end
  end

  // Known inputs from time 0, resets asserted. LEAVE_X_INPUT leaves
  // out_ready undriven for the self-test.
  initial begin
    core_rst_n = 1'b0;
    link_rst_n = 4'h0;
    link_valid = 4'h0;
    for (int k = 0; k < 4; k++) begin
      link_data[k] = '0;
    end
    cfg_in_data = '0;
    cfg_in_valid = 1'b0;
    cfg_out_ready = 1'b1;
`ifndef LEAVE_X_INPUT
    out_ready = 1'b1;
`endif
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // Sampling
  int  edges = 0;
  int  unknown = 0;
  int  cfg_words = 0;
  int  beats = 0;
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
      if ($isunknown(cfg_in_ready)) report_unknown("cfg_in_ready", $sformatf("%b", cfg_in_ready));
      if ($isunknown(cfg_out_valid)) report_unknown("cfg_out_valid", $sformatf("%b", cfg_out_valid));
      if ($isunknown(out_valid)) report_unknown("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
      if (cfg_out_valid === 1'b1) begin
        cfg_words++;
        $display("hcu_top: response word %h at core cycle %0d", cfg_out_data, edges);
        if ($isunknown(cfg_out_data)) report_unknown("cfg_out_data with cfg_out_valid", $sformatf("%h", cfg_out_data));
      end
      if (out_valid === 1'b1) begin
        beats++;
        $display("hcu_top: beat %h at core cycle %0d", out_data, edges);
        if ($isunknown(out_data)) report_unknown("out_data with out_valid", $sformatf("%h", out_data));
      end
    end
  end

  // Stimulus
  task automatic cfg_word(input logic [31:0] word);
    cfg_in_data <= word;
    cfg_in_valid <= 1'b1;
    do @(posedge core_clk); while (cfg_in_ready !== 1'b1);
    cfg_in_valid <= 1'b0;
  endtask

  // Data words go out from data[0] up
  task automatic cfg_packet(input logic [3:0] kind, input logic [15:0] argument,
                            input int length, input logic [3:0][31:0] data);
    logic [31:0] header;
    logic [31:0] check;
    header = {8'hA5, kind, 4'(length), argument};
    check = header;
    cfg_word(header);
    for (int i = 0; i < length; i++) begin
      cfg_word(data[i]);
      check ^= data[i];
    end
    cfg_word(~check);
  endtask

  task automatic link_word(input int k, input logic [39:0] word);
    @(posedge link_clk[k]);
    link_data[k] <= word;
    link_valid[k] <= 1'b1;
    @(posedge link_clk[k]);
    link_valid[k] <= 1'b0;
  endtask

  initial begin
    repeat (RESET_LINK_CYCLES) @(posedge link_clk[3]);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    link_rst_n <= 4'hF;
    checking <= 1'b1;

    // ID read in the first cycle after reset, then one calibrated hit on
    // lane 0 so that both data outputs are seen with their valid high
    cfg_packet(PACKET_READ, REG_ID, 0, '0);
    cfg_packet(PACKET_COEF, 16'h0005, 4, {32'h0000_0000, 32'h0000_1000, 32'h4000_0000, 32'h0010_0400});
    cfg_packet(PACKET_WRITE, REG_COEF_VALID, 1, 128'h1);
    cfg_packet(PACKET_WRITE, REG_CTRL, 1, 128'h1);
    link_word(0, {2'b10, 15'd3, 23'd0});
    link_word(0, {2'b01, 10'd5, 12'h600, 5'd7, 11'd300});
  end

  initial begin
    wait (checking);
    repeat (WINDOW) @(posedge core_clk);
    #1;
    $display("hcu_top: %0d core edges sampled, %0d response words, %0d output beats, %0d unknown",
             edges, cfg_words, beats, unknown);
    if (unknown > 0) begin
      $display("RESET_X FAIL hcu_top: %0d unknown control or data samples", unknown);
    end else if (cfg_words == 0 || beats == 0) begin
      $display("RESET_X FAIL hcu_top: cfg_out_data or out_data was never valid, so it went unchecked");
    end else begin
      $display("RESET_X PASS hcu_top");
    end
    $finish;
  end

endmodule

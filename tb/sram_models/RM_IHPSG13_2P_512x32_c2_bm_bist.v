`timescale 1ns / 1ps
// 512x32 two-port SRAM, functional model with a planted stuck-at bit
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  reg [31:0] memory [0:511];
  reg [31:0] read_a;
  reg [31:0] read_b;

  // BIST port select, as in the macro
  wire        clock_a = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable_a = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write_a = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read_en_a = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data_a = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask_a = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [31:0] merged_a = (memory[address_a] & ~mask_a) | (data_a & mask_a);

  wire        clock_b = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        enable_b = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        write_b = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        read_en_b = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [8:0]  address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] data_b = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] mask_b = B_BIST_EN ? B_BIST_BM : B_BM;
  wire [31:0] merged_b = (memory[address_b] & ~mask_b) | (data_b & mask_b);

  // Fault selection
  int unsigned seen_generation = 0;
  bit          faulty = 1'b0;

  initial hcu_tb_pkg::sram_paths.push_back($sformatf("%m"));

  function automatic [31:0] sensed(input [8:0] where, input [31:0] value);
    sensed = value;
    if (faulty && where == 9'(hcu_tb_pkg::fault_2p_address))
      sensed[hcu_tb_pkg::fault_2p_bit] = hcu_tb_pkg::fault_2p_value;
  endfunction

  task automatic select_fault();
    if (seen_generation != hcu_tb_pkg::fault_generation) begin
      seen_generation = hcu_tb_pkg::fault_generation;
      faulty = hcu_tb_pkg::fault_2p_enable
               && hcu_tb_pkg::path_selected($sformatf("%m"), hcu_tb_pkg::fault_2p_path);
      if (faulty)
        hcu_tb_pkg::fault_2p_instances++;
    end
  endtask

  always @(posedge clock_a) begin
    select_fault();
    if (enable_a && write_a) begin
      memory[address_a] <= merged_a;
      if (read_en_a)
        read_a <= sensed(address_a, merged_a);
    end else if (enable_a && read_en_a) begin
      read_a <= sensed(address_a, memory[address_a]);
    end
  end

  always @(posedge clock_b) begin
    select_fault();
    if (enable_b && write_b) begin
      memory[address_b] <= merged_b;
      if (read_en_b)
        read_b <= sensed(address_b, merged_b);
    end else if (enable_b && read_en_b) begin
      read_b <= sensed(address_b, memory[address_b]);
    end
  end

  assign A_DOUT = read_a;
  assign B_DOUT = read_b;

endmodule

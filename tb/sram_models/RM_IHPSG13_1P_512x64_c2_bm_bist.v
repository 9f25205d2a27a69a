`timescale 1ns / 1ps
// 512x64 single-port SRAM, functional model with a planted stuck-at bit
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  reg [63:0] memory [0:511];
  reg [63:0] read_data;

  // BIST port select, as in the macro
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [63:0] merged = (memory[address] & ~mask) | (data & mask);

  // Fault selection
  int unsigned seen_generation = 0;
  bit          faulty = 1'b0;

  initial hcu_tb_pkg::sram_paths.push_back($sformatf("%m"));

  function automatic [63:0] sensed(input [8:0] where, input [63:0] value);
    sensed = value;
    if (faulty && where == 9'(hcu_tb_pkg::fault_1p_address))
      sensed[hcu_tb_pkg::fault_1p_bit] = hcu_tb_pkg::fault_1p_value;
  endfunction

  always @(posedge clock) begin
    if (seen_generation != hcu_tb_pkg::fault_generation) begin
      seen_generation = hcu_tb_pkg::fault_generation;
      faulty = hcu_tb_pkg::fault_1p_enable
               && hcu_tb_pkg::path_selected($sformatf("%m"), hcu_tb_pkg::fault_1p_path);
      if (faulty)
        hcu_tb_pkg::fault_1p_instances++;
    end

    if (enable && write) begin
      memory[address] <= merged;
      if (read)
        read_data <= sensed(address, merged);
    end else if (enable && read) begin
      read_data <= sensed(address, memory[address]);
    end
  end

  assign A_DOUT = read_data;

endmodule

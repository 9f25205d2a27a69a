`timescale 1ns / 1ps
// 512x32 two-port SRAM, functional model with planted faults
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
  int          own_faults[$];
  string       own_path;

  initial begin
    own_path = $sformatf("%m");
    hcu_tb_pkg::sram_paths.push_back(own_path);
  end

  task automatic select_faults();
    if (seen_generation != hcu_tb_pkg::fault_generation) begin
      seen_generation = hcu_tb_pkg::fault_generation;
      own_faults.delete();
      foreach (hcu_tb_pkg::faults[i])
        if (hcu_tb_pkg::place_matches(own_path, hcu_tb_pkg::faults[i].place)) begin
          own_faults.push_back(i);
          hcu_tb_pkg::faults[i].instances++;
        end
    end
  endtask

  function automatic [31:0] sensed(input [8:0] where, input [31:0] value);
    hcu_tb_pkg::fault_t fault;
    sensed = value;
    foreach (own_faults[n]) begin
      fault = hcu_tb_pkg::faults[own_faults[n]];
      if (!fault.coupled && where == 9'(fault.address))
        sensed[fault.bit_index] = fault.value;
    end
  endfunction

  always @(posedge clock_a) begin
    select_faults();
    if (enable_a && write_a) begin
      memory[address_a] <= merged_a;
      if (read_en_a)
        read_a <= sensed(address_a, merged_a);
    end else if (enable_a && read_en_a) begin
      read_a <= sensed(address_a, memory[address_a]);
    end

    // Coupling faults
    if (enable_a && write_a)
      foreach (own_faults[n])
        if (hcu_tb_pkg::faults[own_faults[n]].coupled
            && address_a == 9'(hcu_tb_pkg::faults[own_faults[n]].aggressor)
            && hcu_tb_pkg::coupling_fires(hcu_tb_pkg::faults[own_faults[n]],
                                          memory[address_a][hcu_tb_pkg::faults[own_faults[n]].bit_index],
                                          merged_a[hcu_tb_pkg::faults[own_faults[n]].bit_index]))
          memory[9'(hcu_tb_pkg::faults[own_faults[n]].address)][hcu_tb_pkg::faults[own_faults[n]].bit_index]
            <= hcu_tb_pkg::faults[own_faults[n]].value;
  end

  always @(posedge clock_b) begin
    select_faults();
    if (enable_b && write_b) begin
      memory[address_b] <= merged_b;
      if (read_en_b)
        read_b <= sensed(address_b, merged_b);
    end else if (enable_b && read_en_b) begin
      read_b <= sensed(address_b, memory[address_b]);
    end

    if (enable_b && write_b)
      foreach (own_faults[n])
        if (hcu_tb_pkg::faults[own_faults[n]].coupled
            && address_b == 9'(hcu_tb_pkg::faults[own_faults[n]].aggressor)
            && hcu_tb_pkg::coupling_fires(hcu_tb_pkg::faults[own_faults[n]],
                                          memory[address_b][hcu_tb_pkg::faults[own_faults[n]].bit_index],
                                          merged_b[hcu_tb_pkg::faults[own_faults[n]].bit_index]))
          memory[9'(hcu_tb_pkg::faults[own_faults[n]].address)][hcu_tb_pkg::faults[own_faults[n]].bit_index]
            <= hcu_tb_pkg::faults[own_faults[n]].value;
  end

  assign A_DOUT = read_a;
  assign B_DOUT = read_b;

endmodule

`timescale 1ns / 1ps
// 512x64 single-port SRAM, functional model with planted faults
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

  function automatic [63:0] sensed(input [8:0] where, input [63:0] value);
    hcu_tb_pkg::fault_t fault;
    sensed = value;
    foreach (own_faults[n]) begin
      fault = hcu_tb_pkg::faults[own_faults[n]];
      if (!fault.coupled && where == 9'(fault.address))
        sensed[fault.bit_index] = fault.value;
    end
  endfunction

  always @(posedge clock) begin
    select_faults();

    if (enable && write) begin
      memory[address] <= merged;
      if (read)
        read_data <= sensed(address, merged);
    end else if (enable && read) begin
      read_data <= sensed(address, memory[address]);
    end

    // Coupling faults
    if (enable && write)
      foreach (own_faults[n])
        if (hcu_tb_pkg::faults[own_faults[n]].coupled
            && address == 9'(hcu_tb_pkg::faults[own_faults[n]].aggressor)
            && hcu_tb_pkg::coupling_fires(hcu_tb_pkg::faults[own_faults[n]],
                                          memory[address][hcu_tb_pkg::faults[own_faults[n]].bit_index],
                                          merged[hcu_tb_pkg::faults[own_faults[n]].bit_index]))
          memory[9'(hcu_tb_pkg::faults[own_faults[n]].address)][hcu_tb_pkg::faults[own_faults[n]].bit_index]
            <= hcu_tb_pkg::faults[own_faults[n]].value;
  end

  assign A_DOUT = read_data;

endmodule

// Coefficient banks: four 512x64 single-port SRAMs.
// Banks 0 and 1 hold energy words and are accessed by the slot at the issue
// stage, banks 2 and 3 hold walk words and are accessed by the slot two stages
// ahead of the energy result. Pixel bit 9 picks the bank of a pair. A bank is
// clocked only on advancing edges, and its output holds through a stall until
// the capture register right at its pins takes it.
module coef_banks (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [31:0]      piece,
  input  logic [3:0]       piece_load,
  input  logic             energy_valid,
  input  logic             energy_write,
  input  logic [9:0]       energy_pixel,
  output logic [63:0]      energy_coef,
  input  logic             walk_valid,
  input  logic             walk_write,
  input  logic [9:0]       walk_pixel,
  output logic [63:0]      walk_coef,
  input  logic             bist_hold,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic             bist_bit,
  input  logic             bist_capture,
  output logic [3:0][63:0] captured
);

  // Command word registers, energy word beside banks 0 and 1, walk word
  // beside banks 2 and 3
  logic [1:0][31:0] energy_word;
  logic [1:0][31:0] walk_word;

  for (genvar k = 0; k < 4; k++) begin : piece_reg
    logic        piece_clk;
    logic [31:0] q;

    clock_gate u_gate (
      .clk(clk),
      .enable(piece_load[k]),
      .scan_en(scan_en),
      .gclk(piece_clk)
    );

    always_ff @(posedge piece_clk) begin
      q <= piece;
    end
  end

  assign energy_word = {piece_reg[1].q, piece_reg[0].q};
  assign walk_word = {piece_reg[3].q, piece_reg[2].q};

  // Bank requests
  logic [3:0]      request;
  logic [3:0]      write;
  logic [3:0][8:0] address;
  logic [3:0][63:0] write_data;
  logic [3:0][63:0] dout;

  assign request[0] = energy_valid & !energy_pixel[9] & !bist_hold;
  assign request[1] = energy_valid & energy_pixel[9] & !bist_hold;
  assign request[2] = walk_valid & !walk_pixel[9] & !bist_hold;
  assign request[3] = walk_valid & walk_pixel[9] & !bist_hold;
  assign write = {walk_write, walk_write, energy_write, energy_write};
  assign address = {walk_pixel[8:0], walk_pixel[8:0], energy_pixel[8:0], energy_pixel[8:0]};
  assign write_data = {walk_word, walk_word, energy_word, energy_word};

  // Bank clocks
  logic [3:0] bank_clk;

  for (genvar b = 0; b < 4; b++) begin : bank_gate
    clock_gate u_gate (
      .clk(clk),
      .enable((advance & request[b]) | bist_hold),
      .scan_en(scan_en),
      .gclk(bank_clk[b])
    );
  end

  // Macros
  sram_sp_512x64 u_bank0 (
    .clk(bank_clk[0]),
    .men(request[0]),
    .wen(write[0]),
    .ren(!write[0]),
    .addr(address[0]),
    .din(write_data[0]),
    .dout(dout[0]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({64{bist_bit}})
  );

  sram_sp_512x64 u_bank1 (
    .clk(bank_clk[1]),
    .men(request[1]),
    .wen(write[1]),
    .ren(!write[1]),
    .addr(address[1]),
    .din(write_data[1]),
    .dout(dout[1]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({64{bist_bit}})
  );

  sram_sp_512x64 u_bank2 (
    .clk(bank_clk[2]),
    .men(request[2]),
    .wen(write[2]),
    .ren(!write[2]),
    .addr(address[2]),
    .din(write_data[2]),
    .dout(dout[2]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({64{bist_bit}})
  );

  sram_sp_512x64 u_bank3 (
    .clk(bank_clk[3]),
    .men(request[3]),
    .wen(write[3]),
    .ren(!write[3]),
    .addr(address[3]),
    .din(write_data[3]),
    .dout(dout[3]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({64{bist_bit}})
  );

  // Reads waiting for capture
  logic valid_clk;
  logic energy_pending;
  logic energy_bank;
  logic energy_select;
  logic walk_pending;
  logic walk_bank;
  logic walk_select;

  clock_gate u_valid_gate (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gclk(valid_clk)
  );

  // The select bits follow the slot into the capture stage on every advancing
  // edge. After a bubble or a command they point at a stale bank, which no
  // slot reads.
  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_pending <= 1'b0;
      energy_bank <= 1'b0;
      energy_select <= 1'b0;
      walk_pending <= 1'b0;
      walk_bank <= 1'b0;
      walk_select <= 1'b0;
    end else begin
      energy_pending <= energy_valid & !energy_write & !bist_hold;
      energy_bank <= energy_pixel[9];
      energy_select <= energy_bank;
      walk_pending <= walk_valid & !walk_write & !bist_hold;
      walk_bank <= walk_pixel[9];
      walk_select <= walk_bank;
    end
  end

  // Capture registers at the macro pins
  logic [3:0] capture_enable;

  assign capture_enable[0] = (advance & energy_pending & !energy_bank) | bist_capture;
  assign capture_enable[1] = (advance & energy_pending & energy_bank) | bist_capture;
  assign capture_enable[2] = (advance & walk_pending & !walk_bank) | bist_capture;
  assign capture_enable[3] = (advance & walk_pending & walk_bank) | bist_capture;

  for (genvar b = 0; b < 4; b++) begin : capture
    logic        capture_clk;
    logic [63:0] q;

    clock_gate u_gate (
      .clk(clk),
      .enable(capture_enable[b]),
      .scan_en(scan_en),
      .gclk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      q <= dout[b];
    end

    assign captured[b] = q;
  end

  assign energy_coef = energy_select ? captured[1] : captured[0];
  assign walk_coef = walk_select ? captured[3] : captured[2];

endmodule

// The output buffer is a 512-beat circular queue in four two-port SRAMs,
// beat bits 32j+31:32j in SRAM j. Port A writes the merge's beat register
// and port B reads for the output stage. A beat is counted in the fill level
// at the edge that writes it, so it can be read at the earliest from the next
// cycle and the two ports never meet on one address at one edge.
module out_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Write side
  input  logic [127:0] beat_data,
  input  logic         beat_valid,
  output logic         space_ok,
  output logic         empty,

  // Read side
  input  logic         fetch_ready,
  output logic         fetch,
  output logic [127:0] read_data,
  output logic         read_valid,
  output logic         idle,

  // BIST
  input  logic         bist_active,
  input  logic         bist_en,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic         bist_value,
  input  logic [8:0]   bist_addr,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail
);

  // Keep two beats of room for the beat register and the beat being formed
  localparam logic [9:0] SPACE_LIMIT = 10'd510;

  logic [8:0]  write_ptr;
  logic [8:0]  read_ptr;
  logic [9:0]  count;
  logic [9:0]  next_count;
  logic        occupied;
  logic        nearly_full;
  logic        read_issued;
  logic        bist_read_issued;
  logic        bist_compare;
  logic        expect_issued;
  logic        expect_value;
  logic        capture_enable;
  logic [3:0]  capture_clk;
  logic [127:0] sram_data;
  logic [31:0] expect_word;

  // Fill level
  assign empty = !occupied;
  assign space_ok = !nearly_full;
  assign fetch = fetch_ready && !empty && !bist_active;

  always_comb begin
    next_count = count;
    if (beat_valid && !fetch) begin
      next_count = count + 10'd1;
    end else if (fetch && !beat_valid) begin
      next_count = count - 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 9'd0;
      read_ptr <= 9'd0;
      count <= 10'd0;
      occupied <= 1'b0;
      nearly_full <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_ptr <= write_ptr + 9'd1;
      end
      if (fetch) begin
        read_ptr <= read_ptr + 9'd1;
      end
      count <= next_count;
      occupied <= next_count != 10'd0;
      nearly_full <= next_count > SPACE_LIMIT;
    end
  end

  // SRAMs
  sram_tp_512x32 u_sram0 (
    .clk(clk),
    .wr_men(beat_valid),
    .wr_addr(write_ptr),
    .wr_data(beat_data[31:0]),
    .rd_men(fetch),
    .rd_addr(read_ptr),
    .rd_data(sram_data[31:0]),
    .bist_en(bist_en),
    .bist_wr_men(bist_write),
    .bist_wr_addr(bist_addr),
    .bist_wr_data({32{bist_value}}),
    .bist_rd_men(bist_read),
    .bist_rd_addr(bist_addr)
  );

  sram_tp_512x32 u_sram1 (
    .clk(clk),
    .wr_men(beat_valid),
    .wr_addr(write_ptr),
    .wr_data(beat_data[63:32]),
    .rd_men(fetch),
    .rd_addr(read_ptr),
    .rd_data(sram_data[63:32]),
    .bist_en(bist_en),
    .bist_wr_men(bist_write),
    .bist_wr_addr(bist_addr),
    .bist_wr_data({32{bist_value}}),
    .bist_rd_men(bist_read),
    .bist_rd_addr(bist_addr)
  );

  sram_tp_512x32 u_sram2 (
    .clk(clk),
    .wr_men(beat_valid),
    .wr_addr(write_ptr),
    .wr_data(beat_data[95:64]),
    .rd_men(fetch),
    .rd_addr(read_ptr),
    .rd_data(sram_data[95:64]),
    .bist_en(bist_en),
    .bist_wr_men(bist_write),
    .bist_wr_addr(bist_addr),
    .bist_wr_data({32{bist_value}}),
    .bist_rd_men(bist_read),
    .bist_rd_addr(bist_addr)
  );

  sram_tp_512x32 u_sram3 (
    .clk(clk),
    .wr_men(beat_valid),
    .wr_addr(write_ptr),
    .wr_data(beat_data[127:96]),
    .rd_men(fetch),
    .rd_addr(read_ptr),
    .rd_data(sram_data[127:96]),
    .bist_en(bist_en),
    .bist_wr_men(bist_write),
    .bist_wr_addr(bist_addr),
    .bist_wr_data({32{bist_value}}),
    .bist_rd_men(bist_read),
    .bist_rd_addr(bist_addr)
  );

  // Read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_valid <= 1'b0;
      bist_read_issued <= 1'b0;
      bist_compare <= 1'b0;
      expect_issued <= 1'b0;
      expect_value <= 1'b0;
    end else begin
      read_issued <= fetch;
      read_valid <= read_issued;
      bist_read_issued <= bist_read;
      bist_compare <= bist_read_issued;
      expect_issued <= bist_value;
      expect_value <= expect_issued;
    end
  end

  // DOUT capture
  // Clock to DOUT takes most of the cycle at the slow corner, so DOUT goes
  // straight into these registers and the enable sits on the clock gates.
  assign capture_enable = read_issued || bist_read_issued;

  for (genvar j = 0; j < 4; j++) begin : g_capture
    clock_gate u_gate (
      .clk(clk),
      .enable(capture_enable),
      .scan_en(scan_en),
      .gclk(capture_clk[j])
    );

    logic [31:0] captured;

    always_ff @(posedge capture_clk[j]) begin
      captured <= sram_data[32*j +: 32];
    end

    assign read_data[32*j +: 32] = captured;
  end

  // BIST compare, one sticky fail per SRAM
  assign expect_word = {32{expect_value}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 4'd0;
    end else if (bist_clear) begin
      bist_fail <= 4'd0;
    end else if (bist_compare) begin
      for (int j = 0; j < 4; j++) begin
        bist_fail[j] <= bist_fail[j] || (read_data[32*j +: 32] != expect_word);
      end
    end
  end

  assign idle = empty && !read_issued && !read_valid;

endmodule

// The output stage turns buffer reads into a valid/ready stream at the pins.
// Reads are issued against a credit of four beats, which covers the SRAM
// read, the DOUT capture and the prefetch FIFO, so the FIFO never overflows
// and one beat can leave every cycle. The pins are driven by a two-entry skid
// register, and out_ready reaches only its load selects and valid bits.
module out_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Buffer reads
  input  logic         fetch,
  output logic         fetch_ready,
  input  logic [127:0] read_data,
  input  logic         read_valid,

  // Pins
  output logic [127:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,

  // Status
  output logic [1:0]   sent_hits,
  output logic         idle
);

  localparam int DEPTH = 4;

  logic [2:0]   outstanding;
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [2:0]   fifo_count;
  logic         fifo_valid;
  logic [127:0] fifo_head;
  logic [127:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic         pop;

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         available;
  logic         main_load;
  logic         skid_load;
  logic         main_clk;
  logic         skid_clk;

  // Read credit
  // A beat holds its credit from the read until it leaves the FIFO.
  assign fetch_ready = !outstanding[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
    end else if (fetch && !pop) begin
      outstanding <= outstanding + 3'd1;
    end else if (pop && !fetch) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  // Prefetch FIFO
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(read_valid && write_ptr == 2'(i)),
      .scan_en(scan_en),
      .gclk(entry_clk[i])
    );

    logic [127:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= read_data;
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (read_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      if (read_valid && !pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (pop && !read_valid) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  assign fifo_valid = fifo_count != 3'd0;
  assign fifo_head = entry[read_ptr];

  // Skid register
  // The FIFO sees only the registered skid_valid, which plays the part of a
  // registered out_ready. out_ready arrives with under 3 ns of the cycle left
  // and reaches no clock-gate enable, because a gate's clock pin runs 1 to
  // 2 ns ahead of its registers. The two registers are gated on data being
  // there, and out_ready picks between loading and holding.
  assign pop = fifo_valid && !skid_valid;
  assign available = skid_valid || pop;
  assign main_load = out_ready || !out_valid;
  assign skid_load = !out_ready;

  clock_gate u_main_gate (
    .clk(clk),
    .enable(available),
    .scan_en(scan_en),
    .gclk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (main_load) begin
      out_data <= skid_valid ? skid_data : fifo_head;
    end
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(pop && out_valid),
    .scan_en(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (skid_load) begin
      skid_data <= fifo_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      sent_hits <= 2'd0;
    end else begin
      out_valid <= available || (out_valid && !out_ready);
      skid_valid <= out_valid && !out_ready && available;
      if (out_valid && out_ready) begin
        sent_hits <= {out_data[127] && out_data[63], out_data[127] != out_data[63]};
      end else begin
        sent_hits <= 2'd0;
      end
    end
  end

  assign idle = outstanding == 3'd0 && !skid_valid && !out_valid;

endmodule

// Link FIFO of release 1.2, kept as the bad input of the reset-domain self-test
// Link FIFO of 16 words from the link clock to the core clock.
// Link words go straight from the pins into flop storage with one clock gate
// per entry, and the core side reads them into a registered output. Gray
// pointers and a Gray drop count cross through bit synchronizers. A link reset
// only closes the write side, and the core side flushes up to the synchronized
// write pointer for as long as it sees that reset.
module link_fifo
  import hcu_pkg::*;
(
  input  logic                  link_clk,
  input  logic                  link_rst_n,
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [LINK_WIDTH-1:0] link_data,
  input  logic                  link_valid,
  input  logic                  advance,
  output logic                  read_valid,
  output logic [FIFO_WIDTH-1:0] read_word,
  output logic                  empty,
  output logic                  flush,
  output logic [4:0]            flush_words,
  output logic                  drop_event
);

  localparam int INDEX_WIDTH = $clog2(FIFO_DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;
  localparam int RESUME_EDGES = 4;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] from_gray(input logic [POINTER_WIDTH-1:0] value);
    logic [POINTER_WIDTH-1:0] result;
    result[POINTER_WIDTH-1] = value[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Write side resets
  logic write_rst_n;
  logic link_sync_rst_n;
  logic resume_rst_n;

  // The core reset has its own copy in the link domain, which alone clears the
  // write pointer, the drop marks and the drop count.
  reset_sync u_write_reset (
    .clk(link_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(write_rst_n)
  );

  reset_sync u_link_reset (
    .clk(link_clk),
    .rst_in_n(link_rst_n),
    .test_mode(test_mode),
    .rst_out_n(link_sync_rst_n)
  );

  assign resume_rst_n = write_rst_n & link_sync_rst_n;

  // Write resume delay. The first word after either reset is taken on the
  // fourth link edge after the synchronized release.
  logic [1:0] resume_count;
  logic       write_open;

  always_ff @(posedge link_clk or negedge resume_rst_n) begin
    if (!resume_rst_n) begin
      resume_count <= '0;
    end else if (!write_open) begin
      resume_count <= resume_count + 2'd1;
    end
  end

  assign write_open = resume_count == 2'(RESUME_EDGES - 1);

  // Full test and drop
  logic [POINTER_WIDTH-1:0] write_bin;
  logic [POINTER_WIDTH-1:0] write_bin_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_link;
  logic                     full;
  logic                     offered;
  logic                     write;
  logic                     drop;

  assign full = write_gray == {~read_gray_link[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_link[POINTER_WIDTH-3:0]};
  assign offered = link_valid & write_open;
  assign write = offered & !full;
  assign drop = offered & full;
  assign write_bin_next = write_bin + 1'b1;

  // Write pointer
  always_ff @(posedge link_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin <= write_bin_next;
      write_gray <= to_gray(write_bin_next);
    end
  end

  // Drop marks and count
  logic       drop_mark;
  logic       epoch_drop_mark;
  logic [1:0] drop_gray;

  always_ff @(posedge link_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      drop_mark <= 1'b0;
      epoch_drop_mark <= 1'b0;
    end else if (write) begin
      drop_mark <= 1'b0;
      epoch_drop_mark <= 1'b0;
    end else if (drop) begin
      drop_mark <= 1'b1;
      epoch_drop_mark <= epoch_drop_mark | (link_data[39:38] == KIND_EPOCH);
    end
  end

  // Two-bit Gray count, one step per dropped word
  always_ff @(posedge link_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      drop_gray <= '0;
    end else if (drop) begin
      drop_gray <= {drop_gray[0], ~drop_gray[1]};
    end
  end

  // Storage
  logic [FIFO_DEPTH-1:0][FIFO_WIDTH-1:0] entries;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : entry
    logic                  entry_clk;
    logic [FIFO_WIDTH-1:0] word;

    clock_gate u_gate (
      .clk(link_clk),
      .enable(write & (write_bin[INDEX_WIDTH-1:0] == INDEX_WIDTH'(i))),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {epoch_drop_mark, drop_mark, link_data};
    end

    assign entries[i] = word;
  end

  // Read pointer into the link domain
  for (genvar b = 0; b < POINTER_WIDTH; b++) begin : read_sync
    sync_bit u_sync (
      .clk(link_clk),
      .rst_n(write_rst_n),
      .d(read_gray[b]),
      .q(read_gray_link[b])
    );
  end

  // Write pointer and drop count into the core domain
  logic [POINTER_WIDTH-1:0] write_gray_core;
  logic [POINTER_WIDTH-1:0] write_bin_core;
  logic [1:0]               drop_gray_core;
  logic [1:0]               drop_gray_seen;
  logic                     link_running;

  for (genvar b = 0; b < POINTER_WIDTH; b++) begin : write_sync
    sync_bit u_sync (
      .clk(core_clk),
      .rst_n(rst_n),
      .d(write_gray[b]),
      .q(write_gray_core[b])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : drop_sync
    sync_bit u_sync (
      .clk(core_clk),
      .rst_n(rst_n),
      .d(drop_gray[b]),
      .q(drop_gray_core[b])
    );
  end

  // Link reset in the core domain. It also reads as a link reset for two
  // cycles after a core reset, when both pointers are still zero.
  sync_bit u_link_state_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(link_sync_rst_n),
    .q(link_running)
  );

  assign write_bin_core = from_gray(write_gray_core);

  // Drop events
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_gray_seen <= '0;
    end else begin
      drop_gray_seen <= drop_gray_core;
    end
  end

  // The synchronized count moves by at most one step per core cycle, because
  // the core clock is faster than the link clock.
  assign drop_event = drop_gray_core != drop_gray_seen;

  // Read pointer and flush
  logic [POINTER_WIDTH-1:0] read_bin;
  logic [POINTER_WIDTH-1:0] read_bin_next;
  logic                     can_read;
  logic                     read;

  assign flush = !link_running;
  assign empty = read_gray == write_gray_core;
  assign can_read = !empty & !flush;
  assign read = advance & can_read;
  assign read_bin_next = read_bin + 1'b1;
  assign flush_words = flush ? write_bin_core - read_bin : '0;

  // The flush moves the read pointer by several Gray steps at once. This is
  // safe because writes stay closed from the link reset until four link edges
  // after its release, long after the synchronized pointer has settled.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (flush) begin
      read_bin <= write_bin_core;
      read_gray <= write_gray_core;
    end else if (read) begin
      read_bin <= read_bin_next;
      read_gray <= to_gray(read_bin_next);
    end
  end

  // Read register
  logic read_clk;
  logic valid_clk;

  clock_gate u_read_gate (
    .clk(core_clk),
    .enable(read),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  clock_gate u_valid_gate (
    .clk(core_clk),
    .enable(advance),
    .scan_en(scan_en),
    .gclk(valid_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= entries[read_bin[INDEX_WIDTH-1:0]];
  end

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= can_read;
    end
  end

endmodule

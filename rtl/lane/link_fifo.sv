// Link FIFO of 16 words from the link clock to the core clock.
// Link words go straight from the pins into flop storage with one clock gate
// per entry, and the core side reads them into a registered output. Gray
// pointers and a Gray drop count cross through bit synchronizers. A link reset
// only closes the write side, in step with the link clock, and the core side
// flushes up to the synchronized write pointer for as long as it sees that
// reset, discarding the word in its read register as well. Each entry also
// carries the late-window bit of the epoch tracker, set for words written at
// the first LATE_WINDOW link edges after an epoch word.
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
  output logic                  flush_mark,
  output logic                  drop_event
);

  localparam int INDEX_WIDTH = $clog2(FIFO_DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;
  localparam int LATE_WINDOW = 1024;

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

  // The core reset has its own copy in the link domain, which alone clears the
  // write pointer, the drop marks, the drop count and the late-window count.
  reset_sync u_write_reset (
    .clk(link_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(write_rst_n)
  );

  // The link reset asserts at once here, so that the core side sees it even
  // without a link clock, and only feeds synchronizers.
  reset_sync u_link_reset (
    .clk(link_clk),
    .rst_in_n(link_rst_n),
    .test_mode(test_mode),
    .rst_out_n(link_sync_rst_n)
  );

  // Writes open and close in step with the link clock: the link reset reaches
  // the write side only through two more flops, and no register that the link
  // reset leaves alone sees its asynchronous assertion. Writes close two link
  // edges after the assertion. After either reset the first word is taken at
  // the sixth link edge after the release (the fourth in test mode).
  logic write_run;
  logic write_open;
  logic writing;

  sync_bit u_write_run (
    .clk(link_clk),
    .rst_n(write_rst_n),
    .d(link_sync_rst_n),
    .q(write_run)
  );

  always_ff @(posedge link_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_open <= 1'b0;
    end else begin
      write_open <= write_run;
    end
  end

  assign writing = write_open & write_run;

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
  assign offered = link_valid & writing;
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

  // Late window: link edges since the last epoch word taken, up to
  // LATE_WINDOW. Words taken at the first LATE_WINDOW edges after an epoch
  // word carry the window bit.
  logic [$clog2(LATE_WINDOW):0] since_epoch;
  logic                         late_window;

  assign late_window = !since_epoch[$clog2(LATE_WINDOW)];

  always_ff @(posedge link_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      since_epoch <= ($clog2(LATE_WINDOW) + 1)'(LATE_WINDOW);
    end else if (offered & (link_data[39:38] == KIND_EPOCH)) begin
      since_epoch <= '0;
    end else if (late_window) begin
      since_epoch <= since_epoch + 1'b1;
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
      word <= {late_window, epoch_drop_mark, drop_mark, link_data};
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

  // Link reset in the core domain. The first synchronizer sees the assertion
  // at once; the second holds the flush until the write side has closed, so
  // that the flush takes in the last words written. After a core reset both
  // read as a link reset for a few cycles, while both pointers are still zero.
  logic write_running;

  sync_bit u_link_state_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(link_sync_rst_n),
    .q(link_running)
  );

  sync_bit u_write_state_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(write_run),
    .q(write_running)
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

  // The synchronized count moves by at most one step per core cycle: two
  // drops leave the link side at least one link period (12.5 ns) apart, and
  // the constraints hold each bit's path to its first synchronizer stage
  // under 3.0 ns, so the two changes reach the core side more than one core
  // period (8.333 ns) apart.
  assign drop_event = drop_gray_core != drop_gray_seen;

  // Read pointer and flush
  // The flush starts when the core side sees the link reset. The read
  // pointer follows the synchronized write pointer only once the core side
  // also sees the write side closed, so the link side, whose full test reads
  // this pointer, takes no word while it moves by several Gray steps at once.
  // The flush ends when the write side runs again, two link edges before it
  // takes its first word.
  logic [POINTER_WIDTH-1:0] read_bin;
  logic [POINTER_WIDTH-1:0] read_bin_next;
  logic [POINTER_WIDTH-1:0] skipped;
  logic                     jump;
  logic                     read_held;
  logic                     can_read;
  logic                     read;

  assign flush = !(link_running & write_running);
  assign jump = !write_running;
  assign empty = read_gray == write_gray_core;
  assign can_read = !empty & !flush;
  assign read = advance & can_read;
  assign read_bin_next = read_bin + 1'b1;
  assign skipped = jump ? write_bin_core - read_bin : '0;

  // A flush discards the entries it skips and, in its first cycle, the word
  // in the read register, which the decoder then never takes.
  assign read_valid = read_held & !flush;
  assign flush_words = 5'(skipped) + 5'(flush & read_held);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (jump) begin
      read_bin <= write_bin_core;
      read_gray <= write_gray_core;
    end else if (read) begin
      read_bin <= read_bin_next;
      read_gray <= to_gray(read_bin_next);
    end
  end

  // Drop marks on discarded words. The marks of the skipped entries and of
  // the discarded read register go to the decoder's pending OVF.
  logic [FIFO_DEPTH-1:0] skipped_marks;
  logic                  discarded_mark;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : skip
    logic [INDEX_WIDTH-1:0] offset;
    assign offset = INDEX_WIDTH'(i) - read_bin[INDEX_WIDTH-1:0];
    assign skipped_marks[i] = entries[i][LINK_WIDTH] & (POINTER_WIDTH'(offset) < skipped);
  end

  assign discarded_mark = (|skipped_marks) | (flush & read_held & read_word[LINK_WIDTH]);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_mark <= 1'b0;
    end else begin
      flush_mark <= discarded_mark;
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
    .enable(advance | flush),
    .scan_en(scan_en),
    .gclk(valid_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= entries[read_bin[INDEX_WIDTH-1:0]];
  end

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_held <= 1'b0;
    end else begin
      read_held <= can_read;
    end
  end

endmodule

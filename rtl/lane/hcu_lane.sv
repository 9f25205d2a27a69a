// Lane partition: link FIFO, decoder, coefficient banks and calibration pipeline.
// A decoded hit is issued as a slot, which reads its energy word, computes the
// energy, reads its walk word and leaves with the corrected time. A waiting
// coefficient command pauses the FIFO read and the decoder for one advance, so
// that it takes the issue slot at the second advance at most, and writes each
// bank as it passes its read stage. The whole pipeline moves on advancing edges only, and the stall holds
// it through the stage clock gates.
module hcu_lane
  import hcu_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic [39:0] link_data,
  input  logic        link_valid,
  output logic [63:0] hit_data,
  output logic        hit_valid,
  input  logic        hit_credit,
  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic        coef_start,
  input  logic [31:0] coef_data,
  input  logic        ctl_enable,
  input  logic [1:0]  ctl_lane_id,
  output logic        sts_drained,
  output logic        sts_coef_valid,
  output logic        sts_drop,
  output logic        sts_err_word,
  output logic        sts_discard,
  output logic        sts_epoch_lost,
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [3:0]  bist_fail,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // Slot formats
  typedef struct packed {
    logic        command;
    logic        write;
    logic        flag;
    logic        value;
    logic [9:0]  pixel;
    logic [10:0] tot;
    logic [31:0] timestamp;
    logic        ovf;
    logic        epoch;
    logic        late;
  } issue_slot_t;

  typedef struct packed {
    logic        command;
    logic        write;
    logic [9:0]  pixel;
    logic [10:0] tot;
    logic [31:0] timestamp;
    logic        ovf;
    logic        epoch;
    logic        late;
    logic        coef;
  } read_slot_t;

  typedef struct packed {
    logic        command;
    logic        write;
    logic [9:0]  pixel;
    logic [31:0] timestamp;
    logic        ovf;
    logic        epoch;
    logic        late;
    logic        coef;
  } energy_side_t;

  typedef struct packed {
    logic [9:0]  pixel;
    logic [ENERGY_WIDTH-1:0] energy;
    logic        ovf;
    logic        epoch;
    logic        late;
    logic        coef;
    logic        energy_range;
  } walk_side_t;

  // Scan chains are stitched after synthesis
  logic [LANE_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // Core reset
  logic rst_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  // Control
  logic        advance;
  logic        enable;
  logic [1:0]  lane_id;
  logic [31:0] piece;
  logic [3:0]  piece_load;
  logic        command_pending;
  logic        command_write;
  logic        command_flag;
  logic        command_value;
  logic [9:0]  command_pixel;
  logic        coef_flag;
  logic        fifo_empty;
  logic        fifo_valid;
  logic        drop_event;
  logic        error_event;
  logic        discard_event;
  logic [4:0]  flush_words;
  logic        epoch_lost_event;
  logic        bist_active;
  logic        bist_exit;
  logic        issue_valid;
  issue_slot_t issue_slot;
  logic        early_valid;
  energy_side_t early_side;
  logic        walk_out_valid;
  logic        decode_valid;

  lane_ctrl u_ctrl (
    .clk(core_clk),
    .rst_n(rst_n),
    .hit_credit(hit_credit),
    .coef_valid(coef_valid),
    .coef_start(coef_start),
    .coef_data(coef_data),
    .ctl_enable(ctl_enable),
    .ctl_lane_id(ctl_lane_id),
    .enable(enable),
    .lane_id(lane_id),
    .advance(advance),
    .piece(piece),
    .piece_load(piece_load),
    .command_pending(command_pending),
    .command_write(command_write),
    .command_flag(command_flag),
    .command_value(command_value),
    .command_pixel(command_pixel),
    .hit_ready(decode_valid),
    .flag_slot(issue_valid & issue_slot.command & issue_slot.flag),
    .flag_value(issue_slot.value),
    .command_at_walk_read(early_valid & early_side.command),
    .output_valid(walk_out_valid),
    .bist_exit(bist_exit),
    .coef_flag(coef_flag),
    .fifo_empty(fifo_empty),
    .fifo_valid(fifo_valid),
    .drop_event(drop_event),
    .error_event(error_event),
    .discard_event(discard_event),
    .flush_words(flush_words),
    .epoch_lost_event(epoch_lost_event),
    .coef_ready(coef_ready),
    .drained(sts_drained),
    .drop(sts_drop),
    .err_word(sts_err_word),
    .discard(sts_discard),
    .epoch_lost(sts_epoch_lost)
  );

  assign sts_coef_valid = coef_flag;

  // Link FIFO
  logic [FIFO_WIDTH-1:0] fifo_word;
  logic                  flush;
  logic                  flush_mark;

  // A waiting command with a decoded hit ahead of it pauses the FIFO read and
  // the decoder's take: the hit issues at this advance, the command at the next.
  logic read_pause;
  logic read_advance;

  assign read_pause = command_pending & decode_valid;
  assign read_advance = advance & !read_pause;

  link_fifo u_fifo (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .link_data(link_data),
    .link_valid(link_valid),
    .advance(read_advance),
    .read_valid(fifo_valid),
    .read_word(fifo_word),
    .empty(fifo_empty),
    .flush(flush),
    .flush_words(flush_words),
    .flush_mark(flush_mark),
    .drop_event(drop_event)
  );

  // Decode and epoch tracking
  logic        decode_enable;
  logic        track;
  logic        word_hit;
  logic        word_epoch;
  logic [14:0] epoch_number;
  logic [1:0]  coarse_top;
  logic        epoch_drop_mark;
  logic        late_window;
  logic [14:0] hit_epoch;
  logic        hit_epoch_flag;
  logic        hit_late_flag;
  logic [9:0]  decode_pixel;
  logic [10:0] decode_tot;
  logic [31:0] decode_time;
  logic        decode_ovf;
  logic        decode_epoch;
  logic        decode_late;

  assign decode_enable = enable & !bist_active;

  hit_decode u_decode (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .pause(read_pause),
    .enable(decode_enable),
    .word_valid(fifo_valid),
    .word(fifo_word),
    .flush_mark(flush_mark),
    .track(track),
    .word_hit(word_hit),
    .word_epoch(word_epoch),
    .epoch_number(epoch_number),
    .coarse_top(coarse_top),
    .epoch_drop_mark(epoch_drop_mark),
    .late_window(late_window),
    .hit_epoch(hit_epoch),
    .hit_epoch_flag(hit_epoch_flag),
    .hit_late_flag(hit_late_flag),
    .hit_valid(decode_valid),
    .hit_pixel(decode_pixel),
    .hit_tot(decode_tot),
    .hit_time(decode_time),
    .hit_ovf(decode_ovf),
    .hit_epoch_bad(decode_epoch),
    .hit_late(decode_late),
    .error_event(error_event),
    .discard_event(discard_event)
  );

  epoch_tracker u_epoch (
    .clk(core_clk),
    .rst_n(rst_n),
    .hold(!decode_enable | flush),
    .track(track),
    .word_hit(word_hit),
    .word_epoch(word_epoch),
    .epoch_number(epoch_number),
    .coarse_top(coarse_top),
    .epoch_drop_mark(epoch_drop_mark),
    .late_window(late_window),
    .hit_epoch(hit_epoch),
    .hit_epoch_flag(hit_epoch_flag),
    .hit_late(hit_late_flag),
    .lost_event(epoch_lost_event)
  );

  // Issue stage: a decoded hit, or a waiting command when no hit is decoded
  issue_slot_t hit_slot;
  issue_slot_t command_slot;

  always_comb begin
    hit_slot = '0;
    hit_slot.pixel = decode_pixel;
    hit_slot.tot = decode_tot;
    hit_slot.timestamp = decode_time;
    hit_slot.ovf = decode_ovf;
    hit_slot.epoch = decode_epoch;
    hit_slot.late = decode_late;
  end

  always_comb begin
    command_slot = '0;
    command_slot.command = 1'b1;
    command_slot.write = command_write;
    command_slot.flag = command_flag;
    command_slot.value = command_value;
    command_slot.pixel = command_pixel;
  end

  stage_reg #(
    .WIDTH($bits(issue_slot_t))
  ) u_issue (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(decode_valid | command_pending),
    .in_data(decode_valid ? hit_slot : command_slot),
    .out_valid(issue_valid),
    .out_data(issue_slot)
  );

  // Energy read stage: hits take the coefficient-valid flag here
  logic       read_valid;
  read_slot_t read_slot;
  read_slot_t read_slot_next;

  always_comb begin
    read_slot_next.command = issue_slot.command;
    read_slot_next.write = issue_slot.write;
    read_slot_next.pixel = issue_slot.pixel;
    read_slot_next.tot = issue_slot.tot;
    read_slot_next.timestamp = issue_slot.timestamp;
    read_slot_next.ovf = issue_slot.ovf;
    read_slot_next.epoch = issue_slot.epoch;
    read_slot_next.late = issue_slot.late;
    read_slot_next.coef = !coef_flag;
  end

  stage_reg #(
    .WIDTH($bits(read_slot_t))
  ) u_read (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(issue_valid),
    .in_data(read_slot_next),
    .out_valid(read_valid),
    .out_data(read_slot)
  );

  // Capture stage, beside the energy word capture registers
  logic       capture_valid;
  read_slot_t capture_slot;

  stage_reg #(
    .WIDTH($bits(read_slot_t))
  ) u_capture (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(read_valid),
    .in_data(read_slot),
    .out_valid(capture_valid),
    .out_data(capture_slot)
  );

  // Coefficient banks
  logic [63:0]      energy_coef;
  logic [63:0]      walk_coef;
  logic             bist_hold;
  logic             sram_bist_en;
  logic             sram_men;
  logic             sram_wen;
  logic             sram_ren;
  logic [8:0]       sram_addr;
  logic             sram_bit;
  logic             bist_capture;
  logic [3:0][63:0] captured;

  coef_banks u_banks (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .piece(piece),
    .piece_load(piece_load),
    .energy_valid(issue_valid & (!issue_slot.command | issue_slot.write)),
    .energy_write(issue_slot.command),
    .energy_pixel(issue_slot.pixel),
    .energy_coef(energy_coef),
    .walk_valid(early_valid & (!early_side.command | early_side.write)),
    .walk_write(early_side.command),
    .walk_pixel(early_side.pixel),
    .walk_coef(walk_coef),
    .bist_hold(bist_hold),
    .bist_en(sram_bist_en),
    .bist_men(sram_men),
    .bist_wen(sram_wen),
    .bist_ren(sram_ren),
    .bist_addr(sram_addr),
    .bist_bit(sram_bit),
    .bist_capture(bist_capture),
    .captured(captured)
  );

  // Energy
  energy_side_t energy_in_side;
  logic         energy_out_valid;
  logic [ENERGY_WIDTH-1:0] energy_out;
  logic         energy_out_range;
  energy_side_t energy_out_side;

  always_comb begin
    energy_in_side.command = capture_slot.command;
    energy_in_side.write = capture_slot.write;
    energy_in_side.pixel = capture_slot.pixel;
    energy_in_side.timestamp = capture_slot.timestamp;
    energy_in_side.ovf = capture_slot.ovf;
    energy_in_side.epoch = capture_slot.epoch;
    energy_in_side.late = capture_slot.late;
    energy_in_side.coef = capture_slot.coef;
  end

  energy_unit #(
    .SIDE_WIDTH($bits(energy_side_t))
  ) u_energy (
    .clk(core_clk),
    .rst_n(rst_n),
    .advance(advance),
    .scan_en(scan_en),
    .in_valid(capture_valid),
    .in_tot(capture_slot.tot),
    .in_coef(energy_coef),
    .in_side(energy_in_side),
    .early_valid(early_valid),
    .early_side(early_side),
    .out_valid(energy_out_valid),
    .out_energy(energy_out),
    .out_range(energy_out_range),
    .out_side(energy_out_side)
  );

  // The walk read stage needs only the slot kind and pixel
  logic unused_early_side;
  logic unused_energy_out_side;

  assign unused_early_side = ^{early_side.timestamp, early_side.ovf, early_side.epoch, early_side.late, early_side.coef};
  assign unused_energy_out_side = energy_out_side.write;

  // Walk correction. Commands end at the energy result.
  walk_side_t  walk_in_side;
  logic [31:0] walk_out_time;
  logic        walk_out_range;
  walk_side_t  walk_out_side;

  always_comb begin
    walk_in_side.pixel = energy_out_side.pixel;
    walk_in_side.energy = energy_out;
    walk_in_side.ovf = energy_out_side.ovf;
    walk_in_side.epoch = energy_out_side.epoch;
    walk_in_side.late = energy_out_side.late;
    walk_in_side.coef = energy_out_side.coef;
    walk_in_side.energy_range = energy_out_range;
  end

  walk_unit #(
    .SIDE_WIDTH($bits(walk_side_t))
  ) u_walk (
    .clk(core_clk),
    .rst_n(rst_n),
    .advance(advance),
    .scan_en(scan_en),
    .in_valid(energy_out_valid & !energy_out_side.command),
    .in_energy(energy_out),
    .in_coef(walk_coef),
    .in_time(energy_out_side.timestamp),
    .in_side(walk_in_side),
    .out_valid(walk_out_valid),
    .out_time(walk_out_time),
    .out_range(walk_out_range),
    .out_side(walk_out_side)
  );

  // Output register
  logic        output_clk;
  logic        present;
  logic [62:0] hit_word;
  logic [4:0]  flags;

  assign flags[FLAG_OVF] = walk_out_side.ovf;
  assign flags[FLAG_EPOCH] = walk_out_side.epoch;
  assign flags[FLAG_COEF] = walk_out_side.coef;
  assign flags[FLAG_RANGE] = walk_out_side.energy_range | walk_out_range;
  assign flags[FLAG_LATE] = walk_out_side.late;

  clock_gate u_output_gate (
    .clk(core_clk),
    .enable(advance & walk_out_valid),
    .scan_en(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      present <= 1'b0;
    end else begin
      present <= 1'b1;
    end
  end

  always_ff @(posedge output_clk) begin
    hit_word <= {lane_id, walk_out_side.pixel, walk_out_time, walk_out_side.energy, flags};
  end

  assign hit_data = {present, hit_word};

  // The valid is a one-cycle pulse on the free-running clock, because the top
  // counts one hit for every cycle in which it is high.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= advance & walk_out_valid;
    end
  end

  // BIST
  lane_bist u_bist (
    .clk(core_clk),
    .rst_n(rst_n),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .mode(bist_active),
    .mode_exit(bist_exit),
    .hold(bist_hold),
    .sram_bist_en(sram_bist_en),
    .sram_men(sram_men),
    .sram_wen(sram_wen),
    .sram_ren(sram_ren),
    .sram_addr(sram_addr),
    .sram_bit(sram_bit),
    .capture(bist_capture),
    .captured(captured)
  );

endmodule

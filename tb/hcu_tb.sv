`timescale 1ns / 1ps
// Self-checking top-level testbench of hcu_top
module hcu_tb;

  import hcu_tb_pkg::*;

  // Registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_COEF_VALID = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_BIST_FAIL = 8'h04;
  localparam logic [7:0] REG_OUT_HITS = 8'h08;
  localparam logic [7:0] REG_MERGE_DISCARDS = 8'h09;
  localparam logic [7:0] REG_DROPS = 8'h10;
  localparam logic [7:0] REG_ERR_WORDS = 8'h14;
  localparam logic [7:0] REG_DISCARDS = 8'h18;
  localparam logic [7:0] REG_EPOCH_LOST = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h4843_5501;
  localparam logic [31:0] BIST_KEY = 32'hB157_0001;

  // Packets
  localparam logic [3:0] PKT_COEF = 4'd1;
  localparam logic [3:0] PKT_WRITE = 4'd2;
  localparam logic [3:0] PKT_READ = 4'd3;
  localparam logic [3:0] PKT_BIST = 4'd4;
  localparam logic [15:0] ERR_CHECK = 16'd1;
  localparam logic [15:0] ERR_TYPE = 16'd2;
  localparam logic [15:0] ERR_LENGTH = 16'd3;
  localparam logic [15:0] ERR_BUSY = 16'd4;
  localparam logic [15:0] ERR_BIST = 16'd5;
  localparam logic [15:0] ERR_ADDRESS = 16'd6;

  // STATUS done bit
  localparam int STATUS_DONE = 6;

  localparam real LINK_PERIOD = 12.5;

  // Every input changes this long after the edge of its clock. A change in
  // the edge's own time step races the gated clocks of the design.
  localparam real DRIVE_DELAY = 1.0;
  localparam int SEARCH_LIMIT = 4000;
  localparam int COMMAND_TIMEOUT = 4096;

  // After a reset release the link input takes words from this edge on
  localparam int RESUME_EDGE = 6;
  int resume_edge = RESUME_EDGE;

  localparam int FIFO_ENTRIES = 16;

  // March C- length, and the latest STATUS done we accept
  localparam int MARCH_CYCLES = 10 * 512;
  localparam int MARCH_LIMIT = 5400;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         link_clk [4];
  logic [3:0]   link_rst_n = 4'hF;
  logic [39:0]  link_data [4];
  logic         link_valid [4];
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_in_valid = 1'b0;
  wire          cfg_in_ready;
  wire  [31:0]  cfg_out_data;
  wire          cfg_out_valid;
  logic         cfg_out_ready = 1'b1;
  wire  [127:0] out_data;
  wire          out_valid;
  logic         out_ready = 1'b1;
  logic         test_mode = 1'b0;
  wire  [7:0]   scan_out;

  hcu_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .link0_clk     (link_clk[0]),
    .link0_rst_n   (link_rst_n[0]),
    .link0_data    (link_data[0]),
    .link0_valid   (link_valid[0]),
    .link1_clk     (link_clk[1]),
    .link1_rst_n   (link_rst_n[1]),
    .link1_data    (link_data[1]),
    .link1_valid   (link_valid[1]),
    .link2_clk     (link_clk[2]),
    .link2_rst_n   (link_rst_n[2]),
    .link2_data    (link_data[2]),
    .link2_valid   (link_valid[2]),
    .link3_clk     (link_clk[3]),
    .link3_rst_n   (link_rst_n[3]),
    .link3_data    (link_data[3]),
    .link3_valid   (link_valid[3]),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Run state
  string  test_name = "";
  real    core_period = 8.333;
  int     errors = 0;
  longint core_cycle = 0;
  bit     reset_seen = 1'b0;
  bit     valid_timing_check = 1'b0;
  realtime last_core_edge = 0.0;
  bit     trace = 1'b0;

  // Link stimulus state
  typedef enum int {
    TRAFFIC_IDLE,
    TRAFFIC_CEILING,
    TRAFFIC_HALF,
    TRAFFIC_QUARTER,
    TRAFFIC_SPACED,
    TRAFFIC_ERROR_FOURTH
  } traffic_t;

  traffic_t    traffic [4];
  bit          epoch_fill [4];
  logic [31:0] link_now [4];
  int          time_step [4];
  int          jitter [4];
  bit          epoch_due [4];
  int          slot [4];
  logic [2:0]  recent [4];
  logic [40:0] link_queue [4][$];
  logic [40:0] next_link [4];
  int          pixels [4][$];
  int          hot [4][$];
  int          hot_percent [4];
  int          gap_low [4];
  int          gap_high [4];
  int          gap_left [4];
  int          quiet_edges [4];
  bit          lane_on [4];
  byte         skip_class [4];
  int          words_offered [4];
  int          written_words [4];
  bit          written_known [4];
  bit          reset_held [4];
  realtime     released_at [4];
  bit          near_release [4];
  longint      link_edges [4];
  realtime     last_edge_time [4];
  int          closing [4];
  int          closing_last [4];
  int          closing_optional [4];

  // Scoreboard state
  sent_word_t  sent [4][$];
  tracker_t    tracker [4];
  choice_t     choices [4][$];
  bit          ovf_pending [4];
  bit          mark_next [4];
  int          must_pending [4];
  command_t    commands [4][$];
  longint      command_base [4];
  longint      view_floor [4];
  longint      firm_view [4];
  logic [63:0] energy_coef [4][1024];
  logic [63:0] walk_coef [4][1024];
  bit          coef_known [4][1024];
  bit          coef_flag [4];
  logic [3:0]  coef_valid_target = 4'h0;
  int          drops_low [4];
  int          drops_high [4];
  int          errors_low [4];
  int          errors_high [4];
  int          discards_low [4];
  int          discards_high [4];
  int          lost_low [4];
  int          lost_high [4];
  longint      merge_low = 0;
  longint      merge_high = 0;
  longint      loose_skipped = 0;
  longint      hits_out = 0;
  int          hits_matched [4];
  int          flag_seen [4][5];
  longint      last_taken_cycle = 0;
  longint      last_out_cycle = 0;
  int          vector_of [4][1024];
  logic [255:0] vectors [1024];
  int          vector_checked = 0;
  int          superseded_hits = 0;
  int          window_expired [4];

  // Output port state
  int  window_hits = 0;
  int  single_beats = 0;
  bit  last_beat_single = 1'b0;
  bit  window_open = 1'b0;
  bit  out_waiting = 1'b0;
  logic [127:0] out_held = '0;
  bit  cfg_waiting = 1'b0;
  logic [31:0] cfg_held = '0;
  logic [31:0] responses [$];
  longint response_cycle [$];

  // Ready patterns
  bit out_ready_random = 1'b0;
  int out_ready_percent = 100;
  int out_ready_burst = 0;
  bit cfg_ready_random = 1'b0;
  int out_ready_every = 0;
  int out_ready_phase = 0;

  // Configuration port state
  longint cfg_taken_cycle = 0;

  int          script_count [4];

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Early stop after twenty failures
  always @(posedge core_clk)
    if (errors >= 20)
      finish_run();

  // Clocks
  initial begin
    int high_ps;
    void'($value$plusargs("period_ns=%f", core_period));
    high_ps = int'(core_period * 1000.0) / 2;
    forever begin
      #((core_period * 1000.0 - real'(high_ps)) / 1000.0);
      core_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // Link clock phases
  function automatic real link_phase(input int k);
    case (k)
      0: return 1.3;
      1: return 4.9;
      2: return 8.1;
      default: return 11.2;
    endcase
  endfunction

  // Link stimulus
  function automatic logic [39:0] random_hit(input int k);
    int pixel;
    logic [31:0] stamp;
    if (hot[k].size() > 0 && random_range(0, 99) < hot_percent[k])
      pixel = hot[k][random_range(0, hot[k].size() - 1)];
    else
      pixel = pixels[k][random_range(0, pixels[k].size() - 1)];
    stamp = link_now[k] - 32'(random_range(0, jitter[k]));
    return hit_word(pixel, stamp, random_range(12, 1900));
  endfunction

  // At the ceiling a hit goes out unless the last three words were all
  // hits, and the first slot after a rollover carries the epoch word. The
  // fourth slot repeats the epoch word only outside the HIGH region,
  // because a repeated epoch word reopens the late window.
  function automatic logic [40:0] next_word(input int k);
    bit hit_slot;
    if (link_queue[k].size() > 0)
      return link_queue[k].pop_front();
    if (traffic[k] == TRAFFIC_IDLE)
      return '0;

    // Three hits and an error word in each group of four, no epoch words
    if (traffic[k] == TRAFFIC_ERROR_FOURTH) begin
      slot[k]++;
      if (slot[k] % 4 == 0)
        return {1'b1, 2'b11, 38'(random32())};
      return {1'b1, random_hit(k)};
    end

    if (epoch_due[k]) begin
      epoch_due[k] = 1'b0;
      recent[k] = {recent[k][1:0], 1'b0};
      slot[k]++;
      return {1'b1, epoch_word(int'(link_now[k][31:17]))};
    end

    case (traffic[k])
      TRAFFIC_CEILING: hit_slot = recent[k] != 3'b111;
      TRAFFIC_HALF: hit_slot = slot[k] % 2 == 0;
      TRAFFIC_SPACED: begin
        gap_left[k]--;
        hit_slot = gap_left[k] <= 0;
        if (hit_slot)
          gap_left[k] = random_range(gap_low[k], gap_high[k]);
      end
      default: hit_slot = slot[k] % 4 == 0;
    endcase
    slot[k]++;
    recent[k] = {recent[k][1:0], hit_slot};

    if (hit_slot)
      return {1'b1, random_hit(k)};
    if (epoch_fill[k] && link_now[k][16:5] < 12'd3072)
      return {1'b1, epoch_word(int'(link_now[k][31:17]))};
    return '0;
  endfunction

  // A word is taken at the edge that ends its cycle. Edges are counted
  // from the reset release, and words before resume_edge are ignored. A
  // release within 1 ns of an edge may shift the count by one, so the two
  // edges around the limit are then optional.
  function automatic void word_offered(input int k, input logic [39:0] word);
    bit optional;
    words_offered[k]++;
    if (quiet_edges[k] < resume_edge - 1 || (quiet_edges[k] == resume_edge - 1 && !near_release[k]))
      return;
    optional = near_release[k] && quiet_edges[k] <= resume_edge;
    if (optional)
      written_known[k] = 1'b0;
    else
      written_words[k]++;
    if (!lane_on[k]) begin
      if (!optional)
        discards_low[k]++;
      discards_high[k]++;
      return;
    end
    expect_word(k, word, optional);
  endfunction

  // Words offered at the edges that close the writes after a link reset
  // are written and then flushed. They may also not be written at all, so
  // the write position is no longer known after one.
  function automatic void word_flushed(input int k, input logic [39:0] word, input bit optional);
    words_offered[k]++;
    written_known[k] = 1'b0;
    if (!lane_on[k]) begin
      if (!optional)
        discards_low[k]++;
      discards_high[k]++;
      return;
    end
    expect_word(k, word, optional, 1'b1);
  endfunction

  function automatic void end_closing(input int k);
    closing[k] = 0;
    push_marker(k, 1'b1);
  endfunction

  task automatic link_edge(input int k);
    logic [31:0] earlier;
    realtime gap;

    link_edges[k]++;
    last_edge_time[k] = $realtime;
    if (core_rst_n === 1'b1 && link_rst_n[k] === 1'b1) begin
      if (quiet_edges[k] == 0) begin
        gap = $realtime - released_at[k];
        near_release[k] = gap < 1.0 || gap > LINK_PERIOD - 1.0;
      end
      if (quiet_edges[k] < 1000000)
        quiet_edges[k]++;
    end else begin
      quiet_edges[k] = 0;
    end

    if (closing[k] > 0) begin
      if (link_valid[k] === 1'b1)
        word_flushed(k, link_data[k], closing[k] == closing_optional[k]);
      closing[k]++;
      if (closing[k] > closing_last[k])
        end_closing(k);
    end else if (link_valid[k] === 1'b1) begin
      word_offered(k, link_data[k]);
    end

    earlier = link_now[k];
    link_now[k] += 32'(time_step[k]);
    if (link_now[k][31:17] != earlier[31:17])
      epoch_due[k] = 1'b1;

    next_link[k] = next_word(k);
  endtask

  // Reset release times
  always @(core_rst_n or link_rst_n)
    for (int k = 0; k < 4; k++)
      if (core_rst_n !== 1'b1 || link_rst_n[k] !== 1'b1) begin
        reset_held[k] = 1'b1;
        quiet_edges[k] = 0;
      end else if (reset_held[k]) begin
        reset_held[k] = 1'b0;
        released_at[k] = $realtime;
        if (closing[k] > 0)
          end_closing(k);
      end

  for (genvar k = 0; k < 4; k++) begin : g_link
    initial begin
      link_clk[k] = 1'b0;
      #(link_phase(k));
      forever begin
        link_clk[k] = 1'b1;
        #(LINK_PERIOD / 2.0);
        link_clk[k] = 1'b0;
        #(LINK_PERIOD / 2.0);
      end
    end

    always @(posedge link_clk[k]) begin
      link_edge(k);
      #(DRIVE_DELAY);
      link_valid[k] = next_link[k][40];
      link_data[k] = next_link[k][39:0];
    end
  end

  function automatic void traffic_start(input int k, input traffic_t mode);
    traffic[k] = mode;
    epoch_due[k] = 1'b1;
    slot[k] = 0;
    recent[k] = '0;
  endfunction

  function automatic void traffic_stop();
    for (int k = 0; k < 4; k++)
      traffic[k] = TRAFFIC_IDLE;
  endfunction

  function automatic void link_send(input int k, input logic [39:0] word);
    link_queue[k].push_back({1'b1, word});
  endfunction

  function automatic void link_gap(input int k);
    link_queue[k].push_back('0);
  endfunction

  function automatic int any_pixel(input int k);
    return pixels[k][random_range(0, pixels[k].size() - 1)];
  endfunction

  // Scoreboard
  function automatic void expect_word(input int k, input logic [39:0] word, input bit optional,
                                     input bit flushed = 1'b0);
    sent_word_t entry;
    entry.word = word;
    entry.marker = 1'b0;
    entry.link_reset = 1'b0;
    entry.optional = optional;
    entry.discardable = flushed;
    entry.flushed = flushed;
    entry.drop_marked = mark_next[k];
    entry.skip = skip_class[k];
    entry.min_view = firm_view[k];
    entry.taken_cycle = core_cycle;
    entry.taken_edge = link_edges[k];
    entry.counted = word[39:38] == KIND_HIT && !optional && !flushed && skip_class[k] == SKIP_NONE;
    if (entry.counted)
      must_pending[k]++;
    mark_next[k] = 1'b0;
    sent[k].push_back(entry);
  endfunction

  // Words still queued at a link reset either come out or are discarded
  // as a block, with a prefix processed and the rest discarded. Writes
  // close two link edges after the assertion, and the words of those edges
  // are always discarded. An assertion within 1 ns of an edge may reach the
  // write side one edge early or late, so the last of those edges is then
  // optional. The marker after them stands for the held tracker.
  function automatic void expect_link_reset(input int k);
    realtime gap;
    for (int i = 0; i < sent[k].size(); i++) begin
      if (sent[k][i].marker)
        continue;
      if (sent[k][i].counted) begin
        sent[k][i].counted = 1'b0;
        must_pending[k]--;
      end
      sent[k][i].discardable = 1'b1;
    end
    if (core_rst_n !== 1'b1 || quiet_edges[k] < resume_edge - 1) begin
      push_marker(k, 1'b1);
      return;
    end
    gap = $realtime - last_edge_time[k];
    closing[k] = 1;
    closing_last[k] = gap > LINK_PERIOD - 1.0 ? 3 : 2;
    closing_optional[k] = gap < 1.0 || gap > LINK_PERIOD - 1.0 ? closing_last[k] : 0;
  endfunction

  // A stalled lane with a full FIFO drops every word offered after the
  // FIFO filled, so the last count words offered were dropped and every
  // earlier one was written. The next word written carries the drop mark.
  function automatic void settle_drops(input int k, input int count);
    sent_word_t entry;
    for (int i = 0; i < count; i++) begin
      if (sent[k].size() == 0 || sent[k][$].marker || sent[k][$].word[39:38] != KIND_HIT) begin
        fail($sformatf("bench: lane %0d has no queued hit for each of its %0d drops", k, count));
        return;
      end
      entry = sent[k].pop_back();
      if (entry.counted)
        must_pending[k]--;
    end
    for (int i = 0; i < sent[k].size(); i++)
      if (sent[k][i].skip == SKIP_DROP) begin
        sent[k][i].skip = SKIP_NONE;
        if (!sent[k][i].marker && !sent[k][i].optional && !sent[k][i].discardable
            && sent[k][i].word[39:38] == KIND_HIT) begin
          sent[k][i].counted = 1'b1;
          must_pending[k]++;
        end
      end
    drops_low[k] += count;
    drops_high[k] += count;
    written_words[k] -= count;
    if (count > 0)
      mark_next[k] = 1'b1;
  endfunction

  // Disabling a lane unlocks its tracker behind the words already taken.
  function automatic void push_marker(input int k, input bit link_reset);
    sent_word_t entry;
    entry.word = '0;
    entry.marker = 1'b1;
    entry.link_reset = link_reset;
    entry.optional = 1'b0;
    entry.discardable = 1'b0;
    entry.flushed = 1'b0;
    entry.drop_marked = 1'b0;
    entry.counted = 1'b0;
    entry.skip = SKIP_NONE;
    entry.min_view = 0;
    entry.taken_cycle = core_cycle;
    entry.taken_edge = link_edges[k];
    sent[k].push_back(entry);
  endfunction

  function automatic void expect_core_reset();
    for (int k = 0; k < 4; k++) begin
      sent[k].delete();
      must_pending[k] = 0;
      tracker[k].epoch = '0;
      tracker[k].known = 1'b1;
      tracker[k].locked = 1'b0;
      tracker[k].fresh = 1'b0;
      tracker[k].seen_high = 1'b0;
      tracker[k].epoch_edge = 0;
      choices[k].delete();
      closing[k] = 0;
      ovf_pending[k] = 1'b0;
      mark_next[k] = 1'b0;
      commands[k].delete();
      command_base[k] = 0;
      view_floor[k] = 0;
      firm_view[k] = 0;
      for (int p = 0; p < 1024; p++)
        coef_known[k][p] = 1'b0;
      coef_flag[k] = 1'b0;
      drops_low[k] = 0;
      drops_high[k] = 0;
      errors_low[k] = 0;
      errors_high[k] = 0;
      discards_low[k] = 0;
      discards_high[k] = 0;
      lost_low[k] = 0;
      lost_high[k] = 0;
      written_words[k] = 0;
      written_known[k] = 1'b1;
      lane_on[k] = 1'b0;
    end
    coef_valid_target = 4'h0;
    merge_low = 0;
    merge_high = 0;
    hits_out = 0;
    responses.delete();
    response_cycle.delete();
  endfunction

  // Coefficient commands
  // A hit sees a prefix of its lane's commands. The prefix can only
  // grow from one hit to the next, and a hit taken after a fence sees at
  // least every command issued before the fence.
  function automatic void add_coef_command(input int k, input int pixel,
                                           input logic [63:0] energy, input logic [63:0] walk);
    command_t command;
    command.is_flag = 1'b0;
    command.flag = 1'b0;
    command.pixel = pixel;
    command.energy_coef = energy;
    command.walk_coef = walk;
    commands[k].push_back(command);
  endfunction

  function automatic void add_flag_command(input int k, input bit flag);
    command_t command;
    command.is_flag = 1'b1;
    command.flag = flag;
    command.pixel = 0;
    command.energy_coef = '0;
    command.walk_coef = '0;
    commands[k].push_back(command);
  endfunction

  function automatic longint command_count(input int k);
    return command_base[k] + longint'(commands[k].size());
  endfunction

  function automatic void view_coef(input int k, input int pixel, input longint view,
                                    output logic [63:0] energy, output logic [63:0] walk,
                                    output bit flag, output bit known);
    command_t command;
    energy = energy_coef[k][pixel];
    walk = walk_coef[k][pixel];
    known = coef_known[k][pixel];
    flag = coef_flag[k];
    for (int i = 0; i < int'(view - command_base[k]); i++) begin
      command = commands[k][i];
      if (command.is_flag) begin
        flag = command.flag;
      end else if (command.pixel == pixel) begin
        energy = command.energy_coef;
        walk = command.walk_coef;
        known = 1'b1;
      end
    end
  endfunction

  function automatic void fold_commands(input int k);
    command_t command;
    while (command_base[k] < view_floor[k] && commands[k].size() > 0) begin
      command = commands[k].pop_front();
      if (command.is_flag) begin
        coef_flag[k] = command.flag;
      end else begin
        energy_coef[k][command.pixel] = command.energy_coef;
        walk_coef[k][command.pixel] = command.walk_coef;
        coef_known[k][command.pixel] = 1'b1;
      end
      command_base[k]++;
    end
  endfunction

  function automatic void settle_commands(input int k);
    view_floor[k] = command_count(k);
    fold_commands(k);
  endfunction

  function automatic logic [63:0] hit_fields(input int k, input int pixel, input logic [31:0] corrected,
                                             input logic [13:0] energy, input logic [4:0] flags);
    return {1'b1, 2'(k), 10'(pixel), corrected, energy, flags};
  endfunction

  function automatic string hit_text(input logic [63:0] hit);
    string text;
    text = $sformatf("lane %0d pixel %0d time %08h E %0d flags %05b",
                     hit[62:61], hit[60:51], hit[50:19], hit[18:5], hit[4:0]);
    if (!hit[63])
      text = {text, " (not present)"};
    return text;
  endfunction

  // Undecided words
  // A link reset leaves the words between the last hit that came out and
  // the first hit that did not undecided: some prefix of them was
  // processed and the rest discarded. Each prefix gives a tracker epoch,
  // and the first hit after the reset tells which prefixes remain.
  function automatic bit take_choices(inout choice_t pending [$], input bit any_epoch, input logic [14:0] epoch,
                                      inout int error_low, inout int error_high,
                                      inout int discard_low, inout int discard_high);
    int errors_min;
    int errors_max;
    int discards_min;
    int discards_max;
    bit found;
    if (pending.size() == 0)
      return 1'b1;
    found = 1'b0;
    errors_min = 0;
    errors_max = 0;
    discards_min = 0;
    discards_max = 0;
    foreach (pending[i])
      if (any_epoch || !pending[i].known || pending[i].epoch == epoch) begin
        if (!found || pending[i].errors < errors_min)
          errors_min = pending[i].errors;
        if (!found || pending[i].errors > errors_max)
          errors_max = pending[i].errors;
        if (!found || pending[i].discards < discards_min)
          discards_min = pending[i].discards;
        if (!found || pending[i].discards > discards_max)
          discards_max = pending[i].discards;
        found = 1'b1;
      end
    if (!found)
      return 1'b0;
    error_low += errors_min;
    error_high += errors_max;
    discard_low += discards_min;
    discard_high += discards_max;
    pending.delete();
    return 1'b1;
  endfunction

  function automatic bit choice_fits(input choice_t pending [$], input logic [14:0] epoch);
    if (pending.size() == 0)
      return 1'b1;
    foreach (pending[i])
      if (!pending[i].known || pending[i].epoch == epoch)
        return 1'b1;
    return 1'b0;
  endfunction

  // Snapshot of the tracker ahead of an undecided word, which is then
  // taken as processed
  function automatic void add_undecided(inout tracker_t state, inout choice_t pending [$],
                                        inout choice_t undecided [$], inout int run_errors,
                                        input sent_word_t entry, inout int error_low, inout int error_high,
                                        inout int discard_low, inout int discard_high);
    choice_t choice;
    if (undecided.size() == 0)
      void'(take_choices(pending, 1'b1, '0, error_low, error_high, discard_low, discard_high));
    choice.epoch = state.epoch;
    choice.known = state.known;
    choice.errors = run_errors;
    choice.discards = 0;
    undecided.push_back(choice);
    if (entry.word[39:38] == KIND_EPOCH)
      track_epoch_word(state, entry.word[37:23], entry.taken_edge);
    else
      run_errors++;
  endfunction

  // A later word from before the reset was processed, so every undecided
  // word was too.
  function automatic void keep_undecided(inout choice_t undecided [$], inout int run_errors,
                                         inout int error_low, inout int error_high);
    error_low += run_errors;
    error_high += run_errors;
    run_errors = 0;
    undecided.delete();
  endfunction

  // At the end of the reset's block the undecided words become choices.
  // When every choice gives the same epoch, the counts are settled as
  // ranges at once.
  function automatic void close_undecided(inout tracker_t state, inout choice_t pending [$],
                                          inout choice_t undecided [$], inout int run_errors,
                                          inout int error_low, inout int error_high,
                                          inout int discard_low, inout int discard_high);
    choice_t choice;
    bit same;
    if (undecided.size() == 0)
      return;
    for (int m = 0; m < undecided.size(); m++)
      undecided[m].discards = undecided.size() - m;
    choice.epoch = state.epoch;
    choice.known = state.known;
    choice.errors = run_errors;
    choice.discards = 0;
    undecided.push_back(choice);
    same = 1'b1;
    foreach (undecided[m])
      if (!undecided[m].known || undecided[m].epoch != state.epoch)
        same = 1'b0;
    pending = undecided;
    if (same)
      void'(take_choices(pending, 1'b1, '0, error_low, error_high, discard_low, discard_high));
    else
      state.known = 1'b0;
    undecided.delete();
    run_errors = 0;
  endfunction

  function automatic void settle_choices(input int k);
    void'(take_choices(choices[k], 1'b1, '0, errors_low[k], errors_high[k], discards_low[k], discards_high[k]));
  endfunction

  // Replays words 0 to j of a lane's queue with words p to q-1 dropped at
  // the FIFO, and compares the prediction for word j with the hit seen.
  // Skipped hits outside the dropped run were processed but did not reach
  // the output (merge discards), and their OVF marks are unknown. A drop
  // mark counts whether its word was processed or discarded.
  function automatic bit simulate(input int k, input int j, input int p, input int q,
                                  input logic [63:0] got, input bit commit,
                                  output logic [63:0] expected);
    tracker_t    state;
    sent_word_t  entry;
    choice_t     pending [$];
    choice_t     undecided [$];
    logic [39:0] word;
    logic [14:0] epoch;
    logic [14:0] found_epoch;
    logic [11:0] coarse;
    logic [31:0] stamp;
    logic [63:0] energy_word_view;
    logic [63:0] walk_word_view;
    logic [13:0] energy;
    logic [31:0] corrected;
    logic [31:0] walk;
    logic [31:0] matched_walk;
    logic [63:0] mask;
    logic [4:0]  flags;
    bit ovf;
    bit ovf_free;
    bit epoch_dropped;
    bit flag_epoch;
    bit flag_late;
    bit lost_now;
    bit flag;
    bit known;
    bit range;
    bit epoch_free;
    bit expired;
    int lost;
    int error_low;
    int error_high;
    int discard_low;
    int discard_high;
    int run_errors;
    int loose;
    int pixel;
    longint first_view;
    longint low_view;

    state = tracker[k];
    pending = choices[k];
    ovf = ovf_pending[k];
    ovf_free = 1'b0;
    epoch_dropped = 1'b0;
    lost = 0;
    error_low = 0;
    error_high = 0;
    discard_low = 0;
    discard_high = 0;
    run_errors = 0;
    loose = 0;
    expected = '0;

    for (int i = 0; i <= j; i++) begin
      entry = sent[k][i];
      if (i == q && q > p) begin
        ovf = 1'b1;
        if (epoch_dropped && state.locked)
          lost++;
        if (epoch_dropped)
          state.locked = 1'b0;
      end
      if (entry.drop_marked && !(i >= p && i < q))
        ovf = 1'b1;
      if (i == j)
        break;
      if (entry.marker) begin
        state.locked = 1'b0;
        if (entry.link_reset)
          close_undecided(state, pending, undecided, run_errors, error_low, error_high, discard_low, discard_high);
        continue;
      end
      word = entry.word;
      if (i >= p && i < q) begin
        if (entry.skip != SKIP_DROP)
          return 1'b0;
        if (word[39:38] == KIND_EPOCH)
          epoch_dropped = 1'b1;
        continue;
      end
      if (entry.flushed) begin
        if (!entry.optional)
          discard_low++;
        discard_high++;
        continue;
      end
      if (entry.optional)
        continue;
      if (entry.discardable && word[39:38] != KIND_HIT) begin
        add_undecided(state, pending, undecided, run_errors, entry, error_low, error_high, discard_low, discard_high);
        continue;
      end
      if (entry.discardable)
        keep_undecided(undecided, run_errors, error_low, error_high);
      if (word[39:38] == KIND_EPOCH) begin
        void'(take_choices(pending, 1'b1, '0, error_low, error_high, discard_low, discard_high));
        track_epoch_word(state, word[37:23], entry.taken_edge);
        continue;
      end
      if (word[39:38] != KIND_HIT) begin
        error_low++;
        error_high++;
        continue;
      end
      if (entry.skip != SKIP_LOOSE)
        return 1'b0;
      track_hit(state, from_gray(word[27:16]), entry.taken_edge, epoch, flag_epoch, flag_late, lost_now);
      lost += int'(lost_now);
      ovf = 1'b0;
      ovf_free = 1'b1;
      loose++;
    end

    entry = sent[k][j];
    if (entry.flushed)
      return 1'b0;
    if (entry.discardable)
      keep_undecided(undecided, run_errors, error_low, error_high);
    word = entry.word;
    pixel = int'(word[37:28]);
    coarse = from_gray(word[27:16]);
    epoch_free = !state.known;
    expired = state.locked && state.fresh && !in_late_window(state, entry.taken_edge) && coarse >= 12'd3072;
    track_hit(state, coarse, entry.taken_edge, epoch, flag_epoch, flag_late, lost_now);
    lost += int'(lost_now);
    stamp = {epoch, coarse, word[15:11]};

    mask = '1;
    if (ovf_free)
      mask[0] = 1'b0;
    if (epoch_free)
      mask[50:19] = '0;

    first_view = -1;
    matched_walk = '0;
    found_epoch = '0;
    low_view = entry.min_view > view_floor[k] ? entry.min_view : view_floor[k];
    for (longint view = low_view; view <= command_count(k); view++) begin
      view_coef(k, pixel, view, energy_word_view, walk_word_view, flag, known);
      if (!known)
        continue;
      calibrate(word[10:0], stamp, energy_word_view, walk_word_view, energy, corrected, walk, range);
      flags = {flag_late, range, !flag, flag_epoch, ovf};
      if (view == low_view || expected == '0)
        expected = hit_fields(k, pixel, corrected, energy, flags);
      if ((got & mask) == (hit_fields(k, pixel, corrected, energy, flags) & mask)
          && (!epoch_free || (((got[50:19] + walk) & 32'h1FFFF) == 32'(stamp[16:0])
                              && choice_fits(pending, 15'((got[50:19] + walk) >> 17))))) begin
        first_view = view;
        matched_walk = walk;
        found_epoch = 15'((got[50:19] + walk) >> 17);
        break;
      end
    end

    if (first_view < 0)
      return 1'b0;
    if (!commit)
      return 1'b1;

    if (epoch_free) begin
      void'(take_choices(pending, 1'b0, found_epoch, error_low, error_high, discard_low, discard_high));
      state.epoch = found_epoch;
      state.known = 1'b1;
    end
    for (int i = 0; i <= j; i++) begin
      entry = sent[k].pop_front();
      if (entry.counted)
        must_pending[k]--;
    end
    tracker[k] = state;
    choices[k] = pending;
    ovf_pending[k] = 1'b0;
    drops_low[k] += q - p;
    drops_high[k] += q - p;
    written_words[k] -= q - p;
    lost_low[k] += lost;
    lost_high[k] += lost;
    errors_low[k] += error_low;
    errors_high[k] += error_high;
    discards_low[k] += discard_low;
    discards_high[k] += discard_high;
    window_expired[k] += int'(expired);
    loose_skipped += loose;
    if (first_view > view_floor[k])
      view_floor[k] = first_view;
    fold_commands(k);

    hits_matched[k]++;
    for (int i = int'(first_view - command_base[k]); i < commands[k].size(); i++)
      if (i >= 0 && !commands[k][i].is_flag && commands[k][i].pixel == pixel) begin
        superseded_hits++;
        break;
      end
    for (int f = 0; f < 5; f++)
      if (got[f])
        flag_seen[k][f]++;
    last_taken_cycle = entry.taken_cycle;
    last_out_cycle = core_cycle;
    check_vector(k, pixel, got);
    return 1'b1;
  endfunction

  function automatic bit droppable_word(input sent_word_t entry);
    return !entry.marker && entry.skip == SKIP_DROP && entry.word[39:38] != KIND_HIT;
  endfunction

  // Tries to explain a hit as queue word j, first without drops, then
  // with every dropped run that covers the skipped hits, shortest first.
  function automatic bit try_candidate(input int k, input int j, input logic [63:0] got);
    logic [63:0] expected;
    int first_hit;
    int last_hit;
    int low;
    int drop_start;
    int drop_end;
    bit droppable;
    bit found;

    first_hit = -1;
    last_hit = -1;
    droppable = 1'b0;
    for (int i = 0; i <= j; i++) begin
      if (sent[k][i].skip == SKIP_DROP)
        droppable = 1'b1;
      if (i < j && !sent[k][i].marker && !sent[k][i].optional
          && sent[k][i].word[39:38] == KIND_HIT && sent[k][i].skip == SKIP_DROP) begin
        if (first_hit < 0)
          first_hit = i;
        last_hit = i;
      end
    end

    drop_start = 0;
    drop_end = 0;
    found = first_hit < 0 && simulate(k, j, 0, 0, got, 1'b0, expected);
    if (!found && droppable && first_hit >= 0) begin
      low = first_hit;
      while (low > 0 && droppable_word(sent[k][low - 1]))
        low--;
      for (int q = last_hit + 1; q <= j && !found; q++) begin
        if (q > last_hit + 1 && !droppable_word(sent[k][q - 1]))
          break;
        for (int p = first_hit; p >= low && !found; p--)
          if (simulate(k, j, p, q, got, 1'b0, expected)) begin
            found = 1'b1;
            drop_start = p;
            drop_end = q;
          end
      end
    end else if (!found && droppable) begin
      for (int p = j - 1; p >= 0 && droppable_word(sent[k][p]) && !found; p--)
        for (int q = p + 1; q <= j && !found; q++)
          if (simulate(k, j, p, q, got, 1'b0, expected)) begin
            found = 1'b1;
            drop_start = p;
            drop_end = q;
          end
    end
    return found && simulate(k, j, drop_start, drop_end, got, 1'b1, expected);
  endfunction

  function automatic bit explain(input int k, input logic [63:0] got);
    int count;
    count = sent[k].size() < SEARCH_LIMIT ? sent[k].size() : SEARCH_LIMIT;
    for (int j = 0; j < count; j++) begin
      if (sent[k][j].marker || sent[k][j].word[39:38] != KIND_HIT)
        continue;
      if (sent[k][j].flushed)
        return 1'b0;
      if (sent[k][j].word[37:28] == got[60:51] && try_candidate(k, j, got))
        return 1'b1;
      if (sent[k][j].discardable || !(sent[k][j].optional || sent[k][j].skip != SKIP_NONE))
        return 1'b0;
    end
    return 1'b0;
  endfunction

  // Everything ahead of a link reset marker that did not come out was
  // discarded. Non-hit words before the first discarded hit may have been
  // processed instead, and become the choices of the reset.
  function automatic void discard_to_marker(input int k);
    sent_word_t entry;
    choice_t undecided [$];
    bit hit_seen;
    int run_errors;
    hit_seen = 1'b0;
    run_errors = 0;
    while (sent[k].size() > 0 && !(sent[k][0].marker && sent[k][0].link_reset)) begin
      entry = sent[k].pop_front();
      if (entry.counted)
        must_pending[k]--;
      if (entry.drop_marked)
        ovf_pending[k] = 1'b1;
      if (entry.marker) begin
        tracker[k].locked = 1'b0;
        continue;
      end
      if (entry.flushed || entry.optional) begin
        if (!entry.optional)
          discards_low[k]++;
        discards_high[k]++;
        if (entry.optional && !hit_seen && entry.word[39:38] != KIND_HIT && entry.word[39:38] != KIND_EPOCH)
          errors_high[k]++;
        continue;
      end
      if (entry.word[39:38] == KIND_HIT)
        hit_seen = 1'b1;
      if (hit_seen) begin
        discards_low[k]++;
        discards_high[k]++;
      end else begin
        add_undecided(tracker[k], choices[k], undecided, run_errors, entry, errors_low[k], errors_high[k],
                      discards_low[k], discards_high[k]);
      end
    end
    if (sent[k].size() > 0) begin
      void'(sent[k].pop_front());
      tracker[k].locked = 1'b0;
    end
    close_undecided(tracker[k], choices[k], undecided, run_errors, errors_low[k], errors_high[k],
                    discards_low[k], discards_high[k]);
  endfunction

  function automatic string expected_text(input int k);
    logic [63:0] expected;
    for (int j = 0; j < sent[k].size(); j++) begin
      if (sent[k][j].marker || sent[k][j].word[39:38] != KIND_HIT)
        continue;
      void'(simulate(k, j, 0, 0, '0, 1'b0, expected));
      if (expected == '0)
        return $sformatf("queue word %0d, pixel %0d, has no known coefficients", j, sent[k][j].word[37:28]);
      return $sformatf("%s (queue word %0d of %0d)", hit_text(expected), j, sent[k].size());
    end
    return "nothing outstanding";
  endfunction

  function automatic void check_hit(input logic [63:0] got);
    int k;
    k = int'(got[62:61]);
    hits_out++;

    // One block of discarded words for each link reset ahead of the hit
    forever begin
      if (explain(k, got))
        return;
      if (sent[k].size() == 0 || !sent[k][0].discardable)
        break;
      discard_to_marker(k);
    end
    fail($sformatf("unexpected hit: %s, expected %s", hit_text(got), expected_text(k)));
  endfunction

  function automatic void close_lane(input int k);
    sent_word_t entry;
    int lost_hits;
    lost_hits = 0;
    while (sent[k].size() > 0) begin
      if (sent[k][0].discardable) begin
        discard_to_marker(k);
        continue;
      end
      entry = sent[k].pop_front();
      if (entry.counted)
        must_pending[k]--;
      if (entry.marker) begin
        tracker[k].locked = 1'b0;
      end else if (entry.optional) begin
        continue;
      end else if (entry.word[39:38] == KIND_EPOCH) begin
        settle_choices(k);
        track_epoch_word(tracker[k], entry.word[37:23], entry.taken_edge);
      end else if (entry.word[39:38] == KIND_HIT) begin
        if (lost_hits < 5)
          fail($sformatf("lane %0d: hit never came out (pixel %0d, word %010h)", k,
                         entry.word[37:28], entry.word));
        lost_hits++;
      end else begin
        errors_low[k]++;
        errors_high[k]++;
      end
    end
    if (lost_hits >= 5)
      fail($sformatf("lane %0d: %0d hits never came out", k, lost_hits));
    settle_choices(k);
  endfunction

  function automatic void check_vector(input int k, input int pixel, input logic [63:0] got);
    logic [255:0] vector;
    if (vector_of[k][pixel] < 0)
      return;
    vector = vectors[vector_of[k][pixel]];
    vector_checked++;
    if (got[18:5] != vector[77:64] || got[50:19] != vector[63:32] || got[3] != vector[19])
      fail($sformatf("vector %0d on lane %0d: got E %0d time %08h RANGE %0d, file has E %0d time %08h RANGE %0d",
                     vector_of[k][pixel], k, got[18:5], got[50:19], got[3],
                     vector[79:64], vector[63:32], vector[19]));
  endfunction

  // Output port
  function automatic void take_beat(input logic [127:0] beat);
    if (!beat[63]) begin
      fail($sformatf("beat without a hit in slot 0: %032h", beat));
      return;
    end
    if (trace)
      $display("%0.3f ns: beat %032h", $realtime, beat);
    check_hit(beat[63:0]);
    if (window_open)
      window_hits++;
    last_beat_single = !beat[127];
    if (beat[127]) begin
      check_hit(beat[127:64]);
      if (window_open)
        window_hits++;
    end else begin
      single_beats++;
      if (beat[127:64] != '0)
        fail($sformatf("slot 1 not present but not zero: %016h", beat[127:64]));
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    last_core_edge = $realtime;
    if (core_rst_n !== 1'b1) begin
      if (reset_seen && (out_valid !== 1'b0 || cfg_out_valid !== 1'b0))
        fail("an output valid is not low during core reset");
      if (reset_seen && cfg_in_valid && cfg_in_ready !== 1'b0)
        fail("a configuration word was taken during core reset");
      out_waiting = 1'b0;
      cfg_waiting = 1'b0;
    end else if (reset_seen) begin
      if (out_valid !== 1'b1 && out_valid !== 1'b0)
        fail("out_valid is unknown");
      if (cfg_out_valid !== 1'b1 && cfg_out_valid !== 1'b0)
        fail("cfg_out_valid is unknown");
      if (out_waiting && (out_valid !== 1'b1 || out_data !== out_held))
        fail($sformatf("output beat withdrawn or changed before it was taken: %032h", out_held));
      if (cfg_waiting && (cfg_out_valid !== 1'b1 || cfg_out_data !== cfg_held))
        fail($sformatf("response word withdrawn or changed before it was taken: %08h", cfg_held));
      if (out_valid === 1'b1 && out_ready)
        take_beat(out_data);
      if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
        responses.push_back(cfg_out_data);
        response_cycle.push_back(core_cycle);
        if (trace)
          $display("%0.3f ns: cfg_out %08h", $realtime, cfg_out_data);
      end
      out_waiting = out_valid === 1'b1 && !out_ready;
      out_held = out_data;
      cfg_waiting = cfg_out_valid === 1'b1 && !cfg_out_ready;
      cfg_held = cfg_out_data;
    end
  end

  // Valid timing against ready
  always @(out_valid)
    if (valid_timing_check && core_rst_n === 1'b1 && $realtime != last_core_edge)
      fail("out_valid changed between clock edges");

  always @(cfg_out_valid)
    if (valid_timing_check && core_rst_n === 1'b1 && $realtime != last_core_edge)
      fail("cfg_out_valid changed between clock edges");

  // Ready changes 2.1 ns after the edge. A valid that followed ready
  // combinationally would move between edges.
  always @(posedge core_clk) begin
    if (out_ready_random) begin
      #2.1;
      if (out_ready_burst > 0) begin
        out_ready_burst--;
        out_ready = 1'b0;
      end else if (random_range(0, 1999) == 0) begin
        out_ready_burst = random_range(50, 150);
        out_ready = 1'b0;
      end else begin
        out_ready = random_range(0, 99) < out_ready_percent;
      end
    end
  end

  // One ready cycle in every out_ready_every
  always @(posedge core_clk)
    if (out_ready_every > 0) begin
      #2.1;
      out_ready = out_ready_phase == 0;
      out_ready_phase = (out_ready_phase + 1) % out_ready_every;
    end

  always @(posedge core_clk)
    if (cfg_ready_random) begin
      #1.3;
      cfg_out_ready = random_range(0, 1) == 1;
    end

  // Configuration port
  // Test code resumes just after a core edge, because what it drives must
  // never change at an edge.
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic cfg_put(input logic [31:0] word);
    cfg_in_data = word;
    cfg_in_valid = 1'b1;
    do
      @(posedge core_clk);
    while (cfg_in_ready !== 1'b1);
    cfg_taken_cycle = core_cycle;
    #(DRIVE_DELAY);
    cfg_in_valid = 1'b0;
    if (trace)
      $display("%0.3f ns: cfg_in %08h", $realtime, word);
  endtask

  function automatic logic [31:0] packet_header(input logic [3:0] kind, input logic [3:0] length,
                                                input logic [15:0] argument);
    return {8'hA5, kind, length, argument};
  endfunction

  function automatic logic [31:0] packet_check(input logic [31:0] header, input logic [31:0] data [$]);
    logic [31:0] check;
    check = header;
    foreach (data[i])
      check ^= data[i];
    return ~check;
  endfunction

  task automatic cfg_packet(input logic [3:0] kind, input logic [3:0] length, input logic [15:0] argument,
                            input logic [31:0] data [$], input logic [31:0] check_flip = 32'd0);
    logic [31:0] header;
    header = packet_header(kind, length, argument);
    cfg_put(header);
    foreach (data[i])
      cfg_put(data[i]);
    cfg_put(packet_check(header, data) ^ check_flip);
  endtask

  task automatic wait_responses(input int count, input int timeout);
    int waited;
    waited = 0;
    while (responses.size() < count && waited < timeout) begin
      cycles(1);
      waited++;
    end
    if (responses.size() < count)
      fail($sformatf("no response after %0d cycles", timeout));
  endtask

  task automatic expect_read(input logic [7:0] address, output logic [31:0] value);
    logic [31:0] header;
    value = '0;
    wait_responses(1, 3000);
    if (responses.size() == 0)
      return;
    header = responses.pop_front();
    void'(response_cycle.pop_front());
    if (header != {8'h5A, 4'd3, 4'd1, 8'h00, address}) begin
      fail($sformatf("read of register %02h answered with %08h", address, header));
      return;
    end
    wait_responses(1, 100);
    if (responses.size() == 0)
      return;
    value = responses.pop_front();
    void'(response_cycle.pop_front());
  endtask

  task automatic expect_error(input logic [15:0] code, input string what);
    logic [31:0] header;
    wait_responses(1, 3000);
    if (responses.size() == 0)
      return;
    header = responses.pop_front();
    void'(response_cycle.pop_front());
    if (header != {8'h5A, 4'd14, 4'd0, code})
      fail($sformatf("%s: expected error %0d, got response %08h", what, code, header));
  endtask

  task automatic expect_silence(input int count, input string what);
    cycles(count);
    if (responses.size() != 0) begin
      fail($sformatf("%s: unexpected response %08h", what, responses[0]));
      responses.delete();
      response_cycle.delete();
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic [31:0] none [$];
    cfg_packet(PKT_READ, 4'd0, {8'h00, address}, none);
    expect_read(address, value);
  endtask

  task automatic check_reg(input logic [7:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
  endtask

  // A write changes the bench's view of the lanes when its check word is
  // taken. Tests change an enable only while no link word is in flight.
  function automatic void register_written(input logic [7:0] address, input logic [31:0] value);
    if (address == REG_CTRL) begin
      for (int k = 0; k < 4; k++) begin
        if (lane_on[k] && !value[k])
          push_marker(k, 1'b0);
        lane_on[k] = value[k];
      end
    end else if (address == REG_COEF_VALID) begin
      coef_valid_target = value[3:0];
      for (int k = 0; k < 4; k++)
        add_flag_command(k, value[k]);
    end
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data [$];
    data.push_back(value);
    cfg_packet(PKT_WRITE, 4'd1, {8'h00, address}, data);
    register_written(address, value);
  endtask

  function automatic logic [15:0] coef_argument(input int k, input int pixel);
    return {4'd0, 2'(k), 10'(pixel)};
  endfunction

  task automatic coef_write(input int k, input int pixel, input logic [63:0] energy, input logic [63:0] walk);
    logic [31:0] data [$];
    data.push_back(energy[31:0]);
    data.push_back(energy[63:32]);
    data.push_back(walk[31:0]);
    data.push_back(walk[63:32]);
    cfg_packet(PKT_COEF, 4'd4, coef_argument(k, pixel), data);
    add_coef_command(k, pixel, energy, walk);
  endtask

  task automatic coef_write_random(input int k, input int pixel);
    logic [63:0] energy;
    logic [63:0] walk;
    random_coefficients(energy, walk);
    coef_write(k, pixel, energy, walk);
  endtask

  // The decoder takes no word while a lane command waits for its credit.
  // Once the read header after a COEF_VALID write is taken, every lane has
  // returned the credit of each command sent before that write.
  task automatic fence();
    longint earlier [4];
    logic [31:0] header;
    logic [31:0] value;
    for (int k = 0; k < 4; k++)
      earlier[k] = command_count(k);
    reg_write(REG_COEF_VALID, {28'd0, coef_valid_target});
    header = packet_header(PKT_READ, 4'd0, {8'h00, REG_ID});
    cfg_put(header);
    for (int k = 0; k < 4; k++)
      if (earlier[k] > firm_view[k])
        firm_view[k] = earlier[k];
    cfg_put(~header);
    expect_read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %08h", value));
  endtask

  task automatic bist_command();
    logic [31:0] data [$];
    data.push_back(BIST_KEY);
    cfg_packet(PKT_BIST, 4'd1, 16'd0, data);
  endtask

  // STATUS is read back to back from shortly before the march can end. A
  // read answered before MARCH_CYCLES must not show done, and a read
  // answered after MARCH_LIMIT must.
  task automatic bist_wait(input longint start, output logic [31:0] status);
    longint last_busy;
    status = '0;
    last_busy = start;
    if (core_cycle < start + MARCH_CYCLES - 300)
      cycles(int'(start + MARCH_CYCLES - 300 - core_cycle));
    while (core_cycle < start + MARCH_LIMIT + 200) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_DONE])
        break;
      last_busy = core_cycle;
    end
    if (!status[STATUS_DONE]) begin
      fail($sformatf("BIST not done %0d cycles after the start, STATUS %08h", core_cycle - start, status));
      return;
    end
    $display("BIST done between %0d and %0d cycles after the start", last_busy - start, core_cycle - start);
    if (core_cycle < start + MARCH_CYCLES)
      fail($sformatf("BIST done after only %0d cycles, the march takes %0d", core_cycle - start, MARCH_CYCLES));
    if (last_busy > start + MARCH_LIMIT)
      fail($sformatf("BIST still running %0d cycles after the start", last_busy - start));
  endtask

  // Counters
  function automatic int saturate(input int value);
    return value > 65535 ? 65535 : value;
  endfunction

  task automatic check_range(input logic [7:0] address, input longint low, input longint high, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
  endtask

  task automatic check_lane_counters(input int k);
    settle_choices(k);
    check_range(REG_DROPS + 8'(k), saturate(drops_low[k]), saturate(drops_high[k]), $sformatf("DROPS[%0d]", k));
    check_range(REG_ERR_WORDS + 8'(k), saturate(errors_low[k]), saturate(errors_high[k]),
                $sformatf("ERR_WORDS[%0d]", k));
    check_range(REG_DISCARDS + 8'(k), saturate(discards_low[k]), saturate(discards_high[k]),
                $sformatf("DISCARDS[%0d]", k));
    check_range(REG_EPOCH_LOST + 8'(k), saturate(lost_low[k]), saturate(lost_high[k]),
                $sformatf("EPOCH_LOST[%0d]", k));
  endtask

  task automatic check_counters();
    for (int k = 0; k < 4; k++)
      check_lane_counters(k);
    check_range(REG_OUT_HITS, hits_out & 32'hFFFF_FFFF, hits_out & 32'hFFFF_FFFF, "OUT_HITS");
    check_range(REG_MERGE_DISCARDS, merge_low, merge_high, "MERGE_DISCARDS");
  endtask

  // Waits until every hit that must come out has come out, then a while
  // longer to catch a late or repeated hit.
  task automatic drain(input int timeout);
    int waited;
    int pending;
    waited = 0;
    do begin
      pending = 0;
      for (int k = 0; k < 4; k++)
        pending += must_pending[k] + link_queue[k].size();
      if (pending == 0)
        break;
      cycles(1);
      waited++;
    end while (waited < timeout);
    if (pending != 0)
      fail($sformatf("%0d hits or words still outstanding after %0d cycles", pending, timeout));
    cycles(120);
    for (int k = 0; k < 4; k++)
      close_lane(k);
  endtask

  // Resets
  task automatic power_on();
    #1;
    core_rst_n = 1'b0;
    link_rst_n = 4'h0;
    reset_seen = 1'b1;
    expect_core_reset();
    cycles(6);
    #2;
    link_rst_n = 4'hF;
    cycles(4);
    #3;
    core_rst_n = 1'b1;
    cycles(4);
  endtask

  // Picks pixels in both bank pairs and loads random coefficients, lane
  // after lane to overlap the lane credits.
  task automatic load_pixels(input int count);
    int pixel;
    bit taken [1024];
    for (int k = 0; k < 4; k++) begin
      pixels[k].delete();
      hot[k].delete();
      foreach (taken[p])
        taken[p] = 1'b0;
      for (int i = 0; i < count; i++) begin
        do
          pixel = i < count / 2 ? random_range(0, 511) : random_range(512, 1023);
        while (taken[pixel]);
        taken[pixel] = 1'b1;
        pixels[k].push_back(pixel);
      end
    end
    for (int i = 0; i < count; i++)
      for (int k = 0; k < 4; k++)
        coef_write_random(k, pixels[k][i]);
  endtask

  task automatic bring_up(input int pixel_count);
    power_on();
    check_reg(REG_ID, ID_VALUE);
    reg_write(REG_CTRL, 32'h0000_000F);
    load_pixels(pixel_count);
    coef_valid_target = 4'hF;
    fence();
  endtask

  // Lane latency
  // We count core edges from the first one after the link edge that takes
  // a lone hit to the edge that loads it into out_data, and subtract the
  // seven edges that the top spends at the least: two for the write
  // pointer synchronizer, the top-side hit register, the buffer write, the
  // buffer read, the SRAM output register and the output register. Any
  // further stage of the top makes the figure an overestimate.
  localparam int TOP_FIXED_EDGES = 7;

  task automatic measure_latency(input int k, output int port_edges, output int lane_edges);
    int earlier;
    int waited;
    earlier = hits_matched[k];
    link_send(k, hit_word(any_pixel(k), stamp_of(3, 1500 + k, 7), 600));
    waited = 0;
    while (hits_matched[k] == earlier && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (hits_matched[k] == earlier)
      fail($sformatf("lone hit on lane %0d did not come out", k));
    port_edges = int'(last_out_cycle - last_taken_cycle) - 2;
    lane_edges = port_edges - TOP_FIXED_EDGES;
    cycles(20);
  endtask

  // Tests

  task automatic run_workload();
    int port_edges [4];
    int lane_edges [4];
    int worst;
    real mhits;

    bring_up(16);

    worst = 0;
    for (int k = 0; k < 4; k++) begin
      measure_latency(k, port_edges[k], lane_edges[k]);
      if (lane_edges[k] > worst)
        worst = lane_edges[k];
    end
    $display("link pin to out_data: %0d %0d %0d %0d core edges", port_edges[0], port_edges[1],
             port_edges[2], port_edges[3]);
    $display("FIGURE lane_latency_cycles %0d", worst);

    for (int k = 0; k < 4; k++) begin
      time_step[k] = 20 * 32 + 7;
      jitter[k] = 30 * 32;
      epoch_fill[k] = 1'b1;
      traffic_start(k, TRAFFIC_CEILING);
    end
    out_ready = 1'b0;
    #2000;
    cycles(1);
    out_ready = 1'b1;
    #1000;
    window_open = 1'b1;
    #10000;
    window_open = 1'b0;
    traffic_stop();
    cycles(1);
    drain(8000);

    mhits = real'(window_hits) / 10.0;
    $display("FIGURE output_mhits %0.2f", mhits);
    if (mhits < 240.0)
      fail($sformatf("output carried %0.2f Mhit/s over the window, below 240", mhits));
    check_counters();
  endtask

  task automatic run_coef_update();
    logic [31:0] data [$];
    logic [63:0] energy;
    logic [63:0] walk;
    logic [3:0] pattern;
    int checked;
    int hits;
    int flagged;
    int earlier_hits [4];
    int earlier_coef [4];
    bit coef_window [4];

    bring_up(8);
    for (int k = 0; k < 4; k++) begin
      hot[k].push_back(pixels[k][0]);
      hot[k].push_back(pixels[k][5]);
      hot[k].push_back(pixels[k][7]);
      hot_percent[k] = 60;
      time_step[k] = 13 * 32 + 3;
      jitter[k] = 20 * 32;
      epoch_fill[k] = 1'b1;
      traffic_start(k, TRAFFIC_CEILING);
    end
    out_ready_percent = 90;
    out_ready_random = 1'b1;
    #1000;
    cycles(1);

    // Hot pixel updates in traffic
    for (int i = 0; i < 3; i++)
      for (int k = 0; k < 4; k++)
        coef_write_random(k, hot[k][i]);
    fence();
    #1500;
    cycles(1);

    // Flag clear, write, flag set
    for (int k = 0; k < 4; k++)
      coef_window[k] = flag_seen[k][2] != 0;
    reg_write(REG_COEF_VALID, 32'h0000_000A);
    coef_write_random(0, hot[0][0]);
    coef_write_random(2, hot[2][1]);
    reg_write(REG_COEF_VALID, 32'h0000_000F);
    fence();
    #1500;
    cycles(1);
    if (coef_window[0] || coef_window[2])
      fail("hits were flagged COEF while every coefficient-valid flag was set");
    if (flag_seen[0][2] == 0 || flag_seen[2][2] == 0)
      fail("no hit on lane 0 or 2 was flagged COEF while its flag was clear");
    if (flag_seen[1][2] != 0 || flag_seen[3][2] != 0)
      fail("hits on lanes 1 and 3 were flagged COEF");

    // Back-to-back writes to one pixel
    coef_write_random(1, hot[1][2]);
    coef_write_random(1, hot[1][2]);
    coef_write_random(3, hot[3][0]);
    coef_write_random(3, hot[3][0]);
    fence();
    #1000;
    traffic_stop();
    out_ready_random = 1'b0;
    cycles(1);
    out_ready = 1'b1;
    drain(6000);

    checked = 0;
    for (int k = 0; k < 4; k++)
      checked += hits_matched[k];
    $display("coef_update: %0d hits checked, %0d of them used words that a queued write replaced",
             checked, superseded_hits);
    if (superseded_hits == 0)
      fail("no hit overlapped a coefficient write");
    check_counters();

    // Three writes in a row to hot pixels of one lane, the second and third
    // each waiting for the credit of the write ahead. A credit that comes
    // back before its write is complete lets the next write's words reach a
    // pixel still being written. Four link cycles are six core cycles, so
    // six offsets from the gap in the link's hit pattern start the first
    // write at every phase of that pattern. The ID read is answered only
    // after the last write has left the decoder.
    for (int k = 0; k < 4; k++) begin
      earlier_hits[k] = hits_matched[k];
      hot_percent[k] = 90;
      traffic_start(k, TRAFFIC_CEILING);
      for (int offset = 0; offset < 6; offset++) begin
        check_reg(REG_ID, ID_VALUE);
        cycles(40);
        do begin
          @(posedge link_clk[k]);
          #0.1;
        end while (recent[k][0]);
        cycles(offset + 1);
        for (int i = 0; i < 3; i++)
          coef_write_random(k, hot[k][i]);
      end
      cycles(60);
      traffic_stop();
      hot_percent[k] = 60;
    end
    drain(3000);
    for (int k = 0; k < 4; k++)
      if (hits_matched[k] - earlier_hits[k] < 200)
        fail($sformatf("bench: only %0d hits of lane %0d came out around its writes in a row",
                       hits_matched[k] - earlier_hits[k], k));

    // Each flag set and cleared. Between two COEF_VALID writes, a CTRL
    // write, a refused write to STATUS, a COEF_VALID read and coefficient
    // writes (one to pixel 2, one with unused argument bits set) must leave
    // every flag as it is.
    for (int step = 0; step < 4; step++) begin
      case (step)
        0: pattern = 4'h5;
        1: pattern = 4'hA;
        2: pattern = 4'h0;
        default: pattern = 4'hF;
      endcase
      coef_valid_target = pattern;
      fence();
      for (int k = 0; k < 4; k++) begin
        earlier_hits[k] = hits_matched[k];
        earlier_coef[k] = flag_seen[k][2];
        traffic_start(k, TRAFFIC_HALF);
      end
      #500;
      cycles(1);
      reg_write(REG_CTRL, 32'h0000_000F);
      data.delete();
      data.push_back({28'd0, ~pattern});
      cfg_packet(PKT_WRITE, 4'd1, {8'h00, REG_STATUS}, data);
      expect_error(ERR_ADDRESS, "write to STATUS");
      check_reg(REG_COEF_VALID, {28'd0, pattern});
      coef_write_random(step, 2);
      random_coefficients(energy, walk);
      data = {energy[31:0], energy[63:32], walk[31:0], walk[63:32]};
      cfg_packet(PKT_COEF, 4'd4, coef_argument(step, hot[step][1]) | 16'hF000, data);
      add_coef_command(step, hot[step][1], energy, walk);
      #800;
      traffic_stop();
      drain(3000);
      check_reg(REG_COEF_VALID, {28'd0, pattern});
      for (int k = 0; k < 4; k++) begin
        hits = hits_matched[k] - earlier_hits[k];
        flagged = flag_seen[k][2] - earlier_coef[k];
        if (hits == 0 || flagged != (pattern[k] ? 0 : hits))
          fail($sformatf("lane %0d: %0d of %0d hits flagged COEF with COEF_VALID %01h", k, flagged, hits,
                         pattern));
      end
    end
    check_counters();
  endtask

  task automatic run_overflow();
    logic [31:0] value;

    bring_up(8);
    for (int k = 0; k < 4; k++) begin
      skip_class[k] = SKIP_DROP;
      epoch_fill[k] = 1'b0;
      time_step[k] = 16;
      jitter[k] = 64;
      link_now[k] = stamp_of(100 + k, 1100, 0);
      traffic_start(k, TRAFFIC_CEILING);
    end
    out_ready = 1'b0;
    #6500;

    // Short output bursts let every lane read a few words, so each FIFO
    // fills up again from a new read pointer.
    for (int burst = 0; burst < 16; burst++) begin
      cycles(1);
      out_ready = 1'b1;
      cycles(random_range(2, 24));
      out_ready = 1'b0;
      #400;
    end

    // Well past the buffer's budget every FIFO is full. This epoch word is
    // dropped and the lane goes on unlocked.
    for (int k = 0; k < 4; k++) begin
      link_now[k][31:17] += 15'd1;
      link_send(k, epoch_word(int'(link_now[k][31:17])));
    end
    #1000;
    cycles(1);
    out_ready = 1'b1;
    for (int k = 0; k < 4; k++)
      traffic[k] = TRAFFIC_QUARTER;

    #1500;
    for (int k = 0; k < 4; k++) begin
      skip_class[k] = SKIP_NONE;
      link_now[k][31:17] += 15'd1;
      link_send(k, epoch_word(int'(link_now[k][31:17])));
    end
    #1000;
    traffic_stop();
    cycles(1);
    drain(10000);

    for (int k = 0; k < 4; k++) begin
      $display("overflow lane %0d: %0d words dropped, %0d hits checked, %0d OVF, %0d EPOCH", k,
               drops_low[k], hits_matched[k], flag_seen[k][0], flag_seen[k][1]);
      if (drops_low[k] == 0 || flag_seen[k][0] == 0)
        fail($sformatf("lane %0d never overflowed", k));
      if (lost_low[k] != 1 || flag_seen[k][1] == 0)
        fail($sformatf("lane %0d: the epoch word sent at the full FIFO was not dropped", k));
    end
    check_counters();

    // Short core reset in test mode
    // A pulse between two core edges must still clear every counter. Each
    // lane's drop count is first brought to 1 modulo 4, which sets the low
    // bit of its Gray copy, so that a synchronizer flop the pulse misses
    // shows up in DROPS.
    for (int k = 0; k < 4; k++) begin
      skip_class[k] = SKIP_DROP;
      traffic_start(k, TRAFFIC_CEILING);
    end
    cycles(1);
    out_ready = 1'b0;
    #6500;
    traffic_stop();
    #500;
    for (int k = 0; k < 4; k++) begin
      reg_read(REG_DROPS + 8'(k), value);
      for (int i = 0; i < (5 - int'(value[1:0])) % 4; i++)
        link_send(k, random_hit(k));
    end
    #500;
    for (int k = 0; k < 4; k++) begin
      reg_read(REG_DROPS + 8'(k), value);
      if (value[1:0] != 2'd1)
        fail($sformatf("bench: lane %0d dropped %0d words, not 1 modulo 4", k, value));
    end
    test_mode = 1'b1;
    cycles(1);
    #1;
    core_rst_n = 1'b0;
    expect_core_reset();
    out_waiting = 1'b0;
    cfg_waiting = 1'b0;
    #2;
    core_rst_n = 1'b1;
    cycles(4);
    test_mode = 1'b0;
    cycles(1);
    out_ready = 1'b1;
    for (int k = 0; k < 4; k++)
      skip_class[k] = SKIP_NONE;
    cycles(40);
    check_reg(REG_CTRL, 32'h0);
    check_counters();
  endtask

  // Scripted link words
  function automatic void script(input int k, input logic [39:0] word);
    link_send(k, word);
    script_count[k]++;
    if (script_count[k] % 3 == 0)
      link_gap(k);
  endfunction

  function automatic void script_hit(input int k, input int epoch, input int coarse);
    script(k, hit_word(any_pixel(k), stamp_of(epoch, coarse, random_range(0, 31)), random_range(40, 1500)));
  endfunction

  task automatic run_epoch();
    int base;
    bring_up(4);
    for (int k = 0; k < 4; k++) begin
      base = k == 3 ? 32'h7FFF : 5 + 9000 * k;
      script_count[k] = 0;

      // Unlocked since reset
      script_hit(k, 0, 2000);
      script(k, 40'h00_1234_5678);
      script(k, 40'hFF_0000_0001);

      // Late window, closed by MID
      script(k, epoch_word(base));
      script_hit(k, base - 1, 3500);
      script_hit(k, base, 100);
      script_hit(k, base - 1, 3200);
      script_hit(k, base, 1500);
      script_hit(k, base, 3300);
      script_hit(k, base, 2000);

      // Rollover with its epoch word
      script(k, epoch_word(base + 1));
      script_hit(k, base, 4000);
      script_hit(k, base + 1, 50);
      script_hit(k, base + 1, 2000);
      script_hit(k, base + 1, 3100);

      // Rollover without epoch word, relock
      script_hit(k, base + 2, 10);
      script_hit(k, base + 2, 500);
      script_hit(k, base + 2, 1500);
      script(k, 40'h3F_FFFF_FFFF);
      script(k, epoch_word(base + 3));
      script_hit(k, base + 3, 1200);

      // Region edges
      script(k, epoch_word(base + 4));
      script_hit(k, base + 3, 3072);
      script_hit(k, base + 4, 1023);
      script_hit(k, base + 4, 1024);
      script_hit(k, base + 4, 3071);
      script_hit(k, base + 4, 3072);
      script_hit(k, base + 5, 1023);

      // Repeated epoch word
      script(k, epoch_word(base + 5));
      script_hit(k, base + 5, 1024);
      script(k, epoch_word(base + 5));
      script_hit(k, base + 4, 3500);
      script_hit(k, base + 5, 2000);

      // Error words with a HIGH coarse field are not hits, so the LOW hits
      // after them find no rollover.
      script(k, {2'b00, 10'(any_pixel(k)), to_gray(12'd3500), 5'd9, 11'd300});
      script_hit(k, base + 5, 200);
      script(k, {2'b11, 10'(any_pixel(k)), to_gray(12'd4095), 5'd0, 11'd700});
      script_hit(k, base + 5, 20);
      script_hit(k, base + 5, 2600);
    end
    drain(3000);
    for (int k = 0; k < 4; k++)
      if (lost_low[k] != 2 || errors_low[k] != 5)
        fail($sformatf("bench: lane %0d scored %0d lost locks and %0d error words, scripted 2 and 5",
                       k, lost_low[k], errors_low[k]));
    check_counters();
  endtask

  // Words for the edges after a reset release: an epoch word at edges 3
  // and 7, hits elsewhere, then a gap.
  function automatic void queue_probe(input int k, input int count);
    for (int edge_number = 1; edge_number <= count; edge_number++)
      if (edge_number % 4 == 3)
        link_send(k, epoch_word(int'(link_now[k][31:17])));
      else
        link_send(k, random_hit(k));
    link_gap(k);
  endfunction

  function automatic realtime next_link_edge(input int k, input realtime after);
    return link_phase(k) + LINK_PERIOD * ($floor((after - link_phase(k)) / LINK_PERIOD) + 1.0);
  endfunction

  // Releases the core reset 1.8 ns after a lane 0 edge, which is at least
  // 1.8 ns from every lane's edges. Each lane's probe is queued in the
  // link cycle before the release, so that its first word falls on edge 1.
  task automatic release_core_probed(input int count);
    realtime release_time;
    realtime queued;
    realtime first;

    release_time = next_link_edge(0, $realtime + 2.0 * LINK_PERIOD) + 1.8;
    queued = release_time - LINK_PERIOD + 0.5;
    for (int k = 0; k < 4; k++) begin
      first = next_link_edge(k, release_time);
      if (first - release_time < 1.0 || queued <= first - 2.0 * LINK_PERIOD || queued >= first - LINK_PERIOD)
        fail($sformatf("bench: lane %0d probe not aligned with the core reset release", k));
    end
    #(queued - $realtime);
    traffic_stop();
    for (int k = 0; k < 4; k++)
      queue_probe(k, count);
    #(release_time - $realtime);
    core_rst_n = 1'b1;
  endtask

  task automatic run_resets();
    logic [31:0] header;
    logic [31:0] value;
    int step;

    bring_up(8);
    for (int k = 0; k < 4; k++) begin
      time_step[k] = 20 * 32 + 5;
      jitter[k] = 16 * 32;
      epoch_fill[k] = 1'b1;
      traffic_start(k, TRAFFIC_CEILING);
    end
    #2000;

    // Link reset of each lane in turn
    // The probe's first word falls on the first edge after the release.
    // Words at edges 1 to 5 must not come out, every later one must.
    for (int k = 0; k < 4; k++) begin
      @(posedge link_clk[k]);
      #3;
      link_rst_n[k] = 1'b0;
      expect_link_reset(k);
      repeat (4) @(posedge link_clk[k]);
      #3;
      queue_probe(k, 9);
      @(posedge link_clk[k]);
      #(LINK_PERIOD / 2.0);
      link_rst_n[k] = 1'b1;
      #700;
    end
    #1000;
    cycles(1);
    traffic_stop();
    drain(4000);
    check_counters();
    $display("resets: link resets discarded %0d %0d %0d %0d words", discards_low[0], discards_low[1],
             discards_low[2], discards_low[3]);

    // Core reset in mid-traffic, with MERGE_DISCARD and every enable set
    for (int k = 0; k < 4; k++)
      traffic_start(k, TRAFFIC_CEILING);
    #1500;
    for (int k = 0; k < 4; k++)
      skip_class[k] = SKIP_LOOSE;
    reg_write(REG_CTRL, 32'h0000_001F);
    check_reg(REG_CTRL, 32'h0000_001F);
    step = random_range(500, 7500);
    #(real'(step) / 1000.0);
    core_rst_n = 1'b0;
    expect_core_reset();
    for (int k = 0; k < 4; k++)
      skip_class[k] = SKIP_NONE;
    cycles(3);
    header = packet_header(PKT_READ, 4'd0, {8'h00, REG_ID});
    cfg_in_data = header;
    cfg_in_valid = 1'b1;
    cycles(6);

    // Every lane is disabled after the reset, so only the words from edge 6
    // on are read and counted in DISCARDS.
    release_core_probed(RESUME_EDGE);
    do
      @(posedge core_clk);
    while (cfg_in_ready !== 1'b1);
    #(DRIVE_DELAY);
    cfg_put(~header);
    expect_read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("first read after core reset returned %08h", value));
    cycles(40);
    for (int k = 0; k < 4; k++) begin
      reg_read(REG_DISCARDS + 8'(k), value);
      if (value != 32'd1)
        fail($sformatf("lane %0d: %0d words taken from edges 1 to %0d after the core reset, expected 1",
                       k, value, RESUME_EDGE));
    end
    check_counters();

    for (int k = 0; k < 4; k++)
      traffic_start(k, TRAFFIC_CEILING);
    #1000;
    traffic_stop();
    cycles(100);

    check_reg(REG_CTRL, 32'h0);
    check_reg(REG_COEF_VALID, 32'h0);
    check_reg(REG_STATUS, 32'h0000_001F, 32'h0000_00FF);
    check_reg(REG_BIST_FAIL, 32'h0);
    check_counters();

    // Unlocked lanes, invalid coefficients
    reg_write(REG_CTRL, 32'h0000_000F);
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < pixels[k].size(); i++)
        coef_write_random(k, pixels[k][i]);
    fence();
    for (int k = 0; k < 4; k++) begin
      script_count[k] = 0;
      script_hit(k, 2, 1500);
      script_hit(k, 2, 2500);
      script(k, epoch_word(2));
      script_hit(k, 2, 1600);
      script_hit(k, 2, 1700);
    end
    drain(2000);
    for (int k = 0; k < 4; k++)
      if (flag_seen[k][1] == 0 || flag_seen[k][2] == 0)
        fail($sformatf("lane %0d: no EPOCH or COEF flag after core reset", k));
    coef_valid_target = 4'hF;
    fence();
    for (int k = 0; k < 4; k++)
      traffic_start(k, TRAFFIC_CEILING);
    #1000;
    traffic_stop();
    drain(4000);
    check_counters();

    // Test mode
    // test_mode bypasses the reset synchronizers, so the two synchronizer
    // edges drop out and the link input takes words from edge 4 on.
    #1;
    core_rst_n = 1'b0;
    expect_core_reset();
    cycles(3);
    test_mode = 1'b1;
    resume_edge = RESUME_EDGE - 2;
    cycles(3);
    release_core_probed(RESUME_EDGE);
    cycles(40);
    check_reg(REG_ID, ID_VALUE);
    for (int k = 0; k < 4; k++) begin
      reg_read(REG_DISCARDS + 8'(k), value);
      if (value != 32'(RESUME_EDGE - resume_edge + 1))
        fail($sformatf("lane %0d: %0d words taken from edges 1 to %0d after a core reset in test mode, expected %0d",
                       k, value, RESUME_EDGE, RESUME_EDGE - resume_edge + 1));
    end
    check_counters();

    // Back to functional mode, under reset
    #1;
    core_rst_n = 1'b0;
    expect_core_reset();
    cycles(3);
    test_mode = 1'b0;
    resume_edge = RESUME_EDGE;
    power_on();
    check_reg(REG_ID, ID_VALUE);
    check_counters();
  endtask

  task automatic run_backpressure();
    logic [31:0] value;
    longint earlier;
    int choice;
    int lane;
    realtime stop;

    bring_up(8);
    traffic_start(0, TRAFFIC_HALF);
    traffic_start(1, TRAFFIC_CEILING);
    traffic_start(2, TRAFFIC_HALF);
    traffic_start(3, TRAFFIC_QUARTER);
    for (int k = 0; k < 4; k++) begin
      time_step[k] = 11 * 32 + 9;
      jitter[k] = 10 * 32;
      epoch_fill[k] = 1'b1;
      hot[k].push_back(pixels[k][1]);
      hot[k].push_back(pixels[k][6]);
      hot_percent[k] = 30;
    end
    out_ready_percent = 85;
    out_ready_random = 1'b1;
    cfg_ready_random = 1'b1;
    valid_timing_check = 1'b1;

    stop = $realtime + 12000.0;
    while ($realtime < stop) begin
      choice = random_range(0, 5);
      case (choice)
        0: begin
          earlier = hits_out;
          reg_read(REG_OUT_HITS, value);
          if (longint'(value) < earlier || longint'(value) > hits_out)
            fail($sformatf("OUT_HITS read %0d, outside %0d to %0d", value, earlier, hits_out));
        end
        1: check_reg(REG_STATUS, 32'h0, 32'h0000_00E0);
        2: check_reg(REG_COEF_VALID, 32'hF);
        3: reg_write(REG_CTRL, 32'h0000_000F);
        4: begin
          lane = random_range(0, 3);
          coef_write_random(lane, hot[lane][random_range(0, hot[lane].size() - 1)]);
        end
        default: fence();
      endcase
      cycles(random_range(5, 60));
    end

    traffic_stop();
    out_ready_random = 1'b0;
    cfg_ready_random = 1'b0;
    cycles(1);
    out_ready = 1'b1;
    cfg_out_ready = 1'b1;
    drain(8000);
    valid_timing_check = 1'b0;
    check_counters();
  endtask

  task automatic run_config_errors();
    logic [31:0] data [$];
    logic [31:0] none [$];
    logic [31:0] value;
    logic [31:0] header;
    logic [63:0] energy_a;
    logic [63:0] walk_a;
    logic [63:0] energy_b;
    logic [63:0] walk_b;
    longint sent_at;
    longint waited;
    longint dropped;
    int target;

    bring_up(8);

    // Bad check word
    data = {32'h0000_001F};
    cfg_packet(PKT_WRITE, 4'd1, {8'h00, REG_CTRL}, data, 32'h0000_0100);
    expect_error(ERR_CHECK, "bad check word");
    check_reg(REG_CTRL, 32'h0000_000F);
    data = {32'h0000_0000};
    cfg_packet(PKT_WRITE, 4'd1, {8'h00, REG_COEF_VALID}, data, 32'h8000_0000);
    expect_error(ERR_CHECK, "COEF_VALID write with a bad check word");
    check_reg(REG_COEF_VALID, 32'h0000_000F);

    // Unused argument and data bits of register writes. A flag command
    // reaches the lane's flag within the pipeline latency, and the lanes
    // are idle.
    data = {32'hFFFF_FFF6};
    cfg_packet(PKT_WRITE, 4'd1, 16'hC302, data);
    register_written(REG_COEF_VALID, 32'h0000_0006);
    cycles(100);
    check_reg(REG_COEF_VALID, 32'h0000_0006);
    reg_write(REG_COEF_VALID, 32'h0000_000F);
    reg_write(REG_CTRL, 32'hFFFF_FFEF);
    cycles(100);
    check_reg(REG_COEF_VALID, 32'h0000_000F);
    check_reg(REG_CTRL, 32'h0000_000F);

    // Unknown types
    cfg_put(packet_header(4'd7, 4'd0, 16'd0));
    expect_error(ERR_TYPE, "type 7");
    cfg_put(32'h1234_5678);
    cfg_put(packet_header(4'd0, 4'd2, 16'd3));
    expect_error(ERR_TYPE, "type 0");
    cfg_put(32'h0000_0000);
    cfg_put(32'h7777_7777);
    cfg_put(packet_header(4'd15, 4'd1, 16'd3));
    expect_error(ERR_TYPE, "type 15");
    cfg_put(32'hFFFF_FFFF);
    cfg_put(32'h5A5A_5A5A);
    expect_silence(20, "words after an unknown type");
    check_reg(REG_ID, ID_VALUE);

    // Wrong lengths
    cfg_put(packet_header(PKT_READ, 4'd2, {8'h00, REG_ID}));
    expect_error(ERR_LENGTH, "read with two data words");
    cfg_put(32'h0000_0001);
    cfg_put(32'h0000_0002);
    cfg_put(32'h0BAD_0BAD);
    cfg_put(packet_header(PKT_COEF, 4'd3, coef_argument(0, pixels[0][0])));
    expect_error(ERR_LENGTH, "coefficient write with three data words");
    cfg_put(32'h1111_1111);
    cfg_put(32'h2222_2222);
    cfg_put(32'h3333_3333);
    cfg_put(packet_header(PKT_WRITE, 4'd0, {8'h00, REG_CTRL}));
    expect_error(ERR_LENGTH, "register write without data");
    cfg_put(packet_header(PKT_BIST, 4'd0, 16'd0));
    expect_error(ERR_LENGTH, "BIST command without data");
    cfg_put(packet_header(PKT_WRITE, 4'd2, {8'h00, REG_COEF_VALID}));
    expect_error(ERR_LENGTH, "COEF_VALID write with two data words");
    cfg_put(32'h0000_0000);
    cfg_put(32'h0000_0000);
    cfg_put(32'h0BAD_0BAD);
    expect_silence(20, "words after a wrong length");
    check_reg(REG_CTRL, 32'h0000_000F);
    check_reg(REG_COEF_VALID, 32'h0000_000F);

    // A truncated coefficient write swallows the next packet and fails
    // its check. The packet after that one is answered.
    random_coefficients(energy_a, walk_a);
    header = packet_header(PKT_COEF, 4'd4, coef_argument(1, pixels[1][2]));
    data = {energy_a[31:0], energy_a[63:32], walk_a[31:0]};
    data.push_back(packet_header(PKT_READ, 4'd0, {8'h00, REG_CTRL}));
    if (packet_check(header, data) == ~packet_header(PKT_READ, 4'd0, {8'h00, REG_CTRL}))
      fail("bench: truncated packet happens to pass its check");
    cfg_put(header);
    cfg_put(energy_a[31:0]);
    cfg_put(energy_a[63:32]);
    cfg_put(walk_a[31:0]);
    cfg_packet(PKT_READ, 4'd0, {8'h00, REG_CTRL}, none);
    expect_error(ERR_CHECK, "truncated coefficient write");
    check_reg(REG_CTRL, 32'h0000_000F);

    // Garbage between packets
    cfg_put(32'h0000_0000);
    cfg_put(32'hFFFF_FFFF);
    cfg_put(32'h5A00_0000);
    cfg_put(32'hA4A5_A5A5);
    cfg_put(32'h0130_0000);
    expect_silence(30, "sync garbage");
    check_reg(REG_ID, ID_VALUE);

    // Unknown addresses and read-only registers
    for (int i = 0; i < 8; i++) begin
      logic [7:0] address;
      case (i)
        0: address = 8'h05;
        1: address = 8'h07;
        2: address = 8'h0A;
        3: address = 8'h0F;
        4: address = 8'h20;
        5: address = 8'h3F;
        6: address = 8'h80;
        default: address = 8'hFF;
      endcase
      cfg_packet(PKT_READ, 4'd0, {8'h00, address}, none);
      expect_error(ERR_ADDRESS, $sformatf("read of address %02h", address));
    end
    for (int i = 0; i < 8; i++) begin
      logic [7:0] address;
      case (i)
        0: address = REG_ID;
        1: address = REG_STATUS;
        2: address = REG_BIST_FAIL;
        3: address = REG_OUT_HITS;
        4: address = REG_DROPS + 8'd2;
        5: address = 8'h42;
        6: address = 8'h82;
        default: address = 8'h30;
      endcase
      data = {32'h0000_0055};
      cfg_packet(PKT_WRITE, 4'd1, {8'h00, address}, data);
      expect_error(ERR_ADDRESS, $sformatf("write to address %02h", address));
    end
    data = {32'h0000_0005};
    cfg_packet(PKT_BIST, 4'd1, 16'd0, data);
    expect_error(ERR_BIST, "BIST command with a wrong key");
    cycles(100);
    check_reg(REG_COEF_VALID, 32'h0000_000F);
    check_reg(REG_ID, ID_VALUE);
    check_reg(REG_OUT_HITS, 32'h0);

    // Busy: every lane stalls behind a full buffer. One write takes the
    // lane 0 credit and waits in the lane, the next one times out.
    for (int k = 0; k < 4; k++) begin
      skip_class[k] = SKIP_LOOSE;
      epoch_fill[k] = 1'b0;
      time_step[k] = 8;
      jitter[k] = 32;
      link_now[k] = stamp_of(40 + k, 1200, 0);
      traffic_start(k, TRAFFIC_CEILING);
    end
    cycles(1);
    out_ready = 1'b0;
    #6500;
    cycles(1);
    for (int k = 0; k < 4; k++)
      epoch_due[k] = 1'b0;
    traffic_stop();

    target = pixels[0][3];
    random_coefficients(energy_a, walk_a);
    random_coefficients(energy_b, walk_b);
    coef_write(0, target, energy_a, walk_a);
    data = {energy_b[31:0], energy_b[63:32], walk_b[31:0], walk_b[63:32]};
    cfg_packet(PKT_COEF, 4'd4, coef_argument(0, target), data);
    sent_at = cfg_taken_cycle;
    wait_responses(1, COMMAND_TIMEOUT + 2000);
    if (responses.size() > 0) begin
      waited = response_cycle[0] - sent_at;
      $display("config_errors: busy answered %0d cycles after the check word", waited);
      if (waited < COMMAND_TIMEOUT || waited > COMMAND_TIMEOUT + 40)
        fail($sformatf("busy error came %0d cycles after the check word", waited));
    end
    expect_error(ERR_BUSY, "coefficient write to a stalled lane");
    check_reg(REG_STATUS, 32'h0, 32'h0000_00FF);

    // A COEF_VALID write waits for every lane's credit as well, and with
    // one missing it changes no flag.
    data = {32'h0000_0000};
    cfg_packet(PKT_WRITE, 4'd1, {8'h00, REG_COEF_VALID}, data);
    sent_at = cfg_taken_cycle;
    wait_responses(1, COMMAND_TIMEOUT + 2000);
    if (responses.size() > 0) begin
      waited = response_cycle[0] - sent_at;
      if (waited < COMMAND_TIMEOUT || waited > COMMAND_TIMEOUT + 40)
        fail($sformatf("busy error for COEF_VALID came %0d cycles after the check word", waited));
    end
    expect_error(ERR_BUSY, "COEF_VALID write with a lane credit missing");
    check_reg(REG_COEF_VALID, 32'hF);

    // Drain through MERGE_DISCARD
    reg_write(REG_CTRL, 32'h0000_001F);
    for (int waits = 0; waits < 40; waits++) begin
      cycles(100);
      reg_read(REG_STATUS, value);
      if (value[3:0] == 4'hF)
        break;
    end
    if (value[3:0] != 4'hF)
      fail($sformatf("lanes not drained under MERGE_DISCARD, STATUS %08h", value));
    check_reg(REG_COEF_VALID, 32'hF);
    reg_write(REG_CTRL, 32'h0000_000F);
    cycles(1);
    out_ready = 1'b1;
    cycles(1500);
    for (int k = 0; k < 4; k++)
      skip_class[k] = SKIP_NONE;
    fence();

    // Pixel holds the first write
    hot[0].push_back(target);
    hot_percent[0] = 50;
    for (int k = 0; k < 4; k++)
      traffic_start(k, TRAFFIC_HALF);
    #1500;
    traffic_stop();
    drain(4000);

    reg_read(REG_MERGE_DISCARDS, value);
    dropped = value;
    merge_low = value;
    merge_high = value;
    for (int k = 0; k < 4; k++) begin
      reg_read(REG_DROPS + 8'(k), value);
      dropped += value;
      drops_low[k] = value;
      drops_high[k] = value;
    end
    $display("config_errors: %0d hits skipped at the output, %0d merge discards and drops", loose_skipped, dropped);
    if (dropped == merge_low || merge_low == 0)
      fail("busy episode did not reach both drops and merge discards");
    if (dropped != loose_skipped)
      fail($sformatf("%0d hits missing at the output, but DROPS and MERGE_DISCARDS add up to %0d",
                     loose_skipped, dropped));
    check_counters();
  endtask

  task automatic run_bist();
    logic [31:0] data [$];
    logic [31:0] status;
    longint start;
    int during [4];

    bring_up(8);

    // Refused with a lane enabled
    bist_command();
    expect_error(ERR_BIST, "BIST start with lanes enabled");

    // Refused while the buffer holds hits
    for (int k = 0; k < 4; k++)
      traffic_start(k, TRAFFIC_CEILING);
    out_ready = 1'b0;
    #1000;
    traffic_stop();
    cycles(200);
    reg_write(REG_CTRL, 32'h0);
    bist_command();
    expect_error(ERR_BIST, "BIST start with hits in the buffer");
    cycles(1);
    out_ready = 1'b1;
    drain(4000);

    // Full march under link traffic
    bist_command();
    start = cfg_taken_cycle;
    cycles(20);
    check_reg(REG_STATUS, 32'h0000_0020, 32'h0000_00E0);
    for (int k = 0; k < 4; k++) begin
      during[k] = words_offered[k];
      traffic_start(k, TRAFFIC_CEILING);
    end
    #1500;
    traffic_stop();
    cycles(10);
    for (int k = 0; k < 4; k++)
      during[k] = words_offered[k] - during[k];
    $display("bist: %0d %0d %0d %0d link words offered during the march", during[0], during[1], during[2],
             during[3]);

    // Writes refused, reads answered
    data = {32'h0000_000F};
    cfg_packet(PKT_WRITE, 4'd1, {8'h00, REG_CTRL}, data);
    expect_error(ERR_BUSY, "register write during BIST");
    cfg_packet(PKT_WRITE, 4'd1, {8'h00, REG_COEF_VALID}, data);
    expect_error(ERR_BUSY, "COEF_VALID write during BIST");
    data = {32'h1, 32'h2, 32'h3, 32'h4};
    cfg_packet(PKT_COEF, 4'd4, coef_argument(2, pixels[2][0]), data);
    expect_error(ERR_BUSY, "coefficient write during BIST");
    bist_command();
    expect_error(ERR_BIST, "BIST start while BIST runs");
    check_reg(REG_ID, ID_VALUE);

    bist_wait(start, status);
    if (status[7:4] != 4'b1101)
      fail($sformatf("STATUS after BIST %08h, expected done, pass and empty", status));
    check_reg(REG_BIST_FAIL, 32'h0);
    check_reg(REG_COEF_VALID, 32'h0);
    check_reg(REG_CTRL, 32'h0);
    for (int k = 0; k < 4; k++) begin
      settle_commands(k);
      coef_flag[k] = 1'b0;
      for (int p = 0; p < 1024; p++)
        coef_known[k][p] = 1'b0;
    end
    coef_valid_target = 4'h0;
    check_counters();

    // Reload, then COEF_VALID
    reg_write(REG_CTRL, 32'h0000_000F);
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < pixels[k].size(); i++)
        coef_write_random(k, pixels[k][i]);
    fence();
    for (int k = 0; k < 4; k++)
      traffic_start(k, TRAFFIC_HALF);
    #800;
    traffic_stop();
    drain(3000);
    for (int k = 0; k < 4; k++)
      if (flag_seen[k][2] == 0)
        fail($sformatf("lane %0d: no COEF flag after BIST", k));
    coef_valid_target = 4'hF;
    fence();
    for (int k = 0; k < 4; k++)
      traffic_start(k, TRAFFIC_HALF);
    #800;
    traffic_stop();
    drain(3000);
    check_counters();
  endtask

  // One faulty bank in every lane, a second one in lane 0, and three
  // faulty buffer SRAMs. The stuck-at-0 bits are found only by the r1
  // reads, and the rising coupling faults only by the descending elements,
  // because their aggressor lies below the victim. The falling ones set
  // word 511 after the descending r1,w0 has passed it, so only the last
  // read of the final r0 element finds them.
  task automatic run_bist_fault();
    logic [31:0] status;
    logic [31:0] expected;
    longint start;

    faults.delete();
    plant_stuck("u_lane0 u_bank2", 9'h000, 0, 1'b0);
    plant_stuck("u_lane1 u_bank3", 9'h1FF, 63, 1'b1);
    plant_stuck("u_lane2 u_bank1", 9'h0A5, 37, 1'b1);
    plant_coupling("u_lane3 u_bank0", 9'h010, 9'h133, 20, 1'b0);
    plant_stuck("u_buffer u_sram3", 9'h1F0, 5, 1'b0);
    plant_coupling("u_buffer u_sram1", 9'h040, 9'h1C2, 17, 1'b0);
    plant_coupling("u_lane0 u_bank1", 9'h0C3, 9'h1FF, 44, 1'b1, 1'b1);
    plant_coupling("u_buffer u_sram2", 9'h017, 9'h1FF, 30, 1'b1, 1'b1);
    fault_generation++;
    expected = (32'h1 << (4 * 0 + 2)) | (32'h1 << (4 * 1 + 3)) | (32'h1 << (4 * 2 + 1))
               | (32'h1 << (4 * 3 + 0)) | (32'h1 << (16 + 3)) | (32'h1 << (16 + 1))
               | (32'h1 << (4 * 0 + 1)) | (32'h1 << (16 + 2));

    power_on();
    check_reg(REG_ID, ID_VALUE);
    bist_command();
    start = cfg_taken_cycle;
    cycles(20);
    check_reg(REG_STATUS, 32'h0000_0020, 32'h0000_00E0);
    bist_wait(start, status);
    if (status[7:5] != 3'b010)
      fail($sformatf("STATUS after a failing BIST %08h, expected done without pass", status));
    check_reg(REG_BIST_FAIL, expected);
    foreach (faults[i])
      if (faults[i].instances != 1) begin
        fail($sformatf("fault in '%s' planted in %0d SRAMs, expected one", faults[i].place, faults[i].instances));
        foreach (sram_paths[n])
          $display("  SRAM %s", sram_paths[n]);
      end

    // A second march starts clean
    faults.delete();
    fault_generation++;
    bist_command();
    start = cfg_taken_cycle;
    bist_wait(start, status);
    if (status[7:4] != 4'b1101)
      fail($sformatf("STATUS after a clean BIST %08h, expected done, pass and empty", status));
    check_reg(REG_BIST_FAIL, 32'h0);
  endtask

  localparam int EDGE_ROOTS = 120;

  task automatic run_vectors();
    int handle;
    int mismatches;
    int epoch;
    int index;
    int pixel;
    int root_bit;
    int below;
    int tot;
    int curvature;
    int edge_tot [4][EDGE_ROOTS];
    logic [13:0] energy;
    logic [31:0] corrected;
    logic [31:0] walk;
    bit range;
    bit used [1024];

    for (int i = 0; i < 1024; i++)
      vectors[i] = {256{1'b1}};
    handle = $fopen("tests/cases/calib_vectors.hex", "r");
    if (handle == 0) begin
      fail("cannot open tests/cases/calib_vectors.hex");
      return;
    end
    $fclose(handle);
    $readmemh("tests/cases/calib_vectors.hex", vectors);

    // Bench arithmetic against the file
    mismatches = 0;
    foreach (used[p])
      used[p] = 1'b0;
    for (int i = 0; i < 1024; i++) begin
      if (vectors[i][15:0] > 16'd1023 || used[vectors[i][9:0]]) begin
        fail($sformatf("vector %0d: pixel %0d missing or repeated", i, vectors[i][15:0]));
        return;
      end
      used[vectors[i][9:0]] = 1'b1;
      calibrate(vectors[i][122:112], vectors[i][111:80], vectors[i][255:192], vectors[i][191:128],
                energy, corrected, walk, range);
      if (energy != vectors[i][77:64] || vectors[i][79:78] != 0 || corrected != vectors[i][63:32]
          || range != vectors[i][19]) begin
        if (mismatches < 5)
          fail($sformatf("vector %0d: bench gives E %0d time %08h RANGE %0d, file has E %0d time %08h RANGE %0d",
                         i, energy, corrected, range, vectors[i][79:64], vectors[i][63:32], vectors[i][19]));
        mismatches++;
      end
    end
    $display("vectors: bench arithmetic differs from the file in %0d of 1024 vectors", mismatches);

    power_on();
    check_reg(REG_ID, ID_VALUE);
    reg_write(REG_CTRL, 32'h0000_000F);
    for (int k = 0; k < 4; k++) begin
      pixels[k].delete();
      for (int p = 0; p < 1024; p++)
        vector_of[k][p] = -1;
    end
    // Lane 0 all, others a quarter
    for (int i = 0; i < 1024; i++)
      for (int k = 0; k < 4; k++) begin
        if (k != 0 && i >= 256)
          continue;
        index = (i + 256 * k) % 1024;
        vector_of[k][vectors[index][9:0]] = index;
        pixels[k].push_back(int'(vectors[index][9:0]));
        coef_write(k, int'(vectors[index][9:0]), vectors[index][255:192], vectors[index][191:128]);
      end
    coef_valid_target = 4'hF;
    fence();

    // One hit per vector
    for (int k = 0; k < 4; k++) begin
      script_count[k] = 0;
      epoch = -1;
      for (int i = 0; i < (k == 0 ? 1024 : 256); i++) begin
        index = (i + 256 * k) % 1024;
        if (int'(vectors[index][111:97]) != epoch) begin
          epoch = int'(vectors[index][111:97]);
          script(k, epoch_word(epoch));
        end
        script(k, hit_word(int'(vectors[index][9:0]), vectors[index][111:80], int'(vectors[index][122:112])));
      end
    end
    drain(20000);
    $display("vectors: %0d hits compared with the file", vector_checked);
    if (vector_checked != 1024 + 3 * 256)
      fail($sformatf("%0d of %0d vector hits compared", vector_checked, 1024 + 3 * 256));
    check_counters();

    // Roots at the rounding edge
    // With a = 16/1024, b = 0 and t = 0 the discriminant is (4 ToT)^2 + c.
    // We choose c so that it lies 1 to 6 below (4 ToT + 2^s)^2, where root
    // bit s is decided by that small margin (s = 0 to 2, with ToT even).
    // inv2a near 2 makes a one-unit root error show in E about half the time.
    for (int k = 0; k < 4; k++) begin
      script_count[k] = 0;
      script(k, epoch_word(5));
    end
    for (int i = 0; i < EDGE_ROOTS; i++)
      for (int k = 0; k < 4; k++) begin
        pixel = 8 * i + 2 * k + 1;
        vector_of[k][pixel] = -1;
        root_bit = i % 3;
        below = 1 + (i / 3) % 6;
        tot = 2 * random_range(15, 750);
        curvature = (2 << root_bit) * 4 * tot + (1 << (2 * root_bit)) - below;
        walk = 32'(random_range(20000, 900000));
        coef_write(k, pixel, energy_word(16, 0, 0, curvature, 4095),
                   walk_word(int'(walk), random_range(0, 40), random_range(-300, 300)));
        edge_tot[k][i] = tot;
      end
    fence();
    for (int i = 0; i < EDGE_ROOTS; i++)
      for (int k = 0; k < 4; k++)
        script(k, hit_word(8 * i + 2 * k + 1, stamp_of(5, random_range(1100, 2900), random_range(0, 31)),
                           edge_tot[k][i]));
    drain(6000);
    check_counters();
  endtask

  task automatic run_merge_half_load();
    int ended_single;

    bring_up(8);
    for (int k = 0; k < 3; k++) begin
      time_step[k] = 9 * 32 + 1;
      jitter[k] = 8 * 32;
      epoch_fill[k] = 1'b0;
    end

    // Lane k starts k core cycles after lane 0 with a hit every second
    // link cycle. Single hits then reach the merge in turn.
    fork
      begin
        traffic_start(0, TRAFFIC_HALF);
      end
      begin
        #(core_period);
        traffic_start(1, TRAFFIC_HALF);
      end
      begin
        #(2.0 * core_period);
        traffic_start(2, TRAFFIC_HALF);
      end
    join
    cycles(1);
    out_ready = 1'b0;
    #2500;
    cycles(1);
    out_ready = 1'b1;

    // The beats read while the backlog lasts were written into a buffer
    // that held beats, and must be full. A few may come from the start of
    // the backlog, written while the output stage was still taking beats.
    single_beats = 0;
    #1500;
    $display("merge_half_load: %0d single-hit beats in the first 1.5 us of the drain", single_beats);
    if (single_beats > 8)
      fail($sformatf("%0d single-hit beats left the buffer while it held a backlog", single_beats));
    #1500;
    cycles(1);
    out_ready = 1'b0;
    #2500;
    cycles(1);
    out_ready = 1'b1;
    #1000;
    traffic_stop();
    drain(6000);
    check_counters();

    // Held hit under MERGE_DISCARD
    // Once the blocked output holds a beat, lane 0's lone hits pair up in
    // the merge, so one of the bursts of 12 and 13 hits leaves one waiting.
    // It must come out alone, as the last beat, after the buffer drains.
    ended_single = 0;
    for (int burst = 12; burst <= 13; burst++) begin
      cycles(1);
      out_ready = 1'b0;
      for (int i = 0; i < burst; i++) begin
        link_send(0, random_hit(0));
        link_gap(0);
      end
      #1500;
      reg_write(REG_CTRL, 32'h0000_001F);
      cycles(1);
      out_ready = 1'b1;
      drain(2000);
      if (last_beat_single)
        ended_single++;
      reg_write(REG_CTRL, 32'h0000_000F);
    end
    if (ended_single != 1)
      fail($sformatf("%0d of the two bursts ended with a single-hit beat, expected one", ended_single));
    check_counters();
  endtask

  // Link timing helpers
  function automatic void link_idle(input int k, input int count);
    for (int i = 0; i < count; i++)
      link_gap(k);
  endfunction

  // Each check comes just after a link edge, once the bench has counted
  // the edge's word.
  task automatic wait_offered(input int k, input int count);
    while (words_offered[k] < count) begin
      @(posedge link_clk[k]);
      #0.1;
    end
  endtask

  // Asserts lane k's link reset delay ns after the edge that took its last
  // word, holds it for some core cycles and releases it halfway between two
  // link edges.
  task automatic link_reset_after(input int k, input real delay, input int hold);
    #(last_edge_time[k] + delay - $realtime);
    link_rst_n[k] = 1'b0;
    expect_link_reset(k);
    cycles(hold);
    @(posedge link_clk[k]);
    #(LINK_PERIOD / 2.0);
    link_rst_n[k] = 1'b1;
  endtask

  task automatic wait_drained(input int timeout);
    logic [31:0] value;
    int waited;
    waited = 0;
    do begin
      cycles(50);
      waited += 50;
      reg_read(REG_STATUS, value);
    end while (value[4:0] != 5'h1F && waited < timeout);
    if (value[4:0] != 5'h1F)
      fail($sformatf("lanes and buffer not drained after %0d cycles, STATUS %08h", timeout, value));
  endtask

  // Every lane at the ceiling behind a blocked output, until the buffer
  // is full, every lane has stalled and each FIFO has dropped words
  task automatic overflow_stall(input int epoch);
    for (int k = 0; k < 4; k++) begin
      skip_class[k] = SKIP_DROP;
      epoch_fill[k] = 1'b0;
      time_step[k] = 16;
      jitter[k] = 64;
      link_now[k] = stamp_of(epoch + k, 1100, 0);
      traffic_start(k, TRAFFIC_CEILING);
    end
    cycles(1);
    out_ready = 1'b0;
    #6500;
    traffic_stop();
    cycles(20);
  endtask

  // Late window: sparse hits as a front end sends them, an epoch word at
  // every rollover and a coarse tick of one link cycle
  task automatic run_sparse_epoch();
    int base;
    int expired;
    int late [4];
    int sparse [4];

    bring_up(8);

    // Sparse: a hit every 500 to 4,000 ticks, at most 50 ticks late
    for (int k = 0; k < 4; k++) begin
      time_step[k] = 32;
      jitter[k] = 50 * 32;
      gap_low[k] = 500;
      gap_high[k] = 4000;
      gap_left[k] = random_range(1, gap_high[k]);
      epoch_fill[k] = 1'b0;
      link_now[k] = stamp_of(200 + 10 * k, 2048, 0);
      traffic_start(k, TRAFFIC_SPACED);
    end
    #(LINK_PERIOD * (2048.0 + 3.0 * 4096.0 + 300.0));
    traffic_stop();
    cycles(1);
    drain(4000);
    check_counters();

    expired = 0;
    for (int k = 0; k < 4; k++) begin
      $display("sparse_epoch lane %0d: %0d sparse hits, %0d LATE, %0d HIGH hits after a window closed in time", k,
               hits_matched[k], flag_seen[k][4], window_expired[k]);
      expired += window_expired[k];
      late[k] = flag_seen[k][4];
      sparse[k] = hits_matched[k];
    end
    if (expired == 0)
      fail("bench: no sparse HIGH hit came after a window that only time had closed");

    // Dense: a hit every 1 to 40 ticks, at most 200 ticks late, across
    // two rollovers
    for (int k = 0; k < 4; k++) begin
      jitter[k] = 200 * 32;
      gap_low[k] = 1;
      gap_high[k] = 40;
      link_now[k] = stamp_of(400 + 10 * k, 3500, 0);
      traffic_start(k, TRAFFIC_SPACED);
    end
    #(LINK_PERIOD * (600.0 + 4096.0 + 300.0));
    traffic_stop();
    cycles(1);
    drain(4000);
    check_counters();
    for (int k = 0; k < 4; k++) begin
      $display("sparse_epoch lane %0d: %0d dense hits, %0d LATE", k, hits_matched[k] - sparse[k],
               flag_seen[k][4] - late[k]);
      if (flag_seen[k][1] != 0)
        fail($sformatf("lane %0d: %0d hits flagged EPOCH", k, flag_seen[k][1]));
      late[k] = flag_seen[k][4];
    end

    // Window edges: a HIGH hit at the 1,024th link edge after the epoch
    // word is late, one at the 1,025th is not, and a LOW hit after it is a
    // rollover without its epoch word.
    for (int k = 0; k < 4; k++) begin
      base = 700 + 40 * k;
      link_send(k, epoch_word(base));
      link_idle(k, 1023);
      link_send(k, hit_word(any_pixel(k), stamp_of(base - 1, 3500, 9), 400));
      link_send(k, hit_word(any_pixel(k), stamp_of(base, 3300, 17), 700));
      link_send(k, hit_word(any_pixel(k), stamp_of(base + 1, 100, 4), 900));
    end
    drain(4000);
    for (int k = 0; k < 4; k++)
      if (flag_seen[k][4] != late[k] + 1 || flag_seen[k][1] != 1 || lost_low[k] != 1)
        fail($sformatf("lane %0d: window edges gave %0d LATE, %0d EPOCH and %0d lost locks, expected one each",
                       k, flag_seen[k][4] - late[k], flag_seen[k][1], lost_low[k]));
    check_counters();
  endtask

  // A link reset with words in flight: the read register's word is
  // processed before the flush or discarded with the rest.
  task automatic run_flush_read_register();
    logic [31:0] value;
    int count;
    int base;
    int taken;
    int dropped;
    int lost;

    bring_up(8);

    // An error word and an epoch word on consecutive link edges, the reset
    // 2 to 12 ns after the epoch word's edge
    taken = 0;
    for (int step = 0; step <= 10; step++) begin
      base = 300 + 2 * step;
      link_send(1, epoch_word(base));
      link_send(1, hit_word(any_pixel(1), stamp_of(base, 2000, 5), 600));
      drain(3000);
      count = words_offered[1];
      link_send(1, {2'b11, 38'h12_3456_789A});
      link_send(1, epoch_word(base + 1));
      wait_offered(1, count + 2);
      link_reset_after(1, 2.0 + real'(step), 8);
      repeat (RESUME_EDGE) @(posedge link_clk[1]);
      link_send(1, hit_word(any_pixel(1), stamp_of(base + 1, 1800, 11), 800));
      drain(3000);
      check_lane_counters(1);
      if (tracker[1].epoch == 15'(base + 1))
        taken++;
    end
    $display("flush_read_register: the epoch word before the reset was taken in %0d of 11 resets", taken);

    // A rollover hit in flight, the reset 0.5 to 11.5 ns after its edge
    lost = lost_low[3];
    for (int step = 0; step < 12; step++) begin
      base = 500 + 2 * step;
      link_send(3, epoch_word(base));
      link_send(3, hit_word(any_pixel(3), stamp_of(base, 2000, 5), 600));
      link_send(3, hit_word(any_pixel(3), stamp_of(base, 3500, 6), 700));
      drain(3000);
      count = words_offered[3];
      link_send(3, hit_word(any_pixel(3), stamp_of(base + 1, 100, 7), 800));
      wait_offered(3, count + 1);
      link_reset_after(3, 0.5 + real'(step), 8);
      repeat (RESUME_EDGE) @(posedge link_clk[3]);
      link_send(3, hit_word(any_pixel(3), stamp_of(base + 1, 1800, 11), 900));
      drain(3000);
    end
    check_counters();
    $display("flush_read_register: the rollover hit before the reset was processed in %0d of 12 resets",
             lost_low[3] - lost);

    // A stalled lane with a full FIFO lets a few words out, and its link is
    // reset 2 to 400 cycles later. The oldest old word is in the read
    // register.
    for (int round = 0; round < 3; round++) begin
      overflow_stall(60 + 4 * round);
      for (int k = 0; k < 4; k++) begin
        reg_read(REG_DROPS + 8'(k), value);
        dropped = int'(value) - drops_low[k];
        if (dropped <= 0)
          fail($sformatf("bench: lane %0d did not overflow", k));
        settle_drops(k, dropped);
        skip_class[k] = SKIP_NONE;
      end
      cycles(1);
      out_ready = 1'b1;
      cycles(random_range(1, 4));
      out_ready = 1'b0;
      cycles(random_range(2, 400));
      link_rst_n[2] = 1'b0;
      expect_link_reset(2);
      cycles(10);
      link_rst_n[2] = 1'b1;
      repeat (RESUME_EDGE) @(posedge link_clk[2]);
      for (int i = 0; i < 3; i++)
        link_send(2, random_hit(2));
      cycles(60);
      out_ready = 1'b1;
      drain(10000);
      check_counters();
    end
  endtask

  // A link reset just after the word that carries a drop mark. The mark
  // must reach the first hit after the reset.
  task automatic drop_mark_reset(input int k, input real delay);
    int count;
    count = words_offered[k];
    link_send(k, {2'b00, 38'h00_0BAD_0BAD});
    wait_offered(k, count + 1);
    link_reset_after(k, delay, 8);
    repeat (RESUME_EDGE) @(posedge link_clk[k]);
    link_send(k, random_hit(k));
  endtask

  // Entry that lane k's FIFO writes next. The write pointer starts at zero
  // after a core reset and moves on by one for each written word.
  function automatic int write_entry(input int k);
    if (!written_known[k])
      fail($sformatf("bench: lane %0d write position unknown", k));
    return written_words[k] & (FIFO_ENTRIES - 1);
  endfunction

  // Every lane at the ceiling behind a blocked output for 3 us, which the
  // buffer absorbs without a drop, then the filler lane alone until it
  // drops words. The other lanes are left idle with all their credits.
  task automatic fill_buffer(input int filler, input int epoch);
    for (int k = 0; k < 4; k++) begin
      skip_class[k] = SKIP_DROP;
      epoch_fill[k] = 1'b0;
      time_step[k] = 16;
      jitter[k] = 64;
      link_now[k] = stamp_of(epoch + k, 1100, 0);
      traffic_start(k, TRAFFIC_CEILING);
    end
    cycles(1);
    out_ready = 1'b0;
    #3000;
    for (int k = 0; k < 4; k++)
      if (k != filler)
        traffic[k] = TRAFFIC_IDLE;
    #8000;
    traffic_stop();
    cycles(20);
  endtask

  // Four hits stall the lane behind the full buffer once they have left
  // its pipeline, with the FIFO empty and the write pointer at entry. Error
  // words ahead of them set the pointer. Sixteen hits then fill the FIFO
  // and the seventeenth is dropped.
  task automatic stall_at_entry(input int k, input int entry);
    int count;
    int errors_ahead;
    errors_ahead = (entry - write_entry(k) - 4) & (FIFO_ENTRIES - 1);
    count = words_offered[k] + errors_ahead + 4;
    for (int i = 0; i < errors_ahead; i++)
      link_send(k, {2'b00, 38'h00_0BAD_0BAD});
    for (int i = 0; i < 4; i++)
      link_send(k, random_hit(k));
    wait_offered(k, count);
    cycles(100);
    for (int i = 0; i <= FIFO_ENTRIES; i++)
      link_send(k, random_hit(k));
    wait_offered(k, count + FIFO_ENTRIES + 1);
    cycles(10);
  endtask

  // A link reset empties the full FIFO, so the drop-marked word is written
  // at the read pointer, just after the last unmarked entry. The next link
  // reset discards it with any trailing words.
  task automatic flush_marked_word(input int k, input int trailing);
    int count;

    // The reset is timed from the last link edge, so start on a new one.
    @(posedge link_clk[k]);
    #0.1;
    link_reset_after(k, 4.0, 8);
    repeat (RESUME_EDGE) @(posedge link_clk[k]);
    count = words_offered[k] + 1 + trailing;
    link_send(k, random_hit(k));
    for (int i = 0; i < trailing; i++)
      link_send(k, random_hit(k));
    wait_offered(k, count);
    link_reset_after(k, 4.0, 8);
    repeat (RESUME_EDGE) @(posedge link_clk[k]);
    link_send(k, random_hit(k));
  endtask

  task automatic run_flush_drop_mark();
    logic [31:0] value;
    real delay [2][4];
    int ovf [4];
    int testers [3];
    int entries [3];
    int trailing [3];
    int filler;
    int dropped;
    int placed;
    int lane;

    delay = '{'{0.5, 2.0, 6.0, 16.0}, '{1.0, 3.5, 9.0, 12.0}};
    bring_up(8);
    for (int round = 0; round < 2; round++) begin
      overflow_stall(80 + 4 * round);
      cycles(1);
      out_ready = 1'b1;
      wait_drained(4000);
      for (int k = 0; k < 4; k++) begin
        if (sent[k].size() == 0)
          fail($sformatf("bench: lane %0d did not overflow", k));
        settle_drops(k, sent[k].size());
        skip_class[k] = SKIP_NONE;
        ovf[k] = flag_seen[k][0];
      end
      check_counters();
      fork
        drop_mark_reset(0, delay[round][0]);
        drop_mark_reset(1, delay[round][1]);
        drop_mark_reset(2, delay[round][2]);
        drop_mark_reset(3, delay[round][3]);
      join
      drain(4000);
      for (int k = 0; k < 4; k++)
        if (flag_seen[k][0] != ovf[k] + 1)
          fail($sformatf("lane %0d: the hit after a link reset %0.1f ns after a drop-marked word has no OVF",
                         k, delay[round][k]));
      check_counters();
    end

    // The drop-marked word alone in each FIFO entry in turn, on three lanes
    // a round. Two more placements at the end leave words behind it.
    placed = 0;
    for (int round = 0; round < 6; round++) begin
      filler = round % 4;
      for (int i = 0; i < 3; i++) begin
        testers[i] = i < filler ? i : i + 1;
        entries[i] = placed % FIFO_ENTRIES;
        case (placed)
          16: trailing[i] = 15;
          17: trailing[i] = 7;
          default: trailing[i] = 0;
        endcase
        placed++;
      end
      for (int k = 0; k < 4; k++)
        ovf[k] = flag_seen[k][0];

      fill_buffer(filler, 100 + 4 * round);
      for (int k = 0; k < 4; k++) begin
        reg_read(REG_DROPS + 8'(k), value);
        dropped = int'(value) - drops_low[k];
        if (k == filler && dropped <= 0)
          fail($sformatf("bench: filler lane %0d did not overflow", k));
        if (k != filler && dropped != 0)
          fail($sformatf("bench: lane %0d dropped %0d words while the buffer filled", k, dropped));
        settle_drops(k, dropped);
        skip_class[k] = SKIP_NONE;
      end

      fork
        stall_at_entry(testers[0], entries[0]);
        stall_at_entry(testers[1], entries[1]);
        stall_at_entry(testers[2], entries[2]);
      join
      foreach (testers[i]) begin
        reg_read(REG_DROPS + 8'(testers[i]), value);
        dropped = int'(value) - drops_low[testers[i]];
        if (dropped != 1)
          fail($sformatf("bench: lane %0d dropped %0d of 17 words into its stalled FIFO, expected 1",
                         testers[i], dropped));
        settle_drops(testers[i], dropped);
      end
      fork
        flush_marked_word(testers[0], trailing[0]);
        flush_marked_word(testers[1], trailing[1]);
        flush_marked_word(testers[2], trailing[2]);
      join

      cycles(1);
      out_ready = 1'b1;
      drain(6000);

      // The filler's own drop mark goes out on its next hit.
      link_send(filler, random_hit(filler));
      drain(4000);
      foreach (testers[i]) begin
        lane = testers[i];
        $display("flush_drop_mark: lane %0d, drop-marked word flushed from entry %0d with %0d words behind it",
                 lane, entries[i], trailing[i]);
        if (flag_seen[lane][0] != ovf[lane] + 1)
          fail($sformatf("lane %0d: %0d hits with OVF after a flush of the drop-marked word in entry %0d, expected 1",
                         lane, flag_seen[lane][0] - ovf[lane], entries[i]));
      end
      if (flag_seen[filler][0] != ovf[filler] + 1)
        fail($sformatf("filler lane %0d: %0d hits with OVF after its drops, expected 1", filler,
                       flag_seen[filler][0] - ovf[filler]));
      check_counters();
    end
  endtask

  task automatic stop_starvation_traffic();
    traffic_stop();
    out_ready_every = 0;
    cycles(1);
    out_ready = 1'b1;
  endtask

  // Lane 0 at the link ceiling with an error word in every group of four,
  // behind an output that takes one beat in twelve cycles, so its FIFO stays
  // full and drops words. Two coefficient writes to lane 0 must both reach
  // the lane, and the second must not be answered with error 4. Each offset
  // skips one hit of the link pattern, and every fourth offset also delays
  // the ready pattern by one cycle, so the sixteen offsets cover every
  // relative phase of the two patterns.
  task automatic run_command_starvation();
    logic [31:0] value;
    logic [31:0] drops;
    logic [31:0] error_words;
    longint start;
    int first_pixel;
    int second_pixel;
    int drops_before;
    int hits_before;
    int waited;
    int words_before;
    int words;

    bring_up(4);
    first_pixel = pixels[0][0];
    second_pixel = pixels[0][2];
    words_before = words_offered[0];
    skip_class[0] = SKIP_DROP;
    out_ready_phase = 0;
    out_ready_every = 12;
    traffic_start(0, TRAFFIC_ERROR_FOURTH);
    cycles(8000);

    for (int offset = 0; offset < 16; offset++) begin
      if (offset > 0) begin
        // Only a hit is skipped, so every four words still hold an error word.
        do begin
          @(posedge link_clk[0]);
          #0.1;
        end while (slot[0] % 4 == 3);
        slot[0]++;

        // A delay in the cycle after a ready one would give two in a row.
        if (offset % 4 == 0) begin
          cycles(1);
          if (out_ready_phase == 1)
            cycles(1);
          out_ready_phase = (out_ready_phase + out_ready_every - 1) % out_ready_every;
        end
        cycles(500);
      end

      // Two writes, the second behind the first one's credit
      reg_read(REG_DROPS, value);
      drops_before = int'(value);
      hits_before = hits_matched[0];
      coef_write_random(0, first_pixel);
      coef_write_random(0, second_pixel);
      start = core_cycle;
      while (cfg_in_ready !== 1'b1 && core_cycle < start + COMMAND_TIMEOUT + 100)
        cycles(1);
      waited = int'(core_cycle - start);
      if (responses.size() != 0 || cfg_in_ready !== 1'b1) begin
        if (responses.size() == 0)
          fail($sformatf("offset %0d: decoder still busy %0d cycles after the second write", offset, waited));
        else if (responses[0][31:16] == 16'h5AE0)
          fail($sformatf("offset %0d: write to lane 0 pixel %0d answered with error %0d after %0d cycles, while %0d hits of lane 0 came out; the write to pixel %0d ahead of it did not return its credit",
                         offset, second_pixel, responses[0][15:0], waited, hits_matched[0] - hits_before,
                         first_pixel));
        else
          fail($sformatf("offset %0d: unexpected response %08h to the coefficient writes", offset, responses[0]));
        responses.delete();
        response_cycle.delete();
        stop_starvation_traffic();
        return;
      end
      fence();

      reg_read(REG_DROPS, value);
      $display("command_starvation offset %0d: decoder free %0d cycles after the second write, %0d hits out and %0d words dropped meanwhile",
               offset, waited, hits_matched[0] - hits_before, int'(value) - drops_before);
      if (int'(value) == drops_before)
        fail($sformatf("bench: lane 0 dropped no word at offset %0d, so its FIFO was not full", offset));
      if (hits_matched[0] == hits_before)
        fail($sformatf("bench: no hit of lane 0 came out at offset %0d", offset));
    end

    // Hits of both pixels taken after the last fence must use the last words
    // written.
    stop_starvation_traffic();
    cycles(300);
    skip_class[0] = SKIP_NONE;
    link_send(0, hit_word(first_pixel, link_now[0], random_range(12, 1900)));
    link_send(0, hit_word(second_pixel, link_now[0], random_range(12, 1900)));
    drain(4000);

    // Every word of lane 0 came out, was dropped or was counted as an error
    // word. Which error words were dropped is not known.
    reg_read(REG_DROPS, drops);
    reg_read(REG_ERR_WORDS, error_words);
    words = words_offered[0] - words_before;
    $display("command_starvation: %0d words on lane 0, %0d hits checked, DROPS %0d, ERR_WORDS %0d",
             words, hits_matched[0], drops, error_words);
    if (int'(drops) + int'(error_words) + hits_matched[0] != words)
      fail($sformatf("lane 0: DROPS %0d, ERR_WORDS %0d and %0d hits out do not add up to the %0d words sent",
                     drops, error_words, hits_matched[0], words));
    check_range(REG_OUT_HITS, hits_out & 32'hFFFF_FFFF, hits_out & 32'hFFFF_FFFF, "OUT_HITS");
  endtask

  function automatic void report_hits();
    for (int k = 0; k < 4; k++)
      $display("lane %0d: %0d hits checked, flags OVF %0d EPOCH %0d COEF %0d RANGE %0d LATE %0d", k,
               hits_matched[k], flag_seen[k][0], flag_seen[k][1], flag_seen[k][2], flag_seen[k][3],
               flag_seen[k][4]);
  endfunction

  // Run
  function automatic void init_state();
    for (int k = 0; k < 4; k++) begin
      link_valid[k] = 1'b0;
      link_data[k] = '0;
      traffic[k] = TRAFFIC_IDLE;
      epoch_fill[k] = 1'b0;
      link_now[k] = stamp_of(10 + k, 1500, 0);
      time_step[k] = 20 * 32;
      jitter[k] = 16 * 32;
      epoch_due[k] = 1'b0;
      slot[k] = 0;
      recent[k] = '0;
      hot_percent[k] = 0;
      gap_low[k] = 1;
      gap_high[k] = 1;
      gap_left[k] = 0;
      quiet_edges[k] = 0;
      reset_held[k] = 1'b1;
      released_at[k] = 0.0;
      near_release[k] = 1'b0;
      link_edges[k] = 0;
      last_edge_time[k] = 0.0;
      closing[k] = 0;
      window_expired[k] = 0;
      lane_on[k] = 1'b0;
      skip_class[k] = SKIP_NONE;
      words_offered[k] = 0;
      hits_matched[k] = 0;
      script_count[k] = 0;
      for (int f = 0; f < 5; f++)
        flag_seen[k][f] = 0;
      for (int p = 0; p < 1024; p++) begin
        vector_of[k][p] = -1;
        energy_coef[k][p] = '0;
        walk_coef[k][p] = '0;
      end
    end
    expect_core_reset();
  endfunction

  // Each test runs in a process of its own. One process holding every
  // test becomes a single simulator function that takes the C++ compiler
  // many minutes.
  int test_request = -1;
  int test_finished = -1;

  function automatic int test_number(input string name);
    case (name)
      "workload": return 0;
      "coef_update": return 1;
      "overflow": return 2;
      "epoch": return 3;
      "resets": return 4;
      "backpressure": return 5;
      "config_errors": return 6;
      "bist": return 7;
      "bist_fault": return 8;
      "vectors": return 9;
      "merge_half_load": return 10;
      "sparse_epoch": return 11;
      "flush_read_register": return 12;
      "flush_drop_mark": return 13;
      "command_starvation": return 14;
      default: return -1;
    endcase
  endfunction

  function automatic real test_limit_us(input string name);
    case (name)
      "vectors": return 600.0;
      "config_errors": return 150.0;
      "bist", "bist_fault": return 150.0;
      "sparse_epoch": return 400.0;
      "flush_read_register": return 250.0;
      "flush_drop_mark": return 300.0;
      "command_starvation": return 500.0;
      default: return 80.0;
    endcase
  endfunction

  initial begin wait (test_request == 0); run_workload(); test_finished = 0; end
  initial begin wait (test_request == 1); run_coef_update(); test_finished = 1; end
  initial begin wait (test_request == 2); run_overflow(); test_finished = 2; end
  initial begin wait (test_request == 3); run_epoch(); test_finished = 3; end
  initial begin wait (test_request == 4); run_resets(); test_finished = 4; end
  initial begin wait (test_request == 5); run_backpressure(); test_finished = 5; end
  initial begin wait (test_request == 6); run_config_errors(); test_finished = 6; end
  initial begin wait (test_request == 7); run_bist(); test_finished = 7; end
  initial begin wait (test_request == 8); run_bist_fault(); test_finished = 8; end
  initial begin wait (test_request == 9); run_vectors(); test_finished = 9; end
  initial begin wait (test_request == 10); run_merge_half_load(); test_finished = 10; end
  initial begin wait (test_request == 11); run_sparse_epoch(); test_finished = 11; end
  initial begin wait (test_request == 12); run_flush_read_register(); test_finished = 12; end
  initial begin wait (test_request == 13); run_flush_drop_mark(); test_finished = 13; end
  initial begin wait (test_request == 14); run_command_starvation(); test_finished = 14; end

  // +test takes one name or several separated by commas, run in turn
  initial begin
    int seed;
    int start;
    int number;
    real limit_us;
    string list;
    string names [$];

    init_state();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_seed(seed);
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end

    limit_us = 0.0;
    foreach (names[i])
      limit_us += test_limit_us(names[i]);
    test_name = list;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none

    foreach (names[i]) begin
      test_name = names[i];
      number = test_number(test_name);
      if (i > 0) begin
        init_state();
        out_ready = 1'b1;
        cfg_out_ready = 1'b1;
      end
      $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
      if (number < 0) begin
        fail($sformatf("unknown test %s", test_name));
      end else begin
        test_request = number;
        wait (test_finished == number);
      end

      expect_silence(10, "end of test");
      report_hits();
      if (errors != 0)
        break;
    end
    finish_run();
  end

endmodule

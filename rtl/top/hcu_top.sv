// Leopon-HCU top level: four lanes, hit merge, output buffer, configuration and BIST
module hcu_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Links
  input  logic         link0_clk,
  input  logic         link0_rst_n,
  input  logic [39:0]  link0_data,
  input  logic         link0_valid,
  input  logic         link1_clk,
  input  logic         link1_rst_n,
  input  logic [39:0]  link1_data,
  input  logic         link1_valid,
  input  logic         link2_clk,
  input  logic         link2_rst_n,
  input  logic [39:0]  link2_data,
  input  logic         link2_valid,
  input  logic         link3_clk,
  input  logic         link3_rst_n,
  input  logic [39:0]  link3_data,
  input  logic         link3_valid,

  // Configuration
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,

  // Calibrated hits
  output logic [127:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic             rst_n;

  // Lane pins
  // Bits 63:61 of a lane's hit word (present and lane) are rebuilt by the
  // merge, so they are not captured.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][63:0] lane_hit_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       lane_hit_valid;
  logic [3:0]       lane_hit_credit;
  logic [3:0]       lane_coef_valid;
  logic [3:0]       lane_coef_ready;
  logic [3:0]       lane_coef_start;
  logic [3:0][31:0] lane_coef_data;
  logic [3:0]       lane_ctl_enable;
  logic [3:0]       lane_drained;
  logic [3:0]       lane_coef_flag;
  logic [3:0]       lane_drop;
  logic [3:0]       lane_err_word;
  logic [3:0]       lane_discard;
  logic [3:0]       lane_epoch_lost;
  logic [3:0]       lane_bist_mode;
  logic [3:0]       lane_bist_start;
  logic [3:0]       lane_bist_done;
  logic [3:0][3:0]  lane_bist_fail;
  logic [3:0][4:0]  lane_scan_out;

  // Lane boundary, core side
  logic [3:0][60:0] hit_data;
  logic [3:0]       hit_valid;
  logic [3:0]       hit_taken;
  logic [3:0]       command_done;
  logic [3:0]       drained;
  logic [3:0]       coef_flags;
  logic [3:0]       drop_event;
  logic [3:0]       err_word_event;
  logic [3:0]       discard_event;
  logic [3:0]       epoch_lost_event;
  logic [3:0]       lane_done;
  logic [3:0][3:0]  lane_fail;
  logic [3:0]       piece_valid;
  logic             piece_start;
  logic [31:0]      piece_data;
  logic [3:0]       lane_enable;

  // Output path
  logic [127:0]     beat_data;
  logic             beat_valid;
  logic             space_ok;
  logic             buffer_empty;
  logic             fetch;
  logic             fetch_ready;
  logic [127:0]     read_data;
  logic             read_valid;
  logic             merge_idle;
  logic             buffer_idle;
  logic             out_idle;
  logic             output_idle;
  logic [1:0]       discard_step;
  logic [1:0]       sent_hits;

  // Registers and configuration
  logic [7:0]       reg_address;
  logic [4:0]       ctrl_value;
  logic             ctrl_write;
  logic [31:0]      reg_read_data;
  logic             reg_readable;
  logic             reg_writable;
  logic             merge_discard;

  // BIST
  logic             bist_start;
  logic             bist_allowed;
  logic             bist_running;
  logic             bist_done;
  logic             bist_pass;
  logic [19:0]      bist_fail;
  logic             bist_lane_mode;
  logic             bist_lane_start;
  logic             buffer_bist_en;
  logic             buffer_bist_write;
  logic             buffer_bist_read;
  logic             buffer_bist_value;
  logic [8:0]       buffer_bist_addr;
  logic             buffer_bist_clear;
  logic [3:0]       buffer_bist_fail;

  // Core reset
  // Each lane synchronizes core_rst_n itself, so only the top's own logic
  // uses this copy.
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  // Lanes
  // Core chains 0 to 3 run through the lanes in order. Chain 4 of each lane
  // is its link-clock chain and has its own pins.
  hcu_lane u_lane0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_clk(link0_clk),
    .link_rst_n(link0_rst_n),
    .link_data(link0_data),
    .link_valid(link0_valid),
    .hit_data(lane_hit_data[0]),
    .hit_valid(lane_hit_valid[0]),
    .hit_credit(lane_hit_credit[0]),
    .coef_valid(lane_coef_valid[0]),
    .coef_ready(lane_coef_ready[0]),
    .coef_start(lane_coef_start[0]),
    .coef_data(lane_coef_data[0]),
    .ctl_enable(lane_ctl_enable[0]),
    .ctl_lane_id(2'd0),
    .sts_drained(lane_drained[0]),
    .sts_coef_valid(lane_coef_flag[0]),
    .sts_drop(lane_drop[0]),
    .sts_err_word(lane_err_word[0]),
    .sts_discard(lane_discard[0]),
    .sts_epoch_lost(lane_epoch_lost[0]),
    .bist_mode(lane_bist_mode[0]),
    .bist_start(lane_bist_start[0]),
    .bist_done(lane_bist_done[0]),
    .bist_fail(lane_bist_fail[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4:0]),
    .scan_out(lane_scan_out[0])
  );

  hcu_lane u_lane1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_clk(link1_clk),
    .link_rst_n(link1_rst_n),
    .link_data(link1_data),
    .link_valid(link1_valid),
    .hit_data(lane_hit_data[1]),
    .hit_valid(lane_hit_valid[1]),
    .hit_credit(lane_hit_credit[1]),
    .coef_valid(lane_coef_valid[1]),
    .coef_ready(lane_coef_ready[1]),
    .coef_start(lane_coef_start[1]),
    .coef_data(lane_coef_data[1]),
    .ctl_enable(lane_ctl_enable[1]),
    .ctl_lane_id(2'd1),
    .sts_drained(lane_drained[1]),
    .sts_coef_valid(lane_coef_flag[1]),
    .sts_drop(lane_drop[1]),
    .sts_err_word(lane_err_word[1]),
    .sts_discard(lane_discard[1]),
    .sts_epoch_lost(lane_epoch_lost[1]),
    .bist_mode(lane_bist_mode[1]),
    .bist_start(lane_bist_start[1]),
    .bist_done(lane_bist_done[1]),
    .bist_fail(lane_bist_fail[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[5], lane_scan_out[0][3:0]}),
    .scan_out(lane_scan_out[1])
  );

  hcu_lane u_lane2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_clk(link2_clk),
    .link_rst_n(link2_rst_n),
    .link_data(link2_data),
    .link_valid(link2_valid),
    .hit_data(lane_hit_data[2]),
    .hit_valid(lane_hit_valid[2]),
    .hit_credit(lane_hit_credit[2]),
    .coef_valid(lane_coef_valid[2]),
    .coef_ready(lane_coef_ready[2]),
    .coef_start(lane_coef_start[2]),
    .coef_data(lane_coef_data[2]),
    .ctl_enable(lane_ctl_enable[2]),
    .ctl_lane_id(2'd2),
    .sts_drained(lane_drained[2]),
    .sts_coef_valid(lane_coef_flag[2]),
    .sts_drop(lane_drop[2]),
    .sts_err_word(lane_err_word[2]),
    .sts_discard(lane_discard[2]),
    .sts_epoch_lost(lane_epoch_lost[2]),
    .bist_mode(lane_bist_mode[2]),
    .bist_start(lane_bist_start[2]),
    .bist_done(lane_bist_done[2]),
    .bist_fail(lane_bist_fail[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[6], lane_scan_out[1][3:0]}),
    .scan_out(lane_scan_out[2])
  );

  hcu_lane u_lane3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_clk(link3_clk),
    .link_rst_n(link3_rst_n),
    .link_data(link3_data),
    .link_valid(link3_valid),
    .hit_data(lane_hit_data[3]),
    .hit_valid(lane_hit_valid[3]),
    .hit_credit(lane_hit_credit[3]),
    .coef_valid(lane_coef_valid[3]),
    .coef_ready(lane_coef_ready[3]),
    .coef_start(lane_coef_start[3]),
    .coef_data(lane_coef_data[3]),
    .ctl_enable(lane_ctl_enable[3]),
    .ctl_lane_id(2'd3),
    .sts_drained(lane_drained[3]),
    .sts_coef_valid(lane_coef_flag[3]),
    .sts_drop(lane_drop[3]),
    .sts_err_word(lane_err_word[3]),
    .sts_discard(lane_discard[3]),
    .sts_epoch_lost(lane_epoch_lost[3]),
    .bist_mode(lane_bist_mode[3]),
    .bist_start(lane_bist_start[3]),
    .bist_done(lane_bist_done[3]),
    .bist_fail(lane_bist_fail[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[7], lane_scan_out[2][3:0]}),
    .scan_out(lane_scan_out[3])
  );

  assign scan_out = {lane_scan_out[3][4], lane_scan_out[2][4], lane_scan_out[1][4], lane_scan_out[0][4], lane_scan_out[3][3:0]};

  // Lane boundary registers
  lane_port u_port0 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lane_hit_data(lane_hit_data[0][60:0]),
    .lane_hit_valid(lane_hit_valid[0]),
    .lane_coef_ready(lane_coef_ready[0]),
    .lane_drained(lane_drained[0]),
    .lane_coef_valid(lane_coef_flag[0]),
    .lane_drop(lane_drop[0]),
    .lane_err_word(lane_err_word[0]),
    .lane_discard(lane_discard[0]),
    .lane_epoch_lost(lane_epoch_lost[0]),
    .lane_bist_done(lane_bist_done[0]),
    .lane_bist_fail(lane_bist_fail[0]),
    .lane_hit_credit(lane_hit_credit[0]),
    .lane_piece_valid(lane_coef_valid[0]),
    .lane_piece_start(lane_coef_start[0]),
    .lane_piece_data(lane_coef_data[0]),
    .lane_enable(lane_ctl_enable[0]),
    .lane_bist_mode(lane_bist_mode[0]),
    .lane_bist_start(lane_bist_start[0]),
    .hit_data(hit_data[0]),
    .hit_valid(hit_valid[0]),
    .command_done(command_done[0]),
    .drained(drained[0]),
    .coef_valid(coef_flags[0]),
    .drop(drop_event[0]),
    .err_word(err_word_event[0]),
    .discard(discard_event[0]),
    .epoch_lost(epoch_lost_event[0]),
    .bist_done(lane_done[0]),
    .bist_fail(lane_fail[0]),
    .hit_credit(hit_taken[0]),
    .piece_valid(piece_valid[0]),
    .piece_start(piece_start),
    .piece_data(piece_data),
    .enable(lane_enable[0]),
    .bist_mode(bist_lane_mode),
    .bist_start(bist_lane_start)
  );

  lane_port u_port1 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lane_hit_data(lane_hit_data[1][60:0]),
    .lane_hit_valid(lane_hit_valid[1]),
    .lane_coef_ready(lane_coef_ready[1]),
    .lane_drained(lane_drained[1]),
    .lane_coef_valid(lane_coef_flag[1]),
    .lane_drop(lane_drop[1]),
    .lane_err_word(lane_err_word[1]),
    .lane_discard(lane_discard[1]),
    .lane_epoch_lost(lane_epoch_lost[1]),
    .lane_bist_done(lane_bist_done[1]),
    .lane_bist_fail(lane_bist_fail[1]),
    .lane_hit_credit(lane_hit_credit[1]),
    .lane_piece_valid(lane_coef_valid[1]),
    .lane_piece_start(lane_coef_start[1]),
    .lane_piece_data(lane_coef_data[1]),
    .lane_enable(lane_ctl_enable[1]),
    .lane_bist_mode(lane_bist_mode[1]),
    .lane_bist_start(lane_bist_start[1]),
    .hit_data(hit_data[1]),
    .hit_valid(hit_valid[1]),
    .command_done(command_done[1]),
    .drained(drained[1]),
    .coef_valid(coef_flags[1]),
    .drop(drop_event[1]),
    .err_word(err_word_event[1]),
    .discard(discard_event[1]),
    .epoch_lost(epoch_lost_event[1]),
    .bist_done(lane_done[1]),
    .bist_fail(lane_fail[1]),
    .hit_credit(hit_taken[1]),
    .piece_valid(piece_valid[1]),
    .piece_start(piece_start),
    .piece_data(piece_data),
    .enable(lane_enable[1]),
    .bist_mode(bist_lane_mode),
    .bist_start(bist_lane_start)
  );

  lane_port u_port2 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lane_hit_data(lane_hit_data[2][60:0]),
    .lane_hit_valid(lane_hit_valid[2]),
    .lane_coef_ready(lane_coef_ready[2]),
    .lane_drained(lane_drained[2]),
    .lane_coef_valid(lane_coef_flag[2]),
    .lane_drop(lane_drop[2]),
    .lane_err_word(lane_err_word[2]),
    .lane_discard(lane_discard[2]),
    .lane_epoch_lost(lane_epoch_lost[2]),
    .lane_bist_done(lane_bist_done[2]),
    .lane_bist_fail(lane_bist_fail[2]),
    .lane_hit_credit(lane_hit_credit[2]),
    .lane_piece_valid(lane_coef_valid[2]),
    .lane_piece_start(lane_coef_start[2]),
    .lane_piece_data(lane_coef_data[2]),
    .lane_enable(lane_ctl_enable[2]),
    .lane_bist_mode(lane_bist_mode[2]),
    .lane_bist_start(lane_bist_start[2]),
    .hit_data(hit_data[2]),
    .hit_valid(hit_valid[2]),
    .command_done(command_done[2]),
    .drained(drained[2]),
    .coef_valid(coef_flags[2]),
    .drop(drop_event[2]),
    .err_word(err_word_event[2]),
    .discard(discard_event[2]),
    .epoch_lost(epoch_lost_event[2]),
    .bist_done(lane_done[2]),
    .bist_fail(lane_fail[2]),
    .hit_credit(hit_taken[2]),
    .piece_valid(piece_valid[2]),
    .piece_start(piece_start),
    .piece_data(piece_data),
    .enable(lane_enable[2]),
    .bist_mode(bist_lane_mode),
    .bist_start(bist_lane_start)
  );

  lane_port u_port3 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lane_hit_data(lane_hit_data[3][60:0]),
    .lane_hit_valid(lane_hit_valid[3]),
    .lane_coef_ready(lane_coef_ready[3]),
    .lane_drained(lane_drained[3]),
    .lane_coef_valid(lane_coef_flag[3]),
    .lane_drop(lane_drop[3]),
    .lane_err_word(lane_err_word[3]),
    .lane_discard(lane_discard[3]),
    .lane_epoch_lost(lane_epoch_lost[3]),
    .lane_bist_done(lane_bist_done[3]),
    .lane_bist_fail(lane_bist_fail[3]),
    .lane_hit_credit(lane_hit_credit[3]),
    .lane_piece_valid(lane_coef_valid[3]),
    .lane_piece_start(lane_coef_start[3]),
    .lane_piece_data(lane_coef_data[3]),
    .lane_enable(lane_ctl_enable[3]),
    .lane_bist_mode(lane_bist_mode[3]),
    .lane_bist_start(lane_bist_start[3]),
    .hit_data(hit_data[3]),
    .hit_valid(hit_valid[3]),
    .command_done(command_done[3]),
    .drained(drained[3]),
    .coef_valid(coef_flags[3]),
    .drop(drop_event[3]),
    .err_word(err_word_event[3]),
    .discard(discard_event[3]),
    .epoch_lost(epoch_lost_event[3]),
    .bist_done(lane_done[3]),
    .bist_fail(lane_fail[3]),
    .hit_credit(hit_taken[3]),
    .piece_valid(piece_valid[3]),
    .piece_start(piece_start),
    .piece_data(piece_data),
    .enable(lane_enable[3]),
    .bist_mode(bist_lane_mode),
    .bist_start(bist_lane_start)
  );

  // Merge
  lane_merge u_merge (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .hit_taken(hit_taken),
    .discard_mode(merge_discard),
    .bist_active(bist_running),
    .space_ok(space_ok),
    .buffer_empty(buffer_empty),
    .beat_data(beat_data),
    .beat_valid(beat_valid),
    .discard_step(discard_step),
    .idle(merge_idle)
  );

  // Output buffer
  out_buffer u_buffer (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beat_data(beat_data),
    .beat_valid(beat_valid),
    .space_ok(space_ok),
    .empty(buffer_empty),
    .fetch_ready(fetch_ready),
    .fetch(fetch),
    .read_data(read_data),
    .read_valid(read_valid),
    .idle(buffer_idle),
    .bist_active(bist_running),
    .bist_en(buffer_bist_en),
    .bist_write(buffer_bist_write),
    .bist_read(buffer_bist_read),
    .bist_value(buffer_bist_value),
    .bist_addr(buffer_bist_addr),
    .bist_clear(buffer_bist_clear),
    .bist_fail(buffer_bist_fail)
  );

  // Output stage
  out_stage u_out (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fetch(fetch),
    .fetch_ready(fetch_ready),
    .read_data(read_data),
    .read_valid(read_valid),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .sent_hits(sent_hits),
    .idle(out_idle)
  );

  assign output_idle = merge_idle && buffer_idle && out_idle;

  // Configuration
  cfg_decoder u_cfg (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .piece_valid(piece_valid),
    .piece_start(piece_start),
    .piece_data(piece_data),
    .command_done(command_done),
    .reg_address(reg_address),
    .ctrl_value(ctrl_value),
    .ctrl_write(ctrl_write),
    .reg_read_data(reg_read_data),
    .reg_readable(reg_readable),
    .reg_writable(reg_writable),
    .bist_running(bist_running),
    .bist_allowed(bist_allowed),
    .bist_start(bist_start)
  );

  reg_file u_regs (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .address(reg_address),
    .ctrl_value(ctrl_value),
    .ctrl_write(ctrl_write),
    .read_data(reg_read_data),
    .readable(reg_readable),
    .writable(reg_writable),
    .lane_enable(lane_enable),
    .merge_discard(merge_discard),
    .coef_valid(coef_flags),
    .drained(drained),
    .output_idle(output_idle),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .drop(drop_event),
    .err_word(err_word_event),
    .discard(discard_event),
    .epoch_lost(epoch_lost_event),
    .out_hit_step(sent_hits),
    .merge_discard_step(discard_step)
  );

  // BIST
  bist_ctrl u_bist (
    .clk(core_clk),
    .rst_n(rst_n),
    .start(bist_start),
    .lane_enable(lane_enable),
    .drained(drained),
    .output_idle(output_idle),
    .start_allowed(bist_allowed),
    .running(bist_running),
    .done(bist_done),
    .pass(bist_pass),
    .fail(bist_fail),
    .lane_mode(bist_lane_mode),
    .lane_start(bist_lane_start),
    .lane_done(lane_done),
    .lane_fail(lane_fail),
    .buffer_bist_en(buffer_bist_en),
    .buffer_write(buffer_bist_write),
    .buffer_read(buffer_bist_read),
    .buffer_value(buffer_bist_value),
    .buffer_addr(buffer_bist_addr),
    .buffer_clear(buffer_bist_clear),
    .buffer_fail(buffer_bist_fail)
  );

endmodule

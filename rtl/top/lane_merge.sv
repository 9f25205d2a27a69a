// The merge packs calibrated hits from the four lane queues into 128-bit
// beats for the output buffer. Each cycle it takes at most one hit from each
// of up to two lanes, in round-robin order, and writes a full beat. A single
// hit is held back until a partner arrives, unless the buffer is empty, in
// which case it leaves at once in slot 0 of a half beat.
module lane_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Lane hits, from the boundary registers
  input  logic [3:0]       hit_valid,
  input  logic [3:0][60:0] hit_data,
  output logic [3:0]       hit_taken,

  // Control
  input  logic             discard_mode,
  input  logic             bist_active,

  // Output buffer
  input  logic             space_ok,
  input  logic             buffer_empty,
  output logic [127:0]     beat_data,
  output logic             beat_valid,

  // Status
  output logic [1:0]       discard_step,
  output logic             idle
);

  logic [3:0]       filled;
  logic [3:0][60:0] head;

  logic [1:0]  next_lane;
  logic        take_enable;
  logic        first_found;
  logic        second_found;
  logic [1:0]  first_lane;
  logic [1:0]  second_lane;
  logic [1:0]  probe_lane;
  logic [63:0] first_word;
  logic [63:0] second_word;

  logic        held_valid;
  logic [63:0] held_word;
  logic        held_next_valid;
  logic        held_load;
  logic [63:0] held_next_word;
  logic        flush_ok;
  logic        beat_load;
  logic [63:0] slot0;
  logic [63:0] slot1;
  logic        held_clk;
  logic        beat_clk;

  // Lane queues
  hit_queue u_queue0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(hit_valid[0]),
    .push_data(hit_data[0]),
    .pop(hit_taken[0]),
    .filled(filled[0]),
    .head(head[0])
  );

  hit_queue u_queue1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(hit_valid[1]),
    .push_data(hit_data[1]),
    .pop(hit_taken[1]),
    .filled(filled[1]),
    .head(head[1])
  );

  hit_queue u_queue2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(hit_valid[2]),
    .push_data(hit_data[2]),
    .pop(hit_taken[2]),
    .filled(filled[2]),
    .head(head[2])
  );

  hit_queue u_queue3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(hit_valid[3]),
    .push_data(hit_data[3]),
    .pop(hit_taken[3]),
    .filled(filled[3]),
    .head(head[3])
  );

  // Round-robin pick of up to two lanes
  // Discarding ignores the buffer level so that the lanes can move while the
  // output is blocked.
  assign take_enable = !bist_active && (discard_mode || space_ok);

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_lane = 2'd0;
    second_lane = 2'd0;
    for (int i = 0; i < 4; i++) begin
      probe_lane = next_lane + 2'(i);
      if (take_enable && filled[probe_lane]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_lane = probe_lane;
        end else if (!second_found) begin
          second_found = 1'b1;
          second_lane = probe_lane;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hit_taken[k] = (first_found && first_lane == 2'(k)) || (second_found && second_lane == 2'(k));
    end
  end

  assign first_word = {1'b1, first_lane, head[first_lane]};
  assign second_word = {1'b1, second_lane, head[second_lane]};

  // Beat assembly
  assign flush_ok = buffer_empty && !beat_valid && !bist_active;

  always_comb begin
    beat_load = 1'b0;
    slot0 = held_word;
    slot1 = 64'd0;
    held_next_valid = held_valid;
    held_load = 1'b0;
    held_next_word = first_word;

    if (discard_mode) begin
      if (held_valid && flush_ok) begin
        beat_load = 1'b1;
        held_next_valid = 1'b0;
      end
    end else if (held_valid) begin
      if (first_found) begin
        beat_load = 1'b1;
        slot1 = first_word;
        held_next_valid = second_found;
        held_load = second_found;
        held_next_word = second_word;
      end else if (flush_ok) begin
        beat_load = 1'b1;
        held_next_valid = 1'b0;
      end
    end else if (second_found) begin
      beat_load = 1'b1;
      slot0 = first_word;
      slot1 = second_word;
    end else if (first_found) begin
      if (flush_ok) begin
        beat_load = 1'b1;
        slot0 = first_word;
      end else begin
        held_next_valid = 1'b1;
        held_load = 1'b1;
      end
    end
  end

  // Held hit
  clock_gate u_held_gate (
    .clk(clk),
    .enable(held_load),
    .scan_en(scan_en),
    .gclk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= held_next_word;
  end

  // Beat register, drives the buffer write port
  clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_load),
    .scan_en(scan_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= {slot1, slot0};
  end

  // Control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_lane <= 2'd0;
      held_valid <= 1'b0;
      beat_valid <= 1'b0;
      discard_step <= 2'd0;
    end else begin
      if (second_found) begin
        next_lane <= second_lane + 2'd1;
      end else if (first_found) begin
        next_lane <= first_lane + 2'd1;
      end
      held_valid <= held_next_valid;
      beat_valid <= beat_load;
      if (discard_mode) begin
        discard_step <= {1'b0, first_found} + {1'b0, second_found};
      end else begin
        discard_step <= 2'd0;
      end
    end
  end

  assign idle = !held_valid && !beat_valid;

endmodule

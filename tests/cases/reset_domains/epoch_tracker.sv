// Release 1.2's copy, kept so that its link FIFO elaborates as it was in the reset-domain self-test
// Epoch tracker for the 12-bit coarse counter.
// An epoch word locks the tracker and opens the late window, in which HIGH
// coarse times still belong to the previous epoch until the first MID hit.
// After a HIGH hit, a LOW hit means the counter rolled over without its epoch
// word. The tracker then unlocks, as it does on an epoch-drop mark, and both
// count as an epoch loss.
module epoch_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        track,
  input  logic        word_hit,
  input  logic        word_epoch,
  input  logic [14:0] epoch_number,
  input  logic [1:0]  coarse_top,
  input  logic        epoch_drop_mark,
  output logic [14:0] hit_epoch,
  output logic        hit_epoch_flag,
  output logic        hit_late,
  output logic        lost_event
);

  logic [14:0] epoch;
  logic        locked;
  logic        fresh;
  logic        seen_high;

  // Coarse regions
  logic low;
  logic high;
  logic mid;

  assign low = coarse_top == 2'b00;
  assign high = coarse_top == 2'b11;
  assign mid = !low & !high;

  // Hit classification
  logic locked_now;
  logic rollover;

  assign locked_now = locked & !epoch_drop_mark;
  assign rollover = locked_now & !fresh & seen_high & low;
  assign hit_late = locked_now & fresh & high;
  assign hit_epoch = hit_late ? epoch - 15'd1 : epoch;
  assign hit_epoch_flag = !locked_now | rollover;
  assign lost_event = track & !hold & ((locked & epoch_drop_mark) | (word_hit & rollover));

  // Tracker state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= '0;
      locked <= 1'b0;
      fresh <= 1'b0;
      seen_high <= 1'b0;
    end else if (hold) begin
      locked <= 1'b0;
    end else if (track) begin
      if (word_epoch) begin
        epoch <= epoch_number;
        locked <= 1'b1;
        fresh <= 1'b1;
        seen_high <= 1'b0;
      end else if (!locked_now) begin
        locked <= 1'b0;
      end else if (word_hit) begin
        if (rollover) begin
          locked <= 1'b0;
        end
        if (fresh & mid) begin
          fresh <= 1'b0;
        end
        if (!fresh & high) begin
          seen_high <= 1'b1;
        end
      end
    end
  end

endmodule

// Lane control: input registers, hit credits, stall, commands and status.
// The stall is registered and taken from the next credit count, and it costs
// no cycle while credits keep coming back. Coefficient commands are assembled
// from their pieces and issue at the first advance with no decoded hit; while
// one waits, the FIFO read pauses (hcu_lane), so that is the second advance at
// most. The slots in flight are counted to report the lane drained.
module lane_ctrl
  import hcu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hit_credit,
  input  logic        coef_valid,
  input  logic        coef_start,
  input  logic [31:0] coef_data,
  input  logic        ctl_enable,
  input  logic [1:0]  ctl_lane_id,
  output logic        enable,
  output logic [1:0]  lane_id,
  output logic        advance,
  output logic [31:0] piece,
  output logic [3:0]  piece_load,
  output logic        command_pending,
  output logic        command_write,
  output logic        command_flag,
  output logic        command_value,
  output logic [9:0]  command_pixel,
  input  logic        hit_ready,
  input  logic        flag_slot,
  input  logic        flag_value,
  input  logic        command_at_walk_read,
  input  logic        output_valid,
  input  logic        bist_exit,
  output logic        coef_flag,
  input  logic        fifo_empty,
  input  logic        fifo_valid,
  input  logic        drop_event,
  input  logic        error_event,
  input  logic        discard_event,
  input  logic [4:0]  flush_words,
  input  logic        epoch_lost_event,
  output logic        coef_ready,
  output logic        drained,
  output logic        drop,
  output logic        err_word,
  output logic        discard,
  output logic        epoch_lost
);

  // Port inputs
  logic credit_return;
  logic piece_valid;
  logic piece_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      piece_valid <= 1'b0;
      piece_start <= 1'b0;
      enable <= 1'b0;
      lane_id <= '0;
    end else begin
      credit_return <= hit_credit;
      piece_valid <= coef_valid;
      piece_start <= coef_start;
      enable <= ctl_enable;
      lane_id <= ctl_lane_id;
    end
  end

  always_ff @(posedge clk) begin
    piece <= coef_data;
  end

  // Hit credits and stall
  logic       stall;
  logic       hit_sent;
  logic [2:0] credits_used;
  logic [2:0] credits_used_next;

  assign advance = !stall;
  assign hit_sent = advance & output_valid;
  assign credits_used_next = credits_used + {2'b00, hit_sent} - {2'b00, credit_return};

  // Credits are counted as used rather than left, to keep every reset value 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used <= '0;
      stall <= 1'b0;
    end else begin
      credits_used <= credits_used_next;
      stall <= credits_used_next == 3'(HIT_CREDITS);
    end
  end

  // Command assembly
  logic [2:0] pieces_left;
  logic       start_write;
  logic       start_flag;
  logic       start_unknown;
  logic       last_piece;
  logic       command_issue;
  logic       command_done;

  assign start_write = piece_valid & piece_start & (piece[31:30] == COEF_CMD_WRITE);
  assign start_flag = piece_valid & piece_start & (piece[31:30] == COEF_CMD_FLAG);
  assign start_unknown = piece_valid & piece_start & !start_write & !start_flag;
  assign last_piece = piece_valid & !piece_start & (pieces_left == 3'd1);
  assign command_issue = advance & command_pending & !hit_ready;
  assign command_done = advance & command_at_walk_read;

  for (genvar k = 0; k < 4; k++) begin : load
    assign piece_load[k] = piece_valid & !piece_start & (pieces_left == 3'(4 - k));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pieces_left <= '0;
      command_write <= 1'b0;
      command_flag <= 1'b0;
      command_value <= 1'b0;
      command_pixel <= '0;
    end else if (piece_valid) begin
      if (piece_start) begin
        pieces_left <= start_write ? 3'd4 : 3'd0;
        command_write <= start_write;
        command_flag <= start_flag;
        command_value <= piece[0];
        command_pixel <= piece[9:0];
      end else if (pieces_left != 3'd0) begin
        pieces_left <= pieces_left - 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
    end else if (start_flag || last_piece) begin
      command_pending <= 1'b1;
    end else if (command_issue) begin
      command_pending <= 1'b0;
    end
  end

  // A piece 0 with an unknown code completes at once without a slot. Its
  // command credit goes back to the top like any other.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_ready <= 1'b0;
    end else begin
      coef_ready <= command_done | start_unknown;
    end
  end

  // Coefficient-valid flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_flag <= 1'b0;
    end else if (bist_exit) begin
      coef_flag <= 1'b0;
    end else if (advance && flag_slot) begin
      coef_flag <= flag_value;
    end
  end

  // Slots between the issue stage and the output register
  logic [5:0] in_flight;
  logic       slot_entry;

  assign slot_entry = advance & (hit_ready | command_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {5'd0, slot_entry} - {5'd0, hit_sent} - {5'd0, command_done};
    end
  end

  // Drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= fifo_empty && !fifo_valid && !hit_ready && in_flight == 6'd0 && credits_used == 3'd0 && !command_pending && pieces_left == 3'd0 && !piece_valid;
    end
  end

  // Event pulses. A flush discards a burst of words at once, and the backlog
  // turns it into one pulse per cycle.
  logic [5:0] discard_backlog;
  logic [5:0] discard_total;
  logic       discard_now;

  assign discard_total = discard_backlog + {1'b0, flush_words} + {5'd0, discard_event};
  assign discard_now = discard_total != 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_backlog <= '0;
      discard <= 1'b0;
      drop <= 1'b0;
      err_word <= 1'b0;
      epoch_lost <= 1'b0;
    end else begin
      discard_backlog <= discard_total - {5'd0, discard_now};
      discard <= discard_now;
      drop <= drop_event;
      err_word <= error_event;
      epoch_lost <= epoch_lost_event;
    end
  end

endmodule

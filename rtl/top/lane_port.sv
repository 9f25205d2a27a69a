// Top-side boundary registers of one lane
module lane_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // From the lane
  input  logic [60:0] lane_hit_data,
  input  logic        lane_hit_valid,
  input  logic        lane_coef_ready,
  input  logic        lane_drained,
  input  logic        lane_coef_valid,
  input  logic        lane_drop,
  input  logic        lane_err_word,
  input  logic        lane_discard,
  input  logic        lane_epoch_lost,
  input  logic        lane_bist_done,
  input  logic [3:0]  lane_bist_fail,

  // To the lane
  output logic        lane_hit_credit,
  output logic        lane_piece_valid,
  output logic        lane_piece_start,
  output logic [31:0] lane_piece_data,
  output logic        lane_enable,
  output logic        lane_bist_mode,
  output logic        lane_bist_start,

  // Captured lane outputs
  output logic [60:0] hit_data,
  output logic        hit_valid,
  output logic        command_done,
  output logic        drained,
  output logic        coef_valid,
  output logic        drop,
  output logic        err_word,
  output logic        discard,
  output logic        epoch_lost,
  output logic        bist_done,
  output logic [3:0]  bist_fail,

  // Core side requests
  input  logic        hit_credit,
  input  logic        piece_valid,
  input  logic        piece_start,
  input  logic [31:0] piece_data,
  input  logic        enable,
  input  logic        bist_mode,
  input  logic        bist_start
);

  logic piece_clk;

  // Capture
  always_ff @(posedge clk) begin
    hit_data <= lane_hit_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      command_done <= 1'b0;
      drained <= 1'b0;
      coef_valid <= 1'b0;
      drop <= 1'b0;
      err_word <= 1'b0;
      discard <= 1'b0;
      epoch_lost <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 4'd0;
    end else begin
      hit_valid <= lane_hit_valid;
      command_done <= lane_coef_ready;
      drained <= lane_drained;
      coef_valid <= lane_coef_valid;
      drop <= lane_drop;
      err_word <= lane_err_word;
      discard <= lane_discard;
      epoch_lost <= lane_epoch_lost;
      bist_done <= lane_bist_done;
      bist_fail <= lane_bist_fail;
    end
  end

  // Launch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_hit_credit <= 1'b0;
      lane_piece_valid <= 1'b0;
      lane_piece_start <= 1'b0;
      lane_enable <= 1'b0;
      lane_bist_mode <= 1'b0;
      lane_bist_start <= 1'b0;
    end else begin
      lane_hit_credit <= hit_credit;
      lane_piece_valid <= piece_valid;
      lane_piece_start <= piece_start && piece_valid;
      lane_enable <= enable;
      lane_bist_mode <= bist_mode;
      lane_bist_start <= bist_start;
    end
  end

  clock_gate u_piece_gate (
    .clk(clk),
    .enable(piece_valid),
    .scan_en(scan_en),
    .gclk(piece_clk)
  );

  always_ff @(posedge piece_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_piece_data <= 32'd0;
    end else begin
      lane_piece_data <= piece_data;
    end
  end

endmodule

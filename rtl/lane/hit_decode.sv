// Decode stage between the FIFO read register and the issue stage.
// We split each word by kind, convert the coarse time from Gray code and build
// the hit record with the epoch that the tracker gives it. Epoch and error words
// end here, and every word is discarded while the lane is disabled or in BIST.
// While a coefficient command waits behind the decoded hit (pause), the
// decoder takes no word: the hit leaves at that advance, and the command takes
// the issue slot at the next one.
// A drop mark stays pending until the next hit leaves with its OVF flag, as
// does the drop mark of a word that a link-reset flush discards.
module hit_decode
  import hcu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic                  pause,
  input  logic                  enable,
  input  logic                  word_valid,
  input  logic [FIFO_WIDTH-1:0] word,
  input  logic                  flush_mark,
  output logic                  track,
  output logic                  word_hit,
  output logic                  word_epoch,
  output logic [14:0]           epoch_number,
  output logic [1:0]            coarse_top,
  output logic                  epoch_drop_mark,
  output logic                  late_window,
  input  logic [14:0]           hit_epoch,
  input  logic                  hit_epoch_flag,
  input  logic                  hit_late_flag,
  output logic                  hit_valid,
  output logic [9:0]            hit_pixel,
  output logic [10:0]           hit_tot,
  output logic [31:0]           hit_time,
  output logic                  hit_ovf,
  output logic                  hit_epoch_bad,
  output logic                  hit_late,
  output logic                  error_event,
  output logic                  discard_event
);

  // Word fields
  logic [1:0]  kind;
  logic        drop_mark;
  logic [11:0] coarse_gray;
  logic [11:0] coarse;
  logic        take;
  logic        hit_leaves;
  logic        ovf_pending;
  logic        ovf;

  assign kind = word[39:38];
  assign drop_mark = word[40];
  assign epoch_drop_mark = word[41];
  assign late_window = word[42];
  assign coarse_gray = word[27:16];
  assign epoch_number = word[37:23];
  assign word_hit = kind == KIND_HIT;
  assign word_epoch = kind == KIND_EPOCH;

  for (genvar i = 0; i < 12; i++) begin : gray_to_binary
    assign coarse[i] = ^coarse_gray[11:i];
  end

  assign coarse_top = coarse[11:10];

  // Word consumed at this edge
  assign take = advance & !pause & word_valid;
  assign track = take & enable;
  assign hit_leaves = enable & word_hit;
  assign error_event = track & !word_hit & !word_epoch;
  assign discard_event = take & !enable;

  // Drop marks
  assign ovf = ovf_pending | drop_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ovf_pending <= 1'b0;
    end else if (take | flush_mark) begin
      ovf_pending <= (take ? ovf & !hit_leaves : ovf_pending) | flush_mark;
    end
  end

  // Hit record register
  logic valid_clk;
  logic data_clk;

  clock_gate u_valid_gate (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gclk(valid_clk)
  );

  clock_gate u_data_gate (
    .clk(clk),
    .enable(take & hit_leaves),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= !pause & word_valid & hit_leaves;
    end
  end

  always_ff @(posedge data_clk) begin
    hit_pixel <= word[37:28];
    hit_tot <= word[10:0];
    hit_time <= {hit_epoch, coarse, word[15:11]};
    hit_ovf <= ovf;
    hit_epoch_bad <= hit_epoch_flag;
    hit_late <= hit_late_flag;
  end

endmodule

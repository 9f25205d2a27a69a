// Control, status and event-counter registers
module reg_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Access from the configuration decoder
  input  logic [7:0]       address,
  input  logic [4:0]       ctrl_value,
  input  logic             ctrl_write,
  output logic [31:0]      read_data,
  output logic             readable,
  output logic             writable,

  // Control
  output logic [3:0]       lane_enable,
  output logic             merge_discard,

  // Status
  input  logic [3:0]       coef_valid,
  input  logic [3:0]       drained,
  input  logic             output_idle,
  input  logic             bist_running,
  input  logic             bist_done,
  input  logic             bist_pass,
  input  logic [19:0]      bist_fail,

  // Events
  input  logic [3:0]       drop,
  input  logic [3:0]       err_word,
  input  logic [3:0]       discard,
  input  logic [3:0]       epoch_lost,
  input  logic [1:0]       out_hit_step,
  input  logic [1:0]       merge_discard_step
);

  localparam logic [31:0] ID_VALUE = 32'h48435501;

  logic [31:0]      out_hits;
  logic [31:0]      merge_discards;
  logic [3:0][15:0] drops;
  logic [3:0][15:0] err_words;
  logic [3:0][15:0] discards;
  logic [3:0][15:0] epochs_lost;

  // CTRL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= 4'd0;
      merge_discard <= 1'b0;
    end else if (ctrl_write) begin
      lane_enable <= ctrl_value[3:0];
      merge_discard <= ctrl_value[4];
    end
  end

  // Output counters
  event_counter #(
    .WIDTH(32),
    .STEP_WIDTH(2),
    .SATURATE(1'b0)
  ) u_out_hits (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step(out_hit_step),
    .count(out_hits)
  );

  event_counter #(
    .WIDTH(32),
    .STEP_WIDTH(2),
    .SATURATE(1'b0)
  ) u_merge_discards (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step(merge_discard_step),
    .count(merge_discards)
  );

  // Lane counters
  for (genvar k = 0; k < 4; k++) begin : g_lane
    event_counter u_drops (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .step(drop[k]),
      .count(drops[k])
    );

    event_counter u_err_words (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .step(err_word[k]),
      .count(err_words[k])
    );

    event_counter u_discards (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .step(discard[k]),
      .count(discards[k])
    );

    event_counter u_epochs_lost (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .step(epoch_lost[k]),
      .count(epochs_lost[k])
    );
  end

  // Read
  always_comb begin
    read_data = 32'd0;
    readable = 1'b1;
    writable = 1'b0;
    case (address[7:4])
      4'h0: begin
        case (address[3:0])
          4'h0: read_data = ID_VALUE;
          4'h1: begin
            read_data = {27'd0, merge_discard, lane_enable};
            writable = 1'b1;
          end
          4'h2: begin
            read_data = {28'd0, coef_valid};
            writable = 1'b1;
          end
          4'h3: read_data = {24'd0, bist_pass, bist_done, bist_running, output_idle, drained};
          4'h4: read_data = {12'd0, bist_fail};
          4'h8: read_data = out_hits;
          4'h9: read_data = merge_discards;
          default: readable = 1'b0;
        endcase
      end
      4'h1: begin
        case (address[3:2])
          2'd0: read_data = {16'd0, drops[address[1:0]]};
          2'd1: read_data = {16'd0, err_words[address[1:0]]};
          2'd2: read_data = {16'd0, discards[address[1:0]]};
          default: read_data = {16'd0, epochs_lost[address[1:0]]};
        endcase
      end
      default: readable = 1'b0;
    endcase
  end

endmodule

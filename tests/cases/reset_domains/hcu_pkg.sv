// Release 1.2's copy, kept so that its link FIFO elaborates as it was in the reset-domain self-test
// Leopon-HCU shared sizes and formats
package hcu_pkg;

  // Square-root result width (12 to 16)
  localparam int SQRT_WIDTH = 16;

  // Arithmetic pipeline depths
  localparam int DISC_STAGES = 6;
  localparam int SQRT_STAGES = (SQRT_WIDTH + 1) / 2;
  localparam int SCALE_STAGES = 3;
  localparam int ENERGY_LATENCY = DISC_STAGES + SQRT_STAGES + SCALE_STAGES;
  localparam int WALK_LATENCY = 9;

  // Link word
  localparam int LINK_WIDTH = 40;
  localparam logic [1:0] KIND_HIT = 2'b01;
  localparam logic [1:0] KIND_EPOCH = 2'b10;

  // Link FIFO entry: word plus drop marks
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_WIDTH = LINK_WIDTH + 2;

  // Calibrated hit word
  localparam int ENERGY_WIDTH = 14;
  localparam int FLAG_OVF = 0;
  localparam int FLAG_EPOCH = 1;
  localparam int FLAG_COEF = 2;
  localparam int FLAG_RANGE = 3;
  localparam int FLAG_LATE = 4;

  // Hit port credits and top-side queue depth
  localparam int HIT_CREDITS = 4;

  // Coefficient port command codes (piece 0, bits 31:30)
  localparam logic [1:0] COEF_CMD_WRITE = 2'b01;
  localparam logic [1:0] COEF_CMD_FLAG = 2'b10;

  // Scan chains
  localparam int LANE_CORE_CHAINS = 4;
  localparam int LANE_CHAINS = LANE_CORE_CHAINS + 1;
  localparam int TOP_CHAINS = LANE_CORE_CHAINS + 4;

endpackage

// Lane BIST: March C- on the four coefficient banks in parallel.
// The march runs through the macros' BIST ports with every data bit equal, one
// operation per cycle. Read data is captured at the macro pins one cycle after
// the read and compared in the next, and each bank keeps its own fail bit. The
// port switch is wrapped in idle cycles, with BIST_EN changing only while both
// enables are low.
module lane_bist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_mode,
  input  logic             bist_start,
  output logic             bist_done,
  output logic [3:0]       bist_fail,
  output logic             mode,
  output logic             mode_exit,
  output logic             hold,
  output logic             sram_bist_en,
  output logic             sram_men,
  output logic             sram_wen,
  output logic             sram_ren,
  output logic [8:0]       sram_addr,
  output logic             sram_bit,
  output logic             capture,
  input  logic [3:0][63:0] captured
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    ARM,
    RUN,
    FLUSH,
    SETTLE,
    EXIT,
    DONE
  } state_t;

  // Port inputs
  logic mode_last;
  logic start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 1'b0;
      mode_last <= 1'b0;
      start <= 1'b0;
    end else begin
      mode <= bist_mode;
      mode_last <= mode;
      start <= bist_start;
    end
  end

  assign mode_exit = mode_last & !mode;

  // March position. The state keeps its binary code, because a one-hot
  // recoding would give IDLE a flop with asynchronous set, which the cell set
  // lacks.
  (* fsm_encoding = "none" *)
  state_t     state;
  state_t     state_next;
  logic [2:0] element;
  logic [8:0] address;
  logic       second;
  logic       two_ops;
  logic       descending;
  logic       last_address;
  logic       op_read;
  logic       op_write;
  logic       address_done;
  logic       march_end;
  logic       expected;

  assign two_ops = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? address == 9'd0 : address == 9'd511;
  assign op_read = element != 3'd0 && !second;
  assign op_write = element == 3'd0 || second;
  assign address_done = !two_ops || second;
  assign march_end = address_done && last_address && element == 3'd5;
  assign expected = element == 3'd2 || element == 3'd4;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (mode && start) begin
          state_next = ENTER;
        end
      end
      ENTER: begin
        state_next = ARM;
      end
      ARM: begin
        state_next = RUN;
      end
      RUN: begin
        if (!mode || march_end) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        state_next = SETTLE;
      end
      SETTLE: begin
        state_next = EXIT;
      end
      EXIT: begin
        if (mode) begin
          state_next = DONE;
        end else begin
          state_next = IDLE;
        end
      end
      DONE: begin
        if (!mode) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sram_bist_en <= 1'b0;
      hold <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      state <= state_next;
      sram_bist_en <= state_next == ARM || state_next == RUN || state_next == FLUSH || state_next == SETTLE;
      hold <= state_next != IDLE && state_next != DONE;
      bist_done <= state_next == DONE;
    end
  end

  // March sequence: up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (state == ENTER) begin
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (state == RUN) begin
      if (!address_done) begin
        second <= 1'b1;
      end else if (last_address) begin
        second <= 1'b0;
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
      end else begin
        second <= 1'b0;
        address <= descending ? address - 9'd1 : address + 9'd1;
      end
    end
  end

  assign sram_men = state == RUN;
  assign sram_wen = state == RUN && op_write;
  assign sram_ren = state == RUN && op_read;
  assign sram_addr = address;
  assign sram_bit = element == 3'd1 || element == 3'd3;

  // Compare two cycles after each read
  logic read_delay;
  logic expected_delay;
  logic compare;
  logic compare_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= 1'b0;
      expected_delay <= 1'b0;
      compare <= 1'b0;
      compare_expected <= 1'b0;
    end else begin
      read_delay <= sram_ren;
      expected_delay <= expected;
      compare <= read_delay;
      compare_expected <= expected_delay;
    end
  end

  assign capture = read_delay;

  for (genvar b = 0; b < 4; b++) begin : check
    logic mismatch;

    assign mismatch = compare_expected ? !(&captured[b]) : |captured[b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_fail[b] <= 1'b0;
      end else if (state == ENTER) begin
        bist_fail[b] <= 1'b0;
      end else if (compare && mismatch) begin
        bist_fail[b] <= 1'b1;
      end
    end
  end

endmodule

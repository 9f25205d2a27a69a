// The BIST controller runs March C- on the four output buffer SRAMs, one
// operation per cycle with writes on port A and reads on port B, while each
// lane runs its own march on its four banks. It puts the lanes and the buffer
// into BIST with quiet cycles around every BIST_EN change, waits for the
// buffer march and all four lanes, and gathers the per-SRAM results.
module bist_ctrl (
  input  logic            clk,
  input  logic            rst_n,

  // Start
  input  logic            start,
  input  logic [3:0]      lane_enable,
  input  logic [3:0]      drained,
  input  logic            output_idle,
  output logic            start_allowed,

  // Status
  output logic            running,
  output logic            done,
  output logic            pass,
  output logic [19:0]     fail,

  // Lanes
  output logic            lane_mode,
  output logic            lane_start,
  input  logic [3:0]      lane_done,
  input  logic [3:0][3:0] lane_fail,

  // Output buffer
  output logic            buffer_bist_en,
  output logic            buffer_write,
  output logic            buffer_read,
  output logic            buffer_value,
  output logic [8:0]      buffer_addr,
  output logic            buffer_clear,
  input  logic [3:0]      buffer_fail
);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_ENTER,
    ST_MARCH,
    ST_FINISH,
    ST_LANES,
    ST_LEAVE
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t      state;
  logic [3:0]  step;
  logic [2:0]  element;
  logic        second_op;
  logic [8:0]  address;
  logic        descending;
  logic        two_ops;
  logic        element_end;
  logic [15:0] lane_result;

  // March C- elements:
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign descending = element == 3'd3 || element == 3'd4;
  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign element_end = descending ? address == 9'd0 : address == 9'd511;

  always_comb begin
    buffer_write = 1'b0;
    buffer_read = 1'b0;
    buffer_value = 1'b0;
    if (state == ST_MARCH) begin
      if (element == 3'd0) begin
        buffer_write = 1'b1;
      end else if (element == LAST_ELEMENT || !second_op) begin
        buffer_read = 1'b1;
        buffer_value = element == 3'd2 || element == 3'd4;
      end else begin
        buffer_write = 1'b1;
        buffer_value = element == 3'd1 || element == 3'd3;
      end
    end
  end

  assign buffer_addr = address;

  // Sequencer
  // BIST_EN moves only after two quiet cycles and is followed by two more,
  // which keeps every SRAM enable low for a cycle on each side of the change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      step <= 4'd0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 9'd0;
      buffer_bist_en <= 1'b0;
      buffer_clear <= 1'b0;
      lane_mode <= 1'b0;
      lane_start <= 1'b0;
      lane_result <= 16'd0;
      done <= 1'b0;
    end else begin
      buffer_clear <= 1'b0;
      lane_start <= 1'b0;
      step <= step + 4'd1;

      case (state)
        ST_IDLE: begin
          step <= 4'd0;
          if (start) begin
            state <= ST_ENTER;
            lane_mode <= 1'b1;
            buffer_clear <= 1'b1;
            lane_result <= 16'd0;
            done <= 1'b0;
          end
        end

        ST_ENTER: begin
          if (step == 4'd1) begin
            buffer_bist_en <= 1'b1;
          end
          if (step == 4'd3) begin
            state <= ST_MARCH;
            lane_start <= 1'b1;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= 9'd0;
          end
        end

        ST_MARCH: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!element_end) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element == LAST_ELEMENT) begin
              state <= ST_FINISH;
              step <= 4'd0;
            end else begin
              element <= element + 3'd1;
              address <= element == 3'd2 || element == 3'd3 ? 9'd511 : 9'd0;
            end
          end
        end

        // The last read is compared three cycles after it is issued
        ST_FINISH: begin
          if (step == 4'd3) begin
            buffer_bist_en <= 1'b0;
          end
          if (step == 4'd5) begin
            state <= ST_LANES;
          end
        end

        ST_LANES: begin
          if (&lane_done) begin
            state <= ST_LEAVE;
            step <= 4'd0;
            lane_mode <= 1'b0;
            lane_result <= lane_fail;
          end
        end

        // Leave time for the lanes to clear their coefficient-valid flags
        // and for the cleared flags to reach the boundary registers.
        default: begin
          if (step == 4'd9) begin
            state <= ST_IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign running = state != ST_IDLE;
  assign start_allowed = state == ST_IDLE && lane_enable == 4'd0 && &drained && output_idle;
  assign fail = {buffer_fail, lane_result};
  assign pass = done && fail == 20'd0;

endmodule

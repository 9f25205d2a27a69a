// The configuration decoder takes packets from cfg_in one at a time, checks
// them and only then acts: coefficient writes become five-piece lane
// commands, register writes and reads go to the register file and a BIST
// command goes to the BIST controller. Reads and errors are answered on
// cfg_out. cfg_in_ready is registered and drops for a cycle after each word
// taken while a header or a check word is expected, so it is already low
// when a packet leaves the decoder waiting for a lane credit or a response.
module cfg_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Packet input
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,

  // Response output
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,

  // Lane commands
  output logic [3:0]  piece_valid,
  output logic        piece_start,
  output logic [31:0] piece_data,
  input  logic [3:0]  command_done,

  // Register file
  output logic [7:0]  reg_address,
  output logic [4:0]  ctrl_value,
  output logic        ctrl_write,
  input  logic [31:0] reg_read_data,
  input  logic        reg_readable,
  input  logic        reg_writable,

  // BIST
  input  logic        bist_running,
  input  logic        bist_allowed,
  output logic        bist_start
);

  typedef enum logic [2:0] {
    ST_HEADER,
    ST_DATA,
    ST_CHECK,
    ST_EXEC,
    ST_WAIT,
    ST_SEND,
    ST_REPLY
  } state_t;

  typedef enum logic [1:0] {
    KIND_COEF,
    KIND_WRITE,
    KIND_READ,
    KIND_BIST
  } kind_t;

  localparam logic [7:0]  SYNC_IN = 8'hA5;
  localparam logic [7:0]  SYNC_OUT = 8'h5A;
  localparam logic [3:0]  REPLY_READ = 4'd3;
  localparam logic [3:0]  REPLY_ERROR = 4'd14;
  localparam logic [31:0] BIST_KEY = 32'hB1570001;
  localparam logic [7:0]  REG_CTRL = 8'h01;
  localparam logic [11:0] WAIT_LIMIT = 12'd4095;

  localparam logic [15:0] ERR_CHECK = 16'd1;
  localparam logic [15:0] ERR_TYPE = 16'd2;
  localparam logic [15:0] ERR_LENGTH = 16'd3;
  localparam logic [15:0] ERR_BUSY = 16'd4;
  localparam logic [15:0] ERR_BIST = 16'd5;
  localparam logic [15:0] ERR_ADDRESS = 16'd6;

  state_t      state;
  state_t      next_state;
  kind_t       kind;
  kind_t       header_kind;

  logic [31:0] in_word;
  logic        in_valid;
  logic        accept;
  logic        receiving;

  logic        header_sync;
  logic        header_known;
  logic [1:0]  header_last;
  logic [3:0]  header_length;
  logic        header_start;
  logic        data_shift;
  logic        check_pass;

  logic [11:0] argument;
  logic [1:0]  data_left;
  logic [31:0] check_sum;
  logic [31:0] words [4];
  logic        words_clk;

  logic        flag_command;
  logic        set_flag_command;
  logic [1:0]  target_lane;
  logic [3:0]  credit;
  logic [3:0]  credit_spent;
  logic        credit_ok;
  logic [11:0] wait_count;
  logic [3:0]  flag_values;
  logic [2:0]  piece_index;
  logic        send_last;

  logic        reply_load;
  logic [15:0] reply_code;
  logic        reply_read;
  logic        reply_more;
  logic [31:0] reply_word;

  // Input register
  assign accept = cfg_in_valid && cfg_in_ready;

  always_ff @(posedge clk) begin
    in_word <= cfg_in_data;
  end

  // Header decode
  assign header_sync = in_word[31:24] == SYNC_IN;
  assign header_length = in_word[19:16];

  always_comb begin
    header_known = 1'b1;
    header_kind = KIND_COEF;
    header_last = 2'd0;
    case (in_word[23:20])
      4'd1: begin
        header_kind = KIND_COEF;
        header_last = 2'd3;
      end
      4'd2: begin
        header_kind = KIND_WRITE;
      end
      4'd3: begin
        header_kind = KIND_READ;
      end
      4'd4: begin
        header_kind = KIND_BIST;
      end
      default: begin
        header_known = 1'b0;
      end
    endcase
  end

  function automatic logic length_ok(kind_t packet_kind, logic [3:0] length);
    case (packet_kind)
      KIND_COEF: length_ok = length == 4'd4;
      KIND_READ: length_ok = length == 4'd0;
      default: length_ok = length == 4'd1;
    endcase
  endfunction

  assign check_pass = in_word == ~check_sum;
  assign credit_ok = flag_command ? &credit : credit[target_lane];
  assign send_last = flag_command ? piece_index == 3'd3 : piece_index == 3'd4;

  // Packet sequencing
  always_comb begin
    next_state = state;
    header_start = 1'b0;
    data_shift = 1'b0;
    reply_load = 1'b0;
    reply_code = ERR_CHECK;
    reply_read = 1'b0;
    ctrl_write = 1'b0;
    bist_start = 1'b0;
    set_flag_command = 1'b0;

    case (state)
      ST_HEADER: begin
        if (in_valid && header_sync) begin
          if (!header_known) begin
            reply_load = 1'b1;
            reply_code = ERR_TYPE;
            next_state = ST_REPLY;
          end else if (!length_ok(header_kind, header_length)) begin
            reply_load = 1'b1;
            reply_code = ERR_LENGTH;
            next_state = ST_REPLY;
          end else begin
            header_start = 1'b1;
            if (header_kind == KIND_READ) begin
              next_state = ST_CHECK;
            end else begin
              next_state = ST_DATA;
            end
          end
        end
      end

      ST_DATA: begin
        if (in_valid) begin
          data_shift = 1'b1;
          if (data_left == 2'd0) begin
            next_state = ST_CHECK;
          end
        end
      end

      ST_CHECK: begin
        if (in_valid) begin
          if (check_pass) begin
            next_state = ST_EXEC;
          end else begin
            reply_load = 1'b1;
            reply_code = ERR_CHECK;
            next_state = ST_REPLY;
          end
        end
      end

      ST_EXEC: begin
        case (kind)
          KIND_COEF: begin
            if (bist_running) begin
              reply_load = 1'b1;
              reply_code = ERR_BUSY;
              next_state = ST_REPLY;
            end else begin
              next_state = ST_WAIT;
            end
          end
          KIND_WRITE: begin
            if (bist_running) begin
              reply_load = 1'b1;
              reply_code = ERR_BUSY;
              next_state = ST_REPLY;
            end else if (!reg_writable) begin
              reply_load = 1'b1;
              reply_code = ERR_ADDRESS;
              next_state = ST_REPLY;
            end else if (reg_address == REG_CTRL) begin
              ctrl_write = 1'b1;
              next_state = ST_HEADER;
            end else begin
              set_flag_command = 1'b1;
              next_state = ST_WAIT;
            end
          end
          KIND_READ: begin
            reply_load = 1'b1;
            next_state = ST_REPLY;
            if (reg_readable) begin
              reply_read = 1'b1;
            end else begin
              reply_code = ERR_ADDRESS;
            end
          end
          default: begin
            if (words[3] == BIST_KEY && bist_allowed) begin
              bist_start = 1'b1;
              next_state = ST_HEADER;
            end else begin
              reply_load = 1'b1;
              reply_code = ERR_BIST;
              next_state = ST_REPLY;
            end
          end
        endcase
      end

      // A command that finds no credit is dropped after the wait limit,
      // while the command that holds the credit still completes in the lane.
      ST_WAIT: begin
        if (credit_ok) begin
          next_state = ST_SEND;
        end else if (wait_count == WAIT_LIMIT) begin
          reply_load = 1'b1;
          reply_code = ERR_BUSY;
          next_state = ST_REPLY;
        end
      end

      ST_SEND: begin
        if (send_last) begin
          next_state = ST_HEADER;
        end
      end

      default: begin
        if (cfg_out_valid && cfg_out_ready && !reply_more) begin
          next_state = ST_HEADER;
        end
      end
    endcase
  end

  assign receiving = next_state == ST_HEADER || next_state == ST_DATA || next_state == ST_CHECK;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_HEADER;
      in_valid <= 1'b0;
      cfg_in_ready <= 1'b0;
    end else begin
      state <= next_state;
      in_valid <= accept;
      cfg_in_ready <= receiving && !(accept && next_state != ST_DATA);
    end
  end

  // Packet fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= KIND_COEF;
      argument <= 12'd0;
      data_left <= 2'd0;
      check_sum <= 32'd0;
      flag_command <= 1'b0;
    end else begin
      if (header_start) begin
        kind <= header_kind;
        argument <= in_word[11:0];
        data_left <= header_last;
        check_sum <= in_word;
        flag_command <= 1'b0;
      end
      if (data_shift) begin
        check_sum <= check_sum ^ in_word;
        data_left <= data_left - 2'd1;
      end
      if (set_flag_command) begin
        flag_command <= 1'b1;
      end
    end
  end

  // Data words, oldest in words[0]
  clock_gate u_words_gate (
    .clk(clk),
    .enable(data_shift),
    .scan_en(scan_en),
    .gclk(words_clk)
  );

  always_ff @(posedge words_clk) begin
    words[3] <= in_word;
    words[2] <= words[3];
    words[1] <= words[2];
    words[0] <= words[1];
  end

  assign reg_address = argument[7:0];
  assign ctrl_value = words[3][4:0];
  assign target_lane = argument[11:10];
  assign flag_values = words[3][3:0];

  // Credit wait and command pieces
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 12'd0;
      piece_index <= 3'd0;
    end else begin
      if (state == ST_WAIT) begin
        wait_count <= wait_count + 12'd1;
      end else begin
        wait_count <= 12'd0;
      end
      if (state == ST_SEND) begin
        piece_index <= piece_index + 3'd1;
      end else begin
        piece_index <= 3'd0;
      end
    end
  end

  always_comb begin
    piece_valid = 4'd0;
    piece_start = 1'b0;
    piece_data = words[0];
    if (state == ST_SEND) begin
      if (flag_command) begin
        piece_valid[piece_index[1:0]] = 1'b1;
        piece_start = 1'b1;
        piece_data = {hcu_pkg::COEF_CMD_FLAG, 29'd0, flag_values[piece_index[1:0]]};
      end else begin
        piece_valid[target_lane] = 1'b1;
        case (piece_index)
          3'd0: begin
            piece_start = 1'b1;
            piece_data = {hcu_pkg::COEF_CMD_WRITE, 20'd0, argument[9:0]};
          end
          3'd1: piece_data = words[0];
          3'd2: piece_data = words[1];
          3'd3: piece_data = words[2];
          default: piece_data = words[3];
        endcase
      end
    end
  end

  // One command credit per lane, spent on piece 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_spent <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (piece_valid[k] && piece_start) begin
          credit_spent[k] <= 1'b1;
        end else if (command_done[k]) begin
          credit_spent[k] <= 1'b0;
        end
      end
    end
  end

  assign credit = ~credit_spent;

  // Responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data <= 32'd0;
      reply_more <= 1'b0;
    end else if (reply_load) begin
      cfg_out_valid <= 1'b1;
      reply_more <= reply_read;
      if (reply_read) begin
        cfg_out_data <= {SYNC_OUT, REPLY_READ, 4'd1, 8'd0, reg_address};
      end else begin
        cfg_out_data <= {SYNC_OUT, REPLY_ERROR, 4'd0, reply_code};
      end
    end else if (cfg_out_valid && cfg_out_ready) begin
      if (reply_more) begin
        cfg_out_data <= reply_word;
        reply_more <= 1'b0;
      end else begin
        cfg_out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reply_read) begin
      reply_word <= reg_read_data;
    end
  end

endmodule

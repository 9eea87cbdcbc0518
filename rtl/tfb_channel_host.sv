module tfb_channel_host (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,

  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  input  logic        cfg_req_write,
  input  logic [11:0] cfg_req_addr,
  input  logic [63:0] cfg_req_wdata,
  output logic        cfg_rsp_valid,
  output logic        cfg_rsp_error,
  output logic [63:0] cfg_rsp_rdata,

  input  logic        warming,
  input  logic        running,
  output logic        enable,
  output logic        enable_set,
  output logic [15:0] gain,
  output logic [15:0] exc_amp,
  output logic [3:0]  leak_shift,

  output logic        memory_request,
  output logic        memory_write,
  output logic [1:0]  memory_target,
  output logic [8:0]  memory_bunch,
  output logic [63:0] memory_wdata,
  input  logic        memory_grant,
  input  logic [63:0] history_read,
  input  logic [63:0] coefficient_read,
  input  logic [63:0] estimator_read
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] REQUEST = 3'd1;
  localparam logic [2:0] LAND = 3'd2;
  localparam logic [2:0] READ_1 = 3'd3;
  localparam logic [2:0] READ_2 = 3'd4;
  localparam logic [2:0] READ_3 = 3'd5;

  localparam logic [1:0] TARGET_HISTORY = 2'd1;
  localparam logic [1:0] TARGET_COEFFICIENT = 2'd2;

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic        request_valid;
  logic        ready_last;
  logic        request_write;
  logic [11:0] request_addr;
  logic [63:0] request_wdata;
  logic [3:0]  leak;
  logic        accept;
  logic        register_hit;
  logic        memory_hit;
  logic        request_error;
  logic        register_write;
  logic        respond;
  logic [63:0] register_data;
  logic [63:0] memory_data;
  logic [63:0] response_data;

  // request port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      request_valid <= cfg_req_valid;
      ready_last <= cfg_req_ready;
    end
  end

  // The request fields load only while ready is offered, so they hold the
  // accepted request until the response without a second copy.
  always_ff @(posedge clk) begin
    if (cfg_req_ready) begin
      request_write <= cfg_req_write;
      request_addr <= cfg_req_addr;
      request_wdata <= cfg_req_wdata;
    end
  end

  assign accept = request_valid && ready_last && state == IDLE;

  // offset decode
  assign register_hit = request_addr[11:3] == 9'd0 && request_addr[2:0] <= 3'd4;
  assign memory_hit = !request_addr[11] && request_addr[10:9] != 2'd0;
  assign request_error = !(register_hit || memory_hit) || (request_write && request_addr == 12'h004);
  assign register_write = accept && request_write && register_hit && !request_error;
  assign enable_set = register_write && request_addr[2:0] == 3'd0 && request_wdata[0] && !enable;

  // channel registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      gain <= '0;
      exc_amp <= '0;
      leak <= 4'd1;
      leak_shift <= 4'd1;
    end else if (register_write) begin
      case (request_addr[2:0])
        3'd0: begin
          enable <= request_wdata[0];
        end
        3'd1: begin
          gain <= request_wdata[15:0];
        end
        3'd2: begin
          exc_amp <= request_wdata[15:0];
        end
        3'd3: begin
          leak <= request_wdata[3:0];
          if (request_wdata[3:0] == 4'd0) begin
            leak_shift <= 4'd1;
          end else if (request_wdata[3:0] > 4'd9) begin
            leak_shift <= 4'd9;
          end else begin
            leak_shift <= request_wdata[3:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    case (request_addr[2:0])
      3'd0: register_data = {63'd0, enable};
      3'd1: register_data = {48'd0, gain};
      3'd2: register_data = {48'd0, exc_amp};
      3'd3: register_data = {60'd0, leak};
      default: register_data = {62'd0, running, warming};
    endcase
  end

  // memory access sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept && memory_hit) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (memory_grant) begin
          state_next = request_write ? LAND : READ_1;
        end
      end
      READ_1: begin
        state_next = READ_2;
      end
      READ_2: begin
        state_next = READ_3;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign memory_request = state == REQUEST;
  assign memory_write = request_write;
  assign memory_target = request_addr[10:9];
  assign memory_bunch = request_addr[8:0];
  assign memory_wdata = request_wdata;

  // Ready is offered at most every other cycle and never in the cycle after an
  // accept, because both sides register the handshake and see it a cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req_ready <= 1'b0;
    end else begin
      cfg_req_ready <= !cfg_req_ready && state_next == IDLE && !accept && !hold;
    end
  end

  // response
  always_comb begin
    case (memory_target)
      TARGET_HISTORY: memory_data = history_read;
      TARGET_COEFFICIENT: memory_data = coefficient_read;
      default: memory_data = estimator_read;
    endcase
  end

  assign respond = (accept && !memory_hit) || state == LAND || state == READ_3;

  always_comb begin
    response_data = '0;
    if (state == READ_3) begin
      response_data = memory_data;
    end else if (accept && !request_write && !request_error) begin
      response_data = register_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_error <= 1'b0;
      cfg_rsp_rdata <= '0;
    end else begin
      cfg_rsp_valid <= respond;
      if (respond) begin
        cfg_rsp_error <= accept && request_error;
        cfg_rsp_rdata <= response_data;
      end
    end
  end

endmodule

module tfb_channel_sweep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  output logic        flags_request,
  input  logic        flags_grant,
  output logic        estimate_request,
  input  logic        estimate_grant,
  output logic [8:0]  sweep_bunch,
  input  logic [63:0] history_read,
  input  logic [63:0] estimator_read,

  output logic        step_request,
  input  logic        step_grant,
  output logic [8:0]  step_bunch,
  output logic [4:0]  step_shift,
  output logic [7:0]  step_phase,

  output logic        cordic_req_valid,
  input  logic        cordic_req_ready,
  output logic [8:0]  cordic_req_bunch,
  output logic [23:0] cordic_req_i,
  output logic [23:0] cordic_req_q,
  input  logic        cordic_rsp_valid,
  input  logic [8:0]  cordic_rsp_bunch,
  input  logic [4:0]  cordic_rsp_step,
  input  logic [7:0]  cordic_rsp_phase
);

  localparam logic [2:0] FLAGS_REQUEST = 3'd0;
  localparam logic [2:0] FLAGS_WAIT = 3'd1;
  localparam logic [2:0] ESTIMATE_REQUEST = 3'd2;
  localparam logic [2:0] ESTIMATE_WAIT = 3'd3;
  localparam logic [2:0] OFFER = 3'd4;

  logic [2:0] state;
  logic [1:0] wait_count;
  logic       eligible;
  logic       offer_last;
  logic       ready_seen;
  logic       accepted;
  logic       response_valid;
  logic [8:0] response_bunch;
  logic [4:0] response_step;
  logic [7:0] response_phase;

  // CORDIC port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      offer_last <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      ready_seen <= cordic_req_ready;
      offer_last <= cordic_req_valid;
      response_valid <= cordic_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_bunch <= cordic_rsp_bunch;
    response_step <= cordic_rsp_step;
    response_phase <= cordic_rsp_phase;
  end

  // a bunch is offered when it is excited and its age is 2
  assign eligible = history_read[57] && history_read[60:59] == 2'd2;

  // the handshake took place in the previous cycle
  assign accepted = offer_last && ready_seen;

  assign flags_request = state == FLAGS_REQUEST && enable;
  assign estimate_request = state == ESTIMATE_REQUEST;

  // walk the bunches in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FLAGS_REQUEST;
      wait_count <= '0;
      sweep_bunch <= '0;
      cordic_req_valid <= 1'b0;
      cordic_req_bunch <= '0;
      cordic_req_i <= '0;
      cordic_req_q <= '0;
    end else begin
      case (state)
        FLAGS_REQUEST: begin
          if (flags_grant) begin
            state <= FLAGS_WAIT;
            wait_count <= 2'd2;
          end
        end
        FLAGS_WAIT: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            if (eligible) begin
              state <= ESTIMATE_REQUEST;
            end else begin
              state <= FLAGS_REQUEST;
              sweep_bunch <= sweep_bunch + 9'd1;
            end
          end
        end
        ESTIMATE_REQUEST: begin
          if (estimate_grant) begin
            state <= ESTIMATE_WAIT;
            wait_count <= 2'd2;
          end
        end
        ESTIMATE_WAIT: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= OFFER;
            cordic_req_valid <= 1'b1;
            cordic_req_bunch <= sweep_bunch;
            cordic_req_i <= estimator_read[23:0];
            cordic_req_q <= estimator_read[47:24];
          end
        end
        default: begin
          if (accepted) begin
            state <= FLAGS_REQUEST;
            cordic_req_valid <= 1'b0;
            sweep_bunch <= sweep_bunch + 9'd1;
          end
        end
      endcase
    end
  end

  // step and phase wait here for a free estimator access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_request <= 1'b0;
      step_bunch <= '0;
      step_shift <= '0;
      step_phase <= '0;
    end else if (response_valid && enable) begin
      step_request <= 1'b1;
      step_bunch <= response_bunch;
      step_shift <= response_step;
      step_phase <= response_phase;
    end else if (step_grant) begin
      step_request <= 1'b0;
    end
  end

  // one conversion takes longer than the wait for an estimator access
  always_ff @(posedge clk) begin
    if (rst_n) begin
      step_overrun: assert (!(response_valid && step_request && !step_grant));
    end
  end

endmodule

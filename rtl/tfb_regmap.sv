module tfb_regmap #(
  parameter int TAPS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,

  // host link
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_bad,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [63:0]  req_wdata,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [7:0]   rsp_status,
  output logic [63:0]  rsp_rdata,
  input  logic         overflow,
  input  logic         link_break,

  // lanes and schedule
  output logic [3:0]   lane_reset,
  input  logic [3:0]   lane_ready,
  input  logic [3:0]   lane_error,
  input  logic [3:0]   lane_late,
  output logic         realign,
  input  logic         aligned,
  input  logic         aligning,

  // oscillator
  output logic [31:0]  osc_increment,
  output logic         osc_phase_write,
  input  logic [31:0]  osc_phase,
  output logic         table_start,
  input  logic         table_done,
  input  logic [31:0]  table_rdata,

  // capture
  output logic         capture_arm,
  input  logic         capture_busy,
  output logic         capture_start,
  output logic         capture_kick,
  input  logic         capture_done,
  input  logic [63:0]  capture_rdata,

  // shared request fields
  output logic         request_write,
  output logic [15:0]  request_address,
  output logic [63:0]  request_wdata,

  // cordic settings
  output logic [24:0]  step_floor,
  output logic [4:0]   step_min,
  output logic [4:0]   step_max,
  output logic [19:0]  step_base,

  // partitions
  output logic [3:0]   cfg_req_valid,
  input  logic [3:0]   cfg_req_ready,
  input  logic [3:0]   cfg_rsp_valid,
  input  logic [3:0]   cfg_rsp_error,
  input  logic [255:0] cfg_rsp_rdata,
  output logic [3:0]   partition_rst_n,
  output logic [3:0]   partition_hold
);

  localparam logic [2:0] IDLE       = 3'd0;
  localparam logic [2:0] DECODE     = 3'd1;
  localparam logic [2:0] TABLE      = 3'd2;
  localparam logic [2:0] CAPTURE    = 3'd3;
  localparam logic [2:0] CFG_ISSUE  = 3'd4;
  localparam logic [2:0] CFG_WAIT   = 3'd5;
  localparam logic [2:0] RESPOND    = 3'd6;

  localparam logic [7:0] STATUS_DONE     = 8'h00;
  localparam logic [7:0] STATUS_BAD      = 8'h01;
  localparam logic [7:0] STATUS_IN_RESET = 8'h02;

  localparam logic [7:0] ADDRESS_ID            = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL       = 8'h01;
  localparam logic [7:0] ADDRESS_COMMAND       = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS        = 8'h03;
  localparam logic [7:0] ADDRESS_OSC_INCREMENT = 8'h04;
  localparam logic [7:0] ADDRESS_OSC_PHASE     = 8'h05;
  localparam logic [7:0] ADDRESS_STEP_FLOOR    = 8'h06;
  localparam logic [7:0] ADDRESS_STEP_RANGE    = 8'h07;
  localparam logic [7:0] ADDRESS_STEP_BASE     = 8'h08;

  localparam logic [31:0] ID_VALUE = 32'h5446_4200 + TAPS;

  logic [2:0] state;
  logic       request_bad;
  logic       discard;
  logic [1:0] partition;
  logic [3:0] partition_reset;
  logic [3:0] partition_in_reset;

  // request register
  // requests are taken from the cycle after the reset ends
  logic started;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  assign req_ready = started && state == IDLE && !link_break;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_bad <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
    end else if (req_valid && req_ready) begin
      request_bad <= req_bad;
      request_write <= req_write;
      request_address <= req_addr;
      request_wdata <= req_wdata;
    end
  end

  // address decode
  logic is_top;
  logic is_table;
  logic is_sample_capture;
  logic is_kick_capture;
  logic is_partition;
  logic top_known;
  logic top_writable;

  assign is_top = request_address[15:8] == 8'h00;
  assign is_table = request_address[15:9] == 7'h08;
  assign is_sample_capture = request_address[15:9] == 7'h10;
  assign is_kick_capture = request_address[15:9] == 7'h18;
  assign is_partition = request_address[15:14] == 2'b10;
  assign partition = request_address[13:12];
  assign top_known = request_address[7:0] <= ADDRESS_STEP_BASE;
  assign top_writable = top_known && request_address[7:0] != ADDRESS_ID && request_address[7:0] != ADDRESS_STATUS;

  // top registers
  logic [3:0] lane_error_sticky;
  logic [3:0] lane_late_sticky;
  logic       overflow_sticky;
  logic       clear_status;
  logic       top_write;
  logic [63:0] status_value;
  logic [63:0] top_rdata;

  assign top_write = state == DECODE && !request_bad && is_top && request_write && top_writable;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_reset <= '0;
      partition_reset <= '0;
      osc_increment <= '0;
      step_floor <= 25'h1ff_ffff;
      step_min <= 5'd0;
      step_max <= 5'd31;
      step_base <= '0;
      realign <= 1'b0;
      capture_arm <= 1'b0;
      clear_status <= 1'b0;
      osc_phase_write <= 1'b0;
    end else begin
      realign <= 1'b0;
      capture_arm <= 1'b0;
      clear_status <= 1'b0;
      osc_phase_write <= 1'b0;
      if (top_write) begin
        case (request_address[7:0])
          ADDRESS_CONTROL: begin
            lane_reset <= request_wdata[3:0];
            partition_reset <= request_wdata[11:8];
          end
          ADDRESS_COMMAND: begin
            realign <= request_wdata[0];
            capture_arm <= request_wdata[1];
            clear_status <= request_wdata[2];
          end
          ADDRESS_OSC_INCREMENT: begin
            osc_increment <= request_wdata[31:0];
          end
          ADDRESS_OSC_PHASE: begin
            osc_phase_write <= 1'b1;
          end
          ADDRESS_STEP_FLOOR: begin
            step_floor <= request_wdata[24:0];
          end
          ADDRESS_STEP_RANGE: begin
            step_min <= request_wdata[4:0];
            step_max <= request_wdata[12:8];
          end
          ADDRESS_STEP_BASE: begin
            step_base <= {request_wdata[28:24], request_wdata[20:16], request_wdata[12:8], request_wdata[4:0]};
          end
          default: begin
          end
        endcase
      end
    end
  end

  // sticky status bits
  // an event in the same cycle as a clear is kept
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_error_sticky <= '0;
      lane_late_sticky <= '0;
      overflow_sticky <= 1'b0;
    end else begin
      lane_error_sticky <= (clear_status ? 4'd0 : lane_error_sticky) | lane_error;
      lane_late_sticky <= (clear_status ? 4'd0 : lane_late_sticky) | lane_late;
      overflow_sticky <= (!clear_status && overflow_sticky) || overflow;
    end
  end

  assign status_value = {44'd0, partition_in_reset, overflow_sticky, capture_busy, aligning, aligned, lane_late_sticky, lane_error_sticky, lane_ready};

  always_comb begin
    case (request_address[7:0])
      ADDRESS_ID: top_rdata = {32'd0, ID_VALUE};
      ADDRESS_CONTROL: top_rdata = {52'd0, partition_reset, 4'd0, lane_reset};
      ADDRESS_STATUS: top_rdata = status_value;
      ADDRESS_OSC_INCREMENT: top_rdata = {32'd0, osc_increment};
      ADDRESS_OSC_PHASE: top_rdata = {32'd0, osc_phase};
      ADDRESS_STEP_FLOOR: top_rdata = {39'd0, step_floor};
      ADDRESS_STEP_RANGE: top_rdata = {51'd0, step_max, 3'd0, step_min};
      ADDRESS_STEP_BASE: top_rdata = {35'd0, step_base[19:15], 3'd0, step_base[14:10], 3'd0, step_base[9:5], 3'd0, step_base[4:0]};
      default: top_rdata = 64'd0;
    endcase
  end

  // partition response register
  // one request is outstanding at a time, so the addressed partition's
  // response is taken through a select held by the request register, and is
  // loaded in every cycle; the sequencer reads it only in the cycle after
  // the response, which keeps the partitions' valid wires off the enable
  logic        cfg_response;
  logic        cfg_response_error;
  logic [63:0] cfg_response_rdata;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_response <= 1'b0;
      cfg_response_error <= 1'b0;
      cfg_response_rdata <= '0;
    end else begin
      cfg_response <= cfg_rsp_valid[partition] && state == CFG_WAIT;
      cfg_response_error <= cfg_rsp_error[partition];
      cfg_response_rdata <= cfg_rsp_rdata[64*partition +: 64];
    end
  end

  // request sequencing, one request at a time
  logic [3:0] cfg_busy;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      discard <= 1'b0;
      rsp_status <= '0;
      rsp_rdata <= '0;
      cfg_req_valid <= '0;
      table_start <= 1'b0;
      capture_start <= 1'b0;
      capture_kick <= 1'b0;
    end else begin
      table_start <= 1'b0;
      capture_start <= 1'b0;
      if (state != IDLE && link_break) begin
        discard <= 1'b1;
      end
      case (state)
        IDLE: begin
          discard <= 1'b0;
          if (req_valid && req_ready) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          rsp_status <= STATUS_BAD;
          rsp_rdata <= '0;
          state <= RESPOND;
          if (request_bad) begin
            rsp_status <= STATUS_BAD;
          end else if (is_top) begin
            if (request_write ? top_writable : top_known) begin
              rsp_status <= STATUS_DONE;
              rsp_rdata <= request_write ? 64'd0 : top_rdata;
            end
          end else if (is_table) begin
            table_start <= 1'b1;
            state <= TABLE;
          end else if ((is_sample_capture || is_kick_capture) && !request_write) begin
            capture_start <= 1'b1;
            capture_kick <= is_kick_capture;
            state <= CAPTURE;
          end else if (is_partition && partition_in_reset[partition]) begin
            rsp_status <= STATUS_IN_RESET;
          end else if (is_partition) begin
            cfg_req_valid[partition] <= 1'b1;
            state <= CFG_ISSUE;
          end
        end
        TABLE: begin
          if (table_done) begin
            rsp_status <= STATUS_DONE;
            rsp_rdata <= request_write ? 64'd0 : {32'd0, table_rdata};
            state <= RESPOND;
          end
        end
        CAPTURE: begin
          if (capture_done) begin
            rsp_status <= STATUS_DONE;
            rsp_rdata <= capture_rdata;
            state <= RESPOND;
          end
        end
        CFG_ISSUE: begin
          if (cfg_req_ready[partition]) begin
            cfg_req_valid <= '0;
            state <= CFG_WAIT;
          end
        end
        CFG_WAIT: begin
          if (cfg_response) begin
            rsp_status <= cfg_response_error ? STATUS_BAD : STATUS_DONE;
            rsp_rdata <= cfg_response_error || request_write ? 64'd0 : cfg_response_rdata;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (rsp_ready || discard || link_break) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign rsp_valid = state == RESPOND && !discard && !link_break;

  always_comb begin
    cfg_busy = '0;
    if (state == CFG_ISSUE || state == CFG_WAIT) begin
      cfg_busy[partition] = 1'b1;
    end
  end

  // partition reset sequencers
  // hold rises two cycles before the reset and falls two cycles after it
  localparam logic [1:0] SEQ_RUN     = 2'd0;
  localparam logic [1:0] SEQ_HOLD    = 2'd1;
  localparam logic [1:0] SEQ_RESET   = 2'd2;
  localparam logic [1:0] SEQ_RELEASE = 2'd3;

  logic [3:0][1:0] sequence_state;
  logic [3:0]      sequence_timer;
  logic [3:0]      sequence_rst_n;

  for (genvar channel = 0; channel < 4; channel++) begin : g_partition
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        sequence_state[channel] <= SEQ_RESET;
        sequence_timer[channel] <= 1'b0;
        sequence_rst_n[channel] <= 1'b0;
        partition_hold[channel] <= 1'b1;
      end else begin
        case (sequence_state[channel])
          SEQ_RUN: begin
            if (partition_reset[channel] && !cfg_busy[channel]) begin
              partition_hold[channel] <= 1'b1;
              sequence_timer[channel] <= 1'b0;
              sequence_state[channel] <= SEQ_HOLD;
            end
          end
          SEQ_HOLD: begin
            sequence_timer[channel] <= 1'b1;
            if (sequence_timer[channel]) begin
              sequence_rst_n[channel] <= 1'b0;
              sequence_state[channel] <= SEQ_RESET;
            end
          end
          SEQ_RESET: begin
            if (!partition_reset[channel]) begin
              sequence_rst_n[channel] <= 1'b1;
              sequence_timer[channel] <= 1'b0;
              sequence_state[channel] <= SEQ_RELEASE;
            end
          end
          default: begin
            sequence_timer[channel] <= 1'b1;
            if (sequence_timer[channel]) begin
              partition_hold[channel] <= 1'b0;
              sequence_state[channel] <= SEQ_RUN;
            end
          end
        endcase
      end
    end

    assign partition_in_reset[channel] = partition_reset[channel] || sequence_state[channel] != SEQ_RUN;

    // the sequencer is a scan flop, so scan takes the partition reset from the pin
    assign partition_rst_n[channel] = test_mode ? core_rst_n : sequence_rst_n[channel];
  end

endmodule

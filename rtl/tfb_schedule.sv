module tfb_schedule (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        realign,
  input  logic [3:0]  lane_reset,
  input  logic [3:0]  arrival,
  input  logic [3:0]  arrival_marker,
  output logic [10:0] schedule_count,
  output logic        schedule_valid,
  output logic        schedule_first,
  output logic        schedule_running,
  output logic        align_start,
  output logic        align_done,
  output logic        aligned,
  output logic        aligning,
  output logic        transmit_valid,
  output logic [1:0]  slot_phase,
  output logic [8:0]  slot_bunch,
  output logic        slot_valid
);

  localparam logic [2:0] MEASURE    = 3'd0;
  localparam logic [2:0] COMBINE    = 3'd1;
  localparam logic [2:0] MOVE       = 3'd2;
  localparam logic [2:0] WAIT_START = 3'd3;
  localparam logic [2:0] RUN        = 3'd4;

  localparam logic [1:0] LANE_WAIT   = 2'd0;
  localparam logic [1:0] LANE_ACTIVE = 2'd1;
  localparam logic [1:0] LANE_DONE   = 2'd2;
  localparam logic [1:0] LANE_OUT    = 2'd3;

  logic [2:0]  state;
  logic [12:0] timer;
  logic [1:0]  combine_index;
  logic        best_found;
  logic [10:0] best_arrival;
  logic [2:0]  slot_gap;
  logic        slot_end;
  logic        start_now;
  logic        measure_restart;
  logic        combine_take;

  assign slot_end = schedule_count[1:0] == 2'd3;
  assign start_now = state == WAIT_START && slot_end && schedule_count[10:2] == 9'd510 && slot_gap[2];

  // per-lane measurement over one turn
  // each arrival is held against the counter less four cycles per word since
  // the marker, and the latest such value of the lane is kept
  logic [3:0][1:0]  lane_state;
  logic [3:0][9:0]  word_index;
  logic [3:0][10:0] lane_latest;
  logic [3:0]       candidate_valid;
  logic [3:0][10:0] candidate;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [10:0] difference;

    assign difference = candidate[lane] - lane_latest[lane];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        lane_state[lane] <= LANE_WAIT;
        word_index[lane] <= '0;
        lane_latest[lane] <= '0;
        candidate_valid[lane] <= 1'b0;
        candidate[lane] <= '0;
      end else begin
        candidate_valid[lane] <= 1'b0;
        if (measure_restart) begin
          lane_state[lane] <= LANE_WAIT;
        end else if (state == MEASURE) begin
          if (lane_reset[lane]) begin
            lane_state[lane] <= LANE_OUT;
          end else begin
            case (lane_state[lane])
              LANE_WAIT: begin
                if (arrival[lane] && arrival_marker[lane]) begin
                  lane_state[lane] <= LANE_ACTIVE;
                  word_index[lane] <= 10'd1;
                  lane_latest[lane] <= schedule_count;
                end else if (timer[12]) begin
                  lane_state[lane] <= LANE_OUT;
                end
              end
              LANE_ACTIVE: begin
                if (arrival[lane] && arrival_marker[lane]) begin
                  lane_state[lane] <= word_index[lane] == 10'd512 ? LANE_DONE : LANE_OUT;
                end else if (arrival[lane] && word_index[lane][9]) begin
                  lane_state[lane] <= LANE_OUT;
                end else if (arrival[lane]) begin
                  word_index[lane] <= word_index[lane] + 10'd1;
                  candidate[lane] <= schedule_count - {word_index[lane][8:0], 2'b00};
                  candidate_valid[lane] <= 1'b1;
                end else if (&timer) begin
                  lane_state[lane] <= LANE_OUT;
                end
              end
              default: begin
              end
            endcase
          end
          if (candidate_valid[lane] && !difference[10] && difference != 11'd0) begin
            lane_latest[lane] <= candidate[lane];
          end
        end
      end
    end
  end

  // latest arrival over the measured lanes
  logic        measure_complete;
  logic [10:0] combine_difference;

  always_comb begin
    measure_complete = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_state[lane] == LANE_WAIT || lane_state[lane] == LANE_ACTIVE || candidate_valid[lane]) begin
        measure_complete = 1'b0;
      end
    end
  end

  assign combine_difference = lane_latest[combine_index] - best_arrival;
  assign combine_take = lane_state[combine_index] == LANE_DONE && (!best_found || !combine_difference[10]);
  assign measure_restart = realign || (state == COMBINE && combine_index == 2'd3 && !best_found && !combine_take);

  // schedule counter and alignment
  // the move puts the read of every bunch one cycle after its latest arrival
  logic [10:0] count_next;

  assign count_next = state == MOVE ? schedule_count - best_arrival : schedule_count + 11'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= MEASURE;
      timer <= '0;
      combine_index <= '0;
      best_found <= 1'b0;
      best_arrival <= '0;
      slot_gap <= '0;
      schedule_count <= '0;
      schedule_valid <= 1'b0;
      schedule_first <= 1'b0;
      align_start <= 1'b0;
      align_done <= 1'b0;
    end else begin
      schedule_count <= count_next;
      align_start <= realign;
      align_done <= state == MOVE;
      if (slot_end) begin
        schedule_valid <= (state == RUN && !realign) || start_now;
        schedule_first <= start_now;
      end
      if (realign) begin
        state <= MEASURE;
        timer <= '0;
      end else begin
        case (state)
          MEASURE: begin
            if (!(&timer)) begin
              timer <= timer + 13'd1;
            end
            if (measure_complete) begin
              state <= COMBINE;
              combine_index <= '0;
              best_found <= 1'b0;
            end
          end
          COMBINE: begin
            combine_index <= combine_index + 2'd1;
            if (combine_take) begin
              best_found <= 1'b1;
              best_arrival <= lane_latest[combine_index];
            end
            if (combine_index == 2'd3) begin
              if (best_found || combine_take) begin
                state <= MOVE;
              end else begin
                state <= MEASURE;
                timer <= '0;
              end
            end
          end
          MOVE: begin
            state <= WAIT_START;
            slot_gap <= '0;
          end
          WAIT_START: begin
            if (slot_end && !slot_gap[2]) begin
              slot_gap <= slot_gap + 3'd1;
            end
            if (start_now) begin
              state <= RUN;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign schedule_running = state == WAIT_START || state == RUN;
  assign aligned = state == RUN;
  assign aligning = state != RUN;

  // kick slot of the transmit lanes
  // the kick of bunch b leaves the partitions two slots after its sample, so
  // the slot's validity is delayed to match and every DAC clock toggles alike
  logic [1:0] transmit_pipe;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      transmit_pipe <= '0;
      transmit_valid <= 1'b0;
    end else if (slot_end) begin
      transmit_pipe <= {transmit_pipe[0], schedule_valid};
      transmit_valid <= transmit_pipe[1];
    end
  end

  // partition slot ports
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_phase <= '0;
      slot_bunch <= '0;
      slot_valid <= 1'b0;
    end else begin
      slot_phase <= schedule_count[1:0];
      slot_bunch <= schedule_count[10:2] + 9'd1;
      slot_valid <= schedule_valid;
    end
  end

endmodule

module tfb_rx_lane (
  input  logic        adc_clk,
  input  logic [7:0]  adc_data,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_reset,
  input  logic [10:0] schedule_count,
  input  logic        schedule_valid,
  input  logic        schedule_running,
  input  logic        align_start,
  input  logic        align_done,
  output logic        arrival,
  output logic        arrival_marker,
  output logic        sample_valid,
  output logic [15:0] sample_data,
  output logic        lane_ready,
  output logic        lane_error,
  output logic        lane_late
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] JOINING = 2'd1;
  localparam logic [1:0] READY   = 2'd2;
  localparam logic [1:0] LATE    = 2'd3;

  // adc domain reset
  // the lane reset bit comes from a scan flop, so it is ignored in test mode
  logic adc_reset_request_n;
  logic adc_rst_n;

  assign adc_reset_request_n = rst_n & ~(lane_reset & ~test_mode);

  tfb_reset_sync u_adc_reset_sync (
    .clk      (adc_clk),
    .rst_in_n (adc_reset_request_n),
    .test_mode(test_mode),
    .rst_out_n(adc_rst_n)
  );

  // byte capture beside the pads
  logic [7:0] capture_low;
  logic [7:0] capture_high;

  always_ff @(posedge adc_clk) begin
    capture_low <= adc_data;
  end

  always_ff @(negedge adc_clk) begin
    capture_high <= adc_data;
  end

  // elastic buffer write
  logic             primed;
  logic [3:0]       write_pointer;
  logic [3:0]       write_pointer_next;
  logic [3:0]       write_pointer_gray;
  logic [7:0][15:0] buffer;

  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      primed <= 1'b0;
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else begin
      primed <= 1'b1;
      if (primed) begin
        write_pointer <= write_pointer_next;
        write_pointer_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
      end
    end
  end

  always_ff @(posedge adc_clk) begin
    if (primed) begin
      buffer[write_pointer[2:0]] <= {capture_high, capture_low};
    end
  end

  // write pointer into the core domain
  logic [3:0] pointer_gray_sync;
  logic [3:0] write_count;

  tfb_sync #(
    .WIDTH(4)
  ) u_pointer_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (write_pointer_gray),
    .q    (pointer_gray_sync)
  );

  assign write_count[3] = pointer_gray_sync[3];
  assign write_count[2] = write_count[3] ^ pointer_gray_sync[2];
  assign write_count[1] = write_count[2] ^ pointer_gray_sync[1];
  assign write_count[0] = write_count[1] ^ pointer_gray_sync[0];

  // arrivals and turn markers
  logic [3:0] count_previous;
  logic       word_arrived;
  logic [15:0] arrived_word;
  logic       arrived_marker;
  logic [3:0] idle_cycles;
  logic       clock_stopped;
  logic       marker_seen;
  logic [3:0] marker_pointer;
  logic [3:0] words_since_marker;
  logic       forget_marker;

  assign word_arrived = write_count != count_previous;
  assign arrived_word = buffer[count_previous[2:0]];
  assign arrived_marker = arrived_word[14];
  assign clock_stopped = idle_cycles[3];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_previous <= '0;
      arrival <= 1'b0;
      arrival_marker <= 1'b0;
      idle_cycles <= '0;
    end else if (lane_reset) begin
      count_previous <= '0;
      arrival <= 1'b0;
      arrival_marker <= 1'b0;
      idle_cycles <= '0;
    end else begin
      count_previous <= write_count;
      arrival <= word_arrived;
      arrival_marker <= word_arrived & arrived_marker;
      if (word_arrived) begin
        idle_cycles <= '0;
      end else if (!clock_stopped) begin
        idle_cycles <= idle_cycles + 4'd1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      marker_seen <= 1'b0;
      marker_pointer <= '0;
      words_since_marker <= '0;
    end else if (lane_reset) begin
      marker_seen <= 1'b0;
      marker_pointer <= '0;
      words_since_marker <= '0;
    end else if (word_arrived && arrived_marker) begin
      marker_seen <= 1'b1;
      marker_pointer <= count_previous;
      words_since_marker <= 4'd1;
    end else begin
      if (forget_marker) begin
        marker_seen <= 1'b0;
      end
      if (word_arrived && words_since_marker != 4'd15) begin
        words_since_marker <= words_since_marker + 4'd1;
      end
    end
  end

  // read of the scheduled word
  // bunch b is read in the last cycle of the slot before its own
  logic [1:0] state;
  logic       read_strobe;
  logic       read_bunch0;
  logic       join_now;
  logic       late_now;
  logic [3:0] read_pointer;
  logic [3:0] read_address;
  logic [3:0] occupancy;
  logic       present;
  logic       read_active;

  assign read_strobe = schedule_count[1:0] == 2'd3;
  assign read_bunch0 = &schedule_count;
  assign join_now = state == JOINING && read_strobe && read_bunch0 && marker_seen && !words_since_marker[3];
  assign late_now = state == JOINING && read_strobe && read_bunch0 && marker_seen && words_since_marker[3];
  assign read_address = state == JOINING ? marker_pointer : read_pointer;
  assign occupancy = write_count - read_address;
  assign present = occupancy != 4'd0 && !occupancy[3];
  assign read_active = read_strobe && (state == READY || join_now);

  logic [15:0] read_word;
  logic        read_stage;
  logic        read_taken;
  logic        read_present;
  logic        read_first;
  logic        read_slot_valid;

  always_ff @(posedge core_clk) begin
    if (read_strobe) begin
      read_word <= buffer[read_address[2:0]];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_stage <= 1'b0;
      read_taken <= 1'b0;
      read_present <= 1'b0;
      read_first <= 1'b0;
      read_slot_valid <= 1'b0;
    end else begin
      read_stage <= read_strobe;
      read_taken <= read_active && !lane_reset;
      if (read_active) begin
        read_pointer <= read_address + 4'd1;
      end
      if (read_strobe) begin
        read_present <= present;
        read_first <= read_bunch0;
        read_slot_valid <= schedule_valid;
      end
    end
  end

  // word checks and partition port
  logic parity_good;
  logic marker_error;
  logic word_good;

  assign parity_good = ~^read_word;
  assign marker_error = parity_good && read_word[14] != read_first;
  assign word_good = read_present && parity_good && !marker_error;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
      sample_data <= '0;
      lane_error <= 1'b0;
    end else begin
      sample_valid <= read_taken && word_good && read_slot_valid;
      lane_error <= read_taken && !word_good;
      if (read_stage) begin
        sample_data <= read_taken && read_present ? read_word : 16'd0;
      end
    end
  end

  // lane state
  logic drop_ready;

  assign drop_ready = state == READY && (clock_stopped || (read_taken && read_present && marker_error));
  assign forget_marker = clock_stopped || drop_ready || ((state == IDLE || state == LATE) && align_done);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      lane_late <= 1'b0;
    end else begin
      lane_late <= late_now && !lane_reset && !align_start;
      if (lane_reset) begin
        state <= schedule_running ? JOINING : IDLE;
      end else if (align_start) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (align_done) begin
              state <= JOINING;
            end
          end
          JOINING: begin
            if (join_now) begin
              state <= READY;
            end else if (late_now) begin
              state <= LATE;
            end
          end
          READY: begin
            if (drop_ready) begin
              state <= JOINING;
            end
          end
          default: begin
            if (align_done) begin
              state <= JOINING;
            end
          end
        endcase
      end
    end
  end

  assign lane_ready = state == READY;

endmodule

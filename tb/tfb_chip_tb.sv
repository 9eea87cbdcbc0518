module tfb_chip_tb;

  // every time in the testbench is kept in ps
  timeunit 1ps;
  timeprecision 1ps;

  import tfb_model_pkg::*;
  import tfb_checker_pkg::*;

  localparam int LANES = 4;
  localparam int RECORDS = 16384;
  localparam int EDGES = 16384;
  localparam longint FOREVER_PS = 64'h3fffffffffffffff;

  localparam int FAULT_PARITY = 1;
  localparam int FAULT_NO_MARKER = 2;
  localparam int FAULT_MARKER = 3;
  localparam int FAULT_LATE = 4;

  // pins

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b1;
  logic host_rx_frame = 1'b0;
  logic [1:0] host_rxd = 2'b00;
  wire host_tx_frame;
  wire [1:0] host_txd;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire [3:0] scan_out;
  logic adc_clk [LANES] = '{default: 1'b0};
  logic [7:0] adc_data [LANES] = '{default: 8'h00};
  wire dac_clk0;
  wire dac_clk1;
  wire dac_clk2;
  wire dac_clk3;
  wire [7:0] dac_data0;
  wire [7:0] dac_data1;
  wire [7:0] dac_data2;
  wire [7:0] dac_data3;
  logic dac_clk [LANES];
  logic [7:0] dac_data [LANES];

  assign dac_clk[0] = dac_clk0;
  assign dac_clk[1] = dac_clk1;
  assign dac_clk[2] = dac_clk2;
  assign dac_clk[3] = dac_clk3;
  assign dac_data[0] = dac_data0;
  assign dac_data[1] = dac_data1;
  assign dac_data[2] = dac_data2;
  assign dac_data[3] = dac_data3;

  tfb_chip dut (
    .adc_clk0      (adc_clk[0]),
    .adc_clk1      (adc_clk[1]),
    .adc_clk2      (adc_clk[2]),
    .adc_clk3      (adc_clk[3]),
    .adc_data0     (adc_data[0]),
    .adc_data1     (adc_data[1]),
    .adc_data2     (adc_data[2]),
    .adc_data3     (adc_data[3]),
    .dac_clk0      (dac_clk0),
    .dac_clk1      (dac_clk1),
    .dac_clk2      (dac_clk2),
    .dac_clk3      (dac_clk3),
    .dac_data0     (dac_data0),
    .dac_data1     (dac_data1),
    .dac_data2     (dac_data2),
    .dac_data3     (dac_data3),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .host_clk      (host_clk),
    .host_rx_frame (host_rx_frame),
    .host_rxd      (host_rxd),
    .host_tx_frame (host_tx_frame),
    .host_txd      (host_txd),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings

  string test_name = "workload";
  longint unsigned seed = 1;
  longint core_ps = 8504;
  longint host_ps = 40000;
  longint adc_ps = 34016;
  real watchdog_us = 4000.0;
  int taps = 4;
  bit taps_known = 1'b0;

  int tb_errors = 0;
  int tb_bench_errors = 0;

  function automatic void fail(string text);
    tb_errors++;
    if (tb_errors <= 60) $display("ERROR %0t: %s", $time, text);
  endfunction

  function automatic void bench_fail(string text);
    tb_bench_errors++;
    if (tb_bench_errors <= 40) $display("ERROR %0t: bench: %s", $time, text);
  endfunction

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  task automatic wait_until_ps(longint target);
    longint delta;
    delta = target - now_ps();
    if (delta > 0) #(delta);
  endtask

  task automatic wait_ps(longint delta);
    if (delta > 0) #(delta);
  endtask

  // stimulus random numbers, independent of the simulator's own seed

  longint unsigned random_state = 0;

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  function automatic longint unsigned random64();
    random_state = random_state + 64'h9e3779b97f4a7c15;
    return mix64(random_state);
  endfunction

  function automatic int random_int(int low, int high);
    longint unsigned span;
    span = longint'(high) - longint'(low) + 1;
    return low + int'(random64() % span);
  endfunction

  // excitation table as written by the host

  longint table_sin [512];
  longint table_cos [512];
  bit table_known [512];

  function automatic longint sine_value(int address);
    return longint'($floor(32767.0 * $sin(2.0 * 3.14159265358979 * address / 512.0) + 0.5));
  endfunction

  function automatic longint cosine_value(int address);
    return longint'($floor(32767.0 * $cos(2.0 * 3.14159265358979 * address / 512.0) + 0.5));
  endfunction

  // receive lanes: one word per bunch period on the grid adc_phase_ps + k * adc_ps

  longint adc_phase_ps [LANES];
  bit adc_run [LANES];
  bit adc_stopped [LANES];
  int adc_fault [longint];
  longint record_index [LANES][RECORDS];
  bit [15:0] record_word [LANES][RECORDS];
  longint record_fall_ps [LANES][RECORDS];
  bit record_good [LANES][RECORDS];

  int position_amplitude [LANES][512];
  longint position_fixed [LANES][512];
  bit position_is_fixed [LANES][512];
  longint plant_gain [LANES][512];
  int plant_angle [LANES][512];
  bit plant_known = 1'b0;
  longint plant_first_index = 0;
  bit [31:0] plant_increment = 0;

  function automatic longint fault_key(int lane, longint index);
    return (longint'(lane) << 48) + index;
  endfunction

  function automatic int fault_at(int lane, longint index);
    longint key = fault_key(lane, index);
    if (adc_fault.exists(key)) return adc_fault[key];
    return 0;
  endfunction

  function automatic longint position_of(int lane, longint index);
    int bunch = int'(index % 512);
    longint unsigned hash = mix64(seed * 64'h2545f4914f6cdd1d ^ (longint'(lane) << 56) ^ longint'(index));
    longint value;
    int amplitude = position_amplitude[lane][bunch];
    if (position_is_fixed[lane][bunch]) return position_fixed[lane][bunch];
    // bunch 0 never reads zero, so that its first running kick marks the schedule
    if (bunch == 0) return 1024 + longint'(hash % 4096);
    value = amplitude == 0 ? 0 : longint'(hash % longint'(2 * amplitude + 1)) - amplitude;
    if (plant_gain[lane][bunch] != 0 && plant_known && index >= plant_first_index) begin
      int address = oscillator_address(index - plant_first_index, plant_increment);
      int angle = plant_angle[lane][bunch];
      longint response;
      response = table_sin[address] * table_cos[angle] + table_cos[address] * table_sin[angle];
      value = value + ((plant_gain[lane][bunch] * response) >>> 30);
    end
    if (value > 8191) value = 8191;
    if (value < -8192) value = -8192;
    return value;
  endfunction

  function automatic bit [15:0] make_word(int lane, longint index);
    int bunch = int'(index % 512);
    int fault = fault_at(lane, index);
    longint position = position_of(lane, index);
    bit [15:0] word;
    word[13:0] = position[13:0];
    word[14] = bunch == 0;
    if (fault == FAULT_NO_MARKER) word[14] = 1'b0;
    if (fault == FAULT_MARKER) word[14] = 1'b1;
    word[15] = ^word[14:0];
    if (fault == FAULT_PARITY) word[15] = ~word[15];
    return word;
  endfunction

  function automatic longint grid_rise(int lane, longint index);
    return adc_phase_ps[lane] + index * adc_ps;
  endfunction

  // a late-write fault on word k moves the two edges that follow its falling edge, so word k
  // is written about 2.4 core cycles late while every pin still sees 3.0 ns of set-up and hold
  task automatic adc_lane(int lane);
    longint index;
    longint rise;
    longint fall;
    longint previous_fall;
    bit late;
    bit [15:0] word;
    forever begin
      adc_stopped[lane] = 1'b1;
      wait (adc_run[lane]);
      adc_stopped[lane] = 1'b0;
      index = (now_ps() + 2 * core_ps - adc_phase_ps[lane] + adc_ps - 1) / adc_ps;
      if (index < 0) index = 0;
      // a clock that resumes on the next word's edge writes the held word on time
      if (index > 0 && record_index[lane][(index - 1) % RECORDS] == index - 1 &&
          grid_rise(lane, index) - record_fall_ps[lane][(index - 1) % RECORDS] <= 3 * core_ps)
        record_good[lane][(index - 1) % RECORDS] = 1'b1;
      previous_fall = grid_rise(lane, index) - 2 * core_ps;
      while (adc_run[lane]) begin
        late = fault_at(lane, index - 1) == FAULT_LATE;
        rise = grid_rise(lane, index) + (late ? 64'd20000 : 64'd0);
        fall = grid_rise(lane, index) + 2 * core_ps + (late ? 64'd10000 : 64'd0);
        word = make_word(lane, index);
        wait_until_ps((previous_fall + rise) / 2);
        adc_data[lane] = word[7:0];
        record_index[lane][index % RECORDS] = index;
        record_word[lane][index % RECORDS] = word;
        record_fall_ps[lane][index % RECORDS] = fall;
        record_good[lane][index % RECORDS] = fault_at(lane, index) != FAULT_LATE;
        wait_until_ps(rise);
        adc_clk[lane] = 1'b1;
        wait_until_ps((rise + fall) / 2);
        adc_data[lane] = word[15:8];
        wait_until_ps(fall);
        adc_clk[lane] = 1'b0;
        previous_fall = fall;
        index++;
      end
      // the last word is written only by the next rising edge
      record_good[lane][(index - 1) % RECORDS] = 1'b0;
    end
  endtask

  task automatic stop_lanes(bit [3:0] lanes);
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) adc_run[lane] = 1'b0;
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) wait (adc_stopped[lane]);
  endtask

  task automatic start_lanes(bit [3:0] lanes);
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) adc_run[lane] = 1'b1;
  endtask

  function automatic longint stream_index(longint t);
    return (t - adc_phase_ps[0]) / adc_ps;
  endfunction

  // wait until lane 0 sends the low byte of the given bunch
  task automatic wait_stream_bunch(int bunch);
    longint index = stream_index(now_ps()) + 1;
    while (index % 512 != bunch) index++;
    wait_until_ps(grid_rise(0, index));
  endtask

  function automatic longint latest_word(int lane, longint t);
    longint index = (t - adc_phase_ps[lane] - 2 * core_ps) / adc_ps;
    for (int step = 0; step < 4; step++) begin
      if (record_index[lane][index % RECORDS] == index && record_fall_ps[lane][index % RECORDS] > t)
        index--;
      else
        break;
    end
    return index;
  endfunction

  // channel register view of the host

  tfb_config shadow_cfg [LANES];
  bit [11:0] control_shadow = 0;
  bit [31:0] osc_increment_shadow = 0;
  longint osc_write_ps = 0;
  bit enable_ever [LANES];
  longint enable_issue_ps [LANES];
  tfb_channel_checker channel_model [LANES];

  // lane readiness as the specification gives it, advanced slot by slot

  bit lane_ready [LANES];
  bit lane_late [LANES];
  bit lane_maybe [LANES];
  bit lane_in_reset [LANES];
  int lane_missing_run [LANES];
  longint lane_rejoin_after_ps [LANES];
  longint lane_release_issue_ps [LANES];
  tfb_lane_event lane_events [LANES][$];
  longint align_latest_ps = 0;

  // phases are compared unwrapped, because the grid index of a word names its bunch
  function automatic bit lane_phase_late(int lane);
    longint difference = adc_phase_ps[lane] - align_latest_ps;
    if (difference <= core_ps / 4) return 1'b0;
    if (difference >= 3 * core_ps / 2) return 1'b1;
    bench_fail($sformatf("lane %0d rejoins %0d ps after the aligned phase", lane, difference));
    return 1'b0;
  endfunction

  function automatic void lanes_aligned(bit [3:0] measured);
    bit have = 0;
    longint latest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ready[lane] = measured[lane];
      lane_late[lane] = 1'b0;
      lane_maybe[lane] = 1'b0;
      lane_missing_run[lane] = 0;
      if (measured[lane] && (!have || adc_phase_ps[lane] > latest)) begin
        latest = adc_phase_ps[lane];
        have = 1;
      end
    end
    align_latest_ps = latest;
  endfunction

  function automatic int lane_step(int lane, longint slot, longint index, longint t_dac, output longint x);
    longint zone_start = t_dac - 48 * core_ps;
    longint zone_end = t_dac + 8 * core_ps;
    bit overlap = 0;
    bit release_overlap = 0;
    int bunch = int'(slot % 512);
    bit sent;
    bit good;
    bit [15:0] word;
    bit parity_ok;
    int result;
    x = 0;

    while (lane_events[lane].size() > 0) begin
      tfb_lane_event lane_event = lane_events[lane][0];
      if (lane_event.answered && lane_event.answer_ps + 16 * core_ps < zone_start) begin
        if (lane_event.assert_reset) begin
          lane_in_reset[lane] = 1'b1;
          lane_ready[lane] = 1'b0;
          lane_maybe[lane] = 1'b0;
        end else begin
          lane_in_reset[lane] = 1'b0;
          lane_rejoin_after_ps[lane] = lane_event.answer_ps + 16 * core_ps + 3 * adc_ps;
          lane_release_issue_ps[lane] = lane_event.issue_ps;
        end
        void'(lane_events[lane].pop_front());
        continue;
      end
      if (lane_event.assert_reset && lane_event.issue_ps <= zone_end) overlap = 1;
      // a release still in flight may have let the lane go before this slot
      if (!lane_event.assert_reset && lane_event.issue_ps <= zone_end && lane_in_reset[lane]) begin
        release_overlap = 1;
        lane_rejoin_after_ps[lane] = FOREVER_PS;
        lane_release_issue_ps[lane] = lane_event.issue_ps;
      end
      break;
    end
    if (lane_in_reset[lane] && !release_overlap) return SLOT_DEAD;

    sent = record_index[lane][index % RECORDS] == index;
    word = record_word[lane][index % RECORDS];
    good = sent && record_good[lane][index % RECORDS];
    parity_ok = ^word == 1'b0;
    x = sign_extend(64'(word[13:0]), 14);
    result = SLOT_DEAD;

    if (!lane_ready[lane]) begin
      if (!lane_late[lane] && bunch == 0 && good && parity_ok && word[14]) begin
        longint rise = record_fall_ps[lane][index % RECORDS] - 2 * core_ps;
        bit ran = 1;
        for (longint back = 1; back <= 4; back++)
          if (record_index[lane][(index - back) % RECORDS] != index - back) ran = 0;
        if (!ran) begin
          bench_fail($sformatf("lane %0d clock returned next to its turn marker", lane));
        end else if (rise > lane_rejoin_after_ps[lane]) begin
          if (lane_phase_late(lane)) begin
            lane_late[lane] = 1'b1;
          end else begin
            lane_ready[lane] = 1'b1;
            lane_maybe[lane] = 1'b0;
            result = SLOT_VALID;
          end
        end else if (rise > lane_release_issue_ps[lane]) begin
          lane_ready[lane] = 1'b1;
          lane_maybe[lane] = 1'b1;
          result = SLOT_EITHER;
        end
      end
    end else begin
      if (!good) begin
        lane_missing_run[lane]++;
        if (lane_missing_run[lane] >= 2) lane_ready[lane] = 1'b0;
        result = SLOT_DEAD;
      end else begin
        lane_missing_run[lane] = 0;
        if (!parity_ok) begin
          result = SLOT_DEAD;
        end else if (word[14] != (bunch == 0)) begin
          lane_ready[lane] = 1'b0;
          lane_maybe[lane] = 1'b0;
          result = SLOT_DEAD;
        end else begin
          if (bunch == 0) lane_maybe[lane] = 1'b0;
          result = lane_maybe[lane] ? SLOT_EITHER : SLOT_VALID;
        end
      end
    end
    if (lane_maybe[lane] && result == SLOT_DEAD) result = SLOT_EITHER;
    if (overlap && result != SLOT_DEAD) result = SLOT_EITHER;
    return result;
  endfunction

  // transmit lanes and the bunch schedule seen through them

  bit judging = 1'b0;
  bit [7:0] dac_low [LANES];
  longint dac_change_ps [LANES];
  longint dac_edge_ps = 0;
  longint last_edge_ps = 0;
  bit epoch_active = 1'b0;
  longint epoch_edges = 0;
  bit epoch_discovered = 1'b0;
  longint epoch_lead = 0;
  longint epoch_k_base = 0;
  longint epoch_count = 0;
  bit [31:0] epoch_increment = 0;
  bit epoch_osc_known = 1'b0;
  bit [3:0] epoch_nonzero = 0;
  bit [3:0] discovery_channel = 0;
  longint edge_time [EDGES];
  bit [15:0] edge_kick [EDGES][LANES];
  longint discovery_edge_ps = 0;
  longint discovery_k = 0;
  longint discovery_latency_ps [LANES];
  int discoveries = 0;
  tfb_observed_slot slot_queue [$];
  longint last_slot_pushed = -1;

  // throughput and capture bookkeeping
  longint measure_from_slot = -1;
  longint measure_to_slot = -1;
  longint measure_matched [LANES];
  longint measure_slots = 0;
  longint capture_first_slot = -1;
  bit [63:0] capture_adc_expected [512];
  bit [63:0] capture_kick_expected [512];
  bit capture_seen [512];

  always @(posedge dac_clk[0]) dac_low[0] = dac_data[0];
  always @(posedge dac_clk[1]) dac_low[1] = dac_data[1];
  always @(posedge dac_clk[2]) dac_low[2] = dac_data[2];
  always @(posedge dac_clk[3]) dac_low[3] = dac_data[3];

  always @(negedge dac_clk[0]) if (judging) dac_falling_edge();

  // data must change midway between the dac_clk edges
  always @(dac_clk[0]) if (judging && epoch_active) begin
    dac_edge_ps = now_ps();
    for (int lane = 0; lane < LANES; lane++)
      if (dac_edge_ps - dac_change_ps[lane] < 7000)
        fail($sformatf("dac_data%0d changed %0d ps before a dac_clk edge", lane, dac_edge_ps - dac_change_ps[lane]));
  end

  always @(dac_data[0]) dac_data_changed(0);
  always @(dac_data[1]) dac_data_changed(1);
  always @(dac_data[2]) dac_data_changed(2);
  always @(dac_data[3]) dac_data_changed(3);

  function automatic void dac_data_changed(int lane);
    dac_change_ps[lane] = now_ps();
    if (judging && epoch_active && dac_change_ps[lane] - dac_edge_ps < 7000)
      fail($sformatf("dac_data%0d changed %0d ps after a dac_clk edge", lane, dac_change_ps[lane] - dac_edge_ps));
  endfunction

  always @(negedge core_clk) if (judging && scan_out !== 4'h0) fail($sformatf("scan_out is %h with test_mode low", scan_out));

  always @(negedge core_clk) if (judging) begin
    for (int lane = 1; lane < LANES; lane++)
      if (dac_clk[lane] !== dac_clk[0]) fail($sformatf("dac_clk%0d is not in phase with dac_clk0", lane));
  end

  // dac hold exception
  // The constraints time the dac data flops one core cycle away from every dac_clk edge, so no
  // data bit may move on a core_clk edge that moves its clock. The pins are sampled between
  // rising edges, and a window that saw rst_n low is skipped, because the reset clears clock
  // and data at once.
  longint dac_hold_checks [LANES];
  int dac_hold_failures [LANES];
  longint dac_falls_judged = 0;
  logic dac_clk_before [LANES];
  logic [7:0] dac_data_before [LANES];
  bit dac_window_reset = 1'b1;

  always @(negedge dac_clk[0]) if (judging) dac_falls_judged++;

  always @(negedge rst_n) dac_window_reset = 1'b1;

  always @(negedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n === 1'b1 && !dac_window_reset && dac_clk[lane] !== dac_clk_before[lane]) begin
        dac_hold_checks[lane]++;
        if (dac_data[lane] !== dac_data_before[lane]) dac_hold_failed(lane, dac_data[lane] ^ dac_data_before[lane]);
      end
      dac_clk_before[lane] = dac_clk[lane];
      dac_data_before[lane] = dac_data[lane];
    end
    dac_window_reset = rst_n !== 1'b1;
  end

  function automatic void dac_hold_failed(int lane, logic [7:0] bits);
    tb_errors++;
    dac_hold_failures[lane]++;
    if (dac_hold_failures[lane] <= 4)
      $display("ERROR %0t: dac hold: dac_data%0d bits %02h changed on the core_clk edge that moved dac_clk%0d",
               $time, lane, bits, lane);
  endfunction

  // every run toggles the dac pins, so an assertion that saw fewer clock changes than the
  // bench saw falling edges was not evaluated
  function automatic void dac_hold_summary();
    for (int lane = 0; lane < LANES; lane++) begin
      $display("dac hold: lane %0d checked on %0d dac_clk changes, %0d failed, %0d falling edges judged",
               lane, dac_hold_checks[lane], dac_hold_failures[lane], dac_falls_judged);
      if (dac_hold_checks[lane] == 0 || dac_hold_checks[lane] < dac_falls_judged)
        fail($sformatf("dac hold: lane %0d evaluated on %0d dac_clk changes against %0d falling edges",
                       lane, dac_hold_checks[lane], dac_falls_judged));
    end
  endfunction

  function automatic void push_entry(entry_e kind, longint slot, longint t_dac, bit observed,
                                     bit [15:0] kicks [LANES], bit [3:0] measured);
    tfb_observed_slot entry = new();
    entry.kind = kind;
    entry.slot = slot;
    entry.t_dac = t_dac;
    entry.observed = observed;
    entry.measured = measured;
    entry.discovered = epoch_discovered;
    for (int lane = 0; lane < LANES; lane++) entry.kick[lane] = kicks[lane];
    slot_queue.push_back(entry);
    if (kind == ENTRY_SLOT) last_slot_pushed = slot;
  endfunction

  function automatic void open_epoch(longint t);
    bit [15:0] none [LANES] = '{default: 16'h0};
    bit [3:0] measured = 0;
    epoch_active = 1'b1;
    epoch_edges = 0;
    epoch_discovered = 1'b0;
    epoch_nonzero = 0;
    epoch_count++;
    epoch_increment = osc_increment_shadow;
    epoch_osc_known = osc_write_ps < t - 256 * core_ps;
    for (int lane = 0; lane < LANES; lane++)
      if (adc_run[lane] && !control_shadow[lane]) measured[lane] = 1'b1;
    push_entry(ENTRY_START, 0, t, 0, none, measured);
    // estimate of the word read in the first slot, for the plant response only
    plant_first_index = latest_word(0, t - 12 * core_ps);
    plant_first_index = plant_first_index - (plant_first_index % 512);
    plant_increment = osc_increment_shadow;
    plant_known = 1'b1;
  endfunction

  function automatic void close_epoch();
    bit [15:0] none [LANES] = '{default: 16'h0};
    if (!epoch_active) return;
    if (epoch_discovered) begin
      // kicks still in the pipeline when the dac clocks stopped are never seen
      for (int extra = 1; extra <= 6; extra++)
        push_entry(ENTRY_SLOT, last_slot_pushed + extra, last_edge_ps + extra * adc_ps, 0, none, 0);
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        if (epoch_nonzero[lane] && !discovery_channel[lane])
          bench_fail($sformatf("schedule stopped with channel %0d running unseen", lane));
    end
    push_entry(ENTRY_STOP, 0, last_edge_ps, 0, none, 0);
    epoch_active = 1'b0;
    plant_known = 1'b0;
  endfunction

  task automatic dac_falling_edge();
    longint t = now_ps();
    longint index;
    bit [15:0] kicks [LANES];
    bit found = 0;
    int found_lane = 0;
    for (int lane = 0; lane < LANES; lane++) kicks[lane] = {dac_data[lane], dac_low[lane]};
    if (epoch_active && t - last_edge_ps > 2 * adc_ps) close_epoch();
    if (!epoch_active) open_epoch(t);
    last_edge_ps = t;
    index = epoch_edges;
    epoch_edges++;
    edge_time[index % EDGES] = t;
    for (int lane = 0; lane < LANES; lane++) begin
      edge_kick[index % EDGES][lane] = kicks[lane];
      if (kicks[lane] != 0) epoch_nonzero[lane] = 1'b1;
    end

    if (epoch_discovered) begin
      push_entry(ENTRY_SLOT, index - epoch_lead, t, 1, kicks, 0);
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (kicks[lane] != 0 && !enable_ever[lane])
          fail($sformatf("channel %0d sent kick %04h before it was enabled", lane, kicks[lane]));
        if (kicks[lane] != 0 && discovery_channel[lane] && !found) begin
          found = 1;
          found_lane = lane;
        end
      end
      if (found) discover(index, t, found_lane);
    end
  endtask

  // the first kick that a discovery channel sends is its bunch 0 of the first running turn
  function automatic void discover(longint index, longint t, int lane);
    longint bunch_zero;
    longint first;
    bit [15:0] kicks [LANES];
    epoch_lead = index % 512;
    if (epoch_lead > 8)
      fail($sformatf("dac clocks ran %0d edges before the first scheduled kick", epoch_lead));
    bunch_zero = latest_word(lane, t - 2 * core_ps);
    bunch_zero = bunch_zero - (bunch_zero % 512);
    epoch_k_base = bunch_zero - (index - epoch_lead);
    epoch_discovered = 1'b1;
    discoveries++;
    discovery_edge_ps = t;
    discovery_k = bunch_zero;
    for (int n = 0; n < LANES; n++) begin
      if (record_index[n][bunch_zero % RECORDS] == bunch_zero)
        discovery_latency_ps[n] = t - record_fall_ps[n][bunch_zero % RECORDS];
      else
        discovery_latency_ps[n] = -1;
    end
    first = index - (EDGES - 1);
    if (first < epoch_lead) first = epoch_lead;
    for (int n = 0; n < LANES; n++)
      if (enable_ever[n] && first > epoch_lead && enable_issue_ps[n] < edge_time[first % EDGES])
        bench_fail($sformatf("channel %0d was enabled before the kept edges", n));
    for (longint j = (index - (EDGES - 1) > 0 ? index - (EDGES - 1) : 0); j < epoch_lead; j++)
      for (int n = 0; n < LANES; n++)
        if (edge_kick[j % EDGES][n] != 0) fail($sformatf("channel %0d kick before the first slot", n));
    for (longint j = first; j <= index; j++) begin
      for (int n = 0; n < LANES; n++) kicks[n] = edge_kick[j % EDGES][n];
      push_entry(ENTRY_SLOT, j - epoch_lead, edge_time[j % EDGES], 1, kicks, 0);
    end
  endfunction

  // model advance, in schedule order, once every access that may overlap a slot is answered

  function automatic void process_entry(tfb_observed_slot entry);
    int bunch;
    longint index;
    int address;
    longint x;
    int validity;
    int verdict;
    bit ready_before;
    bit [LANES-1:0] stored;
    if (entry.kind == ENTRY_START) begin
      lanes_aligned(entry.measured);
      for (int lane = 0; lane < LANES; lane++) channel_model[lane].schedule_stopped();
      return;
    end
    if (entry.kind == ENTRY_STOP) begin
      if (!entry.discovered)
        for (int lane = 0; lane < LANES; lane++)
          if (enable_ever[lane]) channel_model[lane].forget_positions();
      return;
    end
    bunch = int'(entry.slot % 512);
    index = epoch_k_base + entry.slot;
    address = oscillator_address(entry.slot, epoch_increment);
    if (!epoch_osc_known || !table_known[address]) address = -1;
    if (measure_from_slot >= 0 && entry.slot >= measure_from_slot && entry.slot < measure_to_slot)
      measure_slots++;
    for (int lane = 0; lane < LANES; lane++) begin
      longint sine = address >= 0 ? table_sin[address] : 0;
      longint cosine = address >= 0 ? table_cos[address] : 0;
      ready_before = lane_ready[lane] && !lane_in_reset[lane];
      validity = lane_step(lane, entry.slot, index, entry.t_dac, x);
      // a slot after the last dac_clk edge of a schedule may not have run
      if (!entry.observed && validity == SLOT_VALID) validity = SLOT_EITHER;
      verdict = channel_model[lane].process_slot(entry.slot, bunch, entry.t_dac, validity, x, sine, cosine,
                                           entry.observed, sign_extend(64'(entry.kick[lane]), 16));
      if (measure_from_slot >= 0 && entry.slot >= measure_from_slot && entry.slot < measure_to_slot && verdict == 1)
        measure_matched[lane]++;
      // the adc capture keeps a word as received, and zero where the lane was not ready or
      // the word was missing
      stored[lane] = ready_before && record_index[lane][index % RECORDS] == index && record_good[lane][index % RECORDS];
    end
    if (capture_first_slot >= 0 && entry.slot >= capture_first_slot && entry.slot < capture_first_slot + 512) begin
      for (int lane = 0; lane < LANES; lane++) begin
        capture_adc_expected[bunch][16 * lane +: 16] = stored[lane] ? record_word[lane][index % RECORDS] : 16'h0000;
        capture_kick_expected[bunch][16 * lane +: 16] = entry.kick[lane];
      end
      capture_seen[bunch] = entry.observed;
    end
  endfunction

  function automatic void advance_model();
    while (slot_queue.size() > 0) begin
      tfb_observed_slot head = slot_queue[0];
      bit ready = 1;
      if (head.kind == ENTRY_SLOT) begin
        if (now_ps() < head.t_dac + 8 * core_ps) break;
        for (int lane = 0; lane < LANES; lane++) if (!channel_model[lane].ready(head.t_dac)) ready = 0;
        if (!ready) break;
      end
      void'(slot_queue.pop_front());
      process_entry(head);
    end
  endfunction

  always @(posedge core_clk) if (judging && rst_n) begin
    if (epoch_active && now_ps() - last_edge_ps > 2 * adc_ps) close_epoch();
    if (slot_queue.size() > 0) advance_model();
    if (!epoch_active && now_ps() - last_edge_ps > 6 * adc_ps)
      for (int lane = 0; lane < LANES; lane++)
        if (dac_data[lane] !== 8'h00) fail($sformatf("dac_data%0d is %02h with the schedule stopped", lane, dac_data[lane]));
  end

  // host link

  tfb_host_request send_queue [$];
  tfb_host_request awaiting [$];
  tfb_host_request discarded [$];
  longint discard_ps = 0;
  int host_low_cycles = 100;
  int request_count = 0;
  int responses_seen = 0;
  bit host_busy = 1'b0;

  task automatic host_sender();
    tfb_host_request request;
    int count;
    forever begin
      @(negedge host_clk);
      if (send_queue.size() == 0 || (!rst_n && !send_queue[0].send_in_reset)) begin
        host_low_cycles++;
        continue;
      end
      request = send_queue[0];
      if (now_ps() < request.start_ps || host_low_cycles < request.gap_cycles ||
          (request.obey_limit && awaiting.size() >= 4)) begin
        host_low_cycles++;
        continue;
      end
      void'(send_queue.pop_front());
      if (request.needs_decode) decode_request(request);
      host_busy = 1'b1;
      request.sent_ps = now_ps();
      if (request.response_expected) awaiting.push_back(request);
      if (request.is_break) fork_break_discard();
      count = request.pairs.size();
      for (int n = 0; n < count; n++) begin
        if (request.abort_on_reset && !rst_n) break;
        host_rx_frame = 1'b1;
        host_rxd = request.pairs[n];
        if (n < count - 1) @(negedge host_clk);
      end
      request.issue_ps = now_ps() + host_ps / 2;
      request.sent = 1'b1;
      foreach (request.accesses[n]) request.accesses[n].issue_ps = request.issue_ps;
      foreach (request.channel_events[n]) request.channel_events[n].issue_ps = request.issue_ps;
      foreach (request.lane_events[n]) request.lane_events[n].issue_ps = request.issue_ps;
      @(negedge host_clk);
      host_rx_frame = 1'b0;
      host_rxd = 2'b00;
      host_low_cycles = 1;
      host_busy = 1'b0;
      if (!request.response_expected) request.finished = 1'b1;
    end
  endtask

  // a break is detected 128 cycles after the frame rose; what was queued before it is lost
  task automatic fork_break_discard();
    tfb_host_request victims [$];
    foreach (awaiting[n]) victims.push_back(awaiting[n]);
    fork
      begin
        wait_ps(132 * host_ps);
        discard_requests(victims);
      end
    join_none
  endtask

  function automatic void discard_requests(tfb_host_request victims [$]);
    tfb_host_request kept [$];
    foreach (awaiting[n]) begin
      bit victim = 0;
      foreach (victims[m]) if (victims[m] == awaiting[n]) victim = 1;
      if (victim) begin
        discarded.push_back(awaiting[n]);
        awaiting[n].finished = 1'b1;
        if (awaiting[n].accesses.size() > 0 || awaiting[n].channel_events.size() > 0)
          bench_fail("a channel access was discarded by a break");
      end else begin
        kept.push_back(awaiting[n]);
      end
    end
    awaiting = kept;
    discard_ps = now_ps();
  endfunction

  // length of the frame on host_rx_frame as the chip samples it
  int receive_run = 0;
  always @(posedge host_clk) receive_run <= host_rx_frame ? receive_run + 1 : 0;

  task automatic host_receiver();
    bit [71:0] bits;
    int count;
    bit in_frame;
    longint frame_start;
    in_frame = 0;
    count = 0;
    bits = 0;
    frame_start = 0;
    forever begin
      @(negedge host_clk);
      if (!judging || !rst_n) begin
        in_frame = 0;
        continue;
      end
      if (host_tx_frame === 1'b1) begin
        // the chip sees host_rx_frame through its input registers, so its count of a long
        // frame trails the pins by a few cycles
        if (!in_frame && receive_run > 48)
          fail($sformatf("response started while a received frame was %0d cycles long", receive_run));
        if (!in_frame) begin
          in_frame = 1;
          count = 0;
          bits = 0;
          frame_start = now_ps() - host_ps / 2;
        end
        bits = {bits[69:0], host_txd};
        count++;
      end else if (in_frame) begin
        in_frame = 0;
        response_done(frame_start, count, bits);
      end
    end
  endtask

  function automatic void response_done(longint start, int count, bit [71:0] bits);
    tfb_host_request request;
    responses_seen++;
    if (count != 36) begin
      fail($sformatf("response frame of %0d cycles", count));
      return;
    end
    if (discarded.size() > 0 && start < discard_ps) begin
      request = discarded.pop_front();
      finish_request(request, start, bits);
      return;
    end
    if (start < discard_ps) return;
    if (awaiting.size() == 0) begin
      fail($sformatf("response %016h status %02h with no request waiting", bits[63:0], bits[71:64]));
      return;
    end
    request = awaiting.pop_front();
    finish_request(request, start, bits);
  endfunction

  function automatic void finish_request(tfb_host_request request, longint start, bit [71:0] bits);
    request.status = bits[71:64];
    request.rdata = bits[63:0];
    request.answer_ps = start;
    if (start - request.issue_ps > 200 * host_ps)
      $display("NOTE %0t: %s answered %0d host cycles after its last bit", $time, request.label, (start - request.issue_ps) / host_ps);
    request.answered = 1'b1;
    request.finished = 1'b1;
    if (request.status > 2 || !request.allowed_status[request.status])
      fail($sformatf("%s: status %02h, allowed mask %0h", request.label, request.status, request.allowed_status));
    else if (request.status != 0 && request.rdata != 0)
      fail($sformatf("%s: status %02h with data %016h", request.label, request.status, request.rdata));
    else if (request.status == 0 && request.check_data &&
             ((request.rdata ^ request.expect_data) & request.expect_mask) != 0 &&
             !(request.two_values && ((request.rdata ^ request.expect_other) & request.expect_mask) == 0))
      fail($sformatf("%s: read %016h, expected %016h under %016h", request.label, request.rdata,
                     request.expect_data, request.expect_mask));
    foreach (request.accesses[n]) begin
      request.accesses[n].answered = 1'b1;
      request.accesses[n].answer_ps = start;
      request.accesses[n].issue_ps = request.issue_ps;
      request.accesses[n].rdata = request.rdata;
      if (request.status != 0) request.accesses[n].void_access = 1'b1;
    end
    foreach (request.channel_events[n]) begin
      request.channel_events[n].answered = 1'b1;
      request.channel_events[n].answer_ps = start;
      request.channel_events[n].issue_ps = request.issue_ps;
    end
    foreach (request.lane_events[n]) begin
      request.lane_events[n].answered = 1'b1;
      request.lane_events[n].answer_ps = start;
      request.lane_events[n].issue_ps = request.issue_ps;
    end
    if (request.capture_arm && request.status == 0) capture_armed(request);
    if (request.oscillator_write) osc_write_ps = start;
  endfunction

  // request decoding as the interface manual gives it

  function automatic bit [15:0] channel_address(int channel, int offset);
    return 16'h8000 + 16'(channel) * 16'h1000 + 16'(offset);
  endfunction

  function automatic void test_expect(tfb_host_request request, bit [63:0] value, bit [63:0] mask);
    request.test_check = 1'b1;
    request.test_data = value;
    request.test_mask = mask;
  endfunction

  function automatic void expect_read(tfb_host_request request, bit [63:0] value, bit [63:0] mask);
    request.check_data = 1'b1;
    request.expect_data = value;
    request.expect_mask = mask;
  endfunction

  function automatic void channel_config_event(int channel, tfb_host_request request);
    tfb_channel_event channel_event = new();
    channel_event.kind = EVENT_CONFIG;
    channel_event.cfg = shadow_cfg[channel].copy();
    channel_event.issue_ps = FOREVER_PS;
    channel_event.effect_ps = 4 * core_ps;
    channel_model[channel].add_event(channel_event);
    request.channel_events.push_back(channel_event);
  endfunction

  function automatic void decode_top(tfb_host_request request, bit write, int register, bit [63:0] data);
    if (register > 8) begin
      request.allowed_status = 2;
      return;
    end
    if (write && (register == 0 || register == 3)) begin
      request.allowed_status = 2;
      return;
    end
    request.allowed_status = 1;
    if (!write) begin
      case (register)
        0: if (taps_known) expect_read(request, 64'h54464200 + 64'(taps), '1);
        1: expect_read(request, 64'(control_shadow), '1);
        2: expect_read(request, 0, '1);
        4: expect_read(request, 64'(osc_increment_shadow), '1);
        6: expect_read(request, 64'(shadow_cfg[0].step_floor), '1);
        7: expect_read(request, {51'd0, 5'(shadow_cfg[0].step_max), 3'd0, 5'(shadow_cfg[0].step_min)}, '1);
        8: begin
          bit [63:0] bases = 0;
          for (int n = 0; n < LANES; n++) bases[8 * n +: 5] = 5'(shadow_cfg[n].step_base);
          expect_read(request, bases, '1);
        end
        default: ;
      endcase
      return;
    end
    case (register)
      1: begin
        bit [11:0] next = data[11:0] & 12'hf0f;
        for (int n = 0; n < LANES; n++) begin
          if (next[n] != control_shadow[n]) begin
            tfb_lane_event lane_event = new(next[n]);
            lane_event.issue_ps = FOREVER_PS;
            lane_events[n].push_back(lane_event);
            request.lane_events.push_back(lane_event);
          end
          if (next[8 + n] && !control_shadow[8 + n]) begin
            tfb_channel_event channel_event = new();
            tfb_config fresh = new();
            channel_event.kind = EVENT_PARTITION_RESET;
            channel_event.issue_ps = FOREVER_PS;
            channel_event.effect_ps = 16 * core_ps;
            channel_model[n].add_event(channel_event);
            request.channel_events.push_back(channel_event);
            fresh.step_base = shadow_cfg[n].step_base;
            fresh.step_floor = shadow_cfg[n].step_floor;
            fresh.step_min = shadow_cfg[n].step_min;
            fresh.step_max = shadow_cfg[n].step_max;
            shadow_cfg[n] = fresh;
          end
        end
        control_shadow = next;
      end
      2: begin
        if (data[1]) request.capture_arm = 1'b1;
      end
      4, 5: begin
        // rewriting the increment with its own value leaves the oscillator where it is
        if (register == 5 || data[31:0] != osc_increment_shadow) begin
          osc_write_ps = FOREVER_PS;
          request.oscillator_write = 1'b1;
          if (epoch_active) epoch_osc_known = 1'b0;
        end
        if (register == 4) osc_increment_shadow = data[31:0];
      end
      6, 7, 8: begin
        for (int n = 0; n < LANES; n++) begin
          if (register == 6) shadow_cfg[n].step_floor = longint'(data[24:0]);
          if (register == 7) begin
            shadow_cfg[n].step_min = int'(data[4:0]);
            shadow_cfg[n].step_max = int'(data[12:8]);
          end
          if (register == 8) shadow_cfg[n].step_base = int'(data[8 * n +: 5]);
          channel_config_event(n, request);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void decode_channel(tfb_host_request request, bit write, int channel, int offset, bit [63:0] data);
    bit valid_offset = offset <= 4 || (offset >= 12'h200 && offset <= 12'h7ff);
    if (control_shadow[8 + channel]) begin
      request.allowed_status = valid_offset ? 4 : 6;
      return;
    end
    if (!valid_offset || (write && offset == 4)) begin
      request.allowed_status = 2;
      return;
    end
    request.allowed_status = 1;
    if (offset <= 4) begin
      if (!write) begin
        case (offset)
          0: expect_read(request, 64'(shadow_cfg[channel].enable), '1);
          1: expect_read(request, {48'd0, 16'(shadow_cfg[channel].gain)}, '1);
          2: expect_read(request, {48'd0, 16'(shadow_cfg[channel].exc_amp)}, '1);
          3: expect_read(request, {60'd0, 4'(shadow_cfg[channel].leak_field)}, '1);
          default: ;
        endcase
        return;
      end
      case (offset)
        0: begin
          if (data[0] && !shadow_cfg[channel].enable) begin
            enable_ever[channel] = 1'b1;
            enable_issue_ps[channel] = now_ps();
          end
          shadow_cfg[channel].enable = data[0];
        end
        1: shadow_cfg[channel].gain = sign_extend(data, 16);
        2: shadow_cfg[channel].exc_amp = sign_extend(data, 16);
        default: shadow_cfg[channel].leak_field = int'(data[3:0]);
      endcase
      channel_config_event(channel, request);
      return;
    end
    begin
      tfb_access access = new();
      access.bunch = offset & 12'h1ff;
      access.region = offset < 12'h400 ? WORD_HISTORY : (offset < 12'h600 ? WORD_COEFFICIENT : WORD_ESTIMATOR);
      access.write = write;
      access.wdata = data;
      access.issue_ps = FOREVER_PS;
      channel_model[channel].add_access(access);
      request.accesses.push_back(access);
    end
  endfunction

  function automatic tfb_host_request make_request(bit write, bit [15:0] address, bit [63:0] data);
    tfb_host_request request = new();
    request_count++;
    request.id = request_count;
    request.needs_decode = 1'b1;
    request.write = write;
    request.address = address;
    request.wdata = data;
    request.label = $sformatf("%s %04h", write ? "write" : "read", address);
    return request;
  endfunction

  // requests are decoded in the order they leave, against the register view at that time
  function automatic void decode_request(tfb_host_request request);
    bit write = request.write;
    bit [15:0] address = request.address;
    bit [63:0] data = request.wdata;
    if (write) request.set_bits({40'd0, 8'h02, address, data}, 88);
    else request.set_bits({104'd0, 8'h01, address}, 24);
    if (address <= 16'h00ff) begin
      decode_top(request, write, int'(address[7:0]), data);
    end else if (address >= 16'h1000 && address <= 16'h11ff) begin
      request.allowed_status = 1;
      if (write) begin
        table_sin[address[8:0]] = sign_extend(data, 16);
        table_cos[address[8:0]] = sign_extend(data >> 16, 16);
        table_known[address[8:0]] = 1'b1;
      end else if (table_known[address[8:0]]) begin
        expect_read(request, {32'd0, 16'(table_cos[address[8:0]]), 16'(table_sin[address[8:0]])}, '1);
      end
    end else if ((address >= 16'h2000 && address <= 16'h21ff) || (address >= 16'h3000 && address <= 16'h31ff)) begin
      request.allowed_status = write ? 2 : 1;
    end else if (address >= 16'h8000 && address <= 16'hbfff) begin
      decode_channel(request, write, int'(address[13:12]), int'(address[11:0]), data);
    end else begin
      request.allowed_status = 2;
    end
    if (request.test_check) begin
      request.check_data = 1'b1;
      request.expect_data = request.test_data;
      request.expect_mask = request.test_mask;
    end
  endfunction

  function automatic tfb_host_request make_frame(bit [127:0] value, int cycles, string label);
    tfb_host_request request = new();
    request_count++;
    request.id = request_count;
    request.set_bits(value, 2 * cycles);
    request.label = label;
    request.allowed_status = 2;
    return request;
  endfunction

  function automatic tfb_host_request make_break(int cycles);
    tfb_host_request request = new();
    request_count++;
    request.id = request_count;
    for (int n = 0; n < cycles; n++) request.pairs.push_back(2'(random64()));
    request.is_break = 1'b1;
    request.response_expected = 1'b0;
    request.obey_limit = 1'b0;
    request.label = "break";
    return request;
  endfunction

  task automatic host_send(tfb_host_request request);
    send_queue.push_back(request);
  endtask

  task automatic host_wait(tfb_host_request request);
    longint limit = now_ps() + 400 * host_ps + 45 * host_ps * longint'(send_queue.size() + awaiting.size());
    while (!request.finished && now_ps() < limit) @(negedge host_clk);
    if (!request.finished)
      fail($sformatf("%s: no response (sent %0d at %0d ps, %0d queued, %0d unanswered)", request.label,
                     request.sent, request.sent_ps, send_queue.size(), awaiting.size()));
  endtask

  task automatic host_write(bit [15:0] address, bit [63:0] data);
    tfb_host_request request = make_request(1, address, data);
    host_send(request);
    host_wait(request);
  endtask

  task automatic host_write_nb(bit [15:0] address, bit [63:0] data);
    host_send(make_request(1, address, data));
  endtask

  task automatic host_read(bit [15:0] address, output bit [63:0] data, output bit [7:0] status);
    tfb_host_request request = make_request(0, address, 0);
    host_send(request);
    host_wait(request);
    data = request.rdata;
    status = request.status;
  endtask

  task automatic host_read_nb(bit [15:0] address);
    host_send(make_request(0, address, 0));
  endtask

  task automatic host_idle();
    longint limit = now_ps() + 2000 * host_ps + 45 * host_ps * longint'(send_queue.size());
    while ((send_queue.size() > 0 || awaiting.size() > 0 || host_busy) && now_ps() < limit) @(negedge host_clk);
    if (send_queue.size() > 0 || awaiting.size() > 0) begin
      fail($sformatf("host link stalled with %0d queued and %0d unanswered", send_queue.size(), awaiting.size()));
      foreach (awaiting[n]) awaiting[n].finished = 1'b1;
      awaiting.delete();
      send_queue.delete();
    end
  endtask

  // an optional response: a request that may be refused while the link leaves reset
  task automatic host_wait_optional(tfb_host_request request, int cycles);
    longint limit = now_ps() + longint'(cycles) * host_ps;
    while (!request.finished && now_ps() < limit) @(negedge host_clk);
    if (!request.answered) begin
      tfb_host_request kept [$];
      foreach (awaiting[n]) if (awaiting[n] != request) kept.push_back(awaiting[n]);
      awaiting = kept;
      request.finished = 1'b1;
      $display("NOTE %0t: %s was not answered", $time, request.label);
    end
  endtask

  task automatic check_status(bit [31:0] value, bit [31:0] mask, string label);
    tfb_host_request request = make_request(0, 16'h0003, 0);
    request.label = label;
    test_expect(request, 64'(value), 64'(mask));
    host_send(request);
    host_wait(request);
  endtask

  // capture

  function automatic void capture_armed(tfb_host_request request);
    for (int b = 0; b < 512; b++) capture_seen[b] = 1'b0;
    capture_place();
  endfunction

  // chip reset

  function automatic void reset_bookkeeping();
    foreach (awaiting[n]) begin
      awaiting[n].finished = 1'b1;
      discarded.push_back(awaiting[n]);
    end
    awaiting.delete();
    discard_ps = FOREVER_PS;
    for (int lane = 0; lane < LANES; lane++) begin
      channel_model[lane].drop_unanswered();
      channel_model[lane].power_up();
      shadow_cfg[lane] = new();
      enable_ever[lane] = 1'b0;
      lane_ready[lane] = 1'b0;
      lane_late[lane] = 1'b0;
      lane_maybe[lane] = 1'b0;
      lane_in_reset[lane] = 1'b0;
      lane_missing_run[lane] = 0;
      lane_rejoin_after_ps[lane] = 0;
      lane_release_issue_ps[lane] = 0;
      lane_events[lane].delete();
    end
    for (int address = 0; address < 512; address++) table_known[address] = 1'b0;
    control_shadow = 0;
    osc_increment_shadow = 0;
    osc_write_ps = 0;
    slot_queue.delete();
    epoch_active = 1'b0;
    epoch_discovered = 1'b0;
    plant_known = 1'b0;
    capture_first_slot = -1;
  endfunction

  task automatic chip_reset(longint low_ps);
    chip_reset_assert();
    wait_ps(low_ps);
    chip_reset_release();
  endtask

  task automatic chip_reset_assert();
    judging = 1'b0;
    rst_n = 1'b0;
    reset_bookkeeping();
  endtask

  task automatic chip_reset_release();
    rst_n = 1'b1;
    discard_ps = now_ps() + 4 * host_ps;
    while (discarded.size() > 0) void'(discarded.pop_front());
    wait_ps(8 * core_ps);
    judging = 1'b1;
  endtask

  // the host side leaves reset two host_clk edges after rst_n rises
  task automatic wait_link_ready();
    repeat (4) @(posedge host_clk);
  endtask

  task automatic read_id();
    bit [63:0] data;
    bit [7:0] status;
    host_read(16'h0000, data, status);
    if (status != 0 || data[31:8] != 24'h544642 || (data[7:0] != 3 && data[7:0] != 4))
      fail($sformatf("ID reads %016h status %02h", data, status));
    if (!taps_known) begin
      taps = int'(data[7:0]) == 3 ? 3 : 4;
      taps_known = 1'b1;
      for (int lane = 0; lane < LANES; lane++) channel_model[lane].taps = taps;
    end
  endtask

  // common steps of the tests

  function automatic bit [63:0] pack_taps(longint h0, longint h1, longint h2, longint h3);
    return {16'(h3), 16'(h2), 16'(h1), 16'(h0)};
  endfunction

  function automatic bit [63:0] pack_estimator(longint i_value, longint q_value, int step, int spare, int phase);
    return {8'(phase), 3'(spare), 5'(step), 24'(q_value), 24'(i_value)};
  endfunction

  task automatic write_bunch(int channel, int bunch, bit [7:0] flags, bit [63:0] coefficients,
                             bit with_estimator, bit [63:0] estimator);
    host_write_nb(channel_address(channel, 12'h200 + bunch), {flags, 56'd0});
    host_write_nb(channel_address(channel, 12'h400 + bunch), coefficients);
    if (with_estimator) host_write_nb(channel_address(channel, 12'h600 + bunch), estimator);
  endtask

  task automatic write_channel(int channel, longint gain, longint amplitude, int leak);
    host_write_nb(channel_address(channel, 1), {48'd0, 16'(gain)});
    host_write_nb(channel_address(channel, 2), {48'd0, 16'(amplitude)});
    host_write_nb(channel_address(channel, 3), 64'(leak));
  endtask

  // lands well inside a turn, away from every bunch-0 slot
  task automatic enable_channel(int channel, bit on);
    host_idle();
    wait_stream_bunch(60);
    host_write(channel_address(channel, 0), 64'(on));
  endtask

  // bulk transfers run host_clk at 100 MHz to keep the runs short; the link is asynchronous
  // to core_clk, and every protocol check runs at its 25 MHz. +host_fixed keeps 25 MHz
  // throughout, for a power run whose clocks must all run at their signed-off periods
  task automatic fast_host(bit on);
    host_idle();
    wait_ps(5 * host_ps);
    host_ps = on && !$test$plusargs("host_fixed") ? 10000 : 40000;
    wait_ps(5 * host_ps);
  endtask

  task automatic load_table();
    fast_host(1);
    for (int address = 0; address < 512; address++)
      host_write_nb(16'h1000 + 16'(address), {32'd0, 16'(cosine_value(address)), 16'(sine_value(address))});
    fast_host(0);
  endtask

  task automatic wait_turns(real turns);
    wait_ps(longint'(turns * 512.0) * adc_ps);
  endtask

  task automatic wait_discovery(real turns, output bit found);
    longint limit = now_ps() + longint'(turns * 512.0) * adc_ps;
    while (!epoch_discovered && now_ps() < limit) wait_ps(adc_ps);
    found = epoch_discovered;
  endtask

  task automatic expect_discovery(real turns, string label);
    bit found;
    wait_discovery(turns, found);
    if (!found) fail($sformatf("%s: no running kick within %0.1f turns", label, turns));
  endtask

  // after a realignment: the next schedule's first running kick
  task automatic expect_new_discovery(int earlier, real turns, string label);
    longint limit = now_ps() + longint'(turns * 512.0) * adc_ps;
    while (discoveries <= earlier && now_ps() < limit) wait_ps(adc_ps);
    if (discoveries <= earlier) fail($sformatf("%s: no running kick within %0.1f turns", label, turns));
  endtask

  // time of the next dac_clk falling edge that carries the kick of this bunch
  function automatic longint next_kick_ps(int bunch, longint lead_slots);
    longint slot = last_slot_pushed + lead_slots;
    longint t;
    while (slot % 512 != bunch) slot++;
    t = last_edge_ps + (slot - last_slot_pushed) * adc_ps;
    return t;
  endfunction

  // a standard set of bunches: bunch 0 marks the schedule, the others run fir and lms
  task automatic configure_channel_set(int channel, int count, int step);
    write_bunch(channel, 0, 8'h01, pack_taps(16384, 0, 0, 0), 1, pack_estimator(0, 0, step, 0, 0));
    for (int n = 1; n < count; n++) begin
      int bunch = n * (512 / count) + channel;
      write_bunch(channel, bunch, standard_flags,
                  pack_taps(random_int(8000, 20000), random_int(-6000, 6000), random_int(-6000, 6000), random_int(-4000, 4000)),
                  1, pack_estimator(random_int(-100000, 100000), random_int(-100000, 100000), step, 0, 0));
    end
  endtask

  function automatic int set_bunch(int channel, int count, int n);
    return n == 0 ? 0 : n * (512 / count) + channel;
  endfunction

  bit [7:0] standard_flags = 8'h05;
  longint standard_amplitude = 0;

  task automatic start_standard(int count);
    for (int channel = 0; channel < LANES; channel++) begin
      write_channel(channel, 4096 - 1024 * channel, standard_amplitude, 2);
      configure_channel_set(channel, count, 16);
    end
    host_idle();
    for (int channel = 0; channel < LANES; channel++) begin
      discovery_channel[channel] = 1'b1;
      enable_channel(channel, 1);
    end
    expect_discovery(8.0, "standard start");
  endtask

  // the chip is held in reset from the first ps, before any clock edge, so that no flop
  // runs from its random start
  task automatic begin_run();
    chip_reset_assert();
    start_lanes(4'hf);
    wait_ps(2 * adc_ps + 160000);
    chip_reset_release();
    wait_link_ready();
    read_id();
  endtask

  function automatic void print_model_statistics();
    for (int lane = 0; lane < LANES; lane++)
      $display("model ch%0d: %0d kicks checked (%0d nonzero), %0d not predicted, %0d reads checked, %0d accesses next to their slot, %0d running slots, at most %0d outcomes, %0d late steps read",
               lane, channel_model[lane].kicks_checked, channel_model[lane].kicks_nonzero, channel_model[lane].kicks_unchecked,
               channel_model[lane].reads_checked, channel_model[lane].accesses_in_flight, channel_model[lane].running_slots,
               channel_model[lane].widest, channel_model[lane].late_reads);
  endfunction

  task automatic finish_run();
    int errors;
    host_idle();
    if (epoch_discovered) wait_turns(1.1);
    else wait_ps(64 * core_ps);
    for (int lane = 0; lane < LANES; lane++) channel_model[lane].flush();
    print_model_statistics();
    dac_hold_summary();
    errors = tb_errors + tb_bench_errors;
    for (int lane = 0; lane < LANES; lane++) errors = errors + channel_model[lane].errors + channel_model[lane].bench_errors;
    $display("test %s: %0d errors, %0d requests, %0d responses, %0d schedule epochs, %0d discovered",
             test_name, errors, request_count, responses_seen, epoch_count, discoveries);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // workload: every bunch of every channel, with lms, identification and excitation

  task automatic test_workload();
    bit [63:0] bases = 0;
    longint power_from;
    longint worst;
    for (int lane = 0; lane < LANES; lane++) adc_phase_ps[lane] = 5000 + 1300 * lane;
    for (int lane = 0; lane < LANES; lane++)
      for (int bunch = 0; bunch < 512; bunch++) begin
        position_amplitude[lane][bunch] = random_int(300, 8191);
        // tiny positions with the smallest step shifts keep the lowest product bits in the taps
        if (bunch % 64 == 17) position_amplitude[lane][bunch] = 3;
        if (bunch % 8 == 3) begin
          plant_gain[lane][bunch] = random_int(1500, 6000);
          plant_angle[lane][bunch] = random_int(0, 511);
          position_amplitude[lane][bunch] = 200;
        end
      end
    begin_run();

    fast_host(1);
    host_write_nb(16'h0004, 64'd838861);
    host_write_nb(16'h0006, 64'd4096);
    host_write_nb(16'h0007, {51'd0, 5'd24, 3'd0, 5'd4});
    for (int channel = 0; channel < LANES; channel++) bases[8 * channel +: 5] = 5'(random_int(10, 20));
    host_write_nb(16'h0008, bases);
    for (int address = 0; address < 512; address++)
      host_write_nb(16'h1000 + 16'(address), {32'd0, 16'(cosine_value(address)), 16'(sine_value(address))});
    // leak fields at and beyond both ends of the 1..9 range; only channel 0 reaches age 2 here
    write_channel(0, 4096, 12000, 0);
    write_channel(1, 3000, -9000, 10);
    write_channel(2, 6000, 12000, 15);
    write_channel(3, -4096, 16000, 9);
    // every bunch that is not excited updates its taps from a known step, so that a step
    // written to a bunch that the sweep did not offer shows in its kicks
    for (int channel = 0; channel < LANES; channel++)
      for (int bunch = 0; bunch < 512; bunch++) begin
        bit fb = bunch == 0 || bunch % 16 != 15;
        bit exc = bunch != 0 && bunch % 8 == 3;
        bit lms = bunch != 0 && !exc;
        bit [63:0] taps_word = bunch == 0 ? pack_taps(16384, 0, 0, 0) :
          pack_taps(random_int(-24000, 24000), random_int(-8000, 8000), random_int(-8000, 8000), random_int(-8000, 8000));
        int step = bunch % 64 == 17 ? bunch / 64 % 3 : (lms ? random_int(13, 20) : random_int(0, 31));
        write_bunch(channel, bunch, {5'd0, lms, exc, fb}, taps_word, exc || lms,
                    pack_estimator(random_int(-1000000, 1000000), random_int(-1000000, 1000000), step,
                                   random_int(0, 7), random_int(0, 255)));
      end
    fast_host(0);

    for (int channel = 0; channel < LANES; channel++) begin
      discovery_channel[channel] = 1'b1;
      enable_channel(channel, 1);
    end
    expect_discovery(8.0, "workload");
    power_from = now_ps();
    measure_from_slot = last_slot_pushed + 512;
    measure_to_slot = measure_from_slot + 4 * 512;
    for (int lane = 0; lane < LANES; lane++) measure_matched[lane] = 0;
    measure_slots = 0;
    wait_turns(5.2);
    check_status(32'h0000100f, 32'h0000ffff, "status after the workload");
    for (int channel = 0; channel < LANES; channel++)
      for (int n = 0; n < 8; n++) begin
        host_read_nb(channel_address(channel, 12'h600 + 3 + 64 * n));
        host_read_nb(channel_address(channel, 12'h400 + 17 + 64 * n));
      end
    host_idle();
    worst = measure_matched[0];
    for (int lane = 1; lane < LANES; lane++) if (measure_matched[lane] < worst) worst = measure_matched[lane];
    if (measure_slots != 4 * 512) fail($sformatf("workload measured %0d slots", measure_slots));
    for (int lane = 0; lane < LANES; lane++)
      $display("workload ch%0d: %0d kicks matched in %0d bunch clocks", lane, measure_matched[lane], measure_slots);
    $display("FIGURE kicks_per_bunch_clock %0.4f", measure_slots == 0 ? 0.0 : real'(worst) / real'(measure_slots));
    $display("FIGURE power_from_ns %0d", power_from / 1000);
    $display("FIGURE power_to_ns %0d", now_ps() / 1000);

    // host reads of channel 0's estimates and flags meet the sweep's reads of the same memories
    // and move it within the slot; a sweep that then judged one bunch by another's flags would
    // step a bunch that it never offered
    fast_host(1);
    for (int n = 0; n < 64; n++) begin
      host_read_nb(channel_address(0, 12'h600 + 7 * n));
      host_read_nb(channel_address(0, 12'h200 + 3 + 8 * n));
    end
    fast_host(0);
    wait_turns(1.5);

    // every channel takes each of the four leak fields in turn; the floor holds off step
    // writes, because the age of a bunch excited under another leak is not modelled
    host_write(16'h0006, 64'h1ffffff);
    for (int turn = 1; turn < 4; turn++) begin
      int leak_fields [4] = '{0, 10, 15, 9};
      for (int channel = 0; channel < LANES; channel++)
        host_write_nb(channel_address(channel, 3), 64'(leak_fields[(channel + turn) % 4]));
      host_idle();
      wait_turns(1.5);
      fast_host(1);
      for (int channel = 0; channel < LANES; channel++)
        for (int n = 0; n < 8; n++) host_read_nb(channel_address(channel, 12'h600 + 3 + 64 * n));
      fast_host(0);
    end
    finish_run();
  endtask

  // latency: adc phase swept over a bunch period, two resets at each phase

  task automatic latency_point(longint phase, longint skew [LANES], int rep, output longint latency [LANES], output bit found);
    longint release_ps;
    longint index;
    // the adc clocks move while the chip is held in reset
    chip_reset_assert();
    stop_lanes(4'hf);
    for (int lane = 0; lane < LANES; lane++) adc_phase_ps[lane] = phase + skew[lane];
    start_lanes(4'hf);
    // release the reset a few words before a turn marker, at a sub-cycle offset that differs per reset
    index = stream_index(now_ps() + 400000) + 1;
    while (index % 512 != 500) index++;
    release_ps = grid_rise(0, index) + (rep == 0 ? 0 : 12600 + 1300);
    wait_until_ps(release_ps);
    chip_reset_release();
    wait_link_ready();
    for (int channel = 0; channel < LANES; channel++) begin
      discovery_channel[channel] = 1'b1;
      host_write_nb(channel_address(channel, 0), 64'd1);
    end
    for (int channel = 0; channel < LANES; channel++) begin
      host_write_nb(channel_address(channel, 1), 64'd4096);
      host_write_nb(channel_address(channel, 12'h200), {8'h01, 56'd0});
      host_write_nb(channel_address(channel, 12'h400), pack_taps(16384, 0, 0, 0));
    end
    host_idle();
    wait_discovery(9.0, found);
    latency = discovery_latency_ps;
    if (!found) begin
      fail($sformatf("latency at phase %0d ps: no kick", phase));
      return;
    end
    for (int lane = 0; lane < LANES; lane++)
      if (edge_kick[(epoch_lead + discovery_k - epoch_k_base) % EDGES][lane] == 0)
        fail($sformatf("phase %0d ps: channel %0d bunch 0 kick not on the common dac_clk edge", phase, lane));
    // the latest lane's word reaches the pins exactly 18 core cycles plus d after its falling
    // edge, d being the wait from its buffer write to the next core_clk rising edge
    begin
      longint latest_fall = 0;
      longint write_ps;
      longint offset;
      longint expected;
      for (int lane = 0; lane < LANES; lane++)
        if (discovery_edge_ps - latency[lane] > latest_fall) latest_fall = discovery_edge_ps - latency[lane];
      write_ps = latest_fall + 2 * core_ps;
      offset = (write_ps - core_ps / 2) % core_ps;
      expected = write_ps + (core_ps - offset) + 16 * core_ps;
      if (discovery_edge_ps != expected)
        fail($sformatf("phase %0d ps: kick high byte at %0d ps, 18T + d gives %0d ps", phase, discovery_edge_ps, expected));
    end
    // let the model judge the first running turn, and no word may be found missing
    check_status(32'h0000100f, 32'h000010ff, $sformatf("status at phase %0d ps", phase));
    wait_ps(3 * adc_ps);
    $display("latency phase %0d ps skew %0d/%0d/%0d/%0d rep %0d: %0d %0d %0d %0d ps (%0.3f cycles)", phase,
             skew[0], skew[1], skew[2], skew[3], rep, latency[0], latency[1], latency[2], latency[3],
             real'(latency[0]) / real'(core_ps));
  endtask

  task automatic test_latency();
    longint none [LANES] = '{default: 0};
    longint skew [LANES];
    longint first [LANES];
    longint second [LANES];
    longint phases [$];
    longint values [$];
    longint max_ps = 0;
    longint low = FOREVER_PS;
    longint high = 0;
    longint spread = 0;
    bit found;
    int coarse_count;

    for (int lane = 0; lane < LANES; lane++) adc_phase_ps[lane] = 0;
    begin_run();

    // coarse sweep, then bisection where the latency jumps by a core cycle
    for (longint phase = 0; phase < adc_ps - 500; phase += 1000) phases.push_back(phase);
    coarse_count = phases.size();
    for (int n = 0; n < phases.size(); n++) begin
      longint phase = phases[n];
      latency_point(phase, none, 0, first, found);
      if (!found) continue;
      latency_point(phase, none, 1, second, found);
      if (!found) continue;
      for (int lane = 0; lane < LANES; lane++) begin
        if (first[lane] != second[lane])
          fail($sformatf("phase %0d ps lane %0d: latency %0d ps after one reset, %0d ps after another", phase, lane, first[lane], second[lane]));
        if (first[lane] > max_ps) max_ps = first[lane];
        if (first[lane] < low) low = first[lane];
        if (first[lane] > high) high = first[lane];
        if (first[lane] - first[0] > spread) spread = first[lane] - first[0];
        if (first[0] - first[lane] > spread) spread = first[0] - first[lane];
      end
      values.push_back(first[0]);
      if (n == coarse_count - 1) begin
        // bisect each 1 ns step across which the latency rose instead of falling
        for (int m = 0; m + 1 < coarse_count; m++) begin
          if (values[m + 1] > values[m]) begin
            longint a = phases[m];
            longint b = phases[m + 1];
            longint value_a = values[m];
            for (int depth = 0; depth < 2; depth++) begin
              longint middle = (a + b) / 2;
              latency_point(middle, none, 0, first, found);
              if (!found) break;
              latency_point(middle, none, 1, second, found);
              if (!found) break;
              for (int lane = 0; lane < LANES; lane++) begin
                if (first[lane] != second[lane])
                  fail($sformatf("phase %0d ps lane %0d: latency %0d ps after one reset, %0d ps after another", middle, lane, first[lane], second[lane]));
                if (first[lane] > max_ps) max_ps = first[lane];
                if (first[lane] < low) low = first[lane];
                if (first[lane] > high) high = first[lane];
                if (first[lane] - first[0] > spread) spread = first[lane] - first[0];
                if (first[0] - first[lane] > spread) spread = first[0] - first[lane];
              end
              if (first[0] > value_a) b = middle;
              else begin
                a = middle;
                value_a = first[0];
              end
            end
            $display("latency jump between %0d and %0d ps of adc phase", a, b);
          end
        end
      end
    end
    if (high - low > core_ps)
      fail($sformatf("latency spans %0d to %0d ps over the sweep, more than one core cycle", low, high));

    // lanes skewed by up to one core cycle: kicks still leave on one dac_clk edge
    for (int n = 0; n < 4; n++) begin
      for (int lane = 0; lane < LANES; lane++) skew[lane] = ((lane + n) % 4) * core_ps / 3;
      latency_point(500 + n * 8600, skew, n % 2, first, found);
      for (int lane = 0; lane < LANES; lane++) if (found && first[lane] > max_ps) max_ps = first[lane];
    end

    $display("latency over the sweep: %0d to %0d ps at a common phase", low, high);
    $display("FIGURE latency_max_cycles %0.3f", real'(max_ps) / real'(core_ps));
    $display("FIGURE latency_spread_ns %0.3f", real'(spread) / 1000.0);
    if (real'(max_ps) / real'(core_ps) > 24.0) fail($sformatf("latency %0d ps exceeds 24 core cycles", max_ps));
    finish_run();
  endtask

  // host access: every region, bad requests, flow control, partition reset, breaks, collisions

  task automatic expect_request(bit write, bit [15:0] address, bit [63:0] data, int allowed, string label);
    tfb_host_request request = make_request(write, address, data);
    request.label = label;
    host_send(request);
    host_wait(request);
    if (allowed >= 0 && request.allowed_status != allowed)
      bench_fail($sformatf("%s: decoder expects status mask %0h, test %0h", label, request.allowed_status, allowed));
  endtask

  task automatic host_regions();
    bit [63:0] data;
    bit [7:0] status;
    bit [15:0] outside [15] = '{16'h0100, 16'h0fff, 16'h1200, 16'h1fff, 16'h2200, 16'h3200, 16'h4000, 16'h7fff,
                                16'hc000, 16'hffff, 16'h8005, 16'h81ff, 16'h8800, 16'h9fff, 16'hbc00};
    // every register, both ways
    for (int register = 0; register <= 8; register++) host_read_nb(16'(register));
    host_write_nb(16'h0005, 64'h0000_0000_1234_5678);
    host_write_nb(16'h0006, '1);
    host_write_nb(16'h0007, '1);
    host_write_nb(16'h0008, '1);
    for (int register = 6; register <= 8; register++) host_read_nb(16'(register));
    host_write_nb(16'h0006, 64'h1ffffff);
    host_write_nb(16'h0007, {51'd0, 5'd31, 3'd0, 5'd0});
    host_write_nb(16'h0008, 64'h10101010);
    host_write_nb(16'h0004, '1);
    host_read_nb(16'h0004);
    host_write_nb(16'h0004, 64'd0);
    for (int channel = 0; channel < LANES; channel++) begin
      for (int offset = 0; offset <= 4; offset++) host_read_nb(channel_address(channel, offset));
      host_read_nb(channel_address(channel, 12'h200 + 7));
      host_read_nb(channel_address(channel, 12'h400 + 7));
      host_read_nb(channel_address(channel, 12'h600 + 7));
      host_read_nb(channel_address(channel, 12'h3ff));
      host_read_nb(channel_address(channel, 12'h5ff));
      host_read_nb(channel_address(channel, 12'h7ff));
    end
    // registers of every idle channel, written with every bit set and with a zero leak
    for (int channel = 0; channel < LANES; channel++) begin
      host_write_nb(channel_address(channel, 1), '1);
      host_write_nb(channel_address(channel, 2), '1);
      host_write_nb(channel_address(channel, 3), '1);
      for (int offset = 1; offset <= 3; offset++) host_read_nb(channel_address(channel, offset));
      host_write_nb(channel_address(channel, 3), 64'h0);
      host_read_nb(channel_address(channel, 3));
      write_channel(channel, 4096 - 1024 * channel, 0, 2);
    end
    host_write_nb(16'h1005, 64'hffff_ffff_1234_abcd);
    host_read_nb(16'h1005);
    host_write_nb(16'h11ff, 64'h0000_0000_7fff_8000);
    host_read_nb(16'h11ff);
    host_read_nb(16'h2000);
    host_read_nb(16'h21ff);
    host_read_nb(16'h3000);
    host_read_nb(16'h31ff);
    host_idle();
    host_read(16'h0005, data, status);
    if (status != 0) fail("OSC_PHASE read failed");

    // writes to read-only targets change nothing
    expect_request(1, 16'h0000, '1, 2, "write ID");
    expect_request(1, 16'h0003, '1, 2, "write STATUS");
    expect_request(1, channel_address(2, 4), '1, 2, "write CH_STATUS");
    expect_request(1, 16'h2003, '1, 2, "write ADC capture");
    expect_request(1, 16'h3003, '1, 2, "write kick capture");
    read_id();
    expect_request(0, 16'h0002, 0, 1, "read COMMAND");

    // addresses outside the map
    foreach (outside[n]) begin
      expect_request(0, outside[n], 0, 2, $sformatf("read %04h", outside[n]));
      expect_request(1, outside[n], 64'h5555, 2, $sformatf("write %04h", outside[n]));
    end
    expect_request(0, 16'h0009, 0, 2, "read unlisted register 0009");
    expect_request(1, 16'h0009, 64'h1, 2, "write unlisted register 0009");
    expect_request(0, 16'h00ff, 0, 2, "read unlisted register 00ff");
    read_id();
  endtask

  // the first cycles of a packet, padded with zeros
  function automatic tfb_host_request make_cut_frame(bit [87:0] packet, int packet_cycles, int cycles, string label);
    tfb_host_request request = make_frame(0, 1, label);
    request.pairs.delete();
    for (int n = 0; n < cycles; n++)
      request.pairs.push_back(n < packet_cycles ? packet[2 * (packet_cycles - 1 - n) +: 2] : 2'b00);
    return request;
  endfunction

  task automatic host_bad_frames();
    tfb_host_request request;
    int lengths [8] = '{1, 2, 11, 13, 43, 45, 100, 127};
    bit [7:0] opcodes [4] = '{8'h00, 8'h03, 8'h80, 8'hff};
    foreach (lengths[n]) begin
      request = make_cut_frame({64'd0, 8'h01, 16'h0000}, 12, lengths[n], $sformatf("frame of %0d cycles", lengths[n]));
      host_send(request);
      host_wait(request);
    end
    foreach (opcodes[n]) begin
      request = make_cut_frame({64'd0, opcodes[n], 16'h0000}, 12, 12, $sformatf("opcode %02h", opcodes[n]));
      host_send(request);
      host_wait(request);
      request = make_cut_frame({opcodes[n], 16'h0004, 64'h1}, 44, 44, $sformatf("long opcode %02h", opcodes[n]));
      host_send(request);
      host_wait(request);
    end
    request = make_cut_frame({8'h01, 16'h0004, 64'h1}, 44, 44, "read opcode in a write frame");
    host_send(request);
    host_wait(request);
    request = make_cut_frame({64'd0, 8'h02, 16'h0004}, 12, 12, "write opcode in a read frame");
    host_send(request);
    host_wait(request);
    read_id();
  endtask

  // a host that keeps four requests open and sends a fifth loses the fifth
  task automatic host_overflow();
    tfb_host_request requests [6];
    longint response_end;
    host_idle();
    check_status(32'h0, 32'h8000, "overflow clear");
    for (int n = 0; n < 6; n++) begin
      requests[n] = make_request(0, 16'h0000, 0);
      requests[n].obey_limit = 1'b0;
      requests[n].label = $sformatf("burst read %0d", n);
      if (n == 5) requests[n].response_expected = 1'b0;
      host_send(requests[n]);
    end
    host_idle();
    // the sixth must arrive with four unanswered, by a margin of a few cycles either way
    response_end = requests[1].answer_ps + 36 * host_ps;
    if (!(requests[0].answer_ps + 36 * host_ps + 3 * host_ps < requests[4].issue_ps))
      bench_fail("fifth burst request did not arrive after the first answer");
    if (!(requests[5].issue_ps + 3 * host_ps < response_end))
      bench_fail("sixth burst request did not arrive before the second answer ended");
    check_status(32'h8000, 32'h8000, "request_overflow after a fifth request");
    host_write(16'h0002, 64'h4);
    check_status(32'h0, 32'h8000, "request_overflow after clear_status");

    // eight one-cycle frames, the shortest requests at the shortest spacing: four are
    // answered with status 01 and the last four are lost
    begin
      tfb_host_request burst [8];
      for (int n = 0; n < 8; n++) begin
        burst[n] = make_cut_frame(0, 1, 1, $sformatf("one-cycle frame %0d", n));
        burst[n].obey_limit = 1'b0;
        if (n >= 4) burst[n].response_expected = 1'b0;
        host_send(burst[n]);
      end
      host_idle();
      if (burst[7].issue_ps - burst[0].issue_ps != 14 * host_ps)
        bench_fail($sformatf("one-cycle frames spread over %0d ps", burst[7].issue_ps - burst[0].issue_ps));
      if (!(burst[7].issue_ps + 3 * host_ps < burst[0].answer_ps + 35 * host_ps))
        bench_fail("eighth one-cycle frame did not arrive before the first answer ended");
      check_status(32'h8000, 32'h8000, "request_overflow after four lost one-cycle frames");
      host_write(16'h0002, 64'h4);
      check_status(32'h0, 32'h8000, "request_overflow cleared after the one-cycle frames");
    end

    // four one-cycle frames, then a fifth whose only cycle is sampled 2 cycles after the
    // last cycle of the first answer (answered, nothing set) or 6 cycles before it (lost);
    // the margins cover the input registers
    for (int late = 1; late >= 0; late--) begin
      tfb_host_request first [4];
      tfb_host_request fifth;
      longint last_cycle_ps;
      longint offset = late ? 2 : -6;
      host_idle();
      for (int n = 0; n < 4; n++) begin
        first[n] = make_cut_frame(0, 1, 1, $sformatf("one-cycle frame %0d before a fifth", n));
        first[n].obey_limit = 1'b0;
        host_send(first[n]);
      end
      wait (host_tx_frame === 1'b1);
      last_cycle_ps = now_ps() + 35 * host_ps;
      fifth = make_cut_frame(0, 1, 1, $sformatf("fifth frame %0d cycles from the last answer cycle", offset));
      fifth.obey_limit = 1'b0;
      fifth.response_expected = late;
      fifth.start_ps = last_cycle_ps + offset * host_ps - host_ps / 2;
      host_send(fifth);
      host_idle();
      if (fifth.issue_ps != last_cycle_ps + offset * host_ps || first[0].answer_ps + 35 * host_ps != last_cycle_ps)
        bench_fail($sformatf("fifth frame sampled at %0d ps, aimed at %0d ps", fifth.issue_ps, last_cycle_ps + offset * host_ps));
      if (late) begin
        check_status(32'h0, 32'h8000, "request_overflow after a fifth request answered");
      end else begin
        check_status(32'h8000, 32'h8000, "request_overflow after a fifth request lost");
        host_write(16'h0002, 64'h4);
        check_status(32'h0, 32'h8000, "request_overflow cleared after the lost fifth");
      end
    end
  endtask

  // reset partition 2, read one of its coefficient words, release it: three answers, no hang
  task automatic host_partition_sequence();
    tfb_host_request requests [$];
    requests.push_back(make_request(1, 16'h0001, 64'h400));
    requests.push_back(make_request(0, 16'ha405, 0));
    requests.push_back(make_request(1, channel_address(2, 1), 64'h1234));
    requests.push_back(make_request(0, 16'h0003, 0));
    test_expect(requests[3], 64'h40000, 64'hf0000);
    requests.push_back(make_request(1, 16'h0001, 64'h0));
    requests.push_back(make_request(0, 16'ha405, 0));
    requests.push_back(make_request(0, channel_address(2, 1), 0));
    foreach (requests[n]) host_send(requests[n]);
    host_idle();
    if (requests[1].allowed_status != 4) bench_fail("partition read in reset not expected as 0x02");
    for (int n = 0; n < requests.size(); n++)
      if (!requests[n].answered) fail($sformatf("partition sequence request %0d unanswered", n));
    // the reset cleared the partition's registers
    write_channel(2, 4096 - 2 * 1024, 0, 2);
    host_idle();
    enable_channel(2, 1);
  endtask

  task automatic host_breaks();
    tfb_host_request request;
    tfb_host_request probe;
    tfb_host_request write;
    // a break cut into a write packet at every one of its cycles
    for (int cut = 0; cut < 44; cut++) begin
      write = make_frame({40'd0, 8'h02, 16'h0004, 64'hdead0000 + 64'(cut)}, 44, "cut write");
      request = make_break(128);
      for (int n = 0; n < cut; n++) request.pairs[n] = write.pairs[n];
      host_send(request);
      probe = make_request(0, 16'h0004, 0);
      probe.label = $sformatf("read after a break cut at cycle %0d", cut);
      host_send(probe);
      host_wait(probe);
    end
    // a break behind queued requests, started at each point of their answers
    for (int delay = 0; delay < 40; delay += 4) begin
      for (int n = 0; n < 3; n++) host_read_nb(16'h0006 + 16'(n % 3));
      request = make_break(128);
      request.gap_cycles = delay + 1;
      host_send(request);
      probe = make_request(0, 16'h0007, 0);
      probe.label = $sformatf("read after a break %0d cycles behind queued reads", delay);
      host_send(probe);
      host_wait(probe);
      host_idle();
    end
    // a long break, then a write in its first free cycle
    request = make_break(300);
    host_send(request);
    host_write(16'h0004, 64'h0);
    host_read_nb(16'h0004);
    // one cycle short of a break is a bad frame
    request = make_frame(0, 127, "frame of 127 cycles");
    request.pairs.delete();
    for (int n = 0; n < 127; n++) request.pairs.push_back(2'b10);
    host_send(request);
    host_wait(request);
    read_id();
  endtask

  // host writes landing while the pipeline updates the same word: the last request bit is
  // placed at every core cycle from 4 after to 60 before the kick of the bunch leaves
  task automatic host_collisions();
    int count = 0;
    bit [11:0] word_base [3] = '{12'h400, 12'h200, 12'h600};
    for (int region = 0; region < 3; region++) begin
      for (int offset = -4; offset <= 60; offset++) begin
        int channel = count % 2;
        int bunch = -1;
        longint start;
        longint issue;
        bit [63:0] data;
        tfb_host_request request;
        count++;
        host_idle();
        start = (now_ps() / host_ps + 2) * host_ps;
        while (bunch < 0 && start < now_ps() + 1024 * adc_ps) begin
          issue = start + 43 * host_ps + host_ps / 2;
          for (int n = 1; n < 16 && bunch < 0; n++) begin
            for (int turn = 0; turn < 2 && bunch < 0; turn++) begin
              longint lead = next_kick_ps(set_bunch(channel, 16, n), 2) + turn * 512 * adc_ps - issue;
              if (lead >= longint'(offset) * core_ps && lead < longint'(offset + 1) * core_ps)
                bunch = set_bunch(channel, 16, n);
            end
          end
          if (bunch < 0) start = start + host_ps;
        end
        if (bunch < 0) begin
          bench_fail($sformatf("no collision found for offset %0d", offset));
          continue;
        end
        case (region)
          0: data = pack_taps(random_int(8000, 20000), random_int(-6000, 6000), random_int(-6000, 6000), 0);
          1: data = {5'd0, 1'(random_int(0, 1)), 2'b11, 56'd0};
          default: data = pack_estimator(random_int(-100000, 100000), random_int(-100000, 100000), random_int(12, 20), 0, 0);
        endcase
        request = make_request(1, channel_address(channel, word_base[region] + bunch), data);
        request.start_ps = start;
        host_send(request);
        host_read_nb(channel_address(channel, word_base[region] + bunch));
      end
    end
    host_idle();
    wait_turns(1.2);
    for (int channel = 0; channel < 2; channel++)
      for (int n = 1; n < 16; n++) begin
        host_read_nb(channel_address(channel, 12'h400 + set_bunch(channel, 16, n)));
        host_read_nb(channel_address(channel, 12'h600 + set_bunch(channel, 16, n)));
      end
    host_idle();
  endtask

  task automatic test_host();
    for (int lane = 0; lane < LANES; lane++) adc_phase_ps[lane] = 21000;
    begin_run();
    host_regions();
    host_bad_frames();
    host_overflow();

    // the register writes above moved the oscillator, so it restarts with a realignment;
    // with no increment every slot uses table word 0
    host_write(16'h1000, {32'd0, 16'd23170, 16'd23170});
    host_write(16'h0002, 64'h1);
    wait_turns(0.2);
    standard_flags = 8'h07;
    standard_amplitude = 6000;
    start_standard(16);
    host_partition_sequence();
    host_collisions();
    host_breaks();
    host_lane_release();
    finish_run();
  endtask

  // The four lanes share one adc phase in this run, so a release of every lane reset in one
  // write must bring all four back in the same turn. The release is stepped by half a word
  // across the turn marker, which makes the rejoin turn change within the sweep. The channels
  // are disabled first, so that a rejoin turn left open does not multiply the outcomes.
  task automatic host_lane_release();
    tfb_host_request request;
    bit [63:0] data;
    bit [7:0] status;
    int same_turn = 0;
    int next_turn = 0;
    for (int channel = 0; channel < LANES; channel++) enable_channel(channel, 0);
    for (int point = 0; point < 24; point++) begin
      longint marker;
      host_idle();
      wait_stream_bunch(300);
      host_write(16'h0001, 64'hf);
      marker = future_index(0, 0);
      request = make_request(1, 16'h0001, 64'h0);
      request.label = $sformatf("lane release %0d", point);
      request.start_ps = grid_rise(0, marker) - 10 * adc_ps + longint'(point) * adc_ps / 2 - 44 * host_ps;
      host_send(request);
      host_wait(request);
      wait_stream_bunch(256);
      host_read(16'h0003, data, status);
      if (data[3:0] == 4'hf) same_turn++;
      else if (data[3:0] == 4'h0) next_turn++;
      else fail($sformatf("lane release %0d: lane_ready %b, the lanes rejoined in different turns", point, data[3:0]));
    end
    $display("lane release: %0d points rejoined at the marker, %0d a turn later", same_turn, next_turn);
    if (same_turn == 0 || next_turn == 0) bench_fail("lane release sweep did not cross the turn marker");
  endtask

  // resets: each alone in mid-traffic, at its minimum length, together, and across transfers

  // wait for a host_clk falling edge whose request would end in the given eighth of an adc word
  task automatic wait_host_phase(int lane, int bin, int cycles);
    longint end_ps;
    longint offset;
    forever begin
      @(negedge host_clk);
      end_ps = now_ps() + longint'(cycles) * host_ps - host_ps / 2;
      offset = (end_ps - adc_phase_ps[lane]) % adc_ps;
      if (offset < 0) offset = offset + adc_ps;
      if (offset * 8 / adc_ps == bin) break;
    end
  endtask

  task automatic control_write_at(bit [11:0] value, int lane, int bin);
    tfb_host_request request;
    host_idle();
    wait_host_phase(lane, bin, 44);
    request = make_request(1, 16'h0001, 64'(value));
    request.start_ps = 0;
    host_send(request);
  endtask

  task automatic restore_channel(int channel);
    write_channel(channel, 4096 - 1024 * channel, 0, 2);
    host_idle();
    enable_channel(channel, 1);
  endtask

  task automatic test_resets();
    tfb_host_request request;
    tfb_host_request probe;
    longint release_ps;
    for (int lane = 0; lane < LANES; lane++) adc_phase_ps[lane] = 12000 + 700 * lane;
    begin_run();
    start_standard(16);

    // lane reset alone, its edges spread over the cycles of an adc word
    for (int n = 0; n < 8; n++) begin
      int lane = n % 4;
      wait_stream_bunch(40 + 20 * n);
      control_write_at(12'(1 << lane), lane, n);
      request = make_request(1, 16'h0001, 64'h0);
      host_send(request);
      host_wait(request);
      wait_turns(1.3);
    end

    // lane release just ahead of a turn marker, so the rejoin turn is free
    for (int n = 0; n < 2; n++) begin
      wait_stream_bunch(300);
      host_write(16'h0001, 64'(1 << n));
      wait_stream_bunch(512 - 46 - 2 * n);
      host_write(16'h0001, 64'h0);
      wait_turns(1.5);
    end

    // partition reset alone, landing at points across a bunch's memory updates
    for (int n = 0; n < 8; n++) begin
      int channel = n % 4;
      int bunch = set_bunch(channel, 16, 3 + n);
      longint target;
      host_idle();
      target = next_kick_ps(bunch, 80);
      wait_until_ps(target - (24 - 6 * longint'(n)) * core_ps - 45 * host_ps);
      host_write_nb(16'h0001, 64'(1 << (8 + channel)));
      host_write_nb(16'h0001, 64'h0);
      // the first request after the release
      host_read_nb(channel_address(channel, 12'h400 + bunch));
      host_read_nb(channel_address(channel, 12'h200 + bunch));
      host_idle();
      restore_channel(channel);
      wait_turns(0.5);
    end
    wait_turns(5.0);

    // both resets of one channel together, then every lane and partition together
    host_write(16'h0001, 64'h202);
    host_write(16'h0001, 64'h0);
    restore_channel(1);
    wait_turns(1.0);
    host_write(16'h0001, 64'hf0f);
    host_write(16'h0001, 64'h0);
    for (int channel = 0; channel < LANES; channel++) restore_channel(channel);
    wait_turns(6.0);

    // chip reset at its minimum length in each cycle of a request and of a response, each
    // followed by a read in the first cycle after the release; a read whose frame rises just
    // before the release may be answered or ignored
    for (int cycle = 0; cycle < 80; cycle++) begin
      longint base_ps;
      bit strict = cycle % 2 == 0;
      host_idle();
      request = make_request(1, 16'h0004, 64'h55);
      request.response_expected = 1'b0;
      if (cycle < 44) begin
        host_send(request);
        while (request.sent_ps == 0) @(negedge host_clk);
        base_ps = request.sent_ps + longint'(cycle) * host_ps;
      end else begin
        // the answer is cut by the reset, or complete when the reset follows its last bit
        probe = make_request(0, 16'h0006, 0);
        probe.response_optional = 1'b1;
        host_send(probe);
        wait (host_tx_frame === 1'b1);
        base_ps = ((now_ps() + longint'(cycle - 44) * host_ps) / host_ps) * host_ps;
      end
      release_ps = base_ps + (strict ? 25000 : 10000) + 160000;
      probe = make_request(0, 16'h0000, 0);
      probe.gap_cycles = 0;
      probe.abort_on_reset = 1'b0;
      if (strict) begin
        probe.label = "read in the first cycle after the chip reset";
        probe.start_ps = release_ps + 15000;
      end else begin
        probe.label = "read rising just before the chip reset ends";
        probe.response_optional = 1'b1;
        probe.send_in_reset = 1'b1;
        probe.start_ps = release_ps - 10000;
      end
      wait_until_ps(release_ps - 160000);
      fork
        chip_reset(160000);
        begin
          wait_ps(1000);
          host_send(probe);
        end
      join
      if (strict) host_wait(probe);
      else host_wait_optional(probe, 120);
      read_id();
      host_read_nb(16'h0004);
    end

    // a read already on the wire when the chip reset ends is ignored
    host_idle();
    release_ps = (now_ps() / host_ps + 20) * host_ps + 10000;
    probe = make_request(0, 16'h0000, 0);
    probe.label = "read already on the wire when the chip reset ends";
    probe.response_expected = 1'b0;
    probe.send_in_reset = 1'b1;
    probe.abort_on_reset = 1'b0;
    probe.start_ps = release_ps - 10000 - 6 * host_ps;
    wait_until_ps(release_ps - 480000);
    fork
      chip_reset(480000);
      begin
        wait_ps(1000);
        host_send(probe);
      end
    join
    wait_ps(120 * host_ps);
    read_id();

    // chip reset and a break together
    request = make_break(200);
    request.abort_on_reset = 1'b0;
    host_send(request);
    wait_ps(20 * host_ps);
    chip_reset(160000);
    wait (!host_busy);
    probe = make_request(0, 16'h0000, 0);
    probe.label = "read after reset and break";
    host_send(probe);
    host_wait(probe);

    // full recovery after the last reset
    discovery_channel = 0;
    start_standard(16);
    wait_turns(2.0);
    finish_run();
  endtask

  // lane errors: parity, lost and misplaced turn markers, a missing word, stopped clocks

  function automatic longint future_index(int bunch, int turns_ahead);
    longint index = stream_index(now_ps()) + 512 * turns_ahead;
    while (index % 512 != bunch) index++;
    return index;
  endfunction

  task automatic test_errors();
    for (int lane = 0; lane < LANES; lane++) adc_phase_ps[lane] = 30000 + 900 * lane;
    begin_run();
    start_standard(16);
    wait_turns(1.0);
    check_status(32'h0000100f, 32'h00000fff, "status before errors");

    adc_fault[fault_key(1, future_index(set_bunch(1, 16, 5), 1))] = FAULT_PARITY;
    wait_turns(2.0);
    check_status(32'h0000102f, 32'h000000ff, "parity error on lane 1");
    host_write(16'h0002, 64'h4);

    adc_fault[fault_key(2, future_index(0, 1))] = FAULT_NO_MARKER;
    wait_turns(3.0);
    check_status(32'h0000104f, 32'h000000ff, "lost turn marker on lane 2");
    host_write(16'h0002, 64'h4);

    adc_fault[fault_key(3, future_index(200, 1))] = FAULT_MARKER;
    wait_turns(3.0);
    check_status(32'h0000108f, 32'h000000ff, "turn marker on bunch 200 of lane 3");
    host_write(16'h0002, 64'h4);

    adc_fault[fault_key(0, future_index(set_bunch(0, 16, 9), 1))] = FAULT_LATE;
    wait_turns(2.0);
    check_status(32'h0000101f, 32'h000000ff, "missing word on lane 0");
    host_write(16'h0002, 64'h4);

    // stopped clock and its return at the same phase
    wait_stream_bunch(100);
    stop_lanes(4'h2);
    wait_turns(0.5);
    check_status(32'h0000100d, 32'h0000100f, "lane 1 stopped");
    wait_turns(0.8);
    wait_stream_bunch(200);
    start_lanes(4'h2);
    wait_turns(2.0);
    check_status(32'h0000100f, 32'h00000f0f, "lane 1 returned");
    host_write(16'h0002, 64'h4);

    // stopped clock that returns later than the schedule can read
    wait_stream_bunch(100);
    stop_lanes(4'h4);
    adc_phase_ps[2] = adc_phase_ps[2] + 20000;
    wait_stream_bunch(250);
    start_lanes(4'h4);
    wait_turns(2.0);
    check_status(32'h0000140b, 32'h00000f0f, "lane 2 returned late");
    stop_lanes(4'h4);
    adc_phase_ps[2] = adc_phase_ps[2] - 20000;
    start_lanes(4'h4);
    wait_turns(0.3);
    begin
      int earlier = discoveries;
      host_write(16'h0002, 64'h5);
      expect_new_discovery(earlier, 10.0, "realign after a late lane");
    end
    wait_turns(1.0);
    check_status(32'h0000100f, 32'h00000fff, "after realign");

    // lane reset alone while its channel updates taps
    wait_stream_bunch(150);
    host_write(16'h0001, 64'h8);
    wait_turns(0.3);
    host_write(16'h0001, 64'h0);
    wait_turns(2.0);
    for (int n = 1; n < 16; n++) host_read_nb(channel_address(3, 12'h400 + set_bunch(3, 16, n)));
    host_idle();
    finish_run();
  endtask

  // identification: excited and unexcited bunches with lms, step rule read back

  task automatic test_ident();
    int excited_lms [LANES][$];
    int excited [LANES][$];
    int below_floor [LANES][$];
    int unexcited_lms [LANES][$];
    int history [LANES][512][$];
    bit [63:0] host_estimator [LANES][512];
    int settled = 0;
    int unsettled = 0;
    tfb_config rule_cfg;
    bit [15:0] value;

    for (int lane = 0; lane < LANES; lane++) adc_phase_ps[lane] = 15000 + 500 * lane;
    for (int lane = 0; lane < LANES; lane++)
      for (int bunch = 0; bunch < 512; bunch++) position_amplitude[lane][bunch] = 3000;
    begin_run();
    host_write_nb(16'h0004, 64'd838861);
    host_write_nb(16'h0006, 64'd2048);
    host_write_nb(16'h0007, {51'd0, 5'd31, 3'd0, 5'd0});
    host_write_nb(16'h0008, {3'd0, 5'd19, 3'd0, 5'd18, 3'd0, 5'd17, 3'd0, 5'd16});
    load_table();

    for (int channel = 0; channel < LANES; channel++) begin
      write_channel(channel, 4096, 16384, 3);
      write_bunch(channel, 0, 8'h01, pack_taps(16384, 0, 0, 0), 1, pack_estimator(0, 0, 16, 0, 0));
      for (int n = 1; n <= 16; n++) begin
        int bunch = 8 + 30 * n + channel;
        int kind = n % 4;
        int octave = 13 + n % 3;
        longint gain = longint'(1.5 * (2.0 ** octave) / 6.587);
        int angle = random_int(0, 511);
        longint i_steady = 4 * gain * table_sin_value(angle) / 32767;
        longint q_steady = 4 * gain * table_cos_value(angle) / 32767;
        bit [63:0] estimator;
        rule_cfg = shadow_cfg[channel].copy();
        if (kind == 0 || kind == 1) begin
          // excited, with and without the tap update, with its estimate near its steady state
          position_amplitude[channel][bunch] = 40;
          plant_gain[channel][bunch] = gain;
          plant_angle[channel][bunch] = angle;
          void'(step_rule(i_steady, q_steady, rule_cfg, 0, value));
          // the host phase is half a turn from the rule's, so that a step write shows
          estimator = pack_estimator(i_steady, q_steady, kind == 0 ? int'(value[4:0]) : 0, 0, int'(value[15:8] ^ 8'h80));
          if (kind == 0) excited_lms[channel].push_back(bunch);
          else excited[channel].push_back(bunch);
          write_bunch(channel, bunch, kind == 0 ? 8'h07 : 8'h03,
                      pack_taps(random_int(8000, 16000), random_int(-3000, 3000), random_int(-3000, 3000), 0), 1, estimator);
        end else if (kind == 2) begin
          // excited, but below the magnitude floor
          position_amplitude[channel][bunch] = 10;
          plant_gain[channel][bunch] = 40;
          plant_angle[channel][bunch] = angle;
          estimator = pack_estimator(0, 0, 7, 0, 8'h33);
          below_floor[channel].push_back(bunch);
          write_bunch(channel, bunch, 8'h03, pack_taps(12000, 0, 0, 0), 1, estimator);
        end else begin
          // tap update without excitation, its estimate at random power-up values
          estimator = pack_estimator(random_int(-8388608, 8388607), random_int(-8388608, 8388607), 18, 0, 8'h5a);
          unexcited_lms[channel].push_back(bunch);
          write_bunch(channel, bunch, 8'h05,
                      pack_taps(random_int(8000, 16000), random_int(-3000, 3000), random_int(-3000, 3000), 0), 1, estimator);
        end
        host_estimator[channel][bunch] = estimator;
      end
    end
    host_idle();
    for (int channel = 0; channel < LANES; channel++) begin
      discovery_channel[channel] = 1'b1;
      enable_channel(channel, 1);
    end
    expect_discovery(8.0, "identification");

    // sample the model's step rule once a turn; the ages reach 2 within 16 turns, and a sweep
    // offered every bunch of every channel, as random power-up flags can make it, takes 20
    for (int turn = 0; turn < 40; turn++) begin
      wait_turns(1.0);
      for (int channel = 0; channel < LANES; channel++)
        for (int bunch = 0; bunch < 512; bunch++)
          if (excited[channel].size() > 0 && channel_model[channel].single(bunch) &&
              channel_model[channel].state(bunch).exc_enable() && channel_model[channel].state(bunch).iq_known) begin
            tfb_bunch state = channel_model[channel].state(bunch);
            if (step_rule(state.i_sum, state.q_sum, channel_model[channel].cfg, 0, value))
              history[channel][bunch].push_back(int'(value[4:0]));
            else
              history[channel][bunch].push_back(-1);
          end
    end

    for (int channel = 0; channel < LANES; channel++) begin
      int checked [$];
      foreach (excited_lms[channel][n]) checked.push_back(excited_lms[channel][n]);
      foreach (excited[channel][n]) checked.push_back(excited[channel][n]);
      foreach (checked[n]) begin
        int bunch = checked[n];
        bit [63:0] data;
        bit [7:0] status;
        int size = history[channel][bunch].size();
        bit steady = size >= 6;
        for (int m = size - 6; m < size && steady; m++)
          if (m < 0 || history[channel][bunch][m] != history[channel][bunch][size - 1] || history[channel][bunch][m] < 0) steady = 0;
        host_read(channel_address(channel, 12'h600 + bunch), data, status);
        if (!steady) begin
          unsettled++;
          continue;
        end
        settled++;
        if (int'(data[52:48]) != history[channel][bunch][size - 1])
          fail($sformatf("ch%0d bunch %0d: step %0d read back, step rule gives %0d", channel, bunch,
                         data[52:48], history[channel][bunch][size - 1]));
        if (data[63:48] == host_estimator[channel][bunch][63:48])
          fail($sformatf("ch%0d bunch %0d: no step written after %0d turns of excitation", channel, bunch, size));
      end
      foreach (below_floor[channel][n]) begin
        bit [63:0] data;
        bit [7:0] status;
        host_read(channel_address(channel, 12'h600 + below_floor[channel][n]), data, status);
        if (data[63:48] != host_estimator[channel][below_floor[channel][n]][63:48])
          fail($sformatf("ch%0d bunch %0d below the floor: step and phase %04h changed", channel, below_floor[channel][n], data[63:48]));
      end
      foreach (unexcited_lms[channel][n]) begin
        bit [63:0] data;
        bit [7:0] status;
        int bunch = unexcited_lms[channel][n];
        host_read(channel_address(channel, 12'h600 + bunch), data, status);
        if (data[63:48] != host_estimator[channel][bunch][63:48])
          fail($sformatf("ch%0d unexcited bunch %0d: step and phase %04h changed", channel, bunch, data[63:48]));
        host_read(channel_address(channel, 12'h400 + bunch), data, status);
        for (int k = 0; k < taps; k++)
          if (sign_extend(data >> (16 * k), 16) >= 32767 || sign_extend(data >> (16 * k), 16) <= -32768)
            fail($sformatf("ch%0d unexcited bunch %0d: tap %0d saturated", channel, bunch, k));
      end
    end
    $display("identification: %0d excited bunches with a settled estimate checked, %0d not settled", settled, unsettled);
    if (settled < 24) bench_fail("too few settled estimates to check the step rule");
    finish_run();
  endtask

  function automatic longint table_sin_value(int angle);
    return sine_value(angle);
  endfunction

  function automatic longint table_cos_value(int angle);
    return cosine_value(angle);
  endfunction

  // capture: one turn of adc words and kicks, bunch by bunch

  task automatic test_capture();
    tfb_host_request request;
    tfb_host_request during [$];
    bit [63:0] first_adc [512];
    bit [63:0] data;
    bit [7:0] status;
    longint limit;
    for (int lane = 0; lane < LANES; lane++) adc_phase_ps[lane] = 2500 + 2000 * lane;
    begin_run();
    start_standard(16);
    wait_turns(1.0);

    for (int round = 0; round < 2; round++) begin
      host_idle();
      wait_stream_bunch(150);
      host_write(16'h0002, 64'h2);
      check_status(32'h4000, 32'h4000, "capture_busy after capture_arm");
      if (round == 1) begin
        // reads during the capture may give the old or the new word
        for (int bunch = 400; bunch < 404; bunch++) begin
          request = make_request(0, 16'h2000 + 16'(bunch), 0);
          during.push_back(request);
          host_send(request);
        end
      end
      limit = now_ps() + 3 * 512 * adc_ps;
      do begin
        wait_ps(4000000);
        host_read(16'h0003, data, status);
      end while (data[14] && now_ps() < limit);
      if (data[14]) fail("capture_busy stayed set");
      wait_ps(16 * core_ps);
      if (capture_first_slot < 0) bench_fail("capture turn not placed");
      fast_host(1);
      for (int bunch = 0; bunch < 512; bunch++) begin
        if (round == 1 && (bunch < 396 || bunch > 407)) continue;
        if (!capture_seen[bunch]) bench_fail($sformatf("capture bunch %0d not observed", bunch));
        request = make_request(0, 16'h2000 + 16'(bunch), 0);
        test_expect(request, capture_adc_expected[bunch], '1);
        request.label = $sformatf("adc capture bunch %0d", bunch);
        host_send(request);
        request = make_request(0, 16'h3000 + 16'(bunch), 0);
        test_expect(request, capture_kick_expected[bunch], '1);
        request.label = $sformatf("kick capture bunch %0d", bunch);
        host_send(request);
      end
      fast_host(0);
      if (round == 0) for (int bunch = 0; bunch < 512; bunch++) first_adc[bunch] = capture_adc_expected[bunch];
    end
    foreach (during[n]) begin
      int bunch = 400 + n;
      if (during[n].rdata != first_adc[bunch] && during[n].rdata != capture_adc_expected[bunch])
        fail($sformatf("adc capture bunch %0d read during a capture: %016h", bunch, during[n].rdata));
    end
    finish_run();
  endtask

  function automatic void capture_place();
    longint slot = last_slot_pushed + 3;
    if (slot % 512 > 500 || slot % 512 < 8) bench_fail("capture armed next to a bunch-0 slot");
    capture_first_slot = slot + 512 - slot % 512;
  endfunction

  // warm-up: power-up history must reach no pin and no tap

  task automatic test_warmup();
    int earlier;
    for (int lane = 0; lane < LANES; lane++) adc_phase_ps[lane] = 26000 + 600 * lane;
    begin_run();
    for (int channel = 0; channel < LANES; channel++) begin
      write_channel(channel, 4096 - 1024 * channel, 0, 2);
      configure_channel_set(channel, 16, 12);
    end
    host_idle();
    for (int channel = 0; channel < LANES; channel++) begin
      discovery_channel[channel] = 1'b1;
      enable_channel(channel, 1);
    end
    // taps during the warm-up still hold what the host wrote
    for (int turn = 0; turn < 3; turn++) begin
      wait_turns(1.0);
      for (int n = 1; n < 16; n++) host_read_nb(channel_address(turn, 12'h400 + set_bunch(turn, 16, n)));
    end
    expect_discovery(8.0, "warm-up after enable");
    wait_turns(1.0);

    // partition reset, then enable again
    host_write(16'h0001, 64'h400);
    host_write(16'h0001, 64'h0);
    restore_channel(2);
    for (int turn = 0; turn < 3; turn++) begin
      wait_turns(1.0);
      for (int n = 1; n < 16; n++) host_read_nb(channel_address(2, 12'h400 + set_bunch(2, 16, n)));
    end
    wait_turns(3.0);

    // channel disabled in mid-traffic and enabled again
    enable_channel(3, 0);
    wait_turns(1.0);
    enable_channel(3, 1);
    wait_turns(6.0);

    // realignment restarts every channel's warm-up
    earlier = discoveries;
    host_write(16'h0002, 64'h1);
    wait_turns(2.0);
    for (int n = 1; n < 16; n++) host_read_nb(channel_address(1, 12'h400 + set_bunch(1, 16, n)));
    expect_new_discovery(earlier, 10.0, "warm-up after realignment");
    wait_turns(1.0);
    finish_run();
  endtask

  // alignment with no channel enabled, with no lane measured, and the excitation age

  // the fixed point of the leaky integrators (leak 2) for a fixed position under the table
  // word that the bunch sees in every turn, with the step and phase left at a marker value
  function automatic bit [63:0] settled_estimate(int channel, int bunch);
    int address = 64 * (bunch % 8);
    longint x = position_fixed[channel][bunch];
    longint i_sum = 0;
    longint q_sum = 0;
    for (int turn = 0; turn < 200; turn++) begin
      i_sum = saturate(i_sum + round_shift(x * table_cos[address], 15) - round_shift(i_sum, 2), 24);
      q_sum = saturate(q_sum + round_shift(x * table_sin[address], 15) - round_shift(q_sum, 2), 24);
    end
    return pack_estimator(i_sum, q_sum, 0, 0, 8'ha5);
  endfunction

  task automatic test_align();
    int late_bunch;
    int excited [$];
    bit [63:0] data;
    bit [7:0] status;
    bit [63:0] host_value;
    int changed_turn;
    for (int lane = 0; lane < LANES; lane++) adc_phase_ps[lane] = 7000 + 400 * lane;
    for (int n = 0; n < 16; n++) excited.push_back(5 + 33 * n);
    for (int lane = 0; lane < LANES; lane++)
      foreach (excited[n]) begin
        position_is_fixed[lane][excited[n]] = 1'b1;
        position_fixed[lane][excited[n]] = (n % 2 == 1 ? -1 : 1) * (2500 + 300 * n);
      end
    begin_run();
    wait_turns(4.0);
    if (!epoch_active) fail("no schedule after reset with no channel enabled");
    check_status(32'h0000100f, 32'h00003fff, "aligned with no channel enabled");

    // every lane held in reset: nothing to measure, the schedule stays stopped
    host_write(16'h0001, 64'hf);
    host_write(16'h0002, 64'h1);
    wait_turns(3.0);
    if (epoch_active) fail("schedule running with every lane in reset");
    check_status(32'h00002000, 32'h0000300f, "aligning with no lane measured");
    host_write(16'h0001, 64'h0);
    wait_turns(4.0);
    if (!epoch_active) fail("no schedule once the lanes left reset");
    check_status(32'h0000100f, 32'h0000300f, "aligned once the lanes left reset");

    // an increment of 2^29 gives each bunch one of eight table words in every turn, so
    // every estimate settles on an exact fixed point
    host_write_nb(16'h0004, 64'h20000000);
    for (int address = 0; address < 8; address++)
      host_write_nb(16'h1000 + 16'(64 * address), {32'd0, 16'(cosine_value(64 * address + 26) * 9 / 10),
                                                  16'(sine_value(64 * address + 26) * 9 / 10)});
    host_idle();
    host_write_nb(16'h0006, 64'd1);
    host_write_nb(16'h0007, {51'd0, 5'd31, 3'd0, 5'd0});
    host_write_nb(16'h0008, 64'h0c0c0c0c);
    // rst_n leaves the history words undefined, and a random start that reads
    // as excited everywhere makes a sweep visit all 512 bunches, ten turns
    // and more, so the flags of the bunches not excited here are cleared
    fast_host(1);
    for (int channel = 0; channel < 2; channel++)
      for (int bunch = 1; bunch < 512; bunch++)
        host_write_nb(channel_address(channel, 12'h200 + 12'(bunch)), 64'd0);
    fast_host(0);
    for (int channel = 0; channel < 2; channel++) begin
      write_channel(channel, 4096, 8192, 2);
      write_bunch(channel, 0, 8'h01, pack_taps(16384, 0, 0, 0), 1, pack_estimator(0, 0, 16, 0, 0));
      foreach (excited[n])
        write_bunch(channel, excited[n], excited[n] == 104 ? 8'h01 : 8'h03, pack_taps(12000, 2000, 0, 0), 1,
                    settled_estimate(channel, excited[n]));
    end
    host_idle();
    // the oscillator restarts at the next alignment, so its increment is known from slot 0
    begin
      int earlier = discoveries;
      discovery_channel = 4'h3;
      host_write(16'h0002, 64'h1);
      enable_channel(0, 1);
      enable_channel(1, 1);
      expect_new_discovery(earlier, 10.0, "enable after alignment with no channel enabled");
    end
    wait_turns(8.0);

    // bunch 104 of channel 1 is excited long after the others
    late_bunch = 104;
    host_value = settled_estimate(1, late_bunch);
    host_write(channel_address(1, 12'h600 + late_bunch), host_value);
    wait_stream_bunch(300);
    host_write(channel_address(1, 12'h200 + late_bunch), {8'h03, 56'd0});
    changed_turn = -1;
    for (int turn = 0; turn < 30; turn++) begin
      wait_turns(1.0);
      host_read(channel_address(1, 12'h600 + late_bunch), data, status);
      host_read_nb(channel_address(1, 12'h200 + late_bunch));
      if (data[63:48] != host_value[63:48] && changed_turn < 0) changed_turn = turn + 1;
    end
    $display("late excited bunch: step written %0d turns after its excitation", changed_turn);
    if (changed_turn < 0) fail("late excited bunch got no step within 30 turns");
    else if (changed_turn < 4) fail($sformatf("late excited bunch got a step after %0d turns, before 2^k", changed_turn));

    // the settled estimates give one exact step and phase each
    for (int channel = 0; channel < 2; channel++)
      foreach (excited[n]) begin
        tfb_bunch state;
        bit [15:0] value;
        if (excited[n] == late_bunch && channel == 0) continue;
        host_read(channel_address(channel, 12'h600 + excited[n]), data, status);
        if (!channel_model[channel].single(excited[n])) begin
          bench_fail($sformatf("ch%0d bunch %0d has more than one outcome", channel, excited[n]));
          continue;
        end
        state = channel_model[channel].state(excited[n]);
        if (!step_rule(state.i_sum, state.q_sum, channel_model[channel].cfg, 0, value))
          fail($sformatf("ch%0d bunch %0d: estimate below the floor", channel, excited[n]));
        else if (data[63:48] != value)
          fail($sformatf("ch%0d bunch %0d: step and phase %04h read back, the step rule gives %04h for I %0d Q %0d",
                         channel, excited[n], data[63:48], value, state.i_sum, state.q_sum));
      end

    // bunch 0 opens each turn of the partition turn count, so its excitation age must tick in
    // the same turns as that of bunch 1, excited from the same turn on
    for (int channel = 0; channel < 2; channel++) begin
      host_write_nb(channel_address(channel, 12'h400 + 1), pack_taps(0, 0, 0, 0));
      host_write_nb(channel_address(channel, 12'h600), pack_estimator(0, 0, 16, 0, 0));
      host_write_nb(channel_address(channel, 12'h600 + 1), pack_estimator(0, 0, 16, 0, 0));
    end
    host_idle();
    wait_stream_bunch(100);
    for (int channel = 0; channel < 2; channel++) begin
      host_write_nb(channel_address(channel, 12'h200), {8'h03, 56'd0});
      host_write_nb(channel_address(channel, 12'h200 + 1), {8'h02, 56'd0});
    end
    host_idle();
    for (int turn = 0; turn < 10; turn++) begin
      tfb_host_request ages [4];
      wait_stream_bunch(100);
      for (int n = 0; n < 4; n++) begin
        ages[n] = make_request(0, channel_address(n / 2, 12'h200 + n % 2), 0);
        host_send(ages[n]);
      end
      host_idle();
      for (int channel = 0; channel < 2; channel++)
        if (ages[2 * channel].rdata[60:59] != ages[2 * channel + 1].rdata[60:59])
          fail($sformatf("ch%0d: bunch 0 at age %0d and bunch 1 at age %0d, excited from the same turn", channel,
                         ages[2 * channel].rdata[60:59], ages[2 * channel + 1].rdata[60:59]));
    end

    // estimates up to full scale, frozen by holding both lanes in reset, so that the cordic
    // runs with carries across its whole width and each step and phase is exact
    host_write(16'h0001, 64'h3);
    wait_turns(0.2);
    for (int channel = 0; channel < 2; channel++)
      foreach (excited[n]) begin
        longint i_value;
        longint q_value;
        if (excited[n] == late_bunch && channel == 0) continue;
        case (n % 4)
          0: i_value = -8388608;
          1: i_value = 8388607;
          default: i_value = random_int(-8388608, 8388607);
        endcase
        q_value = n % 8 < 2 ? (n % 2 == 0 ? -8388608 : 8388607) : random_int(-8388608, 8388607);
        if (n == 2) q_value = 0;
        if (n == 3) i_value = 0;
        host_write_nb(channel_address(channel, 12'h600 + excited[n]), pack_estimator(i_value, q_value, 0, 0, 8'h5a));
      end
    host_idle();
    wait_turns(3.0);
    for (int channel = 0; channel < 2; channel++)
      foreach (excited[n]) begin
        tfb_bunch state;
        bit [15:0] value;
        if (excited[n] == late_bunch && channel == 0) continue;
        host_read(channel_address(channel, 12'h600 + excited[n]), data, status);
        state = channel_model[channel].state(excited[n]);
        if (!channel_model[channel].single(excited[n]) || !state.iq_known) begin
          bench_fail($sformatf("ch%0d bunch %0d: frozen estimate not known", channel, excited[n]));
          continue;
        end
        void'(step_rule(state.i_sum, state.q_sum, channel_model[channel].cfg, 0, value));
        if (data[63:48] != value)
          fail($sformatf("ch%0d bunch %0d: step and phase %04h read back, the step rule gives %04h for I %0d Q %0d",
                         channel, excited[n], data[63:48], value, state.i_sum, state.q_sum));
      end

    // one frozen estimate rewritten with two values in turn while the sweep steps it, each
    // write read back at once; a step from the word before a write may land after it
    fast_host(1);
    for (int round = 0; round < 128; round++) begin
      host_write_nb(channel_address(0, 12'h600 + excited[6]), round % 2 == 0 ?
                    pack_estimator(6000000, 0, 0, 3, 8'h11) : pack_estimator(-3000000, 3000000, 0, 5, 8'h22));
      host_read_nb(channel_address(0, 12'h600 + excited[6]));
    end
    fast_host(0);
    finish_run();
  endtask

  // main

  bit started = 1'b0;

  initial begin
    #1;
    rst_n = 1'b0;
  end

  initial begin
    wait (started);
    forever begin
      wait_ps(core_ps / 2);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (started);
    forever begin
      wait_ps(host_ps / 2);
      host_clk = ~host_clk;
    end
  end

  initial begin
    wait (started);
    wait_ps(longint'(watchdog_us * 1.0e6));
    $display("ERROR watchdog: %s still running after %0.0f us", test_name, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait (started);
    host_sender();
  end

  initial begin
    wait (started);
    host_receiver();
  end

  initial begin
    wait (started);
    adc_lane(0);
  end

  initial begin
    wait (started);
    adc_lane(1);
  end

  initial begin
    wait (started);
    adc_lane(2);
  end

  initial begin
    wait (started);
    adc_lane(3);
  end

  int trace_channel = -1;

  initial begin
    real period_ns;
    int seed_value;
    int trace_value;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed_value)) seed = longint'(seed_value);
    if ($value$plusargs("period_ns=%f", period_ns)) core_ps = 2 * longint'(period_ns * 500.0);
    adc_ps = 4 * core_ps;
    random_state = mix64(seed ^ 64'h5deece66d);
    if ($value$plusargs("trace=%d", trace_value)) trace_channel = trace_value;
    for (int lane = 0; lane < LANES; lane++) begin
      adc_phase_ps[lane] = 0;
      adc_run[lane] = 1'b0;
      adc_stopped[lane] = 1'b1;
      dac_low[lane] = 0;
      dac_change_ps[lane] = 0;
      dac_hold_checks[lane] = 0;
      dac_hold_failures[lane] = 0;
      enable_ever[lane] = 1'b0;
      enable_issue_ps[lane] = 0;
      shadow_cfg[lane] = new();
      channel_model[lane] = new(lane, 4, core_ps);
      if (trace_channel >= 0 && trace_channel / 1000 == lane) channel_model[lane].trace_bunch = trace_channel % 1000;
      lane_ready[lane] = 1'b0;
      lane_late[lane] = 1'b0;
      lane_maybe[lane] = 1'b0;
      lane_in_reset[lane] = 1'b0;
      lane_missing_run[lane] = 0;
      lane_rejoin_after_ps[lane] = 0;
      lane_release_issue_ps[lane] = 0;
      measure_matched[lane] = 0;
      discovery_latency_ps[lane] = 0;
      for (int index = 0; index < RECORDS; index++) begin
        record_index[lane][index] = -1;
        record_good[lane][index] = 1'b0;
        record_word[lane][index] = 0;
        record_fall_ps[lane][index] = 0;
      end
      for (int bunch = 0; bunch < 512; bunch++) begin
        position_amplitude[lane][bunch] = 4000;
        position_fixed[lane][bunch] = 0;
        position_is_fixed[lane][bunch] = 1'b0;
        plant_gain[lane][bunch] = 0;
        plant_angle[lane][bunch] = 0;
      end
    end
    for (int address = 0; address < 512; address++) begin
      table_sin[address] = 0;
      table_cos[address] = 0;
      table_known[address] = 1'b0;
      capture_seen[address] = 1'b0;
      capture_adc_expected[address] = 0;
      capture_kick_expected[address] = 0;
    end
    case (test_name)
      "workload": watchdog_us = 16000.0;
      "latency": watchdog_us = 20000.0;
      default: watchdog_us = 8000.0;
    endcase
    $display("test %s seed %0d core period %0d ps", test_name, seed, core_ps);

    started = 1'b1;
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "host": test_host();
      "resets": test_resets();
      "errors": test_errors();
      "identification": test_ident();
      "capture": test_capture();
      "warmup": test_warmup();
      "alignment": test_align();
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule

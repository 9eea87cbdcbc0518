module reset_x_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int BUNCHES = 512;

  // core_clk to the nearest ps, and ADC clocks at a quarter of it, as from one RF
  localparam longint CORE_PS = 8504;
  localparam longint ADC_PS = 4 * CORE_PS;
  localparam longint HOST_PS = 40000;

  // the specification's minimum rst_n length is four host_clk cycles
  localparam longint RESET_PS = 4 * HOST_PS;

  logic            core_clk = 1'b0;
  logic            host_clk = 1'b0;
  logic            rst_n;
  logic [LANES-1:0] adc_clk = '0;
  logic [7:0]      adc_data [LANES];
  wire  [LANES-1:0] dac_clk;
  wire  [7:0]      dac_data [LANES];
  wire             host_tx_frame;
  wire  [1:0]      host_txd;
  wire  [3:0]      scan_out;

  tfb_chip dut (
    .adc_clk0     (adc_clk[0]),
    .adc_clk1     (adc_clk[1]),
    .adc_clk2     (adc_clk[2]),
    .adc_clk3     (adc_clk[3]),
    .adc_data0    (adc_data[0]),
    .adc_data1    (adc_data[1]),
    .adc_data2    (adc_data[2]),
    .adc_data3    (adc_data[3]),
    .dac_clk0     (dac_clk[0]),
    .dac_clk1     (dac_clk[1]),
    .dac_clk2     (dac_clk[2]),
    .dac_clk3     (dac_clk[3]),
    .dac_data0    (dac_data[0]),
    .dac_data1    (dac_data[1]),
    .dac_data2    (dac_data[2]),
    .dac_data3    (dac_data[3]),
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .host_clk     (host_clk),
    .host_rx_frame(1'b0),
    .host_rxd     (2'b00),
    .host_tx_frame(host_tx_frame),
    .host_txd     (host_txd),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'h0),
    .scan_out     (scan_out)
  );

  // clocks
  always #(CORE_PS / 2) core_clk = ~core_clk;
  always #(HOST_PS / 2) host_clk = ~host_clk;

  // every lane sends a word per bunch from time zero, with its turn marker on
  // bunch 0 and even parity, and the lanes are 2.1 ns apart, within the one
  // core cycle that the board keeps between ADC clocks
  function automatic logic [15:0] adc_word(int lane, longint index);
    logic [31:0] state;
    logic [15:0] word;
    state = 32'(index) * 32'h9e3779b1 + 32'(lane) * 32'h85ebca6b;
    state ^= state >> 15;
    word[13:0] = state[13:0];
    word[14] = index % BUNCHES == 0;
    word[15] = ^word[14:0];
    return word;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial begin
      longint      index;
      logic [15:0] word;
      adc_data[lane] = 8'h00;
      #(3000 + lane * 2100);
      index = 0;
      forever begin
        word = adc_word(lane, index);
        adc_data[lane] = word[7:0];
        #(ADC_PS / 4);
        adc_clk[lane] = 1'b1;
        #(ADC_PS / 4);
        adc_data[lane] = word[15:8];
        #(ADC_PS / 4);
        adc_clk[lane] = 1'b0;
        #(ADC_PS / 4);
        index++;
      end
    end
  end

  // checks from the release of rst_n on
  bit     released = 1'b0;
  longint cycle = 0;
  longint samples = 0;
  int     unknown_samples = 0;
  int     unknown_changes = 0;
  int     unknown_inside = 0;
  string  first_pin = "";
  string  first_inside = "";
  longint slot_valid_cycle = -1;

  function automatic string first_of(string first, string text);
    if (first == "") begin
      return $sformatf("%s at %0d ps", text, $time);
    end
    return first;
  endfunction

  function automatic bit pins_known();
    bit known;
    known = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if ($isunknown(dac_clk[lane])) begin
        first_pin = first_of(first_pin, $sformatf("dac_clk%0d = %b", lane, dac_clk[lane]));
        known = 1'b0;
      end
      if ($isunknown(dac_data[lane])) begin
        first_pin = first_of(first_pin, $sformatf("dac_data%0d = %b", lane, dac_data[lane]));
        known = 1'b0;
      end
    end
    if ($isunknown(host_tx_frame)) begin
      first_pin = first_of(first_pin, $sformatf("host_tx_frame = %b", host_tx_frame));
      known = 1'b0;
    end
    if ($isunknown(host_txd)) begin
      first_pin = first_of(first_pin, $sformatf("host_txd = %b", host_txd));
      known = 1'b0;
    end
    if ($isunknown(scan_out)) begin
      first_pin = first_of(first_pin, $sformatf("scan_out = %b", scan_out));
      known = 1'b0;
    end
    return known;
  endfunction

  // partition ports, and the top's cordic response valid into each
  function automatic bit inside_known();
    bit known;
    known = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [20:0] signals;
      case (lane)
        0: signals = {dut.u_ch0.kick_valid, dut.u_ch0.kick_data, dut.u_ch0.cfg_rsp_valid, dut.u_ch0.cfg_req_ready,
                      dut.u_ch0.cordic_req_valid, dut.cordic_rsp_valid[0]};
        1: signals = {dut.u_ch1.kick_valid, dut.u_ch1.kick_data, dut.u_ch1.cfg_rsp_valid, dut.u_ch1.cfg_req_ready,
                      dut.u_ch1.cordic_req_valid, dut.cordic_rsp_valid[1]};
        2: signals = {dut.u_ch2.kick_valid, dut.u_ch2.kick_data, dut.u_ch2.cfg_rsp_valid, dut.u_ch2.cfg_req_ready,
                      dut.u_ch2.cordic_req_valid, dut.cordic_rsp_valid[2]};
        default: signals = {dut.u_ch3.kick_valid, dut.u_ch3.kick_data, dut.u_ch3.cfg_rsp_valid, dut.u_ch3.cfg_req_ready,
                            dut.u_ch3.cordic_req_valid, dut.cordic_rsp_valid[3]};
      endcase
      if ($isunknown(signals)) begin
        first_inside = first_of(first_inside, $sformatf("u_ch%0d {kick_valid, kick_data, cfg_rsp_valid, cfg_req_ready, cordic_req_valid, cordic_rsp_valid} = %b",
                                        lane, signals));
        known = 1'b0;
      end
    end
    return known;
  endfunction

  // sampled mid-cycle, and again on every change of a pin
  always @(negedge core_clk) begin
    if (released) begin
      cycle++;
      samples++;
      if (!pins_known()) begin
        unknown_samples++;
      end
      if (!inside_known()) begin
        unknown_inside++;
      end
      if (slot_valid_cycle < 0 && dut.slot_valid === 1'b1) begin
        slot_valid_cycle = cycle;
      end
    end
  end

  always @(dac_clk or dac_data[0] or dac_data[1] or dac_data[2] or dac_data[3] or host_tx_frame or host_txd or scan_out) begin
    if (released && !pins_known()) begin
      unknown_changes++;
    end
  end

  initial begin
    longint cycles;
    string  report_path;
    int     report;
    string  verdict;
    string  summary;
    string  reached;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 6 * 4 * BUNCHES;
    end
    if (!$value$plusargs("report=%s", report_path)) begin
      $display("FAIL reset-x tfb_chip: no +report= file given");
      $finish(0);
    end

    rst_n = 1'b0;
    #(RESET_PS);
    rst_n = 1'b1;
    released = 1'b1;
    wait (cycle == cycles);

    // the check holds only once every partition has read its unloaded SRAMs
    // in scheduled slots with samples for a whole turn
    if (slot_valid_cycle < 0) begin
      reached = "the bunch schedule never started";
    end else begin
      reached = $sformatf("slot_valid high from cycle %0d, %0d of %0d lanes ready at the end", slot_valid_cycle,
                          $countones(dut.lane_ready), LANES);
    end
    if (unknown_samples == 0 && unknown_changes == 0 && unknown_inside == 0 && slot_valid_cycle >= 0 &&
        cycles - slot_valid_cycle >= 4 * BUNCHES && dut.lane_ready === '1) begin
      verdict = "PASS";
    end else begin
      verdict = "FAIL";
    end
    summary = $sformatf("%s reset-x tfb_chip: %0d core cycles after a %0d ns rst_n, unknown in %0d pin samples, %0d pin changes and %0d partition port samples, %s",
                        verdict, cycles, RESET_PS / 1000, unknown_samples, unknown_changes, unknown_inside, reached);
    report = $fopen(report_path, "w");
    $fdisplay(report, "rst_n low for %0d ns from time zero with every clock running, then released", RESET_PS / 1000);
    $fdisplay(report, "core_clk %0d ps, adc_clk0..3 %0d ps with turn markers and parity, host_clk %0d ps, host link idle",
              CORE_PS, ADC_PS, HOST_PS);
    $fdisplay(report, "%0d core cycles sampled, %0d with the schedule running", samples,
              slot_valid_cycle < 0 ? 0 : cycles - slot_valid_cycle + 1);
    if (first_pin != "") begin
      $fdisplay(report, "first unknown pin: %s", first_pin);
      $display("first unknown pin: %s", first_pin);
    end
    if (first_inside != "") begin
      $fdisplay(report, "first unknown partition port: %s", first_inside);
      $display("first unknown partition port: %s", first_inside);
    end
    $fdisplay(report, "%s", summary);
    $fclose(report);
    $display("%s", summary);
    $finish(0);
  end

endmodule

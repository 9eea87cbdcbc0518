`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_CHIP
  localparam int CHAINS = 4;
  localparam string LEVEL = "tfb_chip";
`else
  localparam int CHAINS = 1;
  localparam string LEVEL = "tfb_channel";
`endif

  // shift beyond the longest chain by this many cycles, and accept a length
  // only with at least this many bits compared behind it
  localparam int MARGIN = 512;
  localparam int COMPARED_MIN = 256;
  localparam int RUN = 40;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // in shift, test_mode and scan_en are high, rst_n is high so that no flop
  // is reset, and every other input is held low
`ifdef SCAN_CHIP
  tfb_chip dut (
    .adc_clk0     (1'b0),
    .adc_clk1     (1'b0),
    .adc_clk2     (1'b0),
    .adc_clk3     (1'b0),
    .adc_data0    (8'h00),
    .adc_data1    (8'h00),
    .adc_data2    (8'h00),
    .adc_data3    (8'h00),
    .core_clk     (clock),
    .rst_n        (1'b1),
    .host_clk     (1'b0),
    .host_rx_frame(1'b0),
    .host_rxd     (2'b00),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  tfb_channel dut (
    .core_clk        (clock),
    .core_rst_n      (1'b1),
    .core_hold       (1'b0),
    .slot_phase      (2'b00),
    .slot_bunch      (9'd0),
    .slot_valid      (1'b0),
    .sample_valid    (1'b0),
    .sample_data     (16'h0000),
    .exc_sin         (16'h0000),
    .exc_cos         (16'h0000),
    .cordic_req_ready(1'b0),
    .cordic_rsp_valid(1'b0),
    .cordic_rsp_bunch(9'd0),
    .cordic_rsp_step (5'd0),
    .cordic_rsp_phase(8'd0),
    .cfg_req_valid   (1'b0),
    .cfg_req_write   (1'b0),
    .cfg_req_addr    (12'h000),
    .cfg_req_wdata   (64'h0),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in[0]),
    .scan_out        (scan_out[0])
  );
`endif

  int    count [CHAINS];
  int    cycles;
  bit    sent [];
  logic  seen [];
  string report_path;
  int    report;

  // each chain gets its own pseudo-random sequence, so that two crossed
  // chains never match, with runs of ones and zeros at its start and middle
  task automatic make_pattern(int chain);
    bit [31:0] state;
    int        middle;
    state = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h85ebca6b);
    middle = cycles / 2;
    for (int t = 0; t < cycles; t++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      if (t < RUN || (t >= middle && t < middle + RUN)) begin
        sent[chain * cycles + t] = 1'b1;
      end else if (t < 2 * RUN || (t >= middle + RUN && t < middle + 2 * RUN)) begin
        sent[chain * cycles + t] = 1'b0;
      end else begin
        sent[chain * cycles + t] = state[31];
      end
    end
  endtask

  // the smallest delay at which every later bit out equals the bit shifted
  // in that many cycles before, or -1
  function automatic int measure(int chain);
    int result;
    bit matched;
    result = -1;
    for (int delay = 0; delay <= cycles - COMPARED_MIN && result < 0; delay++) begin
      matched = 1'b1;
      for (int t = delay; t < cycles && matched; t++) begin
        matched = seen[chain * cycles + t] === sent[chain * cycles + t - delay];
      end
      if (matched) begin
        result = delay;
      end
    end
    return result;
  endfunction

  function automatic int unknowns(int chain, int from);
    int result;
    result = 0;
    for (int t = from; t < cycles; t++) begin
      // $isunknown misreads elements of a dynamic array in Icarus
      if (seen[chain * cycles + t] !== 1'b0 && seen[chain * cycles + t] !== 1'b1) begin
        result++;
      end
    end
    return result;
  endfunction

  function automatic int mismatches(int chain, int delay);
    int result;
    result = 0;
    for (int t = delay; t < cycles; t++) begin
      if (seen[chain * cycles + t] !== sent[chain * cycles + t - delay]) begin
        result++;
      end
    end
    return result;
  endfunction

  function automatic int first_mismatch(int chain, int delay);
    int result;
    result = -1;
    for (int t = delay; t < cycles && result < 0; t++) begin
      if (seen[chain * cycles + t] !== sent[chain * cycles + t - delay]) begin
        result = t;
      end
    end
    return result;
  endfunction

  task automatic note(string text);
    $display("%s", text);
    $fdisplay(report, "%s", text);
  endtask

  initial begin
    int    longest;
    int    given;
    int    failures;
    int    measured;
    string lengths;
    string verdict;

    if (!$value$plusargs("report=%s", report_path)) begin
      $display("FAIL scan-shift %s: no +report= file given", LEVEL);
      $finish(0);
    end
    report = $fopen(report_path, "w");
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("count%0d=%%d", chain), given)) begin
        note($sformatf("FAIL scan-shift %s: no netlist count for chain %0d", LEVEL, chain));
        $finish(0);
      end
      count[chain] = given;
      if (count[chain] > longest) begin
        longest = count[chain];
      end
    end
    cycles = longest + MARGIN;
    sent = new[CHAINS * cycles];
    seen = new[CHAINS * cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
    end

    // scan_in is forced and scan_out strobed while the clock is low, before
    // the cycle's pulse, so that a chain that starts on falling-edge flops
    // takes its first bit on that pulse's falling edge
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain * cycles + t];
      end
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain * cycles + t] = scan_out[chain];
      end
      #5;
      clock = 1'b1;
      #20;
      clock = 1'b0;
      #10;
    end

    note($sformatf("%s: %0d shift cycles of 40 ns, test_mode, scan_en and rst_n high, every other input low", LEVEL, cycles));
    note("tester cycle: scan_in forced at 0 ns, scan_out strobed at 5 ns, core_clk high from 10 ns to 30 ns");
    failures = 0;
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = measure(chain);
      lengths = {lengths, $sformatf(" %0d", measured)};
      if (measured > 0 && measured == count[chain]) begin
        note($sformatf("chain %0d: length %0d measured, %0d scan flops in the netlist, %0d bits compared", chain,
                       measured, count[chain], cycles - measured));
      end else begin
        failures++;
        if (measured < 0) begin
          note($sformatf("chain %0d: no length fits the output; at the netlist length %0d, %0d of %0d bits differ (first in cycle %0d), %0d unknown",
                         chain, count[chain], mismatches(chain, count[chain]), cycles - count[chain],
                         first_mismatch(chain, count[chain]), unknowns(chain, count[chain])));
        end else if (measured == 0) begin
          note($sformatf("chain %0d: length zero, scan_in reaches scan_out without a flop", chain));
        end else begin
          note($sformatf("chain %0d: length %0d measured, but %0d scan flops in the netlist", chain, measured,
                         count[chain]));
        end
      end
    end

    verdict = failures == 0 ? "PASS" : "FAIL";
    note($sformatf("%s scan-shift %s: %0d of %0d chains shift exactly, lengths%s measured, %0d cycles", verdict,
                   LEVEL, CHAINS - failures, CHAINS, lengths, cycles));
    $fclose(report);
    $finish(0);
  end

endmodule

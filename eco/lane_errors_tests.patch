diff --git a/tb/tfb_checker.sv b/tb/tfb_checker.sv
index 8bdf519..c208665 100644
--- a/tb/tfb_checker.sv
+++ b/tb/tfb_checker.sv
@@ -206,6 +206,189 @@ package tfb_checker_pkg;
     endfunction
   endclass
 
+  typedef enum int {
+    COUNT_NONE = 0,
+    COUNT_SURE = 1,
+    COUNT_MAYBE = 2
+  } count_e;
+
+  // a clear of the lane error counts: a COMMAND write with clear_counts, or the chip reset,
+  // which clears at the release of rst_n
+  class tfb_count_clear;
+    tfb_host_request request;
+    longint release_ps;
+
+    function new(tfb_host_request request_in, longint release_in);
+      request = request_in;
+      release_ps = release_in;
+    endfunction
+  endclass
+
+  class tfb_count_read;
+    tfb_host_request request;
+    tfb_count_clear clear;
+
+    function new(tfb_host_request request_in, tfb_count_clear clear_in);
+      request = request_in;
+      clear = clear_in;
+    endfunction
+  endclass
+
+  // Bad words are kept by the dac_clk edge of their slot. The lane reads a word about 14 core
+  // cycles ahead of that edge, and its count may step anywhere from early_ps to late_ps ahead
+  // of it. A read of LANE_ERRORS samples the counts between its last request bit and its
+  // response, and a clear lands between the same two points of its write.
+  class tfb_lane_counts;
+    longint early_ps;
+    longint late_ps;
+    longint word_ps [4][$];
+    int sure_before [4][$];
+    int sure_total [4];
+    int maybe_total [4];
+    tfb_count_clear last_clear;
+    tfb_count_clear reset_clear;
+    tfb_count_read reads [$];
+    longint known_ps;
+    int errors;
+    int bench_errors;
+    int reads_judged;
+    int widest;
+
+    function new(longint core_period_ps);
+      early_ps = 16 * core_period_ps;
+      late_ps = 6 * core_period_ps;
+      last_clear = new(null, 0);
+      reset_clear = null;
+      known_ps = 0;
+      errors = 0;
+      bench_errors = 0;
+      reads_judged = 0;
+      widest = 0;
+      for (int lane = 0; lane < 4; lane++) begin
+        sure_total[lane] = 0;
+        maybe_total[lane] = 0;
+      end
+    endfunction
+
+    function void fail(string text);
+      errors++;
+      if (errors <= 40) $display("ERROR %0t: counts: %s", $time, text);
+    endfunction
+
+    function void bench_fail(string text);
+      bench_errors++;
+      if (bench_errors <= 40) $display("ERROR %0t: bench: counts: %s", $time, text);
+    endfunction
+
+    function void add_word(int lane, longint t_dac, bit sure);
+      word_ps[lane].push_back(t_dac);
+      sure_before[lane].push_back(sure_total[lane]);
+      if (sure) sure_total[lane]++;
+      else maybe_total[lane]++;
+    endfunction
+
+    // every bad word up to this dac_clk edge is known
+    function void advance(longint t);
+      if (t > known_ps) known_ps = t;
+    endfunction
+
+    function void add_clear(tfb_host_request request);
+      last_clear = new(request, 0);
+    endfunction
+
+    function void reset_assert(longint forever_ps);
+      reset_clear = new(null, forever_ps);
+      last_clear = reset_clear;
+    endfunction
+
+    function void reset_release(longint t);
+      if (reset_clear != null) reset_clear.release_ps = t;
+      reset_clear = null;
+    endfunction
+
+    function void add_read(tfb_host_request request);
+      tfb_count_read read = new(request, last_clear);
+      reads.push_back(read);
+    endfunction
+
+    // first word at or after t
+    function int lower_bound(int lane, longint t);
+      int low = 0;
+      int high = word_ps[lane].size();
+      while (low < high) begin
+        int middle = (low + high) / 2;
+        if (word_ps[lane][middle] < t) low = middle + 1;
+        else high = middle;
+      end
+      return low;
+    endfunction
+
+    function int sure_at(int lane, int index);
+      return index < sure_before[lane].size() ? sure_before[lane][index] : sure_total[lane];
+    endfunction
+
+    function void judge_read(tfb_count_read read);
+      tfb_host_request request = read.request;
+      longint clear_early;
+      longint clear_late;
+      reads_judged++;
+      if (read.clear.request == null) begin
+        clear_early = read.clear.release_ps;
+        clear_late = read.clear.release_ps;
+      end else if (!read.clear.request.answered) begin
+        bench_fail($sformatf("%s: its clear_counts write was not answered", request.label));
+        return;
+      end else begin
+        clear_early = read.clear.request.issue_ps;
+        clear_late = read.clear.request.answer_ps;
+      end
+      for (int lane = 0; lane < 4; lane++) begin
+        int value = int'(request.rdata[16 * lane +: 16]);
+        int low_first = lower_bound(lane, clear_late + early_ps);
+        int low_last = lower_bound(lane, request.issue_ps + late_ps);
+        int high_first = lower_bound(lane, clear_early + late_ps);
+        int high_last = lower_bound(lane, request.answer_ps + early_ps + 1);
+        int low = low_last > low_first ? sure_at(lane, low_last) - sure_at(lane, low_first) : 0;
+        int high = high_last > high_first ? high_last - high_first : 0;
+        if (low > 65535) low = 65535;
+        if (high > 65535) high = 65535;
+        if (high - low > widest) widest = high - low;
+        if (value < low || value > high)
+          fail($sformatf("%s answered at %0d ps: lane %0d counts %0d, the bad words allow %0d to %0d",
+                         request.label, request.answer_ps, lane, value, low, high));
+      end
+    endfunction
+
+    // A read is judged once every word that may fall inside it is known; closing judges the
+    // rest, and lost says that words which were never modelled may fall inside them.
+    function void judge(bit closing, bit lost);
+      tfb_count_read kept [$];
+      bit due = closing;
+      foreach (reads[n]) if (reads[n].request.finished && reads[n].request.answer_ps + early_ps < known_ps) due = 1;
+      if (!due) return;
+      foreach (reads[n]) begin
+        tfb_host_request request = reads[n].request;
+        if (request.finished && !request.answered) continue;
+        if (request.answered && request.status != 0) continue;
+        if (request.answered && (request.answer_ps + early_ps < known_ps || (closing && !lost))) begin
+          judge_read(reads[n]);
+        end else if (closing) begin
+          bench_fail($sformatf("%s: not judged, its bad words are not all known", request.label));
+        end else begin
+          kept.push_back(reads[n]);
+        end
+      end
+      reads = kept;
+    endfunction
+
+    function void summary();
+      for (int lane = 0; lane < 4; lane++)
+        $display("counts lane %0d: %0d bad words, %0d of them possibly not counted", lane,
+                 sure_total[lane] + maybe_total[lane], maybe_total[lane]);
+      $display("counts: %0d reads of LANE_ERRORS judged, widest allowed range %0d", reads_judged, widest);
+    endfunction
+  endclass
+
   class tfb_variant;
     tfb_bunch state;
     longint kick;
diff --git a/tb/tfb_chip_tb.sv b/tb/tfb_chip_tb.sv
index b827e3d..dd39b49 100644
--- a/tb/tfb_chip_tb.sv
+++ b/tb/tfb_chip_tb.sv
@@ -163,6 +163,9 @@ module tfb_chip_tb;
   bit adc_run [LANES];
   bit adc_stopped [LANES];
   int adc_fault [longint];
+  longint fault_from [LANES] = '{default: 0};
+  longint fault_to [LANES] = '{default: 0};
+  int fault_kind [LANES] = '{default: 0};
   longint record_index [LANES][RECORDS];
   bit [15:0] record_word [LANES][RECORDS];
   longint record_fall_ps [LANES][RECORDS];
@@ -184,6 +187,7 @@ module tfb_chip_tb;
   function automatic int fault_at(int lane, longint index);
     longint key = fault_key(lane, index);
     if (adc_fault.exists(key)) return adc_fault[key];
+    if (index >= fault_from[lane] && index < fault_to[lane]) return fault_kind[lane];
     return 0;
   endfunction
 
@@ -311,6 +315,7 @@ module tfb_chip_tb;
   bit enable_ever [LANES];
   longint enable_issue_ps [LANES];
   tfb_channel_checker channel_model [LANES];
+  tfb_lane_counts lane_counts;
 
   // lane readiness as the specification gives it, advanced slot by slot
 
@@ -349,7 +354,8 @@ module tfb_chip_tb;
     align_latest_ps = latest;
   endfunction
 
-  function automatic int lane_step(int lane, longint slot, longint index, longint t_dac, output longint x);
+  function automatic int lane_step(int lane, longint slot, longint index, longint t_dac, output longint x,
+                                   output count_e bad);
     longint zone_start = t_dac - 48 * core_ps;
     longint zone_end = t_dac + 8 * core_ps;
     bit overlap = 0;
@@ -360,7 +366,9 @@ module tfb_chip_tb;
     bit [15:0] word;
     bit parity_ok;
     int result;
+    bit uncertain;
     x = 0;
+    bad = COUNT_NONE;
 
     while (lane_events[lane].size() > 0) begin
       tfb_lane_event lane_event = lane_events[lane][0];
@@ -418,23 +426,30 @@ module tfb_chip_tb;
         end
       end
     end else begin
+      uncertain = lane_maybe[lane] || overlap;
       if (!good) begin
         lane_missing_run[lane]++;
         if (lane_missing_run[lane] >= 2) lane_ready[lane] = 1'b0;
+        // a lane whose clock stopped drops its ready about when its second word goes missing
+        bad = lane_missing_run[lane] == 1 ? COUNT_SURE : COUNT_MAYBE;
         result = SLOT_DEAD;
       end else begin
         lane_missing_run[lane] = 0;
         if (!parity_ok) begin
+          bad = COUNT_SURE;
           result = SLOT_DEAD;
         end else if (word[14] != (bunch == 0)) begin
           lane_ready[lane] = 1'b0;
           lane_maybe[lane] = 1'b0;
+          bad = COUNT_SURE;
           result = SLOT_DEAD;
         end else begin
           if (bunch == 0) lane_maybe[lane] = 1'b0;
           result = lane_maybe[lane] ? SLOT_EITHER : SLOT_VALID;
         end
       end
+      // a word never sent, or no longer kept, may belong to a slot that did not run
+      if (bad != COUNT_NONE && (uncertain || !sent)) bad = COUNT_MAYBE;
     end
     if (lane_maybe[lane] && result == SLOT_DEAD) result = SLOT_EITHER;
     if (overlap && result != SLOT_DEAD) result = SLOT_EITHER;
@@ -686,6 +701,7 @@ module tfb_chip_tb;
     longint x;
     int validity;
     int verdict;
+    count_e bad;
     bit ready_before;
     bit [LANES-1:0] stored;
     if (entry.kind == ENTRY_START) begin
@@ -709,7 +725,8 @@ module tfb_chip_tb;
       longint sine = address >= 0 ? table_sin[address] : 0;
       longint cosine = address >= 0 ? table_cos[address] : 0;
       ready_before = lane_ready[lane] && !lane_in_reset[lane];
-      validity = lane_step(lane, entry.slot, index, entry.t_dac, x);
+      validity = lane_step(lane, entry.slot, index, entry.t_dac, x, bad);
+      if (bad != COUNT_NONE) lane_counts.add_word(lane, entry.t_dac, bad == COUNT_SURE && entry.observed);
       // a slot after the last dac_clk edge of a schedule may not have run
       if (!entry.observed && validity == SLOT_VALID) validity = SLOT_EITHER;
       verdict = channel_model[lane].process_slot(entry.slot, bunch, entry.t_dac, validity, x, sine, cosine,
@@ -727,6 +744,7 @@ module tfb_chip_tb;
       end
       capture_seen[bunch] = entry.observed;
     end
+    lane_counts.advance(entry.t_dac);
   endfunction
 
   function automatic void advance_model();
@@ -746,6 +764,9 @@ module tfb_chip_tb;
   always @(posedge core_clk) if (judging && rst_n) begin
     if (epoch_active && now_ps() - last_edge_ps > 2 * adc_ps) close_epoch();
     if (slot_queue.size() > 0) advance_model();
+    // no lane reads a word while the schedule is stopped
+    if (!epoch_active && slot_queue.size() == 0) lane_counts.advance(now_ps());
+    lane_counts.judge(0, 0);
     if (!epoch_active && now_ps() - last_edge_ps > 6 * adc_ps)
       for (int lane = 0; lane < LANES; lane++)
         if (dac_data[lane] !== 8'h00) fail($sformatf("dac_data%0d is %02h with the schedule stopped", lane, dac_data[lane]));
@@ -834,6 +855,10 @@ module tfb_chip_tb;
     discard_ps = now_ps();
   endfunction
 
+  // a change of host_ps moves the grid of host_clk edges
+  longint host_fall_ps = 0;
+  always @(negedge host_clk) host_fall_ps = now_ps();
+
   // length of the frame on host_rx_frame as the chip samples it
   int receive_run = 0;
   always @(posedge host_clk) receive_run <= host_rx_frame ? receive_run + 1 : 0;
@@ -961,11 +986,11 @@ module tfb_chip_tb;
   endfunction
 
   function automatic void decode_top(tfb_host_request request, bit write, int register, bit [63:0] data);
-    if (register > 8) begin
+    if (register > 9) begin
       request.allowed_status = 2;
       return;
     end
-    if (write && (register == 0 || register == 3)) begin
+    if (write && (register == 0 || register == 3 || register == 9)) begin
       request.allowed_status = 2;
       return;
     end
@@ -983,6 +1008,7 @@ module tfb_chip_tb;
           for (int n = 0; n < LANES; n++) bases[8 * n +: 5] = 5'(shadow_cfg[n].step_base);
           expect_read(request, bases, '1);
         end
+        9: lane_counts.add_read(request);
         default: ;
       endcase
       return;
@@ -1016,6 +1042,7 @@ module tfb_chip_tb;
       end
       2: begin
         if (data[1]) request.capture_arm = 1'b1;
+        if (data[3]) lane_counts.add_clear(request);
       end
       4, 5: begin
         // rewriting the increment with its own value leaves the oscillator where it is
@@ -1270,13 +1297,18 @@ module tfb_chip_tb;
   endtask
 
   task automatic chip_reset_assert();
+    bit lost = 1'b0;
+    foreach (slot_queue[n]) if (slot_queue[n].kind == ENTRY_SLOT) lost = 1'b1;
     judging = 1'b0;
     rst_n = 1'b0;
     reset_bookkeeping();
+    lane_counts.judge(1, lost);
+    lane_counts.reset_assert(FOREVER_PS);
   endtask
 
   task automatic chip_reset_release();
     rst_n = 1'b1;
+    lane_counts.reset_release(now_ps());
     discard_ps = now_ps() + 4 * host_ps;
     while (discarded.size() > 0) void'(discarded.pop_front());
     wait_ps(8 * core_ps);
@@ -1436,9 +1468,11 @@ module tfb_chip_tb;
     if (epoch_discovered) wait_turns(1.1);
     else wait_ps(64 * core_ps);
     for (int lane = 0; lane < LANES; lane++) channel_model[lane].flush();
+    lane_counts.judge(1, 0);
     print_model_statistics();
+    lane_counts.summary();
     dac_hold_summary();
-    errors = tb_errors + tb_bench_errors;
+    errors = tb_errors + tb_bench_errors + lane_counts.errors + lane_counts.bench_errors;
     for (int lane = 0; lane < LANES; lane++) errors = errors + channel_model[lane].errors + channel_model[lane].bench_errors;
     $display("test %s: %0d errors, %0d requests, %0d responses, %0d schedule epochs, %0d discovered",
              test_name, errors, request_count, responses_seen, epoch_count, discoveries);
@@ -1713,7 +1747,7 @@ module tfb_chip_tb;
     bit [15:0] outside [15] = '{16'h0100, 16'h0fff, 16'h1200, 16'h1fff, 16'h2200, 16'h3200, 16'h4000, 16'h7fff,
                                 16'hc000, 16'hffff, 16'h8005, 16'h81ff, 16'h8800, 16'h9fff, 16'hbc00};
     // every register, both ways
-    for (int register = 0; register <= 8; register++) host_read_nb(16'(register));
+    for (int register = 0; register <= 9; register++) host_read_nb(16'(register));
     host_write_nb(16'h0005, 64'h0000_0000_1234_5678);
     host_write_nb(16'h0006, '1);
     host_write_nb(16'h0007, '1);
@@ -1759,6 +1793,7 @@ module tfb_chip_tb;
     // writes to read-only targets change nothing
     expect_request(1, 16'h0000, '1, 2, "write ID");
     expect_request(1, 16'h0003, '1, 2, "write STATUS");
+    expect_request(1, 16'h0009, '1, 2, "write LANE_ERRORS");
     expect_request(1, channel_address(2, 4), '1, 2, "write CH_STATUS");
     expect_request(1, 16'h2003, '1, 2, "write ADC capture");
     expect_request(1, 16'h3003, '1, 2, "write kick capture");
@@ -1770,8 +1805,8 @@ module tfb_chip_tb;
       expect_request(0, outside[n], 0, 2, $sformatf("read %04h", outside[n]));
       expect_request(1, outside[n], 64'h5555, 2, $sformatf("write %04h", outside[n]));
     end
-    expect_request(0, 16'h0009, 0, 2, "read unlisted register 0009");
-    expect_request(1, 16'h0009, 64'h1, 2, "write unlisted register 0009");
+    expect_request(0, 16'h000a, 0, 2, "read unlisted register 000a");
+    expect_request(1, 16'h000a, 64'h1, 2, "write unlisted register 000a");
     expect_request(0, 16'h00ff, 0, 2, "read unlisted register 00ff");
     read_id();
   endtask
@@ -2768,6 +2803,414 @@ module tfb_chip_tb;
     finish_run();
   endtask
 
+  // lane error counts: every kind of bad word, clears, resets and saturation
+
+  function automatic string fault_name(int kind);
+    case (kind)
+      FAULT_PARITY: return "parity error";
+      FAULT_NO_MARKER: return "no turn marker on bunch 0";
+      FAULT_MARKER: return "turn marker on another bunch";
+      default: return "missing word";
+    endcase
+  endfunction
+
+  task automatic expect_counts(int expected [LANES], string label);
+    tfb_host_request request = make_request(0, 16'h0009, 0);
+    request.label = label;
+    host_send(request);
+    host_wait(request);
+    if (!request.answered || request.status != 0) return;
+    for (int lane = 0; lane < LANES; lane++)
+      if (int'(request.rdata[16 * lane +: 16]) != expected[lane])
+        fail($sformatf("%s: lane %0d counts %0d, expected %0d", label, lane, request.rdata[16 * lane +: 16],
+                       expected[lane]));
+  endtask
+
+  function automatic longint word_ahead(int bunch, int lead);
+    longint index = stream_index(now_ps()) + lead;
+    while (index % 512 != bunch) index++;
+    return index;
+  endfunction
+
+  // every lane has read the word and its count has settled
+  task automatic wait_word_read(longint index);
+    wait_until_ps(grid_rise(0, index) + 8 * adc_ps);
+  endtask
+
+  // dac_clk falling edge of the slot that reads this word, in the running schedule
+  function automatic longint word_dac_ps(longint index);
+    return last_edge_ps + (index - epoch_k_base - last_slot_pushed) * adc_ps;
+  endfunction
+
+  task automatic wait_counts_judged();
+    longint limit = now_ps() + 1024 * adc_ps;
+    while (lane_counts.reads.size() > 0 && now_ps() < limit) wait_ps(adc_ps);
+    if (lane_counts.reads.size() > 0) bench_fail($sformatf("%0d reads of LANE_ERRORS not judged", lane_counts.reads.size()));
+  endtask
+
+  // four bunches a channel, loaded with the fast host clock, and every channel enabled in one turn
+  task automatic start_counting();
+    fast_host(1);
+    for (int channel = 0; channel < LANES; channel++) begin
+      write_channel(channel, 4096 - 1024 * channel, 0, 2);
+      configure_channel_set(channel, 4, 16);
+    end
+    fast_host(0);
+    wait_stream_bunch(60);
+    for (int channel = 0; channel < LANES; channel++) begin
+      discovery_channel[channel] = 1'b1;
+      host_write_nb(channel_address(channel, 0), 64'd1);
+    end
+    host_idle();
+    expect_discovery(8.0, "start of traffic");
+  endtask
+
+  // A clear moved across one bad word in steps of a core cycle. The word counts when the
+  // clear lands no later than the word's own cycle, so as the write moves later the outcome
+  // falls from 1 to 0 once. Which cycle the clear lands in is not seen at the pins, so the
+  // sweep cannot show that a clear in the word's own cycle leaves 1.
+  task automatic clear_sweep();
+    longint latest_zero = -1;
+    longint earliest_one = FOREVER_PS;
+    int zeros = 0;
+    int ones = 0;
+    for (int step = 0; step < 32; step++) begin
+      int lane = step % LANES;
+      longint lead_low = longint'(20 + step) * core_ps;
+      longint base;
+      longint start;
+      longint issue;
+      longint lead;
+      longint index = -1;
+      tfb_host_request clear;
+      tfb_host_request probe;
+      host_idle();
+
+      // every lane counts a word well ahead of the clear
+      base = stream_index(now_ps()) + 6;
+      for (int n = 0; n < LANES; n++) adc_fault[fault_key(n, base)] = FAULT_PARITY;
+
+      start = host_fall_ps + 2 * host_ps;
+      for (int attempt = 0; attempt < 64 && index < 0; attempt++) begin
+        issue = start + 43 * host_ps + host_ps / 2;
+        for (longint k = base + 24; k < base + 200 && index < 0; k++) begin
+          lead = word_dac_ps(k) - issue;
+          if (lead >= lead_low && lead < lead_low + core_ps && k % 512 > 2 && k % 512 < 509) index = k;
+        end
+        if (index < 0) start = start + host_ps;
+      end
+      if (index < 0 || !epoch_discovered) begin
+        bench_fail($sformatf("no bad word found %0d core cycles behind a clear", 20 + step));
+        continue;
+      end
+      adc_fault[fault_key(lane, index)] = FAULT_PARITY;
+      clear = make_request(1, 16'h0002, 64'h8);
+      clear.label = $sformatf("clear_counts %0d ps ahead of a bad word on lane %0d", lead, lane);
+      clear.start_ps = start;
+      host_send(clear);
+      host_wait(clear);
+      if (clear.issue_ps != issue) bench_fail($sformatf("clear sent at %0d ps, aimed at %0d ps", clear.issue_ps, issue));
+      wait_word_read(index);
+
+      probe = make_request(0, 16'h0009, 0);
+      probe.label = $sformatf("counts after clear_counts %0d ps ahead of a bad word on lane %0d", lead, lane);
+      host_send(probe);
+      host_wait(probe);
+      if (!probe.answered || probe.status != 0) continue;
+      for (int n = 0; n < LANES; n++)
+        if (n != lane && probe.rdata[16 * n +: 16] != 0)
+          fail($sformatf("%s: lane %0d counts %0d, expected 0", probe.label, n, probe.rdata[16 * n +: 16]));
+      case (int'(probe.rdata[16 * lane +: 16]))
+        0: begin
+          zeros++;
+          if (lead > latest_zero) latest_zero = lead;
+        end
+        1: begin
+          ones++;
+          if (lead < earliest_one) earliest_one = lead;
+        end
+        default: fail($sformatf("%s: lane %0d counts %0d, expected 0 or 1", probe.label, lane, probe.rdata[16 * lane +: 16]));
+      endcase
+    end
+    $display("clear sweep: %0d words cleared, %0d counted; cleared up to %0d ps and counted from %0d ps ahead of their dac_clk edge",
+             zeros, ones, latest_zero, earliest_one);
+    if (zeros == 0 || ones == 0) bench_fail("clear sweep did not cross the bad word");
+    else if (latest_zero >= earliest_one)
+      fail($sformatf("clear sweep: a word counted with the clear %0d ps ahead, and another cleared with it %0d ps ahead",
+                     earliest_one, latest_zero));
+  endtask
+
+  // runs of 96 bad words on lanes 0 and 2, 16 words apart, with one clear landing inside both
+  task automatic clear_in_runs();
+    longint first [LANES];
+    longint target;
+    longint start;
+    int low [LANES];
+    int high [LANES];
+    tfb_host_request clear;
+    tfb_host_request probe;
+    host_idle();
+    for (int lane = 0; lane < LANES; lane++) begin
+      first[lane] = stream_index(now_ps()) + 8 + 8 * lane;
+      low[lane] = 0;
+      high[lane] = 0;
+    end
+    for (int lane = 0; lane < LANES; lane += 2) begin
+      fault_from[lane] = first[lane];
+      fault_to[lane] = first[lane] + 96;
+      fault_kind[lane] = FAULT_PARITY;
+    end
+    target = word_dac_ps(first[0] + 56) - 20 * core_ps;
+    start = host_fall_ps + ((target - 43 * host_ps - host_ps / 2 - host_fall_ps) / host_ps) * host_ps;
+    if (start < now_ps() + host_ps) bench_fail("clear inside the runs placed too late");
+    clear = make_request(1, 16'h0002, 64'h8);
+    clear.label = "clear_counts inside runs of bad words on lanes 0 and 2";
+    clear.start_ps = start;
+    host_send(clear);
+    host_wait(clear);
+    wait_word_read(first[2] + 96);
+
+    // words whose count must come after the clear, and those whose count may
+    for (int lane = 0; lane < LANES; lane += 2) begin
+      for (longint k = first[lane]; k < first[lane] + 96; k++) begin
+        if (word_dac_ps(k) - 16 * core_ps >= clear.answer_ps) low[lane]++;
+        if (word_dac_ps(k) - 6 * core_ps >= clear.issue_ps) high[lane]++;
+      end
+      fault_to[lane] = 0;
+    end
+    probe = make_request(0, 16'h0009, 0);
+    probe.label = "counts after clear_counts inside runs of bad words";
+    host_send(probe);
+    host_wait(probe);
+    if (!probe.answered || probe.status != 0) return;
+    for (int lane = 0; lane < LANES; lane++) begin
+      int value = int'(probe.rdata[16 * lane +: 16]);
+      $display("clear inside runs: lane %0d counts %0d, the clear allows %0d to %0d", lane, value, low[lane], high[lane]);
+      if (value < low[lane] || value > high[lane])
+        fail($sformatf("%s: lane %0d counts %0d, the clear allows %0d to %0d", probe.label, lane, value, low[lane], high[lane]));
+    end
+  endtask
+
+  task automatic test_counts();
+    int expected [LANES] = '{default: 0};
+    int kinds [4] = '{FAULT_PARITY, FAULT_LATE, FAULT_MARKER, FAULT_NO_MARKER};
+    longint index;
+    tfb_host_request request;
+    longint base_ps;
+    longint release_ps;
+    for (int lane = 0; lane < LANES; lane++) adc_phase_ps[lane] = 10000 + 300 * lane;
+    begin_run();
+    expect_counts(expected, "counts after the chip reset");
+    start_counting();
+    wait_turns(1.0);
+    expect_counts(expected, "counts after alignment and warm-up");
+
+    // each kind of bad word on each lane alone; a marker error drops only its own lane
+    foreach (kinds[k]) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        int bunch = kinds[k] == FAULT_NO_MARKER ? 0 : 60 + 100 * lane + 20 * k;
+        index = word_ahead(bunch, 4);
+        adc_fault[fault_key(lane, index)] = kinds[k];
+        wait_word_read(index);
+        expected[lane]++;
+        expect_counts(expected, $sformatf("%s on lane %0d", fault_name(kinds[k]), lane));
+      end
+      // a lane rejoins at its next marker, which must not be the one that the next round drops
+      if (kinds[k] == FAULT_MARKER) wait_turns(1.0);
+    end
+    wait_turns(1.2);
+
+    // two lanes bad in one slot, then all four with different kinds
+    index = word_ahead(300, 4);
+    adc_fault[fault_key(1, index)] = FAULT_PARITY;
+    adc_fault[fault_key(3, index)] = FAULT_PARITY;
+    wait_word_read(index);
+    expected[1]++;
+    expected[3]++;
+    expect_counts(expected, "parity errors on lanes 1 and 3 in one slot");
+    index = word_ahead(420, 4);
+    adc_fault[fault_key(0, index)] = FAULT_PARITY;
+    adc_fault[fault_key(1, index)] = FAULT_LATE;
+    adc_fault[fault_key(2, index)] = FAULT_MARKER;
+    adc_fault[fault_key(3, index)] = FAULT_PARITY;
+    wait_word_read(index);
+    for (int lane = 0; lane < LANES; lane++) expected[lane]++;
+    expect_counts(expected, "four lanes bad in one slot");
+    wait_turns(1.0);
+
+    // clear_status, a break and writes to read-only and unlisted registers leave the counts
+    check_status(32'h000000f0, 32'h000000f0, "lane_error on every lane");
+    host_write(16'h0002, 64'h4);
+    check_status(32'h00000000, 32'h000000f0, "lane_error after clear_status");
+    expect_counts(expected, "counts after clear_status");
+    host_send(make_break(128));
+    expect_counts(expected, "counts after a break");
+    expect_request(1, 16'h0009, '1, 2, "write LANE_ERRORS with every bit set");
+    expect_request(1, 16'h0009, 64'h0, 2, "write LANE_ERRORS with zero");
+    expect_counts(expected, "counts after writes to LANE_ERRORS");
+    expect_request(0, 16'h000a, 0, 2, "read unlisted register 000a");
+    expect_request(1, 16'h000a, 64'h8, 2, "write unlisted register 000a with bit 3");
+    expect_request(1, 16'h0003, 64'h8, 2, "write STATUS with bit 3");
+    expect_request(1, 16'h0006, 64'h1ffffff, 1, "write STEP_FLOOR with bit 3");
+    expect_counts(expected, "counts after writes with bit 3 to other registers");
+
+    // lane 1 held in reset: its bad words are not read, and lane 0 counts on
+    host_idle();
+    wait_stream_bunch(100);
+    host_write(16'h0001, 64'h2);
+    index = stream_index(now_ps()) + 20;
+    for (int n = 0; n < 8; n++) adc_fault[fault_key(1, index + n)] = FAULT_PARITY;
+    adc_fault[fault_key(1, index + 10)] = FAULT_MARKER;
+    adc_fault[fault_key(0, index + 4)] = FAULT_PARITY;
+    expected[0]++;
+    wait_word_read(index + 12);
+    host_write(16'h0001, 64'h0);
+    wait_turns(1.3);
+    check_status(32'h0000000f, 32'h0000000f, "lanes ready after the reset of lane 1");
+    expect_counts(expected, "counts after a reset of lane 1");
+
+    // partition reset alone
+    host_write(16'h0001, 64'h400);
+    host_write(16'h0001, 64'h0);
+    restore_channel(2);
+    wait_turns(0.5);
+    expect_counts(expected, "counts after a reset of partition 2");
+
+    // realignment alone
+    begin
+      int earlier = discoveries;
+      host_write(16'h0002, 64'h1);
+      expect_new_discovery(earlier, 10.0, "realignment");
+    end
+    expect_counts(expected, "counts after a realignment");
+
+    // clear_counts alone, which leaves the sticky bits
+    host_write(16'h0002, 64'h4);
+    index = word_ahead(100, 4);
+    adc_fault[fault_key(0, index)] = FAULT_PARITY;
+    adc_fault[fault_key(2, index)] = FAULT_PARITY;
+    wait_word_read(index);
+    expected[0]++;
+    expected[2]++;
+    expect_counts(expected, "counts ahead of clear_counts");
+    host_write(16'h0002, 64'h8);
+    for (int lane = 0; lane < LANES; lane++) expected[lane] = 0;
+    expect_counts(expected, "counts after clear_counts");
+    check_status(32'h00000050, 32'h000000f0, "lane_error after clear_counts");
+
+    clear_sweep();
+    clear_in_runs();
+    host_write(16'h0002, 64'h8);
+    expect_counts(expected, "counts cleared after the runs");
+
+    // the chip reset at its minimum length, and a read of the counts in the first cycle after it
+    index = word_ahead(100, 4);
+    for (int lane = 0; lane < LANES; lane++)
+      for (int n = 0; n <= lane; n++) adc_fault[fault_key(lane, index + 2 * n)] = FAULT_PARITY;
+    wait_word_read(index + 8);
+    for (int lane = 0; lane < LANES; lane++) expected[lane] = lane + 1;
+    expect_counts(expected, "counts ahead of the chip reset");
+    wait_counts_judged();
+    host_idle();
+    base_ps = host_fall_ps + 2 * host_ps;
+    release_ps = base_ps + 25000 + 160000;
+    request = make_request(0, 16'h0009, 0);
+    request.label = "counts read in the first cycle after the chip reset";
+    request.gap_cycles = 0;
+    request.abort_on_reset = 1'b0;
+    request.start_ps = release_ps + 15000;
+    wait_until_ps(release_ps - 160000);
+    fork
+      chip_reset(160000);
+      begin
+        wait_ps(1000);
+        host_send(request);
+      end
+    join
+    host_wait(request);
+    if (request.sent_ps != release_ps + 15000)
+      bench_fail($sformatf("first read after the chip reset sent at %0d ps, aimed at %0d ps", request.sent_ps, release_ps + 15000));
+    if (!request.answered || request.status != 0 || request.rdata != 0)
+      fail($sformatf("%s: status %02h, counts %016h", request.label, request.status, request.rdata));
+    for (int lane = 0; lane < LANES; lane++) expected[lane] = 0;
+    wait_turns(3.0);
+    expect_counts(expected, "counts once the lanes are aligned after the chip reset");
+    start_counting();
+    index = word_ahead(200, 4);
+    for (int lane = 0; lane < LANES; lane++) adc_fault[fault_key(lane, index)] = FAULT_PARITY;
+    wait_word_read(index);
+    for (int lane = 0; lane < LANES; lane++) expected[lane] = 1;
+    expect_counts(expected, "counts after the chip reset and one bad word a lane");
+    finish_run();
+  endtask
+
+  // Every word of every lane bad, the lanes starting 256 words apart, until each count has
+  // had 600 words more than 65,535. At one bad word a slot a count saturates after 128 turns,
+  // the shortest run that can reach the limit.
+  task automatic test_saturation();
+    int expected [LANES];
+    longint first [LANES];
+    longint storm = 65535 + 600;
+    longint stagger = 256;
+    longint index;
+    for (int lane = 0; lane < LANES; lane++) adc_phase_ps[lane] = 20000 + 200 * lane;
+    begin_run();
+    start_counting();
+    host_idle();
+    index = stream_index(now_ps()) + 8;
+    for (int lane = 0; lane < LANES; lane++) begin
+      first[lane] = index + stagger * lane;
+      fault_from[lane] = first[lane];
+      fault_to[lane] = first[lane] + storm;
+      fault_kind[lane] = FAULT_PARITY;
+    end
+
+    // the model judges every read on the way, which covers the carries of the count
+    for (int step = 0; step < 16; step++) begin
+      wait_until_ps(grid_rise(0, first[0] + 100 + 4096 * longint'(step)));
+      host_read_nb(16'h0009);
+    end
+
+    // lane 0 a few words short of the limit
+    wait_until_ps(grid_rise(0, first[0] + 65535 - 120));
+    host_read_nb(16'h0009);
+    host_idle();
+
+    // lanes 0 and 1 saturated, lanes 2 and 3 still counting
+    wait_until_ps(grid_rise(0, first[1] + 65535 + 24));
+    begin
+      tfb_host_request request = make_request(0, 16'h0009, 0);
+      request.label = "counts with lanes 0 and 1 saturated";
+      host_send(request);
+      host_wait(request);
+      if (request.rdata[15:0] != 16'hffff || request.rdata[31:16] != 16'hffff)
+        fail($sformatf("%s: lanes 0 and 1 count %0d and %0d", request.label, request.rdata[15:0], request.rdata[31:16]));
+      if (request.rdata[47:32] == 16'hffff || request.rdata[63:48] == 16'hffff || request.rdata[47:32] < 16'hff00)
+        fail($sformatf("%s: lanes 2 and 3 count %0d and %0d", request.label, request.rdata[47:32], request.rdata[63:48]));
+    end
+
+    // every lane past the limit, then the storm over
+    for (int lane = 0; lane < LANES; lane++) expected[lane] = 65535;
+    wait_until_ps(grid_rise(0, first[3] + 65535 + 64));
+    expect_counts(expected, "counts with every lane saturated");
+    wait_word_read(first[3] + storm);
+    expect_counts(expected, "counts after 600 more bad words on every lane");
+    wait_turns(1.0);
+    expect_counts(expected, "counts a turn after the bad words ended");
+    check_status(32'h000000ff, 32'h000000ff, "lanes ready with lane_error after the bad words");
+
+    // a saturated count clears and counts again
+    host_write(16'h0002, 64'h8);
+    for (int lane = 0; lane < LANES; lane++) expected[lane] = 0;
+    expect_counts(expected, "counts cleared from saturation");
+    index = word_ahead(300, 4);
+    adc_fault[fault_key(1, index)] = FAULT_PARITY;
+    wait_word_read(index);
+    expected[1] = 1;
+    expect_counts(expected, "one bad word after the saturated counts were cleared");
+    finish_run();
+  endtask
+
   // main
 
   bit started = 1'b0;
@@ -2842,6 +3285,7 @@ module tfb_chip_tb;
     if ($value$plusargs("period_ns=%f", period_ns)) core_ps = 2 * longint'(period_ns * 500.0);
     adc_ps = 4 * core_ps;
     random_state = mix64(seed ^ 64'h5deece66d);
+    lane_counts = new(core_ps);
     if ($value$plusargs("trace=%d", trace_value)) trace_channel = trace_value;
     for (int lane = 0; lane < LANES; lane++) begin
       adc_phase_ps[lane] = 0;
@@ -2863,6 +3307,9 @@ module tfb_chip_tb;
       lane_missing_run[lane] = 0;
       lane_rejoin_after_ps[lane] = 0;
       lane_release_issue_ps[lane] = 0;
+      fault_from[lane] = 0;
+      fault_to[lane] = 0;
+      fault_kind[lane] = 0;
       measure_matched[lane] = 0;
       discovery_latency_ps[lane] = 0;
       for (int index = 0; index < RECORDS; index++) begin
@@ -2905,6 +3352,8 @@ module tfb_chip_tb;
       "capture": test_capture();
       "warmup": test_warmup();
       "alignment": test_align();
+      "counts": test_counts();
+      "saturation": test_saturation();
       default: begin
         $display("ERROR unknown test %s", test_name);
         $display("BENCH FAIL");

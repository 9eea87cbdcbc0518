package tfb_checker_pkg;

  import tfb_model_pkg::*;

  typedef enum int {
    SLOT_DEAD = 0,
    SLOT_VALID = 1,
    SLOT_EITHER = 2
  } slot_validity_e;

  typedef enum int {
    WORD_HISTORY = 0,
    WORD_COEFFICIENT = 1,
    WORD_ESTIMATOR = 2
  } word_e;

  typedef enum int {
    EVENT_CONFIG = 0,
    EVENT_PARTITION_RESET = 1
  } event_e;

  // a host access as the checker sees it: the last request bit was sampled at issue_ps and
  // the first response bit left at answer_ps, so the access landed between the two
  class tfb_access;
    int bunch;
    word_e region;
    bit write;
    bit [63:0] wdata;
    bit [63:0] rdata;
    longint issue_ps;
    longint answer_ps;
    bit answered;
    bit void_access;
    int tag;

    function new();
      void_access = 0;
      bunch = 0;
      region = WORD_HISTORY;
      write = 0;
      wdata = 0;
      rdata = 0;
      issue_ps = 0;
      answer_ps = 0;
      answered = 0;
      tag = 0;
    endfunction

    function bit lands_before(longint zone_start);
      return answered && answer_ps < zone_start;
    endfunction

    function bit lands_after(longint zone_end);
      return issue_ps > zone_end;
    endfunction
  endclass

  // a change of the channel's registers, or its partition reset; effect_ps widens the
  // window for effects that trail the register write
  class tfb_channel_event;
    event_e kind;
    tfb_config cfg;
    longint issue_ps;
    longint answer_ps;
    longint effect_ps;
    bit answered;

    function new();
      kind = EVENT_CONFIG;
      cfg = null;
      issue_ps = 0;
      answer_ps = 0;
      effect_ps = 0;
      answered = 0;
    endfunction

    function bit lands_before(longint zone_start);
      return answered && answer_ps + effect_ps < zone_start;
    endfunction

    function bit lands_after(longint zone_end);
      return issue_ps > zone_end;
    endfunction
  endclass

  // a lane reset being asserted or released through the control register
  class tfb_lane_event;
    bit assert_reset;
    longint issue_ps;
    longint answer_ps;
    bit answered;

    function new(bit assert_in);
      assert_reset = assert_in;
      issue_ps = 0;
      answer_ps = 0;
      answered = 0;
    endfunction
  endclass

  typedef enum int {
    ENTRY_SLOT = 0,
    ENTRY_START = 1,
    ENTRY_STOP = 2
  } entry_e;

  // one dac_clk falling edge mapped to a scheduled slot, or an epoch boundary
  class tfb_observed_slot;
    entry_e kind;
    bit [3:0] measured;
    bit discovered;
    longint slot;
    longint t_dac;
    bit observed;
    bit [15:0] kick [4];

    function new();
      kind = ENTRY_SLOT;
      measured = 0;
      discovered = 0;
      slot = 0;
      t_dac = 0;
      observed = 0;
      foreach (kick[n]) kick[n] = 0;
    endfunction
  endclass

  class tfb_host_request;
    int id;
    string label;
    bit [1:0] pairs [$];
    bit is_break;
    int gap_cycles;
    longint start_ps;
    bit obey_limit;
    bit response_expected;
    bit response_optional;
    int allowed_status;
    bit check_data;
    bit [63:0] expect_data;
    bit [63:0] expect_mask;
    bit two_values;
    bit [63:0] expect_other;
    bit capture_arm;
    bit abort_on_reset;
    bit send_in_reset;
    bit oscillator_write;
    bit needs_decode;
    bit write;
    bit [15:0] address;
    bit [63:0] wdata;
    bit test_check;
    bit [63:0] test_data;
    bit [63:0] test_mask;
    longint issue_ps;
    longint sent_ps;
    longint answer_ps;
    bit sent;
    bit answered;
    bit finished;
    bit [7:0] status;
    bit [63:0] rdata;
    tfb_access accesses [$];
    tfb_channel_event channel_events [$];
    tfb_lane_event lane_events [$];

    function new();
      id = 0;
      label = "";
      is_break = 0;
      gap_cycles = 1;
      start_ps = 0;
      obey_limit = 1;
      response_expected = 1;
      response_optional = 0;
      allowed_status = 1;
      check_data = 0;
      expect_data = 0;
      expect_mask = 0;
      two_values = 0;
      expect_other = 0;
      capture_arm = 0;
      abort_on_reset = 1;
      send_in_reset = 0;
      oscillator_write = 0;
      needs_decode = 0;
      write = 0;
      address = 0;
      wdata = 0;
      test_check = 0;
      test_data = 0;
      test_mask = 0;
      issue_ps = 0;
      sent_ps = 0;
      answer_ps = 0;
      sent = 0;
      answered = 0;
      finished = 0;
      status = 0;
      rdata = 0;
    endfunction

    function void set_bits(bit [127:0] value, int count);
      pairs.delete();
      for (int n = count / 2 - 1; n >= 0; n--) pairs.push_back(value[2 * n +: 2]);
    endfunction
  endclass

  class tfb_variant;
    tfb_bunch state;
    longint kick;
    bit kick_known;

    function new(tfb_bunch state_in, longint kick_in, bit known_in);
      state = state_in;
      kick = kick_in;
      kick_known = known_in;
    endfunction
  endclass

  class tfb_channel_checker;
    int channel;
    int taps;
    longint zone_before_ps;
    longint zone_after_ps;
    int max_outcomes;

    tfb_config cfg;
    int warm_count;
    tfb_bunch outcomes [BUNCHES][$];
    tfb_access pending [BUNCHES][$];
    tfb_channel_event events [$];
    tfb_access unanswered [$];
    tfb_channel_event unanswered_events [$];

    int errors;
    int bench_errors;
    longint kicks_checked;
    longint kicks_unchecked;
    longint kicks_nonzero;
    longint reads_checked;
    int widest;
    longint running_slots;
    int trace_bunch;
    longint accesses_in_flight;

    // step writes that the sweep may still land on a bunch's word, taken from the I and Q
    // that the word held at and since the bunch's last slot; bits 55:53 are left zero,
    // because a step write keeps the spare bits of the word that it lands on
    bit [15:0] sweep_steps [BUNCHES][$];
    bit sweep_unknown [BUNCHES];
    bit [15:0] slot_steps [$];
    bit slot_unknown;
    int slot_bunch;
    bit [15:0] late_steps [BUNCHES][$];
    longint late_reads;

    function new(int channel_in, int taps_in, longint core_period_ps);
      channel = channel_in;
      taps = taps_in;
      zone_before_ps = 48 * core_period_ps;
      zone_after_ps = 8 * core_period_ps;
      max_outcomes = 64;
      cfg = new();
      warm_count = 0;
      errors = 0;
      bench_errors = 0;
      kicks_checked = 0;
      kicks_unchecked = 0;
      kicks_nonzero = 0;
      reads_checked = 0;
      widest = 1;
      running_slots = 0;
      trace_bunch = -1;
      accesses_in_flight = 0;
      late_reads = 0;
      slot_bunch = -1;
      slot_unknown = 0;
      for (int b = 0; b < BUNCHES; b++) begin
        tfb_bunch unknown = new();
        outcomes[b].push_back(unknown);
        sweep_unknown[b] = 0;
      end
    endfunction

    // chip reset: registers to their reset values, memory contents undefined
    function void power_up();
      cfg = new();
      warm_count = 0;
      events.delete();
      unanswered.delete();
      unanswered_events.delete();
      for (int b = 0; b < BUNCHES; b++) begin
        tfb_bunch unknown = new();
        outcomes[b].delete();
        outcomes[b].push_back(unknown);
        pending[b].delete();
      end
      forget_sweep();
    endfunction

    // a chip or partition reset clears the sweep and any step that it had in flight
    function void forget_sweep();
      for (int b = 0; b < BUNCHES; b++) begin
        sweep_steps[b].delete();
        sweep_unknown[b] = 0;
        late_steps[b].delete();
      end
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40) $display("ERROR %0t ch%0d: %s", $time, channel, text);
    endfunction

    function void bench_fail(string text);
      bench_errors++;
      if (bench_errors <= 40) $display("ERROR bench ch%0d: %s", channel, text);
    endfunction

    // host traffic

    function void add_access(tfb_access access);
      pending[access.bunch].push_back(access);
      unanswered.push_back(access);
    endfunction

    function void add_event(tfb_channel_event channel_event);
      events.push_back(channel_event);
      unanswered_events.push_back(channel_event);
    endfunction

    function void answered_now();
      while (unanswered.size() > 0 && unanswered[0].answered) void'(unanswered.pop_front());
      while (unanswered_events.size() > 0 && unanswered_events[0].answered)
        void'(unanswered_events.pop_front());
    endfunction

    // a slot can be judged once every access that may have landed inside its zone is answered
    function bit ready(longint t_dac);
      longint zone_end = t_dac + zone_after_ps;
      answered_now();
      if (unanswered.size() > 0 && unanswered[0].issue_ps <= zone_end) return 0;
      if (unanswered_events.size() > 0 && unanswered_events[0].issue_ps <= zone_end) return 0;
      return 1;
    endfunction

    function void commit(tfb_channel_event channel_event);
      if (channel_event.kind == EVENT_PARTITION_RESET) begin
        tfb_config fresh = new();
        fresh.step_base = cfg.step_base;
        fresh.step_floor = cfg.step_floor;
        fresh.step_min = cfg.step_min;
        fresh.step_max = cfg.step_max;
        cfg = fresh;
        warm_count = 0;
        forget_sweep();
      end else begin
        if (channel_event.cfg.enable && !cfg.enable) warm_count = 0;
        cfg = channel_event.cfg.copy();
        cfg.starts_warmup = 0;
      end
    endfunction

    function void schedule_stopped();
      warm_count = 0;
    endfunction

    function bit running_with(tfb_config option);
      return option.enable && !option.starts_warmup && warm_count >= 5;
    endfunction

    // apply one host access to a set of outcomes; reads keep the outcomes that they allow
    function void apply_access(ref tfb_bunch set [$], input tfb_access access, output bit read_failed);
      tfb_bunch kept [$];
      read_failed = 0;
      if (access.void_access) return;
      if (access.write) begin
        foreach (set[n]) begin
          case (access.region)
            WORD_HISTORY: set[n].write_history(access.wdata);
            WORD_COEFFICIENT: set[n].write_coefficient(access.wdata);
            default: write_estimator(set[n], access);
          endcase
        end
        return;
      end
      foreach (set[n]) begin
        bit ok;
        case (access.region)
          WORD_HISTORY: ok = set[n].matches_history(access.rdata, cfg.leak());
          WORD_COEFFICIENT: ok = set[n].matches_coefficient(access.rdata);
          default: ok = set[n].matches_estimator(access.rdata);
        endcase
        if (ok) kept.push_back(set[n]);
      end
      if (kept.size() == 0) read_failed = 1;
      else set = kept;
    endfunction

    function string expected_text(tfb_bunch set [$], word_e region);
      string text = "";
      foreach (set[n]) begin
        if (n >= 4) break;
        case (region)
          WORD_HISTORY: text = {text, $sformatf(" %016h", set[n].history_word())};
          WORD_COEFFICIENT: text = {text, $sformatf(" %016h", set[n].coefficient_word())};
          default: text = {text, $sformatf(" %016h", set[n].estimator_word())};
        endcase
      end
      return text;
    endfunction

    function void check_access(ref tfb_bunch set [$], input tfb_access access);
      bit read_failed;
      tfb_bunch before_set [$];
      foreach (set[n]) before_set.push_back(set[n]);
      apply_access(set, access, read_failed);
      if (!access.write && !access.void_access) reads_checked++;
      if (!access.write && !access.void_access && !read_failed && access.region == WORD_ESTIMATOR)
        foreach (late_steps[access.bunch][n])
          if (late_steps[access.bunch][n] == access.rdata[63:48]) late_reads++;
      if (read_failed)
        fail($sformatf("read of bunch %0d word %0d returned %016h, allowed%s", access.bunch,
                       int'(access.region), access.rdata, expected_text(before_set, access.region)));
    endfunction

    // the step and phase that the sweep may write from this outcome's I and Q, spare bits zero;
    // returns 0 when the bunch is not offered or is below the floor
    function bit sweep_step(tfb_bunch state, tfb_config option, output bit [15:0] value, output bit unknown);
      value = 0;
      unknown = 0;
      if (!option.enable || !state.flags_known || !state.exc_enable()) return 0;
      if (state.age_high(option.leak()) < 2) return 0;
      if (!state.iq_known) begin
        unknown = 1;
        return 1;
      end
      return step_rule(state.i_sum, state.q_sum, option, 0, value);
    endfunction

    function void note_step(ref bit [15:0] steps [$], input bit [15:0] value);
      foreach (steps[n])
        if (steps[n] == value) return;
      steps.push_back(value);
    endfunction

    // the step writes that the sweep may make from this outcome's I and Q
    function void add_step_writes(tfb_bunch state, tfb_config option);
      bit [15:0] value;
      bit unknown;
      if (!sweep_step(state, option, value, unknown)) return;
      if (unknown) slot_unknown = 1;
      else note_step(slot_steps, value);
      if (!state.est_high_known || state.est_high.size() == 0) return;
      if (unknown) state.est_high_known = 0;
      else state.add_est_high(value | {8'd0, state.est_high[0][7:5], 5'd0});
    endfunction

    // A host write to an estimator word may land between the sweep's read of that word and
    // its step write, and the step then lands on the host value with the spare bits that the
    // host wrote. The sweep may also read the host value at once and step it before the
    // bunch's next slot.
    function void write_estimator(tfb_bunch state, tfb_access access);
      int bunch = access.bunch;
      bit [15:0] spare = {8'd0, access.wdata[55:53], 5'd0};
      bit [15:0] written [$];
      bit written_unknown = 0;
      tfb_config option = cfg;
      state.write_estimator(access.wdata);

      // steps from the written word, under the registers now and those in flight
      for (int n = -1; n < events.size(); n++) begin
        bit [15:0] value;
        bit unknown;
        if (n >= 0) begin
          if (events[n].kind != EVENT_CONFIG) continue;
          option = events[n].cfg;
        end
        if (!sweep_step(state, option, value, unknown)) continue;
        if (unknown) written_unknown = 1;
        else note_step(written, value);
      end

      // steps from the word before the write
      late_steps[bunch].delete();
      foreach (sweep_steps[bunch][n]) begin
        bit [15:0] late = sweep_steps[bunch][n] | spare;
        bit also_written = 0;
        foreach (written[m])
          if (written[m] == sweep_steps[bunch][n]) also_written = 1;
        state.add_est_high(late);
        if (late != access.wdata[63:48] && !also_written) note_step(late_steps[bunch], late);
      end
      if (sweep_unknown[bunch] || written_unknown) state.est_high_known = 0;

      foreach (written[n]) begin
        state.add_est_high(written[n] | spare);
        note_step(sweep_steps[bunch], written[n]);
        if (slot_bunch == bunch) note_step(slot_steps, written[n]);
      end
      if (written_unknown) begin
        sweep_unknown[bunch] = 1;
        if (slot_bunch == bunch) slot_unknown = 1;
      end
    endfunction

    // every outcome of one slot for one starting outcome
    function void slot_outcomes(tfb_bunch start, tfb_config option, bit reset_option,
                                int validity, longint x, longint exc_sin, longint exc_cos,
                                ref tfb_variant result [$]);
      bit running = running_with(option);
      tfb_bunch base;
      int steps [$];

      // no sample: nothing written, zero kick
      if (validity != SLOT_VALID || reset_option) begin
        tfb_variant variant;
        base = start.copy();
        add_step_writes(base, option);
        variant = new(base, 0, 1);
        result.push_back(variant);
      end
      if (validity == SLOT_DEAD) return;

      base = start.copy();
      steps.delete();
      if (running && option.enable && base.flags_known && base.lms_enable() && base.est_high_known)
        base.step_choices(steps);
      if (steps.size() <= 1) steps = '{-1};
      foreach (steps[n]) begin
        tfb_bunch state = base.copy();
        longint kick;
        bit known;
        if (steps[n] >= 0) state.keep_step(steps[n]);
        add_step_writes(state, option);
        state.run_slot(option, running, taps, x, exc_sin, exc_cos, kick, known);
        add_step_writes(state, option);
        if (reset_option) begin
          // the partition reset holds every memory idle from one cycle to the next, so each
          // of the three words was either written or not, and the kick may have been cleared
          for (int combo = 1; combo < 8; combo++) begin
            tfb_bunch mixed = start.copy();
            tfb_variant computed;
            tfb_variant cleared;
            if (combo[0]) begin
              mixed.position = state.position;
              mixed.position_known = state.position_known;
              mixed.excited_turns = state.excited_turns;
              mixed.age_known = state.age_known;
            end
            if (combo[1]) begin
              mixed.tap = state.tap;
              mixed.taps_known = state.taps_known;
            end
            if (combo[2]) begin
              mixed.i_sum = state.i_sum;
              mixed.q_sum = state.q_sum;
              mixed.iq_known = state.iq_known;
            end
            mixed.est_high = state.est_high;
            mixed.est_high_known = state.est_high_known;
            computed = new(mixed, kick, known);
            cleared = new(mixed, 0, 1);
            result.push_back(computed);
            result.push_back(cleared);
          end
        end else begin
          tfb_variant variant = new(state, kick, known);
          result.push_back(variant);
        end
      end
    endfunction

    function void dedupe(ref tfb_bunch set [$]);
      tfb_bunch kept [$];
      foreach (set[n]) begin
        bit seen = 0;
        foreach (kept[m])
          if (kept[m].same(set[n])) seen = 1;
        if (!seen) kept.push_back(set[n]);
      end
      set = kept;
    endfunction

    // one scheduled slot of this channel, in schedule order
    // returns 1 for a kick that matched a known prediction, 0 for one not predicted, -1 for a miss
    function int process_slot(longint slot, int bunch, longint t_dac, int validity,
                               longint x, longint exc_sin, longint exc_cos,
                               bit observed, longint kick_seen);
      longint zone_start = t_dac - zone_before_ps;
      longint zone_end = t_dac + zone_after_ps;
      tfb_config options [$];
      bit reset_options [$];
      tfb_access overlapping [$];
      tfb_bunch current [$];
      tfb_bunch results [$];
      tfb_bunch kick_only [$];
      bit any_kick_match;
      bit any_known;
      longint expected_kick;
      int verdict;

      // channel registers
      while (events.size() > 0 && events[0].lands_before(zone_start)) commit(events.pop_front());
      if (bunch == 0) begin
        foreach (events[n]) begin
          if (events[n].lands_after(zone_end)) break;
          if (events[n].kind == EVENT_CONFIG && events[n].cfg.enable && !cfg.enable)
            bench_fail($sformatf("enable landed next to the bunch-0 slot %0d", slot));
        end
        warm_count++;
      end
      options.push_back(cfg);
      reset_options.push_back(0);
      begin
        tfb_config chained = cfg;
        foreach (events[n]) begin
          if (events[n].lands_after(zone_end)) break;
          if (events[n].kind == EVENT_PARTITION_RESET) begin
            options.push_back(chained);
            reset_options.push_back(1);
          end else begin
            chained = events[n].cfg.copy();
            chained.starts_warmup = events[n].cfg.enable && !cfg.enable;
            options.push_back(chained);
            reset_options.push_back(0);
          end
        end
      end
      if (running_with(cfg)) running_slots++;
      slot_bunch = bunch;
      slot_steps.delete();
      slot_unknown = 0;

      // host accesses that landed before the slot
      foreach (outcomes[bunch][n]) current.push_back(outcomes[bunch][n]);
      while (pending[bunch].size() > 0 && pending[bunch][0].lands_before(zone_start))
        check_access(current, pending[bunch].pop_front());
      while (pending[bunch].size() > 0 && !pending[bunch][0].lands_after(zone_end))
        overlapping.push_back(pending[bunch].pop_front());

      // one outcome and nothing in flight: update it in place
      if (overlapping.size() == 0 && options.size() == 1 && validity != SLOT_EITHER && current.size() == 1 &&
          !(running_with(cfg) && current[0].flags_known && current[0].lms_enable() && current[0].est_high.size() > 1)) begin
        tfb_bunch state = current[0];
        longint kick = 0;
        bit known = 1;
        add_step_writes(state, cfg);
        if (validity == SLOT_VALID) begin
          state.run_slot(cfg, running_with(cfg), taps, x, exc_sin, exc_cos, kick, known);
          add_step_writes(state, cfg);
        end
        verdict = 0;
        if (observed) begin
          if (!known) kicks_unchecked++;
          else kicks_checked++;
          if (kick_seen != 0) kicks_nonzero++;
          if (known) begin
            verdict = kick == kick_seen ? 1 : -1;
            if (kick != kick_seen)
              fail($sformatf("slot %0d bunch %0d: kick %0d, model %0d", slot, bunch, kick_seen, kick));
          end
        end
        outcomes[bunch] = current;
        close_slot();
        if (bunch == trace_bunch)
          $display("TRACE %0t ch%0d slot %0d bunch %0d valid %0d x %0d kick %0d/%0d running %0d taps %016h hist %016h",
                   $time, channel, slot, bunch, validity, x, kick_seen, kick, running_with(cfg),
                   state.coefficient_word(), state.history_word());
        return verdict;
      end

      // the slot may fall at any point among the overlapping accesses
      any_kick_match = 0;
      any_known = 0;
      expected_kick = 0;
      for (int position = 0; position <= overlapping.size(); position++) begin
        tfb_bunch part [$];
        tfb_variant variants [$];
        bit read_failed = 0;
        foreach (current[n]) part.push_back(current[n].copy());
        for (int n = 0; n < position && !read_failed; n++) apply_access(part, overlapping[n], read_failed);
        if (read_failed) continue;
        foreach (part[n])
          foreach (options[m])
            slot_outcomes(part[n], options[m], reset_options[m], validity, x, exc_sin, exc_cos, variants);
        foreach (variants[v]) begin
          tfb_bunch survivor [$];
          bit survivor_failed = 0;
          if (observed && variants[v].kick_known) begin
            any_known = 1;
            expected_kick = variants[v].kick;
            if (variants[v].kick != kick_seen) continue;
          end
          any_kick_match = 1;
          survivor.push_back(variants[v].state);
          kick_only.push_back(variants[v].state);
          // each variant meets the later accesses on its own
          for (int n = position; n < overlapping.size() && !survivor_failed; n++)
            apply_access(survivor, overlapping[n], survivor_failed);
          if (!survivor_failed) results.push_back(survivor[0]);
        end
      end

      verdict = 0;
      if (observed) begin
        if (!any_known) kicks_unchecked++;
        else kicks_checked++;
        if (kick_seen != 0) kicks_nonzero++;
        if (any_known) verdict = any_kick_match ? 1 : -1;
      end
      if (observed && any_known && !any_kick_match) begin
        fail($sformatf("slot %0d bunch %0d: kick %0d, model %0d", slot, bunch, kick_seen, expected_kick));
        results.delete();
        foreach (current[n]) begin
          tfb_variant variants [$];
          slot_outcomes(current[n], cfg, 0, validity, x, exc_sin, exc_cos, variants);
          foreach (variants[v]) results.push_back(variants[v].state);
        end
      end else if (results.size() == 0) begin
        foreach (overlapping[n])
          if (!overlapping[n].write)
            fail($sformatf("read of bunch %0d word %0d near its slot returned %016h, allowed%s",
                           bunch, int'(overlapping[n].region), overlapping[n].rdata,
                           expected_text(kick_only, overlapping[n].region)));
        results = kick_only;
      end
      foreach (overlapping[n]) begin
        if (!overlapping[n].write) reads_checked++;
        accesses_in_flight++;
      end

      dedupe(results);
      if (results.size() > widest) widest = results.size();
      if (results.size() > max_outcomes) begin
        bench_fail($sformatf("bunch %0d has %0d outcomes", bunch, results.size()));
        while (results.size() > max_outcomes) void'(results.pop_back());
      end
      outcomes[bunch] = results;
      close_slot();
      if (bunch == trace_bunch)
        $display("TRACE %0t ch%0d slot %0d bunch %0d valid %0d x %0d kick %0d/%0d running %0d accesses %0d outcomes %0d taps %016h hist %016h",
                 $time, channel, slot, bunch, validity, x, kick_seen, expected_kick, running_with(cfg), overlapping.size(),
                 results.size(), results[0].coefficient_word(), results[0].history_word());
      return verdict;
    endfunction

    function void close_slot();
      sweep_steps[slot_bunch] = slot_steps;
      sweep_unknown[slot_bunch] = slot_unknown;
      slot_bunch = -1;
    endfunction

    // history written in slots that were never seen
    function void forget_positions();
      for (int b = 0; b < BUNCHES; b++)
        foreach (outcomes[b][n]) outcomes[b][n].position_known = 0;
    endfunction

    // a request that the link lost: the write may or may not have landed
    function void drop_unanswered();
      foreach (unanswered[n]) begin
        unanswered[n].answered = 1;
        unanswered[n].void_access = 1;
      end
      foreach (unanswered_events[n]) unanswered_events[n].answered = 1;
      unanswered.delete();
      unanswered_events.delete();
    endfunction

    // with the schedule stopped, every answered access lands in order
    function void flush();
      while (events.size() > 0 && events[0].answered) commit(events.pop_front());
      for (int b = 0; b < BUNCHES; b++)
        while (pending[b].size() > 0 && pending[b][0].answered)
          check_access(outcomes[b], pending[b].pop_front());
    endfunction

    function bit single(int bunch);
      return outcomes[bunch].size() == 1;
    endfunction

    function tfb_bunch state(int bunch);
      return outcomes[bunch][0];
    endfunction
  endclass

endpackage

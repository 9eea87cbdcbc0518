package tfb_model_pkg;

  localparam int BUNCHES = 512;

  // cordic micro-rotation angles, 65536 is a full turn
  localparam int CORDIC_ANGLE [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81,
                                       41, 20, 10, 5, 3, 1, 1, 0};

  // arithmetic helpers

  function automatic longint saturate(longint value, int width);
    longint top;
    top = (longint'(1) <<< (width - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic longint sign_extend(bit [63:0] value, int width);
    longint wide;
    wide = longint'(value << (64 - width));
    return wide >>> (64 - width);
  endfunction

  function automatic longint round_shift(longint value, int shift);
    if (shift <= 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic bit [63:0] field(bit [63:0] word, int lsb, int width);
    return (word >> lsb) & ((64'd1 << width) - 64'd1);
  endfunction

  function automatic int msb_position(longint value);
    for (int bit_index = 62; bit_index >= 0; bit_index--)
      if (value[bit_index]) return bit_index;
    return -1;
  endfunction

  // excitation oscillator

  function automatic int oscillator_address(longint slot, bit [31:0] increment);
    bit [31:0] phase;
    phase = 32'(slot * longint'(increment));
    return int'(phase[31:23]);
  endfunction

  // shared cordic and step rule

  function automatic void cordic_vector(input longint i_value, input longint q_value,
                                        output longint magnitude, output int angle);
    longint x;
    longint y;
    longint x_shifted;
    longint y_shifted;
    int sum;
    x = i_value;
    y = q_value;
    sum = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      sum = 32768;
    end
    for (int i = 0; i < 16; i++) begin
      x_shifted = x >>> i;
      y_shifted = y >>> i;
      if (y >= 0) begin
        x = x + y_shifted;
        y = y - x_shifted;
        sum = sum + CORDIC_ANGLE[i];
      end else begin
        x = x - y_shifted;
        y = y + x_shifted;
        sum = sum - CORDIC_ANGLE[i];
      end
    end
    magnitude = x;
    angle = sum & 32'hffff;
  endfunction

  class tfb_config;
    bit enable;
    longint gain;
    longint exc_amp;
    int leak_field;
    int step_base;
    longint step_floor;
    int step_min;
    int step_max;
    bit starts_warmup;

    function new();
      enable = 0;
      gain = 0;
      exc_amp = 0;
      leak_field = 1;
      step_base = 0;
      step_floor = 64'h1ffffff;
      step_min = 0;
      step_max = 31;
      starts_warmup = 0;
    endfunction

    function tfb_config copy();
      tfb_config other = new();
      other.enable = enable;
      other.gain = gain;
      other.exc_amp = exc_amp;
      other.leak_field = leak_field;
      other.step_base = step_base;
      other.step_floor = step_floor;
      other.step_min = step_min;
      other.step_max = step_max;
      other.starts_warmup = starts_warmup;
      return other;
    endfunction

    function int leak();
      if (leak_field < 1) return 1;
      if (leak_field > 9) return 9;
      return leak_field;
    endfunction
  endclass

  // returns 1 and the estimator bits 63:48 to write, or 0 when the magnitude is below the floor
  function automatic bit step_rule(longint i_value, longint q_value, tfb_config cfg, int spare,
                                   output bit [15:0] est_high);
    longint magnitude;
    int angle;
    int step;
    cordic_vector(i_value, q_value, magnitude, angle);
    est_high = 0;
    if (magnitude < cfg.step_floor) return 0;
    step = cfg.step_base + (magnitude == 0 ? 0 : msb_position(magnitude)) - 16;
    if (step < cfg.step_min) step = cfg.step_min;
    if (step > cfg.step_max) step = cfg.step_max;
    est_high = {8'(angle >> 8), 3'(spare), 5'(step)};
    return 1;
  endfunction

  // one outcome of one bunch's three memory words

  class tfb_bunch;
    longint position [4];
    int position_known;
    bit [7:0] flags;
    bit flags_known;
    int excited_turns;
    bit age_known;
    longint tap [4];
    bit taps_known;
    longint i_sum;
    longint q_sum;
    bit iq_known;
    bit [15:0] est_high [$];
    bit est_high_known;

    function new();
      foreach (position[k]) position[k] = 0;
      position_known = 0;
      flags = 0;
      flags_known = 0;
      excited_turns = 0;
      age_known = 0;
      foreach (tap[k]) tap[k] = 0;
      taps_known = 0;
      i_sum = 0;
      q_sum = 0;
      iq_known = 0;
      est_high_known = 0;
    endfunction

    function tfb_bunch copy();
      tfb_bunch other = new();
      other.position = position;
      other.position_known = position_known;
      other.flags = flags;
      other.flags_known = flags_known;
      other.excited_turns = excited_turns;
      other.age_known = age_known;
      other.tap = tap;
      other.taps_known = taps_known;
      other.i_sum = i_sum;
      other.q_sum = q_sum;
      other.iq_known = iq_known;
      other.est_high = est_high;
      other.est_high_known = est_high_known;
      return other;
    endfunction

    function bit fb_enable();
      return flags[0];
    endfunction

    function bit exc_enable();
      return flags[1];
    endfunction

    function bit lms_enable();
      return flags[2];
    endfunction

    // the tick phase of the partition turn count is not visible at the pins, so the age is
    // bounded by the number of ticks that any phase gives in that many consecutive turns
    function int age_low(int leak);
      int ticks = excited_turns >> leak;
      return ticks > 2 ? 2 : ticks;
    endfunction

    function int age_high(int leak);
      int ticks = (excited_turns + (1 << leak) - 1) >> leak;
      return ticks > 2 ? 2 : ticks;
    endfunction

    function void add_est_high(bit [15:0] value);
      foreach (est_high[n])
        if (est_high[n] == value) return;
      est_high.push_back(value);
    endfunction

    function bit same(tfb_bunch other);
      if (position_known != other.position_known) return 0;
      for (int k = 0; k < position_known; k++)
        if (position[k] != other.position[k]) return 0;
      if (flags_known != other.flags_known) return 0;
      if (flags_known && flags != other.flags) return 0;
      if (excited_turns != other.excited_turns || age_known != other.age_known) return 0;
      if (taps_known != other.taps_known) return 0;
      if (taps_known && tap != other.tap) return 0;
      if (iq_known != other.iq_known) return 0;
      if (iq_known && (i_sum != other.i_sum || q_sum != other.q_sum)) return 0;
      if (est_high_known != other.est_high_known) return 0;
      if (est_high_known) begin
        if (est_high.size() != other.est_high.size()) return 0;
        foreach (est_high[n]) begin
          bit found = 0;
          foreach (other.est_high[m])
            if (other.est_high[m] == est_high[n]) found = 1;
          if (!found) return 0;
        end
      end
      return 1;
    endfunction

    // host writes

    function void write_history(bit [63:0] data);
      flags = data[63:56];
      flags[4:3] = 2'b00;
      flags_known = 1;
      excited_turns = 0;
      age_known = 1;
    endfunction

    function void write_coefficient(bit [63:0] data);
      for (int k = 0; k < 4; k++) tap[k] = sign_extend(field(data, 16 * k, 16), 16);
      taps_known = 1;
    endfunction

    function void write_estimator(bit [63:0] data);
      i_sum = sign_extend(field(data, 0, 24), 24);
      q_sum = sign_extend(field(data, 24, 24), 24);
      iq_known = 1;
      est_high.delete();
      est_high.push_back(data[63:48]);
      est_high_known = 1;
    endfunction

    // host reads: 1 when the word read is one that this outcome allows

    function bit matches_history(bit [63:0] data, int leak);
      int age = int'(data[60:59]);
      for (int k = 0; k < position_known; k++)
        if (sign_extend(field(data, 14 * k, 14), 14) != position[k]) return 0;
      if (!flags_known) return 1;
      if (data[58:56] != flags[2:0] || data[63:61] != flags[7:5]) return 0;
      if (age_known && (age < age_low(leak) || age > age_high(leak))) return 0;
      return 1;
    endfunction

    function bit matches_coefficient(bit [63:0] data);
      if (!taps_known) return 1;
      for (int k = 0; k < 4; k++)
        if (sign_extend(field(data, 16 * k, 16), 16) != tap[k]) return 0;
      return 1;
    endfunction

    function bit matches_estimator(bit [63:0] data);
      bit found;
      if (iq_known) begin
        if (sign_extend(field(data, 0, 24), 24) != i_sum) return 0;
        if (sign_extend(field(data, 24, 24), 24) != q_sum) return 0;
      end
      if (!est_high_known) return 1;
      found = 0;
      foreach (est_high[n])
        if (est_high[n] == data[63:48]) found = 1;
      return found;
    endfunction

    function bit [63:0] history_word();
      bit [63:0] word = 0;
      for (int k = 0; k < 4; k++) word[14 * k +: 14] = 14'(position[k]);
      word[63:56] = flags;
      return word;
    endfunction

    function bit [63:0] coefficient_word();
      bit [63:0] word = 0;
      for (int k = 0; k < 4; k++) word[16 * k +: 16] = 16'(tap[k]);
      return word;
    endfunction

    function bit [63:0] estimator_word();
      bit [63:0] word = 0;
      word[23:0] = 24'(i_sum);
      word[47:24] = 24'(q_sum);
      if (est_high.size() > 0) word[63:48] = est_high[0];
      return word;
    endfunction

    // step shifts that the updater may use in this slot
    function void step_choices(ref int steps [$]);
      steps.delete();
      foreach (est_high[n]) begin
        int step = int'(est_high[n][4:0]);
        bit found = 0;
        foreach (steps[m])
          if (steps[m] == step) found = 1;
        if (!found) steps.push_back(step);
      end
    endfunction

    function void keep_step(int step);
      bit [15:0] kept [$];
      foreach (est_high[n])
        if (int'(est_high[n][4:0]) == step) kept.push_back(est_high[n]);
      est_high = kept;
    endfunction

    // one scheduled slot with a good sample; the caller has left a single step shift in
    // est_high when the updater needs one
    function void run_slot(tfb_config cfg, bit running, int taps, longint x,
                           longint exc_sin, longint exc_cos,
                           output longint kick, output bit kick_known);
      longint sample [5];
      bit sample_known [5];
      longint sum;
      bit sum_known;
      longint feedback;
      longint excitation;
      longint scaled;
      longint i_before;
      longint q_before;
      int leak;
      int step;
      longint product;

      sample[0] = x;
      sample_known[0] = 1;
      for (int k = 1; k < 5; k++) begin
        sample[k] = position[k - 1];
        sample_known[k] = position_known >= k;
      end
      leak = cfg.leak();

      // fir and output stage
      sum = 0;
      sum_known = taps_known;
      for (int k = 0; k < taps; k++) begin
        sum = sum + tap[k] * sample[k];
        sum_known = sum_known & sample_known[k];
      end
      feedback = fb_enable() ? round_shift(sum, 15) : 0;
      excitation = exc_enable() ? round_shift(cfg.exc_amp * exc_sin, 15) : 0;
      scaled = round_shift((feedback + excitation) * cfg.gain, 12);
      kick = running ? saturate(scaled, 16) : 0;
      kick_known = !running || (flags_known && (!fb_enable() || sum_known));

      if (!cfg.enable) return;

      // age
      if (running) begin
        if (!flags_known) age_known = 0;
        else if (exc_enable()) excited_turns = excited_turns + 1;
      end

      // tap update
      if (running && (!flags_known || lms_enable())) begin
        if (!flags_known || !est_high_known || est_high.size() == 0 || position_known < taps) begin
          taps_known = 0;
        end else begin
          step = int'(est_high[0][4:0]);
          for (int k = 0; k < taps; k++) begin
            product = x * sample[k + 1];
            if (step > 0) product = product + (longint'(1) <<< (step - 1));
            tap[k] = saturate(tap[k] - (product >>> step), 16);
          end
        end
      end

      // correlator
      if (running && (!flags_known || exc_enable())) begin
        if (!flags_known) begin
          iq_known = 0;
        end else begin
          i_before = i_sum;
          q_before = q_sum;
          i_sum = saturate(i_before + round_shift(x * exc_cos, 15) - round_shift(i_before, leak), 24);
          q_sum = saturate(q_before + round_shift(x * exc_sin, 15) - round_shift(q_before, leak), 24);
        end
      end

      // history
      for (int k = 3; k > 0; k--) position[k] = position[k - 1];
      position[0] = x;
      position_known = position_known >= 4 ? 4 : position_known + 1;
    endfunction
  endclass

endpackage

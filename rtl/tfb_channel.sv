module tfb_channel #(
  parameter int TAPS = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_hold,

  input  logic [1:0]  slot_phase,
  input  logic [8:0]  slot_bunch,
  input  logic        slot_valid,

  input  logic        sample_valid,
  input  logic [15:0] sample_data,
  input  logic [15:0] exc_sin,
  input  logic [15:0] exc_cos,

  output logic        kick_valid,
  output logic [15:0] kick_data,

  output logic        cordic_req_valid,
  input  logic        cordic_req_ready,
  output logic [8:0]  cordic_req_bunch,
  output logic [23:0] cordic_req_i,
  output logic [23:0] cordic_req_q,
  input  logic        cordic_rsp_valid,
  input  logic [8:0]  cordic_rsp_bunch,
  input  logic [4:0]  cordic_rsp_step,
  input  logic [7:0]  cordic_rsp_phase,

  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  input  logic        cfg_req_write,
  input  logic [11:0] cfg_req_addr,
  input  logic [63:0] cfg_req_wdata,
  output logic        cfg_rsp_valid,
  output logic        cfg_rsp_error,
  output logic [63:0] cfg_rsp_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out
);

  localparam logic [2:0] WARM_TURNS = 3'd5;

  localparam logic [1:0] TARGET_HISTORY = 2'd1;
  localparam logic [1:0] TARGET_COEFFICIENT = 2'd2;
  localparam logic [1:0] TARGET_ESTIMATOR = 2'd3;

  localparam int TAP_BITS = 16 * TAPS;


  // port registers
  logic               hold;
  logic [1:0]         slot_phase_q;
  logic [8:0]         slot_bunch_q;
  logic               slot_valid_q;
  logic               slot_valid_last;
  logic               sample_valid_q;
  logic signed [13:0] position;
  logic signed [15:0] sin_q;
  logic signed [15:0] cos_q;

  // slot control
  logic [3:0]         phase;
  logic               announced_valid;
  logic [8:0]         announced_bunch;
  logic               current_valid;
  logic [8:0]         current_bunch;
  logic               current_enable;
  logic               current_running;
  logic               current_tick;
  logic               fb_enable;
  logic               exc_enable;
  logic               lms_enable;
  logic               sample_ok;
  logic               bunch_zero;
  logic               warm_restart;
  logic [2:0]         warm_count;
  logic [2:0]         warm_count_next;
  logic [8:0]         turn_count;
  logic [8:0]         turn_count_next;
  logic [8:0]         tick_mask;
  logic               warming;
  logic               running;

  // channel registers
  logic               enable;
  logic               enable_set;
  logic [15:0]        gain;
  logic [15:0]        exc_amp;
  logic [3:0]         leak_shift;

  // pipeline words
  logic [1:0]         age;
  logic               age_step;
  logic [1:0]         age_next;
  logic [63:0]        history_update;
  logic               history_update_enable;
  logic [16*TAPS-1:0] tap_update;
  logic               tap_update_enable;
  logic [47:0]        estimate_update;
  logic               estimate_update_enable;

  // host and sweep requests
  logic               host_request;
  logic               host_write;
  logic [1:0]         host_target;
  logic [8:0]         host_bunch;
  logic [63:0]        host_wdata;
  logic               host_grant;
  logic               flags_request;
  logic               estimate_request;
  logic [8:0]         sweep_bunch;
  logic               step_request;
  logic [8:0]         step_bunch;
  logic [4:0]         step_shift;
  logic [7:0]         step_phase;

  // shared access arbitration
  logic               history_shared;
  logic               coefficient_shared;
  logic               estimator_shared;
  logic               history_conflict;
  logic               coefficient_conflict;
  logic               estimator_conflict;
  logic               host_history_grant;
  logic               host_coefficient_grant;
  logic               host_estimator_grant;
  logic               flags_grant;
  logic               step_grant;
  logic               estimate_grant;

  // SRAM inputs and read registers
  logic               history_enable_next;
  logic               history_write_next;
  logic [8:0]         history_addr_next;
  logic [63:0]        history_wdata_next;
  logic [2:0]         history_mask_next;
  logic               history_enable;
  logic               history_write;
  logic [8:0]         history_addr;
  logic [63:0]        history_wdata;
  logic [2:0]         history_mask;
  logic [63:0]        history_wmask;
  logic [63:0]        history_rdata;
  logic [63:0]        history_read;

  logic               coefficient_enable_next;
  logic               coefficient_write_next;
  logic [8:0]         coefficient_addr_next;
  logic [63:0]        coefficient_wdata_next;
  logic [1:0]         coefficient_mask_next;
  logic               coefficient_enable;
  logic               coefficient_write;
  logic [8:0]         coefficient_addr;
  logic [63:0]        coefficient_wdata;
  logic [1:0]         coefficient_mask;
  logic [63:0]        coefficient_wmask;
  logic [63:0]        coefficient_rdata;
  logic [63:0]        coefficient_read;

  logic               estimator_enable_next;
  logic               estimator_write_next;
  logic [8:0]         estimator_addr_next;
  logic [63:0]        estimator_wdata_next;
  logic [2:0]         estimator_mask_next;
  logic               estimator_enable;
  logic               estimator_write;
  logic [8:0]         estimator_addr;
  logic [63:0]        estimator_wdata;
  logic [2:0]         estimator_mask;
  logic [63:0]        estimator_wmask;
  logic [63:0]        estimator_rdata;
  logic [63:0]        estimator_read;

  // input registers
  // The hold register sets in reset so that every SRAM stays idle until the
  // top releases core_hold, two cycles after the reset ends.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold <= 1'b1;
      slot_phase_q <= 2'd0;
      slot_bunch_q <= '0;
      slot_valid_q <= 1'b0;
      slot_valid_last <= 1'b0;
      sample_valid_q <= 1'b0;
    end else begin
      hold <= core_hold;
      slot_phase_q <= slot_phase;
      slot_bunch_q <= slot_bunch;
      slot_valid_q <= slot_valid;
      slot_valid_last <= slot_valid_q;
      sample_valid_q <= sample_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    position <= sample_data[13:0];
    sin_q <= exc_sin;
    cos_q <= exc_cos;
  end

  // phase 0 is the cycle after the sample port carries its word
  assign phase = 4'b0001 << slot_phase_q;

  // announced bunch, read from history and coefficient memories in phase 2
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      announced_valid <= 1'b0;
      announced_bunch <= '0;
    end else if (phase[1]) begin
      announced_valid <= slot_valid_q;
      announced_bunch <= slot_bunch_q;
    end
  end

  // warm-up and partition turn count
  assign bunch_zero = phase[3] && announced_valid && announced_bunch == 9'd0;
  assign warm_restart = enable_set || (slot_valid_last && !slot_valid_q);

  always_comb begin
    warm_count_next = warm_count;
    if (warm_restart) begin
      warm_count_next = 3'd0;
    end else if (bunch_zero && warm_count != WARM_TURNS) begin
      warm_count_next = warm_count + 3'd1;
    end
  end

  assign turn_count_next = bunch_zero ? turn_count + 9'd1 : turn_count;
  assign tick_mask = ~(9'h1ff << leak_shift);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      warm_count <= '0;
      turn_count <= '0;
    end else begin
      warm_count <= warm_count_next;
      turn_count <= turn_count_next;
    end
  end

  assign warming = enable && warm_count != WARM_TURNS;
  assign running = enable && warm_count == WARM_TURNS;

  // bunch of the current sample, from phase 0 to phase 3
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      current_valid <= 1'b0;
      current_bunch <= '0;
      current_enable <= 1'b0;
      current_running <= 1'b0;
      current_tick <= 1'b0;
    end else if (phase[3]) begin
      current_valid <= announced_valid;
      current_bunch <= announced_bunch;
      current_enable <= enable;
      current_running <= enable && warm_count_next == WARM_TURNS;
      current_tick <= (turn_count_next & tick_mask) == 9'd0;
    end
  end

  // flags of the current sample, from phase 1 to phase 0 of the next slot
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fb_enable <= 1'b0;
      exc_enable <= 1'b0;
      lms_enable <= 1'b0;
      sample_ok <= 1'b0;
    end else if (phase[0]) begin
      fb_enable <= history_read[56];
      exc_enable <= history_read[57];
      lms_enable <= history_read[58];
      sample_ok <= sample_valid_q;
    end
  end

  // history update, written in phase 1
  assign age = history_read[60:59];
  assign age_step = current_running && history_read[57] && current_tick && age < 2'd2;
  assign age_next = age_step ? age + 2'd1 : age;
  assign history_update = {3'd0, age_next, 3'd0, history_read[41:0], position};
  assign history_update_enable = current_valid && current_enable && sample_valid_q;

  // tap and estimator updates, written in phases 0 and 3
  assign tap_update_enable = current_valid && current_running && lms_enable && sample_ok;
  assign estimate_update_enable = current_valid && current_running && exc_enable && sample_ok;

  // shared accesses, host before sweep
  // A host write waits while the pipeline has read that word and not yet
  // written it back, so the next turn reads the host value.
  assign history_shared = phase[2] || phase[3];
  assign coefficient_shared = phase[0] || phase[2];
  assign estimator_shared = phase[0] || phase[1];

  assign history_conflict = announced_valid && announced_bunch == host_bunch;
  assign coefficient_conflict = history_conflict || (current_valid && current_bunch == host_bunch);
  assign estimator_conflict = current_valid && current_bunch == host_bunch;

  assign host_history_grant = history_shared && host_request && host_target == TARGET_HISTORY && !(host_write && history_conflict) && !hold;
  assign host_coefficient_grant = coefficient_shared && host_request && host_target == TARGET_COEFFICIENT && !(host_write && coefficient_conflict) && !hold;
  assign host_estimator_grant = estimator_shared && host_request && host_target == TARGET_ESTIMATOR && !(host_write && estimator_conflict) && !hold;
  assign host_grant = host_history_grant || host_coefficient_grant || host_estimator_grant;

  assign flags_grant = history_shared && flags_request && !host_history_grant && !hold;
  assign step_grant = estimator_shared && step_request && !host_estimator_grant && !hold;
  assign estimate_grant = estimator_shared && estimate_request && !step_request && !host_estimator_grant && !hold;

  // history access of the next cycle
  always_comb begin
    history_enable_next = 1'b0;
    history_write_next = 1'b0;
    history_addr_next = current_bunch;
    history_wdata_next = history_update;
    history_mask_next = 3'b110;
    if (phase[0]) begin
      history_enable_next = history_update_enable;
      history_write_next = 1'b1;
    end else if (phase[1]) begin
      history_enable_next = slot_valid_q;
      history_addr_next = slot_bunch_q;
    end else if (host_history_grant) begin
      history_enable_next = 1'b1;
      history_write_next = host_write;
      history_addr_next = host_bunch;
      history_wdata_next = {host_wdata[63:61], 2'd0, host_wdata[58:56], 56'd0};
      history_mask_next = 3'b011;
    end else if (flags_grant) begin
      history_enable_next = 1'b1;
      history_addr_next = sweep_bunch;
    end
    if (hold) begin
      history_enable_next = 1'b0;
    end
  end

  // coefficient access of the next cycle
  always_comb begin
    coefficient_enable_next = 1'b0;
    coefficient_write_next = 1'b0;
    coefficient_addr_next = current_bunch;
    coefficient_wdata_next = 64'(tap_update);
    coefficient_mask_next = 2'b10;
    if (phase[3]) begin
      coefficient_enable_next = tap_update_enable;
      coefficient_write_next = 1'b1;
    end else if (phase[1]) begin
      coefficient_enable_next = slot_valid_q;
      coefficient_addr_next = slot_bunch_q;
    end else if (host_coefficient_grant) begin
      coefficient_enable_next = 1'b1;
      coefficient_write_next = host_write;
      coefficient_addr_next = host_bunch;
      coefficient_wdata_next = host_wdata;
      coefficient_mask_next = 2'b11;
    end
    if (hold) begin
      coefficient_enable_next = 1'b0;
    end
  end

  // estimator access of the next cycle
  always_comb begin
    estimator_enable_next = 1'b0;
    estimator_write_next = 1'b0;
    estimator_addr_next = current_bunch;
    estimator_wdata_next = {16'd0, estimate_update};
    estimator_mask_next = 3'b100;
    if (phase[2]) begin
      estimator_enable_next = estimate_update_enable;
      estimator_write_next = 1'b1;
    end else if (phase[3]) begin
      estimator_enable_next = announced_valid;
      estimator_addr_next = announced_bunch;
    end else if (host_estimator_grant) begin
      estimator_enable_next = 1'b1;
      estimator_write_next = host_write;
      estimator_addr_next = host_bunch;
      estimator_wdata_next = host_wdata;
      estimator_mask_next = 3'b111;
    end else if (step_grant) begin
      estimator_enable_next = 1'b1;
      estimator_write_next = 1'b1;
      estimator_addr_next = step_bunch;
      estimator_wdata_next = {step_phase, 3'd0, step_shift, 48'd0};
      estimator_mask_next = 3'b010;
    end else if (estimate_grant) begin
      estimator_enable_next = 1'b1;
      estimator_addr_next = sweep_bunch;
    end
    if (hold) begin
      estimator_enable_next = 1'b0;
    end
  end

  // SRAM input registers, without reset so that a reset never moves an SRAM pin
  always_ff @(posedge core_clk) begin
    history_enable <= history_enable_next;
    history_write <= history_write_next;
    history_addr <= history_addr_next;
    history_wdata <= history_wdata_next;
    history_mask <= history_mask_next;
    coefficient_enable <= coefficient_enable_next;
    coefficient_write <= coefficient_write_next;
    coefficient_addr <= coefficient_addr_next;
    coefficient_wdata <= coefficient_wdata_next;
    coefficient_mask <= coefficient_mask_next;
    estimator_enable <= estimator_enable_next;
    estimator_write <= estimator_write_next;
    estimator_addr <= estimator_addr_next;
    estimator_wdata <= estimator_wdata_next;
    estimator_mask <= estimator_mask_next;
  end

  // Each write mask takes a few distinct bit groups, so one register drives
  // each group of mask pins.
  assign history_wmask = {{3{history_mask[0]}}, {2{history_mask[1]}}, {3{history_mask[0]}}, {56{history_mask[2]}}};
  assign coefficient_wmask = {{(64 - TAP_BITS){coefficient_mask[0]}}, {TAP_BITS{coefficient_mask[1]}}};
  assign estimator_wmask = {{8{estimator_mask[1]}}, {3{estimator_mask[0]}}, {5{estimator_mask[1]}}, {48{estimator_mask[2]}}};

  // read registers beside the macros
  always_ff @(posedge core_clk) begin
    history_read <= history_rdata;
    coefficient_read <= coefficient_rdata;
    estimator_read <= estimator_rdata;
  end

  tfb_sram_512x64 u_history (
    .clk   (core_clk),
    .enable(history_enable),
    .write (history_write),
    .addr  (history_addr),
    .wdata (history_wdata),
    .wmask (history_wmask),
    .rdata (history_rdata)
  );

  tfb_sram_512x64 u_coefficient (
    .clk   (core_clk),
    .enable(coefficient_enable),
    .write (coefficient_write),
    .addr  (coefficient_addr),
    .wdata (coefficient_wdata),
    .wmask (coefficient_wmask),
    .rdata (coefficient_rdata)
  );

  tfb_sram_512x64 u_estimator (
    .clk   (core_clk),
    .enable(estimator_enable),
    .write (estimator_write),
    .addr  (estimator_addr),
    .wdata (estimator_wdata),
    .wmask (estimator_wmask),
    .rdata (estimator_rdata)
  );

  // kick path
  tfb_channel_output #(
    .TAPS(TAPS)
  ) u_output (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .late_strobe  (phase[3]),
    .kick_strobe  (phase[2]),
    .position     (position),
    .history      (history_read[41:0]),
    .taps         (coefficient_read[16*TAPS-1:0]),
    .exc_sin      (sin_q),
    .exc_amp      (exc_amp),
    .gain         (gain),
    .fb_enable    (fb_enable),
    .exc_enable   (exc_enable),
    .slot_valid   (current_valid),
    .slot_kick    (current_running && sample_ok),
    .kick_valid   (kick_valid),
    .kick_data    (kick_data)
  );

  // tap update
  tfb_channel_update #(
    .TAPS(TAPS)
  ) u_update (
    .clk          (core_clk),
    .sample_strobe(phase[0]),
    .position     (position),
    .history      (history_read[55:0]),
    .taps         (coefficient_read[16*TAPS-1:0]),
    .step_shift   (estimator_read[52:48]),
    .tap_update   (tap_update)
  );

  // identification
  tfb_channel_correlator u_correlator (
    .clk            (core_clk),
    .position       (position),
    .exc_cos        (cos_q),
    .exc_sin        (sin_q),
    .estimate       (estimator_read[47:0]),
    .leak_shift     (leak_shift),
    .estimate_update(estimate_update)
  );

  // host access
  tfb_channel_host u_host (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .hold            (hold),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_ready   (cfg_req_ready),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_error   (cfg_rsp_error),
    .cfg_rsp_rdata   (cfg_rsp_rdata),
    .warming         (warming),
    .running         (running),
    .enable          (enable),
    .enable_set      (enable_set),
    .gain            (gain),
    .exc_amp         (exc_amp),
    .leak_shift      (leak_shift),
    .memory_request  (host_request),
    .memory_write    (host_write),
    .memory_target   (host_target),
    .memory_bunch    (host_bunch),
    .memory_wdata    (host_wdata),
    .memory_grant    (host_grant),
    .history_read    (history_read),
    .coefficient_read(coefficient_read),
    .estimator_read  (estimator_read)
  );

  // CORDIC sweep
  tfb_channel_sweep u_sweep (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .enable          (enable),
    .flags_request   (flags_request),
    .flags_grant     (flags_grant),
    .estimate_request(estimate_request),
    .estimate_grant  (estimate_grant),
    .sweep_bunch     (sweep_bunch),
    .history_read    (history_read),
    .estimator_read  (estimator_read),
    .step_request    (step_request),
    .step_grant      (step_grant),
    .step_bunch      (step_bunch),
    .step_shift      (step_shift),
    .step_phase      (step_phase),
    .cordic_req_valid(cordic_req_valid),
    .cordic_req_ready(cordic_req_ready),
    .cordic_req_bunch(cordic_req_bunch),
    .cordic_req_i    (cordic_req_i),
    .cordic_req_q    (cordic_req_q),
    .cordic_rsp_valid(cordic_rsp_valid),
    .cordic_rsp_bunch(cordic_rsp_bunch),
    .cordic_rsp_step (cordic_rsp_step),
    .cordic_rsp_phase(cordic_rsp_phase)
  );

  // the scan chain is stitched in by the flow
  assign scan_out = 1'b0;

  // memory ordering assertions
  tfb_channel_checks u_checks (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .read_phase        (phase[2]),
    .estimate_phase    (phase[0]),
    .history_enable    (history_enable),
    .history_write     (history_write),
    .history_addr      (history_addr),
    .coefficient_enable(coefficient_enable),
    .coefficient_write (coefficient_write),
    .coefficient_addr  (coefficient_addr),
    .estimator_enable  (estimator_enable),
    .estimator_write   (estimator_write),
    .estimator_addr    (estimator_addr),
    .estimator_wmask   (estimator_wmask[47:0])
  );

endmodule

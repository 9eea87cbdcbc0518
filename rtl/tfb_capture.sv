module tfb_capture (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [10:0] schedule_count,
  input  logic        schedule_valid,
  input  logic        arm,
  input  logic [63:0] sample_data,
  input  logic [3:0]  kick_valid,
  input  logic [63:0] kick_data,
  output logic        busy,
  input  logic        host_start,
  input  logic        host_kick,
  input  logic [8:0]  host_address,
  output logic        host_done,
  output logic [63:0] host_rdata
);

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] ARMED     = 2'd1;
  localparam logic [1:0] RECORDING = 2'd2;
  localparam logic [1:0] DRAINING  = 2'd3;

  // slot timing
  // the record decision for bunch b is taken in the last cycle before its
  // read, samples are written from phase 1 of the slot, and kicks two slots
  // later from the same phase
  logic       slot_end;
  logic       write_slot;
  logic [8:0] next_bunch;
  logic [8:0] kick_bunch;
  logic       host_slot;

  assign slot_end = schedule_count[1:0] == 2'd3;
  assign write_slot = schedule_count[1:0] == 2'd1;
  assign next_bunch = schedule_count[10:2] + 9'd1;
  assign kick_bunch = schedule_count[10:2] - 9'd2;
  assign host_slot = !write_slot;

  // capture state
  logic [1:0] state;
  logic       record_slot;
  logic       kick_record1;
  logic       kick_record2;
  logic       kick_last;

  assign kick_last = kick_record2 && write_slot && &kick_bunch;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      record_slot <= 1'b0;
      kick_record1 <= 1'b0;
      kick_record2 <= 1'b0;
    end else begin
      if (write_slot) begin
        kick_record1 <= record_slot;
        kick_record2 <= kick_record1;
      end
      if (slot_end) begin
        record_slot <= schedule_valid && ((state == ARMED && next_bunch == 9'd0) || state == RECORDING);
      end
      if (arm) begin
        state <= ARMED;
      end else begin
        case (state)
          ARMED: begin
            if (slot_end && schedule_valid && next_bunch == 9'd0) begin
              state <= RECORDING;
            end
          end
          RECORDING: begin
            if (slot_end && !schedule_valid) begin
              state <= ARMED;
            end else if (slot_end && &next_bunch) begin
              state <= DRAINING;
            end
          end
          DRAINING: begin
            if (kick_last) begin
              state <= IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign busy = state != IDLE;

  // sram input registers
  logic        host_pending;
  logic        host_issue;
  logic        sample_enable;
  logic        sample_write;
  logic [8:0]  sample_address;
  logic [63:0] sample_wdata;
  logic        kick_enable;
  logic        kick_write;
  logic [8:0]  kick_address;
  logic [63:0] kick_wdata;
  logic [63:0] kick_gated;

  assign host_issue = (host_pending || host_start) && host_slot;

  for (genvar channel = 0; channel < 4; channel++) begin : g_kick
    assign kick_gated[16*channel +: 16] = kick_valid[channel] ? kick_data[16*channel +: 16] : 16'd0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sample_enable <= 1'b0;
      sample_write <= 1'b0;
      kick_enable <= 1'b0;
      kick_write <= 1'b0;
    end else begin
      sample_enable <= (write_slot && record_slot) || (host_issue && !host_kick);
      sample_write <= write_slot && record_slot;
      kick_enable <= (write_slot && kick_record2) || (host_issue && host_kick);
      kick_write <= write_slot && kick_record2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_slot) begin
      sample_address <= schedule_count[10:2];
      kick_address <= kick_bunch;
    end else if (host_issue) begin
      sample_address <= host_address;
      kick_address <= host_address;
    end
    if (write_slot && record_slot) begin
      sample_wdata <= sample_data;
    end
    if (write_slot && kick_record2) begin
      kick_wdata <= kick_gated;
    end
  end

  logic [63:0] sample_rdata;
  logic [63:0] kick_rdata;

  tfb_sram_512x64 u_sample_capture (
    .clk   (core_clk),
    .enable(sample_enable),
    .write (sample_write),
    .addr  (sample_address),
    .wdata (sample_wdata),
    .wmask ('1),
    .rdata (sample_rdata)
  );

  tfb_sram_512x64 u_kick_capture (
    .clk   (core_clk),
    .enable(kick_enable),
    .write (kick_write),
    .addr  (kick_address),
    .wdata (kick_wdata),
    .wmask ('1),
    .rdata (kick_rdata)
  );

  // host read
  logic        host_stage1;
  logic        host_stage2;
  logic        host_from_kick;
  logic [63:0] sample_read;
  logic [63:0] kick_read;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_pending <= 1'b0;
      host_stage1 <= 1'b0;
      host_stage2 <= 1'b0;
      host_done <= 1'b0;
      host_from_kick <= 1'b0;
      sample_read <= '0;
      kick_read <= '0;
    end else begin
      host_pending <= (host_pending || host_start) && !host_slot;
      host_stage1 <= host_issue;
      host_stage2 <= host_stage1;
      host_done <= host_stage2;
      if (host_start) begin
        host_from_kick <= host_kick;
      end
      if (host_stage2 && !host_from_kick) begin
        sample_read <= sample_rdata;
      end
      if (host_stage2 && host_from_kick) begin
        kick_read <= kick_rdata;
      end
    end
  end

  assign host_rdata = host_from_kick ? kick_read : sample_read;

endmodule

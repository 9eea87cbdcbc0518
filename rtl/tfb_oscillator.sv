module tfb_oscillator (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  schedule_phase,
  input  logic        schedule_first,
  input  logic [31:0] increment,
  input  logic        phase_write,
  input  logic [31:0] phase_wdata,
  output logic [31:0] phase_value,
  output logic [15:0] exc_sin,
  output logic [15:0] exc_cos,
  input  logic        host_start,
  input  logic        host_write,
  input  logic [8:0]  host_address,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata
);

  // table access by schedule phase
  // the oscillator read is loaded in phase 2, so its pair is registered in
  // phase 0 and reaches the partitions with the samples
  // the host uses the other three phases
  logic        table_issue;
  logic        exc_load;
  logic        host_slot;
  logic        host_pending;
  logic        host_issue;
  logic        host_stage1;
  logic        host_stage2;
  logic [31:0] accumulator;
  logic [31:0] accumulator_base;

  assign table_issue = schedule_phase == 2'd2;
  assign exc_load = schedule_phase == 2'd0;
  assign host_slot = schedule_phase != 2'd2;
  assign host_issue = (host_pending || host_start) && host_slot;
  assign accumulator_base = schedule_first ? 32'd0 : accumulator;

  // phase accumulator
  // the 32-bit step is split over the issue cycle and the next one to keep
  // the carry chain short, and a host write in between cancels the second half
  logic [16:0] low_sum;
  logic        commit_pending;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accumulator <= '0;
      low_sum <= '0;
      commit_pending <= 1'b0;
    end else if (phase_write) begin
      accumulator <= phase_wdata;
      commit_pending <= 1'b0;
    end else if (table_issue) begin
      if (schedule_first) begin
        accumulator <= '0;
      end
      low_sum <= {1'b0, accumulator_base[15:0]} + {1'b0, increment[15:0]};
      commit_pending <= 1'b1;
    end else if (commit_pending) begin
      accumulator <= {accumulator[31:16] + increment[31:16] + {15'd0, low_sum[16]}, low_sum[15:0]};
      commit_pending <= 1'b0;
    end
  end

  assign phase_value = accumulator;

  // table input registers
  logic        table_enable;
  logic        table_write;
  logic [8:0]  table_address;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_enable <= table_issue || host_issue;
      table_write <= host_issue && host_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (table_issue) begin
      table_address <= accumulator_base[31:23];
    end else if (host_issue) begin
      table_address <= host_address;
      table_wdata <= host_wdata;
    end
  end

  tfb_sram_512x32 u_table (
    .clk   (core_clk),
    .enable(table_enable),
    .write (table_write),
    .addr  (table_address),
    .wdata (table_wdata),
    .wmask ('1),
    .rdata (table_rdata)
  );

  // read registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      exc_sin <= '0;
      exc_cos <= '0;
    end else if (exc_load) begin
      exc_sin <= table_rdata[15:0];
      exc_cos <= table_rdata[31:16];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_pending <= 1'b0;
      host_stage1 <= 1'b0;
      host_stage2 <= 1'b0;
      host_done <= 1'b0;
      host_rdata <= '0;
    end else begin
      host_pending <= (host_pending || host_start) && !host_slot;
      host_stage1 <= host_issue;
      host_stage2 <= host_stage1;
      host_done <= host_stage2;
      if (host_stage2) begin
        host_rdata <= table_rdata;
      end
    end
  end

endmodule

module tfb_host_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_frame,
  input  logic [1:0]  rxd,
  output logic        request_done,
  output logic        request_bad,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [63:0] request_data,
  output logic        long_frame,
  output logic        line_break
);

  localparam logic [7:0] READ_CYCLES = 8'd12;
  localparam logic [7:0] WRITE_CYCLES = 8'd44;
  localparam logic [7:0] BREAK_CYCLES = 8'd128;
  localparam logic [7:0] READ_OPCODE = 8'h01;
  localparam logic [7:0] WRITE_OPCODE = 8'h02;

  logic [2:0]  frame_stage;
  logic [1:0]  data_stage [3];
  logic        frame_before;
  logic        frame_now;
  logic [1:0]  data_now;
  logic [7:0]  length;
  logic [87:0] shift;
  logic        read_length;
  logic        write_length;
  logic        read_good;
  logic        write_good;

  // pin delay line
  // these flops have no reset and keep sampling through it, so a frame that
  // starts while the reset synchronizer releases is still seen whole
  always_ff @(posedge clk) begin
    frame_stage <= {frame_stage[1:0], rx_frame};
    data_stage[0] <= rxd;
    data_stage[1] <= data_stage[0];
    data_stage[2] <= data_stage[1];
    frame_before <= frame_stage[2];
  end

  assign frame_now = frame_stage[2];
  assign data_now = data_stage[2];

  // frame length
  // a frame counts only from its first cycle, so the tail of a frame that
  // was running at reset release is ignored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= 8'd0;
    end else if (!frame_now) begin
      length <= 8'd0;
    end else if ((length != 8'd0 || !frame_before) && length != BREAK_CYCLES) begin
      length <= length + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_now) begin
      shift <= {shift[85:0], data_now};
    end
  end

  assign line_break = (length == BREAK_CYCLES);
  assign long_frame = (length > WRITE_CYCLES);

  // decode in the first cycle after the frame
  assign read_length = (length == READ_CYCLES);
  assign write_length = (length == WRITE_CYCLES);
  assign read_good = read_length & (shift[23:16] == READ_OPCODE);
  assign write_good = write_length & (shift[87:80] == WRITE_OPCODE);

  assign request_done = ~frame_now & (length != 8'd0) & ~line_break;
  assign request_bad = ~(read_good | write_good);
  assign request_write = write_good;
  assign request_addr = write_length ? shift[79:64] : shift[15:0];
  assign request_data = shift[63:0];

endmodule

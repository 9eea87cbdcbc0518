module tfb_host_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        pause,
  input  logic        response_valid,
  input  logic [71:0] response_word,
  output logic        response_take,
  output logic        response_sent,
  output logic        tx_frame,
  output logic [1:0]  txd
);

  localparam logic [5:0] LAST_CYCLE = 6'd35;

  logic        active;
  logic [5:0]  remaining;
  logic [71:0] shift;

  // a new frame starts only after a cycle with the frame low
  assign response_take = response_valid & ~active & ~abort & ~pause;
  assign response_sent = active & (remaining == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      remaining <= 6'd0;
      shift <= 72'd0;
    end else if (abort) begin
      active <= 1'b0;
      remaining <= 6'd0;
      shift <= 72'd0;
    end else if (response_take) begin
      active <= 1'b1;
      remaining <= LAST_CYCLE;
      shift <= response_word;
    end else if (active) begin
      active <= (remaining != 6'd0);
      remaining <= remaining - 6'd1;
      shift <= {shift[69:0], 2'b00};
    end
  end

  assign tx_frame = active;
  assign txd = shift[71:70];

endmodule

module tfb_channel_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 14,
  parameter int LOW_WIDTH = 7,
  parameter int ROUND = 0
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int UPPER_WIDTH = A_WIDTH + HIGH_WIDTH;
  localparam int LOWER_WIDTH = A_WIDTH + LOW_WIDTH + 1;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [HIGH_WIDTH-1:0]    b_high;
  logic signed [LOW_WIDTH:0]       b_low;
  logic signed [UPPER_WIDTH-1:0]   upper;
  logic signed [LOWER_WIDTH-1:0]   lower;
  logic signed [PRODUCT_WIDTH-1:0] upper_shifted;
  logic signed [PRODUCT_WIDTH-1:0] lower_extended;
  logic signed [PRODUCT_WIDTH-1:0] round_constant;

  // split b into a signed upper part and an unsigned lower part
  assign b_high = b[B_WIDTH-1:LOW_WIDTH];
  assign b_low = {1'b0, b[LOW_WIDTH-1:0]};

  // partial products
  always_ff @(posedge clk) begin
    upper <= UPPER_WIDTH'(a) * UPPER_WIDTH'(b_high);
    lower <= LOWER_WIDTH'(a) * LOWER_WIDTH'(b_low);
  end

  // sum with the rounding constant
  assign upper_shifted = PRODUCT_WIDTH'(upper) <<< LOW_WIDTH;
  assign lower_extended = PRODUCT_WIDTH'(lower);
  assign round_constant = PRODUCT_WIDTH'(ROUND);

  always_ff @(posedge clk) begin
    product <= upper_shifted + lower_extended + round_constant;
  end

endmodule

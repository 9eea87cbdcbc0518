module tfb_channel_update #(
  parameter int TAPS = 4
) (
  input  logic                 clk,

  input  logic                 sample_strobe,
  input  logic signed [13:0]   position,
  input  logic [55:0]          history,
  input  logic [16*TAPS-1:0]   taps,
  input  logic [4:0]           step_shift,

  output logic [16*TAPS-1:0]   tap_update
);

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic signed [27:0] product;
    logic signed [28:0] product_shifted;
    logic signed [27:0] correction;
    logic               round_bit;
    logic signed [15:0] tap;
    logic signed [28:0] difference;

    // x[n] * x[n-1-k]
    tfb_channel_multiplier #(
      .A_WIDTH  (14),
      .B_WIDTH  (14),
      .LOW_WIDTH(7),
      .ROUND    (0)
    ) u_product (
      .clk    (clk),
      .a      (position),
      .b      (history[14*k+13:14*k]),
      .product(product)
    );

    // shift by the step, keeping the last bit shifted out for rounding
    assign product_shifted = $signed({product, 1'b0}) >>> step_shift;

    always_ff @(posedge clk) begin
      correction <= product_shifted[28:1];
      round_bit <= product_shifted[0];
    end

    // tap of this slot
    always_ff @(posedge clk) begin
      if (sample_strobe) begin
        tap <= taps[16*k+15:16*k];
      end
    end

    // subtract and saturate
    assign difference = 29'(tap) - 29'(correction) - 29'($signed({1'b0, round_bit}));

    always_comb begin
      tap_update[16*k+15:16*k] = difference[15:0];
      if (difference > 29'sd32767) begin
        tap_update[16*k+15:16*k] = 16'h7fff;
      end else if (difference < -29'sd32768) begin
        tap_update[16*k+15:16*k] = 16'h8000;
      end
    end
  end

endmodule

module tfb_channel_correlator (
  input  logic               clk,

  input  logic signed [13:0] position,
  input  logic signed [15:0] exc_cos,
  input  logic signed [15:0] exc_sin,
  input  logic [47:0]        estimate,
  input  logic [3:0]         leak_shift,

  output logic [47:0]        estimate_update
);

  logic signed [29:0] cos_product;
  logic signed [29:0] sin_product;

  // x[n] * cos and x[n] * sin, rounded at bit 15
  tfb_channel_multiplier #(
    .A_WIDTH  (16),
    .B_WIDTH  (14),
    .LOW_WIDTH(7),
    .ROUND    (16384)
  ) u_cos (
    .clk    (clk),
    .a      (exc_cos),
    .b      (position),
    .product(cos_product)
  );

  tfb_channel_multiplier #(
    .A_WIDTH  (16),
    .B_WIDTH  (14),
    .LOW_WIDTH(7),
    .ROUND    (16384)
  ) u_sin (
    .clk    (clk),
    .a      (exc_sin),
    .b      (position),
    .product(sin_product)
  );

  // leaky integrators, from the estimator read register to the write data
  tfb_channel_integrator u_i (
    .clk      (clk),
    .value    (estimate[23:0]),
    .increment(cos_product[29:15]),
    .shift    (leak_shift),
    .result   (estimate_update[23:0])
  );

  tfb_channel_integrator u_q (
    .clk      (clk),
    .value    (estimate[47:24]),
    .increment(sin_product[29:15]),
    .shift    (leak_shift),
    .result   (estimate_update[47:24])
  );

endmodule

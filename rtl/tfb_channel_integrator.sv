module tfb_channel_integrator (
  input  logic signed [23:0] value,
  input  logic signed [14:0] increment,
  input  logic [3:0]         shift,
  output logic [23:0]        result
);

  logic signed [24:0] value_shifted;
  logic signed [25:0] sum;

  // the bit shifted out last rounds the leak to nearest
  assign value_shifted = $signed({value, 1'b0}) >>> shift;

  assign sum = 26'(value) + 26'(increment) - 26'($signed(value_shifted[24:1])) - 26'($signed({1'b0, value_shifted[0]}));

  // saturate to 24 bits
  always_comb begin
    result = sum[23:0];
    if (sum > 26'sd8388607) begin
      result = 24'h7fffff;
    end else if (sum < -26'sd8388608) begin
      result = 24'h800000;
    end
  end

endmodule

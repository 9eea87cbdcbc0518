module tfb_channel_integrator (
  input  logic               clk,
  input  logic signed [23:0] value,
  input  logic signed [14:0] increment,
  input  logic [3:0]         shift,
  output logic [23:0]        result
);

  logic [8:0]         shift_select;
  logic [24:0]        value_shifted;
  logic [23:0]        leak;
  logic signed [24:0] leak_inverted;
  logic               carry;
  logic signed [24:0] sum;

  // A local one-hot copy of the leak shift keeps the shifter select off the
  // host register's fanout, because this path is the estimator read-add-write.
  always_ff @(posedge clk) begin
    shift_select <= 9'd1 << (shift - 4'd1);
  end

  // value with one extra bit below, shifted by k
  always_comb begin
    value_shifted = '0;
    for (int k = 1; k <= 9; k++) begin
      if (shift_select[k-1]) begin
        value_shifted = value_shifted | 25'($signed({value, 1'b0}) >>> k);
      end
    end
  end

  // I - ((I + 2^(k-1)) >>> k) is I + ~(I >>> k) + ~I[k-1]
  assign leak = value_shifted[24:1];
  assign leak_inverted = ~{leak[23], leak};
  assign carry = ~value_shifted[0];

  assign sum = 25'(value) + 25'(increment) + leak_inverted + 25'($signed({1'b0, carry}));

  // saturate to 24 bits
  always_comb begin
    result = sum[23:0];
    if (sum[24] != sum[23]) begin
      result = sum[24] ? 24'h800000 : 24'h7fffff;
    end
  end

endmodule

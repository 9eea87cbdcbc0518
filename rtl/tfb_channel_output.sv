module tfb_channel_output #(
  parameter int TAPS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   late_strobe,
  input  logic                   kick_strobe,

  input  logic signed [13:0]     position,
  input  logic [41:0]            history,
  input  logic [16*TAPS-1:0]     taps,
  input  logic signed [15:0]     exc_sin,
  input  logic signed [15:0]     exc_amp,
  input  logic signed [15:0]     gain,
  input  logic                   fb_enable,
  input  logic                   exc_enable,
  input  logic                   slot_valid,
  input  logic                   slot_kick,

  output logic                   kick_valid,
  output logic signed [15:0]     kick_data
);

  logic [TAPS-1:0][29:0] tap_product;
  logic signed [31:0]    fir_sum;
  logic signed [31:0]    accumulator;
  logic signed [31:0]    excitation_product;
  logic signed [16:0]    excitation;
  logic signed [16:0]    feedback;
  logic signed [17:0]    combined;
  logic signed [33:0]    scaled_product;
  logic signed [21:0]    scaled;
  logic signed [15:0]    saturated;
  logic                  late_valid;
  logic                  late_kick;

  // FIR products, with the feedback rounding folded into the first
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic signed [13:0] sample;

    if (k == 0) begin : g_new
      assign sample = position;
    end else begin : g_old
      assign sample = history[14*k-1:14*(k-1)];
    end

    tfb_channel_multiplier #(
      .A_WIDTH  (16),
      .B_WIDTH  (14),
      .LOW_WIDTH(7),
      .ROUND    (k == 0 ? 16384 : 0)
    ) u_product (
      .clk    (clk),
      .a      (taps[16*k+15:16*k]),
      .b      (sample),
      .product(tap_product[k])
    );
  end

  // excitation product
  tfb_channel_multiplier #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .LOW_WIDTH(8),
    .ROUND    (16384)
  ) u_excitation (
    .clk    (clk),
    .a      (exc_sin),
    .b      (exc_amp),
    .product(excitation_product)
  );

  // FIR sum
  always_comb begin
    fir_sum = '0;
    for (int k = 0; k < TAPS; k++) begin
      fir_sum = fir_sum + 32'($signed(tap_product[k]));
    end
  end

  always_ff @(posedge clk) begin
    accumulator <= fir_sum;
    excitation <= exc_enable ? excitation_product[31:15] : 17'sd0;
  end

  // feedback plus excitation
  assign feedback = fb_enable ? accumulator[31:15] : 17'sd0;

  always_ff @(posedge clk) begin
    combined <= 18'(feedback) + 18'(excitation);
  end

  // channel gain
  tfb_channel_multiplier #(
    .A_WIDTH  (18),
    .B_WIDTH  (16),
    .LOW_WIDTH(8),
    .ROUND    (2048)
  ) u_gain (
    .clk    (clk),
    .a      (combined),
    .b      (gain),
    .product(scaled_product)
  );

  assign scaled = scaled_product[33:12];

  // saturate to the kick range
  always_comb begin
    saturated = scaled[15:0];
    if (scaled > 22'sd32767) begin
      saturated = 16'sh7fff;
    end else if (scaled < -22'sd32768) begin
      saturated = 16'sh8000;
    end
  end

  // slot control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
      late_kick <= 1'b0;
    end else if (late_strobe) begin
      late_valid <= slot_valid;
      late_kick <= slot_kick;
    end
  end

  // kick port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick_valid <= 1'b0;
      kick_data <= '0;
    end else begin
      kick_valid <= kick_strobe && late_valid;
      if (kick_strobe) begin
        kick_data <= late_kick ? saturated : 16'sd0;
      end
    end
  end

endmodule

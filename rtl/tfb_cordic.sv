module tfb_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  req_valid,
  output logic [3:0]  req_ready,
  input  logic [35:0] req_bunch,
  input  logic [95:0] req_i,
  input  logic [95:0] req_q,
  output logic [3:0]  rsp_valid,
  output logic [8:0]  rsp_bunch,
  output logic [4:0]  rsp_step,
  output logic [7:0]  rsp_phase,
  input  logic [24:0] step_floor,
  input  logic [4:0]  step_min,
  input  logic [4:0]  step_max,
  input  logic [19:0] step_base
);

  localparam logic [4:0] PRE_CYCLE = 5'd1;
  localparam logic [4:0] DETECT_CYCLE = 5'd18;
  localparam logic [4:0] LAST_CYCLE = 5'd19;

  logic               accept;
  logic               free_next;
  logic [1:0]         choice;
  logic               choice_found;
  logic [1:0]         offered;
  logic [1:0]         last_channel;
  logic [1:0]         channel;
  logic               busy;
  logic [4:0]         cycle;
  logic               pre_cycle;
  logic               detect_cycle;
  logic               last_cycle;
  logic               iterate;
  logic [3:0]         index;
  logic [8:0]         bunch;
  logic [23:0]        offered_i;
  logic [23:0]        offered_q;
  logic [23:0]        request_i;
  logic [23:0]        request_q;
  logic signed [25:0] request_x;
  logic signed [25:0] request_y;
  logic signed [25:0] x;
  logic signed [25:0] y;
  logic signed [25:0] x_shifted;
  logic signed [25:0] y_shifted;
  logic signed [25:0] x_sum;
  logic signed [25:0] y_sum;
  logic [15:0]        angle;
  logic [15:0]        rotation;
  logic [4:0]         top_one;
  logic [4:0]         msb_index;
  logic               above_floor;
  logic [4:0]         base;
  logic signed [6:0]  step_raw;
  logic signed [6:0]  step_low;
  logic [4:0]         step_limited;

  // round robin, starting after the channel served last
  always_comb begin
    choice = last_channel;
    choice_found = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (req_valid[last_channel + 2'(k) + 2'd1]) begin
        choice = last_channel + 2'(k) + 2'd1;
        choice_found = 1'b1;
      end
    end
  end

  // req_ready is registered, so it is offered one cycle ahead
  assign accept = |(req_valid & req_ready);
  assign pre_cycle = busy & (cycle == PRE_CYCLE);
  assign detect_cycle = busy & (cycle == DETECT_CYCLE);
  assign last_cycle = busy & (cycle == LAST_CYCLE);
  assign free_next = busy ? last_cycle : ~accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 4'd0;
      offered <= 2'd0;
    end else begin
      req_ready <= (free_next & choice_found) ? (4'd1 << choice) : 4'd0;
      offered <= choice;
    end
  end

  // conversion sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cycle <= 5'd0;
      channel <= 2'd0;
      last_channel <= 2'd3;
      iterate <= 1'b0;
      index <= 4'd0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
        cycle <= PRE_CYCLE;
        channel <= offered;
        last_channel <= offered;
      end else if (busy) begin
        busy <= ~last_cycle;
        cycle <= cycle + 5'd1;
      end
      if (pre_cycle) begin
        iterate <= 1'b1;
        index <= 4'd0;
      end else if (iterate) begin
        iterate <= (index != 4'd15);
        index <= index + 4'd1;
      end
    end
  end

  // the rotation adders are split into carry-select blocks of 9, 8 and 9
  // bits, because a ripple carry behind the barrel shifter takes most of the
  // core_clk period at the slow corner
  function automatic logic [25:0] add_select(logic [25:0] a, logic [25:0] b, logic carry);
    logic [9:0] low;
    logic [8:0] middle_0;
    logic [8:0] middle_1;
    logic [8:0] high_0;
    logic [8:0] high_1;
    low = {1'b0, a[8:0]} + {1'b0, b[8:0]} + {9'd0, carry};
    middle_0 = {1'b0, a[16:9]} + {1'b0, b[16:9]};
    middle_1 = {1'b0, a[16:9]} + {1'b0, b[16:9]} + 9'd1;
    high_0 = a[25:17] + b[25:17];
    high_1 = a[25:17] + b[25:17] + 9'd1;
    if (low[9]) begin
      return {middle_1[8] ? high_1 : high_0, middle_1[7:0], low[8:0]};
    end
    return {middle_0[8] ? high_1 : high_0, middle_0[7:0], low[8:0]};
  endfunction

  // micro-rotation angles, 65536 a full turn
  always_comb begin
    case (index)
      4'd0:    rotation = 16'd8192;
      4'd1:    rotation = 16'd4836;
      4'd2:    rotation = 16'd2555;
      4'd3:    rotation = 16'd1297;
      4'd4:    rotation = 16'd651;
      4'd5:    rotation = 16'd326;
      4'd6:    rotation = 16'd163;
      4'd7:    rotation = 16'd81;
      4'd8:    rotation = 16'd41;
      4'd9:    rotation = 16'd20;
      4'd10:   rotation = 16'd10;
      4'd11:   rotation = 16'd5;
      4'd12:   rotation = 16'd3;
      4'd13:   rotation = 16'd1;
      4'd14:   rotation = 16'd1;
      default: rotation = 16'd0;
    endcase
  end

  // vectoring
  // I and Q are widened by two bits, because the magnitude reaches about
  // 1.17 * 2^24 and the first rotation can double a component
  assign offered_i = req_i[24*offered +: 24];
  assign offered_q = req_q[24*offered +: 24];
  assign request_x = {{2{request_i[23]}}, request_i};
  assign request_y = {{2{request_q[23]}}, request_q};
  assign x_shifted = x >>> index;
  assign y_shifted = y >>> index;
  assign x_sum = add_select(x, y[25] ? ~y_shifted : y_shifted, y[25]);
  assign y_sum = add_select(y, y[25] ? x_shifted : ~x_shifted, ~y[25]);

  // the rotation comes first in the load priority, as it is the long path
  always_ff @(posedge clk) begin
    if (iterate) begin
      x <= x_sum;
      y <= y_sum;
      angle <= y[25] ? angle - rotation : angle + rotation;
    end else if (pre_cycle) begin
      x <= request_x[25] ? -request_x : request_x;
      y <= request_x[25] ? -request_y : request_y;
      angle <= request_x[25] ? 16'h8000 : 16'h0000;
    end
  end

  // the request lands in registers of its own, so that the rotation
  // registers never load from the four partitions' pins across the chip
  always_ff @(posedge clk) begin
    if (accept) begin
      request_i <= offered_i;
      request_q <= offered_q;
      bunch <= req_bunch[9*offered +: 9];
    end
  end

  // magnitude check and exponent
  always_comb begin
    top_one = 5'd0;
    for (int b = 0; b < 25; b++) begin
      if (x[b]) begin
        top_one = 5'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (detect_cycle) begin
      msb_index <= top_one;
      above_floor <= (x[24:0] >= step_floor);
      base <= step_base[5*channel +: 5];
    end
  end

  // step shift, step_max wins over step_min
  assign step_raw = $signed({2'b00, base}) + $signed({2'b00, msb_index}) - 7'sd16;
  assign step_low = (step_raw < $signed({2'b00, step_min})) ? $signed({2'b00, step_min}) : step_raw;
  assign step_limited = (step_low > $signed({2'b00, step_max})) ? step_max : step_low[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 4'd0;
    end else begin
      rsp_valid <= (last_cycle & above_floor) ? (4'd1 << channel) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (last_cycle & above_floor) begin
      rsp_bunch <= bunch;
      rsp_step <= step_limited;
      rsp_phase <= angle[15:8];
    end
  end

endmodule

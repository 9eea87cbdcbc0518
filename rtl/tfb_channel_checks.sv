module tfb_channel_checks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_phase,
  input  logic        estimate_phase,

  input  logic        history_enable,
  input  logic        history_write,
  input  logic [8:0]  history_addr,
  input  logic        coefficient_enable,
  input  logic        coefficient_write,
  input  logic [8:0]  coefficient_addr,
  input  logic        estimator_enable,
  input  logic        estimator_write,
  input  logic [8:0]  estimator_addr,
  input  logic [47:0] estimator_wmask
);

  // The pipeline reads history and taps in phase 2 and estimates in phase 0,
  // and writes them back 3, 6 and 3 cycles later. No other write may reach
  // the word in between.
  logic [5:1]       tap_read;
  logic [5:1][8:0]  tap_bunch;
  logic [2:1]       history_read;
  logic [2:1][8:0]  history_bunch;
  logic [2:1]       estimate_read;
  logic [2:1][8:0]  estimate_bunch;
  logic [5:1]       tap_clash;
  logic [2:1]       history_clash;
  logic [2:1]       estimate_clash;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_read <= '0;
      tap_bunch <= '0;
      history_read <= '0;
      history_bunch <= '0;
      estimate_read <= '0;
      estimate_bunch <= '0;
    end else begin
      tap_read <= {tap_read[4:1], coefficient_enable && !coefficient_write && read_phase};
      tap_bunch <= {tap_bunch[4:1], coefficient_addr};
      history_read <= {history_read[1], history_enable && !history_write && read_phase};
      history_bunch <= {history_bunch[1], history_addr};
      estimate_read <= {estimate_read[1], estimator_enable && !estimator_write && estimate_phase};
      estimate_bunch <= {estimate_bunch[1], estimator_addr};
    end
  end

  always_comb begin
    for (int j = 1; j <= 5; j++) begin
      tap_clash[j] = coefficient_enable && coefficient_write && tap_read[j] && tap_bunch[j] == coefficient_addr;
    end
    for (int j = 1; j <= 2; j++) begin
      history_clash[j] = history_enable && history_write && history_read[j] && history_bunch[j] == history_addr;
      estimate_clash[j] = estimator_enable && estimator_write && estimator_wmask != '0 && estimate_read[j] && estimate_bunch[j] == estimator_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      tap_rule: assert (tap_clash == '0);
      history_rule: assert (history_clash == '0);
      estimate_rule: assert (estimate_clash == '0);
    end
  end

endmodule

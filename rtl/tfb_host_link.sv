module tfb_host_link (
  input  logic        host_clk,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        host_rx_frame,
  input  logic [1:0]  host_rxd,
  output logic        host_tx_frame,
  output logic [1:0]  host_txd,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_bad,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [63:0] req_wdata,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [7:0]  rsp_status,
  input  logic [63:0] rsp_rdata,
  output logic        overflow,
  output logic        link_break
);

  logic        host_rst_n;
  logic        core_rst_n;

  logic        request_done;
  logic        request_bad;
  logic        request_write;
  logic [15:0] request_addr;
  logic [63:0] request_data;
  logic        long_frame;
  logic        line_break;
  logic        break_request;
  logic        break_ack_synced;
  logic        host_block;
  logic        request_accept;
  logic        request_push;
  logic        request_drop;
  logic [2:0]  unanswered;
  logic        response_take;
  logic        response_sent;
  logic        response_counted;
  logic        overflow_toggle;
  logic        response_head_valid;
  logic [71:0] response_head;

  logic        break_synced;
  logic        request_head_valid;
  logic [81:0] request_head;
  logic        response_full;
  logic        overflow_synced;
  logic        overflow_seen;

  // resets
  tfb_reset_sync u_host_reset (
    .clk      (host_clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(host_rst_n)
  );

  tfb_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // serial receive
  tfb_host_rx u_rx (
    .clk          (host_clk),
    .rst_n        (host_rst_n),
    .rx_frame     (host_rx_frame),
    .rxd          (host_rxd),
    .request_done (request_done),
    .request_bad  (request_bad),
    .request_write(request_write),
    .request_addr (request_addr),
    .request_data (request_data),
    .long_frame   (long_frame),
    .line_break   (line_break)
  );

  // break handshake, host side
  // the request is held until the core side answers, so the break reaches
  // core_clk at any ratio of the two clocks. The host halves are cleared from
  // the cycle after it rises, by which time the core has blocked req_valid.
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      break_request <= 1'b0;
    end else begin
      break_request <= line_break | (break_request & ~break_ack_synced);
    end
  end

  assign host_block = break_request | break_ack_synced;

  // unanswered requests
  assign request_accept = request_done & ~host_block;
  assign request_push = request_accept & ~unanswered[2];
  assign request_drop = request_accept & unanswered[2];
  assign response_counted = response_sent & (unanswered != 3'd0);

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      unanswered <= 3'd0;
      overflow_toggle <= 1'b0;
    end else begin
      if (host_block) begin
        unanswered <= 3'd0;
      end else begin
        unanswered <= unanswered + {2'd0, request_push} - {2'd0, response_counted};
      end
      if (request_drop) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // request queue
  tfb_async_fifo #(
    .WIDTH(82)
  ) u_request_fifo (
    .wr_clk          (host_clk),
    .wr_rst_n        (host_rst_n),
    .wr_clear        (host_block),
    .wr_push         (request_push),
    .wr_data         ({request_bad, request_write, request_addr, request_data}),
    .wr_full         (),
    .rd_clk          (core_clk),
    .rd_rst_n        (core_rst_n),
    .rd_clear        (link_break),
    .rd_pop          (req_valid & req_ready),
    .rd_valid        (request_head_valid),
    .rd_data         (request_head)
  );

  // response queue
  tfb_async_fifo #(
    .WIDTH(72)
  ) u_response_fifo (
    .wr_clk          (core_clk),
    .wr_rst_n        (core_rst_n),
    .wr_clear        (link_break),
    .wr_push         (rsp_valid & rsp_ready),
    .wr_data         ({rsp_status, rsp_rdata}),
    .wr_full         (response_full),
    .rd_clk          (host_clk),
    .rd_rst_n        (host_rst_n),
    .rd_clear        (host_block),
    .rd_pop          (response_take),
    .rd_valid        (response_head_valid),
    .rd_data         (response_head)
  );

  // serial transmit
  // no response starts while a received frame is longer than a write, so a
  // break never cuts one short on the wire
  tfb_host_tx u_tx (
    .clk           (host_clk),
    .rst_n         (host_rst_n),
    .abort         (host_block),
    .pause         (long_frame),
    .response_valid(response_head_valid),
    .response_word (response_head),
    .response_take (response_take),
    .response_sent (response_sent),
    .tx_frame      (host_tx_frame),
    .txd           (host_txd)
  );

  // break, core side
  // the synchronized break blocks req_valid at once and the core halves are
  // cleared from the next cycle, so no request is taken from a half-cleared
  // queue
  tfb_sync #(
    .WIDTH(1)
  ) u_sync_break (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (break_request),
    .q    (break_synced)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_break <= 1'b0;
    end else begin
      link_break <= break_synced;
    end
  end

  tfb_sync #(
    .WIDTH(1)
  ) u_sync_break_ack (
    .clk  (host_clk),
    .rst_n(host_rst_n),
    .d    (link_break),
    .q    (break_ack_synced)
  );

  // core ports
  assign req_valid = request_head_valid & ~break_synced & ~link_break;
  assign req_bad = request_head[81];
  assign req_write = request_head[80];
  assign req_addr = request_head[79:64];
  assign req_wdata = request_head[63:0];
  assign rsp_ready = ~response_full & ~link_break;

  // dropped request pulse
  tfb_sync #(
    .WIDTH(1)
  ) u_sync_overflow (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (overflow_toggle),
    .q    (overflow_synced)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_synced;
      overflow <= overflow_synced ^ overflow_seen;
    end
  end

endmodule

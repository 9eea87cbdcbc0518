module tfb_async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  logic [WIDTH-1:0] storage [4];
  logic [2:0]       write_count;
  logic [2:0]       write_next;
  logic [2:0]       write_gray;
  logic [2:0]       write_gray_synced;
  logic             write_enable;
  logic [2:0]       read_count;
  logic [2:0]       read_next;
  logic [2:0]       read_gray;
  logic [2:0]       read_gray_synced;
  logic             read_available;
  logic             read_load;

  // write side
  assign write_next = write_count + 3'd1;
  assign wr_full = (write_gray == {~read_gray_synced[2:1], read_gray_synced[0]});
  assign write_enable = wr_push & ~wr_full & ~wr_clear;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_count <= 3'd0;
      write_gray <= 3'd0;
    end else if (wr_clear) begin
      write_count <= 3'd0;
      write_gray <= 3'd0;
    end else if (write_enable) begin
      write_count <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write_enable) begin
      storage[write_count[1:0]] <= wr_data;
    end
  end

  // pointer crossings
  tfb_sync #(
    .WIDTH(3)
  ) u_sync_write_gray (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (write_gray),
    .q    (write_gray_synced)
  );

  tfb_sync #(
    .WIDTH(3)
  ) u_sync_read_gray (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (read_gray),
    .q    (read_gray_synced)
  );

  // read side
  // the output register takes a word only once the synchronized write
  // pointer shows it, so the storage flops have settled
  assign read_next = read_count + 3'd1;
  assign read_available = (read_gray != write_gray_synced);
  assign read_load = read_available & (~rd_valid | rd_pop) & ~rd_clear;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_count <= 3'd0;
      read_gray <= 3'd0;
      rd_valid <= 1'b0;
    end else if (rd_clear) begin
      read_count <= 3'd0;
      read_gray <= 3'd0;
      rd_valid <= 1'b0;
    end else if (read_load) begin
      read_count <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
      rd_valid <= 1'b1;
    end else if (rd_pop) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (read_load) begin
      rd_data <= storage[read_count[1:0]];
    end
  end

endmodule

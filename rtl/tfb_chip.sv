module tfb_chip (
  input  wire       adc_clk0,
  input  wire       adc_clk1,
  input  wire       adc_clk2,
  input  wire       adc_clk3,
  input  wire [7:0] adc_data0,
  input  wire [7:0] adc_data1,
  input  wire [7:0] adc_data2,
  input  wire [7:0] adc_data3,
  output wire       dac_clk0,
  output wire       dac_clk1,
  output wire       dac_clk2,
  output wire       dac_clk3,
  output wire [7:0] dac_data0,
  output wire [7:0] dac_data1,
  output wire [7:0] dac_data2,
  output wire [7:0] dac_data3,
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       host_clk,
  input  wire       host_rx_frame,
  input  wire [1:0] host_rxd,
  output wire       host_tx_frame,
  output wire [1:0] host_txd,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  localparam int CHANNEL_TAPS = 3;

  logic [3:0]       adc_clk_pad;
  logic [3:0][7:0]  adc_data_pad;
  logic [3:0]       dac_clk_core;
  logic [3:0][7:0]  dac_data_core;
  logic             core_clk_pad;
  logic             rst_n_pad;
  logic             host_clk_pad;
  logic             host_rx_frame_pad;
  logic [1:0]       host_rxd_pad;
  logic             host_tx_frame_core;
  logic [1:0]       host_txd_core;
  logic             test_mode_pad;
  logic             scan_en_pad;
  logic [3:0]       scan_in_pad;
  logic [3:0]       scan_out_core;

  // pad pins are inout, so every input port reaches its pad through a wire
  wire       adc_clk0_pin;
  wire       adc_clk1_pin;
  wire       adc_clk2_pin;
  wire       adc_clk3_pin;
  wire [7:0] adc_data0_pin;
  wire [7:0] adc_data1_pin;
  wire [7:0] adc_data2_pin;
  wire [7:0] adc_data3_pin;
  wire       core_clk_pin;
  wire       rst_n_pin;
  wire       host_clk_pin;
  wire       host_rx_frame_pin;
  wire [1:0] host_rxd_pin;
  wire       test_mode_pin;
  wire       scan_en_pin;
  wire [3:0] scan_in_pin;

  assign adc_clk0_pin = adc_clk0;
  assign adc_clk1_pin = adc_clk1;
  assign adc_clk2_pin = adc_clk2;
  assign adc_clk3_pin = adc_clk3;
  assign adc_data0_pin = adc_data0;
  assign adc_data1_pin = adc_data1;
  assign adc_data2_pin = adc_data2;
  assign adc_data3_pin = adc_data3;
  assign core_clk_pin = core_clk;
  assign rst_n_pin = rst_n;
  assign host_clk_pin = host_clk;
  assign host_rx_frame_pin = host_rx_frame;
  assign host_rxd_pin = host_rxd;
  assign test_mode_pin = test_mode;
  assign scan_en_pin = scan_en;
  assign scan_in_pin = scan_in;

  // west pads
  sg13g2_IOPadIn u_pad_adc_clk0 (
    .pad(adc_clk0_pin),
    .p2c(adc_clk_pad[0])
  );

  sg13g2_IOPadIn u_pad_adc_data0_0 (
    .pad(adc_data0_pin[0]),
    .p2c(adc_data_pad[0][0])
  );

  sg13g2_IOPadIn u_pad_adc_data0_1 (
    .pad(adc_data0_pin[1]),
    .p2c(adc_data_pad[0][1])
  );

  sg13g2_IOPadIn u_pad_adc_data0_2 (
    .pad(adc_data0_pin[2]),
    .p2c(adc_data_pad[0][2])
  );

  sg13g2_IOPadIn u_pad_adc_data0_3 (
    .pad(adc_data0_pin[3]),
    .p2c(adc_data_pad[0][3])
  );

  sg13g2_IOPadIn u_pad_adc_data0_4 (
    .pad(adc_data0_pin[4]),
    .p2c(adc_data_pad[0][4])
  );

  sg13g2_IOPadIn u_pad_adc_data0_5 (
    .pad(adc_data0_pin[5]),
    .p2c(adc_data_pad[0][5])
  );

  sg13g2_IOPadIn u_pad_adc_data0_6 (
    .pad(adc_data0_pin[6]),
    .p2c(adc_data_pad[0][6])
  );

  sg13g2_IOPadIn u_pad_adc_data0_7 (
    .pad(adc_data0_pin[7]),
    .p2c(adc_data_pad[0][7])
  );

  sg13g2_IOPadIn u_pad_adc_clk1 (
    .pad(adc_clk1_pin),
    .p2c(adc_clk_pad[1])
  );

  sg13g2_IOPadIn u_pad_adc_data1_0 (
    .pad(adc_data1_pin[0]),
    .p2c(adc_data_pad[1][0])
  );

  sg13g2_IOPadIn u_pad_adc_data1_1 (
    .pad(adc_data1_pin[1]),
    .p2c(adc_data_pad[1][1])
  );

  sg13g2_IOPadIn u_pad_adc_data1_2 (
    .pad(adc_data1_pin[2]),
    .p2c(adc_data_pad[1][2])
  );

  sg13g2_IOPadIn u_pad_adc_data1_3 (
    .pad(adc_data1_pin[3]),
    .p2c(adc_data_pad[1][3])
  );

  sg13g2_IOPadIn u_pad_adc_data1_4 (
    .pad(adc_data1_pin[4]),
    .p2c(adc_data_pad[1][4])
  );

  sg13g2_IOPadIn u_pad_adc_data1_5 (
    .pad(adc_data1_pin[5]),
    .p2c(adc_data_pad[1][5])
  );

  sg13g2_IOPadIn u_pad_adc_data1_6 (
    .pad(adc_data1_pin[6]),
    .p2c(adc_data_pad[1][6])
  );

  sg13g2_IOPadIn u_pad_adc_data1_7 (
    .pad(adc_data1_pin[7]),
    .p2c(adc_data_pad[1][7])
  );

  sg13g2_IOPadIn u_pad_adc_clk2 (
    .pad(adc_clk2_pin),
    .p2c(adc_clk_pad[2])
  );

  sg13g2_IOPadIn u_pad_adc_data2_0 (
    .pad(adc_data2_pin[0]),
    .p2c(adc_data_pad[2][0])
  );

  sg13g2_IOPadIn u_pad_adc_data2_1 (
    .pad(adc_data2_pin[1]),
    .p2c(adc_data_pad[2][1])
  );

  sg13g2_IOPadIn u_pad_adc_data2_2 (
    .pad(adc_data2_pin[2]),
    .p2c(adc_data_pad[2][2])
  );

  sg13g2_IOPadIn u_pad_adc_data2_3 (
    .pad(adc_data2_pin[3]),
    .p2c(adc_data_pad[2][3])
  );

  sg13g2_IOPadIn u_pad_adc_data2_4 (
    .pad(adc_data2_pin[4]),
    .p2c(adc_data_pad[2][4])
  );

  sg13g2_IOPadIn u_pad_adc_data2_5 (
    .pad(adc_data2_pin[5]),
    .p2c(adc_data_pad[2][5])
  );

  sg13g2_IOPadIn u_pad_adc_data2_6 (
    .pad(adc_data2_pin[6]),
    .p2c(adc_data_pad[2][6])
  );

  sg13g2_IOPadIn u_pad_adc_data2_7 (
    .pad(adc_data2_pin[7]),
    .p2c(adc_data_pad[2][7])
  );

  sg13g2_IOPadIn u_pad_adc_clk3 (
    .pad(adc_clk3_pin),
    .p2c(adc_clk_pad[3])
  );

  sg13g2_IOPadIn u_pad_adc_data3_0 (
    .pad(adc_data3_pin[0]),
    .p2c(adc_data_pad[3][0])
  );

  sg13g2_IOPadIn u_pad_adc_data3_1 (
    .pad(adc_data3_pin[1]),
    .p2c(adc_data_pad[3][1])
  );

  sg13g2_IOPadIn u_pad_adc_data3_2 (
    .pad(adc_data3_pin[2]),
    .p2c(adc_data_pad[3][2])
  );

  sg13g2_IOPadIn u_pad_adc_data3_3 (
    .pad(adc_data3_pin[3]),
    .p2c(adc_data_pad[3][3])
  );

  sg13g2_IOPadIn u_pad_adc_data3_4 (
    .pad(adc_data3_pin[4]),
    .p2c(adc_data_pad[3][4])
  );

  sg13g2_IOPadIn u_pad_adc_data3_5 (
    .pad(adc_data3_pin[5]),
    .p2c(adc_data_pad[3][5])
  );

  sg13g2_IOPadIn u_pad_adc_data3_6 (
    .pad(adc_data3_pin[6]),
    .p2c(adc_data_pad[3][6])
  );

  sg13g2_IOPadIn u_pad_adc_data3_7 (
    .pad(adc_data3_pin[7]),
    .p2c(adc_data_pad[3][7])
  );

  // east pads
  sg13g2_IOPadOut16mA u_pad_dac_clk0 (
    .pad(dac_clk0),
    .c2p(dac_clk_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data0_0 (
    .pad(dac_data0[0]),
    .c2p(dac_data_core[0][0])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data0_1 (
    .pad(dac_data0[1]),
    .c2p(dac_data_core[0][1])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data0_2 (
    .pad(dac_data0[2]),
    .c2p(dac_data_core[0][2])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data0_3 (
    .pad(dac_data0[3]),
    .c2p(dac_data_core[0][3])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data0_4 (
    .pad(dac_data0[4]),
    .c2p(dac_data_core[0][4])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data0_5 (
    .pad(dac_data0[5]),
    .c2p(dac_data_core[0][5])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data0_6 (
    .pad(dac_data0[6]),
    .c2p(dac_data_core[0][6])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data0_7 (
    .pad(dac_data0[7]),
    .c2p(dac_data_core[0][7])
  );

  sg13g2_IOPadOut16mA u_pad_dac_clk1 (
    .pad(dac_clk1),
    .c2p(dac_clk_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data1_0 (
    .pad(dac_data1[0]),
    .c2p(dac_data_core[1][0])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data1_1 (
    .pad(dac_data1[1]),
    .c2p(dac_data_core[1][1])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data1_2 (
    .pad(dac_data1[2]),
    .c2p(dac_data_core[1][2])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data1_3 (
    .pad(dac_data1[3]),
    .c2p(dac_data_core[1][3])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data1_4 (
    .pad(dac_data1[4]),
    .c2p(dac_data_core[1][4])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data1_5 (
    .pad(dac_data1[5]),
    .c2p(dac_data_core[1][5])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data1_6 (
    .pad(dac_data1[6]),
    .c2p(dac_data_core[1][6])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data1_7 (
    .pad(dac_data1[7]),
    .c2p(dac_data_core[1][7])
  );

  sg13g2_IOPadOut16mA u_pad_dac_clk2 (
    .pad(dac_clk2),
    .c2p(dac_clk_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data2_0 (
    .pad(dac_data2[0]),
    .c2p(dac_data_core[2][0])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data2_1 (
    .pad(dac_data2[1]),
    .c2p(dac_data_core[2][1])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data2_2 (
    .pad(dac_data2[2]),
    .c2p(dac_data_core[2][2])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data2_3 (
    .pad(dac_data2[3]),
    .c2p(dac_data_core[2][3])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data2_4 (
    .pad(dac_data2[4]),
    .c2p(dac_data_core[2][4])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data2_5 (
    .pad(dac_data2[5]),
    .c2p(dac_data_core[2][5])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data2_6 (
    .pad(dac_data2[6]),
    .c2p(dac_data_core[2][6])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data2_7 (
    .pad(dac_data2[7]),
    .c2p(dac_data_core[2][7])
  );

  sg13g2_IOPadOut16mA u_pad_dac_clk3 (
    .pad(dac_clk3),
    .c2p(dac_clk_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data3_0 (
    .pad(dac_data3[0]),
    .c2p(dac_data_core[3][0])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data3_1 (
    .pad(dac_data3[1]),
    .c2p(dac_data_core[3][1])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data3_2 (
    .pad(dac_data3[2]),
    .c2p(dac_data_core[3][2])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data3_3 (
    .pad(dac_data3[3]),
    .c2p(dac_data_core[3][3])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data3_4 (
    .pad(dac_data3[4]),
    .c2p(dac_data_core[3][4])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data3_5 (
    .pad(dac_data3[5]),
    .c2p(dac_data_core[3][5])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data3_6 (
    .pad(dac_data3[6]),
    .c2p(dac_data_core[3][6])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data3_7 (
    .pad(dac_data3[7]),
    .c2p(dac_data_core[3][7])
  );

  // north pads
  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk_pin),
    .p2c(core_clk_pad)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n_pin),
    .p2c(rst_n_pad)
  );

  sg13g2_IOPadIn u_pad_host_clk (
    .pad(host_clk_pin),
    .p2c(host_clk_pad)
  );

  sg13g2_IOPadIn u_pad_host_rx_frame (
    .pad(host_rx_frame_pin),
    .p2c(host_rx_frame_pad)
  );

  sg13g2_IOPadIn u_pad_host_rxd_0 (
    .pad(host_rxd_pin[0]),
    .p2c(host_rxd_pad[0])
  );

  sg13g2_IOPadIn u_pad_host_rxd_1 (
    .pad(host_rxd_pin[1]),
    .p2c(host_rxd_pad[1])
  );

  sg13g2_IOPadOut16mA u_pad_host_tx_frame (
    .pad(host_tx_frame),
    .c2p(host_tx_frame_core)
  );

  sg13g2_IOPadOut16mA u_pad_host_txd_0 (
    .pad(host_txd[0]),
    .c2p(host_txd_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_host_txd_1 (
    .pad(host_txd[1]),
    .c2p(host_txd_core[1])
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode_pin),
    .p2c(test_mode_pad)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en_pin),
    .p2c(scan_en_pad)
  );

  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad(scan_in_pin[0]),
    .p2c(scan_in_pad[0])
  );

  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad(scan_in_pin[1]),
    .p2c(scan_in_pad[1])
  );

  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad(scan_in_pin[2]),
    .p2c(scan_in_pad[2])
  );

  sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad(scan_in_pin[3]),
    .p2c(scan_in_pad[3])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad(scan_out[0]),
    .c2p(scan_out_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad(scan_out[1]),
    .c2p(scan_out_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad(scan_out[2]),
    .c2p(scan_out_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .pad(scan_out[3]),
    .c2p(scan_out_core[3])
  );

  // supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_pad_west_vss0 ();
  (* keep *) sg13g2_IOPadVss u_pad_west_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_pad_east_vss0 ();
  (* keep *) sg13g2_IOPadVss u_pad_east_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss0 ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd3 ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss0 ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss1 ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss2 ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss1 ();

  // clocks and resets
  logic       core_rst_n;
  logic [3:0] adc_clk;
  logic       host_clk_muxed;

  tfb_reset_sync u_core_reset_sync (
    .clk      (core_clk_pad),
    .rst_in_n (rst_n_pad),
    .test_mode(test_mode_pad),
    .rst_out_n(core_rst_n)
  );

  tfb_clock_mux u_host_clk_mux (
    .clk_func (host_clk_pad),
    .clk_test (core_clk_pad),
    .test_mode(test_mode_pad),
    .clk_out  (host_clk_muxed)
  );

  // bunch schedule
  logic [10:0] schedule_count;
  logic        schedule_valid;
  logic        schedule_first;
  logic        schedule_running;
  logic        align_start;
  logic        align_done;
  logic        aligned;
  logic        aligning;
  logic        realign;
  logic        transmit_valid;
  logic [1:0]  slot_phase;
  logic [8:0]  slot_bunch;
  logic        slot_valid;
  logic [3:0]  lane_reset;
  logic [3:0]  arrival;
  logic [3:0]  arrival_marker;

  tfb_schedule u_schedule (
    .core_clk        (core_clk_pad),
    .core_rst_n      (core_rst_n),
    .realign         (realign),
    .lane_reset      (lane_reset),
    .arrival         (arrival),
    .arrival_marker  (arrival_marker),
    .schedule_count  (schedule_count),
    .schedule_valid  (schedule_valid),
    .schedule_first  (schedule_first),
    .schedule_running(schedule_running),
    .align_start     (align_start),
    .align_done      (align_done),
    .aligned         (aligned),
    .aligning        (aligning),
    .transmit_valid  (transmit_valid),
    .slot_phase      (slot_phase),
    .slot_bunch      (slot_bunch),
    .slot_valid      (slot_valid)
  );

  // receive lanes
  logic [3:0]       sample_valid;
  logic [3:0][15:0] sample_data;
  logic [3:0]       lane_ready;
  logic [3:0]       lane_error;
  logic [3:0]       lane_late;

  tfb_clock_mux u_adc_clk_mux0 (
    .clk_func (adc_clk_pad[0]),
    .clk_test (core_clk_pad),
    .test_mode(test_mode_pad),
    .clk_out  (adc_clk[0])
  );

  tfb_rx_lane u_rx_lane0 (
    .adc_clk         (adc_clk[0]),
    .adc_data        (adc_data_pad[0]),
    .rst_n           (rst_n_pad),
    .test_mode       (test_mode_pad),
    .core_clk        (core_clk_pad),
    .core_rst_n      (core_rst_n),
    .lane_reset      (lane_reset[0]),
    .schedule_count  (schedule_count),
    .schedule_valid  (schedule_valid),
    .schedule_running(schedule_running),
    .align_start     (align_start),
    .align_done      (align_done),
    .arrival         (arrival[0]),
    .arrival_marker  (arrival_marker[0]),
    .sample_valid    (sample_valid[0]),
    .sample_data     (sample_data[0]),
    .lane_ready      (lane_ready[0]),
    .lane_error      (lane_error[0]),
    .lane_late       (lane_late[0])
  );

  tfb_clock_mux u_adc_clk_mux1 (
    .clk_func (adc_clk_pad[1]),
    .clk_test (core_clk_pad),
    .test_mode(test_mode_pad),
    .clk_out  (adc_clk[1])
  );

  tfb_rx_lane u_rx_lane1 (
    .adc_clk         (adc_clk[1]),
    .adc_data        (adc_data_pad[1]),
    .rst_n           (rst_n_pad),
    .test_mode       (test_mode_pad),
    .core_clk        (core_clk_pad),
    .core_rst_n      (core_rst_n),
    .lane_reset      (lane_reset[1]),
    .schedule_count  (schedule_count),
    .schedule_valid  (schedule_valid),
    .schedule_running(schedule_running),
    .align_start     (align_start),
    .align_done      (align_done),
    .arrival         (arrival[1]),
    .arrival_marker  (arrival_marker[1]),
    .sample_valid    (sample_valid[1]),
    .sample_data     (sample_data[1]),
    .lane_ready      (lane_ready[1]),
    .lane_error      (lane_error[1]),
    .lane_late       (lane_late[1])
  );

  tfb_clock_mux u_adc_clk_mux2 (
    .clk_func (adc_clk_pad[2]),
    .clk_test (core_clk_pad),
    .test_mode(test_mode_pad),
    .clk_out  (adc_clk[2])
  );

  tfb_rx_lane u_rx_lane2 (
    .adc_clk         (adc_clk[2]),
    .adc_data        (adc_data_pad[2]),
    .rst_n           (rst_n_pad),
    .test_mode       (test_mode_pad),
    .core_clk        (core_clk_pad),
    .core_rst_n      (core_rst_n),
    .lane_reset      (lane_reset[2]),
    .schedule_count  (schedule_count),
    .schedule_valid  (schedule_valid),
    .schedule_running(schedule_running),
    .align_start     (align_start),
    .align_done      (align_done),
    .arrival         (arrival[2]),
    .arrival_marker  (arrival_marker[2]),
    .sample_valid    (sample_valid[2]),
    .sample_data     (sample_data[2]),
    .lane_ready      (lane_ready[2]),
    .lane_error      (lane_error[2]),
    .lane_late       (lane_late[2])
  );

  tfb_clock_mux u_adc_clk_mux3 (
    .clk_func (adc_clk_pad[3]),
    .clk_test (core_clk_pad),
    .test_mode(test_mode_pad),
    .clk_out  (adc_clk[3])
  );

  tfb_rx_lane u_rx_lane3 (
    .adc_clk         (adc_clk[3]),
    .adc_data        (adc_data_pad[3]),
    .rst_n           (rst_n_pad),
    .test_mode       (test_mode_pad),
    .core_clk        (core_clk_pad),
    .core_rst_n      (core_rst_n),
    .lane_reset      (lane_reset[3]),
    .schedule_count  (schedule_count),
    .schedule_valid  (schedule_valid),
    .schedule_running(schedule_running),
    .align_start     (align_start),
    .align_done      (align_done),
    .arrival         (arrival[3]),
    .arrival_marker  (arrival_marker[3]),
    .sample_valid    (sample_valid[3]),
    .sample_data     (sample_data[3]),
    .lane_ready      (lane_ready[3]),
    .lane_error      (lane_error[3]),
    .lane_late       (lane_late[3])
  );

  // transmit lanes
  logic [3:0]       kick_valid;
  logic [3:0][15:0] kick_data;

  tfb_tx_lane u_tx_lane0 (
    .core_clk      (core_clk_pad),
    .core_rst_n    (core_rst_n),
    .slot_phase    (slot_phase),
    .transmit_valid(transmit_valid),
    .kick_valid    (kick_valid[0]),
    .kick_data     (kick_data[0]),
    .dac_clk       (dac_clk_core[0]),
    .dac_data      (dac_data_core[0])
  );

  tfb_tx_lane u_tx_lane1 (
    .core_clk      (core_clk_pad),
    .core_rst_n    (core_rst_n),
    .slot_phase    (slot_phase),
    .transmit_valid(transmit_valid),
    .kick_valid    (kick_valid[1]),
    .kick_data     (kick_data[1]),
    .dac_clk       (dac_clk_core[1]),
    .dac_data      (dac_data_core[1])
  );

  tfb_tx_lane u_tx_lane2 (
    .core_clk      (core_clk_pad),
    .core_rst_n    (core_rst_n),
    .slot_phase    (slot_phase),
    .transmit_valid(transmit_valid),
    .kick_valid    (kick_valid[2]),
    .kick_data     (kick_data[2]),
    .dac_clk       (dac_clk_core[2]),
    .dac_data      (dac_data_core[2])
  );

  tfb_tx_lane u_tx_lane3 (
    .core_clk      (core_clk_pad),
    .core_rst_n    (core_rst_n),
    .slot_phase    (slot_phase),
    .transmit_valid(transmit_valid),
    .kick_valid    (kick_valid[3]),
    .kick_data     (kick_data[3]),
    .dac_clk       (dac_clk_core[3]),
    .dac_data      (dac_data_core[3])
  );

  // excitation oscillator
  logic [31:0] osc_increment;
  logic        osc_phase_write;
  logic [31:0] osc_phase;
  logic [15:0] exc_sin;
  logic [15:0] exc_cos;
  logic        table_start;
  logic        table_done;
  logic [31:0] table_rdata;
  logic        request_write;
  logic [15:0] request_address;
  logic [63:0] request_wdata;

  tfb_oscillator u_oscillator (
    .core_clk      (core_clk_pad),
    .core_rst_n    (core_rst_n),
    .schedule_phase(schedule_count[1:0]),
    .schedule_first(schedule_first),
    .increment     (osc_increment),
    .phase_write   (osc_phase_write),
    .phase_wdata   (request_wdata[31:0]),
    .phase_value   (osc_phase),
    .exc_sin       (exc_sin),
    .exc_cos       (exc_cos),
    .host_start    (table_start),
    .host_write    (request_write),
    .host_address  (request_address[8:0]),
    .host_wdata    (request_wdata[31:0]),
    .host_done     (table_done),
    .host_rdata    (table_rdata)
  );

  // capture memories
  logic        capture_arm;
  logic        capture_busy;
  logic        capture_start;
  logic        capture_kick;
  logic        capture_done;
  logic [63:0] capture_rdata;

  tfb_capture u_capture (
    .core_clk      (core_clk_pad),
    .core_rst_n    (core_rst_n),
    .schedule_count(schedule_count),
    .schedule_valid(schedule_valid),
    .arm           (capture_arm),
    .sample_data   (sample_data),
    .kick_valid    (kick_valid),
    .kick_data     (kick_data),
    .busy          (capture_busy),
    .host_start    (capture_start),
    .host_kick     (capture_kick),
    .host_address  (request_address[8:0]),
    .host_done     (capture_done),
    .host_rdata    (capture_rdata)
  );

  // host link
  logic        req_valid;
  logic        req_ready;
  logic        req_bad;
  logic        req_write;
  logic [15:0] req_addr;
  logic [63:0] req_wdata;
  logic        rsp_valid;
  logic        rsp_ready;
  logic [7:0]  rsp_status;
  logic [63:0] rsp_rdata;
  logic        request_overflow;
  logic        link_break;

  tfb_host_link u_host_link (
    .host_clk     (host_clk_muxed),
    .core_clk     (core_clk_pad),
    .rst_n        (rst_n_pad),
    .test_mode    (test_mode_pad),
    .host_rx_frame(host_rx_frame_pad),
    .host_rxd     (host_rxd_pad),
    .host_tx_frame(host_tx_frame_core),
    .host_txd     (host_txd_core),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_bad      (req_bad),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_status   (rsp_status),
    .rsp_rdata    (rsp_rdata),
    .overflow     (request_overflow),
    .link_break   (link_break)
  );

  // register map and partition resets
  logic [24:0]      step_floor;
  logic [4:0]       step_min;
  logic [4:0]       step_max;
  logic [19:0]      step_base;
  logic [3:0]       cfg_req_valid;
  logic [3:0]       cfg_req_ready;
  logic [3:0]       cfg_rsp_valid;
  logic [3:0]       cfg_rsp_error;
  logic [3:0][63:0] cfg_rsp_rdata;
  logic [3:0]       partition_rst_n;
  logic [3:0]       partition_hold;

  tfb_regmap #(
    .TAPS(CHANNEL_TAPS)
  ) u_regmap (
    .core_clk       (core_clk_pad),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode_pad),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_bad        (req_bad),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_status     (rsp_status),
    .rsp_rdata      (rsp_rdata),
    .overflow       (request_overflow),
    .link_break     (link_break),
    .lane_reset     (lane_reset),
    .lane_ready     (lane_ready),
    .lane_error     (lane_error),
    .lane_late      (lane_late),
    .realign        (realign),
    .aligned        (aligned),
    .aligning       (aligning),
    .osc_increment  (osc_increment),
    .osc_phase_write(osc_phase_write),
    .osc_phase      (osc_phase),
    .table_start    (table_start),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .capture_arm    (capture_arm),
    .capture_busy   (capture_busy),
    .capture_start  (capture_start),
    .capture_kick   (capture_kick),
    .capture_done   (capture_done),
    .capture_rdata  (capture_rdata),
    .request_write  (request_write),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .step_floor     (step_floor),
    .step_min       (step_min),
    .step_max       (step_max),
    .step_base      (step_base),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_ready  (cfg_req_ready),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_error  (cfg_rsp_error),
    .cfg_rsp_rdata  (cfg_rsp_rdata),
    .partition_rst_n(partition_rst_n),
    .partition_hold (partition_hold)
  );

  // shared cordic
  // a held partition neither offers a request nor receives a step write
  logic [3:0]       cordic_req_valid;
  logic [3:0]       cordic_req_ready;
  logic [3:0][8:0]  cordic_req_bunch;
  logic [3:0][23:0] cordic_req_i;
  logic [3:0][23:0] cordic_req_q;
  logic [3:0]       cordic_rsp_valid;
  logic [3:0]       cordic_offer;
  logic [3:0]       cordic_accept;
  logic [3:0]       cordic_result;
  logic [8:0]       cordic_rsp_bunch;
  logic [4:0]       cordic_rsp_step;
  logic [7:0]       cordic_rsp_phase;

  assign cordic_offer = cordic_req_valid & ~partition_hold;
  assign cordic_req_ready = cordic_accept & ~partition_hold;
  assign cordic_rsp_valid = cordic_result & ~partition_hold;

  tfb_cordic u_cordic (
    .clk       (core_clk_pad),
    .rst_n     (core_rst_n),
    .req_valid (cordic_offer),
    .req_ready (cordic_accept),
    .req_bunch (cordic_req_bunch),
    .req_i     (cordic_req_i),
    .req_q     (cordic_req_q),
    .rsp_valid (cordic_result),
    .rsp_bunch (cordic_rsp_bunch),
    .rsp_step  (cordic_rsp_step),
    .rsp_phase (cordic_rsp_phase),
    .step_floor(step_floor),
    .step_min  (step_min),
    .step_max  (step_max),
    .step_base (step_base)
  );

  // channel partitions
  logic [3:0] channel_scan_out;

  tfb_channel u_ch0 (
    .core_clk        (core_clk_pad),
    .core_rst_n      (partition_rst_n[0]),
    .core_hold       (partition_hold[0]),
    .slot_phase      (slot_phase),
    .slot_bunch      (slot_bunch),
    .slot_valid      (slot_valid),
    .sample_valid    (sample_valid[0]),
    .sample_data     (sample_data[0]),
    .exc_sin         (exc_sin),
    .exc_cos         (exc_cos),
    .kick_valid      (kick_valid[0]),
    .kick_data       (kick_data[0]),
    .cordic_req_valid(cordic_req_valid[0]),
    .cordic_req_ready(cordic_req_ready[0]),
    .cordic_req_bunch(cordic_req_bunch[0]),
    .cordic_req_i    (cordic_req_i[0]),
    .cordic_req_q    (cordic_req_q[0]),
    .cordic_rsp_valid(cordic_rsp_valid[0]),
    .cordic_rsp_bunch(cordic_rsp_bunch),
    .cordic_rsp_step (cordic_rsp_step),
    .cordic_rsp_phase(cordic_rsp_phase),
    .cfg_req_valid   (cfg_req_valid[0]),
    .cfg_req_ready   (cfg_req_ready[0]),
    .cfg_req_write   (request_write),
    .cfg_req_addr    (request_address[11:0]),
    .cfg_req_wdata   (request_wdata),
    .cfg_rsp_valid   (cfg_rsp_valid[0]),
    .cfg_rsp_error   (cfg_rsp_error[0]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[0]),
    .test_mode       (test_mode_pad),
    .scan_en         (scan_en_pad),
    .scan_in         (scan_in_pad[0]),
    .scan_out        (channel_scan_out[0])
  );

  tfb_channel u_ch1 (
    .core_clk        (core_clk_pad),
    .core_rst_n      (partition_rst_n[1]),
    .core_hold       (partition_hold[1]),
    .slot_phase      (slot_phase),
    .slot_bunch      (slot_bunch),
    .slot_valid      (slot_valid),
    .sample_valid    (sample_valid[1]),
    .sample_data     (sample_data[1]),
    .exc_sin         (exc_sin),
    .exc_cos         (exc_cos),
    .kick_valid      (kick_valid[1]),
    .kick_data       (kick_data[1]),
    .cordic_req_valid(cordic_req_valid[1]),
    .cordic_req_ready(cordic_req_ready[1]),
    .cordic_req_bunch(cordic_req_bunch[1]),
    .cordic_req_i    (cordic_req_i[1]),
    .cordic_req_q    (cordic_req_q[1]),
    .cordic_rsp_valid(cordic_rsp_valid[1]),
    .cordic_rsp_bunch(cordic_rsp_bunch),
    .cordic_rsp_step (cordic_rsp_step),
    .cordic_rsp_phase(cordic_rsp_phase),
    .cfg_req_valid   (cfg_req_valid[1]),
    .cfg_req_ready   (cfg_req_ready[1]),
    .cfg_req_write   (request_write),
    .cfg_req_addr    (request_address[11:0]),
    .cfg_req_wdata   (request_wdata),
    .cfg_rsp_valid   (cfg_rsp_valid[1]),
    .cfg_rsp_error   (cfg_rsp_error[1]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[1]),
    .test_mode       (test_mode_pad),
    .scan_en         (scan_en_pad),
    .scan_in         (scan_in_pad[1]),
    .scan_out        (channel_scan_out[1])
  );

  tfb_channel u_ch2 (
    .core_clk        (core_clk_pad),
    .core_rst_n      (partition_rst_n[2]),
    .core_hold       (partition_hold[2]),
    .slot_phase      (slot_phase),
    .slot_bunch      (slot_bunch),
    .slot_valid      (slot_valid),
    .sample_valid    (sample_valid[2]),
    .sample_data     (sample_data[2]),
    .exc_sin         (exc_sin),
    .exc_cos         (exc_cos),
    .kick_valid      (kick_valid[2]),
    .kick_data       (kick_data[2]),
    .cordic_req_valid(cordic_req_valid[2]),
    .cordic_req_ready(cordic_req_ready[2]),
    .cordic_req_bunch(cordic_req_bunch[2]),
    .cordic_req_i    (cordic_req_i[2]),
    .cordic_req_q    (cordic_req_q[2]),
    .cordic_rsp_valid(cordic_rsp_valid[2]),
    .cordic_rsp_bunch(cordic_rsp_bunch),
    .cordic_rsp_step (cordic_rsp_step),
    .cordic_rsp_phase(cordic_rsp_phase),
    .cfg_req_valid   (cfg_req_valid[2]),
    .cfg_req_ready   (cfg_req_ready[2]),
    .cfg_req_write   (request_write),
    .cfg_req_addr    (request_address[11:0]),
    .cfg_req_wdata   (request_wdata),
    .cfg_rsp_valid   (cfg_rsp_valid[2]),
    .cfg_rsp_error   (cfg_rsp_error[2]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[2]),
    .test_mode       (test_mode_pad),
    .scan_en         (scan_en_pad),
    .scan_in         (scan_in_pad[2]),
    .scan_out        (channel_scan_out[2])
  );

  tfb_channel u_ch3 (
    .core_clk        (core_clk_pad),
    .core_rst_n      (partition_rst_n[3]),
    .core_hold       (partition_hold[3]),
    .slot_phase      (slot_phase),
    .slot_bunch      (slot_bunch),
    .slot_valid      (slot_valid),
    .sample_valid    (sample_valid[3]),
    .sample_data     (sample_data[3]),
    .exc_sin         (exc_sin),
    .exc_cos         (exc_cos),
    .kick_valid      (kick_valid[3]),
    .kick_data       (kick_data[3]),
    .cordic_req_valid(cordic_req_valid[3]),
    .cordic_req_ready(cordic_req_ready[3]),
    .cordic_req_bunch(cordic_req_bunch[3]),
    .cordic_req_i    (cordic_req_i[3]),
    .cordic_req_q    (cordic_req_q[3]),
    .cordic_rsp_valid(cordic_rsp_valid[3]),
    .cordic_rsp_bunch(cordic_rsp_bunch),
    .cordic_rsp_step (cordic_rsp_step),
    .cordic_rsp_phase(cordic_rsp_phase),
    .cfg_req_valid   (cfg_req_valid[3]),
    .cfg_req_ready   (cfg_req_ready[3]),
    .cfg_req_write   (request_write),
    .cfg_req_addr    (request_address[11:0]),
    .cfg_req_wdata   (request_wdata),
    .cfg_rsp_valid   (cfg_rsp_valid[3]),
    .cfg_rsp_error   (cfg_rsp_error[3]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[3]),
    .test_mode       (test_mode_pad),
    .scan_en         (scan_en_pad),
    .scan_in         (scan_in_pad[3]),
    .scan_out        (channel_scan_out[3])
  );

  // scan outputs are low in functional mode
  assign scan_out_core = channel_scan_out & {4{test_mode_pad}};

endmodule

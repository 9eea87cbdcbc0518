module tfb_tx_lane (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  slot_phase,
  input  logic        transmit_valid,
  input  logic        kick_valid,
  input  logic [15:0] kick_data,
  output logic        dac_clk,
  output logic [7:0]  dac_data
);

  // a kick taken in phase 0 leaves as the low byte from phase 1 and the high
  // byte from phase 3, with dac_clk high from phase 2 to the next phase 0
  // outside scheduled slots the clock stays low, so a low phase is stretched
  logic       kick_scheduled;
  logic       kick_present;
  logic [7:0] kick_high;

  assign kick_present = transmit_valid && kick_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      kick_scheduled <= 1'b0;
      kick_high <= '0;
      dac_data <= '0;
      dac_clk <= 1'b0;
    end else begin
      case (slot_phase)
        2'd0: begin
          kick_scheduled <= transmit_valid;
          kick_high <= kick_present ? kick_data[15:8] : 8'd0;
          dac_data <= kick_present ? kick_data[7:0] : 8'd0;
        end
        2'd1: begin
          if (kick_scheduled) begin
            dac_clk <= 1'b1;
          end
        end
        2'd2: begin
          dac_data <= kick_high;
        end
        default: begin
          dac_clk <= 1'b0;
        end
      endcase
    end
  end

endmodule

// Lane reset sequencer

module lane_reset_ctrl (
  input  logic       clk,
  input  logic       rst,

  input  logic       start,
  input  logic [7:0] start_tag,
  output logic       busy,
  output logic       lane_rst,

  // four-phase request to the SDRAM, eth and eMMC sides
  output logic       req,
  output logic [7:0] tag,
  output logic       epoch,
  input  logic       sdram_ack,
  input  logic       eth_ack,
  input  logic       emmc_ack
);

  typedef enum logic [1:0] {S_IDLE, S_REQUEST, S_RELEASE, S_SETTLE} state_t;

  state_t state;
  logic   sdram_ack_sync;
  logic   eth_ack_sync;

  sync_bit u_sdram_ack (.clk(clk), .rst(rst), .d(sdram_ack), .q(sdram_ack_sync));
  sync_bit u_eth_ack   (.clk(clk), .rst(rst), .d(eth_ack),   .q(eth_ack_sync));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      req   <= 1'b0;
      tag   <= '0;
      epoch <= 1'b0;
    end else begin
      case (state)
        S_IDLE: if (start) begin
          state <= S_REQUEST;
          req   <= 1'b1;
          tag   <= start_tag;
          epoch <= ~epoch;
        end

        // Hold the lane in reset until every side has dropped the old epoch
        S_REQUEST: if (sdram_ack_sync && eth_ack_sync && emmc_ack) begin
          state <= S_RELEASE;
          req   <= 1'b0;
        end

        // The eMMC side's acknowledgement follows lane_rst itself, which
        // stays high until this state ends, so only the other two are
        // waited for here
        S_RELEASE: if (!sdram_ack_sync && !eth_ack_sync) state <= S_SETTLE;

        // Stay busy until the eMMC acknowledgement has fallen too, so that a
        // new lane reset cannot take the old one's acknowledgement
        default: if (!emmc_ack) state <= S_IDLE;
      endcase
    end
  end

  assign busy     = state != S_IDLE;
  assign lane_rst = state == S_REQUEST || state == S_RELEASE;

endmodule

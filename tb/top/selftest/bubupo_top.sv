// Loopback stand-in for the device, checks the testbench models alone

module bubupo_top #(
  // Taken for the device's parameter and not used
  /* verilator lint_off UNUSEDPARAM */
  parameter int PHY_RESET_CYCLES = 750000
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk25_i,
  input  logic        rst_n_i,
  output logic        programn_o,
  input  logic        rgmii_rxc_i,
  input  logic        rgmii_rx_ctl_i,
  input  logic [3:0]  rgmii_rxd_i,
  output logic        rgmii_txc_o,
  output logic        rgmii_tx_ctl_o,
  output logic [3:0]  rgmii_txd_o,
  output logic        phy_mdc_o,
  inout  wire         phy_mdio_io,
  output logic        phy_rst_n_o,
  inout  wire  [31:0] sdram_dq_io,
  output logic [3:0]  sdram_dqm_o,
  output logic        sdram_clk_o,
  output logic        sdram_cke_o,
  output logic        sdram_cs_n_o,
  output logic        sdram_ras_n_o,
  output logic        sdram_cas_n_o,
  output logic        sdram_we_n_o,
  output logic [1:0]  sdram_ba_o,
  output logic [12:0] sdram_a_o,
  output wire  [7:0]  emmc_clk_o,
  inout  wire  [7:0]  emmc_cmd_io,
  inout  wire  [63:0] emmc_dat_io,
  output wire  [7:0]  emmc_rst_n_o,
  input  logic [7:0]  emmc_cd_n_i,
  output logic [7:0]  socket_pwr_en_o,
  output logic [7:0]  led_o,
  output logic        flash_cs_n_o,
  output logic        flash_mosi_o,
  input  logic        flash_miso_i,
  output logic        flash_wp_n_o,
  output logic        flash_hold_n_o
);

  // Clocks
  logic eth_clk, core_clk, sdram_clk, sdram_clk_pin, emmc_clk, emmc_clk_pin;
  logic eth_locked, sys_locked, emmc_locked;

  pll_eth  u_pll_eth  (.clk_ref(clk25_i), .clk_eth(eth_clk), .locked(eth_locked));
  pll_sys  u_pll_sys  (.clk_ref(clk25_i), .clk_core(core_clk), .clk_sdram(sdram_clk),
                       .clk_sdram_pin(sdram_clk_pin), .locked(sys_locked));
  pll_emmc u_pll_emmc (.clk_ref(clk25_i), .clk_emmc(emmc_clk), .clk_emmc_pin(emmc_clk_pin),
                       .locked(emmc_locked));

  // Receive bytes on the PHY clock
  logic [3:0] rise [4];
  logic [3:0] fall [4];
  logic       ctl_rise, ctl_fall;

  for (genvar i = 0; i < 4; i++) begin : g_rx
    IDDRX1F u_iddr (.D(rgmii_rxd_i[i]), .SCLK(rgmii_rxc_i), .RST(1'b0), .Q0(rise[0][i]), .Q1(fall[0][i]));
  end
  IDDRX1F u_iddr_ctl (.D(rgmii_rx_ctl_i), .SCLK(rgmii_rxc_i), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

  // Frames cross to eth_clk whole, in a behavioural queue
  logic [8:0] frame_queue [$];
  logic [8:0] frame_bytes [$];
  int         frames_ready = 0;
  bit         in_frame = 1'b0;
  int         preamble = 0;

  always @(posedge rgmii_rxc_i) begin
    if (ctl_rise) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        preamble = 0;
        frame_bytes.delete();
      end
      if (preamble < 8) preamble++;
      else frame_bytes.push_back({ctl_rise ^ ctl_fall, fall[0], rise[0]});
    end else if (in_frame) begin
      in_frame = 1'b0;
      foreach (frame_bytes[i]) frame_queue.push_back(frame_bytes[i]);
      frame_queue.push_back(9'h100);
      frames_ready++;
    end
  end

  // Send each frame back with its own FCS, after a preamble
  logic [7:0] tx_data;
  logic       tx_en;
  int         tx_step = 0;
  int         tx_gap = 0;

  always @(posedge eth_clk) begin
    tx_en <= 1'b0;
    tx_data <= 8'h00;
    if (tx_step == 0) begin
      if (tx_gap > 0) tx_gap <= tx_gap - 1;
      else if (frames_ready > 0) tx_step <= 1;
    end else if (tx_step <= 8) begin
      tx_en <= 1'b1;
      tx_data <= tx_step == 8 ? 8'hD5 : 8'h55;
      tx_step <= tx_step + 1;
    end else begin
      logic [8:0] value;
      value = frame_queue.pop_front();
      if (value == 9'h100) begin
        frames_ready--;
        tx_step <= 0;
        tx_gap <= 11;
      end else begin
        tx_en <= 1'b1;
        tx_data <= value[7:0];
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_tx
    ODDRX1F u_oddr (.SCLK(eth_clk), .RST(1'b0), .D0(tx_data[i]), .D1(tx_data[i + 4]), .Q(rgmii_txd_o[i]));
  end
  ODDRX1F u_oddr_ctl (.SCLK(eth_clk), .RST(1'b0), .D0(tx_en), .D1(tx_en), .Q(rgmii_tx_ctl_o));
  ODDRX1F u_oddr_clk (.SCLK(eth_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc_o));

  // MDC at eth_clk / 64, one read of register 2 after start
  logic [5:0]  mdc_count = '0;
  logic [63:0] mdio_frame = {32'hFFFF_FFFF, 2'b01, 2'b10, 5'd0, 5'd2, 2'b11, 16'hFFFF};
  int          mdio_bit = 0;
  logic        mdio_out = 1'b1;
  logic        mdio_oe = 1'b0;
  logic [15:0] mdio_read;
  logic        mdio_in;

  always @(posedge eth_clk) begin
    mdc_count <= mdc_count + 1;
    if (mdc_count == 6'd31) phy_mdc_o <= 1'b1;
    if (mdc_count == 6'd63) begin
      phy_mdc_o <= 1'b0;
      if (eth_locked && mdio_bit < 65) begin
        mdio_oe <= mdio_bit < 46;
        mdio_out <= mdio_bit < 64 ? mdio_frame[63 - mdio_bit] : 1'b1;
        mdio_bit <= mdio_bit + 1;
      end
    end
  end

  always @(posedge phy_mdc_o)
    if (mdio_bit > 48 && mdio_bit <= 64) mdio_read <= {mdio_read[14:0], mdio_in};

  BB u_mdio (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(phy_mdio_io));

  // SDRAM clock, deselected
  ODDRX1F u_sdram_clk (.SCLK(sdram_clk_pin), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk_o));
  assign sdram_cke_o = 1'b1;
  assign sdram_cs_n_o = 1'b1;
  assign {sdram_ras_n_o, sdram_cas_n_o, sdram_we_n_o} = 3'b111;
  assign sdram_ba_o = '0;
  assign sdram_a_o = '0;
  assign sdram_dqm_o = '1;

  // Sockets idle and unpowered
  for (genvar s = 0; s < 8; s++) begin : g_socket
    OBZ u_clk (.I(1'b0), .T(1'b1), .O(emmc_clk_o[s]));
    OBZ u_rst (.I(1'b0), .T(1'b1), .O(emmc_rst_n_o[s]));
  end
  assign socket_pwr_en_o = '0;
  assign led_o = {emmc_cd_n_i[7:1], emmc_locked & sys_locked};
  assign programn_o = 1'b1;
  assign phy_rst_n_o = rst_n_i;

  // Flash deselected, its clock still goes through USRMCLK
  USRMCLK u_usrmclk (.USRMCLKI(1'b0), .USRMCLKTS(1'b0));
  assign flash_cs_n_o = 1'b1;
  assign flash_mosi_o = 1'b0;
  assign flash_wp_n_o = 1'b1;
  assign flash_hold_n_o = 1'b1;

endmodule

// Lane timing wrapper

module lane_ooc
  import lane_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        lane_rst,
  output logic        emmc_rst_ack,
  input  logic        reg_write,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        lane_reg_valid,
  output logic        lane_reg_ready,
  output logic [31:0] lane_reg_rdata,
  input  logic        emmc_reg_valid,
  output logic        emmc_reg_ready,
  output logic [31:0] emmc_reg_rdata,
  output status_t     status,
  output logic [31:0] status_offset,
  output logic [31:0] release_offset,
  output logic        short_of_input,

  input  logic        sdram_clk,
  input  logic        sdram_rst,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [15:0] rd_line,
  output logic        rd_epoch,
  output logic [4:0]  rd_tag,
  input  logic        ret_valid,
  input  logic [2:0]  ret_port,
  input  logic [4:0]  ret_tag,
  input  logic        ret_epoch,
  input  logic [3:0]  ret_beat,
  input  logic [31:0] ret_data,
  input  logic        ret_lost,
  input  logic [31:0] ring_offset,
  input  logic        ring_epoch,
  input  logic        ring_end,
  input  logic        ring_valid,

  input  logic        emmc_clk,
  input  logic        emmc_rst,
  output logic [1:0]  clock_pattern,
  output logic        clock_oe,
  output logic        cmd_out,
  output logic        cmd_oe_n,
  input  logic        cmd_in,
  output logic [7:0]  dat_out,
  output logic        dat_oe_n,
  input  logic [7:0]  dat_in,
  output logic        card_reset_n,
  output logic        card_reset_oe,
  input  logic        card_detect_n,
  output logic        socket_power
);

  // core side ports
  logic        core_rst_q, lane_rst_q, reg_write_q, lane_reg_valid_q, emmc_reg_valid_q;
  logic [13:0] reg_addr_q;
  logic [31:0] reg_wdata_q;
  logic        emmc_rst_ack_d, lane_reg_ready_d, emmc_reg_ready_d, short_of_input_d;
  logic [31:0] lane_reg_rdata_d, emmc_reg_rdata_d, status_offset_d, release_offset_d;
  status_t     status_d;

  always_ff @(posedge core_clk) begin
    core_rst_q       <= core_rst;
    lane_rst_q       <= lane_rst;
    reg_write_q      <= reg_write;
    reg_addr_q       <= reg_addr;
    reg_wdata_q      <= reg_wdata;
    lane_reg_valid_q <= lane_reg_valid;
    emmc_reg_valid_q <= emmc_reg_valid;
    emmc_rst_ack     <= emmc_rst_ack_d;
    lane_reg_ready   <= lane_reg_ready_d;
    lane_reg_rdata   <= lane_reg_rdata_d;
    emmc_reg_ready   <= emmc_reg_ready_d;
    emmc_reg_rdata   <= emmc_reg_rdata_d;
    status           <= status_d;
    status_offset    <= status_offset_d;
    release_offset   <= release_offset_d;
    short_of_input   <= short_of_input_d;
  end

  // arbiter side ports
  logic        sdram_rst_q, rd_ready_q, ret_valid_q, ret_epoch_q, ret_lost_q, ring_epoch_q, ring_end_q, ring_valid_q;
  logic [2:0]  ret_port_q;
  logic [4:0]  ret_tag_q;
  logic [3:0]  ret_beat_q;
  logic [31:0] ret_data_q, ring_offset_q;
  logic        rd_valid_d, rd_epoch_d;
  logic [15:0] rd_line_d;
  logic [4:0]  rd_tag_d;

  always_ff @(posedge sdram_clk) begin
    sdram_rst_q   <= sdram_rst;
    rd_ready_q    <= rd_ready;
    ret_valid_q   <= ret_valid;
    ret_port_q    <= ret_port;
    ret_tag_q     <= ret_tag;
    ret_epoch_q   <= ret_epoch;
    ret_beat_q    <= ret_beat;
    ret_data_q    <= ret_data;
    ret_lost_q    <= ret_lost;
    ring_offset_q <= ring_offset;
    ring_epoch_q  <= ring_epoch;
    ring_end_q    <= ring_end;
    ring_valid_q  <= ring_valid;
    rd_valid      <= rd_valid_d;
    rd_line       <= rd_line_d;
    rd_epoch      <= rd_epoch_d;
    rd_tag        <= rd_tag_d;
  end

  // card side ports
  logic       emmc_rst_q, cmd_in_q, card_detect_n_q;
  logic [7:0] dat_in_q, dat_out_d;
  logic [1:0] clock_pattern_d;
  logic       clock_oe_d, cmd_out_d, cmd_oe_n_d, dat_oe_n_d, card_reset_n_d, card_reset_oe_d, socket_power_d;

  always_ff @(posedge emmc_clk) begin
    emmc_rst_q      <= emmc_rst;
    cmd_in_q        <= cmd_in;
    dat_in_q        <= dat_in;
    card_detect_n_q <= card_detect_n;
    clock_pattern   <= clock_pattern_d;
    clock_oe        <= clock_oe_d;
    cmd_out         <= cmd_out_d;
    cmd_oe_n        <= cmd_oe_n_d;
    dat_out         <= dat_out_d;
    dat_oe_n        <= dat_oe_n_d;
    card_reset_n    <= card_reset_n_d;
    card_reset_oe   <= card_reset_oe_d;
    socket_power    <= socket_power_d;
  end

  lane unit (
    .core_clk, .core_rst(core_rst_q), .lane_rst(lane_rst_q), .emmc_rst_ack(emmc_rst_ack_d),
    .reg_write(reg_write_q), .reg_addr(reg_addr_q), .reg_wdata(reg_wdata_q),
    .lane_reg_valid(lane_reg_valid_q), .lane_reg_ready(lane_reg_ready_d), .lane_reg_rdata(lane_reg_rdata_d),
    .emmc_reg_valid(emmc_reg_valid_q), .emmc_reg_ready(emmc_reg_ready_d), .emmc_reg_rdata(emmc_reg_rdata_d),
    .status(status_d), .status_offset(status_offset_d), .release_offset(release_offset_d),
    .short_of_input(short_of_input_d),
    .sdram_clk, .sdram_rst(sdram_rst_q),
    .rd_valid(rd_valid_d), .rd_ready(rd_ready_q), .rd_line(rd_line_d), .rd_epoch(rd_epoch_d), .rd_tag(rd_tag_d),
    .ret_valid(ret_valid_q), .ret_port(ret_port_q), .ret_tag(ret_tag_q), .ret_epoch(ret_epoch_q),
    .ret_beat(ret_beat_q), .ret_data(ret_data_q), .ret_lost(ret_lost_q),
    .ring_offset(ring_offset_q), .ring_epoch(ring_epoch_q), .ring_end(ring_end_q), .ring_valid(ring_valid_q),
    .emmc_clk, .emmc_rst(emmc_rst_q),
    .clock_pattern(clock_pattern_d), .clock_oe(clock_oe_d), .cmd_out(cmd_out_d), .cmd_oe_n(cmd_oe_n_d),
    .cmd_in(cmd_in_q), .dat_out(dat_out_d), .dat_oe_n(dat_oe_n_d), .dat_in(dat_in_q),
    .card_reset_n(card_reset_n_d), .card_reset_oe(card_reset_oe_d), .card_detect_n(card_detect_n_q),
    .socket_power(socket_power_d)
  );

endmodule

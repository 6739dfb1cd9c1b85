// Fetcher with registered ports, for timing out of context

module ooc_fetcher (
  input  logic        core_clk,
  input  logic        sdram_clk,
  input  logic [3:0]  fwd_take,
  input  logic        fwd_seek_valid,
  input  logic [31:0] fwd_seek_offset,
  input  logic        bwd_range_valid,
  input  logic [31:0] bwd_range_begin,
  input  logic [31:0] bwd_range_end,
  input  logic [3:0]  bwd_take,
  input  logic        bwd_next,
  input  logic        rd_ready,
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
  input  logic        core_rst_in,
  input  logic        sdram_rst_in,
  output logic [63:0] fwd_data,
  output logic [3:0]  fwd_avail,
  output logic [31:0] fwd_offset,
  output logic        bwd_range_ready,
  output logic [63:0] bwd_data,
  output logic [3:0]  bwd_avail,
  output logic [31:0] published,
  output logic        end_valid,
  output logic [31:0] end_offset,
  output logic [31:0] release_offset,
  output logic        lost,
  output logic        rd_valid,
  output logic [15:0] rd_line,
  output logic        rd_epoch,
  output logic [4:0]  rd_tag
);

  logic core_rst, sdram_rst;
  reset_sync u_core_rst (.clk(core_clk), .rst_in(core_rst_in), .rst(core_rst));
  reset_sync u_sdram_rst (.clk(sdram_clk), .rst_in(sdram_rst_in), .rst(sdram_rst));

  // Core side registers
  logic [3:0]  fwd_take_q, bwd_take_q;
  logic        fwd_seek_valid_q, bwd_range_valid_q, bwd_next_q;
  logic [31:0] fwd_seek_offset_q, bwd_range_begin_q, bwd_range_end_q;
  logic [63:0] fwd_data_d, bwd_data_d;
  logic [3:0]  fwd_avail_d, bwd_avail_d;
  logic [31:0] fwd_offset_d, published_d, end_offset_d, release_d;
  logic        bwd_range_ready_d, end_valid_d, lost_d;

  always_ff @(posedge core_clk) begin
    fwd_take_q        <= fwd_take;
    bwd_take_q        <= bwd_take;
    fwd_seek_valid_q  <= fwd_seek_valid;
    fwd_seek_offset_q <= fwd_seek_offset;
    bwd_range_valid_q <= bwd_range_valid;
    bwd_range_begin_q <= bwd_range_begin;
    bwd_range_end_q   <= bwd_range_end;
    bwd_next_q        <= bwd_next;
    fwd_data          <= fwd_data_d;
    fwd_avail         <= fwd_avail_d;
    fwd_offset        <= fwd_offset_d;
    bwd_range_ready   <= bwd_range_ready_d;
    bwd_data          <= bwd_data_d;
    bwd_avail         <= bwd_avail_d;
    published         <= published_d;
    end_valid         <= end_valid_d;
    end_offset        <= end_offset_d;
    release_offset    <= release_d;
    lost              <= lost_d;
  end

  // SDRAM side registers
  logic        rd_ready_q, ret_valid_q, ret_epoch_q, ret_lost_q, ring_epoch_q, ring_end_q, ring_valid_q;
  logic [2:0]  ret_port_q;
  logic [4:0]  ret_tag_q;
  logic [3:0]  ret_beat_q;
  logic [31:0] ret_data_q, ring_offset_q;
  logic        rd_valid_d, rd_epoch_d;
  logic [15:0] rd_line_d;
  logic [4:0]  rd_tag_d;

  always_ff @(posedge sdram_clk) begin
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

  fetcher #(.PORT(3'd5)) u_fetcher (
    .core_clk, .core_rst,
    .fwd_data(fwd_data_d), .fwd_avail(fwd_avail_d), .fwd_take(fwd_take_q), .fwd_offset(fwd_offset_d),
    .fwd_seek_valid(fwd_seek_valid_q), .fwd_seek_offset(fwd_seek_offset_q),
    .bwd_range_valid(bwd_range_valid_q), .bwd_range_ready(bwd_range_ready_d),
    .bwd_range_begin(bwd_range_begin_q), .bwd_range_end(bwd_range_end_q),
    .bwd_data(bwd_data_d), .bwd_avail(bwd_avail_d), .bwd_take(bwd_take_q), .bwd_next(bwd_next_q),
    .published(published_d), .end_valid(end_valid_d), .end_offset(end_offset_d),
    .release_offset(release_d), .lost(lost_d),
    .sdram_clk, .sdram_rst,
    .rd_valid(rd_valid_d), .rd_ready(rd_ready_q), .rd_line(rd_line_d), .rd_epoch(rd_epoch_d), .rd_tag(rd_tag_d),
    .ret_valid(ret_valid_q), .ret_port(ret_port_q), .ret_tag(ret_tag_q), .ret_epoch(ret_epoch_q),
    .ret_beat(ret_beat_q), .ret_data(ret_data_q), .ret_lost(ret_lost_q),
    .ring_offset(ring_offset_q), .ring_epoch(ring_epoch_q), .ring_end(ring_end_q), .ring_valid(ring_valid_q)
  );

endmodule

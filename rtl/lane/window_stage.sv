// Byte window with a registered take

module window_stage (
  input  logic        clk,
  input  logic        rst,

  input  logic [63:0] up_data,
  input  logic [3:0]  up_avail,
  output logic [3:0]  up_take,
  input  logic        flush,

  output logic [63:0] data,
  output logic [3:0]  avail,
  input  logic [3:0]  take,
  output logic [3:0]  pending
);

  // Hand the consumer's take to the producer one cycle late, so that the
  // producer's window update starts from a flip-flop. The bytes taken stay
  // hidden here until then. This relies on the producer never lowering
  // avail except by a take, a flush, its reset, or to zero when it stops
  // (ring lost). A flush (seek or next range) moves the producer to a new
  // position, so the take in hand is dropped. The producer ignores a take
  // in the cycle of a flush, so the take goes out ungated to keep the flush
  // off the producer's update.
  always_ff @(posedge clk) begin
    if (rst || flush) pending <= '0;
    else              pending <= take;
  end

  // Decode the count one-hot after the register, which keeps the decode off
  // the consumer's take path, and makes the shift below an AND-OR. A take of
  // eight empties the window, so its one-hot form is all zero.
  logic [7:0] pending_hot;

  always_comb begin
    for (int k = 0; k < 8; k++) pending_hot[k] = pending == 4'(k);
  end

  assign up_take = pending;

  // shift out the bytes in hand
  logic [7:0][7:0] bytes_in, bytes_out;

  assign bytes_in = up_data;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bytes_out[i] = '0;
      for (int k = 0; i + k < 8; k++) bytes_out[i] = bytes_out[i] | ({8{pending_hot[k]}} & bytes_in[i + k]);
    end
  end

  // Count the bytes left. Only a stopped producer shows fewer bytes than
  // the take in hand, and then none, so a zero test replaces the compare.
  assign data  = bytes_out;
  assign avail = (up_avail == 4'd0) ? 4'd0 : up_avail - pending;

endmodule

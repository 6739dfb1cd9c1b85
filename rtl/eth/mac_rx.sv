// Gigabit receive MAC

module mac_rx #(
  parameter int MAX_FRAME = 1518
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  data,
  input  logic        dv,
  input  logic        er,

  // frame FIFO write side, FCS removed
  output logic        push,
  output logic [7:0]  push_data,
  output logic        push_last,
  output logic        commit,
  output logic [10:0] commit_length,
  output logic [15:0] commit_sum,
  output logic        drop,
  input  logic        full,

  output logic        frame_good,
  output logic        frame_bad
);

  import crc32_pkg::*;

  typedef enum logic [2:0] {S_IDLE, S_PREAMBLE, S_DATA, S_CHECK, S_DISCARD} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [10:0] length;
  logic        overflow;
  logic        at_limit;
  logic        crc_match;
  logic        long_enough;
  logic [39:0] delay;     // last five bytes; the newest four may be the FCS
  logic [2:0]  held;

  // UDP checksum over the pseudo header and the IPv4 payload. Each term is
  // registered before it is added, and the sum is folded a cycle later
  // again; the frame's last four bytes are its FCS, so both are settled by
  // the time the frame ends.
  logic [15:0] ip_end;
  logic [25:0] sum;
  logic [25:0] term;
  logic        in_sum;
  logic        at_length_16;
  logic        at_length_17;
  logic        at_length_18;
  logic [16:0] sum_fold;
  logic [15:0] sum_final;

  assign sum_final = sum_fold[15:0] + {15'd0, sum_fold[16]};

  // Check the CRC and the length a cycle after the last byte, in S_CHECK
  always_ff @(posedge clk) begin
    sum_fold  <= {1'b0, sum[15:0]} + {7'd0, sum[25:16]};
    crc_match   <= crc == CRC32_RESIDUE;
    long_enough <= length >= 11'd64;
  end

  // Register the reset next to its loads. It only clears the control
  // registers below, so it never enters an enable or data term.
  (* keep *) logic reset;

  (* keep *) always_ff @(posedge clk) reset <= rst;

  // Name the decisions that the control and data registers share
  logic in_data;
  logic in_check;
  logic in_preamble;
  logic byte_push;
  logic frame_pass;
  logic frame_abort;

  assign in_data     = state == S_DATA;
  assign in_check    = state == S_CHECK;
  assign in_preamble = state == S_PREAMBLE;
  assign byte_push   = in_data && dv && held == 3'd5;
  assign frame_pass  = crc_match && long_enough && !overflow && !full;
  assign frame_abort = in_data && dv && (er || at_limit);

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= S_IDLE;
      push       <= 1'b0;
      push_last  <= 1'b0;
      commit     <= 1'b0;
      drop       <= 1'b0;
      frame_good <= 1'b0;
      frame_bad  <= 1'b0;
    end else begin
      push       <= byte_push || (in_check && frame_pass);
      push_last  <= in_check && frame_pass;
      commit     <= in_check && frame_pass;
      drop       <= frame_abort || (in_check && !frame_pass);
      frame_good <= in_check && frame_pass;
      frame_bad  <= frame_abort || (in_check && !frame_pass);

      case (state)
        S_IDLE: if (dv) state <= (data == 8'h55) ? S_PREAMBLE : S_DISCARD;

        S_PREAMBLE: begin
          if (!dv) state <= S_IDLE;
          else if (er) state <= S_DISCARD;
          else if (data == 8'hD5) state <= S_DATA;
          else if (data != 8'h55) state <= S_DISCARD;
        end

        S_DATA: begin
          if (!dv) state <= S_CHECK;
          else if (er || at_limit) state <= S_DISCARD;
        end

        // Frame ended: the oldest held byte is the last data byte
        S_CHECK: state <= dv ? (data == 8'h55 ? S_PREAMBLE : S_DISCARD) : S_IDLE;

        default: if (!dv) state <= S_IDLE;
      endcase
    end
  end

  // Frame data, qualified by the control registers and left out of reset.
  // The counters start over in every preamble cycle, which nothing reads,
  // so the start needs no byte compare.
  always_ff @(posedge clk) begin
    if (in_preamble) begin
      crc          <= CRC32_INIT;
      length       <= '0;
      overflow     <= 1'b0;
      at_limit     <= 1'b0;
      held         <= '0;
      ip_end       <= '0;
      sum          <= '0;
      term         <= '0;
      in_sum       <= 1'b0;
      at_length_16 <= 1'b0;
      at_length_17 <= 1'b0;
      at_length_18 <= 1'b0;
    end

    if (in_data) begin
      sum <= sum + term;
      if (dv) begin
        // Hold five bytes back, so the FCS never enters the FIFO
        crc    <= crc32_next(crc, data);
        delay  <= {delay[31:0], data};
        length <= length + 1'b1;
        // Flag the byte count reaching the limit a byte ahead
        at_limit <= length == MAX_FRAME[10:0] - 11'd1;
        if (held != 3'd5) held <= held + 1'b1;
        if (held == 3'd5 && full) overflow <= 1'b1;

        // Sum the IPv4 payload and add protocol 17 and the UDP length
        // (total length less 20) once the total length is known
        if (at_length_16) ip_end[15:8] <= data;
        if (at_length_17) ip_end <= {ip_end[15:8], data} + 16'd14;
        term <= '0;
        if (at_length_18) term <= 26'(ip_end) - 26'd17;
        else if (in_sum) term <= length[0] ? {18'd0, data} : {10'd0, data, 8'd0};

        // Decode the next byte's position a byte ahead. The count moves
        // on every cycle of S_DATA, because a cycle without dv ends it.
        at_length_16 <= length == 11'd15;
        at_length_17 <= length == 11'd16;
        at_length_18 <= length == 11'd17;
        in_sum       <= length >= 11'd25 && {5'd0, length} + 16'd1 < ip_end;
      end
    end

    if (byte_push || in_check) push_data <= delay[39:32];

    if (in_check) begin
      commit_length <= length - 11'd4;
      commit_sum    <= sum_final;
    end
  end

endmodule

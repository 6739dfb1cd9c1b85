// Ring writer

module ring_writer (
  input  logic             clk,
  input  logic             rst,

  // Payloads from the ring write FIFO
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [31:0]      in_data,
  input  logic             in_reset,

  // Socket state and publication
  input  logic [7:0][31:0] write_offset,
  input  logic [7:0]       epoch,
  input  logic [7:0]       ended,
  input  logic             pause,
  output logic             idle,
  output logic             publish,
  output logic [2:0]       publish_socket,
  output logic [31:0]      publish_offset,
  output logic             publish_end,

  // Line writes to the arbiter
  output logic             line_valid,
  input  logic             line_take,
  output logic [2:0]       line_socket,
  output logic [15:0]      line_index,
  output logic             line_slot,

  // Line buffer read and completion, from the controller
  input  logic             read_slot,
  input  logic [3:0]       read_beat,
  output logic [31:0]      read_data,
  output logic [3:0]       read_dqm,
  input  logic             line_done,
  input  logic             line_done_slot
);

  typedef enum logic [2:0] {
    IDLE,
    OFFSET,
    CHECK,
    DROP,
    FILL,
    FLUSH
  } state_t;

  state_t state;

  // Payload header
  logic [2:0]  socket;
  logic        payload_epoch;
  logic        payload_end;
  logic [10:0] length;
  logic [31:0] expected_offset;
  logic        expected_epoch;
  logic        socket_ended;

  // Fill position
  logic [1:0]  rotate;
  logic [1:0]  last_lane;
  logic [3:0]  lead_last;
  logic        leading;
  logic        offset_match;
  logic [3:0]  word;
  logic [8:0]  words_left;
  logic [9:0]  beats_left;
  logic        more_words;
  logic        more_beats;
  logic        last_word;
  logic        first_word;
  logic [31:8] previous;
  logic [15:0] next_line;

  // Line buffer slots
  logic [35:0] line_buffer [32];
  logic [1:0]  slot_full;
  logic        fill_room;
  logic [1:0]  slot_requested;
  logic        fill_slot;
  logic        request_slot;
  logic [2:0]  slot_socket [2];
  logic [15:0] slot_line [2];
  logic [1:0]  lines_outstanding;

  // Header fields
  logic [2:0]  header_socket;
  logic        header_epoch;
  logic        header_end;
  logic [10:0] header_length;
  assign header_socket = in_data[31:29];
  assign header_epoch  = in_data[28];
  assign header_end    = in_data[27];
  assign header_length = in_data[10:0];

  logic [8:0]  total_words;
  logic        any_words;
  logic        one_word;
  logic [3:0]  short_sum;
  assign total_words = 9'((12'(rotate) + 12'(length) + 12'd3) >> 2);

  // Classify the word count without the adder. A single word holds the
  // payload when its start lane plus its length comes to 1 to 4 bytes.
  assign short_sum = 4'(rotate) + 4'(length[2:0]);
  assign any_words = rotate != '0 || length != '0;
  assign one_word  = length[10:3] == '0 && short_sum != '0 && short_sum <= 4'd4;

  // Current word of the line
  logic        in_lead;
  logic        in_data_words;
  logic        need_beat;
  logic        emit;
  logic [31:0] beat;
  logic [31:0] word_data;
  logic [3:0]  word_enable;

  // Beyond the last beat the input holds some other word, but only in
  // lanes that the byte enables mask
  assign in_lead       = leading;
  assign in_data_words = !in_lead && more_words;
  assign emit          = state == FILL && fill_room && (!need_beat || in_valid);
  assign beat          = in_data;

  // Look ahead to whether the next word takes a beat, which is registered
  logic leading_after;
  logic more_words_after;
  logic more_beats_after;

  assign leading_after    = leading && word != lead_last;
  assign more_words_after = in_data_words ? words_left != 9'd1 : more_words;
  assign more_beats_after = need_beat ? beats_left != 10'd1 : more_beats;

  always_comb begin
    unique case (rotate)
      2'd0: word_data = beat;
      2'd1: word_data = {beat[23:0], previous[31:24]};
      2'd2: word_data = {beat[15:0], previous[31:16]};
      default: word_data = {beat[7:0], previous[31:8]};
    endcase
    word_enable = 4'b1111;
    if (first_word) word_enable = word_enable & (4'b1111 << rotate);
    if (last_word) word_enable = word_enable & (4'b1111 >> (2'd3 - last_lane));
    if (!in_data_words) word_enable = 4'b0000;
  end

  assign idle     = state == IDLE && !publish;

  // Ready is built from registered flags only and leaves out in_valid, so
  // that the FIFO's pop settles early
  assign in_ready = !rst && ((state == IDLE && !pause && !publish) || state == OFFSET || state == DROP ||
                             (state == FILL && fill_room && need_beat));

  // Write the line buffer
  always_ff @(posedge clk) begin
    if (emit) line_buffer[{fill_slot, word}] <= {~word_enable, word_data};
  end

  assign {read_dqm, read_data} = line_buffer[{read_slot, read_beat}];

  // Line requests in fill order
  assign line_valid  = slot_full[request_slot] && !slot_requested[request_slot];
  assign line_slot   = request_slot;
  assign line_socket = slot_socket[request_slot];
  assign line_index  = slot_line[request_slot];

  // Track whether the slot being filled is free, one cycle ahead
  logic       line_complete;
  logic [1:0] slot_full_next;
  logic       fill_slot_next;

  assign line_complete  = emit && word == 4'd15;
  assign fill_slot_next = fill_slot ^ line_complete;

  always_comb begin
    slot_full_next = slot_full;
    if (line_done) slot_full_next[line_done_slot] = 1'b0;
    if (line_complete) slot_full_next[fill_slot] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full         <= '0;
      fill_room         <= 1'b1;
      slot_requested    <= '0;
      fill_slot         <= 1'b0;
      request_slot      <= 1'b0;
      lines_outstanding <= '0;
    end else begin
      slot_full <= slot_full_next;
      fill_room <= !slot_full_next[fill_slot_next];
      if (line_valid && line_take) begin
        slot_requested[request_slot] <= 1'b1;
        request_slot <= ~request_slot;
      end
      if (line_done) slot_requested[line_done_slot] <= 1'b0;
      if (line_complete) begin
        slot_socket[fill_slot] <= socket;
        slot_line[fill_slot]   <= next_line;
        fill_slot              <= ~fill_slot;
      end
      lines_outstanding <= lines_outstanding + 2'(line_complete) - 2'(line_done);
    end
  end

  // Payload sequence
  always_ff @(posedge clk) begin
    if (rst || in_reset) begin
      state       <= IDLE;
      publish     <= 1'b0;
      word        <= '0;
      first_word  <= 1'b0;
      leading     <= 1'b0;
      words_left  <= '0;
      beats_left  <= '0;
      more_words  <= 1'b0;
      more_beats  <= 1'b0;
      need_beat   <= 1'b0;
      last_word   <= 1'b0;
    end else begin
      publish <= 1'b0;
      unique case (state)
        // Hold the next header for a cycle after a publication, so that it
        // sees the new write offset
        IDLE: if (in_valid && !pause && !publish) begin
          socket          <= header_socket;
          payload_epoch   <= header_epoch;
          payload_end     <= header_end;
          length          <= header_length;
          expected_offset <= write_offset[header_socket];
          expected_epoch  <= epoch[header_socket];
          socket_ended    <= ended[header_socket];
          beats_left      <= 10'((12'(header_length) + 12'd3) >> 2);
          more_beats      <= header_length != '0;
          state           <= OFFSET;
        end

        OFFSET: if (in_valid) begin
          rotate       <= in_data[1:0];
          last_lane    <= 2'(in_data[1:0] + length[1:0] - 2'd1);
          lead_last    <= in_data[5:2] - 4'd1;
          leading      <= in_data[5:2] != '0;
          next_line    <= in_data[21:6];
          word         <= '0;
          first_word   <= 1'b1;
          offset_match <= in_data == expected_offset;
          state        <= CHECK;
        end

        // Write the payload only at the socket's offset and epoch. The word
        // count is formed here from registers, to keep the adder off the
        // FIFO output.
        CHECK: begin
          words_left <= total_words;
          more_words <= any_words;
          last_word  <= one_word;
          need_beat  <= !leading && any_words && more_beats;
          if (offset_match && payload_epoch == expected_epoch && !socket_ended &&
              length != '0 && length <= 11'd1024) begin
            state <= FILL;
          end else if (beats_left == '0) begin
            state <= IDLE;
          end else begin
            state <= DROP;
          end
        end

        DROP: if (in_valid) begin
          beats_left <= beats_left - 1'b1;
          if (beats_left == 10'd1) state <= IDLE;
        end

        FILL: if (emit) begin
          word <= word + 1'b1;
          leading   <= leading_after;
          need_beat <= !leading_after && more_words_after && more_beats_after;
          if (in_data_words) begin
            first_word <= 1'b0;
            words_left <= words_left - 1'b1;
            more_words <= words_left != 9'd1;
            last_word  <= words_left == 9'd2;
            previous   <= beat[31:8];
          end
          if (need_beat) begin
            beats_left <= beats_left - 1'b1;
            more_beats <= beats_left != 10'd1;
          end
          if (word == 4'd15) begin
            next_line <= next_line + 1'b1;
            if (!in_lead && (!more_words || (last_word && in_data_words))) state <= FLUSH;
          end
        end

        FLUSH: if (lines_outstanding == '0) begin
          publish        <= 1'b1;
          publish_socket <= socket;
          publish_offset <= expected_offset + 32'(length);
          publish_end    <= payload_end;
          state          <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule

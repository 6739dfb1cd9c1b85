// Transport receive pipeline

module transport_rx
  import transport_pkg::*;
#(
  parameter int FREE_BITS = 12
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [47:0]          device_mac,
  input  logic [31:0]          device_ip,
  input  logic [15:0]          device_port,

  // frame FIFO
  input  logic                 rd_valid,
  input  logic [31:0]          rd_data,
  input  logic                 rd_last,
  output logic                 rd_ready,

  // socket table
  output logic                 table_lock,
  output logic [2:0]           lookup_socket,
  input  lookup_entry_t        lookup,
  input  logic                 reloaded,
  output logic                 advance,
  output logic [2:0]           advance_socket,
  output logic [31:0]          advance_expected,
  output logic                 advance_end,
  output logic                 ack_request,
  output logic [2:0]           ack_request_socket,

  // ring-write FIFO
  output logic                 ring_valid,
  input  logic                 ring_ready,
  output logic [31:0]          ring_data,
  output logic                 ring_last,
  output logic                 ring_abort,
  input  logic [FREE_BITS-1:0] ring_free,

  // station address
  output logic                 station_valid,
  output logic [47:0]          station_mac,
  output logic [31:0]          station_ip,
  output logic [15:0]          station_port,

  // ARP reply
  output logic                 arp_request,
  output logic [47:0]          arp_mac,
  output logic [31:0]          arp_ip,
  input  logic                 arp_done,

  // echo reply and its buffer
  output logic                 echo_request,
  output logic [47:0]          echo_mac,
  output logic [31:0]          echo_ip,
  output logic [31:0]          echo_ident,
  output logic [15:0]          echo_checksum,
  output logic [10:0]          echo_length,
  input  logic                 echo_done,
  output logic                 echo_write,
  output logic [8:0]           echo_address,
  output logic [31:0]          echo_data,

  // register requests and their buffer
  output logic                 request_write,
  output logic [5:0]           request_address,
  output logic [31:0]          request_data,
  output logic                 master_start,
  output logic [5:0]           master_count,
  input  logic                 master_done,
  output logic                 rsp_request,
  output logic                 rsp_replay,
  output logic [5:0]           rsp_count,
  output logic [15:0]          rsp_sequence,
  output logic [31:0]          rsp_session,
  output logic                 rsp_new_session,
  input  logic                 rsp_done,

  // event counts
  output logic                 frame_dropped,
  output logic                 data_accepted,
  output logic                 data_refused
);

  typedef enum logic [1:0] {PARSE, LOOKUP, DECIDE, PAYLOAD} stage_t;
  typedef enum logic [2:0] {KIND_DROP, KIND_ARP, KIND_ICMP, KIND_DATA, KIND_REG} kind_t;

  stage_t      stage;
  logic [15:0] at_word;
  logic        parsing;
  logic        take;
  logic [31:0] word;

  // Register the reset next to its loads. It clears the control registers
  // only and enters no enable, so ready holds no reset term either. The
  // frame FIFO's read side is reset with this pipeline.
  (* keep *) logic reset;

  (* keep *) always_ff @(posedge clk) reset <= rst;

  assign rd_ready   = stage == PARSE || stage == PAYLOAD;
  assign take       = rd_valid && (stage == PARSE || stage == PAYLOAD);

  // The header word index, also one-hot, and the parse stage as a flag keep
  // the capture enables one gate behind rd_valid
  logic capture;

  assign parsing = stage == PARSE;
  assign capture = rd_valid && parsing;
  assign word       = rd_data;

  // R1 captures raw header words; the checks are registered from them a
  // cycle later, which is in time for R2 because a header word follows each
  // one checked (ARP stalls after word 12, a padding word, for that reason)
  logic [10:0] frame_length;
  logic [15:0] udp_sum;
  logic [15:0] dst_high;
  logic [31:0] dst_low;
  logic [15:0] ethertype;
  logic [31:0] word5;
  logic [31:0] word6;
  logic [31:0] dst_ip;
  logic [31:0] word10;
  logic [31:0] word11;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [7:0]  protocol;
  logic [16:0] ip_pair;
  logic        ip_pair_valid;
  logic [19:0] ip_sum;
  logic [7:0]  msg_type;
  logic [7:0]  msg_byte1;
  logic [7:0]  msg_byte2;
  logic [7:0]  msg_byte3;
  logic [31:0] msg_word;
  logic        session_zero;
  logic [15:0] data_field;
  logic [31:0] data_end;
  logic        header_end;

  logic [15:0] high_half;
  logic [15:0] low_half;
  assign high_half = swap16(word[15:0]);
  assign low_half  = swap16(word[31:16]);

  // Stall after the last header word: 11 for ICMP, 12 for ARP, 13 for
  // REG_REQ, 15 otherwise
  logic is_arp;
  logic icmp_end;
  logic is_request;

  always_comb begin
    header_end = at_word[15] || (at_word[11] && icmp_end) || (at_word[12] && is_arp) ||
                 (at_word[13] && is_request);
  end

  always_ff @(posedge clk) begin
    ip_pair_valid <= 1'b0;
    if (capture) begin
      if (at_word[0]) begin
        frame_length <= word[10:0];
        udp_sum      <= word[31:16];
      end
      if (at_word[1]) dst_high <= low_half;
      if (at_word[2]) dst_low <= swap32(word);
      if (at_word[3]) peer_mac[47:16] <= swap32(word);
      if (at_word[4]) begin
        peer_mac[15:0] <= high_half;
        ethertype      <= low_half;
      end
      if (at_word[5]) word5 <= word;
      if (at_word[6]) word6 <= word;
      if (at_word[7]) begin
        protocol <= word[15:8];
        if (is_arp) peer_mac[47:16] <= swap32(word);
      end
      if (at_word[8]) begin
        if (is_arp) begin
          peer_mac[15:0] <= high_half;
          peer_ip[31:16] <= low_half;
        end else begin
          peer_ip <= swap32(word);
        end
      end
      if (at_word[9]) begin
        dst_ip <= swap32(word);
        if (is_arp) peer_ip[15:0] <= high_half;
      end
      if (at_word[10]) begin
        peer_port <= high_half;
        word10    <= word;
      end
      if (at_word[11]) word11 <= word;
      if (at_word[12]) begin
        is_request <= word[7:0] == MSG_REG_REQ;
        msg_type   <= word[7:0];
        msg_byte1 <= word[15:8];
        msg_byte2 <= word[23:16];
        msg_byte3 <= word[31:24];
      end
      if (at_word[13]) begin
        msg_word     <= swap32(word);
        session_zero <= word == 32'd0;
      end
      if (at_word[14]) begin
        data_field <= high_half;
        data_end   <= msg_word + 32'(high_half);
      end

      // Sum the IPv4 header a word pair at a time, one cycle behind
      ip_pair       <= {1'b0, high_half} + {1'b0, low_half};
      ip_pair_valid <= |at_word[9:5];
    end
  end

  // Checks, registered from the captured words
  logic        dst_device;
  logic        dst_broadcast;
  logic        is_ipv4;
  logic        ip_version_ok;
  logic [15:0] total_length;
  logic        length_in_frame;
  logic [11:0] ip_room;
  logic        fragment_ok;
  logic        ip_sum_ok;
  logic        dst_ip_ok;
  logic        arp_header_ok;
  logic        arp_target_ok;
  logic        port_ok;
  logic        udp_length_ok;
  logic        udp_checksum_zero;
  logic        icmp_type_ok;
  logic [15:0] icmp_checksum;
  logic [31:0] icmp_ident;
  logic        count_ok;
  logic        data_size_ok;
  logic        data_length_ok;
  logic [10:0] data_length;
  logic [8:0]  ring_words;
  logic [15:0] udp_size;
  logic [15:0] request_size;
  logic [15:0] data_size;
  logic        arp_frame;
  logic        ip_frame;
  logic        icmp_frame;
  logic        udp_frame;
  logic        data_frame;
  logic        reg_frame;

  assign total_length  = swap16(word5[31:16]);
  assign icmp_checksum = swap16(word10[31:16]);
  assign icmp_ident    = word11;
  assign data_length   = data_field[10:0];

  always_ff @(posedge clk) begin
    if (capture && at_word[0]) ip_sum <= '0;
    else if (ip_pair_valid) ip_sum <= ip_sum + 20'(ip_pair);

    ip_sum_ok <= ({1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]} == 17'h0FFFF) ||
                 ({1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]} == 17'h1FFFE);

    dst_device        <= {dst_high, dst_low} == device_mac;
    dst_broadcast     <= {dst_high, dst_low} == 48'hFFFF_FFFF_FFFF;
    is_arp            <= ethertype == ETHERTYPE_ARP;
    icmp_end          <= ethertype != ETHERTYPE_ARP && protocol == PROTOCOL_ICMP;
    is_ipv4           <= ethertype == ETHERTYPE_IPV4;
    ip_version_ok     <= word5[7:0] == 8'h45;
    ip_room           <= {1'b0, frame_length} - 12'd14;
    length_in_frame   <= !ip_room[11] && total_length[15:11] == 5'd0 && total_length[10:0] <= ip_room[10:0];
    fragment_ok       <= word6[21:16] == 6'd0 && word6[31:24] == 8'd0;
    arp_header_ok     <= word5 == 32'h0008_0100 && word6 == 32'h0100_0406;
    dst_ip_ok         <= dst_ip == device_ip;
    port_ok           <= swap16(word10[31:16]) == device_port;
    icmp_type_ok      <= word10[15:0] == 16'h0008;
    udp_length_ok     <= swap16(word11[15:0]) == udp_size;
    udp_checksum_zero <= word11[31:16] == 16'd0;
    arp_target_ok     <= swap32(word11) == device_ip;
    count_ok          <= msg_byte1 != 8'd0 && msg_byte1 <= 8'd32 && request_size == {5'd0, msg_byte1, 3'd0};
    data_size_ok      <= data_field <= 16'(DATA_MAX) && data_size == data_field;
    data_length_ok    <= data_field != 16'd0 && (data_field == 16'(DATA_MAX) || msg_byte1[0]);
    udp_size          <= total_length - 16'd20;
    request_size      <= total_length - 16'd36;
    data_size         <= total_length - 16'd44;
    ring_words        <= 9'd2 + 9'((data_field[10:0] + 11'd3) >> 2);

    // Combine the checks that are settled early, a cycle later again
    arp_frame  <= (dst_device || dst_broadcast) && is_arp && arp_header_ok;
    ip_frame   <= dst_device && is_ipv4 && ip_version_ok && fragment_ok && total_length >= 16'd28 &&
                  length_in_frame && dst_ip_ok;
    icmp_frame <= protocol == PROTOCOL_ICMP && total_length <= 16'd1500;
    udp_frame  <= protocol == PROTOCOL_UDP && port_ok && udp_length_ok &&
                  (udp_checksum_zero || udp_sum == 16'hFFFF);
    data_frame <= msg_type == MSG_DATA && msg_byte1[7:1] == 7'd0 && msg_byte2 <= 8'd7;
    reg_frame  <= msg_type == MSG_REG_REQ;
  end

  // Word counter and stage
  logic        frame_end;
  logic [8:0]  payload_index;

  assign frame_end = take && rd_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage         <= PARSE;
      at_word       <= 16'd1;
      payload_index <= '0;
    end else begin
      case (stage)
        PARSE: if (take) begin
          at_word    <= {at_word[14:0], 1'b0};
          if (rd_last) begin
            at_word    <= 16'd1;
          end
          else if (header_end) stage <= LOOKUP;
        end
        LOOKUP: stage <= DECIDE;
        DECIDE: begin
          stage         <= PAYLOAD;
          payload_index <= '0;
        end
        default: if (take) begin
          payload_index <= payload_index + 1'b1;
          if (rd_last) begin
            stage      <= PARSE;
            at_word    <= 16'd1;
          end
        end
      endcase
    end
  end

  // The socket entry is registered in every cycle, so in R2 it holds what
  // the table held as the last header word was taken. The lock must cover
  // that cycle too; it is a register, set from word 10 of the header on.
  always_ff @(posedge clk) begin
    if (reset) begin
      table_lock <= 1'b0;
    end else begin
      case (stage)
        PARSE:   if (take) table_lock <= !rd_last && (header_end || |at_word[15:9]);
        LOOKUP:  table_lock <= 1'b1;
        DECIDE:  table_lock <= 1'b1;
        default: table_lock <= 1'b0;
      endcase
    end
  end

  // R2: frame checks and the socket entry
  kind_t       kind;
  logic        rule_reload;
  logic        rule_tag;
  logic        rule_offset;
  logic        rule_window;
  logic        entry_epoch;
  logic [31:0] window_used;

  // The release offset is taken from the table read a cycle before R2
  /* verilator lint_off UNUSEDSIGNAL */
  lookup_entry_t entry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign lookup_socket = msg_byte2[2:0];

  // The payload end is taken with header word 14, so the window is measured
  // in the cycle before R2, from the same table read that entry registers
  always_ff @(posedge clk) window_used <= data_end - lookup.release_offset;

  always_ff @(posedge clk) entry <= lookup;


  always_ff @(posedge clk) begin
    if (stage == LOOKUP) begin
      kind <= KIND_DROP;
      if (arp_frame && arp_target_ok)
        kind <= KIND_ARP;
      if (ip_frame && ip_sum_ok && icmp_frame && icmp_type_ok)
        kind <= KIND_ICMP;
      if (ip_frame && ip_sum_ok && udp_frame && data_frame && data_size_ok)
        kind <= KIND_DATA;
      if (ip_frame && ip_sum_ok && udp_frame && reg_frame && count_ok && !session_zero)
        kind <= KIND_REG;

      // Accept rules 1 to 7, compared here and combined in R3
      rule_reload <= reloaded && !entry.in_reset;
      rule_tag    <= entry.tag == msg_byte3 && entry.open && !entry.ended && data_length_ok &&
                     ring_ready && ring_free >= FREE_BITS'(ring_words);
      rule_offset <= msg_word == entry.expected;
      rule_window <= window_used <= RING_WINDOW;
      entry_epoch <= entry.epoch;
    end
  end

  // R3: decide, claim, write the table and the register state
  logic        decide;
  logic        accept;
  logic [1:0]  route;

  localparam logic [1:0] ROUTE_DISCARD = 2'd0;
  localparam logic [1:0] ROUTE_RING    = 2'd1;
  localparam logic [1:0] ROUTE_REQUEST = 2'd2;
  localparam logic [1:0] ROUTE_ECHO    = 2'd3;

  assign decide = stage == DECIDE;
  // Rules 2, 3, 6 and 7 are folded into rule_tag
  assign accept = decide && kind == KIND_DATA && rule_reload && rule_tag && rule_offset && rule_window;

  // R3's table write and ACK request are registered and land together in
  // the next cycle, which the lock still covers
  always_ff @(posedge clk) begin
    if (reset) begin
      advance     <= 1'b0;
      ack_request <= 1'b0;
    end else begin
      advance     <= accept;
      ack_request <= decide && kind == KIND_DATA && rule_reload;
    end
    advance_socket     <= msg_byte2[2:0];
    advance_expected   <= data_end;
    advance_end        <= msg_byte1[0];
    ack_request_socket <= msg_byte2[2:0];
  end

  // Register state
  logic [31:0] current_session;
  logic [31:0] displaced_session;
  logic [15:0] last_sequence;
  logic [15:0] next_sequence;
  logic        cache_valid;
  logic        busy;
  logic        replay_pending;
  logic        reply_ready;
  logic        echo_claimed;
  logic [15:0] request_sequence;
  logic        same_session;
  logic        execute_next;
  logic        execute_new;
  logic        replay;

  // The session comparisons are made in R2 from state that only R3 writes,
  // so they hold in R3
  assign request_sequence = {msg_byte2, msg_byte3};
  assign same_session     = msg_word == current_session;

  always_ff @(posedge clk) begin
    if (stage == LOOKUP) begin
      replay       <= same_session && cache_valid && request_sequence == last_sequence;
      execute_next <= same_session && request_sequence == next_sequence;
      execute_new  <= !same_session && msg_word != displaced_session;
    end
  end

  assign rsp_request = reply_ready || replay_pending;
  assign rsp_replay  = replay_pending;

  // Claims made in R3
  logic claim_request;
  logic claim_arp;
  logic claim_echo;

  assign claim_request = kind == KIND_REG && !busy && !replay_pending;
  assign claim_arp     = kind == KIND_ARP && !arp_request;
  assign claim_echo    = kind == KIND_ICMP && !echo_claimed;

  // Take the station address and the reply fields with a claim, outside
  // the reset
  always_ff @(posedge clk) begin
    if (decide && (kind == KIND_DATA || kind == KIND_REG)) begin
      station_mac  <= peer_mac;
      station_ip   <= peer_ip;
      station_port <= peer_port;
    end
    if (decide && claim_request && !replay && (execute_next || execute_new)) begin
      rsp_count       <= msg_byte1[5:0];
      rsp_sequence    <= request_sequence;
      rsp_session     <= msg_word;
      rsp_new_session <= execute_new;
    end
    if (decide && claim_arp) begin
      arp_mac <= peer_mac;
      arp_ip  <= peer_ip;
    end
    if (decide && claim_echo) begin
      echo_mac      <= peer_mac;
      echo_ip       <= peer_ip;
      echo_ident    <= icmp_ident;
      echo_checksum <= icmp_checksum;
      echo_length   <= 11'(total_length - 16'd28);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      station_valid     <= 1'b0;
      arp_request       <= 1'b0;
      echo_claimed      <= 1'b0;
      echo_request      <= 1'b0;
      current_session   <= '0;
      displaced_session <= '0;
      last_sequence     <= '0;
      next_sequence     <= 16'd1;
      cache_valid       <= 1'b0;
      busy              <= 1'b0;
      replay_pending    <= 1'b0;
      reply_ready       <= 1'b0;
      route             <= ROUTE_DISCARD;
    end else begin
      if (decide) begin
        route <= ROUTE_DISCARD;
        if (kind == KIND_DATA || kind == KIND_REG) station_valid <= 1'b1;

        if (accept) route <= ROUTE_RING;

        // Busy lasts until the reply has left, because the cached reply
        // and the next request share one buffer
        if (claim_request) begin
          if (replay) begin
            replay_pending <= 1'b1;
          end else if (execute_next || execute_new) begin
            busy          <= 1'b1;
            cache_valid   <= 1'b1;
            last_sequence <= request_sequence;
            next_sequence <= request_sequence + 16'd1;
            route         <= ROUTE_REQUEST;
            if (execute_new) begin
              displaced_session <= current_session;
              current_session   <= msg_word;
            end
          end
        end

        if (claim_arp) arp_request <= 1'b1;

        if (claim_echo) begin
          echo_claimed <= 1'b1;
          route        <= ROUTE_ECHO;
        end
      end

      if (stage == PAYLOAD && frame_end && route == ROUTE_ECHO) echo_request <= 1'b1;
      if (master_done) reply_ready <= 1'b1;
      if (rsp_done) begin
        if (replay_pending) replay_pending <= 1'b0;
        else begin
          reply_ready <= 1'b0;
          busy        <= 1'b0;
        end
      end
      if (arp_done) arp_request <= 1'b0;
      if (echo_done) begin
        echo_claimed <= 1'b0;
        echo_request <= 1'b0;
      end
    end
  end

  // R4: payload words to the ring, request or echo buffer
  logic payload_take;
  logic ring_take;
  logic ring_take_last;

  assign payload_take   = take && stage == PAYLOAD;
  // Count down each buffer's words from R3 and flag the next index, so
  // that the write enables start from flip-flops. The counts are set in R3,
  // so R3 loads them from the values it writes.
  logic [8:0] ring_left;
  logic [8:0] request_left;
  logic [8:0] echo_left;
  logic       ring_more;
  logic       ring_final;
  logic       request_more;
  logic       echo_more;

  always_ff @(posedge clk) begin
    if (decide) begin
      ring_left    <= 9'(ring_words - 9'd2);
      request_left <= {2'd0, msg_byte1[5:0], 1'b0};
      echo_left    <= 9'((11'(total_length - 16'd28) + 11'd3) >> 2);
      ring_more    <= 9'(ring_words - 9'd2) != 9'd0;
      ring_final   <= 9'(ring_words - 9'd2) == 9'd1;
      request_more <= msg_byte1[5:0] != 6'd0;
      echo_more    <= 11'(total_length - 16'd28) != 11'd0;
    end else if (payload_take) begin
      if (ring_left != 9'd0) ring_left <= ring_left - 9'd1;
      if (request_left != 9'd0) request_left <= request_left - 9'd1;
      if (echo_left != 9'd0) echo_left <= echo_left - 9'd1;
      ring_more    <= ring_left > 9'd1;
      ring_final   <= ring_left == 9'd2;
      request_more <= request_left > 9'd1;
      echo_more    <= echo_left > 9'd1;
    end
  end

  assign ring_take      = payload_take && route == ROUTE_RING && ring_more;
  assign ring_take_last = ring_final;

  assign request_write   = payload_take && route == ROUTE_REQUEST && request_more;
  assign request_address = payload_index[5:0];
  assign request_data    = word;
  assign echo_write      = payload_take && route == ROUTE_ECHO && echo_more;
  assign echo_address    = payload_index;
  assign echo_data       = word;

  always_ff @(posedge clk) begin
    if (reset) begin
      master_start <= 1'b0;
    end else begin
      master_start <= payload_take && rd_last && route == ROUTE_REQUEST;
    end
    master_count <= rsp_count;
  end

  // Ring-write stream: the header and offset beats go out in the two cycles
  // after R3, so payload words follow two cycles behind R4
  logic        offset_next;
  logic [31:0] offset_beat;
  logic        delay_valid;
  logic [31:0] delay_data;
  logic        delay_last;
  logic        broken;

  logic lost;
  logic final_bad;

  assign lost      = ring_valid && !ring_ready;
  assign final_bad = delay_last && (broken || lost);

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_valid  <= 1'b0;
      ring_last   <= 1'b0;
      ring_abort  <= 1'b0;
      offset_next <= 1'b0;
      delay_valid <= 1'b0;
      broken      <= 1'b0;
    end else begin
      delay_valid <= ring_take;

      // A beat refused after the space check (the FIFO reset under it)
      // spoils the payload, which is then rolled back instead of committed
      if (lost) broken <= 1'b1;
      ring_abort <= lost && ring_last;

      if (accept) begin
        ring_valid  <= 1'b1;
        ring_last   <= 1'b0;
        offset_next <= 1'b1;
        broken      <= 1'b0;
      end else if (offset_next) begin
        offset_next <= 1'b0;
      end else begin
        ring_valid <= delay_valid && !final_bad;
        ring_last  <= delay_last;
        if (delay_valid && final_bad) ring_abort <= 1'b1;
      end
    end
  end

  // Ring-write beats, outside the reset
  always_ff @(posedge clk) begin
    delay_data <= word;
    delay_last <= ring_take_last;

    if (accept) begin
      ring_data   <= {msg_byte2[2:0], entry_epoch, msg_byte1[0], 16'd0, data_length};
      offset_beat <= msg_word;
    end else if (offset_next) begin
      ring_data <= offset_beat;
    end else begin
      ring_data <= delay_data;
    end
  end

  // Event counts
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_dropped <= 1'b0;
      data_accepted <= 1'b0;
      data_refused  <= 1'b0;
    end else begin
      frame_dropped <= decide && kind == KIND_DROP;
      data_accepted <= accept;
      data_refused  <= decide && kind == KIND_DATA && !accept;
    end
  end

endmodule

// SDRAM ring store testbench

`timescale 1ns/1ps

module tb_sdram_ring;

  parameter bit  BANK_AWARE = 1'b1;
  parameter real PHASE_NS   = 4.583;

  localparam real SDRAM_PERIOD = 1000.0 / 120.0;
  localparam real CORE_PERIOD  = 1000.0 / 75.0;
  localparam real ETH_PERIOD   = 8.0;

  // Clocks and resets
  logic sdram_clk = 1'b0;
  logic sdram_clk_pin = 1'b0;
  logic core_clk = 1'b0;
  logic eth_clk = 1'b0;
  logic sdram_rst = 1'b1;
  logic core_rst = 1'b1;
  logic eth_rst = 1'b1;

  always #(SDRAM_PERIOD / 2.0) sdram_clk = ~sdram_clk;
  initial begin
    #(PHASE_NS);
    forever #(SDRAM_PERIOD / 2.0) sdram_clk_pin = ~sdram_clk_pin;
  end
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(ETH_PERIOD / 2.0) eth_clk = ~eth_clk;

  // DUT
  logic             sdram_clk_o, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]       sdram_ba;
  logic [12:0]      sdram_a;
  logic [3:0]       sdram_dqm;
  wire  [31:0]      sdram_dq;
  logic             ring_wr_valid = 1'b0;
  logic             ring_wr_ready;
  logic [31:0]      ring_wr_data = '0;
  logic             ring_wr_last = 1'b0;
  logic             ring_wr_abort = 1'b0;
  logic [11:0]      ring_wr_free;
  logic [7:0][31:0] eth_ring_offset;
  logic [7:0]       eth_ring_epoch;
  logic [7:0]       eth_ring_end;
  logic [7:0]       eth_ring_fresh;
  logic [7:0]       lane_short = '0;
  logic [7:0]       lane_reset_req = '0;
  logic [7:0]       lane_reset_epoch = '0;
  logic [7:0]       lane_reset_ack;
  logic [7:0]       rd_valid = '0;
  logic [7:0]       rd_ready;
  logic [7:0][15:0] rd_line = '0;
  logic [7:0]       rd_epoch = '0;
  logic [7:0][4:0]  rd_tag = '0;
  logic             ret_valid;
  logic [2:0]       ret_port;
  logic [4:0]       ret_tag;
  logic             ret_epoch;
  logic [3:0]       ret_beat;
  logic [31:0]      ret_data;
  logic             ret_lost;
  logic [7:0][31:0] ring_offset;
  logic [7:0]       ring_epoch;
  logic [7:0]       ring_end;
  logic [7:0]       ring_valid;
  logic             sdram_ready;

  sdram_ring #(
    .INIT_WAIT  (12500),
    .BANK_AWARE (BANK_AWARE)
  ) u_dut (
    .sdram_clk, .sdram_clk_pin, .sdram_rst, .core_clk, .core_rst, .eth_clk, .eth_rst,
    .sdram_clk_o, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .ring_wr_valid, .ring_wr_ready, .ring_wr_data, .ring_wr_last, .ring_wr_abort, .ring_wr_free,
    .eth_ring_offset, .eth_ring_epoch, .eth_ring_end, .eth_ring_fresh,
    .lane_short, .lane_reset_req, .lane_reset_epoch, .lane_reset_ack,
    .rd_valid, .rd_ready, .rd_line, .rd_epoch, .rd_tag,
    .ret_valid, .ret_port, .ret_tag, .ret_epoch, .ret_beat, .ret_data, .ret_lost,
    .ring_offset, .ring_epoch, .ring_end, .ring_valid, .sdram_ready
  );

  // Board delays, grade 8 mid figures of the I/O timing budget. The clock
  // lag was chosen with them, so reads land a cycle early without them.
  localparam realtime CLOCK_DELAY  = 0.74ns + 2.00ns + 0.25ns;
  localparam realtime OUTPUT_DELAY = 1.02ns + 2.00ns + 0.25ns;
  localparam realtime INPUT_DELAY  = 0.25ns + 0.95ns;

  logic        chip_clk = 1'b0, chip_cke = 1'b0, chip_cs_n = 1'b1;
  logic        chip_ras_n = 1'b1, chip_cas_n = 1'b1, chip_we_n = 1'b1;
  logic [1:0]  chip_ba;
  logic [12:0] chip_a;
  logic [3:0]  chip_dqm;
  wire  [31:0] chip_dq;
  logic [31:0] dq_to_chip;
  logic [31:0] dq_to_fpga;
  logic [3:0]  chip_drive_late = '0;

  always @(sdram_clk_o) chip_clk <= #(CLOCK_DELAY) sdram_clk_o;
  always @(sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
           sdram_dqm, sdram_dq) begin
    {chip_cke, chip_cs_n, chip_ras_n, chip_cas_n, chip_we_n} <= #(OUTPUT_DELAY)
        {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    {chip_ba, chip_a, chip_dqm} <= #(OUTPUT_DELAY) {sdram_ba, sdram_a, sdram_dqm};
    dq_to_chip <= #(OUTPUT_DELAY) sdram_dq;
  end
  always @(chip_dq, u_model.drive_enable) begin
    dq_to_fpga <= #(INPUT_DELAY) chip_dq;
    chip_drive_late <= #(INPUT_DELAY) u_model.drive_enable;
  end

  for (genvar i = 0; i < 4; i++) begin : g_dq
    assign chip_dq[8 * i +: 8] = u_model.drive_enable[i] ? 8'bz : dq_to_chip[8 * i +: 8];
    assign sdram_dq[8 * i +: 8] = chip_drive_late[i] ? dq_to_fpga[8 * i +: 8] : 8'bz;
  end

  sdram_model #(.T_POWER_UP(100.0e3)) u_model (
    .clk(chip_clk), .cke(chip_cke), .cs_n(chip_cs_n), .ras_n(chip_ras_n),
    .cas_n(chip_cas_n), .we_n(chip_we_n), .ba(chip_ba), .addr(chip_a),
    .dqm(chip_dqm), .dq(chip_dq)
  );

  // Results
  int passed = 0;
  int failed = 0;
  int data_errors = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("[%0t] PASS %s", $time, what);
    end else begin
      failed++;
      $display("[%0t] FAIL %s", $time, what);
    end
  endfunction

  // Ring address map, as the arbiter lays lines out
  function automatic int unsigned ring_word(input int socket, input int unsigned ring_byte);
    int unsigned line;
    int unsigned bank;
    int unsigned row;
    int unsigned col;
    line = (ring_byte >> 6) & 32'hFFFF;
    bank = (line & 3) ^ (socket & 3);
    row  = (socket << 9) | (line >> 7);
    col  = (((line >> 2) & 31) << 4) | ((ring_byte >> 2) & 15);
    return (((bank << 12) | row) << 9) | col;
  endfunction

  // Payload bytes and the shadow of what the ring must hold
  function automatic logic [7:0] payload_byte(input int socket, input int unsigned offset, input int generation);
    logic [31:0] x;
    x = offset * 32'h2545_F491 ^ (socket << 24) ^ (generation * 32'h9E37_79B9);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    return x[23:16] ^ x[7:0];
  endfunction

  logic [7:0] shadow [int unsigned];

  function automatic logic [31:0] expected_word(input int socket, input int unsigned ring_byte);
    logic [31:0] word;
    word = u_model.peek(ring_word(socket, ring_byte & ~32'd3));
    for (int i = 0; i < 4; i++) begin
      int unsigned key;
      key = (socket << 22) | ((ring_byte & ~32'd3) + i);
      if (shadow.exists(key)) word[8*i +: 8] = shadow[key];
    end
    return word;
  endfunction

  function automatic logic [31:0] fill_word_at(input int socket, input int unsigned ring_byte);
    return u_model.fill_word(ring_word(socket, ring_byte & ~32'd3));
  endfunction

  // Ring writes from the eth side, driven at the falling edge
  task automatic eth_beat(input logic [31:0] value, input bit last);
    @(negedge eth_clk);
    ring_wr_data  = value;
    ring_wr_last  = last;
    ring_wr_valid = 1'b1;
    while (!ring_wr_ready) @(negedge eth_clk);
    @(posedge eth_clk);
  endtask

  task automatic eth_idle();
    @(negedge eth_clk);
    ring_wr_valid = 1'b0;
    ring_wr_last  = 1'b0;
  endtask

  // Push one payload, stopping after stop_after beats when it is not negative
  task automatic push_payload(input int socket, input bit epoch, input bit last_one,
                              input int unsigned offset, input int length, input int generation,
                              input int stop_after = -1);
    int beats;
    int sent;
    beats = (length + 3) / 4;
    sent = 0;
    for (int b = -2; b < beats; b++) begin
      logic [31:0] word;
      if (stop_after >= 0 && sent >= stop_after) break;
      if (b == -2) begin
        word = {3'(socket), epoch, last_one, 16'h0000, 11'(length)};
      end else if (b == -1) begin
        word = offset;
      end else begin
        for (int i = 0; i < 4; i++) begin
          word[8*i +: 8] = (4*b + i < length) ? payload_byte(socket, offset + 4*b + i, generation) : 8'h00;
        end
      end
      eth_beat(word, b == beats - 1);
      sent++;
    end
    eth_idle();
  endtask

  // Record what an accepted payload writes
  function automatic void expect_payload(input int socket, input int unsigned offset, input int length,
                                         input int generation);
    for (int i = 0; i < length; i++) begin
      shadow[(socket << 22) | ((offset + i) & 32'h3F_FFFF)] = payload_byte(socket, offset + i, generation);
    end
  endfunction

  // Compare a ring range against the shadow through the model
  function automatic int compare_ring(input int socket, input int unsigned first, input int unsigned bytes);
    int errors;
    errors = 0;
    for (int unsigned a = first & ~32'd3; a < first + bytes; a += 4) begin
      logic [31:0] got;
      logic [31:0] want;
      got  = u_model.peek(ring_word(socket, a & 32'h3F_FFFF));
      want = expected_word(socket, a & 32'h3F_FFFF);
      if (got !== want) begin
        if (errors < 5) $display("  ring %0d byte %0d: got %h want %h", socket, a, got, want);
        errors++;
      end
    end
    return errors;
  endfunction

  // Published state seen from the SDRAM side
  task automatic wait_published(input int socket, input int unsigned offset, input int timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (ring_offset[socket] != offset && $realtime < limit) @(posedge sdram_clk);
  endtask

  // Lane reset handshake from the core side
  task automatic lane_reset(input int socket);
    @(posedge core_clk);
    lane_reset_epoch[socket] <= ~lane_reset_epoch[socket];
    @(posedge core_clk);
    lane_reset_req[socket] <= 1'b1;
    while (!lane_reset_ack[socket]) @(posedge core_clk);
    lane_reset_req[socket] <= 1'b0;
    while (lane_reset_ack[socket]) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------- readers

  localparam int MODE_IDLE      = 0;
  localparam int MODE_SATURATE  = 1;
  localparam int MODE_RATE      = 2;

  int          read_mode [8];
  real         read_interval_ns = 1298.0;
  int unsigned read_span_lines = 65536;
  longint      lines_done [8];
  longint      lines_lost [8];
  int          outstanding [8];
  bit          check_reads = 1'b1;

  // Per port and tag: line, expected data class (0 unchecked, 1 shadow, 2 fill)
  int unsigned tag_line [8][32];
  int          tag_class [8][32];
  bit          tag_busy [8][32];
  int          tag_beats [8][32];
  logic [31:0] tag_expect [8][32][16];

  // Written bytes per socket that are safe to check, and the end of all writes
  int unsigned safe_end [8];
  int unsigned pushed_end [8];

  function automatic void classify(input int port, input int tag, input int unsigned line);
    int unsigned first;
    first = line * 64;
    tag_class[port][tag] = 0;
    if (!check_reads) return;
    if (first + 64 <= safe_end[port]) tag_class[port][tag] = 1;
    else if (first >= pushed_end[port]) tag_class[port][tag] = 2;
    for (int k = 0; k < 16; k++) begin
      tag_expect[port][tag][k] = tag_class[port][tag] == 1 ? expected_word(port, first + 4*k)
                                                          : fill_word_at(port, first + 4*k);
    end
  endfunction

  for (genvar p = 0; p < 8; p++) begin : g_reader
    realtime next_issue = 0.0;
    bit      ready_seen = 1'b0;

    always @(negedge sdram_clk) begin
      // Request taken at the last edge
      if (rd_valid[p] && ready_seen) begin
        rd_valid[p] = 1'b0;
        outstanding[p]++;
      end

      // New request
      if (!rd_valid[p] && sdram_ready && !sdram_rst && read_mode[p] != MODE_IDLE &&
          (read_mode[p] == MODE_SATURATE || $realtime >= next_issue)) begin
        int tag;
        tag = -1;
        for (int t = 0; t < 32; t++) begin
          if (!tag_busy[p][t] && tag < 0) tag = t;
        end
        if (tag >= 0 && outstanding[p] < 4) begin
          int unsigned line;
          line = $urandom % read_span_lines;
          tag_busy[p][tag]  = 1'b1;
          tag_line[p][tag]  = line;
          tag_beats[p][tag] = 0;
          classify(p, tag, line);
          rd_line[p]  = 16'(line);
          rd_tag[p]   = 5'(tag);
          rd_epoch[p] = ring_epoch[p];
          rd_valid[p] = 1'b1;
          if (read_mode[p] == MODE_RATE) begin
            next_issue = (next_issue < $realtime - 4.0 * read_interval_ns)
                           ? $realtime : next_issue + read_interval_ns;
          end
        end
      end
      ready_seen = rd_ready[p];

      // Returns for this port
      if (ret_valid && ret_port == 3'(p)) begin
        int t;
        t = int'(ret_tag);
        if (!tag_busy[p][t]) begin
          data_errors++;
          if (data_errors < 10) $display("[%0t] port %0d unexpected return tag %0d", $time, p, t);
        end else begin
          if (tag_class[p][t] != 0 && ret_data !== tag_expect[p][t][ret_beat]) begin
            data_errors++;
            if (data_errors < 10) begin
              $display("[%0t] port %0d line %0d beat %0d: got %h want %h", $time, p,
                       tag_line[p][t], ret_beat, ret_data, tag_expect[p][t][ret_beat]);
            end
          end
          tag_beats[p][t]++;
          if (ret_beat == 4'd15) begin
            if (tag_beats[p][t] != 16) data_errors++;
            tag_busy[p][t] = 1'b0;
            outstanding[p]--;
            lines_done[p]++;
          end
        end
      end

      // The port itself restarts with the SDRAM side, and every read in
      // flight is lost
      if (sdram_rst) rd_valid[p] = 1'b0;
      if (ret_lost) begin
        for (int t = 0; t < 32; t++) begin
          if (tag_busy[p][t]) lines_lost[p]++;
          tag_busy[p][t] = 1'b0;
        end
        outstanding[p] = 0;
        rd_valid[p] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- writers

  bit          writer_on = 1'b0;
  real         writer_interval_ns = 8850.0;
  int          writer_socket = 7;
  int          writer_generation = 1;
  int unsigned writer_offset = 0;
  longint      payloads_pushed = 0;

  initial begin
    forever begin
      @(posedge eth_clk);
      if (writer_on && !eth_rst && ring_wr_free >= 12'd300) begin
        realtime start;
        start = $realtime;
        pushed_end[writer_socket] = writer_offset + 1024;
        push_payload(writer_socket, ring_epoch[writer_socket], 1'b0, writer_offset, 1024, writer_generation);
        expect_payload(writer_socket, writer_offset, 1024, writer_generation);
        writer_offset += 1024;
        payloads_pushed++;
        while ($realtime < start + writer_interval_ns) @(posedge eth_clk);
      end
    end
  end

  // Bytes below the published offset are settled
  always @(posedge sdram_clk) begin
    for (int s = 0; s < 8; s++) safe_end[s] = ring_offset[s];
  end

  // ---------------------------------------------------------------- sequence

  task automatic start_all();
    sdram_rst <= 1'b1;
    core_rst  <= 1'b1;
    eth_rst   <= 1'b1;
    repeat (8) @(posedge sdram_clk);
    @(posedge sdram_clk) sdram_rst <= 1'b0;
    @(posedge core_clk) core_rst <= 1'b0;
    @(posedge eth_clk) eth_rst <= 1'b0;
    while (!sdram_ready) @(posedge sdram_clk);
    $display("[%0t] SDRAM initialised", $time);

    // Reset every lane, as the station does before its first image, so that
    // the rings take payloads. Twice, so that the epochs start at 0 again.
    check(ring_valid == '0, "no ring takes payloads before its lane reset");
    for (int s = 0; s < 8; s++) begin
      lane_reset(s);
      lane_reset(s);
    end
    check(ring_valid == '1 && ring_epoch == '0, "every ring valid after its lane reset");
  endtask

  function automatic void stop_readers();
    for (int p = 0; p < 8; p++) read_mode[p] = MODE_IDLE;
  endfunction

  task automatic drain_readers();
    realtime limit;
    stop_readers();
    limit = $realtime + 20000.0;
    while ($realtime < limit) begin
      int busy;
      busy = 0;
      for (int p = 0; p < 8; p++) busy += outstanding[p] + int'(rd_valid[p]);
      if (busy == 0) break;
      @(posedge sdram_clk);
    end
  endtask

  // Saturated reads, efficiency and data
  task automatic run_efficiency(input string name, input int microseconds, input bit with_writes,
                                input logic [7:0] short, input real minimum);
    longint start_lines [8];
    longint total;
    real    efficiency;
    lane_short = short;
    for (int p = 0; p < 8; p++) begin
      read_mode[p]   = MODE_SATURATE;
      start_lines[p] = lines_done[p];
    end
    writer_on = with_writes;
    writer_interval_ns = 0.0;
    repeat (2000) @(posedge sdram_clk);
    u_model.measure_start();
    for (int p = 0; p < 8; p++) start_lines[p] = lines_done[p];
    #(microseconds * 1000.0);
    efficiency = u_model.efficiency();
    u_model.report();
    total = 0;
    for (int p = 0; p < 8; p++) total += lines_done[p] - start_lines[p];
    $display("%s: efficiency %.3f, reads %.1f MB/s, writes %0d beats", name, efficiency,
             real'(total) * 64.0 / (microseconds * 1.0), u_model.measure_write_beats);
    writer_on = 1'b0;
    drain_readers();
    if (minimum > 0.0) check(efficiency >= minimum, $sformatf("%s efficiency %.3f >= %.2f", name, efficiency, minimum));
  endtask

  // Eight lanes at the eMMC rate with ring writes at the link rate
  task automatic run_lane_rates(input int microseconds);
    longint start_lines [8];
    real    rate;
    real    worst;
    lane_short = 8'hFF;
    read_interval_ns = 64.0 / 49.3 * 1000.0;
    for (int p = 0; p < 8; p++) read_mode[p] = MODE_RATE;
    writer_on = 1'b1;
    writer_interval_ns = 1106.0 / 125.0 * 1000.0;
    repeat (2000) @(posedge sdram_clk);
    u_model.measure_start();
    for (int p = 0; p < 8; p++) start_lines[p] = lines_done[p];
    #(microseconds * 1000.0);
    u_model.report();
    worst = 1.0e9;
    for (int p = 0; p < 8; p++) begin
      rate = real'(lines_done[p] - start_lines[p]) * 64.0 / (microseconds * 1.0);
      if (rate < worst) worst = rate;
      $display("lane %0d: %.1f MB/s", p, rate);
    end
    $display("lane rates: efficiency %.3f, slowest lane %.1f MB/s, writes %.1f MB/s", u_model.efficiency(),
             worst, real'(u_model.measure_write_beats) * 4.0 / (microseconds * 1.0));
    writer_on = 1'b0;
    drain_readers();
    check(worst >= 49.3 * 0.98, $sformatf("every lane reads at least 49.3 MB/s (slowest %.1f)", worst));
  endtask

  // Ring writer cases
  task automatic run_writer();
    int unsigned offset;
    int errors;

    check_reads = 1'b1;

    // Accepted payloads at odd lengths, so later offsets are unaligned
    offset = 0;
    for (int i = 0; i < 6; i++) begin
      int length;
      length = (i == 5) ? 1024 : 1024 - 3 * i - 1;
      push_payload(2, ring_epoch[2], 1'b0, offset, length, 11);
      expect_payload(2, offset, length, 11);
      offset += length;
    end
    wait_published(2, offset, 200);
    check(ring_offset[2] == offset, $sformatf("socket 2 published %0d after six payloads", ring_offset[2]));
    errors = compare_ring(2, 0, offset + 256);
    check(errors == 0, "unaligned payloads land exactly, neighbours untouched");

    // Wrong offset and wrong epoch are dropped whole
    push_payload(2, ring_epoch[2], 1'b0, offset + 4, 512, 12);
    push_payload(2, ~ring_epoch[2], 1'b0, offset, 512, 13);
    push_payload(2, ring_epoch[2], 1'b0, offset - 1024, 512, 14);
    repeat (3000) @(posedge sdram_clk);
    check(ring_offset[2] == offset, "payloads at a wrong offset or epoch leave the offset alone");
    errors = compare_ring(2, offset - 1024, 4096);
    check(errors == 0, "dropped payloads write nothing");

    // A payload in the first cycle after the drops is taken
    push_payload(2, ring_epoch[2], 1'b1, offset, 300, 15);
    expect_payload(2, offset, 300, 15);
    offset += 300;
    wait_published(2, offset, 100);
    repeat (10) @(posedge sdram_clk);
    check(ring_offset[2] == offset && ring_end[2], "end of stream published with its length");
    push_payload(2, ring_epoch[2], 1'b0, offset, 64, 16);
    repeat (2000) @(posedge sdram_clk);
    check(ring_offset[2] == offset, "nothing is written after the end of the stream");
    check(compare_ring(2, 0, offset + 128) == 0, "stream contents after the end");

    // eth reset in the middle of a payload that is still being pushed
    offset = 0;
    lane_reset(3);
    push_payload(3, ring_epoch[3], 1'b0, 0, 1024, 21);
    expect_payload(3, 0, 1024, 21);
    offset = 1024;
    wait_published(3, offset, 200);
    push_payload(3, ring_epoch[3], 1'b0, offset, 1024, 22, 100);
    @(posedge eth_clk) eth_rst <= 1'b1;
    repeat (4) @(posedge eth_clk);
    @(posedge eth_clk) eth_rst <= 1'b0;
    // The first cycle after the reset takes a new payload
    push_payload(3, ring_epoch[3], 1'b0, offset, 1024, 23);
    expect_payload(3, offset, 1024, 23);
    offset += 1024;
    wait_published(3, offset, 200);
    check(ring_offset[3] == offset, "eth reset drops the half-pushed payload, the resend is taken");
    check(compare_ring(3, 0, offset) == 0, "socket 3 contents after the eth reset");
    repeat (100) @(posedge eth_clk);
    check(eth_ring_fresh[3] && eth_ring_offset[3] == offset, "eth side sees the offset published after the reset");

    // eth reset while the SDRAM side is writing committed payloads
    for (int i = 0; i < 4; i++) push_payload(3, ring_epoch[3], 1'b0, offset + 1024 * i, 1024, 24);
    while (ring_offset[3] == offset) @(posedge sdram_clk);
    repeat (40) @(posedge sdram_clk);
    @(posedge eth_clk) eth_rst <= 1'b1;
    repeat (4) @(posedge eth_clk);
    @(posedge eth_clk) eth_rst <= 1'b0;
    repeat (3000) @(posedge sdram_clk);
    check(ring_offset[3] % 1024 == 0 && ring_offset[3] > offset && ring_offset[3] < offset + 4096,
          $sformatf("payload in progress at the eth reset is abandoned unpublished (offset %0d)", ring_offset[3]));
    for (int unsigned o = offset; o < ring_offset[3]; o += 1024) expect_payload(3, o, 1024, 24);
    check(compare_ring(3, 0, ring_offset[3]) == 0, "published bytes are whole payloads");
    offset = ring_offset[3];
    push_payload(3, ring_epoch[3], 1'b0, offset, 1024, 25);
    expect_payload(3, offset, 1024, 25);
    offset += 1024;
    wait_published(3, offset, 200);
    check(ring_offset[3] == offset, "writing resumes at the published offset");

    // Lane reset with payloads queued behind a busy SDRAM
    begin
      bit old_epoch;
      old_epoch = ring_epoch[4];
      lane_short = 8'hFF;
      read_interval_ns = 64.0 / 49.3 * 1000.0;
      for (int p = 0; p < 8; p++) read_mode[p] = MODE_RATE;
      check_reads = 1'b0;
      for (int i = 0; i < 6; i++) push_payload(4, old_epoch, 1'b0, 1024 * i, 1024, 31);
      fork
        lane_reset(4);
        begin
          repeat (20) @(posedge core_clk);
          for (int i = 0; i < 2; i++) push_payload(4, old_epoch, 1'b0, 1024 * i, 1024, 32);
        end
      join
      check(ring_epoch[4] != old_epoch && ring_offset[4] == 0, "lane reset flips the epoch and zeroes the offset");
      repeat (20000) @(posedge sdram_clk);
      check(ring_offset[4] == 0, "old-epoch payloads queued at the reset are dropped");
      stop_readers();
      drain_readers();
      lane_short = '0;
      check_reads = 1'b1;
      // Two resets in a row with old payloads still queued
      for (int i = 0; i < 4; i++) push_payload(4, ring_epoch[4], 1'b0, 1024 * i, 1024, 33);
      old_epoch = ring_epoch[4];
      lane_reset(4);
      lane_reset(4);
      repeat (20000) @(posedge sdram_clk);
      check(ring_epoch[4] == old_epoch && ring_offset[4] == 0,
            "after two resets no payload of the first epoch is written");
      push_payload(4, ring_epoch[4], 1'b0, 0, 1024, 34);
      wait_published(4, 1024, 200);
      check(ring_offset[4] == 1024, "new stream accepted after the resets");
    end
  endtask

  // Resets of each domain in mid-traffic
  task automatic run_resets();
    longint lost_before;
    int unsigned offset;

    // SDRAM reset with reads in flight
    lane_short = '0;
    for (int p = 0; p < 8; p++) read_mode[p] = MODE_SATURATE;
    writer_on = 1'b1;
    writer_interval_ns = 0.0;
    writer_socket = 5;
    writer_offset = 0;
    repeat (3000) @(posedge sdram_clk);
    lost_before = 0;
    for (int p = 0; p < 8; p++) lost_before += lines_lost[p];
    writer_on = 1'b0;
    @(posedge sdram_clk) sdram_rst <= 1'b1;
    repeat (4) @(posedge sdram_clk);
    @(posedge sdram_clk) sdram_rst <= 1'b0;
    begin
      longint lost_after;
      lost_after = 0;
      repeat (3) @(posedge sdram_clk);
      for (int p = 0; p < 8; p++) lost_after += lines_lost[p];
      check(lost_after > lost_before, $sformatf("ret_lost reports %0d reads in flight", lost_after - lost_before));
    end
    check(ring_offset[5] == 0 && ring_epoch == '0, "SDRAM reset clears every socket");
    // A request in the first cycle after the reset is held until the SDRAM is ready
    stop_readers();
    for (int s = 0; s < 8; s++) begin
      shadow.delete();
      pushed_end[s] = 0;
    end
    writer_offset = 0;
    check(rd_ready == 8'hFF, "read ports accept in the first cycle after the SDRAM reset");
    while (!sdram_ready) @(posedge sdram_clk);
    read_mode[0] = MODE_SATURATE;
    repeat (2000) @(posedge sdram_clk);
    drain_readers();
    check(lines_done[0] > 0, "reads complete after the SDRAM initialises again");

    // Core reset alone: the lane reset handshake still works
    @(posedge core_clk) core_rst <= 1'b1;
    repeat (4) @(posedge core_clk);
    @(posedge core_clk) core_rst <= 1'b0;
    lane_reset(6);
    check(ring_epoch[6] == 1'b1, "lane reset after a core reset");

    // An SDRAM reset leaves every ring invalid until its lane reset, and an
    // invalid ring drops its payloads
    check(ring_valid == 8'b0100_0000, "only the ring reset since the SDRAM reset is valid");
    push_payload(5, ring_epoch[5], 1'b0, 0, 256, 40);
    repeat (400) @(posedge sdram_clk);
    check(ring_offset[5] == 0, "a ring not reset since the SDRAM reset drops payloads");

    // Writes after the SDRAM reset
    offset = 0;
    push_payload(6, ring_epoch[6], 1'b0, 0, 1024, 41);
    expect_payload(6, 0, 1024, 41);
    wait_published(6, 1024, 200);
    check(ring_offset[6] == 1024 && compare_ring(6, 0, 1024) == 0, "ring write after the SDRAM reset");
  endtask

  initial begin
    string test;
    for (int p = 0; p < 8; p++) begin
      read_mode[p]   = MODE_IDLE;
      lines_done[p]  = 0;
      lines_lost[p]  = 0;
      outstanding[p] = 0;
      safe_end[p]    = 0;
      pushed_end[p]  = 0;
      for (int t = 0; t < 32; t++) tag_busy[p][t] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test)) test = "writer";
    $display("tb_sdram_ring: test %s, bank aware %0d", test, BANK_AWARE);
    start_all();

    case (test)
      "efficiency": begin
        run_efficiency("saturated reads", 200, 1'b0, 8'h00, 0.82);
        run_efficiency("saturated reads and writes", 200, 1'b1, 8'h00, 0.82);
        run_lane_rates(400);
      end
      "compare": begin
        run_efficiency("saturated reads", 200, 1'b0, 8'h00, 0.0);
      end
      "writer": run_writer();
      "resets": run_resets();
      default: check(1'b0, {"unknown test ", test});
    endcase

    repeat (100) @(posedge sdram_clk);
    check(data_errors == 0, $sformatf("read data (%0d errors)", data_errors));
    check(u_model.errors == 0, $sformatf("SDRAM timing and command checks (%0d errors)", u_model.errors));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_sdram_ring failed");
    $finish;
  end

  // Watchdog
  initial begin
    #(20.0e6);
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "timeout");
  end

endmodule

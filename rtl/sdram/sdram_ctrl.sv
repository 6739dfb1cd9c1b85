// SDRAM controller

module sdram_ctrl #(
  parameter int ROW_BITS       = 12,
  parameter int ID_BITS        = 9,
  parameter int CAS            = 3,
  parameter int T_RCD          = 3,
  parameter int T_RP           = 3,
  parameter int T_RAS          = 6,
  parameter int T_RC           = 9,
  parameter int T_RRD          = 2,
  parameter int T_WR           = 2,
  parameter int T_RFC          = 9,
  parameter int T_MRD          = 2,
  parameter int T_REFI         = 936,
  parameter int REFRESH_BATCH  = 4,
  parameter int INIT_WAIT      = 24000,
  parameter int INIT_REFRESHES = 8,
  parameter int RESTART_WAIT   = 16,
  parameter int READ_LATENCY   = CAS + 4
) (
  input  logic                clk,
  input  logic                rst,

  // Line operations from the arbiter
  input  logic                op_valid,
  output logic                op_take,
  input  logic                op_write,
  input  logic [1:0]          op_bank,
  input  logic [ROW_BITS-1:0] op_row,
  input  logic [4:0]          op_column,
  input  logic [ID_BITS-1:0]  op_id,
  output logic                last_valid,
  output logic [1:0]          last_bank,
  output logic                ready,

  // Write data, read one cycle ahead of the pins
  output logic [ID_BITS-1:0]  wr_id,
  output logic [3:0]          wr_beat,
  input  logic [31:0]         wr_data,
  input  logic [3:0]          wr_dqm,
  output logic                wr_done,
  output logic [ID_BITS-1:0]  wr_done_id,

  // Read data
  output logic                rd_valid,
  output logic [ID_BITS-1:0]  rd_id,
  output logic [3:0]          rd_beat,
  output logic [31:0]         rd_data,

  // Pin side, registered again in sdram_io
  output logic                sd_cke,
  /* verilator lint_off PROCASSINIT */
  output logic                sd_cs_n = 1'b1,
  /* verilator lint_on PROCASSINIT */
  output logic                sd_ras_n,
  output logic                sd_cas_n,
  output logic                sd_we_n,
  output logic [1:0]          sd_ba,
  output logic [12:0]         sd_addr,
  output logic [3:0]          sd_dqm,
  output logic [31:0]         sd_dq_out,
  output logic                sd_dq_oe,
  input  logic [31:0]         sd_dq_in
);

  // Command encodings {ras_n, cas_n, we_n}
  localparam logic [2:0] CMD_NOP       = 3'b111;
  localparam logic [2:0] CMD_ACTIVE    = 3'b011;
  localparam logic [2:0] CMD_READ      = 3'b101;
  localparam logic [2:0] CMD_WRITE     = 3'b100;
  localparam logic [2:0] CMD_PRECHARGE = 3'b010;
  localparam logic [2:0] CMD_REFRESH   = 3'b001;
  localparam logic [2:0] CMD_MODE      = 3'b000;

  // Timer loads, in cycles after the issuing cycle minus one
  localparam int RD_TO_ACT   = 7 + T_RP;
  localparam int WR_TO_ACT   = 6 + T_WR + T_RP;
  localparam int RD_TO_WRITE = 8 + CAS;

  // Burst length 8, sequential, burst writes
  localparam logic [12:0] MODE_WORD = {6'b000000, 3'(CAS), 1'b0, 3'b011};

  // Check the burst covers tRAS
  if (T_RCD + 16 < T_RAS) begin : g_ras_check
    $error("tRAS is longer than an activate-to-auto-precharge line access");
  end

  // Initialisation
  typedef enum logic [2:0] {
    INIT_POWER,
    INIT_PRECHARGE,
    INIT_REFRESH,
    INIT_MODE,
    INIT_SETTLE,
    INIT_DONE
  } init_state_t;

  init_state_t init_state;
  logic [$clog2(INIT_WAIT + 1)-1:0] init_count;
  logic [3:0] init_refreshes;
  logic       running;

  // Set once the part has been initialised. It has no reset, so a reset of
  // this domain alone skips the power-up wait, which would otherwise leave
  // the part unrefreshed for longer than the eight refreshes it may owe.
  /* verilator lint_off PROCASSINIT */
  logic powered = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (init_state == INIT_DONE) powered <= 1'b1;
  end

  // Operation slots, a is the older
  logic                a_valid, b_valid;
  logic                a_write, b_write;
  logic [1:0]          a_bank, b_bank;
  logic [ROW_BITS-1:0] a_row, b_row;
  logic [4:0]          a_column, b_column;
  logic [ID_BITS-1:0]  a_id, b_id;
  logic                a_active, b_active;
  logic [2:0]          a_rcd, b_rcd;
  logic                a_first;
  logic [2:0]          second_count;

  // Every timer keeps a registered flag that it reads zero in the next
  // cycle, so that the next command is chosen without comparing a counter
  logic                a_rcd_zero_next;
  logic [4:0]          bank_timer [4];
  logic [3:0]          bank_open;
  logic [3:0]          bank_ready;
  logic [2:0]          rrd_timer;
  logic                rrd_zero_next;
  logic [4:0]          global_timer;
  logic                global_zero_next;
  logic [4:0]          read_col_timer;
  logic                read_col_zero_next;
  logic [4:0]          write_col_timer;
  logic                write_col_zero_next;

  // Refresh
  logic [$clog2(T_REFI)-1:0] refi_count;
  logic [3:0] refresh_debt;
  logic       refresh_tick;
  logic       refreshing;

  // Bursts in progress
  logic               wburst_active;
  logic [3:0]         wburst_beat;
  logic [ID_BITS-1:0] wburst_id;
  logic               rgen_active;
  logic [3:0]         rgen_beat;
  logic [ID_BITS-1:0] rgen_id;

  // Commands of this cycle, decided in the previous one
  logic                do_act;
  logic                act_b;
  logic [1:0]          act_bank;
  logic [3:0]          act_bank_hot;
  logic [ROW_BITS-1:0] act_row;
  logic                do_first;
  logic                do_second;
  logic [3:0]          second_bank_hot;
  logic                do_refresh;

  // Choose the next cycle's command from this cycle's state. A command
  // issued now changes only state that the next choice checks directly,
  // and an activate is never chosen right after an activate or a second
  // column command, so the flags need no forwarding.
  logic       first_next;
  logic       second_next;
  logic       act_next;
  logic [1:0] act_bank_next;
  logic       refresh_next;

  assign second_next   = second_count == 3'd1;
  assign first_next    = !do_first && a_valid && a_active && !a_first && a_rcd_zero_next &&
                         (a_write ? write_col_zero_next : read_col_zero_next);
  assign act_bank_next = a_active ? b_bank : a_bank;

  // Slot b activates only between the two column commands of slot a. That
  // leaves six command slots, all of them ahead of the latest activate that
  // keeps the data bus busy, and keeps the first column command out of the
  // choice.
  assign act_next      = !do_act && !do_second && a_valid && rrd_zero_next && global_zero_next &&
                         (a_active ? a_first && !second_next && b_valid && !b_active && bank_ready[b_bank]
                                   : bank_ready[a_bank]);
  assign refresh_next  = !do_refresh && refreshing && refresh_debt != '0 && !a_valid && !b_valid &&
                         &bank_ready && global_zero_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      do_act          <= 1'b0;
      act_b           <= 1'b0;
      act_bank        <= '0;
      act_bank_hot    <= '0;
      act_row         <= '0;
      do_first        <= 1'b0;
      do_second       <= 1'b0;
      second_bank_hot <= '0;
      do_refresh      <= 1'b0;
    end else begin
      do_act          <= act_next;
      act_b           <= a_active;
      act_bank        <= act_bank_next;
      act_bank_hot    <= 4'b0001 << act_bank_next;
      act_row         <= a_active ? b_row : a_row;
      do_first        <= first_next;
      do_second       <= second_next;
      second_bank_hot <= second_next ? 4'b0001 << a_bank : 4'b0000;
      do_refresh      <= refresh_next;
    end
  end

  // Take a new operation while slot b is free
  assign op_take    = op_valid && running && !refreshing && !b_valid;
  assign last_valid = a_valid || b_valid;
  assign last_bank  = b_valid ? b_bank : a_bank;
  assign ready      = running;

  // Write data address, one cycle ahead of the command register
  assign wr_id   = wburst_id;
  assign wr_beat = wburst_beat;

  // Initialisation sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      init_state     <= INIT_POWER;
      init_count     <= powered ? ($bits(init_count))'(RESTART_WAIT) : ($bits(init_count))'(INIT_WAIT);
      init_refreshes <= '0;
      running        <= 1'b0;
    end else begin
      if (init_count != '0) init_count <= init_count - 1'b1;
      unique case (init_state)
        INIT_POWER: if (init_count == '0) init_state <= INIT_PRECHARGE;
        INIT_PRECHARGE: begin
          init_state <= INIT_REFRESH;
          init_count <= ($bits(init_count))'(T_RP);
        end
        INIT_REFRESH: if (init_count == '0) begin
          if (init_refreshes == 4'(INIT_REFRESHES)) begin
            init_state <= INIT_MODE;
          end else begin
            init_refreshes <= init_refreshes + 1'b1;
            init_count     <= ($bits(init_count))'(T_RFC);
          end
        end
        INIT_MODE: begin
          init_state <= INIT_SETTLE;
          init_count <= ($bits(init_count))'(T_MRD);
        end
        INIT_SETTLE: if (init_count == '0) begin
          init_state <= INIT_DONE;
          running    <= 1'b1;
        end
        INIT_DONE: ;
        default: init_state <= INIT_POWER;
      endcase
    end
  end

  // Slots
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid         <= 1'b0;
      b_valid         <= 1'b0;
      a_active        <= 1'b0;
      b_active        <= 1'b0;
      a_first         <= 1'b0;
      a_rcd           <= '0;
      b_rcd           <= '0;
      a_rcd_zero_next <= 1'b1;
      second_count    <= '0;
    end else begin
      a_rcd <= a_rcd - 3'(a_rcd != '0);
      b_rcd <= b_rcd - 3'(b_rcd != '0);
      second_count <= second_count - 3'(second_count != '0);
      a_rcd_zero_next <= a_rcd <= 3'd2;

      // Activate and first column command
      if (do_act && !act_b) begin
        a_active        <= 1'b1;
        a_rcd           <= 3'(T_RCD - 1);
        a_rcd_zero_next <= T_RCD <= 2;
      end
      if (do_act && act_b) begin
        b_active <= 1'b1;
        b_rcd    <= 3'(T_RCD - 1);
      end
      if (do_first) begin
        a_first      <= 1'b1;
        second_count <= 3'd7;
      end

      // Retire slot a after its second column command
      if (do_second) begin
        a_valid         <= b_valid;
        a_write         <= b_write;
        a_bank          <= b_bank;
        a_row           <= b_row;
        a_column        <= b_column;
        a_id            <= b_id;
        a_active        <= b_active;
        a_rcd           <= (b_rcd != '0) ? b_rcd - 1'b1 : '0;
        a_rcd_zero_next <= b_rcd <= 3'd2;
        a_first         <= 1'b0;
        b_valid         <= 1'b0;
        b_active        <= 1'b0;
      end

      // Accept into the first free slot
      if (op_take) begin
        if (!a_valid || do_second) begin
          a_valid  <= 1'b1;
          a_write  <= op_write;
          a_bank   <= op_bank;
          a_row    <= op_row;
          a_column <= op_column;
          a_id     <= op_id;
          a_active <= 1'b0;
          a_first  <= 1'b0;
        end else begin
          b_valid  <= 1'b1;
          b_write  <= op_write;
          b_bank   <= op_bank;
          b_row    <= op_row;
          b_column <= op_column;
          b_id     <= op_id;
          b_active <= 1'b0;
        end
      end
    end
  end

  // Bank timers. A bank is ready when it is closed and its timer reads zero
  // in the next cycle, unless a command of this cycle reloads it. Every
  // timer counts down without a clock enable. With one, the constant loads
  // became a synchronous reset gated by the count test, which put that test
  // in front of LSR.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_open  <= '0;
      bank_ready <= '1;
      for (int b = 0; b < 4; b++) bank_timer[b] <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_timer[b] <= bank_timer[b] - 5'(bank_timer[b] != '0);
        bank_ready[b] <= !bank_open[b] && bank_timer[b] <= 5'd2;

        if (do_act && act_bank_hot[b]) begin
          bank_open[b]  <= 1'b1;
          bank_timer[b] <= 5'(T_RC - 1);
          bank_ready[b] <= 1'b0;
        end
        if (second_bank_hot[b]) begin
          bank_open[b]  <= 1'b0;
          bank_timer[b] <= a_write ? 5'(WR_TO_ACT) : 5'(RD_TO_ACT);
          bank_ready[b] <= 1'b0;
        end
      end
    end
  end

  // Bus timers
  always_ff @(posedge clk) begin
    if (rst) begin
      rrd_timer           <= '0;
      global_timer        <= '0;
      read_col_timer      <= '0;
      write_col_timer     <= '0;
      rrd_zero_next       <= 1'b1;
      global_zero_next    <= 1'b1;
      read_col_zero_next  <= 1'b1;
      write_col_zero_next <= 1'b1;
    end else begin
      rrd_timer <= rrd_timer - 3'(rrd_timer != '0);
      global_timer <= global_timer - 5'(global_timer != '0);
      read_col_timer <= read_col_timer - 5'(read_col_timer != '0);
      write_col_timer <= write_col_timer - 5'(write_col_timer != '0);
      rrd_zero_next       <= rrd_timer <= 3'd2;
      global_zero_next    <= global_timer <= 5'd2;
      read_col_zero_next  <= read_col_timer <= 5'd2;
      write_col_zero_next <= write_col_timer <= 5'd2;

      if (do_act) begin
        rrd_timer     <= 3'(T_RRD - 1);
        rrd_zero_next <= T_RRD <= 2;
      end
      if (do_second) begin
        read_col_timer      <= 5'd7;
        read_col_zero_next  <= 1'b0;
        write_col_timer     <= a_write ? 5'd7 : 5'(RD_TO_WRITE);
        write_col_zero_next <= 1'b0;
      end
      if (do_refresh) begin
        global_timer     <= 5'(T_RFC - 1);
        global_zero_next <= T_RFC <= 2;
      end
    end
  end

  // Refresh interval and debt, the interval's end registered before use
  always_ff @(posedge clk) begin
    if (rst) begin
      refi_count   <= '0;
      refresh_tick <= 1'b0;
      refresh_debt <= '0;
      refreshing   <= 1'b0;
    end else if (running) begin
      refresh_tick <= refi_count == ($bits(refi_count))'(T_REFI - 1);
      if (refi_count == ($bits(refi_count))'(T_REFI - 1)) begin
        refi_count <= '0;
      end else begin
        refi_count <= refi_count + 1'b1;
      end
      refresh_debt <= refresh_debt + 4'(refresh_tick) - 4'(do_refresh);
      if (refresh_debt >= 4'(REFRESH_BATCH)) begin
        refreshing <= 1'b1;
      end else if (refresh_debt == 4'd1 && do_refresh) begin
        refreshing <= 1'b0;
      end
    end
  end

  // Write burst data
  always_ff @(posedge clk) begin
    if (rst) begin
      wburst_active <= 1'b0;
      wburst_beat   <= '0;
      wburst_id     <= '0;
      wr_done       <= 1'b0;
      wr_done_id    <= '0;
    end else begin
      wr_done <= 1'b0;
      if (wburst_active && wburst_beat == 4'd15) begin
        wburst_active <= 1'b0;
        wr_done       <= 1'b1;
        wr_done_id    <= wburst_id;
      end
      if (wburst_active) wburst_beat <= wburst_beat + 1'b1;
      if (do_first && a_write) begin
        wburst_active <= 1'b1;
        wburst_beat   <= 4'd0;
        wburst_id     <= a_id;
      end
    end
  end

  // Read beat tags, delayed to meet the data. A read leaves the I/O cells
  // three cycles after it is chosen, its first word leaves the SDRAM tAC after
  // the SDRAM's edge CL - 1 later, and the 198 degree clock lag plus the board
  // puts that word into the input cells a further two edges on (I/O timing
  // budget, SDRAM at 120 MHz). The tags follow it by READ_LATENCY + 1 cycles.
  localparam int TAG_DELAY = READ_LATENCY - 1;
  typedef struct packed {
    logic               valid;
    logic [ID_BITS-1:0] id;
    logic [3:0]         beat;
  } beat_tag_t;

  beat_tag_t tag_pipe [TAG_DELAY];
  beat_tag_t tag_out;

  assign tag_out = tag_pipe[TAG_DELAY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      rgen_active <= 1'b0;
      rgen_beat   <= '0;
      rgen_id     <= '0;
      for (int i = 0; i < TAG_DELAY; i++) tag_pipe[i] <= '0;
    end else begin
      if (do_first && !a_write) begin
        rgen_active <= 1'b1;
        rgen_beat   <= '0;
        rgen_id     <= a_id;
      end else if (rgen_active) begin
        rgen_beat <= rgen_beat + 1'b1;
        if (rgen_beat == 4'd15) rgen_active <= 1'b0;
      end
      tag_pipe[0] <= {rgen_active, rgen_id, rgen_beat};
      for (int i = 1; i < TAG_DELAY; i++) tag_pipe[i] <= tag_pipe[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_id    <= '0;
      rd_beat  <= '0;
      rd_data  <= '0;
    end else begin
      rd_valid <= tag_out.valid;
      rd_id    <= tag_out.id;
      rd_beat  <= tag_out.beat;
      rd_data  <= sd_dq_in;
    end
  end

  // Command register, then a second stage that meets the write data. The
  // data is read from registered burst state, which keeps the command
  // choice off the line buffer path. sd_cs_n powers up deselected so that
  // the pins never show a mode register load before the first clock edge.
  logic [8:0]  column_address;
  logic        command_cs_n;
  logic [2:0]  command;
  logic [1:0]  command_ba;
  logic [12:0] command_addr;
  assign column_address = {a_column, do_second, 3'b000};

  always_ff @(posedge clk) begin
    if (rst) begin
      command_cs_n <= 1'b1;
      command      <= CMD_NOP;
      command_ba   <= '0;
      command_addr <= '0;
    end else begin
      command_cs_n <= init_state == INIT_POWER;
      command      <= CMD_NOP;

      unique case (init_state)
        INIT_PRECHARGE: begin
          command <= CMD_PRECHARGE;
          command_addr <= 13'h0400;
        end
        INIT_REFRESH: if (init_count == '0 && init_refreshes != 4'(INIT_REFRESHES)) begin
          command <= CMD_REFRESH;
        end
        INIT_MODE: begin
          command <= CMD_MODE;
          command_ba <= 2'b00;
          command_addr <= MODE_WORD;
        end
        default: ;
      endcase

      if (do_act) begin
        command <= CMD_ACTIVE;
        command_ba <= act_bank;
        command_addr <= 13'(act_row);
      end
      if (do_first || do_second) begin
        command <= a_write ? CMD_WRITE : CMD_READ;
        command_ba <= a_bank;
        command_addr <= {2'b00, do_second, 1'b0, column_address};
      end
      if (do_refresh) command <= CMD_REFRESH;

    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sd_cke    <= 1'b1;
      sd_cs_n   <= 1'b1;
      {sd_ras_n, sd_cas_n, sd_we_n} <= CMD_NOP;
      sd_ba     <= '0;
      sd_addr   <= '0;
      sd_dqm    <= '1;
      sd_dq_out <= '0;
      sd_dq_oe  <= 1'b0;
    end else begin
      sd_cke    <= 1'b1;
      sd_cs_n   <= command_cs_n;
      {sd_ras_n, sd_cas_n, sd_we_n} <= command;
      sd_ba     <= command_ba;
      sd_addr   <= command_addr;
      sd_dq_oe  <= wburst_active;
      sd_dq_out <= wr_data;
      sd_dqm    <= wburst_active ? wr_dqm : 4'b0000;
    end
  end

endmodule

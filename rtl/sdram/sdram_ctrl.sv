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
  logic                a_rcd_zero;
  logic                a_first;
  logic [2:0]          a_second_wait;
  logic                a_second_zero;

  // Bank and bus timers
  logic [3:0] bank_open;
  // Each timer keeps a registered flag that it has run out, so that the
  // command choice compares no counter
  logic [4:0] bank_timer [4];
  logic [3:0] bank_zero;
  logic [2:0] rrd_timer;
  logic       rrd_zero;
  logic [4:0] global_timer;
  logic       global_zero;
  logic [4:0] read_col_timer;
  logic       read_col_zero;
  logic [4:0] write_col_timer;
  logic       write_col_zero;

  // Refresh
  logic [$clog2(T_REFI)-1:0] refi_count;
  logic [3:0] refresh_debt;
  logic       refreshing;

  // Bursts in progress
  logic               wburst_active;
  logic [3:0]         wburst_beat;
  logic [ID_BITS-1:0] wburst_id;
  logic               rgen_active;
  logic [3:0]         rgen_beat;
  logic [ID_BITS-1:0] rgen_id;

  // Decide this cycle's command
  logic act_target_b;
  logic act_bank_ok;
  logic [1:0] act_bank;
  logic issue_second, issue_first, issue_act, issue_refresh;
  logic any_bank_busy;

  always_comb begin
    any_bank_busy = |bank_open;
    for (int b = 0; b < 4; b++) begin
      if (!bank_zero[b]) any_bank_busy = 1'b1;
    end
  end

  // The slot to activate is chosen from last cycle's state, so that the bank
  // multiplexer settles early. A stale choice only delays an activate.
  logic target_b;

  always_ff @(posedge clk) begin
    if (rst) target_b <= 1'b0;
    else     target_b <= a_valid && a_active && b_valid && !b_active;
  end

  assign act_target_b = target_b && a_valid && a_active && b_valid && !b_active;
  assign act_bank     = target_b ? b_bank : a_bank;
  assign act_bank_ok  = !bank_open[act_bank] && bank_zero[act_bank];

  // The column commands of slot a exclude each other, and an activate for
  // slot a excludes both, so only an activate for slot b yields to them
  logic running;
  logic second_due;
  logic first_due;
  logic act_due;

  assign running    = init_state == INIT_DONE;
  assign second_due = a_valid && a_first && a_second_zero;
  assign first_due  = a_valid && a_active && !a_first && a_rcd_zero &&
                      (a_write ? write_col_zero : read_col_zero);
  assign act_due    = (target_b ? act_target_b : a_valid && !a_active) && act_bank_ok && rrd_zero && global_zero;

  assign issue_second  = running && second_due;
  assign issue_first   = running && first_due;
  assign issue_act     = running && act_due && !(act_target_b && (second_due || first_due));
  assign issue_refresh = running && refreshing && refresh_debt != '0 && !a_valid && !b_valid &&
                         !any_bank_busy && global_zero;

  // Take a new operation while slot b is free
  assign op_take    = op_valid && init_state == INIT_DONE && !refreshing && !b_valid;
  assign last_valid = a_valid || b_valid;
  assign last_bank  = b_valid ? b_bank : a_bank;
  assign ready      = init_state == INIT_DONE;

  // Write data address, one cycle ahead of the command register
  assign wr_id   = wburst_id;
  assign wr_beat = wburst_beat;

  // Initialisation sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      init_state     <= INIT_POWER;
      init_count     <= powered ? ($bits(init_count))'(RESTART_WAIT) : ($bits(init_count))'(INIT_WAIT);
      init_refreshes <= '0;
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
        INIT_SETTLE: if (init_count == '0) init_state <= INIT_DONE;
        INIT_DONE: ;
        default: init_state <= INIT_POWER;
      endcase
    end
  end

  // Slots
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      a_active <= 1'b0;
      b_active <= 1'b0;
      a_first <= 1'b0;
      a_rcd <= '0;
      b_rcd <= '0;
      a_rcd_zero <= 1'b1;
      a_second_wait <= '0;
      a_second_zero <= 1'b1;
    end else begin
      if (a_rcd != '0) a_rcd <= a_rcd - 1'b1;
      if (b_rcd != '0) b_rcd <= b_rcd - 1'b1;
      if (a_second_wait != '0) a_second_wait <= a_second_wait - 1'b1;
      a_rcd_zero    <= a_rcd <= 3'd1;
      a_second_zero <= a_second_wait <= 3'd1;

      // Activate and first column command
      if (issue_act && !act_target_b) begin
        a_active   <= 1'b1;
        a_rcd      <= 3'(T_RCD - 1);
        a_rcd_zero <= T_RCD <= 1;
      end
      if (issue_act && act_target_b) begin
        b_active   <= 1'b1;
        b_rcd      <= 3'(T_RCD - 1);
      end
      if (issue_first) begin
        a_first       <= 1'b1;
        a_second_wait <= 3'd7;
        a_second_zero <= 1'b0;
      end

      // Retire slot a after its second column command
      if (issue_second) begin
        a_valid  <= b_valid;
        a_write  <= b_write;
        a_bank   <= b_bank;
        a_row    <= b_row;
        a_column <= b_column;
        a_id     <= b_id;
        a_active <= b_active;
        a_rcd      <= (b_rcd != '0) ? b_rcd - 1'b1 : '0;
        a_rcd_zero <= b_rcd <= 3'd1;
        a_first  <= 1'b0;
        b_valid  <= 1'b0;
        b_active <= 1'b0;
      end

      // Accept into the first free slot
      if (op_take) begin
        if (!a_valid) begin
          a_valid  <= 1'b1;
          a_write  <= op_write;
          a_bank   <= op_bank;
          a_row    <= op_row;
          a_column <= op_column;
          a_id     <= op_id;
          a_active <= 1'b0;
          a_first  <= 1'b0;
        end else if (issue_second) begin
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

  // Timers
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_open       <= '0;
      rrd_timer       <= '0;
      global_timer    <= '0;
      read_col_timer  <= '0;
      write_col_timer <= '0;
      bank_zero       <= '1;
      rrd_zero        <= 1'b1;
      global_zero     <= 1'b1;
      read_col_zero   <= 1'b1;
      write_col_zero  <= 1'b1;
      for (int b = 0; b < 4; b++) bank_timer[b] <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (bank_timer[b] != '0) bank_timer[b] <= bank_timer[b] - 1'b1;
        bank_zero[b] <= bank_timer[b] <= 5'd1;
      end
      if (rrd_timer != '0) rrd_timer <= rrd_timer - 1'b1;
      if (global_timer != '0) global_timer <= global_timer - 1'b1;
      if (read_col_timer != '0) read_col_timer <= read_col_timer - 1'b1;
      if (write_col_timer != '0) write_col_timer <= write_col_timer - 1'b1;
      rrd_zero       <= rrd_timer <= 3'd1;
      global_zero    <= global_timer <= 5'd1;
      read_col_zero  <= read_col_timer <= 5'd1;
      write_col_zero <= write_col_timer <= 5'd1;

      if (issue_act) begin
        bank_open[act_bank]  <= 1'b1;
        bank_timer[act_bank] <= 5'(T_RC - 1);
        bank_zero[act_bank]  <= T_RC <= 1;
        rrd_timer            <= 3'(T_RRD - 1);
        rrd_zero             <= T_RRD <= 1;
      end
      if (issue_second) begin
        bank_open[a_bank]  <= 1'b0;
        bank_timer[a_bank] <= a_write ? 5'(WR_TO_ACT) : 5'(RD_TO_ACT);
        bank_zero[a_bank]  <= 1'b0;
        read_col_timer     <= 5'd7;
        read_col_zero      <= 1'b0;
        write_col_timer    <= a_write ? 5'd7 : 5'(RD_TO_WRITE);
        write_col_zero     <= 1'b0;
      end
      if (issue_refresh) begin
        global_timer <= 5'(T_RFC - 1);
        global_zero  <= T_RFC <= 1;
      end
    end
  end

  // Refresh interval and debt
  always_ff @(posedge clk) begin
    if (rst) begin
      refi_count   <= '0;
      refresh_debt <= '0;
      refreshing   <= 1'b0;
    end else if (init_state == INIT_DONE) begin
      if (refi_count == ($bits(refi_count))'(T_REFI - 1)) begin
        refi_count <= '0;
      end else begin
        refi_count <= refi_count + 1'b1;
      end
      refresh_debt <= refresh_debt + 4'(refi_count == ($bits(refi_count))'(T_REFI - 1))
                                   - 4'(issue_refresh);
      if (refresh_debt >= 4'(REFRESH_BATCH)) begin
        refreshing <= 1'b1;
      end else if (refresh_debt == 4'd1 && issue_refresh) begin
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
      if (issue_first && a_write) begin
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
      if (issue_first && !a_write) begin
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
  assign column_address = {a_column, issue_second, 3'b000};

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

      if (issue_act) begin
        command <= CMD_ACTIVE;
        command_ba <= act_bank;
        command_addr <= 13'(act_target_b ? b_row : a_row);
      end
      if (issue_first || issue_second) begin
        command <= a_write ? CMD_WRITE : CMD_READ;
        command_ba <= a_bank;
        command_addr <= {2'b00, issue_second, 1'b0, column_address};
      end
      if (issue_refresh) command <= CMD_REFRESH;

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

// Gigabit transmit MAC

module mac_tx (
  input  logic       clk,
  input  logic       rst,

  // frame without preamble and FCS
  input  logic       tx_valid,
  output logic       tx_ready,
  input  logic [7:0] tx_data,
  input  logic       tx_last,

  output logic [7:0] data,
  output logic       en,
  output logic       er
);

  import crc32_pkg::*;

  typedef enum logic [2:0] {S_IDLE, S_PREAMBLE, S_DATA, S_PAD, S_FCS, S_GAP} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [3:0]  count;
  logic [6:0]  length;

  // The transport is reset with this MAC, so ready needs no reset term
  assign tx_ready = state == S_DATA;
  assign er       = 1'b0;

  // Register the reset next to its loads
  (* keep *) logic reset;

  (* keep *) always_ff @(posedge clk) reset <= rst;

  always_ff @(posedge clk) begin
    if (reset) begin
      state  <= S_IDLE;
      crc    <= CRC32_INIT;
      count  <= '0;
      length <= '0;
      data   <= '0;
      en     <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          en <= 1'b0;
          if (tx_valid) begin
            state <= S_PREAMBLE;
            count <= '0;
          end
        end

        S_PREAMBLE: begin
          en    <= 1'b1;
          data  <= (count == 4'd7) ? 8'hD5 : 8'h55;
          count <= count + 1'b1;
          if (count == 4'd7) begin
            state  <= S_DATA;
            crc    <= CRC32_INIT;
            length <= '0;
          end
        end

        S_DATA: begin
          // Pipeline rule: the transport keeps tx_valid high through a frame
          data <= tx_data;
          crc  <= crc32_next(crc, tx_data);
          if (length != 7'd60) length <= length + 1'b1;
          if (tx_last) begin
            count <= '0;
            state <= (length >= 7'd59) ? S_FCS : S_PAD;
          end
        end

        S_PAD: begin
          data   <= 8'h00;
          crc    <= crc32_next(crc, 8'h00);
          length <= length + 1'b1;
          if (length == 7'd59) state <= S_FCS;
        end

        S_FCS: begin
          data  <= ~crc[8*count[1:0] +: 8];
          count <= count + 1'b1;
          if (count == 4'd3) begin
            state <= S_GAP;
            count <= '0;
          end
        end

        default: begin
          en    <= 1'b0;
          count <= count + 1'b1;
          if (count == 4'd11) state <= S_IDLE;
        end
      endcase
    end
  end

endmodule

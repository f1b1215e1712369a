// Page buffer of the Viterbi decoder with its CRC check and message and HAS page readout.
module ndec_vit_page (
  input  logic        clk,
  input  logic        buffer_clk,      // gated clock, runs while a page is decoded
  input  logic        rst_n,
  input  logic [1:0]  page_type,
  input  logic [5:0]  page_channel,
  input  logic        bit_valid,
  input  logic [8:0]  bit_index,
  input  logic        bit_value,
  input  logic        bit_last,
  output logic        msg_valid,
  input  logic        msg_ready,
  output logic [31:0] msg_data,
  output logic        msg_last,
  output logic        has_valid,
  input  logic        has_ready,
  output logic [31:0] has_data,
  output logic        has_last,
  output logic        busy
);

  localparam logic [1:0] TYPE_INAV = 2'd0;
  localparam logic [1:0] TYPE_FNAV = 2'd1;
  localparam logic [1:0] TYPE_E6B  = 2'd2;
  localparam logic [3:0] HAS_LAST_WORD = 4'd13;

  // PAGE SHAPE
  logic [7:0]  crc_last_pair;   // pairs of covered and CRC bits, less one
  logic [3:0]  last_word;
  logic [31:0] last_word_mask;
  logic        has_page;

  always_comb begin
    case (page_type)
      TYPE_INAV: begin
        crc_last_pair  = 8'd109;
        last_word      = 4'd7;
        last_word_mask = 32'hF000_0000;
      end
      TYPE_FNAV: begin
        crc_last_pair  = 8'd118;
        last_word      = 4'd7;
        last_word_mask = 32'hFFFC_0000;
      end
      default: begin
        crc_last_pair  = 8'd242;
        last_word      = 4'd15;
        last_word_mask = 32'hFC00_0000;
      end
    endcase
  end

  // BUFFER WRITE
  // Bit i of the page sits in word i / 32 at bit 31 - i % 32.
  logic [31:0] buffer [16];
  logic [15:0] word_select;
  logic [31:0] position_select;

  assign word_select     = 16'(bit_valid) << bit_index[8:5];
  assign position_select = 32'h8000_0000 >> bit_index[4:0];

  for (genvar word = 0; word < 16; word++) begin : g_word
    for (genvar position = 0; position < 32; position++) begin : g_bit
      always_ff @(posedge buffer_clk) begin
        if (word_select[word] && position_select[position]) begin
          buffer[word][position] <= bit_value;
        end
      end
    end
  end

  // BUFFER READ
  logic [3:0]  read_word;
  logic [3:0]  has_word;
  logic [3:0]  has_next_word;
  logic [31:0] payload_word;
  logic [31:0] has_word_data;

  assign payload_word  = buffer[read_word] & ((read_word == last_word) ? last_word_mask : 32'hFFFF_FFFF);
  assign has_next_word = has_word + 4'd1;
  assign has_word_data = {buffer[has_word][17:0], buffer[has_next_word][31:18]};

  // SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    CRC_LOAD,
    CRC_RUN,
    CRC_DONE,
    OFFER
  } phase_t;

  phase_t      phase;
  logic [7:0]  pair_count;
  logic [31:0] crc_shift;
  logic [23:0] crc;
  logic        crc_ok;
  logic [31:0] header;

  assign crc_ok = (crc == 24'd0);
  // channel, type, crc_ok, converged, source, iterations, tag, reserved, words
  assign header = {page_channel, page_type, crc_ok, 1'b0, 2'd0, 4'd0, 8'd0, 3'd0, 5'(last_word) + 5'd1};
  assign has_page = (page_type == TYPE_E6B) && crc_ok;
  assign busy = (phase != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= IDLE;
      pair_count <= '0;
      read_word  <= '0;
      has_word   <= '0;
      msg_valid  <= 1'b0;
      msg_last   <= 1'b0;
      has_valid  <= 1'b0;
      has_last   <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (bit_valid && bit_last) begin
            phase <= CRC_LOAD;
          end
          read_word <= '0;
        end

        CRC_LOAD: begin
          read_word  <= read_word + 4'd1;
          has_word   <= '0;
          pair_count <= '0;
          phase      <= CRC_RUN;
        end

        CRC_RUN: begin
          if (pair_count[3:0] == 4'd15) begin
            read_word <= read_word + 4'd1;
          end
          pair_count <= pair_count + 8'd1;
          if (pair_count == crc_last_pair) begin
            phase <= CRC_DONE;
          end
        end

        CRC_DONE: begin
          read_word <= '0;
          has_word  <= has_next_word;
          msg_valid <= 1'b1;
          msg_last  <= 1'b0;
          has_valid <= has_page;
          has_last  <= 1'b0;
          phase     <= OFFER;
        end

        OFFER: begin
          if (msg_valid && msg_ready) begin
            if (msg_last) begin
              msg_valid <= 1'b0;
            end else begin
              msg_last  <= (read_word == last_word);
              read_word <= read_word + 4'd1;
            end
          end
          if (has_valid && has_ready) begin
            if (has_last) begin
              has_valid <= 1'b0;
            end else begin
              has_last <= (has_word == HAS_LAST_WORD);
              has_word <= has_next_word;
            end
          end
          if (!msg_valid && !has_valid) begin
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // CRC
  // Two bits a cycle from a shift register that takes one buffer word every 16 cycles.
  always_ff @(posedge clk) begin
    if (phase == CRC_LOAD || (phase == CRC_RUN && pair_count[3:0] == 4'd15)) begin
      crc_shift <= buffer[read_word];
    end else begin
      crc_shift <= {crc_shift[29:0], 2'b00};
    end
  end

  ndec_crc24q #(
    .WIDTH (2)
  ) u_crc (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (phase == CRC_LOAD),
    .valid (phase == CRC_RUN),
    .bits  (crc_shift[31:30]),
    .crc   (crc)
  );

  // OUTPUT WORDS
  always_ff @(posedge clk) begin
    if (phase == CRC_DONE) begin
      msg_data <= header;
      has_data <= has_word_data;
    end else begin
      if (msg_valid && msg_ready && !msg_last) begin
        msg_data <= payload_word;
      end
      if (has_valid && has_ready && !has_last) begin
        has_data <= has_word_data;
      end
    end
  end

endmodule

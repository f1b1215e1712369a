// Message buffer of the LDPC decoder: hard decisions, CRC-24Q and header.
module ndec_ldpc_message (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [5:0]  channel,
  input  logic [1:0]  rate,
  input  logic [3:0]  iterations,
  input  logic        converged,
  input  logic        column_valid,  // at most every other cycle
  input  logic [15:0] decisions,     // hard decision of element e in bit e
  output logic        busy,
  output logic        msg_valid,
  input  logic        msg_ready,
  output logic [31:0] msg_data,
  output logic        msg_last
);

  localparam logic [1:0] SIGNAL_TYPE = 2'd3;
  localparam logic [1:0] SOURCE = 2'd1;

  logic [31:0] payload [9];
  logic [5:0]  header_channel;
  logic [3:0]  header_iterations;
  logic        header_converged;
  logic        header_crc_ok;
  logic [3:0]  words;
  logic [4:0]  column;
  logic        filling;
  logic        first_half;
  logic        second_half;
  logic        last_column;
  logic        closing;
  logic        full;
  logic [3:0]  word_index;
  logic [15:0] column_bits;
  logic [23:0] crc;

  // COLUMN REGISTER
  // Codeword bit 16c + e is payload bit 16c + e, sent most significant first.
  always_ff @(posedge clk) begin
    if (column_valid) begin
      for (int element = 0; element < 16; element++) begin
        column_bits[15 - element] <= decisions[element];
      end
    end
  end

  // CRC OVER THE INFORMATION BITS
  // Eight bits a cycle keep the CRC loop short, so columns arrive every other cycle.
  ndec_crc24q #(.WIDTH(8)) u_crc (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (start),
    .valid (first_half || second_half),
    .bits  (first_half ? column_bits[15:8] : column_bits[7:0]),
    .crc   (crc)
  );

  // FILL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      first_half <= 1'b0;
      second_half <= 1'b0;
      last_column <= 1'b0;
      closing <= 1'b0;
      full <= 1'b0;
      column <= 5'd0;
      words <= 4'd0;
      header_channel <= 6'd0;
      header_iterations <= 4'd0;
      header_converged <= 1'b0;
      header_crc_ok <= 1'b0;
      word_index <= 4'd0;
    end else begin
      first_half <= column_valid;
      second_half <= first_half;
      closing <= second_half && last_column;
      if (start) begin
        filling <= 1'b1;
        column <= 5'd0;
        last_column <= 1'b0;
        header_channel <= channel;
        header_iterations <= iterations;
        header_converged <= converged;
        case (rate)
          2'd0:    words <= 4'd6;
          2'd1:    words <= 4'd8;
          default: words <= 4'd9;
        endcase
      end else if (first_half) begin
        column <= column + 5'd1;
        last_column <= (column == {words, 1'b0} - 5'd1);
      end
      if (closing) begin
        filling <= 1'b0;
        last_column <= 1'b0;
        header_crc_ok <= (crc == 24'd0);
        full <= 1'b1;
        word_index <= 4'd0;
      end else if (msg_valid && msg_ready) begin
        if (msg_last) begin
          full <= 1'b0;
        end else begin
          word_index <= word_index + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_half) begin
      if (column[0]) begin
        payload[column[4:1]][15:0] <= column_bits;
      end else begin
        payload[column[4:1]][31:16] <= column_bits;
      end
    end
  end

  // OUTPUT
  assign busy = filling || full;
  assign msg_valid = full;
  assign msg_last = (word_index == words);

  always_comb begin
    if (word_index == 4'd0) begin
      msg_data = {header_channel, SIGNAL_TYPE, header_crc_ok, header_converged, SOURCE, header_iterations,
                  8'd0, 3'd0, 1'b0, words};
    end else begin
      msg_data = payload[word_index - 4'd1];
    end
  end

endmodule

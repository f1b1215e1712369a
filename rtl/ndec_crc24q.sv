// CRC-24Q register that takes WIDTH bits a cycle, first bit in the top position.
module ndec_crc24q #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             valid,
  input  logic [WIDTH-1:0] bits,
  output logic [23:0]      crc
);

  localparam logic [23:0] POLY = 24'h864CFB;

  logic [23:0] next_crc;

  always_comb begin
    next_crc = crc;
    for (int index = WIDTH - 1; index >= 0; index--) begin
      if (next_crc[23] ^ bits[index]) begin
        next_crc = {next_crc[22:0], 1'b0} ^ POLY;
      end else begin
        next_crc = {next_crc[22:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
    end else if (clear) begin
      crc <= '0;
    end else if (valid) begin
      crc <= next_crc;
    end
  end

endmodule

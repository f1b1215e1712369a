// Message arbiter, output FIFO and AXI4-Stream master.
module ndec_out (
  input  logic        clk,
  input  logic        rst_n,

  // SOURCES (0 Viterbi, 1 LDPC, 2 GF engine)
  input  logic [2:0]  src_valid,
  output logic [2:0]  src_ready,
  input  logic [95:0] src_data,
  input  logic [2:0]  src_last,

  // MESSAGE STREAM
  output logic [31:0] msg_tdata,
  output logic        msg_tlast,
  output logic        msg_tvalid,
  input  logic        msg_tready
);

  localparam int DEPTH = 16;

  function automatic logic [1:0] next_source(input logic [1:0] source);
    return (source == 2'd2) ? 2'd0 : source + 2'd1;
  endfunction

  // ARBITER
  logic        granted;
  logic [1:0]  grant;
  logic [1:0]  first_choice;                  // source with priority at the next boundary
  logic [1:0]  second_choice;
  logic [1:0]  third_choice;
  logic [1:0]  choice;
  logic        room;
  logic        take;
  logic [31:0] take_data;
  logic        take_last;

  assign second_choice = next_source(first_choice);
  assign third_choice  = next_source(second_choice);

  always_comb begin
    if (src_valid[first_choice]) begin
      choice = first_choice;
    end else if (src_valid[second_choice]) begin
      choice = second_choice;
    end else begin
      choice = third_choice;
    end
  end

  // A grant lasts to the source's last word, so messages never interleave.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted      <= 1'b0;
      grant        <= '0;
      first_choice <= '0;
    end else begin
      if (take && take_last) begin
        granted      <= 1'b0;
        first_choice <= next_source(grant);
      end else if (!granted && src_valid != 3'd0) begin
        granted <= 1'b1;
        grant   <= choice;
      end
    end
  end

  for (genvar source = 0; source < 3; source++) begin : g_ready
    assign src_ready[source] = granted & (grant == 2'(source)) & room;
  end

  assign take      = granted & src_valid[grant] & room;
  assign take_data = src_data[32 * grant +: 32];
  assign take_last = src_last[grant];

  // FIFO
  logic [32:0] memory [DEPTH];                // {last, data}
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic        load;

  assign room = ~count[4];
  assign load = (count != 5'd0) & (~msg_tvalid | msg_tready);

  always_ff @(posedge clk) begin
    if (take) begin
      memory[write_pointer] <= {take_last, take_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (take) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + {4'd0, take} - {4'd0, load};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msg_tvalid <= 1'b0;
      msg_tlast  <= 1'b0;
      msg_tdata  <= '0;
    end else begin
      if (load) begin
        msg_tvalid             <= 1'b1;
        {msg_tlast, msg_tdata} <= memory[read_pointer];
      end else if (msg_tready) begin
        msg_tvalid <= 1'b0;
      end
    end
  end

endmodule

// Symbol input port and asynchronous beat FIFO from sym_clk to core_clk.
module ndec_sym_in (
  input  logic        sym_clk,
  input  logic        sym_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // SYMBOL STREAM
  input  logic [31:0] sym_tdata,
  input  logic [7:0]  sym_tuser,
  input  logic        sym_tlast,
  input  logic        sym_tvalid,
  output logic        sym_tready,

  // CORE SIDE
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [31:0] beat_data,
  output logic [7:0]  beat_user,
  output logic        beat_last
);

  localparam int DEPTH = 16;
  localparam int WORD_BITS = 41;

  function automatic logic [4:0] to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // POINTERS
  logic [4:0] write_pointer;
  logic [4:0] write_pointer_gray;
  logic [4:0] write_pointer_sync;             // Gray, in the core domain
  logic [4:0] write_pointer_late;             // Gray, one stage after the synchronizer
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_gray;
  logic [4:0] read_pointer_sync;              // Gray, in the sym domain
  logic       core_alive;                     // core half out of reset
  logic       core_alive_sync;
  logic       sym_alive;                      // sym half out of reset
  logic       sym_alive_sync;
  logic       load;

  // FIFO WORDS
  // Written on sym_clk and read on core_clk only behind the synchronized write pointer.
  logic [WORD_BITS-1:0] memory [DEPTH];

  // SYMBOL SIDE
  logic                 accept;
  logic                 hold_valid;
  logic [WORD_BITS-1:0] hold_word;
  logic [4:0]           held_words;
  logic                 tready_next;

  assign accept = sym_tvalid & sym_tready;

  always_ff @(posedge sym_clk or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      sym_alive <= 1'b0;
    end else begin
      sym_alive <= 1'b1;
    end
  end

  // The core half can leave reset after this half, so sym_tready also waits
  // for the core half's alive flag.
  ndec_sync #(.WIDTH(1)) u_core_alive_sync (
    .clk   (sym_clk),
    .rst_n (sym_rst_n),
    .d     (core_alive),
    .q     (core_alive_sync)
  );

  ndec_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk   (sym_clk),
    .rst_n (sym_rst_n),
    .d     (read_pointer_gray),
    .q     (read_pointer_sync)
  );

  // Pin register
  always_ff @(posedge sym_clk) begin
    if (accept) begin
      hold_word <= {sym_tlast, sym_tuser, sym_tdata};
    end
  end

  always_ff @(posedge sym_clk) begin
    if (hold_valid) begin
      memory[write_pointer[3:0]] <= hold_word;
    end
  end

  // Room check
  // Words in the FIFO or the pin register after this edge, counted against
  // an older read pointer, so the count can only be too high.
  assign held_words = write_pointer + {4'd0, hold_valid} - from_gray(read_pointer_sync);

  always_comb begin
    if (accept) begin
      tready_next = core_alive_sync & (held_words <= 5'd14);
    end else begin
      tready_next = core_alive_sync & (held_words <= 5'd15);
    end
  end

  always_ff @(posedge sym_clk or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      sym_tready         <= 1'b0;
      hold_valid         <= 1'b0;
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else begin
      sym_tready <= tready_next;
      hold_valid <= accept;
      if (hold_valid) begin
        write_pointer      <= write_pointer + 5'd1;
        write_pointer_gray <= to_gray(write_pointer + 5'd1);
      end
    end
  end

  // CORE SIDE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  ndec_sync #(.WIDTH(1)) u_sym_alive_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (sym_alive),
    .q     (sym_alive_sync)
  );

  ndec_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_pointer_gray),
    .q     (write_pointer_sync)
  );

  // When the sym half enters reset first, its write pointer jumps back by
  // more than one Gray step. The pointer takes one stage more than the alive
  // flag, so reads have stopped before a torn pointer value can be used.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer_late <= '0;
    end else begin
      write_pointer_late <= write_pointer_sync;
    end
  end

  assign load = sym_alive_sync & (write_pointer_late != read_pointer_gray) & (~beat_valid | beat_ready);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_valid        <= 1'b0;
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else begin
      if (load) begin
        beat_valid        <= 1'b1;
        read_pointer      <= read_pointer + 5'd1;
        read_pointer_gray <= to_gray(read_pointer + 5'd1);
      end else if (beat_ready) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // Qualified read of the FIFO word
  always_ff @(posedge core_clk) begin
    if (load) begin
      {beat_last, beat_user, beat_data} <= memory[read_pointer[3:0]];
    end
  end

endmodule

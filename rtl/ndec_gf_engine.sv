// GF(256) engine that applies one decoding-matrix row to the 32 stored HAS pages.
module ndec_gf_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // RUN CONTROL
  input  logic         start,
  input  logic [7:0]   tag,
  input  logic [255:0] coef,             // slot s at [8s+7:8s]
  output logic         busy,
  output logic         done_event,

  // STORE READ PORT
  output logic         rd_en,
  output logic [8:0]   rd_addr,
  input  logic [31:0]  rd_data,

  // MESSAGE
  output logic         msg_valid,
  input  logic         msg_ready,
  output logic [31:0]  msg_data,
  output logic         msg_last
);

  localparam int          SLOTS     = 32;
  localparam int          WORDS     = 14;
  localparam logic [8:0]  GF_POLY   = 9'h11D;
  localparam logic [15:0] HEADER_TOP   = 16'h02A0;  // channel 0, type 2, crc_ok, source 2
  localparam logic [7:0]  HEADER_WORDS = 8'd14;

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        product[i + j] = product[i + j] ^ (a[i] & b[j]);
      end
    end
    for (int k = 14; k >= 8; k--) begin
      product[k -: 9] = product[k -: 9] ^ ({9{product[k]}} & GF_POLY);
    end
    return product[7:0];
  endfunction

  // RUN STATE
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN,
    DRAIN
  } state_t;

  state_t     state;
  logic [4:0] slot;
  logic [3:0] word;
  logic [7:0] run_tag;
  logic [3:0] buffer_count;
  logic       launch;
  logic       issue_last;
  logic       push_word;
  logic       push;
  logic       pop;
  logic       final_push;

  logic       s1_valid;
  logic [4:0] s1_slot;
  logic       s1_first;
  logic       s1_last;
  logic       s1_final;
  logic       s2_valid;
  logic       s2_first;
  logic       s2_last;
  logic       s2_final;
  logic       s3_valid;
  logic       s3_first;
  logic       s3_last;
  logic       s3_final;

  // A run starts only once the previous message has left the buffer.
  assign launch     = state == WAIT && buffer_count == 4'd0;
  assign issue_last = rd_en && slot == 5'(SLOTS - 1) && word == 4'(WORDS - 1);
  assign push_word  = s3_valid & s3_last;
  assign final_push = push_word & s3_final;
  assign push       = launch | push_word;
  assign pop        = msg_valid & msg_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      busy    <= 1'b0;
      run_tag <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state   <= WAIT;
            busy    <= 1'b1;
            run_tag <= tag;
          end
        end
        WAIT: begin
          if (launch) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (issue_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (final_push) begin
            state <= IDLE;
            busy  <= 1'b0;
          end
        end
      endcase
    end
  end

  // READ ISSUE
  // Slot s word w sits at address 16s + w, and one address is read a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      slot  <= '0;
      word  <= '0;
    end else begin
      if (launch) begin
        rd_en <= 1'b1;
        slot  <= '0;
        word  <= '0;
      end else if (rd_en) begin
        rd_en <= ~issue_last;
        slot  <= slot + 5'd1;
        if (slot == 5'(SLOTS - 1)) begin
          word <= word + 4'd1;
        end
      end
    end
  end

  assign rd_addr = {slot, word};

  // PIPELINE TAGS
  // Issue in cycle t, coefficient in t+1, read data and multiply in t+2,
  // accumulate in t+3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_slot  <= '0;
      s1_first <= 1'b0;
      s1_last  <= 1'b0;
      s1_final <= 1'b0;
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last  <= 1'b0;
      s2_final <= 1'b0;
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_last  <= 1'b0;
      s3_final <= 1'b0;
    end else begin
      s1_valid <= rd_en;
      s1_slot  <= slot;
      s1_first <= slot == 5'd0;
      s1_last  <= slot == 5'(SLOTS - 1);
      s1_final <= issue_last;
      s2_valid <= s1_valid;
      s2_first <= s1_first;
      s2_last  <= s1_last;
      s2_final <= s1_final;
      s3_valid <= s2_valid;
      s3_first <= s2_first;
      s3_last  <= s2_last;
      s3_final <= s2_final;
    end
  end

  // RUN COEFFICIENTS
  // Taken when the start is accepted, because a ctl reset clears the register
  // file's coefficients while the run goes on.
  logic         coef_clk;
  logic [255:0] run_coef;

  ndec_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (state == IDLE && start),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    run_coef <= coef;
  end

  // DATAPATH
  logic        datapath_clk;
  logic [7:0]  slot_coef;
  logic [31:0] product;
  logic [31:0] accumulator;
  logic [31:0] sum;

  ndec_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (s1_valid | s2_valid | s3_valid),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // The accumulator takes the product alone on slot 0, so the values it
  // captures while the pipeline fills are never used.
  always_ff @(posedge datapath_clk) begin
    slot_coef <= run_coef[8 * s1_slot +: 8];
    for (int lane = 0; lane < 4; lane++) begin
      product[8 * lane +: 8] <= gf_multiply(rd_data[8 * lane +: 8], slot_coef);
    end
    accumulator <= sum;
  end

  assign sum = s3_first ? product : accumulator ^ product;

  // MESSAGE BUFFER
  // Header, then the 14 words, shifted in at the top and out at entry 0.
  logic        buffer_clk;
  logic [31:0] buffer [WORDS + 1];
  logic [31:0] push_data;

  ndec_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (push | pop),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  assign push_data = launch ? {HEADER_TOP, run_tag, HEADER_WORDS} : sum;

  always_ff @(posedge buffer_clk) begin
    for (int entry = 0; entry < WORDS; entry++) begin
      buffer[entry] <= buffer[entry + 1];
    end
    buffer[WORDS] <= push_data;
  end

  assign msg_data = buffer[0];
  assign msg_last = buffer_count == 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
      msg_valid    <= 1'b0;
      done_event   <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {3'd0, push} - {3'd0, pop};
      done_event   <= final_push;
      if (final_push) begin
        msg_valid <= 1'b1;
      end else if (pop && msg_last) begin
        msg_valid <= 1'b0;
      end
    end
  end

endmodule

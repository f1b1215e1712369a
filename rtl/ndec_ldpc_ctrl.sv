// Load, layer schedule, write-back, stop decision and output reads of the LDPC decoder.
module ndec_ldpc_ctrl #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               early_stop_en,
  input  logic               sym_valid,
  output logic               sym_ready,
  input  logic               sym_last,
  input  logic [5:0]         sym_channel,
  input  logic [1:0]         sym_rate,
  output logic               gate_enable,
  output logic               load_active,         // write register assembles a column
  output logic               load_shift,          // it takes a symbol pair this cycle
  output logic [3:0]         read_shift,
  output logic               update_valid,
  output logic               update_first,
  output logic               update_last,
  output logic [3:0]         update_position,
  output logic [15:0]        queue_write,
  output logic               check_zero,          // first iteration, R_old is 0
  output logic [3:0]         queue_position,      // queue entry the lanes read ahead of output
  output logic [3:0]         write_shift,
  input  logic [LANES-1:0]   syndrome,
  input  logic [LANES-1:0]   decision_changed,
  output logic               app_read_request,    // request signals are for the next cycle
  output logic [4:0]         app_read_column,
  output logic               app_write_request,
  output logic [4:0]         app_write_column,
  output logic               chk_read_request,
  output logic [6:0]         chk_read_edge,
  output logic               chk_write_request,
  output logic [6:0]         chk_write_edge,
  input  logic               message_busy,
  output logic               message_start,
  output logic [5:0]         message_channel,
  output logic [1:0]         message_rate,
  output logic [3:0]         message_iterations,
  output logic               message_converged,
  output logic               column_valid,        // APP read data holds the next information column
  output logic               busy
);

  localparam int MAX_ITERATIONS = 10;
  localparam int WRITE_DISTANCE = 6;

  typedef enum logic [1:0] {
    STATE_LOAD,
    STATE_SETTLE,
    STATE_DECODE,
    STATE_OUTPUT
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [1:0] rate;
  logic [5:0] channel;

  // LOAD
  logic       load_ready;
  logic       transfer;
  logic [7:0] load_count;
  logic [7:0] load_count_next;
  logic       load_write;
  logic [4:0] load_column;
  logic       restart;

  assign sym_ready = load_ready;
  assign transfer = sym_valid && load_ready;
  assign restart = transfer && (load_count == 8'd0);
  assign load_active = (state == STATE_LOAD);
  assign load_shift = transfer;

  always_comb begin
    load_count_next = load_count;
    if (transfer) begin
      load_count_next = (load_count == 8'd191) ? 8'd0 : load_count + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count <= 8'd0;
      load_write <= 1'b0;
      load_column <= 5'd0;
      rate <= 2'd0;
      channel <= 6'd0;
    end else begin
      load_count <= load_count_next;
      load_write <= transfer && (load_count[2:0] == 3'd7);
      load_column <= load_count[7:3];
      if (restart) begin
        rate <= sym_rate;
        channel <= sym_channel;
      end
    end
  end

  // CODE TABLE FOR THE READ SEQUENCE
  logic [3:0] fetch_layer;
  logic [3:0] fetch_position;
  logic [3:0] code_layers;
  logic [4:0] fetch_degree;
  logic [4:0] fetch_column;
  logic [3:0] fetch_shift;
  logic [6:0] fetch_edge;               // checked against the counted CHK address only

  // CHK addresses are counted, because they run through the code in read order.
  ndec_ldpc_code_rom u_fetch_rom (
    .rate        (rate),
    .layer       (fetch_layer),
    .position    (fetch_position),
    .layers      (code_layers),
    .degree      (fetch_degree),
    .column      (fetch_column),
    .shift       (fetch_shift),
    .chk_address (fetch_edge)
  );

  // SCOREBOARD
  logic       issue;
  logic       layer_first;
  logic       iteration_first;
  logic       layer_start;
  logic       next_ready;
  logic [4:0] next_degree;
  logic       reads_clear;
  logic       writes_done;

  ndec_ldpc_scoreboard u_scoreboard (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (restart),
    .rate           (rate),
    .issue          (issue),
    .issue_column   (fetch_column),
    .issue_distance (fetch_degree + 5'(WRITE_DISTANCE)),
    .layer_start    (layer_start),
    .next_ready     (next_ready),
    .next_degree    (next_degree),
    .reads_clear    (reads_clear),
    .writes_done    (writes_done)
  );

  // READ SEQUENCE DECISION
  // A layer never stalls once started, so every wait is decided here, in the
  // cycle before the first read: the previous layer's reads are done (the fetch
  // is at position 0), the write phases cannot overlap (2 d_prev - d cycles
  // since the previous start), every read follows its column's outstanding
  // write, and a new iteration waits for the last write of the one before.
  logic [5:0] since_start;              // cycles from the last layer start to the next cycle
  logic [4:0] current_degree;
  logic [3:0] iteration;                // iterations started
  logic       first_iteration;
  logic [6:0] read_edge;
  logic       parity_fail;
  logic       decisions_changed;
  logic       spacing_met;
  logic       start_allowed;
  logic       converged;
  logic       finish;
  logic       fetch_last;
  logic       early_stop;               // CTRL.ldpc_early_stop for this codeword

  assign layer_first = (fetch_position == 4'd0);
  assign iteration_first = layer_first && (fetch_layer == 4'd0);
  assign fetch_last = (5'(fetch_position) == fetch_degree - 5'd1);
  assign spacing_met = ({1'b0, since_start} + {2'b00, next_degree}) >= {1'b0, current_degree, 1'b0};
  assign start_allowed = next_ready && reads_clear && spacing_met && (!iteration_first || writes_done);
  assign converged = !parity_fail && !decisions_changed;
  assign finish = iteration_first && (iteration != 4'd0) && writes_done
                  && ((iteration == 4'(MAX_ITERATIONS)) || (early_stop && converged));
  assign issue = (state == STATE_DECODE) && (!layer_first || (start_allowed && !finish));
  assign layer_start = issue && layer_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_layer <= 4'd0;
      fetch_position <= 4'd0;
      since_start <= 6'd63;
      current_degree <= 5'd0;
      iteration <= 4'd0;
      first_iteration <= 1'b1;
      read_edge <= 7'd0;
      early_stop <= 1'b1;
    end else if (state == STATE_SETTLE) begin
      fetch_layer <= 4'd0;
      fetch_position <= 4'd0;
      since_start <= 6'd63;
      current_degree <= 5'd0;
      iteration <= 4'd0;
      first_iteration <= 1'b1;
      early_stop <= early_stop_en;
    end else begin
      if (layer_start) begin
        since_start <= 6'd1;
      end else if (since_start != 6'd63) begin
        since_start <= since_start + 6'd1;
      end
      if (issue) begin
        if (fetch_last) begin
          fetch_position <= 4'd0;
          fetch_layer <= (fetch_layer == code_layers - 4'd1) ? 4'd0 : fetch_layer + 4'd1;
        end else begin
          fetch_position <= fetch_position + 4'd1;
        end
        read_edge <= (iteration_first ? 7'd0 : read_edge) + 7'd1;
      end
      if (layer_start) begin
        current_degree <= fetch_degree;
      end
      if (issue && iteration_first) begin
        iteration <= iteration + 4'd1;
        if (iteration != 4'd0) begin
          first_iteration <= 1'b0;
        end
      end
    end
  end

  // READ PIPELINE TOKENS
  // Stage 0 is the read issue, 1 the macro access, 2 the read rotation and 3 the
  // Q and min update.
  logic       token_valid [4];
  logic       token_first [4];
  logic       token_last [4];
  logic       token_zero [4];           // first iteration
  logic       token_base [4];           // first layer of the code
  logic [3:0] token_position [4];
  logic [3:0] token_shift [4];
  logic [4:0] token_column [4];
  logic       first_iteration_read;
  logic [15:0] queue_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        token_valid[stage] <= 1'b0;
      end
      queue_write <= 16'd0;
    end else begin
      token_valid[0] <= issue;
      for (int stage = 1; stage < 4; stage++) begin
        token_valid[stage] <= token_valid[stage - 1];
      end
      queue_write <= token_valid[2] ? queue_select : 16'd0;
    end
  end

  always_comb begin
    queue_select = 16'd0;
    queue_select[token_position[2]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    token_first[0] <= layer_first;
    token_last[0] <= fetch_last;
    token_zero[0] <= first_iteration_read;
    token_base[0] <= (fetch_layer == 4'd0);
    token_position[0] <= fetch_position;
    token_shift[0] <= fetch_shift;
    token_column[0] <= fetch_column;
    for (int stage = 1; stage < 4; stage++) begin
      token_first[stage] <= token_first[stage - 1];
      token_last[stage] <= token_last[stage - 1];
      token_zero[stage] <= token_zero[stage - 1];
      token_base[stage] <= token_base[stage - 1];
      token_position[stage] <= token_position[stage - 1];
      token_shift[stage] <= token_shift[stage - 1];
      token_column[stage] <= token_column[stage - 1];
    end
  end

  assign first_iteration_read = first_iteration && !(iteration_first && iteration != 4'd0);
  assign read_shift = token_shift[2];
  assign update_valid = token_valid[3];
  assign update_first = token_first[3];
  assign update_last = token_last[3];
  assign update_position = token_position[3];
  assign check_zero = token_zero[2];

  // CHK is read with APP. R_old waits in a register beside the lanes while APP is rotated.
  assign chk_read_request = issue && !first_iteration_read;
  assign chk_read_edge = iteration_first ? 7'd0 : read_edge;

  // WRITE-BACK TABLE
  // Column and shift of each read position, kept for the layer's output phase.
  // Like the Q FIFO it is indexed by position.
  logic [3:0] position_shift [16];
  logic [4:0] position_column [16];

  always_ff @(posedge clk) begin
    if (token_valid[3]) begin
      position_shift[token_position[3]] <= token_shift[3];
      position_column[token_position[3]] <= token_column[3];
    end
  end

  // OUTPUT SEQUENCE
  // A layer's output phase starts in the cycle after its last min update, at
  // d + 3 from its first read, and runs without a gap.
  logic       output_trigger;
  logic       output_active;
  logic [3:0] output_position;
  logic [3:0] output_final;             // position of the layer's last column
  logic [6:0] output_edge;
  logic       output_last;

  assign output_trigger = token_valid[3] && token_last[3];
  assign output_last = (output_position == output_final);

  // The lanes read their queues one cycle ahead of the output position.
  always_ff @(posedge clk) begin
    if (token_valid[2] && token_last[2]) begin
      queue_position <= 4'd0;
    end else begin
      queue_position <= queue_position + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_active <= 1'b0;
      output_position <= 4'd0;
      output_final <= 4'd0;
      output_edge <= 7'd0;
    end else if (state == STATE_SETTLE) begin
      output_active <= 1'b0;
      output_position <= 4'd0;
    end else begin
      if (output_trigger) begin
        output_active <= 1'b1;
        output_position <= 4'd0;
        output_final <= token_position[3];
        output_edge <= token_base[3] ? 7'd0 : output_edge + 7'd1;
      end else if (output_active) begin
        if (output_last) begin
          output_active <= 1'b0;
        end else begin
          output_position <= output_position + 4'd1;
          output_edge <= output_edge + 7'd1;
        end
      end
    end
  end

  // WRITE-BACK STAGES
  // Stage 1 rotates back and writes CHK, stage 2 holds the write issue and the
  // APP port is driven from the far-side registers in the cycle after.
  logic       write_valid [2];
  logic [4:0] write_column [2];
  logic [6:0] write_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid[0] <= 1'b0;
      write_valid[1] <= 1'b0;
    end else begin
      write_valid[0] <= output_active;
      write_valid[1] <= write_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    write_shift <= 4'd0 - position_shift[output_position];
    write_column[0] <= position_column[output_position];
    write_column[1] <= write_column[0];
    write_edge <= output_edge;
  end

  assign chk_write_request = write_valid[0];
  assign chk_write_edge = write_edge;
  assign app_write_request = write_valid[1] || load_write;
  assign app_write_column = write_valid[1] ? write_column[1] : load_column;

  // STOP CONDITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_fail <= 1'b0;
      decisions_changed <= 1'b0;
    end else if (issue && iteration_first) begin
      parity_fail <= 1'b0;
      decisions_changed <= 1'b0;
    end else begin
      if (output_active && output_position == 4'd0 && syndrome != '0) begin
        parity_fail <= 1'b1;
      end
      if (write_valid[0] && decision_changed != '0) begin
        decisions_changed <= 1'b1;
      end
    end
  end

  // OUTPUT READS
  logic       output_started;
  logic       output_issue;
  logic [4:0] output_read_column;
  logic [4:0] info_columns;
  logic [2:0] column_delay;
  logic       output_pause;

  // One column every other cycle, the pace of the message CRC.
  assign info_columns = 5'd24 - {1'b0, code_layers};
  assign output_issue = (state == STATE_OUTPUT) && !output_pause && (output_started || !message_busy);
  assign message_start = output_issue && !output_started;
  assign message_channel = channel;
  assign message_rate = rate;
  assign message_iterations = iteration;
  assign message_converged = converged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_started <= 1'b0;
      output_read_column <= 5'd0;
      output_pause <= 1'b0;
      column_delay <= 3'd0;
    end else begin
      output_pause <= output_issue;
      column_delay <= {column_delay[1:0], output_issue};
      if (output_issue) begin
        if (output_read_column == info_columns - 5'd1) begin
          output_started <= 1'b0;
          output_read_column <= 5'd0;
        end else begin
          output_started <= 1'b1;
          output_read_column <= output_read_column + 5'd1;
        end
      end
    end
  end

  assign column_valid = column_delay[2];
  assign app_read_request = issue || output_issue;
  assign app_read_column = (state == STATE_OUTPUT) ? output_read_column : fetch_column;

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      STATE_LOAD: begin
        if (transfer && load_count == 8'd191) begin
          state_next = STATE_SETTLE;
        end
      end
      STATE_SETTLE: begin
        state_next = STATE_DECODE;
      end
      STATE_DECODE: begin
        if (finish) begin
          state_next = STATE_OUTPUT;
        end
      end
      STATE_OUTPUT: begin
        if (output_issue && output_read_column == info_columns - 5'd1) begin
          state_next = STATE_LOAD;
        end
      end
      default: begin
        state_next = STATE_LOAD;
      end
    endcase
  end

  // The datapath clock runs while a codeword is loaded or decoded. An idle load
  // opens it when a symbol pair is offered and accepts the pair one cycle later.
  logic gate_enable_next;

  assign gate_enable_next = (state_next == STATE_SETTLE) || (state_next == STATE_DECODE)
                            || ((state_next == STATE_LOAD) && (load_count_next != 8'd0 || sym_valid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_LOAD;
      gate_enable <= 1'b0;
      load_ready <= 1'b0;
    end else begin
      state <= state_next;
      gate_enable <= gate_enable_next;
      load_ready <= (state_next == STATE_LOAD) && gate_enable_next;
    end
  end

  assign busy = (state != STATE_LOAD) || (load_count != 8'd0);

  // DESIGN-REVIEW CHECKS
  // Assertion-only state: cycle count, read cycle and pending write of each column.
  logic [15:0] check_cycle;
  logic [15:0] check_read_cycle [24];
  logic [23:0] check_pending;
  logic [4:0]  check_degree [2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_cycle <= 16'd0;
      check_pending <= '0;
    end else begin
      check_cycle <= check_cycle + 16'd1;
      check_degree[0] <= 5'(output_final) + 5'd1;
      check_degree[1] <= check_degree[0];
      if (write_valid[1]) begin
        check_pending[write_column[1]] <= 1'b0;
      end
      if (issue) begin
        check_read_cycle[fetch_column] <= check_cycle;
        check_pending[fetch_column] <= 1'b1;
      end
    end
  end

  logic check_enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_enable <= 1'b0;
    end else begin
      check_enable <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (check_enable && rst_n) begin
      // DR-1: one write phase at a time, so one write a cycle on each port 0
      assert (!(output_trigger && output_active && !output_last));
      assert (!(write_valid[1] && load_write));
      // no column read while a write of it is outstanding
      assert (!(issue && check_pending[fetch_column]));
      // DR-9: each column is written exactly d + 6 cycles after its read, within d + 7
      if (write_valid[1]) begin
        assert (check_cycle - check_read_cycle[write_column[1]] == 16'(check_degree[1]) + 16'(WRITE_DISTANCE));
        assert (check_cycle - check_read_cycle[write_column[1]] <= 16'(check_degree[1]) + 16'd7);
      end
      assert (!(transfer && ((load_count == 8'd191) != sym_last)));
      assert (!(restart && sym_rate == 2'd3));
      assert (!(issue && chk_read_edge != fetch_edge));
      // the scanner is never the reason a layer waits
      assert (!(state == STATE_DECODE && layer_first && !finish && !next_ready && reads_clear && spacing_met
                && (!iteration_first || writes_done)));
    end
  end

endmodule

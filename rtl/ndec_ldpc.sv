// Layered offset min-sum LDPC decoder for the LEO codewords.
module ndec_ldpc #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        early_stop_en,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [7:0]  sym_symbols,
  input  logic        sym_last,
  input  logic [5:0]  sym_channel,
  input  logic [1:0]  sym_rate,
  output logic        msg_valid,
  input  logic        msg_ready,
  output logic [31:0] msg_data,
  output logic        msg_last,
  output logic        busy
);

  // Only 16 lanes are implemented: one lane for each check of a 16 x 16 circulant.
  localparam int COLUMN_BITS = LANES * 8;
  localparam int CHECK_BITS = LANES * 6;

  // CONTROL
  logic               gate_enable;
  logic               load_active;
  logic               load_shift;
  logic [3:0]         read_shift;
  logic               update_valid;
  logic               update_first;
  logic               update_last;
  logic [3:0]         update_position;
  logic [15:0]        queue_write;
  logic               check_zero;
  logic [3:0]         queue_position;
  logic [3:0]         write_shift;
  logic [LANES-1:0]   syndrome;
  logic [LANES-1:0]   decision_changed;
  logic               app_read_request;
  logic [4:0]         app_read_column;
  logic               app_write_request;
  logic [4:0]         app_write_column;
  logic               chk_read_request;
  logic [6:0]         chk_read_edge;
  logic               chk_write_request;
  logic [6:0]         chk_write_edge;
  logic               message_busy;
  logic               message_start;
  logic [5:0]         message_channel;
  logic [1:0]         message_rate;
  logic [3:0]         message_iterations;
  logic               message_converged;
  logic               column_valid;
  logic               control_busy;

  ndec_ldpc_ctrl #(.LANES(LANES)) u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .early_stop_en      (early_stop_en),
    .sym_valid          (sym_valid),
    .sym_ready          (sym_ready),
    .sym_last           (sym_last),
    .sym_channel        (sym_channel),
    .sym_rate           (sym_rate),
    .gate_enable        (gate_enable),
    .load_active        (load_active),
    .load_shift         (load_shift),
    .read_shift         (read_shift),
    .update_valid       (update_valid),
    .update_first       (update_first),
    .update_last        (update_last),
    .update_position    (update_position),
    .queue_write        (queue_write),
    .check_zero         (check_zero),
    .queue_position     (queue_position),
    .write_shift        (write_shift),
    .syndrome           (syndrome),
    .decision_changed   (decision_changed),
    .app_read_request   (app_read_request),
    .app_read_column    (app_read_column),
    .app_write_request  (app_write_request),
    .app_write_column   (app_write_column),
    .chk_read_request   (chk_read_request),
    .chk_read_edge      (chk_read_edge),
    .chk_write_request  (chk_write_request),
    .chk_write_edge     (chk_write_edge),
    .message_busy       (message_busy),
    .message_start      (message_start),
    .message_channel    (message_channel),
    .message_rate       (message_rate),
    .message_iterations (message_iterations),
    .message_converged  (message_converged),
    .column_valid       (column_valid),
    .busy               (control_busy)
  );

  // DATAPATH CLOCK
  logic gated_clk;

  ndec_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // MEMORY REQUEST REGISTERS
  // Each macro's wrapper gives it its own copy of these nets through its pin drivers.
  logic       app_read_enable;
  logic [7:0] app_read_address;
  logic       app_write_enable;
  logic [7:0] app_write_address;
  logic       chk_read_enable;
  logic [7:0] chk_read_address;
  logic       chk_write_enable;
  logic [7:0] chk_write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      app_read_enable <= 1'b0;
      app_write_enable <= 1'b0;
      chk_read_enable <= 1'b0;
      chk_write_enable <= 1'b0;
    end else begin
      app_read_enable <= app_read_request;
      app_write_enable <= app_write_request;
      chk_read_enable <= chk_read_request;
      chk_write_enable <= chk_write_request;
    end
  end

  always_ff @(posedge clk) begin
    app_read_address <= {3'd0, app_read_column};
    app_write_address <= {3'd0, app_write_column};
    chk_read_address <= {1'b0, chk_read_edge};
    chk_write_address <= {1'b0, chk_write_edge};
  end

  // APP AND CHK MEMORIES
  // APP holds element i of a block column in APP(i/4), byte i%4. CHK holds the
  // message of lane r in bits 6r+5:6r of the 96-bit word, CHK0 lowest.
  logic [COLUMN_BITS-1:0] app_read_data;
  logic [COLUMN_BITS-1:0] app_write_data;
  logic [CHECK_BITS-1:0]  chk_read_data;
  logic [CHECK_BITS-1:0]  chk_write_data;

  ndec_sram_32x256 u_app0 (
    .clk     (clk),
    .wr_en   (app_write_enable),
    .wr_addr (app_write_address),
    .wr_mask (4'hF),
    .wr_data (app_write_data[31:0]),
    .rd_en   (app_read_enable),
    .rd_addr (app_read_address),
    .rd_data (app_read_data[31:0])
  );

  ndec_sram_32x256 u_app1 (
    .clk     (clk),
    .wr_en   (app_write_enable),
    .wr_addr (app_write_address),
    .wr_mask (4'hF),
    .wr_data (app_write_data[63:32]),
    .rd_en   (app_read_enable),
    .rd_addr (app_read_address),
    .rd_data (app_read_data[63:32])
  );

  ndec_sram_32x256 u_app2 (
    .clk     (clk),
    .wr_en   (app_write_enable),
    .wr_addr (app_write_address),
    .wr_mask (4'hF),
    .wr_data (app_write_data[95:64]),
    .rd_en   (app_read_enable),
    .rd_addr (app_read_address),
    .rd_data (app_read_data[95:64])
  );

  ndec_sram_32x256 u_app3 (
    .clk     (clk),
    .wr_en   (app_write_enable),
    .wr_addr (app_write_address),
    .wr_mask (4'hF),
    .wr_data (app_write_data[127:96]),
    .rd_en   (app_read_enable),
    .rd_addr (app_read_address),
    .rd_data (app_read_data[127:96])
  );

  ndec_sram_32x256 u_chk0 (
    .clk     (clk),
    .wr_en   (chk_write_enable),
    .wr_addr (chk_write_address),
    .wr_mask (4'hF),
    .wr_data (chk_write_data[31:0]),
    .rd_en   (chk_read_enable),
    .rd_addr (chk_read_address),
    .rd_data (chk_read_data[31:0])
  );

  ndec_sram_32x256 u_chk1 (
    .clk     (clk),
    .wr_en   (chk_write_enable),
    .wr_addr (chk_write_address),
    .wr_mask (4'hF),
    .wr_data (chk_write_data[63:32]),
    .rd_en   (chk_read_enable),
    .rd_addr (chk_read_address),
    .rd_data (chk_read_data[63:32])
  );

  ndec_sram_32x256 u_chk2 (
    .clk     (clk),
    .wr_en   (chk_write_enable),
    .wr_addr (chk_write_address),
    .wr_mask (4'hF),
    .wr_data (chk_write_data[95:64]),
    .rd_en   (chk_read_enable),
    .rd_addr (chk_read_address),
    .rd_data (chk_read_data[95:64])
  );

  // READ ROTATION
  logic [COLUMN_BITS-1:0] read_rotated;
  logic [COLUMN_BITS-1:0] lane_app;
  logic [CHECK_BITS-1:0]  lane_check;

  ndec_ldpc_rotator #(.LANES(LANES), .WIDTH(8)) u_read_rotator (
    .shift (read_shift),
    .in    (app_read_data),
    .out   (read_rotated)
  );

  always_ff @(posedge gated_clk) begin
    lane_app <= read_rotated;
  end

  // In the first iteration CHK has not been written and R_old is 0.
  always_ff @(posedge gated_clk) begin
    lane_check <= check_zero ? '0 : chk_read_data;
  end

  // LANES
  logic [COLUMN_BITS-1:0] lane_app_new;
  logic [CHECK_BITS-1:0]  lane_check_new;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ndec_ldpc_lane u_lane (
      .clk              (gated_clk),
      .update_valid     (update_valid),
      .update_first     (update_first),
      .update_last      (update_last),
      .update_position  (update_position),
      .queue_write      (queue_write),
      .app              (lane_app[8*lane +: 8]),
      .check_old        (lane_check[6*lane +: 6]),
      .queue_position   (queue_position),
      .app_new          (lane_app_new[8*lane +: 8]),
      .check_new        (lane_check_new[6*lane +: 6]),
      .decision_changed (decision_changed[lane]),
      .syndrome         (syndrome[lane])
    );
  end

  // WRITE ROTATION AND LOAD ASSEMBLY
  // During a load the write register collects the initial LLRs 2s of a column,
  // eight symbol pairs, lowest element first.
  logic [COLUMN_BITS-1:0] write_rotated;
  logic [COLUMN_BITS-1:0] write_word;
  logic [15:0]            load_pair;

  ndec_ldpc_rotator #(.LANES(LANES), .WIDTH(8)) u_write_rotator (
    .shift (write_shift),
    .in    (lane_app_new),
    .out   (write_rotated)
  );

  assign load_pair = {sym_symbols[7], sym_symbols[7], sym_symbols[7], sym_symbols[7:4], 1'b0,
                      sym_symbols[3], sym_symbols[3], sym_symbols[3], sym_symbols[3:0], 1'b0};

  always_ff @(posedge gated_clk) begin
    if (!load_active) begin
      write_word <= write_rotated;
    end else if (load_shift) begin
      write_word <= {load_pair, write_word[COLUMN_BITS-1:16]};
    end
  end

  // FAR-SIDE WRITE REGISTERS
  always_ff @(posedge gated_clk) begin
    app_write_data <= write_word;
    chk_write_data <= lane_check_new;
  end

  // MESSAGE
  logic [15:0] decisions;

  always_comb begin
    for (int element = 0; element < 16; element++) begin
      decisions[element] = app_read_data[8*element + 7];
    end
  end

  ndec_ldpc_message u_message (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (message_start),
    .channel      (message_channel),
    .rate         (message_rate),
    .iterations   (message_iterations),
    .converged    (message_converged),
    .column_valid (column_valid),
    .decisions    (decisions),
    .busy         (message_busy),
    .msg_valid    (msg_valid),
    .msg_ready    (msg_ready),
    .msg_data     (msg_data),
    .msg_last     (msg_last)
  );

  assign busy = control_busy || message_busy;

  // DESIGN-REVIEW CHECKS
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
      // DR-2: no read of an address in the cycle in which a write to it is issued
      assert (!(app_read_enable && app_write_enable && app_read_address == app_write_address));
      assert (!(chk_read_enable && chk_write_enable && chk_read_address == chk_write_address));
    end
  end

endmodule

// Outstanding APP writes of each block column and the column positions of the next layers.
module ndec_ldpc_scoreboard (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,           // new codeword, rate is valid
  input  logic [1:0] rate,
  input  logic       issue,             // a layer read is issued in the next cycle
  input  logic [4:0] issue_column,
  input  logic [4:0] issue_distance,    // cycles from that read to its write
  input  logic       layer_start,       // the issue is the first read of a layer
  output logic       next_ready,        // positions of the next layer are known
  output logic [4:0] next_degree,
  output logic       reads_clear,       // every read of the next layer follows its column's write
  output logic       writes_done        // no write outstanding
);

  // OUTSTANDING WRITES
  // countdown[c] is the number of cycles from now until the outstanding write of
  // column c is issued, or 0 when that write has been issued.
  logic [4:0] countdown [24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int column = 0; column < 24; column++) begin
        countdown[column] <= 5'd0;
      end
    end else begin
      for (int column = 0; column < 24; column++) begin
        if (issue && issue_column == 5'(column)) begin
          countdown[column] <= issue_distance;
        end else if (countdown[column] != 5'd0) begin
          countdown[column] <= countdown[column] - 5'd1;
        end
      end
    end
  end

  always_comb begin
    writes_done = 1'b1;
    for (int column = 0; column < 24; column++) begin
      if (countdown[column] != 5'd0) begin
        writes_done = 1'b0;
      end
    end
  end

  // LAYER SCANNER
  // The scanner walks the code table one position a cycle and fills the position
  // table of a layer before that layer's start is decided. Two tables let it work
  // a layer ahead. It keeps up while no layer has more columns than the two layers
  // before it together, less one, which holds for every code in the table.
  logic [3:0] scan_layer;
  logic [3:0] scan_position;
  logic       scan_set;
  logic       scan_active;
  logic [3:0] scan_layers;
  logic [4:0] scan_degree;
  logic [4:0] scan_column;
  logic       scan_write;
  logic       scan_last;

  logic       next_set;                // table of the next layer
  logic [1:0] table_full;
  logic [23:0] table_member [2];
  logic [3:0]  table_position [2][24];
  logic [4:0]  table_degree [2];

  ndec_ldpc_code_rom u_scan_rom (
    .rate        (rate),
    .layer       (scan_layer),
    .position    (scan_position),
    .layers      (scan_layers),
    .degree      (scan_degree),
    .column      (scan_column),
    .shift       (),
    .chk_address ()
  );

  assign scan_write = scan_active && !table_full[scan_set];
  assign scan_last = (5'(scan_position) == scan_degree - 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_layer <= 4'd0;
      scan_position <= 4'd0;
      scan_set <= 1'b0;
      scan_active <= 1'b0;
    end else if (restart) begin
      scan_layer <= 4'd0;
      scan_position <= 4'd0;
      scan_set <= 1'b0;
      scan_active <= 1'b1;
    end else if (scan_write) begin
      if (scan_last) begin
        scan_position <= 4'd0;
        scan_set <= !scan_set;
        scan_layer <= (scan_layer == scan_layers - 4'd1) ? 4'd0 : scan_layer + 4'd1;
      end else begin
        scan_position <= scan_position + 4'd1;
      end
    end
  end

  // TABLE FILL AND RELEASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_full <= 2'b00;
      table_member[0] <= '0;
      table_member[1] <= '0;
      next_set <= 1'b0;
    end else if (restart) begin
      table_full <= 2'b00;
      table_member[0] <= '0;
      table_member[1] <= '0;
      next_set <= 1'b0;
    end else begin
      if (scan_write) begin
        table_member[scan_set][scan_column] <= 1'b1;
        if (scan_last) begin
          table_full[scan_set] <= 1'b1;
        end
      end
      if (layer_start) begin
        table_full[next_set] <= 1'b0;
        table_member[next_set] <= '0;
        next_set <= !next_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_write) begin
      table_position[scan_set][scan_column] <= scan_position;
      table_degree[scan_set] <= scan_degree;
    end
  end

  // NEXT LAYER CHECK
  // A read at position p of a layer that starts in the next cycle is issued
  // after the column's write when the countdown is at most p.
  assign next_ready = table_full[next_set];
  assign next_degree = table_degree[next_set];

  always_comb begin
    reads_clear = 1'b1;
    for (int column = 0; column < 24; column++) begin
      if (table_member[next_set][column] && countdown[column] > {1'b0, table_position[next_set][column]}) begin
        reads_clear = 1'b0;
      end
    end
  end

endmodule

// One check node of the current layer: Q forming, min tracking and the check and APP update.
module ndec_ldpc_lane (
  input  logic        clk,
  input  logic        update_valid,
  input  logic        update_first,
  input  logic        update_last,
  input  logic [3:0]  update_position,
  input  logic [15:0] queue_write,      // one-hot update position, zero when no update
  input  logic [7:0]  app,
  input  logic [5:0]  check_old,
  input  logic [3:0]  queue_position,   // queue entry read for the next output cycle
  output logic [7:0]  app_new,
  output logic [5:0]  check_new,
  output logic        decision_changed,
  output logic        syndrome          // hard-decision parity of the layer in output
);

  // Q FIFO, indexed by read position. The next layer writes an entry no earlier than
  // the cycle in which this layer reads it, so position indexing needs no pointers.
  logic [8:0] queue [16];               // {hard decision read, Q}

  // Q AND OFFSET MAGNITUDE
  // Minima are kept as offset magnitudes min(max(|Q| - 1, 0), 31). The offset is
  // monotonic, so the messages formed from them equal those from the plain minima.
  logic [8:0] difference;               // APP - R_old
  logic [8:0] difference_less_one;      // APP - R_old - 1
  logic [7:0] q;
  logic [7:0] magnitude_full;
  logic [4:0] magnitude;

  assign difference = {app[7], app} - {{3{check_old[5]}}, check_old};
  assign difference_less_one = {app[7], app} + {{3{~check_old[5]}}, ~check_old};

  always_comb begin
    if (difference[8] != difference[7]) begin
      q = difference[8] ? 8'h81 : 8'h7F;
    end else if (difference[7:0] == 8'h80) begin
      q = 8'h81;
    end else begin
      q = difference[7:0];
    end
  end

  // For a negative D, ~D equals |D| - 1, and D - 1 comes from a second adder in
  // parallel, so no adder waits for another in this stage.
  always_comb begin
    if (difference[8]) begin
      magnitude_full = ~difference[7:0];
    end else if (difference_less_one[8]) begin
      magnitude_full = 8'd0;
    end else begin
      magnitude_full = difference_less_one[7:0];
    end
  end

  assign magnitude = (magnitude_full[7:5] != 3'd0) ? 5'd31 : magnitude_full[4:0];

  always_ff @(posedge clk) begin
    for (int position = 0; position < 16; position++) begin
      if (queue_write[position]) begin
        queue[position] <= {app[7], q};
      end
    end
  end

  // MIN UPDATE
  // The working set follows the layer being read. With the last update its result
  // moves to the output set, whose previous layer has finished its output phase by
  // then because of the start spacing, so the next layer can start at once.
  logic [4:0] work_first;
  logic [4:0] work_second;
  logic [3:0] work_index;
  logic       work_sign;
  logic       work_syndrome;
  logic [4:0] next_first;
  logic [4:0] next_second;
  logic [3:0] next_index;
  logic       next_sign;
  logic       next_syndrome;
  logic [4:0] final_first;
  logic [4:0] final_second;
  logic [3:0] final_index;
  logic       final_sign;

  always_comb begin
    if (update_first) begin
      next_first = magnitude;
      next_second = 5'd31;
      next_index = update_position;
      next_sign = difference[8];
      next_syndrome = app[7];
    end else begin
      next_first = work_first;
      next_second = work_second;
      next_index = work_index;
      if (magnitude < work_first) begin
        next_first = magnitude;
        next_second = work_first;
        next_index = update_position;
      end else if (magnitude < work_second) begin
        next_second = magnitude;
      end
      next_sign = work_sign ^ difference[8];
      next_syndrome = work_syndrome ^ app[7];
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      work_first <= next_first;
      work_second <= next_second;
      work_index <= next_index;
      work_sign <= next_sign;
      work_syndrome <= next_syndrome;
    end
    if (update_valid && update_last) begin
      final_first <= next_first;
      final_second <= next_second;
      final_index <= next_index;
      final_sign <= next_sign;
      syndrome <= next_syndrome;
    end
  end

  // CHECK MESSAGE AND APP UPDATE
  // The queue entry is read a cycle ahead into a register, because the read
  // select reaches every lane. Entry p is read at d + 2 + p, after its write at
  // 3 + p for any degree of 2 or more. The minimum's position is compared in the
  // same cycle, except for position 0, whose read cycle is the last update.
  logic [8:0] entry;
  logic       index_match;
  logic       output_first;
  logic       minimum_here;
  logic       negative;
  logic [8:0] sum_first;
  logic [8:0] sum_second;
  logic [8:0] sum;
  logic [7:0] app_sum;
  logic [4:0] magnitude_out;

  always_ff @(posedge clk) begin
    entry <= queue[queue_position];
    index_match <= (queue_position == final_index);
    output_first <= update_valid && update_last;
  end

  // Both candidate sums are formed while the minimum's position is decided.
  assign minimum_here = output_first ? (final_index == 4'd0) : index_match;
  assign negative = final_sign ^ entry[7];
  assign sum_first = {entry[7], entry[7:0]} + ({4'd0, final_first} ^ {9{negative}}) + {8'd0, negative};
  assign sum_second = {entry[7], entry[7:0]} + ({4'd0, final_second} ^ {9{negative}}) + {8'd0, negative};

  assign sum = minimum_here ? sum_second : sum_first;

  always_comb begin
    if (sum[8] != sum[7]) begin
      app_sum = sum[8] ? 8'h81 : 8'h7F;
    end else if (sum[7:0] == 8'h80) begin
      app_sum = 8'h81;
    end else begin
      app_sum = sum[7:0];
    end
  end

  assign magnitude_out = minimum_here ? final_second : final_first;

  always_ff @(posedge clk) begin
    app_new <= app_sum;
    check_new <= negative ? -{1'b0, magnitude_out} : {1'b0, magnitude_out};
    decision_changed <= app_sum[7] ^ entry[8];
  end

endmodule

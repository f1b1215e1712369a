// Deinterleaver with two page slots, packet checks and page hand-off to the decoders.
module ndec_deint (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stream_reset,

  // BEATS FROM THE FIFO
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [31:0]  beat_data,
  input  logic [7:0]   beat_user,
  input  logic         beat_last,
  input  logic [127:0] leo_rate,

  // VITERBI DECODER
  output logic         vit_valid,
  input  logic         vit_ready,
  output logic [7:0]   vit_symbols,
  output logic         vit_part_last,
  output logic         vit_page_last,
  output logic [5:0]   vit_channel,
  output logic [1:0]   vit_type,

  // LDPC DECODER
  output logic         ldpc_valid,
  input  logic         ldpc_ready,
  output logic [7:0]   ldpc_symbols,
  output logic         ldpc_last,
  output logic [5:0]   ldpc_channel,
  output logic [1:0]   ldpc_rate,

  // STATUS
  output logic         page_error,
  output logic [1:0]   slot_full
);

  localparam logic [1:0] INAV = 2'd0;
  localparam logic [1:0] FNAV = 2'd1;
  localparam logic [1:0] E6B  = 2'd2;
  localparam logic [1:0] LEO  = 2'd3;

  localparam logic [1:0] SLOT_FREE    = 2'd0;
  localparam logic [1:0] SLOT_WRITING = 2'd1;
  localparam logic [1:0] SLOT_FULL    = 2'd2;

  // Four entries cover the loop from a read decision to the pop of its data,
  // so LEO words can leave one a cycle.
  localparam int SKID_DEPTH = 4;

  // PAGE SLOTS
  logic [1:0] slot_state   [2];
  logic [1:0] slot_type    [2];
  logic [5:0] slot_channel [2];
  logic [1:0] slot_rate    [2];

  // WRITE SIDE STATE
  logic       packet_open;                    // beats of a packet have been taken
  logic       discarding;                     // dropping beats up to the next TLAST
  logic       write_slot;
  logic [1:0] packet_type;
  logic       rate_invalid;
  logic [6:0] beat_index;                     // index of the next beat
  logic       completing;                     // the beat being written ends a good page
  logic [2:0] writes_left;                    // including the one on the port
  logic       wr_en;
  logic [9:0] wr_addr;
  logic [7:0] wr_data;
  logic [23:0] write_rest;

  // READ SIDE STATE
  logic       queue_head;                     // oldest complete page
  logic [1:0] queue_count;
  logic       reading;
  logic       read_slot;
  logic [1:0] read_type;
  logic [5:0] read_channel;
  logic [1:0] read_rate;
  logic [9:0] symbol_index;                   // received symbol, or word for LEO
  logic [8:0] column_start;                   // received symbol of row 0 of the column
  logic [6:0] column;
  logic [2:0] row;
  logic       part;
  logic [2:0] credits;                        // skid entries not yet claimed

  // SRAM
  logic       rd_en;
  logic [9:0] rd_addr;
  logic [7:0] rd_data;

  ndec_sram_8x1024 u_sram (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  // PACKET CHECKS
  logic       first_beat;
  logic [1:0] beat_type;
  logic [6:0] last_index;
  logic       at_end;
  logic [1:0] channel_rate;
  logic       free_slot_found;
  logic       new_slot;
  logic       writer_free;
  logic       accept;
  logic       take;
  logic       early_end;
  logic       missing_last;
  logic       drop;
  logic       good_end;
  logic       allocate;
  logic       beat_slot;
  logic       complete;

  assign first_beat = ~packet_open;
  assign beat_type  = first_beat ? beat_user[7:6] : packet_type;

  always_comb begin
    case (beat_type)
      INAV:    last_index = 7'd59;
      FNAV:    last_index = 7'd60;
      E6B:     last_index = 7'd122;
      default: last_index = 7'd47;
    endcase
  end

  assign at_end       = beat_index == last_index;
  assign channel_rate = leo_rate[{beat_user[5:0], 1'b0} +: 2];

  assign free_slot_found = (slot_state[0] == SLOT_FREE) | (slot_state[1] == SLOT_FREE);
  assign new_slot        = slot_state[0] != SLOT_FREE;
  assign writer_free     = writes_left <= 3'd1;

  assign beat_ready = ~stream_reset & (discarding | (writer_free & (packet_open | free_slot_found)));
  assign accept     = beat_valid & beat_ready;
  assign take       = accept & ~discarding;

  // A LEO packet with an invalid rate is taken to its end and dropped there,
  // so that its beats are consumed exactly like those of a bad length.
  assign early_end    = beat_last & ~at_end;
  assign missing_last = at_end & ~beat_last;
  assign drop         = early_end | missing_last | (at_end & rate_invalid);
  assign good_end     = at_end & beat_last & ~rate_invalid;
  assign allocate     = take & first_beat & ~drop;
  assign beat_slot    = first_beat ? new_slot : write_slot;

  assign complete = completing & (writes_left == 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open  <= 1'b0;
      discarding   <= 1'b0;
      write_slot   <= 1'b0;
      packet_type  <= INAV;
      rate_invalid <= 1'b0;
      beat_index   <= '0;
      page_error   <= 1'b0;
    end else begin
      page_error <= take & drop;

      if (stream_reset) begin
        packet_open <= 1'b0;
        discarding  <= 1'b0;
        beat_index  <= '0;
      end else if (accept && discarding) begin
        discarding <= ~beat_last;
      end else if (take) begin
        if (allocate) begin
          write_slot   <= new_slot;
          packet_type  <= beat_user[7:6];
          rate_invalid <= (beat_user[7:6] == LEO) & (channel_rate == 2'd3);
        end
        if (drop || good_end) begin
          packet_open <= 1'b0;
          beat_index  <= '0;
          discarding  <= missing_last;
        end else begin
          packet_open <= 1'b1;
          beat_index  <= beat_index + 7'd1;
        end
      end
    end
  end

  // Page attributes
  always_ff @(posedge clk) begin
    if (allocate) begin
      slot_type[new_slot]    <= beat_user[7:6];
      slot_channel[new_slot] <= beat_user[5:0];
      slot_rate[new_slot]    <= channel_rate;
    end
  end

  // SLOT WRITER
  // A beat is written as four words of two symbols, so received symbol n lands
  // at word 4 * beat + n / 2 of its slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en       <= 1'b0;
      writes_left <= '0;
      completing  <= 1'b0;
    end else begin
      // A page whose last beat was taken is complete, so a stream reset lets
      // its writes finish and cancels only those of an open packet.
      if (stream_reset && packet_open) begin
        wr_en       <= 1'b0;
        writes_left <= '0;
        completing  <= 1'b0;
      end else if (take && !drop) begin
        wr_en       <= 1'b1;
        writes_left <= 3'd4;
        completing  <= good_end;
      end else if (writes_left > 3'd1) begin
        writes_left <= writes_left - 3'd1;
      end else begin
        wr_en       <= 1'b0;
        writes_left <= '0;
        completing  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !drop) begin
      wr_addr    <= {beat_slot, beat_index, 2'b00};
      wr_data    <= beat_data[7:0];
      write_rest <= beat_data[31:8];
    end else if (writes_left > 3'd1) begin
      wr_addr    <= wr_addr + 10'd1;
      wr_data    <= write_rest[7:0];
      write_rest <= write_rest >> 8;
    end
  end

  // READ SEQUENCE
  logic       read_leo;
  logic [6:0] stride;
  logic [6:0] last_column;
  logic       start;
  logic       makes_item;
  logic       pop;
  logic       step;
  logic       part_end;
  logic       page_end;

  assign read_leo = read_type == LEO;

  always_comb begin
    case (read_type)
      INAV: begin
        stride      = 7'd30;
        last_column = 7'd29;
      end
      FNAV: begin
        stride      = 7'd61;
        last_column = 7'd60;
      end
      default: begin
        stride      = 7'd123;
        last_column = 7'd122;
      end
    endcase
  end

  // A new page starts only when the skid buffer is empty and no read is in
  // flight, so the page attributes can drive the decoder ports directly.
  assign start = ~reading & (queue_count != 2'd0) & (credits == 3'(SKID_DEPTH));

  // A Galileo pair is complete on its odd row, a LEO word on every read.
  assign makes_item = read_leo | row[0];
  assign step       = reading & (~makes_item | (credits != 3'd0) | pop);

  assign part_end = (row == 3'd7) & (column == last_column);
  assign page_end = read_leo ? (symbol_index[7:0] == 8'd191) : (part_end & ((read_type != INAV) | part));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      read_slot    <= 1'b0;
      read_type    <= INAV;
      read_channel <= '0;
      read_rate    <= '0;
    end else begin
      if (start) begin
        reading      <= 1'b1;
        read_slot    <= queue_head;
        read_type    <= slot_type[queue_head];
        read_channel <= slot_channel[queue_head];
        read_rate    <= slot_rate[queue_head];
      end else if (step && page_end) begin
        reading <= 1'b0;
      end
    end
  end

  // Address steps
  // Decoder symbol 8c + r is received symbol N * r + c. The walk adds N down
  // the rows and steps back to row 0 of the next column, so no multiplier is needed.
  always_ff @(posedge clk) begin
    if (start) begin
      symbol_index <= '0;
      column_start <= '0;
      column       <= '0;
      row          <= '0;
      part         <= 1'b0;
    end else if (step) begin
      if (read_leo) begin
        symbol_index <= symbol_index + 10'd1;
      end else if (row != 3'd7) begin
        row          <= row + 3'd1;
        symbol_index <= symbol_index + {3'd0, stride};
      end else if (column != last_column) begin
        row          <= '0;
        column       <= column + 7'd1;
        column_start <= column_start + 9'd1;
        symbol_index <= {1'b0, column_start} + 10'd1;
      end else begin
        row          <= '0;
        column       <= '0;
        part         <= 1'b1;
        column_start <= 9'd240;
        symbol_index <= 10'd240;
      end
    end
  end

  // READ PIPELINE
  // Read data arrives two cycles after rd_en, so the request tags travel beside it.
  logic       request_item;
  logic       request_high;
  logic       request_part_last;
  logic       request_page_last;
  logic [4:0] wait_tags;                      // {valid, item, high, part_last, page_last}
  logic [4:0] data_tags;
  logic       data_valid;
  logic       data_item;
  logic       data_high;
  logic       data_part_last;
  logic       data_page_last;
  logic [3:0] data_nibble;
  logic [3:0] pending_nibble;                 // even row of a Galileo pair
  logic       push;
  logic [9:0] push_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en     <= 1'b0;
      wait_tags <= '0;
      data_tags <= '0;
    end else begin
      rd_en     <= step;
      wait_tags <= {rd_en, request_item, request_high, request_part_last, request_page_last};
      data_tags <= wait_tags;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      rd_addr           <= read_leo ? {read_slot, symbol_index[8:0]} : {read_slot, symbol_index[9:1]};
      request_item      <= makes_item;
      request_high      <= ~read_leo & symbol_index[0];
      request_part_last <= ~read_leo & part_end;
      request_page_last <= page_end;
    end
  end

  assign {data_valid, data_item, data_high, data_part_last, data_page_last} = data_tags;

  assign data_nibble = data_high ? rd_data[7:4] : rd_data[3:0];

  always_ff @(posedge clk) begin
    if (data_valid && !data_item) begin
      pending_nibble <= data_nibble;
    end
  end

  assign push       = data_valid & data_item;
  assign push_entry = read_leo ? {rd_data, data_part_last, data_page_last} : {data_nibble, pending_nibble, data_part_last, data_page_last};

  // SKID BUFFER
  logic [9:0] skid      [SKID_DEPTH];         // {symbols, part_last, page_last}
  logic [1:0] skid_write;
  logic [1:0] skid_read;
  logic [2:0] skid_count;
  logic       skid_valid;
  logic [9:0] skid_head;

  assign skid_valid = skid_count != 3'd0;
  assign skid_head  = skid[skid_read];
  assign pop        = skid_valid & (read_leo ? ldpc_ready : vit_ready);

  always_ff @(posedge clk) begin
    if (push) begin
      skid[skid_write] <= push_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read  <= '0;
      skid_count <= '0;
      credits    <= 3'(SKID_DEPTH);
    end else begin
      if (push) begin
        skid_write <= skid_write + 2'd1;
      end
      if (pop) begin
        skid_read <= skid_read + 2'd1;
      end
      skid_count <= skid_count + {2'd0, push} - {2'd0, pop};
      credits    <= credits - {2'd0, step & makes_item} + {2'd0, pop};
    end
  end

  // DECODER PORTS
  assign vit_valid     = skid_valid & ~read_leo;
  assign vit_symbols   = skid_head[9:2];
  assign vit_part_last = skid_head[1];
  assign vit_page_last = skid_head[0];
  assign vit_channel   = read_channel;
  assign vit_type      = read_type;

  assign ldpc_valid   = skid_valid & read_leo;
  assign ldpc_symbols = skid_head[9:2];
  assign ldpc_last    = skid_head[0];
  assign ldpc_channel = read_channel;
  assign ldpc_rate    = read_rate;

  // COMPLETION ORDER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 1'b0;
      queue_count <= '0;
    end else begin
      if (complete && start) begin
        queue_head <= write_slot;
      end else if (complete) begin
        queue_count <= queue_count + 2'd1;
        if (queue_count == 2'd0) begin
          queue_head <= write_slot;
        end
      end else if (start) begin
        queue_count <= queue_count - 2'd1;
        queue_head  <= ~queue_head;
      end
    end
  end

  // SLOT STATES
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_state[slot] <= SLOT_FREE;
      end else begin
        if (stream_reset && packet_open && write_slot == 1'(slot)) begin
          slot_state[slot] <= SLOT_FREE;
        end else if (allocate && new_slot == 1'(slot)) begin
          slot_state[slot] <= SLOT_WRITING;
        end else if (take && drop && !first_beat && write_slot == 1'(slot)) begin
          slot_state[slot] <= SLOT_FREE;
        end else if (complete && write_slot == 1'(slot)) begin
          slot_state[slot] <= SLOT_FULL;
        end else if (reading && step && page_end && read_slot == 1'(slot)) begin
          slot_state[slot] <= SLOT_FREE;
        end
      end
    end

    assign slot_full[slot] = slot_state[slot] == SLOT_FULL;
  end

endmodule

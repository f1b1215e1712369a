// HAS page store with its slot mask, page-information FIFO and GF(256) row engine.
module ndec_has (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         store_en,

  // PAGE STREAM
  input  logic         page_valid,
  output logic         page_ready,
  input  logic [31:0]  page_data,
  input  logic         page_last,

  // FIRMWARE REQUESTS
  input  logic         free_strobe,
  input  logic [31:0]  free_mask,
  input  logic         info_pop,

  // STATUS AND EVENTS
  output logic [31:0]  info_head,
  output logic [3:0]   info_count,
  output logic [31:0]  used_mask,
  output logic [15:0]  drop_count,
  output logic         has_page_event,
  output logic         has_drop_event,

  // GF ENGINE
  input  logic [255:0] gf_coef,
  input  logic         gf_start,
  input  logic [7:0]   gf_tag,
  output logic         gf_busy,
  output logic         gf_done_event,

  // MESSAGE
  output logic         msg_valid,
  input  logic         msg_ready,
  output logic [31:0]  msg_data,
  output logic         msg_last
);

  localparam logic [23:0] DUMMY_HEADER = 24'hAF3BC3;

  // PAGE INPUT
  // page_ready drops for one cycle after each page, so the next page's slot
  // and room decision sees the previous page's commit.
  logic       page_accept;
  logic       page_first;
  logic [3:0] word_index;

  assign page_accept = page_valid & page_ready;
  assign page_first  = word_index == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_ready <= 1'b0;
      word_index <= '0;
    end else begin
      page_ready <= ~(page_accept & page_last);
      if (page_accept) begin
        word_index <= page_last ? 4'd0 : word_index + 4'd1;
      end
    end
  end

  // STORE DECISION
  logic [23:0] page_header;
  logic        page_is_has;
  logic        has_room;
  logic [4:0]  free_slot;
  logic        any_free;

  assign page_header = page_data[31:8];
  assign page_is_has = store_en && page_header != DUMMY_HEADER && page_header[23:22] != 2'b11;
  assign has_room    = any_free & ~info_count[3];

  // lowest free slot
  always_comb begin
    any_free  = 1'b0;
    free_slot = '0;
    for (int slot = 31; slot >= 0; slot--) begin
      if (!used_mask[slot]) begin
        any_free  = 1'b1;
        free_slot = 5'(slot);
      end
    end
  end

  logic        storing;
  logic        dropping;
  logic [4:0]  store_slot;
  logic [23:0] store_header;
  logic        storing_now;
  logic        dropping_now;
  logic [4:0]  slot_now;

  assign storing_now  = page_first ? page_is_has & has_room : storing;
  assign dropping_now = page_first ? page_is_has & ~has_room : dropping;
  assign slot_now     = page_first ? free_slot : store_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      storing      <= 1'b0;
      dropping     <= 1'b0;
      store_slot   <= '0;
      store_header <= '0;
    end else if (page_accept && page_first) begin
      storing      <= storing_now;
      dropping     <= dropping_now;
      store_slot   <= free_slot;
      store_header <= page_header;
    end
  end

  // STORE WRITE PORT
  logic        store_wr_en;
  logic [8:0]  store_wr_addr;
  logic [31:0] store_wr_data;
  logic        commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_wr_en    <= 1'b0;
      store_wr_addr  <= '0;
      commit         <= 1'b0;
      has_drop_event <= 1'b0;
    end else begin
      store_wr_en    <= page_accept & storing_now;
      commit         <= page_accept & page_last & storing_now;
      has_drop_event <= page_accept & page_last & dropping_now;
      if (page_accept) begin
        store_wr_addr <= {slot_now, word_index};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (page_accept) begin
      store_wr_data <= page_data;
    end
  end

  assign has_page_event = commit;

  // SLOT MASK
  // Frees wait while the engine runs and are applied in the first cycle with
  // gf_busy low, which is the cycle after the run's message is complete.
  // A free takes only the slots that hold a page when its strobe arrives, so
  // a page stored during a run or in the strobe's cycle is never freed by it.
  logic [31:0] free_held;
  logic [31:0] free_now;
  logic [31:0] free_apply;
  logic [31:0] commit_bit;

  assign free_now   = free_strobe ? free_mask & used_mask : 32'd0;
  assign free_apply = gf_busy ? 32'd0 : free_held | free_now;
  assign commit_bit = commit ? 32'd1 << store_slot : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_mask <= '0;
      free_held <= '0;
    end else begin
      used_mask <= (used_mask & ~free_apply) | commit_bit;
      free_held <= gf_busy ? free_held | free_now : 32'd0;
    end
  end

  // DROP COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (has_drop_event && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // PAGE-INFORMATION FIFO
  logic [28:0] info_entry [8];
  logic [2:0]  info_write;
  logic [2:0]  info_read;
  logic        info_take;

  assign info_take = info_pop & (info_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_write <= '0;
      info_read  <= '0;
      info_count <= '0;
    end else begin
      if (commit) begin
        info_write <= info_write + 3'd1;
      end
      if (info_take) begin
        info_read <= info_read + 3'd1;
      end
      info_count <= info_count + {3'd0, commit} - {3'd0, info_take};
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      info_entry[info_write] <= {store_slot, store_header};
    end
  end

  assign info_head = (info_count != 4'd0) ? {1'b1, 2'b00, info_entry[info_read]} : 32'd0;

  // STORE AND ENGINE
  logic        engine_rd_en;
  logic [8:0]  engine_rd_addr;
  logic [31:0] engine_rd_data;

  ndec_sram_32x512 u_store (
    .clk     (clk),
    .wr_en   (store_wr_en),
    .wr_addr (store_wr_addr),
    .wr_mask (4'b1111),
    .wr_data (store_wr_data),
    .rd_en   (engine_rd_en),
    .rd_addr (engine_rd_addr),
    .rd_data (engine_rd_data)
  );

  ndec_gf_engine u_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (gf_start),
    .tag        (gf_tag),
    .coef       (gf_coef),
    .busy       (gf_busy),
    .done_event (gf_done_event),
    .rd_en      (engine_rd_en),
    .rd_addr    (engine_rd_addr),
    .rd_data    (engine_rd_data),
    .msg_valid  (msg_valid),
    .msg_ready  (msg_ready),
    .msg_data   (msg_data),
    .msg_last   (msg_last)
  );

endmodule

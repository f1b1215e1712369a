// Viterbi decoder for Galileo I/NAV, F/NAV and E6-B pages.
module ndec_vit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [7:0]  sym_symbols,
  input  logic        sym_part_last,
  input  logic        sym_page_last,
  input  logic [5:0]  sym_channel,
  input  logic [1:0]  sym_type,
  output logic        msg_valid,
  input  logic        msg_ready,
  output logic [31:0] msg_data,
  output logic        msg_last,
  output logic        has_valid,
  input  logic        has_ready,
  output logic [31:0] has_data,
  output logic        has_last,
  output logic        busy
);

  localparam logic [1:0] TYPE_INAV = 2'd0;
  localparam logic [1:0] TYPE_FNAV = 2'd1;

  // PAGE SHAPE
  logic [1:0] page_type;
  logic [5:0] page_channel;
  logic [8:0] last_step;
  logic [8:0] last_pair;

  always_comb begin
    case (page_type)
      TYPE_INAV: begin
        last_step = 9'd119;
        last_pair = 9'd239;
      end
      TYPE_FNAV: begin
        last_step = 9'd243;
        last_pair = 9'd243;
      end
      default: begin
        last_step = 9'd491;
        last_pair = 9'd491;
      end
    endcase
  end

  // SYMBOL INPUT
  // Pairs are counted by page type, so sym_part_last and sym_page_last are not used.
  logic       page_active;
  logic       page_busy;
  logic       input_done;
  logic       input_open;
  logic       accept;
  logic       page_start;
  logic       pair_valid;
  logic [7:0] pair_symbols;
  logic [8:0] pair_count;
  logic       step_start;
  logic       bit_valid;
  logic [8:0] bit_index;
  logic       bit_value;
  logic       bit_last;

  assign input_open = page_active ? !input_done : !page_busy;
  assign sym_ready  = !pair_valid && input_open;
  assign accept     = sym_valid && sym_ready;
  assign page_start = accept && !page_active;
  assign busy       = page_active || page_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_active  <= 1'b0;
      input_done   <= 1'b0;
      pair_valid   <= 1'b0;
      pair_count   <= '0;
      page_type    <= '0;
      page_channel <= '0;
    end else begin
      if (page_start) begin
        page_active  <= 1'b1;
        input_done   <= 1'b0;
        pair_count   <= 9'd1;
        page_type    <= sym_type;
        page_channel <= sym_channel;
      end else begin
        if (accept) begin
          pair_count <= pair_count + 9'd1;
          input_done <= (pair_count == last_pair);
        end
        if (bit_valid && bit_last) begin
          page_active <= 1'b0;
        end
      end

      if (accept) begin
        pair_valid <= 1'b1;
      end else if (step_start) begin
        pair_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pair_symbols <= sym_symbols;
    end
  end

  // STEP CONTROL
  // A step may start only when its survivor words cannot overwrite a step that
  // the traceback still needs. In the same part that is 128 steps back, and in
  // the next I/NAV part the same step number, because a part has 120 steps.
  logic [8:0] write_step;
  logic [1:0] write_part;
  logic [1:0] read_part;
  logic [8:0] read_low;
  logic [9:0] write_limit;
  logic       write_safe;
  logic       acs_first;
  logic       acs_second;
  logic       acs_last;
  logic [6:0] acs_step;
  logic       metric_enable;
  logic       metric_restart;

  assign write_limit = (write_part == read_part) ? (10'(read_low) + 10'd128) : 10'(read_low);
  assign write_safe  = 10'(write_step) < write_limit;
  assign step_start  = pair_valid && !acs_first && write_safe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_step     <= '0;
      write_part     <= '0;
      acs_first      <= 1'b0;
      acs_second     <= 1'b0;
      acs_last       <= 1'b0;
      acs_step       <= '0;
      metric_enable  <= 1'b0;
      metric_restart <= 1'b0;
    end else begin
      if (page_start) begin
        write_step <= '0;
        write_part <= '0;
      end else if (step_start) begin
        if (write_step == last_step) begin
          write_step <= '0;
          write_part <= write_part + 2'd1;
        end else begin
          write_step <= write_step + 9'd1;
        end
      end

      if (step_start) begin
        acs_step <= write_step[6:0];
        acs_last <= (write_step == last_step);
      end
      acs_first  <= step_start;
      acs_second <= acs_first;

      // The metrics load at the end of every second half and once at page
      // start. A part's last step loads the start metrics for the next part.
      metric_enable  <= acs_first || page_start;
      metric_restart <= (acs_first && acs_last) || page_start;
    end
  end

  // CLOCK GATES
  logic datapath_clk;
  logic metric_clk;

  ndec_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (page_active),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  ndec_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (metric_enable),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  // TRELLIS
  logic [31:0] decisions;

  ndec_vit_trellis u_trellis (
    .clk            (datapath_clk),
    .metric_clk     (metric_clk),
    .branch_load    (step_start),
    .branch_swap    (acs_first),
    .symbols        (pair_symbols),
    .metric_restart (metric_restart),
    .decisions      (decisions)
  );

  // SURVIVOR WRITE
  // Step t, half h goes to address 2t + h. The written count tells the
  // traceback which steps it may read.
  logic       surv_write_enable;
  logic [7:0] surv_write_address;
  logic       surv_write_last;
  logic [1:0] written_part;
  logic [8:0] written_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surv_write_enable  <= 1'b0;
      surv_write_address <= '0;
      surv_write_last    <= 1'b0;
      written_part       <= '0;
      written_count      <= '0;
    end else begin
      surv_write_enable  <= acs_first || acs_second;
      surv_write_address <= {acs_step, acs_second};
      surv_write_last    <= acs_second && acs_last;

      if (page_start) begin
        written_part  <= '0;
        written_count <= '0;
      end else if (surv_write_enable && surv_write_address[0]) begin
        if (surv_write_last) begin
          written_part  <= written_part + 2'd1;
          written_count <= '0;
        end else begin
          written_count <= written_count + 9'd1;
        end
      end
    end
  end

  logic        surv_read_enable;
  logic [7:0]  surv_read_address;
  logic [31:0] surv_read_data;

  ndec_sram_32x256 u_surv (
    .clk     (clk),
    .wr_en   (surv_write_enable),
    .wr_addr (surv_write_address),
    .wr_mask (4'hF),
    .wr_data (decisions),
    .rd_en   (surv_read_enable),
    .rd_addr (surv_read_address),
    .rd_data (surv_read_data)
  );

  // TRACEBACK
  ndec_vit_traceback u_traceback (
    .clk           (clk),
    .rst_n         (rst_n),
    .page_start    (page_start),
    .page_type     (page_type),
    .written_part  (written_part),
    .written_count (written_count),
    .read_enable   (surv_read_enable),
    .read_address  (surv_read_address),
    .read_data     (surv_read_data),
    .read_part     (read_part),
    .read_low      (read_low),
    .bit_valid     (bit_valid),
    .bit_index     (bit_index),
    .bit_value     (bit_value),
    .bit_last      (bit_last)
  );

  // PAGE BUFFER AND OUTPUT
  ndec_vit_page u_page (
    .clk          (clk),
    .buffer_clk   (datapath_clk),
    .rst_n        (rst_n),
    .page_type    (page_type),
    .page_channel (page_channel),
    .bit_valid    (bit_valid),
    .bit_index    (bit_index),
    .bit_value    (bit_value),
    .bit_last     (bit_last),
    .msg_valid    (msg_valid),
    .msg_ready    (msg_ready),
    .msg_data     (msg_data),
    .msg_last     (msg_last),
    .has_valid    (has_valid),
    .has_ready    (has_ready),
    .has_data     (has_data),
    .has_last     (has_last),
    .busy         (page_busy)
  );

endmodule

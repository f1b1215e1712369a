// Sliding-window traceback over the survivor memory of the Viterbi decoder.
module ndec_vit_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        page_start,
  input  logic [1:0]  page_type,
  input  logic [1:0]  written_part,    // parts whose survivors are all written
  input  logic [8:0]  written_count,   // steps written in the current part
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic [1:0]  read_part,       // part of the oldest window not yet read
  output logic [8:0]  read_low,        // its first output step
  output logic        bit_valid,
  output logic [8:0]  bit_index,
  output logic        bit_value,
  output logic        bit_last
);

  localparam logic [1:0] TYPE_INAV = 2'd0;
  localparam logic [1:0] TYPE_FNAV = 2'd1;
  localparam int WINDOW = 40;
  localparam int DEPTH = 40;
  localparam int TAIL = 6;
  localparam logic [8:0] ODD_PART_BASE = 9'd114;

  // PAGE SHAPE
  logic [8:0] last_step;
  logic [1:0] part_count;

  always_comb begin
    case (page_type)
      TYPE_INAV: last_step = 9'd119;
      TYPE_FNAV: last_step = 9'd243;
      default:   last_step = 9'd491;
    endcase
  end

  assign part_count = (page_type == TYPE_INAV) ? 2'd2 : 2'd1;

  // WINDOW CONTROL
  logic [5:0] state;           // trellis state after the step in read_data
  logic       decision;
  logic       active;
  logic [8:0] step;
  logic [5:0] offset;          // reads issued in the window, held at 40
  logic [8:0] window_end;      // read_low + WINDOW + DEPTH - 1
  logic       window_final;
  logic [8:0] start_step;
  logic       parts_done;
  logic       window_ready;
  logic       launch;
  logic       issue;
  logic [8:0] issue_step;
  logic       issue_top;
  logic       issue_output;
  logic       window_last;
  logic       page_last;

  assign start_step   = window_final ? last_step : window_end;
  assign parts_done   = (read_part == part_count);
  assign window_ready = (written_part > read_part) || (written_count > start_step);
  assign launch       = !active && !parts_done && window_ready;
  assign issue        = active || launch;
  assign issue_step   = active ? step : start_step;
  assign window_last  = active && (step == read_low);
  assign page_last    = window_last && window_final && (read_part == part_count - 2'd1);

  // The word of step s is chosen by the top bit of the state after step s.
  // That bit equals bit 2 of the state after step s + 3, which the state
  // register holds while the read of step s is set up, once the window has
  // three reads out. The first three reads of a window follow state 0.
  assign issue_top = active && (offset >= 6'd3) && state[2];

  assign issue_output = active && (window_final ? (offset >= 6'(TAIL)) : (offset >= 6'(DEPTH)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      step         <= '0;
      offset       <= '0;
      read_part    <= '0;
      read_low     <= '0;
      window_end   <= 9'(WINDOW + DEPTH - 1);
      window_final <= 1'b0;
    end else if (page_start) begin
      active       <= 1'b0;
      read_part    <= '0;
      read_low     <= '0;
      window_end   <= 9'(WINDOW + DEPTH - 1);
      window_final <= 1'b0;
    end else if (launch) begin
      active <= 1'b1;
      step   <= start_step - 9'd1;
      offset <= 6'd1;
    end else if (active) begin
      if (offset != 6'(DEPTH)) begin
        offset <= offset + 6'd1;
      end
      if (window_last) begin
        active <= 1'b0;
        if (window_final) begin
          read_part    <= read_part + 2'd1;
          read_low     <= '0;
          window_end   <= 9'(WINDOW + DEPTH - 1);
          window_final <= 1'b0;
        end else begin
          read_low     <= read_low + 9'(WINDOW);
          window_end   <= window_end + 9'(WINDOW);
          window_final <= (10'(window_end) + 10'(WINDOW)) >= 10'(last_step);
        end
      end else begin
        step <= step - 9'd1;
      end
    end
  end

  // SURVIVOR READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      read_address <= '0;
    end else begin
      read_enable  <= issue;
      read_address <= {issue_step[6:0], issue_top};
    end
  end

  // READ TAGS
  // Stage 0 is the cycle in which the read is issued, stage 2 the one in which
  // its word sits in the capture register.
  logic       tag_valid [3];
  logic       tag_start [3];
  logic       tag_output [3];
  logic       tag_last [3];
  logic [8:0] tag_index [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
      tag_valid[2] <= 1'b0;
    end else begin
      tag_valid[0] <= issue;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_start[0]  <= launch;
    tag_output[0] <= issue_output;
    tag_last[0]   <= page_last;
    tag_index[0]  <= ((read_part == 2'd1) ? ODD_PART_BASE : 9'd0) + issue_step;
    tag_start[1]  <= tag_start[0];
    tag_output[1] <= tag_output[0];
    tag_last[1]   <= tag_last[0];
    tag_index[1]  <= tag_index[0];
    tag_output[2] <= tag_output[1];
    tag_last[2]   <= tag_last[1];
    tag_index[2]  <= tag_index[1];
  end

  // STATE REGISTER
  assign decision = read_data[state[4:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (tag_valid[1] && tag_start[1]) begin
      state <= '0;
    end else if (tag_valid[2]) begin
      state <= {state[4:0], decision};
    end
  end

  // DECODED BIT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      bit_last  <= 1'b0;
    end else begin
      bit_valid <= tag_valid[2] && tag_output[2];
      bit_last  <= tag_valid[2] && tag_last[2];
    end
  end

  always_ff @(posedge clk) begin
    bit_index <= tag_index[2];
    bit_value <= state[5];
  end

endmodule

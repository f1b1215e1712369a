// Branch metrics, 32 add-compare-select units and the 64 path metrics of the Viterbi decoder.
module ndec_vit_trellis (
  input  logic        clk,             // datapath clock, gated while no page is decoded
  input  logic        metric_clk,      // path-metric clock, runs in second halves and restarts
  input  logic        branch_load,
  input  logic        branch_swap,
  input  logic [7:0]  symbols,
  input  logic        metric_restart,
  output logic [31:0] decisions
);

  localparam logic [8:0] START_METRIC = 9'd64;

  // Codeword {c1, c2} of the even old state 2k with input bit 0. Both generators
  // use the oldest and the newest bit, so the odd state and input bit 1 each
  // invert both coded bits.
  function automatic logic [1:0] even_codeword(input int unit);
    logic [6:0] register_bits;
    register_bits = 7'(2 * unit);
    return {^(register_bits & 7'o171), ~^(register_bits & 7'o133)};
  endfunction

  // BRANCH COSTS
  logic [3:0] first_symbol;
  logic [3:0] second_symbol;
  logic [3:0] first_cost_zero;
  logic [3:0] first_cost_one;
  logic [3:0] second_cost_zero;
  logic [3:0] second_cost_one;
  logic [4:0] step_branch [4];
  logic [5:0] step_difference [4];   // metric of the complement codeword less this one

  assign first_symbol  = symbols[3:0];
  assign second_symbol = symbols[7:4];

  // 7 - s and s + 8 of a 4-bit two's complement symbol
  assign first_cost_zero  = {first_symbol[3], ~first_symbol[2:0]};
  assign first_cost_one   = {~first_symbol[3], first_symbol[2:0]};
  assign second_cost_zero = {second_symbol[3], ~second_symbol[2:0]};
  assign second_cost_one  = {~second_symbol[3], second_symbol[2:0]};

  assign step_branch[0] = 5'(first_cost_zero) + 5'(second_cost_zero);
  assign step_branch[1] = 5'(first_cost_zero) + 5'(second_cost_one);
  assign step_branch[2] = 5'(first_cost_one) + 5'(second_cost_zero);
  assign step_branch[3] = 5'(first_cost_one) + 5'(second_cost_one);

  for (genvar code = 0; code < 4; code++) begin : g_code
    assign step_difference[code] = 6'(step_branch[3 - code]) - 6'(step_branch[code]);
  end

  // BRANCH METRIC REGISTER
  // Indexed by codeword. For the second half the entries are swapped, which
  // turns every unit's codeword into the one for input bit 1.
  logic [4:0] branch [4];
  logic [5:0] branch_difference [4];

  for (genvar code = 0; code < 4; code++) begin : g_branch
    always_ff @(posedge clk) begin
      if (branch_load) begin
        branch[code]            <= step_branch[code];
        branch_difference[code] <= step_difference[code];
      end else if (branch_swap) begin
        branch[code]            <= branch[3 - code];
        branch_difference[code] <= branch_difference[3 - code];
      end
    end
  end

  // ADD COMPARE SELECT
  logic [8:0]  metric [64];
  logic [8:0]  first_half [32];
  logic [8:0]  acs_metric [32];
  logic [31:0] acs_decision;

  for (genvar unit = 0; unit < 32; unit++) begin : g_unit
    localparam logic [1:0] CODEWORD = even_codeword(unit);

    ndec_vit_acs u_acs (
      .metric_even       (metric[2 * unit]),
      .metric_odd        (metric[2 * unit + 1]),
      .branch_even       (branch[CODEWORD]),
      .branch_odd        (branch[~CODEWORD]),
      .branch_difference (branch_difference[CODEWORD]),
      .metric            (acs_metric[unit]),
      .decision          (acs_decision[unit])
    );

    always_ff @(posedge clk) begin
      first_half[unit] <= acs_metric[unit];
    end

    // PATH METRIC REGISTER
    // Loaded only at the end of a second half, so both halves read the old metrics.
    always_ff @(posedge metric_clk) begin
      if (metric_restart) begin
        metric[unit]      <= (unit == 0) ? 9'd0 : START_METRIC;
        metric[unit + 32] <= START_METRIC;
      end else begin
        metric[unit]      <= first_half[unit];
        metric[unit + 32] <= acs_metric[unit];
      end
    end
  end

  always_ff @(posedge clk) begin
    decisions <= acs_decision;
  end

endmodule

// Add-compare-select unit for one Viterbi butterfly half.
module ndec_vit_acs (
  input  logic [8:0] metric_even,
  input  logic [8:0] metric_odd,
  input  logic [4:0] branch_even,
  input  logic [4:0] branch_odd,
  input  logic [5:0] branch_difference,   // branch_odd - branch_even
  output logic [8:0] metric,
  output logic       decision
);

  logic [8:0] candidate_even;
  logic [8:0] candidate_odd;
  logic [8:0] addend_odd;
  logic [8:0] addend_even;
  logic [8:0] addend_branch;
  logic [8:0] partial_sum;
  logic [8:0] partial_carry;
  logic [8:0] difference;

  assign candidate_even = metric_even + 9'(branch_even);
  assign candidate_odd  = metric_odd + 9'(branch_odd);

  // COMPARE
  // The candidate difference comes from a carry-save row and one carry chain,
  // so the compare does not wait for the candidate adders. With metrics modulo
  // 512 the odd candidate is smaller when bit 8 is set, and a tie keeps the even one.
  assign addend_odd    = metric_odd;
  assign addend_even   = ~metric_even;
  assign addend_branch = {{3{branch_difference[5]}}, branch_difference};
  assign partial_sum   = addend_odd ^ addend_even ^ addend_branch;
  assign partial_carry = (addend_odd & addend_even) | (addend_odd & addend_branch) | (addend_even & addend_branch);
  assign difference    = partial_sum + {partial_carry[7:0], 1'b1};
  assign decision      = difference[8];

  // SELECT
  assign metric = decision ? candidate_odd : candidate_even;

endmodule

// Reset synchronizer that asserts and releases on the clock of its domain.
module ndec_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Assertion also passes through the two stages, so every flop of the domain
  // enters reset on a clock edge and paths to a synchronous neighbour stay timed.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan takes the reset straight from the pin.
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule

// Circular shifter that moves the LLRs of a block column between element and lane order.
module ndec_ldpc_rotator #(
  parameter int LANES = 16,
  parameter int WIDTH = 8
) (
  input  logic [3:0]             shift,
  input  logic [LANES*WIDTH-1:0] in,
  output logic [LANES*WIDTH-1:0] out
);

  // Output element r takes input element (r + shift) mod LANES, in four steps
  // of 1, 2, 4 and 8 elements.
  logic [LANES*WIDTH-1:0] step [5];

  assign step[0] = in;

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    localparam int DISTANCE = 1 << stage;

    for (genvar element = 0; element < LANES; element++) begin : g_element
      localparam int SOURCE = (element + DISTANCE) % LANES;

      assign step[stage + 1][element*WIDTH +: WIDTH] = shift[stage] ? step[stage][SOURCE*WIDTH +: WIDTH]
                                                                    : step[stage][element*WIDTH +: WIDTH];
    end
  end

  assign out = step[4];

endmodule

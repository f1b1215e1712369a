// Inverter pair that drives SRAM address and mask pins within their slew limit.
module ndec_pin_driver #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] inverted;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    (* keep *) sky130_fd_sc_hd__clkinv_4 u_first (
      .A (in[bit_index]),
      .Y (inverted[bit_index])
    );
    (* keep *) sky130_fd_sc_hd__clkinv_8 u_last (
      .A (inverted[bit_index]),
      .Y (out[bit_index])
    );
  end

endmodule

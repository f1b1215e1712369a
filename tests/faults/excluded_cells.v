// deliberate test bug: a netlist with excluded cells (a latch found only by its Liberty group, a drive-16 clock buffer, a four-high stack and a delay cell)
module ndec_excluded_cells (
  input  wire clk,
  input  wire enable,
  input  wire a,
  input  wire b,
  input  wire c,
  input  wire d,
  output wire y,
  output wire z
);
  wire held;
  wire clk_buffered;
  wire delayed;

  sky130_fd_sc_hd__lpflow_inputisolatch_1 u_hold (.D(a), .SLEEP_B(enable), .Q(held));
  sky130_fd_sc_hd__clkbuf_16 u_clock (.A(clk), .X(clk_buffered));
  sky130_fd_sc_hd__a41oi_1 u_stack (.A1(held), .A2(b), .A3(c), .A4(d), .B1(clk_buffered), .Y(y));
  sky130_fd_sc_hd__dlygate4sd3_1 u_delay (.A(a), .X(delayed));
  sky130_fd_sc_hd__inv_2 u_inverter (.A(delayed), .Y(z));
endmodule

// Wrapper for the 1024x8 dual-port SRAM macro with its pin drivers and read capture register.
module ndec_sram_8x1024 (
  input  logic       clk,
  input  logic       wr_en,
  input  logic [9:0] wr_addr,
  input  logic [7:0] wr_data,
  input  logic       rd_en,
  input  logic [9:0] rd_addr,
  output logic [7:0] rd_data
);

  logic [9:0] wr_addr_pin;
  logic [9:0] rd_addr_pin;
  logic [0:0] wr_mask_pin;
  logic [7:0] dout1;
  logic [7:0] dout0_unused;

  // ADDRESS AND MASK PIN DRIVERS
  // Each addr0, addr1 and wmask0 pin has a 0.04 ns slew limit, so each gets its
  // own inverter pair ending in a clkinv_8 that the floorplan places at the pin.
  ndec_pin_driver #(.WIDTH(10)) u_wr_addr_driver (.in(wr_addr), .out(wr_addr_pin));
  ndec_pin_driver #(.WIDTH(10)) u_rd_addr_driver (.in(rd_addr), .out(rd_addr_pin));
  ndec_pin_driver #(.WIDTH(1))  u_wr_mask_driver (.in(1'b1), .out(wr_mask_pin));

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (~wr_en),
    .wmask0 (wr_mask_pin),
    .addr0  (wr_addr_pin),
    .din0   (wr_data),
    .dout0  (dout0_unused),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr_pin),
    .dout1  (dout1)
  );

  // READ CAPTURE
  // dout1 is valid after the falling edge and goes straight into this register.
  always_ff @(posedge clk) begin
    rd_data <= dout1;
  end

endmodule

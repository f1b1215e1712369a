`timescale 1ns / 1ps

module ndec_xprop_tb;

  localparam real CORE_PERIOD = 12.5;
  localparam real CTL_PERIOD  = 25.0;
  localparam real SYM_PERIOD  = 15.2737;
  localparam real RESET_NS    = 200.0;
  localparam int  CYCLES      = 400;   // core_clk cycles after the release

  // PORTS
  logic        core_clk = 1'b1;
  logic        ctl_clk = 1'b1;
  logic        sym_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        sym_rst_n = 1'b0;
  logic        sym_tready;
  logic [31:0] msg_tdata;
  logic        msg_tlast;
  logic        msg_tvalid;
  logic        ctl_awready;
  logic        ctl_wready;
  logic [1:0]  ctl_bresp;
  logic        ctl_bvalid;
  logic        ctl_arready;
  logic [31:0] ctl_rdata;
  logic [1:0]  ctl_rresp;
  logic        ctl_rvalid;
  logic        ctl_irq;
  logic [9:0]  scan_out;

  // Every input other than the clocks and resets is held at 0.
  ndec dut (
    .core_clk    (core_clk),
    .ctl_clk     (ctl_clk),
    .sym_clk     (sym_clk),
    .core_rst_n  (core_rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .sym_rst_n   (sym_rst_n),
    .sym_tdata   (32'd0),
    .sym_tuser   (8'd0),
    .sym_tlast   (1'b0),
    .sym_tvalid  (1'b0),
    .sym_tready  (sym_tready),
    .msg_tdata   (msg_tdata),
    .msg_tlast   (msg_tlast),
    .msg_tvalid  (msg_tvalid),
    .msg_tready  (1'b0),
    .ctl_awaddr  (12'd0),
    .ctl_awvalid (1'b0),
    .ctl_awready (ctl_awready),
    .ctl_wdata   (32'd0),
    .ctl_wstrb   (4'd0),
    .ctl_wvalid  (1'b0),
    .ctl_wready  (ctl_wready),
    .ctl_bresp   (ctl_bresp),
    .ctl_bvalid  (ctl_bvalid),
    .ctl_bready  (1'b0),
    .ctl_araddr  (12'd0),
    .ctl_arvalid (1'b0),
    .ctl_arready (ctl_arready),
    .ctl_rdata   (ctl_rdata),
    .ctl_rresp   (ctl_rresp),
    .ctl_rvalid  (ctl_rvalid),
    .ctl_rready  (1'b0),
    .ctl_irq     (ctl_irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (10'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // ctl_clk rises with every second core_clk edge, and sym_clk is free running.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CTL_PERIOD / 2) ctl_clk = ~ctl_clk;
  initial #(SYM_PERIOD / 4) forever #(SYM_PERIOD / 2) sym_clk = ~sym_clk;

  // CONTROL OUTPUTS
  wire [18:0] controls = {sym_tready, msg_tvalid, msg_tlast, ctl_awready, ctl_wready, ctl_bvalid,
                          ctl_arready, ctl_rvalid, ctl_irq, scan_out};
  string names [19] = '{"sym_tready", "msg_tvalid", "msg_tlast", "ctl_awready", "ctl_wready",
                        "ctl_bvalid", "ctl_arready", "ctl_rvalid", "ctl_irq",
                        "scan_out[9]", "scan_out[8]", "scan_out[7]", "scan_out[6]", "scan_out[5]",
                        "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  // Outputs are sampled on the falling edges of core_clk and sym_clk, away
  // from the edges that launch them.
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  bit [18:0] reported = '0;

  task automatic sample();
    if (!checking) return;
    samples++;
    for (int i = 0; i < 19; i++) begin
      if (controls[18 - i] !== 1'b0 && controls[18 - i] !== 1'b1) begin
        unknown++;
        if (!reported[i]) $display("XPROP FAIL %s is %b at %0.3f ns", names[i], controls[18 - i], $realtime);
        reported[i] = 1'b1;
      end
    end
  endtask

  always @(negedge core_clk) sample();
  always @(negedge sym_clk) sample();

  // RESET AND RUN
  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    sym_rst_n = 1'b1;
    checking = 1'b1;
    repeat (CYCLES) @(posedge core_clk);
    #1;
    $display("XPROP samples %0d, unknown %0d", samples, unknown);
    if (unknown == 0) $display("XPROP PASS");
    $finish;
  end

endmodule

// AXI4-Lite register file on ctl_clk with the configuration, status and interrupt registers.
module ndec_regs (
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,
  input  logic         core_rst_n,         // core domain reset, sampled as data

  // AXI4-LITE SLAVE
  input  logic [11:0]  ctl_awaddr,
  input  logic         ctl_awvalid,
  output logic         ctl_awready,
  input  logic [31:0]  ctl_wdata,
  input  logic [3:0]   ctl_wstrb,
  input  logic         ctl_wvalid,
  output logic         ctl_wready,
  output logic [1:0]   ctl_bresp,
  output logic         ctl_bvalid,
  input  logic         ctl_bready,
  input  logic [11:0]  ctl_araddr,
  input  logic         ctl_arvalid,
  output logic         ctl_arready,
  output logic [31:0]  ctl_rdata,
  output logic [1:0]   ctl_rresp,
  output logic         ctl_rvalid,
  input  logic         ctl_rready,
  output logic         ctl_irq,

  // CONFIGURATION
  output logic         early_stop_en,
  output logic         has_store_en,
  output logic [127:0] leo_rate,
  output logic [255:0] gf_coef,

  // REQUESTS TO THE CORE
  output logic         phase_toggle,
  output logic         free_request,
  output logic [31:0]  free_mask,
  output logic         pop_request,
  output logic         start_request,
  output logic [7:0]   start_tag,

  // CORE STATUS
  input  logic         vit_busy,
  input  logic         ldpc_busy,
  input  logic         gf_busy,
  input  logic [1:0]   slot_full,
  input  logic [3:0]   info_count,
  input  logic [31:0]  info_head,
  input  logic [31:0]  used_mask,
  input  logic [15:0]  page_errors,
  input  logic [15:0]  drop_count,
  input  logic [3:0]   core_events         // gf_done, has_drop, has_page, page_error
);

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h00C;
  localparam logic [11:0] ADDR_LEO_RATE0   = 12'h010;
  localparam logic [11:0] ADDR_STATUS      = 12'h100;
  localparam logic [11:0] ADDR_PAGE_ERRORS = 12'h104;
  localparam logic [11:0] ADDR_HAS_DROPS   = 12'h108;
  localparam logic [11:0] ADDR_HAS_USED    = 12'h10C;
  localparam logic [11:0] ADDR_HAS_FREE    = 12'h110;
  localparam logic [11:0] ADDR_HAS_INFO    = 12'h114;
  localparam logic [11:0] ADDR_GF_COEF0    = 12'h120;
  localparam logic [11:0] ADDR_GF_CTRL     = 12'h140;
  localparam logic [11:0] ADDR_GF_STATUS   = 12'h144;

  localparam logic [31:0] BLOCK_ID = 32'h4E44_4543;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  logic         write_ready;
  logic         read_ready;
  logic [1:0]   ctrl;
  logic [4:0]   irq_status;
  logic [4:0]   irq_enable;

  // WRITE DECODE
  logic [11:0] write_address;
  logic [2:0]  write_coef_index;
  logic [1:0]  write_rate_index;
  logic        write_accept;
  logic        write_core_side;
  logic        write_full;
  logic        write_coef;
  logic        write_rate;
  logic        write_gf;
  logic        write_mapped;
  logic        write_refused;
  logic        write_lost;
  logic        write_ok;
  logic        write_do;
  logic        gf_busy_view;

  assign write_address    = {ctl_awaddr[11:2], 2'b00};
  assign write_coef_index = ctl_awaddr[4:2];
  assign write_rate_index = ctl_awaddr[3:2];
  assign write_accept     = ctl_awvalid & ctl_wvalid & write_ready;
  assign write_core_side  = ctl_awaddr[11:8] == 4'h1;
  assign write_full       = ctl_wstrb == 4'b1111;
  assign write_coef       = write_address[11:5] == ADDR_GF_COEF0[11:5];
  assign write_rate       = write_address[11:4] == ADDR_LEO_RATE0[11:4];
  assign write_gf         = write_coef | (write_address == ADDR_GF_CTRL);

  always_comb begin
    write_mapped = write_gf | write_rate;
    case (write_address)
      ADDR_ID,
      ADDR_CTRL,
      ADDR_IRQ_STATUS,
      ADDR_IRQ_ENABLE,
      ADDR_STATUS,
      ADDR_PAGE_ERRORS,
      ADDR_HAS_DROPS,
      ADDR_HAS_USED,
      ADDR_HAS_FREE,
      ADDR_HAS_INFO,
      ADDR_GF_STATUS: write_mapped = 1'b1;
      default: ;
    endcase
  end

  // A start reaches the core's busy flag only after the following ctl edge,
  // so the request itself keeps the row registers locked until then.
  assign gf_busy_view = gf_busy | start_request;

  // A core-side transfer can be accepted in the ctl cycle in which the core
  // enters reset, because the readies are registered. It is answered with
  // SLVERR and has no effect.
  assign write_lost    = write_core_side & ~core_rst_n;
  assign write_refused = write_gf & gf_busy_view & ~write_lost;
  assign write_ok      = write_mapped & write_full & ~write_refused & ~write_lost;
  assign write_do      = write_accept & write_ok;

  // READ DECODE
  logic [11:0] read_address;
  logic [2:0]  read_coef_index;
  logic [1:0]  read_rate_index;
  logic        read_accept;
  logic        read_core_side;
  logic        read_coef;
  logic        read_rate;
  logic        read_lost;
  logic        read_mapped;
  logic [31:0] read_value;

  assign read_address    = {ctl_araddr[11:2], 2'b00};
  assign read_coef_index = ctl_araddr[4:2];
  assign read_rate_index = ctl_araddr[3:2];
  assign read_accept     = ctl_arvalid & read_ready;
  assign read_core_side  = ctl_araddr[11:8] == 4'h1;
  assign read_coef       = read_address[11:5] == ADDR_GF_COEF0[11:5];
  assign read_rate       = read_address[11:4] == ADDR_LEO_RATE0[11:4];
  assign read_lost       = read_core_side & ~core_rst_n;

  always_comb begin
    read_mapped = 1'b1;
    read_value  = '0;
    case (read_address)
      ADDR_ID:          read_value = BLOCK_ID;
      ADDR_CTRL:        read_value = {30'd0, ctrl};
      ADDR_IRQ_STATUS:  read_value = {27'd0, irq_status};
      ADDR_IRQ_ENABLE:  read_value = {27'd0, irq_enable};
      ADDR_STATUS:      read_value = {20'd0, info_count, 3'd0, slot_full, gf_busy_view, ldpc_busy, vit_busy};
      ADDR_PAGE_ERRORS: read_value = {16'd0, page_errors};
      ADDR_HAS_DROPS:   read_value = {16'd0, drop_count};
      ADDR_HAS_USED:    read_value = used_mask;
      ADDR_HAS_FREE:    read_value = '0;
      ADDR_HAS_INFO:    read_value = info_head;
      ADDR_GF_CTRL:     read_value = '0;
      ADDR_GF_STATUS:   read_value = {31'd0, gf_busy_view};
      default: begin
        if (read_rate) begin
          for (int index = 0; index < 4; index++) begin
            if (read_rate_index == index) begin
              read_value = leo_rate[32 * index +: 32];
            end
          end
        end else if (read_coef) begin
          for (int index = 0; index < 8; index++) begin
            if (read_coef_index == index) begin
              read_value = gf_coef[32 * index +: 32];
            end
          end
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase

    if (read_lost) begin
      read_value = '0;
    end
  end

  // HANDSHAKES
  // The write readies rise only after both valids are seen, so AW and W are
  // always taken together. While the core is in reset a ctl-side transfer is
  // taken one cycle after its valid is seen, so the registered readies never
  // open for a core-side address.
  logic bvalid_next;
  logic rvalid_next;
  logic write_ready_next;
  logic read_ready_next;

  assign bvalid_next = write_accept | (ctl_bvalid & ~ctl_bready);
  assign rvalid_next = read_accept | (ctl_rvalid & ~ctl_rready);

  assign write_ready_next = ~bvalid_next & ctl_awvalid & ctl_wvalid & ~write_accept
                          & (core_rst_n | ~write_core_side);
  assign read_ready_next  = ~rvalid_next
                          & (core_rst_n | (ctl_arvalid & ~read_accept & ~read_core_side));

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
      ctl_bvalid  <= 1'b0;
      ctl_bresp   <= OKAY;
      ctl_rvalid  <= 1'b0;
      ctl_rresp   <= OKAY;
      ctl_rdata   <= '0;
    end else begin
      write_ready <= write_ready_next;
      read_ready  <= read_ready_next;
      ctl_bvalid  <= bvalid_next;
      ctl_rvalid  <= rvalid_next;

      if (write_accept) begin
        ctl_bresp <= write_ok ? OKAY : SLVERR;
      end

      if (read_accept) begin
        ctl_rresp <= (read_mapped & ~read_lost) ? OKAY : SLVERR;
        ctl_rdata <= read_value;
      end
    end
  end

  assign ctl_awready = write_ready;
  assign ctl_wready  = write_ready;
  assign ctl_arready = read_ready;

  // CONFIGURATION REGISTERS
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      ctrl       <= 2'b11;
      irq_enable <= '0;
      leo_rate   <= '0;
      gf_coef    <= '0;
    end else if (write_do) begin
      if (write_address == ADDR_CTRL) begin
        ctrl <= ctl_wdata[1:0];
      end
      if (write_address == ADDR_IRQ_ENABLE) begin
        irq_enable <= ctl_wdata[4:0];
      end
      // Words are selected by constant slices, because Yosys's frontend builds a
      // wrong write mask for a part-select with a variable base.
      for (int index = 0; index < 4; index++) begin
        if (write_rate && write_rate_index == index) begin
          leo_rate[32 * index +: 32] <= ctl_wdata;
        end
      end
      for (int index = 0; index < 8; index++) begin
        if (write_coef && write_coef_index == index) begin
          gf_coef[32 * index +: 32] <= ctl_wdata;
        end
      end
    end
  end

  assign early_stop_en = ctrl[0];
  assign has_store_en  = ctrl[1];

  // INTERRUPT
  logic [4:0] irq_clear;
  logic [4:0] irq_set;
  logic [4:0] irq_status_next;
  logic [4:0] irq_enable_next;

  assign irq_clear = (write_do && write_address == ADDR_IRQ_STATUS) ? ctl_wdata[4:0] : 5'd0;
  assign irq_set   = {write_accept & write_refused, core_events};

  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = (write_do && write_address == ADDR_IRQ_ENABLE) ? ctl_wdata[4:0] : irq_enable;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      irq_status <= '0;
      ctl_irq    <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      ctl_irq    <= |(irq_status_next & irq_enable_next);
    end
  end

  // CORE REQUESTS
  // Each request is high for exactly one ctl cycle, because the readies stay
  // low while the response of the transfer that raised it is waiting.
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      phase_toggle  <= 1'b0;
      free_request  <= 1'b0;
      free_mask     <= '0;
      pop_request   <= 1'b0;
      start_request <= 1'b0;
      start_tag     <= '0;
    end else begin
      phase_toggle  <= ~phase_toggle;
      free_request  <= write_do && write_address == ADDR_HAS_FREE;
      start_request <= write_do && write_address == ADDR_GF_CTRL && ctl_wdata[0];
      pop_request   <= read_accept && read_address == ADDR_HAS_INFO && !read_lost && info_head[31];

      if (write_do && write_address == ADDR_HAS_FREE) begin
        free_mask <= ctl_wdata;
      end
      if (write_do && write_address == ADDR_GF_CTRL) begin
        start_tag <= ctl_wdata[15:8];
      end
    end
  end

endmodule

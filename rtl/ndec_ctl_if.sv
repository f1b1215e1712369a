// Control interface: register file on ctl_clk and its core-side bridge on core_clk.
module ndec_ctl_if (
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,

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

  // CORE STROBES
  output logic         has_free_strobe,
  output logic [31:0]  has_free_mask,
  output logic         has_info_pop,
  output logic         gf_start,
  output logic [7:0]   gf_tag,

  // CORE STATUS AND EVENTS
  input  logic         vit_busy,
  input  logic         ldpc_busy,
  input  logic         gf_busy,
  input  logic [1:0]   slot_full,
  input  logic         page_error,
  input  logic [31:0]  has_info_head,
  input  logic [3:0]   has_info_count,
  input  logic [31:0]  has_used_mask,
  input  logic [15:0]  has_drop_count,
  input  logic         has_page_event,
  input  logic         has_drop_event,
  input  logic         gf_done_event
);

  logic        phase_toggle;
  logic        free_request;
  logic [31:0] free_mask;
  logic        pop_request;
  logic        start_request;
  logic [7:0]  start_tag;
  logic        held_vit_busy;
  logic        held_ldpc_busy;
  logic        held_gf_busy;
  logic [1:0]  held_slot_full;
  logic [31:0] held_info_head;
  logic [3:0]  held_info_count;
  logic [31:0] held_used_mask;
  logic [15:0] held_drop_count;
  logic [15:0] page_errors;
  logic [3:0]  events;

  // REGISTER FILE
  ndec_regs u_regs (
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .core_rst_n    (core_rst_n),
    .ctl_awaddr    (ctl_awaddr),
    .ctl_awvalid   (ctl_awvalid),
    .ctl_awready   (ctl_awready),
    .ctl_wdata     (ctl_wdata),
    .ctl_wstrb     (ctl_wstrb),
    .ctl_wvalid    (ctl_wvalid),
    .ctl_wready    (ctl_wready),
    .ctl_bresp     (ctl_bresp),
    .ctl_bvalid    (ctl_bvalid),
    .ctl_bready    (ctl_bready),
    .ctl_araddr    (ctl_araddr),
    .ctl_arvalid   (ctl_arvalid),
    .ctl_arready   (ctl_arready),
    .ctl_rdata     (ctl_rdata),
    .ctl_rresp     (ctl_rresp),
    .ctl_rvalid    (ctl_rvalid),
    .ctl_rready    (ctl_rready),
    .ctl_irq       (ctl_irq),
    .early_stop_en (early_stop_en),
    .has_store_en  (has_store_en),
    .leo_rate      (leo_rate),
    .gf_coef       (gf_coef),
    .phase_toggle  (phase_toggle),
    .free_request  (free_request),
    .free_mask     (free_mask),
    .pop_request   (pop_request),
    .start_request (start_request),
    .start_tag     (start_tag),
    .vit_busy      (held_vit_busy),
    .ldpc_busy     (held_ldpc_busy),
    .gf_busy       (held_gf_busy),
    .slot_full     (held_slot_full),
    .info_count    (held_info_count),
    .info_head     (held_info_head),
    .used_mask     (held_used_mask),
    .page_errors   (page_errors),
    .drop_count    (held_drop_count),
    .core_events   (events)
  );

  // CORE BRIDGE
  ndec_ctl_bridge u_bridge (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .phase_toggle    (phase_toggle),
    .free_request    (free_request),
    .free_mask       (free_mask),
    .pop_request     (pop_request),
    .start_request   (start_request),
    .start_tag       (start_tag),
    .has_free_strobe (has_free_strobe),
    .has_free_mask   (has_free_mask),
    .has_info_pop    (has_info_pop),
    .gf_start        (gf_start),
    .gf_tag          (gf_tag),
    .vit_busy        (vit_busy),
    .ldpc_busy       (ldpc_busy),
    .gf_busy         (gf_busy),
    .slot_full       (slot_full),
    .page_error      (page_error),
    .has_info_head   (has_info_head),
    .has_info_count  (has_info_count),
    .has_used_mask   (has_used_mask),
    .has_drop_count  (has_drop_count),
    .has_page_event  (has_page_event),
    .has_drop_event  (has_drop_event),
    .gf_done_event   (gf_done_event),
    .held_vit_busy   (held_vit_busy),
    .held_ldpc_busy  (held_ldpc_busy),
    .held_gf_busy    (held_gf_busy),
    .held_slot_full  (held_slot_full),
    .held_info_head  (held_info_head),
    .held_info_count (held_info_count),
    .held_used_mask  (held_used_mask),
    .held_drop_count (held_drop_count),
    .page_errors     (page_errors),
    .events          (events)
  );

endmodule

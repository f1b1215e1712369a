// Navigation-message decoder top level.
module ndec (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        ctl_clk,
  input  logic        sym_clk,
  input  logic        core_rst_n,
  input  logic        ctl_rst_n,
  input  logic        sym_rst_n,

  // SYMBOL INPUT
  input  logic [31:0] sym_tdata,
  input  logic [7:0]  sym_tuser,
  input  logic        sym_tlast,
  input  logic        sym_tvalid,
  output logic        sym_tready,

  // MESSAGE OUTPUT
  output logic [31:0] msg_tdata,
  output logic        msg_tlast,
  output logic        msg_tvalid,
  input  logic        msg_tready,

  // CONTROL
  input  logic [11:0] ctl_awaddr,
  input  logic        ctl_awvalid,
  output logic        ctl_awready,
  input  logic [31:0] ctl_wdata,
  input  logic [3:0]  ctl_wstrb,
  input  logic        ctl_wvalid,
  output logic        ctl_wready,
  output logic [1:0]  ctl_bresp,
  output logic        ctl_bvalid,
  input  logic        ctl_bready,
  input  logic [11:0] ctl_araddr,
  input  logic        ctl_arvalid,
  output logic        ctl_arready,
  output logic [31:0] ctl_rdata,
  output logic [1:0]  ctl_rresp,
  output logic        ctl_rvalid,
  input  logic        ctl_rready,
  output logic        ctl_irq,

  // TEST
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // RESETS
  logic core_rst_int_n;
  logic ctl_rst_int_n;
  logic fifo_sym_rst_n;
  logic fifo_core_rst_n;
  logic fifo_rst_pin_n;

  assign fifo_rst_pin_n = sym_rst_n & core_rst_n;

  ndec_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_int_n)
  );

  ndec_reset_sync u_ctl_reset (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ctl_rst_int_n)
  );

  // Either side's reset clears both halves of the symbol FIFO.
  ndec_reset_sync u_fifo_sym_reset (
    .clk       (sym_clk),
    .rst_n_in  (fifo_rst_pin_n),
    .scan_mode (scan_mode),
    .rst_n_out (fifo_sym_rst_n)
  );

  ndec_reset_sync u_fifo_core_reset (
    .clk       (core_clk),
    .rst_n_in  (fifo_rst_pin_n),
    .scan_mode (scan_mode),
    .rst_n_out (fifo_core_rst_n)
  );

  // SYMBOL INPUT
  logic        beat_valid;
  logic        beat_ready;
  logic [31:0] beat_data;
  logic [7:0]  beat_user;
  logic        beat_last;

  ndec_sym_in u_sym_in (
    .sym_clk    (sym_clk),
    .sym_rst_n  (fifo_sym_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (fifo_core_rst_n),
    .sym_tdata  (sym_tdata),
    .sym_tuser  (sym_tuser),
    .sym_tlast  (sym_tlast),
    .sym_tvalid (sym_tvalid),
    .sym_tready (sym_tready),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_user  (beat_user),
    .beat_last  (beat_last)
  );

  // DEINTERLEAVER
  logic         early_stop_en;
  logic         has_store_en;
  logic [127:0] leo_rate;
  logic         vit_in_valid;
  logic         vit_in_ready;
  logic [7:0]   vit_in_symbols;
  logic         vit_in_part_last;
  logic         vit_in_page_last;
  logic [5:0]   vit_in_channel;
  logic [1:0]   vit_in_type;
  logic         ldpc_in_valid;
  logic         ldpc_in_ready;
  logic [7:0]   ldpc_in_symbols;
  logic         ldpc_in_last;
  logic [5:0]   ldpc_in_channel;
  logic [1:0]   ldpc_in_rate;
  logic         page_error;
  logic [1:0]   slot_full;

  ndec_deint u_deint (
    .clk           (core_clk),
    .rst_n         (core_rst_int_n),
    .stream_reset  (~fifo_core_rst_n),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .leo_rate      (leo_rate),
    .vit_valid     (vit_in_valid),
    .vit_ready     (vit_in_ready),
    .vit_symbols   (vit_in_symbols),
    .vit_part_last (vit_in_part_last),
    .vit_page_last (vit_in_page_last),
    .vit_channel   (vit_in_channel),
    .vit_type      (vit_in_type),
    .ldpc_valid    (ldpc_in_valid),
    .ldpc_ready    (ldpc_in_ready),
    .ldpc_symbols  (ldpc_in_symbols),
    .ldpc_last     (ldpc_in_last),
    .ldpc_channel  (ldpc_in_channel),
    .ldpc_rate     (ldpc_in_rate),
    .page_error    (page_error),
    .slot_full     (slot_full)
  );

  // VITERBI DECODER
  logic        vit_msg_valid;
  logic        vit_msg_ready;
  logic [31:0] vit_msg_data;
  logic        vit_msg_last;
  logic        has_page_valid;
  logic        has_page_ready;
  logic [31:0] has_page_data;
  logic        has_page_last;
  logic        vit_busy;

  ndec_vit u_vit (
    .clk           (core_clk),
    .rst_n         (core_rst_int_n),
    .scan_en       (scan_en),
    .sym_valid     (vit_in_valid),
    .sym_ready     (vit_in_ready),
    .sym_symbols   (vit_in_symbols),
    .sym_part_last (vit_in_part_last),
    .sym_page_last (vit_in_page_last),
    .sym_channel   (vit_in_channel),
    .sym_type      (vit_in_type),
    .msg_valid     (vit_msg_valid),
    .msg_ready     (vit_msg_ready),
    .msg_data      (vit_msg_data),
    .msg_last      (vit_msg_last),
    .has_valid     (has_page_valid),
    .has_ready     (has_page_ready),
    .has_data      (has_page_data),
    .has_last      (has_page_last),
    .busy          (vit_busy)
  );

  // LDPC DECODER
  logic        ldpc_msg_valid;
  logic        ldpc_msg_ready;
  logic [31:0] ldpc_msg_data;
  logic        ldpc_msg_last;
  logic        ldpc_busy;

  ndec_ldpc u_ldpc (
    .clk           (core_clk),
    .rst_n         (core_rst_int_n),
    .scan_en       (scan_en),
    .early_stop_en (early_stop_en),
    .sym_valid     (ldpc_in_valid),
    .sym_ready     (ldpc_in_ready),
    .sym_symbols   (ldpc_in_symbols),
    .sym_last      (ldpc_in_last),
    .sym_channel   (ldpc_in_channel),
    .sym_rate      (ldpc_in_rate),
    .msg_valid     (ldpc_msg_valid),
    .msg_ready     (ldpc_msg_ready),
    .msg_data      (ldpc_msg_data),
    .msg_last      (ldpc_msg_last),
    .busy          (ldpc_busy)
  );

  // HAS STORE AND GF ENGINE
  logic         has_free_strobe;
  logic [31:0]  has_free_mask;
  logic         has_info_pop;
  logic [31:0]  has_info_head;
  logic [3:0]   has_info_count;
  logic [31:0]  has_used_mask;
  logic [15:0]  has_drop_count;
  logic         has_page_event;
  logic         has_drop_event;
  logic [255:0] gf_coef;
  logic         gf_start;
  logic [7:0]   gf_tag;
  logic         gf_busy;
  logic         gf_done_event;
  logic         gf_msg_valid;
  logic         gf_msg_ready;
  logic [31:0]  gf_msg_data;
  logic         gf_msg_last;

  ndec_has u_has (
    .clk            (core_clk),
    .rst_n          (core_rst_int_n),
    .scan_en        (scan_en),
    .store_en       (has_store_en),
    .page_valid     (has_page_valid),
    .page_ready     (has_page_ready),
    .page_data      (has_page_data),
    .page_last      (has_page_last),
    .free_strobe    (has_free_strobe),
    .free_mask      (has_free_mask),
    .info_pop       (has_info_pop),
    .info_head      (has_info_head),
    .info_count     (has_info_count),
    .used_mask      (has_used_mask),
    .drop_count     (has_drop_count),
    .has_page_event (has_page_event),
    .has_drop_event (has_drop_event),
    .gf_coef        (gf_coef),
    .gf_start       (gf_start),
    .gf_tag         (gf_tag),
    .gf_busy        (gf_busy),
    .gf_done_event  (gf_done_event),
    .msg_valid      (gf_msg_valid),
    .msg_ready      (gf_msg_ready),
    .msg_data       (gf_msg_data),
    .msg_last       (gf_msg_last)
  );

  // OUTPUT
  ndec_out u_out (
    .clk        (core_clk),
    .rst_n      (core_rst_int_n),
    .src_valid  ({gf_msg_valid, ldpc_msg_valid, vit_msg_valid}),
    .src_ready  ({gf_msg_ready, ldpc_msg_ready, vit_msg_ready}),
    .src_data   ({gf_msg_data, ldpc_msg_data, vit_msg_data}),
    .src_last   ({gf_msg_last, ldpc_msg_last, vit_msg_last}),
    .msg_tdata  (msg_tdata),
    .msg_tlast  (msg_tlast),
    .msg_tvalid (msg_tvalid),
    .msg_tready (msg_tready)
  );

  // CONTROL
  ndec_ctl_if u_ctl (
    .ctl_clk         (ctl_clk),
    .ctl_rst_n       (ctl_rst_int_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_int_n),
    .ctl_awaddr      (ctl_awaddr),
    .ctl_awvalid     (ctl_awvalid),
    .ctl_awready     (ctl_awready),
    .ctl_wdata       (ctl_wdata),
    .ctl_wstrb       (ctl_wstrb),
    .ctl_wvalid      (ctl_wvalid),
    .ctl_wready      (ctl_wready),
    .ctl_bresp       (ctl_bresp),
    .ctl_bvalid      (ctl_bvalid),
    .ctl_bready      (ctl_bready),
    .ctl_araddr      (ctl_araddr),
    .ctl_arvalid     (ctl_arvalid),
    .ctl_arready     (ctl_arready),
    .ctl_rdata       (ctl_rdata),
    .ctl_rresp       (ctl_rresp),
    .ctl_rvalid      (ctl_rvalid),
    .ctl_rready      (ctl_rready),
    .ctl_irq         (ctl_irq),
    .early_stop_en   (early_stop_en),
    .has_store_en    (has_store_en),
    .leo_rate        (leo_rate),
    .gf_coef         (gf_coef),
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
    .gf_done_event   (gf_done_event)
  );

  // SCAN
  // The chains are stitched after placement and replace these ties.
  assign scan_out = '0;

endmodule

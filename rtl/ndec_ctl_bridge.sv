// Core side of the control interface: phase, request strobes, sticky events and held status.
module ndec_ctl_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // FROM THE REGISTER FILE
  input  logic        phase_toggle,
  input  logic        free_request,
  input  logic [31:0] free_mask,
  input  logic        pop_request,
  input  logic        start_request,
  input  logic [7:0]  start_tag,

  // STROBES TO THE CORE
  output logic        has_free_strobe,
  output logic [31:0] has_free_mask,
  output logic        has_info_pop,
  output logic        gf_start,
  output logic [7:0]  gf_tag,

  // CORE STATUS AND EVENTS
  input  logic        vit_busy,
  input  logic        ldpc_busy,
  input  logic        gf_busy,
  input  logic [1:0]  slot_full,
  input  logic        page_error,
  input  logic [31:0] has_info_head,
  input  logic [3:0]  has_info_count,
  input  logic [31:0] has_used_mask,
  input  logic [15:0] has_drop_count,
  input  logic        has_page_event,
  input  logic        has_drop_event,
  input  logic        gf_done_event,

  // TO THE REGISTER FILE
  output logic        held_vit_busy,
  output logic        held_ldpc_busy,
  output logic        held_gf_busy,
  output logic [1:0]  held_slot_full,
  output logic [31:0] held_info_head,
  output logic [3:0]  held_info_count,
  output logic [31:0] held_used_mask,
  output logic [15:0] held_drop_count,
  output logic [15:0] page_errors,
  output logic [3:0]  events              // gf_done, has_drop, has_page, page_error
);

  // PHASE
  // The toggle flips on every ctl edge. It equals its sampled copy in the
  // core cycle that ends on a ctl edge, and differs in the cycle before.
  logic toggle_seen;
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= phase_toggle;
    end
  end

  assign phase = phase_toggle == toggle_seen;

  // REQUEST STROBES
  // Registered in the cycle before the phase cycle, so each strobe is high
  // during the phase cycle only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_free_strobe <= 1'b0;
      has_free_mask   <= '0;
      has_info_pop    <= 1'b0;
      gf_start        <= 1'b0;
      gf_tag          <= '0;
    end else begin
      has_free_strobe <= free_request & ~phase;
      has_info_pop    <= pop_request & ~phase;
      gf_start        <= start_request & ~phase;
      has_free_mask   <= free_mask;
      gf_tag          <= start_tag;
    end
  end

  // STICKY EVENTS
  // Cleared at the end of the phase cycle, when the register file takes them.
  // An event in that cycle stays set for the next ctl edge.
  logic [3:0] event_pulse;

  assign event_pulse = {gf_done_event, has_drop_event, has_page_event, page_error};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= event_pulse | (events & {4{~phase}});
    end
  end

  // PAGE ERROR COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_errors <= '0;
    end else if (page_error && page_errors != 16'hFFFF) begin
      page_errors <= page_errors + 16'd1;
    end
  end

  // HELD STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_vit_busy   <= 1'b0;
      held_ldpc_busy  <= 1'b0;
      held_gf_busy    <= 1'b0;
      held_slot_full  <= '0;
      held_info_head  <= '0;
      held_info_count <= '0;
      held_used_mask  <= '0;
      held_drop_count <= '0;
    end else begin
      held_vit_busy   <= vit_busy;
      held_ldpc_busy  <= ldpc_busy;
      held_gf_busy    <= gf_busy;
      held_slot_full  <= slot_full;
      held_info_head  <= has_info_head;
      held_info_count <= has_info_count;
      held_used_mask  <= has_used_mask;
      held_drop_count <= has_drop_count;
    end
  end

endmodule

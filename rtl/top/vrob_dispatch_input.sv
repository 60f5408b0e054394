// ===========================================================================
// vrob_dispatch_input.sv  Dispatch bus register and slot checks
// ===========================================================================
module vrob_dispatch_input
  import vrob_pkg::*;
(
  input  logic                                      vclk,
  input  logic                                      vclk_reset,
  input  logic                                      track_reset,
  input  logic                                      track_reset_early,
  input  logic                                      dispatch_hold,

  // Block dispatch port
  input  logic [DISPATCH_WIDTH-1:0]                 disp_valid,
  output logic                                      disp_ready,
  input  logic [DISPATCH_WIDTH*TAG_BITS-1:0]        disp_tag,
  input  logic [DISPATCH_WIDTH*ELEMENT_BITS-1:0]    disp_vstart,
  input  logic [DISPATCH_WIDTH*LENGTH_BITS-1:0]     disp_vl,

  // Accepted slots
  output logic [DISPATCH_WIDTH-1:0]                 slot_valid,
  output logic [DISPATCH_WIDTH*TAG_BITS-1:0]        slot_tag,
  output logic [DISPATCH_WIDTH*ELEMENT_BITS-1:0]    slot_vstart,
  output logic [DISPATCH_WIDTH*LENGTH_BITS-1:0]     slot_vl,

  // Error events
  output logic                                      duplicate_event,
  output logic                                      tag_event
);

  logic                                   ready_q;
  logic [DISPATCH_WIDTH-1:0]              offered;
  logic [DISPATCH_WIDTH-1:0]              in_range;
  logic [DISPATCH_WIDTH-1:0]              duplicate;
  logic [DISPATCH_WIDTH-1:0]              slot_valid_q;
  logic [DISPATCH_WIDTH*TAG_BITS-1:0]     slot_tag_q;
  logic [DISPATCH_WIDTH*ELEMENT_BITS-1:0] slot_vstart_q;
  logic [DISPATCH_WIDTH*LENGTH_BITS-1:0]  slot_vl_q;
  logic                                   duplicate_q;
  logic                                   tag_q;

  // Slot checks
  // A slot repeating a lower slot's tag is dropped here, so the top and every
  // lane see only the lowest slot's fields.
  always_comb begin
    for (int slot = 0; slot < DISPATCH_WIDTH; slot++) begin
      offered[slot]   = disp_valid[slot] & ready_q;
      in_range[slot]  = {1'b0, disp_tag[slot*TAG_BITS +: TAG_BITS]} < (TAG_BITS + 1)'(UOP_ENTRIES);
      duplicate[slot] = 1'b0;
      for (int lower = 0; lower < slot; lower++) begin
        if (offered[lower] && disp_tag[lower*TAG_BITS +: TAG_BITS] == disp_tag[slot*TAG_BITS +: TAG_BITS]) begin
          duplicate[slot] = 1'b1;
        end
      end
    end
  end

  // Slot register
  always_ff @(posedge vclk) begin
    if (track_reset) begin
      slot_valid_q <= '0;
      duplicate_q  <= 1'b0;
      tag_q        <= 1'b0;
    end else begin
      slot_valid_q <= offered & in_range & ~duplicate;
      duplicate_q  <= |(offered & duplicate);
      tag_q        <= |(offered & ~in_range);
    end
    slot_tag_q    <= disp_tag;
    slot_vstart_q <= disp_vstart;
    slot_vl_q     <= disp_vl;
  end

  // Ready falls at the edge at which the spine registers the reset, so no
  // dispatch is accepted once the lanes are in reset. It rises again with
  // the tracking reset's release, one cycle ahead of the slot register.
  always_ff @(posedge vclk) begin
    ready_q <= ~vclk_reset & ~track_reset_early & ~dispatch_hold;
  end

  assign disp_ready      = ready_q;
  assign slot_valid      = slot_valid_q;
  assign slot_tag        = slot_tag_q;
  assign slot_vstart     = slot_vstart_q;
  assign slot_vl         = slot_vl_q;
  assign duplicate_event = duplicate_q;
  assign tag_event       = tag_q;

endmodule

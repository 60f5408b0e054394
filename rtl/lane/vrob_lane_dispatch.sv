// ===========================================================================
// vrob_lane_dispatch.sv  Dispatch registers and active-element counts
// ===========================================================================
module vrob_lane_dispatch
  import vrob_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       scan_en,
  input  logic                                       lane_reset,
  input  logic [2:0]                                 lane_index,

  input  logic [DISPATCH_WIDTH-1:0]                  disp_valid,
  input  logic [DISPATCH_WIDTH*TAG_BITS-1:0]         disp_tag,
  input  logic [DISPATCH_WIDTH*ELEMENT_BITS-1:0]     disp_vstart,
  input  logic [DISPATCH_WIDTH*LENGTH_BITS-1:0]      disp_vl,

  output logic [DISPATCH_WIDTH-1:0]                  slot_valid,
  output logic [DISPATCH_WIDTH-1:0][TAG_BITS-1:0]    slot_tag,
  output logic [DISPATCH_WIDTH-1:0][COUNT_BITS-1:0]  slot_count
);

  logic                                        data_clk;
  logic [DISPATCH_WIDTH-1:0]                   valid_q;
  logic [DISPATCH_WIDTH-1:0][TAG_BITS-1:0]     tag_q;
  logic [DISPATCH_WIDTH-1:0][ELEMENT_BITS-1:0] vstart_q;
  logic [DISPATCH_WIDTH-1:0][LENGTH_BITS-1:0]  vl_q;
  logic [DISPATCH_WIDTH-1:0]                   duplicate_q;
  logic [DISPATCH_WIDTH-1:0]                   duplicate;

  // Input registers
  always_ff @(posedge clk) begin
    if (lane_reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= disp_valid;
    end
  end

  vrob_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|disp_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Slots that repeat a lower slot's tag
  // They are found ahead of the input registers, because the slot valid
  // bits fan out to every entry.
  always_comb begin
    for (int k = 0; k < DISPATCH_WIDTH; k++) begin
      duplicate[k] = 1'b0;
      for (int i = 0; i < k; i++) begin
        if (disp_valid[i] && (disp_tag[TAG_BITS*i +: TAG_BITS] == disp_tag[TAG_BITS*k +: TAG_BITS])) begin
          duplicate[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge data_clk) begin
    tag_q       <= disp_tag;
    vstart_q    <= disp_vstart;
    vl_q        <= disp_vl;
    duplicate_q <= duplicate;
  end

  // Slot selection
  // A slot is dropped when its tag is out of range or a lower slot names
  // the same tag.
  always_comb begin
    for (int k = 0; k < DISPATCH_WIDTH; k++) begin
      slot_valid[k] = valid_q[k] && !duplicate_q[k] && (32'(tag_q[k]) < UOP_ENTRIES);
    end
  end

  assign slot_tag = tag_q;

  // Active-element counts
  for (genvar k = 0; k < DISPATCH_WIDTH; k++) begin : g_slot
    logic [LENGTH_BITS-1:0] end_position;
    logic [COUNT_BITS-1:0]  below_start;
    logic [COUNT_BITS-1:0]  below_end;

    assign end_position = (vl_q[k] > LENGTH_BITS'(LANES * LANE_ELEMENTS)) ?
                          LENGTH_BITS'(LANES * LANE_ELEMENTS) : vl_q[k];

    vrob_lane_below u_below_start (
      .position   ({1'b0, vstart_q[k]}),
      .lane_index (lane_index),
      .count      (below_start)
    );

    vrob_lane_below u_below_end (
      .position   (end_position),
      .lane_index (lane_index),
      .count      (below_end)
    );

    assign slot_count[k] = (below_end > below_start) ? below_end - below_start : '0;
  end

endmodule

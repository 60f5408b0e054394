// ===========================================================================
// vrob_spine_segment.sv  Spine registers and status chains over one lane
// ===========================================================================
module vrob_spine_segment
  import vrob_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                      vclk,

  // Westward broadcast
  input  logic                                      reset_in,
  input  logic [DISPATCH_WIDTH-1:0]                 disp_valid_in,
  input  logic [DISPATCH_WIDTH*TAG_BITS-1:0]        disp_tag_in,
  input  logic [DISPATCH_WIDTH*ELEMENT_BITS-1:0]    disp_vstart_in,
  input  logic [DISPATCH_WIDTH*LENGTH_BITS-1:0]     disp_vl_in,
  input  logic [TAG_BITS-1:0]                       head_tag_in,
  input  logic [ELEMENT_BITS-1:0]                   head_vstart_in,
  input  logic [2:0]                                retire_count_in,
  input  logic                                      flush_in,
  input  logic                                      trim_request_in,
  input  logic                                      point_valid_in,
  input  logic [ELEMENT_BITS-1:0]                   point_in,

  // Lane inputs
  output logic                                      lane_reset,
  output logic [DISPATCH_WIDTH-1:0]                 disp_valid,
  output logic [DISPATCH_WIDTH*TAG_BITS-1:0]        disp_tag,
  output logic [DISPATCH_WIDTH*ELEMENT_BITS-1:0]    disp_vstart,
  output logic [DISPATCH_WIDTH*LENGTH_BITS-1:0]     disp_vl,
  output logic [TAG_BITS-1:0]                       head_tag,
  output logic [ELEMENT_BITS-1:0]                   head_vstart,
  output logic [2:0]                                retire_count,
  output logic                                      flush,
  output logic                                      restart_point_valid,
  output logic [ELEMENT_BITS-1:0]                   restart_point,
  output logic                                      trim_in_valid,
  output logic [LANE_ELEMENTS-1:0]                  trim_in_mask,

  // Lane outputs
  input  logic [UOP_ENTRIES-1:0]                    done_vec,
  input  logic [UOP_ENTRIES-1:0]                    fault_vec,
  input  logic                                      window_done,

  // Eastward chains
  input  logic [UOP_ENTRIES-1:0]                    done_in,
  input  logic [UOP_ENTRIES-1:0]                    fault_in,
  input  logic                                      window_in,
  output logic [UOP_ENTRIES-1:0]                    done_out,
  output logic [UOP_ENTRIES-1:0]                    fault_out,
  output logic                                      window_out
);

  localparam int LANE_BITS = ELEMENT_BITS - INDEX_BITS;

  logic                                   reset_q;
  logic [DISPATCH_WIDTH-1:0]              disp_valid_q;
  logic [DISPATCH_WIDTH*TAG_BITS-1:0]     disp_tag_q;
  logic [DISPATCH_WIDTH*ELEMENT_BITS-1:0] disp_vstart_q;
  logic [DISPATCH_WIDTH*LENGTH_BITS-1:0]  disp_vl_q;
  logic [TAG_BITS-1:0]                    head_tag_q;
  logic [ELEMENT_BITS-1:0]                head_vstart_q;
  logic [2:0]                             retire_count_q;
  logic                                   flush_q;
  logic                                   trim_request_q;
  logic                                   point_valid_q;
  logic [ELEMENT_BITS-1:0]                point_q;

  // Broadcast register
  // Dispatches accepted up to the restart go on to the lane, where the
  // two-cycle flush marks them flushed, so that their late writebacks are
  // dropped without an error.
  always_ff @(posedge vclk) begin
    reset_q <= reset_in;
    if (reset_in) begin
      disp_valid_q   <= '0;
      retire_count_q <= '0;
      flush_q        <= 1'b0;
      trim_request_q <= 1'b0;
      point_valid_q  <= 1'b0;
    end else begin
      disp_valid_q   <= disp_valid_in;
      retire_count_q <= retire_count_in;
      flush_q        <= flush_in;
      trim_request_q <= trim_request_in;
      point_valid_q  <= point_valid_in;
    end
    disp_tag_q    <= disp_tag_in;
    disp_vstart_q <= disp_vstart_in;
    disp_vl_q     <= disp_vl_in;
    head_tag_q    <= head_tag_in;
    head_vstart_q <= head_vstart_in;
    point_q       <= point_in;
  end

  assign lane_reset          = reset_q;
  assign disp_valid          = disp_valid_q;
  assign disp_tag            = disp_tag_q;
  assign disp_vstart         = disp_vstart_q;
  assign disp_vl             = disp_vl_q;
  assign head_tag            = head_tag_q;
  assign head_vstart         = head_vstart_q;
  assign retire_count        = retire_count_q;
  assign flush               = flush_q;
  assign restart_point_valid = point_valid_q;
  assign restart_point       = point_q;

  // Trim mask, element 8j + L at or above the restart point
  always_comb begin
    for (int index = 0; index < LANE_ELEMENTS; index++) begin
      trim_in_mask[index] = {INDEX_BITS'(index), LANE_BITS'(LANE)} >= point_q;
    end
  end

  assign trim_in_valid = trim_request_q;

  // Done and fault reduction
  assign done_out  = done_in & done_vec;
  assign fault_out = fault_in | fault_vec;

  // Window reports
  assign window_out = window_in & window_done;

endmodule

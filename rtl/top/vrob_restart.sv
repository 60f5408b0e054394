// ===========================================================================
// vrob_restart.sv  Restart point, window check and restart decision
// ===========================================================================
module vrob_restart
  import vrob_pkg::*;
(
  input  logic                        vclk,
  input  logic                        track_reset_early,
  input  logic                        track_reset,

  // Lane head reports and the window chain end
  input  logic [LANES-1:0]            head_fault_valid,
  input  logic [LANES*INDEX_BITS-1:0] head_fault_index,
  input  logic                        window_all,

  // Head state
  input  logic [TAG_BITS-1:0]         head_tag,
  input  logic                        head_eligible,
  input  logic                        head_settling,

  // Restart point broadcast
  output logic                        point_valid,
  output logic [ELEMENT_BITS-1:0]     point,

  // Flush and dispatch hold
  output logic                        flush_request,
  output logic                        flush_entries,
  output logic                        dispatch_hold,

  // Restart port
  output logic                        restart_valid,
  output logic [TAG_BITS-1:0]         restart_tag,
  output logic [ELEMENT_BITS-1:0]     restart_element
);

  // Window reports arrive four cycles after the point and head they answer
  localparam logic [2:0] REPORT_DELAY = 3'd4;
  localparam int         LANE_BITS    = ELEMENT_BITS - INDEX_BITS;

  logic                    point_valid_q;
  logic [ELEMENT_BITS-1:0] point_q;
  logic                    previous_valid_q;
  logic [ELEMENT_BITS-1:0] previous_point_q;
  logic [2:0]              discard_q;
  logic                    decision_q;
  logic                    stage_valid_q;
  logic [TAG_BITS-1:0]     stage_tag_q;
  logic [ELEMENT_BITS-1:0] stage_element_q;
  logic                    restart_valid_q;
  logic [TAG_BITS-1:0]     restart_tag_q;
  logic [ELEMENT_BITS-1:0] restart_element_q;
  logic [INDEX_BITS-1:0]   fault_index [LANES];
  logic [LANES-1:0]        lower_index [LANES];
  logic [LANES-1:0]        lowest;
  logic                    first_valid;
  logic [ELEMENT_BITS-1:0] first_element;
  logic                    point_changed;
  logic                    reports_current;
  logic                    decision;

  // Lowest faulting element
  // Every pair of lanes is compared at once and the lane that beats all the
  // others is selected, because a chain or tree of comparators is too slow
  // for one cycle. On an equal index the lower lane wins.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fault_index[lane] = head_fault_index[lane*INDEX_BITS +: INDEX_BITS];
    end
    for (int upper = 0; upper < LANES; upper++) begin
      for (int lower = 0; lower < LANES; lower++) begin
        lower_index[upper][lower] = fault_index[upper] < fault_index[lower];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lowest[lane] = head_fault_valid[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          lowest[lane] = lowest[lane] & (~head_fault_valid[other] | lower_index[lane][other]);
        end else if (other > lane) begin
          lowest[lane] = lowest[lane] & (~head_fault_valid[other] | ~lower_index[other][lane]);
        end
      end
    end
    first_valid   = |head_fault_valid;
    first_element = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lowest[lane]) begin
        first_element = first_element | {fault_index[lane], LANE_BITS'(lane)};
      end
    end
  end

  // Report currency
  // A report answers the head, vstart and point sent four cycles earlier.
  // Any change of these, and a restart, discards the reports in flight.
  assign point_changed   = (point_valid_q != previous_valid_q) | (point_q != previous_point_q);
  assign reports_current = (discard_q == 3'd0) & ~head_settling & ~point_changed;

  // Restart decision
  assign decision = reports_current & head_eligible & point_valid_q & window_all;

  // Restart point
  // The point is held on the decision edge so that the spine builds the trim
  // masks from the same point that the restart port reports.
  always_ff @(posedge vclk) begin
    if (track_reset) begin
      point_valid_q    <= 1'b0;
      point_q          <= '0;
      previous_valid_q <= 1'b0;
      previous_point_q <= '0;
    end else begin
      if (!decision) begin
        point_valid_q <= first_valid;
        point_q       <= first_element;
      end
      previous_valid_q <= point_valid_q;
      previous_point_q <= point_q;
    end
  end

  // Discard counter
  always_ff @(posedge vclk) begin
    if (track_reset) begin
      discard_q <= '0;
    end else if (head_settling) begin
      discard_q <= REPORT_DELAY;
    end else if (point_changed || decision) begin
      discard_q <= REPORT_DELAY - 3'd1;
    end else if (discard_q != 3'd0) begin
      discard_q <= discard_q - 3'd1;
    end
  end

  // Restart pipeline, matched to the spine and lane trim registers
  always_ff @(posedge vclk) begin
    if (track_reset) begin
      decision_q        <= 1'b0;
      stage_valid_q     <= 1'b0;
      stage_tag_q       <= '0;
      stage_element_q   <= '0;
      restart_tag_q     <= '0;
      restart_element_q <= '0;
    end else begin
      decision_q    <= decision;
      stage_valid_q <= decision_q;
      if (decision_q) begin
        stage_tag_q     <= head_tag;
        stage_element_q <= point_q;
      end
      if (stage_valid_q) begin
        restart_tag_q     <= stage_tag_q;
        restart_element_q <= stage_element_q;
      end
    end
  end

  // The lanes' trim registers clear one edge ahead of the tracking reset,
  // so restart_valid does too, and a restart comes out with its trim masks
  // or not at all.
  always_ff @(posedge vclk) begin
    if (track_reset_early) begin
      restart_valid_q <= 1'b0;
    end else begin
      restart_valid_q <= stage_valid_q;
    end
  end

  assign point_valid     = point_valid_q;
  assign point           = point_q;
  assign flush_request   = decision_q;
  assign flush_entries   = stage_valid_q;
  assign dispatch_hold   = decision_q | stage_valid_q;
  assign restart_valid   = restart_valid_q;
  assign restart_tag     = restart_tag_q;
  assign restart_element = restart_element_q;

endmodule

// ===========================================================================
// vrob.sv  Grison-VROB block top level
// ===========================================================================
module vrob
  import vrob_pkg::*;
(
  // Clocks, resets and scan
  input  logic                                    vclk,
  input  logic                                    cfg_clk,
  input  logic                                    vrst_n,
  input  logic                                    cfg_rst_n,
  input  logic                                    scan_en,
  input  logic [(LANES+1)*SCAN_CHAINS-1:0]        scan_in,
  output logic [(LANES+1)*SCAN_CHAINS-1:0]        scan_out,

  // Dispatch
  input  logic [DISPATCH_WIDTH-1:0]               disp_valid,
  output logic                                    disp_ready,
  input  logic [DISPATCH_WIDTH*TAG_BITS-1:0]      disp_tag,
  input  logic [DISPATCH_WIDTH*ELEMENT_BITS-1:0]  disp_vstart,
  input  logic [DISPATCH_WIDTH*LENGTH_BITS-1:0]   disp_vl,

  // Arithmetic writeback
  input  logic [LANES-1:0]                        wb_arith_valid,
  output logic [LANES-1:0]                        wb_arith_ready,
  input  logic [LANES*TAG_BITS-1:0]               wb_arith_tag,
  input  logic [LANES*LANE_ELEMENTS-1:0]          wb_arith_mask,

  // Load writeback
  input  logic [LANES-1:0]                        wb_load_valid,
  output logic [LANES-1:0]                        wb_load_ready,
  input  logic [LANES*TAG_BITS-1:0]               wb_load_tag,
  input  logic [LANES*LANE_ELEMENTS-1:0]          wb_load_mask,
  input  logic [LANES-1:0]                        wb_load_fault,
  input  logic [LANES*INDEX_BITS-1:0]             wb_load_fault_index,

  // Store writeback
  input  logic [LANES-1:0]                        wb_store_valid,
  output logic [LANES-1:0]                        wb_store_ready,
  input  logic [LANES*TAG_BITS-1:0]               wb_store_tag,
  input  logic [LANES*LANE_ELEMENTS-1:0]          wb_store_mask,
  input  logic [LANES-1:0]                        wb_store_fault,
  input  logic [LANES*INDEX_BITS-1:0]             wb_store_fault_index,

  // Retire, restart and trim
  output logic [RETIRE_WIDTH-1:0]                 retire_valid,
  output logic [RETIRE_WIDTH*TAG_BITS-1:0]        retire_tag,
  output logic                                    restart_valid,
  output logic [TAG_BITS-1:0]                     restart_tag,
  output logic [ELEMENT_BITS-1:0]                 restart_element,
  output logic [LANES-1:0]                        trim_valid,
  output logic [LANES*LANE_ELEMENTS-1:0]          trim_mask,

  // AXI4-Lite slave
  input  logic                                    axil_awvalid,
  output logic                                    axil_awready,
  input  logic [11:0]                             axil_awaddr,
  input  logic                                    axil_wvalid,
  output logic                                    axil_wready,
  input  logic [31:0]                             axil_wdata,
  input  logic [3:0]                              axil_wstrb,
  output logic                                    axil_bvalid,
  input  logic                                    axil_bready,
  output logic [1:0]                              axil_bresp,
  input  logic                                    axil_arvalid,
  output logic                                    axil_arready,
  input  logic [11:0]                             axil_araddr,
  output logic                                    axil_rvalid,
  input  logic                                    axil_rready,
  output logic [31:0]                             axil_rdata,
  output logic [1:0]                              axil_rresp
);

  // Resets
  logic vclk_reset;
  logic track_reset_early;
  logic track_reset;
  logic track_reset_seen;
  logic cfg_reset;

  // Dispatch slots
  logic                                   dispatch_hold;
  logic [DISPATCH_WIDTH-1:0]              slot_valid;
  logic [DISPATCH_WIDTH*TAG_BITS-1:0]     slot_tag;
  logic [DISPATCH_WIDTH*ELEMENT_BITS-1:0] slot_vstart;
  logic [DISPATCH_WIDTH*LENGTH_BITS-1:0]  slot_vl;
  logic                                   duplicate_event;
  logic                                   range_event;

  // Commit and restart
  logic [TAG_BITS-1:0]     head_tag;
  logic                    head_eligible;
  logic                    head_settling;
  logic [TAG_BITS-1:0]     broadcast_head;
  logic [2:0]              broadcast_count;
  logic [ELEMENT_BITS-1:0] broadcast_vstart;
  logic                    empty;
  logic                    valid_tag_event;
  logic                    point_valid;
  logic [ELEMENT_BITS-1:0] point;
  logic                    flush_request;
  logic                    flush_entries;
  logic [2:0]              retire_limit;

  // Spine chains, element L is the input of segment L
  logic [UOP_ENTRIES-1:0]  done_chain          [LANES+1];
  logic [UOP_ENTRIES-1:0]  fault_chain         [LANES+1];
  logic                    window_chain        [LANES+1];

  // Lane head reports and errors
  logic [LANES-1:0]            lane_fault_valid;
  logic [LANES*INDEX_BITS-1:0] lane_fault_index;
  logic [LANES-1:0]            lane_wb_error;
  logic [LANES-1:0] lane_tag_error;

  // Configuration crossing
  logic [31:0]             retire_count;
  logic [31:0]             restart_count;
  logic                    fault_valid;
  logic [TAG_BITS-1:0]     fault_tag;
  logic [ELEMENT_BITS-1:0] fault_element;
  logic [1:0]              dispatch_count;
  logic [1:0]              tag_count;
  logic [1:0]              writeback_count;
  logic [2:0]              ctrl_retire_limit;
  logic                    clear_toggle;
  logic                    clear_hold;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  vrob_reset_control u_reset_control (
    .vclk              (vclk),
    .cfg_clk           (cfg_clk),
    .vrst_n            (vrst_n),
    .cfg_rst_n         (cfg_rst_n),
    .vclk_reset        (vclk_reset),
    .track_reset_early (track_reset_early),
    .track_reset       (track_reset),
    .track_reset_seen  (track_reset_seen),
    .cfg_reset         (cfg_reset)
  );

  // ---------------------------------------------------------------------------
  // Dispatch, commit and restart
  // ---------------------------------------------------------------------------
  vrob_dispatch_input u_dispatch_input (
    .vclk              (vclk),
    .vclk_reset        (vclk_reset),
    .track_reset       (track_reset),
    .track_reset_early (track_reset_early),
    .dispatch_hold     (dispatch_hold),
    .disp_valid        (disp_valid),
    .disp_ready        (disp_ready),
    .disp_tag          (disp_tag),
    .disp_vstart       (disp_vstart),
    .disp_vl           (disp_vl),
    .slot_valid        (slot_valid),
    .slot_tag          (slot_tag),
    .slot_vstart       (slot_vstart),
    .slot_vl           (slot_vl),
    .duplicate_event   (duplicate_event),
    .tag_event         (range_event)
  );

  vrob_commit u_commit (
    .vclk             (vclk),
    .track_reset      (track_reset),
    .slot_valid       (slot_valid),
    .slot_tag         (slot_tag),
    .slot_vstart      (slot_vstart),
    .flush            (flush_entries),
    .retire_limit     (retire_limit),
    .done_reduced     (done_chain[LANES]),
    .fault_reduced    (fault_chain[LANES]),
    .retire_valid     (retire_valid),
    .retire_tag       (retire_tag),
    .head_tag         (head_tag),
    .head_eligible    (head_eligible),
    .head_settling    (head_settling),
    .broadcast_head   (broadcast_head),
    .broadcast_count  (broadcast_count),
    .broadcast_vstart (broadcast_vstart),
    .empty            (empty),
    .valid_tag_event  (valid_tag_event)
  );

  vrob_restart u_restart (
    .vclk              (vclk),
    .track_reset_early (track_reset_early),
    .track_reset       (track_reset),
    .head_fault_valid  (lane_fault_valid),
    .head_fault_index  (lane_fault_index),
    .window_all        (window_chain[LANES]),
    .head_tag          (head_tag),
    .head_eligible     (head_eligible),
    .head_settling     (head_settling),
    .point_valid       (point_valid),
    .point             (point),
    .flush_request     (flush_request),
    .flush_entries     (flush_entries),
    .dispatch_hold     (dispatch_hold),
    .restart_valid     (restart_valid),
    .restart_tag       (restart_tag),
    .restart_element   (restart_element)
  );

  // ---------------------------------------------------------------------------
  // Spine and lanes
  // ---------------------------------------------------------------------------
  assign done_chain[0]          = '1;
  assign fault_chain[0]         = '0;
  assign window_chain[0]        = 1'b1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                                   lane_reset;
    logic [DISPATCH_WIDTH-1:0]              lane_disp_valid;
    logic [DISPATCH_WIDTH*TAG_BITS-1:0]     lane_disp_tag;
    logic [DISPATCH_WIDTH*ELEMENT_BITS-1:0] lane_disp_vstart;
    logic [DISPATCH_WIDTH*LENGTH_BITS-1:0]  lane_disp_vl;
    logic [TAG_BITS-1:0]                    lane_head_tag;
    logic [ELEMENT_BITS-1:0]                lane_head_vstart;
    logic [2:0]                             lane_retire_count;
    logic                                   lane_flush;
    logic                                   lane_point_valid;
    logic [ELEMENT_BITS-1:0]                lane_point;
    logic                                   lane_trim_valid;
    logic [LANE_ELEMENTS-1:0]               lane_trim_mask;
    logic [UOP_ENTRIES-1:0]                 lane_done;
    logic [UOP_ENTRIES-1:0]                 lane_fault;
    logic                                   lane_window_done;

    vrob_spine_segment #(
      .LANE (lane)
    ) u_segment (
      .vclk                (vclk),
      .reset_in            (vclk_reset),
      .disp_valid_in       (slot_valid),
      .disp_tag_in         (slot_tag),
      .disp_vstart_in      (slot_vstart),
      .disp_vl_in          (slot_vl),
      .head_tag_in         (broadcast_head),
      .head_vstart_in      (broadcast_vstart),
      .retire_count_in     (broadcast_count),
      .flush_in            (dispatch_hold),
      .trim_request_in     (flush_request),
      .point_valid_in      (point_valid),
      .point_in            (point),
      .lane_reset          (lane_reset),
      .disp_valid          (lane_disp_valid),
      .disp_tag            (lane_disp_tag),
      .disp_vstart         (lane_disp_vstart),
      .disp_vl             (lane_disp_vl),
      .head_tag            (lane_head_tag),
      .head_vstart         (lane_head_vstart),
      .retire_count        (lane_retire_count),
      .flush               (lane_flush),
      .restart_point_valid (lane_point_valid),
      .restart_point       (lane_point),
      .trim_in_valid       (lane_trim_valid),
      .trim_in_mask        (lane_trim_mask),
      .done_vec            (lane_done),
      .fault_vec           (lane_fault),
      .window_done         (lane_window_done),
      .done_in             (done_chain[lane]),
      .fault_in            (fault_chain[lane]),
      .window_in           (window_chain[lane]),
      .done_out            (done_chain[lane+1]),
      .fault_out           (fault_chain[lane+1]),
      .window_out          (window_chain[lane+1])
    );

    vrob_lane u_lane (
      .vclk                 (vclk),
      .lane_reset           (lane_reset),
      .lane_index           (3'(lane)),
      .scan_en              (scan_en),
      .scan_in              (scan_in[lane*SCAN_CHAINS +: SCAN_CHAINS]),
      .scan_out             (scan_out[lane*SCAN_CHAINS +: SCAN_CHAINS]),
      .disp_valid           (lane_disp_valid),
      .disp_tag             (lane_disp_tag),
      .disp_vstart          (lane_disp_vstart),
      .disp_vl              (lane_disp_vl),
      .head_tag             (lane_head_tag),
      .head_vstart          (lane_head_vstart),
      .retire_count         (lane_retire_count),
      .flush                (lane_flush),
      .restart_point_valid  (lane_point_valid),
      .restart_point        (lane_point),
      .trim_in_valid        (lane_trim_valid),
      .trim_in_mask         (lane_trim_mask),
      .done_vec             (lane_done),
      .fault_vec            (lane_fault),
      .head_fault_valid     (lane_fault_valid[lane]),
      .head_fault_index     (lane_fault_index[lane*INDEX_BITS +: INDEX_BITS]),
      .window_done          (lane_window_done),
      .wb_error             (lane_wb_error[lane]),
      .tag_error            (lane_tag_error[lane]),
      .wb_arith_valid       (wb_arith_valid[lane]),
      .wb_arith_ready       (wb_arith_ready[lane]),
      .wb_arith_tag         (wb_arith_tag[lane*TAG_BITS +: TAG_BITS]),
      .wb_arith_mask        (wb_arith_mask[lane*LANE_ELEMENTS +: LANE_ELEMENTS]),
      .wb_load_valid        (wb_load_valid[lane]),
      .wb_load_ready        (wb_load_ready[lane]),
      .wb_load_tag          (wb_load_tag[lane*TAG_BITS +: TAG_BITS]),
      .wb_load_mask         (wb_load_mask[lane*LANE_ELEMENTS +: LANE_ELEMENTS]),
      .wb_load_fault        (wb_load_fault[lane]),
      .wb_load_fault_index  (wb_load_fault_index[lane*INDEX_BITS +: INDEX_BITS]),
      .wb_store_valid       (wb_store_valid[lane]),
      .wb_store_ready       (wb_store_ready[lane]),
      .wb_store_tag         (wb_store_tag[lane*TAG_BITS +: TAG_BITS]),
      .wb_store_mask        (wb_store_mask[lane*LANE_ELEMENTS +: LANE_ELEMENTS]),
      .wb_store_fault       (wb_store_fault[lane]),
      .wb_store_fault_index (wb_store_fault_index[lane*INDEX_BITS +: INDEX_BITS]),
      .trim_valid           (trim_valid[lane]),
      .trim_mask            (trim_mask[lane*LANE_ELEMENTS +: LANE_ELEMENTS])
    );
  end

  // Top chains are stitched by the flow
  assign scan_out[LANES*SCAN_CHAINS +: SCAN_CHAINS] = '0;

  // ---------------------------------------------------------------------------
  // Counters and configuration
  // ---------------------------------------------------------------------------
  vrob_counters u_counters (
    .vclk              (vclk),
    .track_reset       (track_reset),
    .track_reset_early (track_reset_early),
    .retire_valid      (retire_valid),
    .restart_valid     (restart_valid),
    .restart_tag       (restart_tag),
    .restart_element   (restart_element),
    .dispatch_event    (duplicate_event | valid_tag_event),
    .tag_event         (range_event | (|lane_tag_error)),
    .writeback_event   (|lane_wb_error),
    .clear_toggle      (clear_toggle),
    .clear_hold        (clear_hold),
    .ctrl_retire_limit (ctrl_retire_limit),
    .retire_count      (retire_count),
    .restart_count     (restart_count),
    .fault_valid       (fault_valid),
    .fault_tag         (fault_tag),
    .fault_element     (fault_element),
    .dispatch_count    (dispatch_count),
    .tag_count         (tag_count),
    .writeback_count   (writeback_count),
    .retire_limit      (retire_limit)
  );

  vrob_config u_config (
    .vclk              (vclk),
    .cfg_clk           (cfg_clk),
    .cfg_reset         (cfg_reset),
    .track_reset_seen  (track_reset_seen),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .empty             (empty),
    .retire_count      (retire_count),
    .restart_count     (restart_count),
    .fault_valid       (fault_valid),
    .fault_tag         (fault_tag),
    .fault_element     (fault_element),
    .dispatch_count    (dispatch_count),
    .tag_count         (tag_count),
    .writeback_count   (writeback_count),
    .ctrl_retire_limit (ctrl_retire_limit),
    .clear_toggle      (clear_toggle),
    .clear_hold        (clear_hold)
  );

endmodule

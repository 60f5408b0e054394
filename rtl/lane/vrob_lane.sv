// ===========================================================================
// vrob_lane.sv  Lane partition of the element-status block
// ===========================================================================
module vrob_lane
  import vrob_pkg::*;
(
  input  logic                                    vclk,
  input  logic                                    lane_reset,
  input  logic [2:0]                              lane_index,
  input  logic                                    scan_en,
  input  logic [SCAN_CHAINS-1:0]                  scan_in,
  output logic [SCAN_CHAINS-1:0]                  scan_out,

  input  logic [DISPATCH_WIDTH-1:0]               disp_valid,
  input  logic [DISPATCH_WIDTH*TAG_BITS-1:0]      disp_tag,
  input  logic [DISPATCH_WIDTH*ELEMENT_BITS-1:0]  disp_vstart,
  input  logic [DISPATCH_WIDTH*LENGTH_BITS-1:0]   disp_vl,

  input  logic [TAG_BITS-1:0]                     head_tag,
  input  logic [ELEMENT_BITS-1:0]                 head_vstart,
  input  logic [2:0]                              retire_count,
  input  logic                                    flush,
  input  logic                                    restart_point_valid,
  input  logic [ELEMENT_BITS-1:0]                 restart_point,
  input  logic                                    trim_in_valid,
  input  logic [LANE_ELEMENTS-1:0]                trim_in_mask,

  output logic [UOP_ENTRIES-1:0]                  done_vec,
  output logic [UOP_ENTRIES-1:0]                  fault_vec,
  output logic                                    head_fault_valid,
  output logic [INDEX_BITS-1:0]                   head_fault_index,
  output logic                                    window_done,
  output logic                                    wb_error,
  output logic                                    tag_error,

  input  logic                                    wb_arith_valid,
  output logic                                    wb_arith_ready,
  input  logic [TAG_BITS-1:0]                     wb_arith_tag,
  input  logic [LANE_ELEMENTS-1:0]                wb_arith_mask,

  input  logic                                    wb_load_valid,
  output logic                                    wb_load_ready,
  input  logic [TAG_BITS-1:0]                     wb_load_tag,
  input  logic [LANE_ELEMENTS-1:0]                wb_load_mask,
  input  logic                                    wb_load_fault,
  input  logic [INDEX_BITS-1:0]                   wb_load_fault_index,

  input  logic                                    wb_store_valid,
  output logic                                    wb_store_ready,
  input  logic [TAG_BITS-1:0]                     wb_store_tag,
  input  logic [LANE_ELEMENTS-1:0]                wb_store_mask,
  input  logic                                    wb_store_fault,
  input  logic [INDEX_BITS-1:0]                   wb_store_fault_index,

  output logic                                    trim_valid,
  output logic [LANE_ELEMENTS-1:0]                trim_mask
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Reset and lane number
  logic       reset_q;
  logic       ready_q;
  logic       ready;
  logic [2:0] lane_index_q;

  always_ff @(posedge vclk) begin
    reset_q      <= lane_reset;
    ready_q      <= !lane_reset;
    lane_index_q <= lane_index;
  end

  // The ready outputs fall with the reset input itself, in the first cycle
  // of the lane's reset, and rise a cycle after its release.
  assign ready = ready_q && !lane_reset;

  assign wb_arith_ready = ready;
  assign wb_load_ready  = ready;
  assign wb_store_ready = ready;

  // Dispatch
  logic [DISPATCH_WIDTH-1:0]                  slot_valid;
  logic [DISPATCH_WIDTH-1:0][TAG_BITS-1:0]    slot_tag;
  logic [DISPATCH_WIDTH-1:0][COUNT_BITS-1:0]  slot_count;

  vrob_lane_dispatch u_dispatch (
    .clk         (vclk),
    .scan_en     (scan_en),
    .lane_reset  (lane_reset),
    .lane_index  (lane_index_q),
    .disp_valid  (disp_valid),
    .disp_tag    (disp_tag),
    .disp_vstart (disp_vstart),
    .disp_vl     (disp_vl),
    .slot_valid  (slot_valid),
    .slot_tag    (slot_tag),
    .slot_count  (slot_count)
  );

  // Writeback ports (0 arith, 1 load, 2 store)
  logic [2:0]                      port_valid;
  logic [2:0][TAG_BITS-1:0]        port_tag;
  logic [2:0][LANE_ELEMENTS-1:0]   port_mask;
  logic [2:0]                      port_fault;
  logic [2:0][INDEX_BITS-1:0]      port_fault_index;

  assign port_valid = {wb_store_valid, wb_load_valid, wb_arith_valid};
  assign port_tag   = {wb_store_tag, wb_load_tag, wb_arith_tag};
  assign port_mask  = {wb_store_mask, wb_load_mask, wb_arith_mask};
  assign port_fault       = {wb_store_fault, wb_load_fault, 1'b0};
  assign port_fault_index = {wb_store_fault_index, wb_load_fault_index, INDEX_BITS'(0)};

  logic [UOP_ENTRIES-1:0]          entry_valid;
  logic [UOP_ENTRIES-1:0]          entry_retiring;
  logic [UOP_ENTRIES-1:0]          entry_flushed;
  logic [2:0][UOP_ENTRIES-1:0]     row_written;
  logic [2:0]                      request_valid;
  logic [2:0][TAG_BITS-1:0]        request_tag;
  logic [2:0]                      write_enable;
  logic [2:0][TAG_BITS-1:0]        write_address;
  logic [2:0][LANE_ELEMENTS-1:0]   write_data;
  logic [2:0][LANE_ELEMENTS-1:0]   write_mask;
  logic [2:0]                      count_valid;
  logic [2:0][TAG_BITS-1:0]        count_tag;
  logic [2:0][COUNT_BITS-1:0]      count_increment;
  logic [2:0]                      drop_error;
  logic [2:0]                      range_error;
  logic                            read_enable;
  logic [TAG_BITS-1:0]             read_address;
  logic [2:0][LANE_ELEMENTS-1:0]   read_data;
  logic [2:0][LANE_ELEMENTS-1:0]   shared_mask;
  logic [2:0]                      count_owner;

  for (genvar p = 0; p < 3; p++) begin : g_port
    vrob_lane_writeback u_writeback (
      .clk             (vclk),
      .scan_en         (scan_en),
      .reset           (reset_q),
      .ready           (ready),
      .wb_valid        (port_valid[p]),
      .wb_tag          (port_tag[p]),
      .wb_mask         (port_mask[p]),
      .wb_fault        (port_fault[p]),
      .wb_fault_index  (port_fault_index[p]),
      .entry_valid     (entry_valid),
      .entry_retiring  (entry_retiring),
      .entry_flushed   (entry_flushed),
      .row_written     (row_written[p]),
      .shared_mask     (shared_mask[p]),
      .count_owner     (count_owner[p]),
      .request_valid   (request_valid[p]),
      .request_tag     (request_tag[p]),
      .write_enable    (write_enable[p]),
      .write_address   (write_address[p]),
      .write_data      (write_data[p]),
      .write_mask      (write_mask[p]),
      .count_valid     (count_valid[p]),
      .count_tag       (count_tag[p]),
      .count_increment (count_increment[p]),
      .drop_error      (drop_error[p]),
      .tag_error       (range_error[p])
    );

    vrob_status_ram u_status_ram (
      .clk           (vclk),
      .scan_en       (scan_en),
      .write_enable  (write_enable[p]),
      .write_address (write_address[p]),
      .write_data    (write_data[p]),
      .write_mask    (write_mask[p]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[p])
    );
  end

  // Ports that name one tag in a cycle
  // The lowest such port counts the elements of all of them. The tags are
  // compared ahead of the input registers to keep the popcount path short.
  logic same_01;
  logic same_02;
  logic same_12;

  always_ff @(posedge vclk) begin
    same_01 <= wb_arith_valid && wb_load_valid && (wb_arith_tag == wb_load_tag);
    same_02 <= wb_arith_valid && wb_store_valid && (wb_arith_tag == wb_store_tag);
    same_12 <= wb_load_valid && wb_store_valid && (wb_load_tag == wb_store_tag);
  end

  assign shared_mask[0] = (same_01 ? write_data[1] : '0) | (same_02 ? write_data[2] : '0);
  assign shared_mask[1] = same_12 ? write_data[2] : '0;
  assign shared_mask[2] = '0;

  assign count_owner[0] = 1'b1;
  assign count_owner[1] = !same_01;
  assign count_owner[2] = !same_02 && !same_12;

  // Fault fields of the memory ports
  // Load and store faults on one tag keep only the lower index, and load
  // wins a tie. The indices are compared ahead of the input registers.
  logic [1:0]                  fault_q;
  logic [1:0][INDEX_BITS-1:0]  fault_index_q;
  logic                        store_lower;
  logic                        fault_same;
  logic [1:0]                  fault_valid;

  always_ff @(posedge vclk) begin
    fault_q       <= {wb_store_fault, wb_load_fault};
    fault_index_q <= {wb_store_fault_index, wb_load_fault_index};
    store_lower   <= wb_store_fault_index < wb_load_fault_index;
  end

  assign fault_same     = same_12 && fault_q[0] && fault_q[1];
  assign fault_valid[0] = request_valid[1] && fault_q[0] && !(fault_same && store_lower);
  assign fault_valid[1] = request_valid[2] && fault_q[1] && !(fault_same && !store_lower);

  // Entries
  logic [UOP_ENTRIES-1:0]          entry_fault_valid;
  logic [UOP_ENTRIES-1:0][INDEX_BITS-1:0] entry_fault_index;

  vrob_lane_entries u_entries (
    .clk               (vclk),
    .scan_en           (scan_en),
    .lane_reset        (lane_reset),
    .reset             (reset_q),
    .retire_count      (retire_count),
    .flush             (flush),
    .head_tag          (head_tag),
    .slot_valid        (slot_valid),
    .slot_tag          (slot_tag),
    .slot_count        (slot_count),
    .request_valid     (request_valid),
    .request_tag       (request_tag),
    .count_valid       (count_valid),
    .count_tag         (count_tag),
    .count_increment   (count_increment),
    .fault_valid       (fault_valid),
    .fault_tag         (request_tag[2:1]),
    .fault_index       (fault_index_q),
    .entry_valid       (entry_valid),
    .entry_retiring    (entry_retiring),
    .entry_flushed     (entry_flushed),
    .row_written       (row_written),
    .entry_fault_valid (entry_fault_valid),
    .entry_fault_index (entry_fault_index),
    .done_vec          (done_vec),
    .fault_vec         (fault_vec)
  );

  // Head report and window
  vrob_lane_head u_head (
    .clk                 (vclk),
    .scan_en             (scan_en),
    .lane_reset          (lane_reset),
    .reset               (reset_q),
    .lane_index          (lane_index_q),
    .head_tag            (head_tag),
    .head_vstart         (head_vstart),
    .restart_point_valid (restart_point_valid),
    .restart_point       (restart_point),
    .entry_valid         (entry_valid),
    .entry_fault_valid   (entry_fault_valid),
    .entry_fault_index   (entry_fault_index),
    .row_written         (row_written),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .read_data           (read_data),
    .head_fault_valid    (head_fault_valid),
    .head_fault_index    (head_fault_index),
    .window_done         (window_done)
  );

  // Errors and trim
  // Both clear on the raw reset input, so they are low in every cycle in
  // which the lane is in reset.
  always_ff @(posedge vclk) begin
    if (lane_reset) begin
      wb_error   <= 1'b0;
      tag_error  <= 1'b0;
      trim_valid <= 1'b0;
      trim_mask  <= '0;
    end else begin
      wb_error   <= |drop_error;
      tag_error  <= |range_error;
      trim_valid <= trim_in_valid;
      trim_mask  <= trim_in_mask;
    end
  end

endmodule

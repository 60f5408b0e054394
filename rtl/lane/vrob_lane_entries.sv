// ===========================================================================
// vrob_lane_entries.sv  Per-uop entry flop arrays and status vectors
// ===========================================================================
module vrob_lane_entries
  import vrob_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          scan_en,
  input  logic                                          lane_reset,
  input  logic                                          reset,

  input  logic [2:0]                                    retire_count,
  input  logic                                          flush,
  input  logic [TAG_BITS-1:0]                           head_tag,

  input  logic [DISPATCH_WIDTH-1:0]                     slot_valid,
  input  logic [DISPATCH_WIDTH-1:0][TAG_BITS-1:0]       slot_tag,
  input  logic [DISPATCH_WIDTH-1:0][COUNT_BITS-1:0]     slot_count,

  input  logic [2:0]                                    request_valid,
  input  logic [2:0][TAG_BITS-1:0]                      request_tag,

  input  logic [2:0]                                    count_valid,
  input  logic [2:0][TAG_BITS-1:0]                      count_tag,
  input  logic [2:0][COUNT_BITS-1:0]                    count_increment,

  input  logic [1:0]                                    fault_valid,
  input  logic [1:0][TAG_BITS-1:0]                      fault_tag,
  input  logic [1:0][INDEX_BITS-1:0]                    fault_index,

  output logic [UOP_ENTRIES-1:0]                        entry_valid,
  output logic [UOP_ENTRIES-1:0]                        entry_retiring,
  output logic [UOP_ENTRIES-1:0]                        entry_flushed,
  output logic [2:0][UOP_ENTRIES-1:0]                   row_written,
  output logic [UOP_ENTRIES-1:0]                        entry_fault_valid,
  output logic [UOP_ENTRIES-1:0][INDEX_BITS-1:0]        entry_fault_index,

  output logic [UOP_ENTRIES-1:0]                        done_vec,
  output logic [UOP_ENTRIES-1:0]                        fault_vec
);

  // Retire and flush registers
  logic [2:0] retire_count_q;
  logic       flush_q;

  always_ff @(posedge clk) begin
    if (lane_reset) begin
      retire_count_q <= '0;
      flush_q        <= 1'b0;
    end else begin
      retire_count_q <= retire_count;
      flush_q        <= flush;
    end
  end

  // Tag decoders
  // The request's valid bit joins the upper predecode, so that it drives 8
  // gates and not one gate in every entry.
  function automatic logic [UOP_ENTRIES-1:0] select(input logic valid, input logic [TAG_BITS-1:0] tag);
    logic [7:0]  upper;
    logic [15:0] lower;
    for (int h = 0; h < 8; h++) begin
      upper[h] = valid && (tag[6:4] == 3'(h));
    end
    for (int l = 0; l < 16; l++) begin
      lower[l] = tag[3:0] == 4'(l);
    end
    for (int t = 0; t < UOP_ENTRIES; t++) begin
      select[t] = upper[t / 16] && lower[t % 16];
    end
  endfunction

  logic [DISPATCH_WIDTH-1:0][UOP_ENTRIES-1:0] dispatch_select;
  logic [2:0][UOP_ENTRIES-1:0]                request_select;
  logic [2:0][UOP_ENTRIES-1:0]                count_select;
  logic [1:0][UOP_ENTRIES-1:0]                fault_select;
  logic [UOP_ENTRIES-1:0]                     head_select;

  always_comb begin
    for (int k = 0; k < DISPATCH_WIDTH; k++) begin
      dispatch_select[k] = select(slot_valid[k], slot_tag[k]);
    end
    for (int p = 0; p < 3; p++) begin
      request_select[p] = select(request_valid[p], request_tag[p]);
      count_select[p]   = select(count_valid[p], count_tag[p]);
    end
    for (int p = 0; p < 2; p++) begin
      fault_select[p] = select(fault_valid[p], fault_tag[p]);
    end
  end

  // Head select
  // The head tag is registered here already predecoded into two one-hot
  // fields, so the path from the head to the entry clock gates starts at
  // one AND gate and not at a 7-bit decoder with 112 loads on each bit.
  logic [7:0]  head_upper_q;
  logic [15:0] head_lower_q;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 8; h++) begin
      head_upper_q[h] <= head_tag[6:4] == 3'(h);
    end
    for (int l = 0; l < 16; l++) begin
      head_lower_q[l] <= head_tag[3:0] == 4'(l);
    end
  end

  always_comb begin
    for (int t = 0; t < UOP_ENTRIES; t++) begin
      head_select[t] = head_upper_q[t / 16] && head_lower_q[t % 16];
    end
  end

  // Retired entries
  logic [UOP_ENTRIES-1:0] retire_select;

  always_comb begin
    for (int t = 0; t < UOP_ENTRIES; t++) begin
      retire_select[t] = 1'b0;
      for (int k = 0; k < 7; k++) begin
        if (retire_count_q > 3'(k)) begin
          retire_select[t] = retire_select[t] | head_select[(t - k + UOP_ENTRIES) % UOP_ENTRIES];
        end
      end
    end
  end

  // Entries
  logic [UOP_ENTRIES-1:0] entry_done;

  for (genvar t = 0; t < UOP_ENTRIES; t++) begin : g_entry
    logic                  entry_clk;
    logic                  active_clk;
    logic                  fault_clk;
    logic                  valid_q;
    logic                  flushed_q;
    logic [COUNT_BITS-1:0] active_q;
    logic [COUNT_BITS-1:0] completion_q;
    logic                  fault_valid_q;
    logic [INDEX_BITS-1:0] fault_index_q;
    logic [2:0]            written_q;

    // Requests at this entry
    logic [DISPATCH_WIDTH-1:0] dispatch_hit;
    logic [2:0]                write_hit;
    logic [2:0]                count_hit;
    logic [1:0]                fault_hit;
    logic                      dispatched;
    logic [COUNT_BITS-1:0]     dispatch_count;
    logic [COUNT_BITS-1:0]     increment;
    logic [INDEX_BITS-1:0]     reported_index;
    logic                      reported;
    logic                      retired;
    logic                      change;

    for (genvar k = 0; k < DISPATCH_WIDTH; k++) begin : g_slot_hit
      assign dispatch_hit[k] = dispatch_select[k][t];
    end

    // A request at the edge at which the entry retires belongs to no valid
    // uop, since retire acts first.
    for (genvar p = 0; p < 3; p++) begin : g_port_hit
      assign write_hit[p] = request_select[p][t] && valid_q && !retired;
      assign count_hit[p] = count_select[p][t];
    end

    for (genvar p = 0; p < 2; p++) begin : g_fault_hit
      assign fault_hit[p] = fault_select[p][t];
    end

    always_comb begin
      dispatch_count = '0;
      for (int k = 0; k < DISPATCH_WIDTH; k++) begin
        dispatch_count = dispatch_count | (dispatch_hit[k] ? slot_count[k] : '0);
      end
      increment = '0;
      for (int p = 0; p < 3; p++) begin
        increment = increment | (count_hit[p] ? count_increment[p] : '0);
      end
    end

    assign dispatched     = |dispatch_hit;
    assign reported       = |fault_hit && valid_q && !retired;
    assign reported_index = fault_hit[0] ? fault_index[0] : fault_index[1];
    assign retired        = retire_select[t];

    // Next state
    // Requests at one edge act in the order retire, dispatch, writeback,
    // flush, so that a tag can be retired and dispatched again at one edge.
    logic                  valid_kept;
    logic                  flushed_kept;
    logic                  valid_next;
    logic                  flushed_next;
    logic [COUNT_BITS-1:0] completion_next;
    logic                  fault_valid_base;
    logic                  fault_lower;
    logic                  fault_valid_next;
    logic [2:0]            written_next;

    assign fault_valid_base = fault_valid_q && !dispatched;
    assign fault_lower      = reported && (!fault_valid_base || (reported_index < fault_index_q));

    assign completion_next  = dispatched ? increment : completion_q + increment;
    assign fault_valid_next = fault_valid_base || fault_lower;
    assign written_next     = (dispatched ? 3'b000 : written_q) | write_hit;
    assign valid_kept       = (valid_q && !retired) || dispatched;
    assign flushed_kept     = flushed_q && !retired && !dispatched;
    assign valid_next       = valid_kept && !flush_q;
    assign flushed_next     = flush_q ? (valid_kept || flushed_kept) : flushed_kept;
    assign change           = reset || dispatched || (|write_hit) || (|count_hit)
                            || fault_lower || retired || flush_q;

    // Entry registers
    // Only valid and flushed are reset. Every other field is loaded at
    // dispatch and is read only while the entry is valid.
    vrob_clock_gate u_gate (
      .clk         (clk),
      .enable      (change),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        valid_q   <= 1'b0;
        flushed_q <= 1'b0;
      end else begin
        valid_q   <= valid_next;
        flushed_q <= flushed_next;
      end
      completion_q  <= completion_next;
      fault_valid_q <= fault_valid_next;
      written_q     <= written_next;
    end

    // Active count and first fault
    // These change rarely, so each has its own gate, which replaces the
    // hold multiplexer in front of every bit.
    vrob_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (dispatched),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      active_q <= dispatch_count;
    end

    vrob_clock_gate u_fault_gate (
      .clk         (clk),
      .enable      (fault_lower),
      .test_enable (scan_en),
      .gated_clk   (fault_clk)
    );

    always_ff @(posedge fault_clk) begin
      fault_index_q <= reported_index;
    end

    assign entry_valid[t]       = valid_q;
    assign entry_retiring[t]    = retired;
    assign entry_flushed[t]     = flushed_q;
    assign entry_fault_valid[t] = fault_valid_q;
    assign entry_fault_index[t] = fault_index_q;
    for (genvar p = 0; p < 3; p++) begin : g_port
      assign row_written[p][t] = written_q[p];
    end

    assign entry_done[t] = valid_q && (completion_q == active_q);
  end

  // Status vectors
  always_ff @(posedge clk) begin
    if (reset) begin
      done_vec  <= '0;
      fault_vec <= '0;
    end else begin
      done_vec  <= entry_done;
      fault_vec <= entry_valid & entry_fault_valid;
    end
  end

endmodule

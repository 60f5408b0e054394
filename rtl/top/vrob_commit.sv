// ===========================================================================
// vrob_commit.sv  Entry tracking and in-order commit scan
// ===========================================================================
module vrob_commit
  import vrob_pkg::*;
(
  input  logic                                      vclk,
  input  logic                                      track_reset,

  // Accepted dispatch slots
  input  logic [DISPATCH_WIDTH-1:0]                 slot_valid,
  input  logic [DISPATCH_WIDTH*TAG_BITS-1:0]        slot_tag,
  input  logic [DISPATCH_WIDTH*ELEMENT_BITS-1:0]    slot_vstart,

  // Restart flush and configuration
  input  logic                                      flush,
  input  logic [2:0]                                retire_limit,

  // Reduced lane status
  input  logic [UOP_ENTRIES-1:0]                    done_reduced,
  input  logic [UOP_ENTRIES-1:0]                    fault_reduced,

  // Retire port
  output logic [RETIRE_WIDTH-1:0]                   retire_valid,
  output logic [RETIRE_WIDTH*TAG_BITS-1:0]          retire_tag,

  // Head state
  output logic [TAG_BITS-1:0]                       head_tag,
  output logic                                      head_eligible,
  output logic                                      head_settling,
  output logic [TAG_BITS-1:0]                       broadcast_head,
  output logic [2:0]                                broadcast_count,
  output logic [ELEMENT_BITS-1:0]                   broadcast_vstart,

  // Status
  output logic                                      empty,
  output logic                                      valid_tag_event
);

  // Only the four oldest entries can retire in a cycle, so the scan window
  // is the retire width.
  localparam int SCAN_WINDOW = RETIRE_WIDTH;
  localparam int COUNT_WIDTH = $clog2(SCAN_WINDOW + 1);
  localparam int BANK_BITS   = $clog2(DISPATCH_WIDTH);
  localparam int ROW_BITS    = TAG_BITS - BANK_BITS;

  function automatic logic [TAG_BITS-1:0] tag_after(input logic [TAG_BITS-1:0] tag,
                                                    input logic [COUNT_WIDTH-1:0] offset);
    logic [TAG_BITS:0] sum;
    sum = {1'b0, tag} + (TAG_BITS + 1)'(offset);
    if (sum >= (TAG_BITS + 1)'(UOP_ENTRIES)) begin
      sum = sum - (TAG_BITS + 1)'(UOP_ENTRIES);
    end
    return sum[TAG_BITS-1:0];
  endfunction

  logic [UOP_ENTRIES-1:0]                 entry_valid_q;
  logic [UOP_ENTRIES-1:0]                 entry_eligible_q;
  logic [1:0]                             entry_age_q     [UOP_ENTRIES];
  logic [ELEMENT_BITS-1:0]                entry_vstart_q  [UOP_ENTRIES];
  logic [UOP_ENTRIES-1:0]                 done_q;
  logic [UOP_ENTRIES-1:0]                 fault_q;
  logic [TAG_BITS-1:0]                    window_q        [SCAN_WINDOW+1];
  logic [RETIRE_WIDTH-1:0]                retire_valid_q;
  logic [RETIRE_WIDTH*TAG_BITS-1:0]       retire_tag_q;
  logic [TAG_BITS-1:0]                    broadcast_head_q;
  logic [2:0]                             broadcast_count_q;
  logic [ELEMENT_BITS-1:0]                broadcast_vstart_q;
  logic                                   head_eligible_q;
  logic                                   head_moved_q;
  logic                                   head_written_q;

  logic [UOP_ENTRIES-1:0]                 write;
  logic [DISPATCH_WIDTH-1:0]              bank_write;
  logic [ROW_BITS-1:0]                    bank_row        [DISPATCH_WIDTH];
  logic [ELEMENT_BITS-1:0]                bank_vstart     [DISPATCH_WIDTH];
  logic [UOP_ENTRIES-1:0]                 ready;
  logic [TAG_BITS-1:0]                    head_q;
  logic [TAG_BITS-1:0]                    offset_tag      [2*SCAN_WINDOW+1];
  logic [TAG_BITS-1:0]                    window_tag      [SCAN_WINDOW];
  logic [TAG_BITS-1:0]                    window_next     [SCAN_WINDOW+1];
  logic [SCAN_WINDOW-1:0]                 window_ready;
  logic [COUNT_WIDTH-1:0]                 ready_run;
  logic [COUNT_WIDTH-1:0]                 limit;
  logic [COUNT_WIDTH-1:0]                 count;
  logic [UOP_ENTRIES-1:0]                 retired;
  logic [UOP_ENTRIES-1:0]                 valid_next;
  logic                                   any_slot;
  logic [TAG_BITS-1:0]                    first_slot_tag;
  logic [ELEMENT_BITS-1:0]                head_vstart;
  logic                                   valid_tag_hit;
  logic                                   head_write;
  logic                                   head_snap;

  // Dispatch decode
  always_comb begin
    for (int entry = 0; entry < UOP_ENTRIES; entry++) begin
      write[entry] = 1'b0;
      for (int slot = 0; slot < DISPATCH_WIDTH; slot++) begin
        if (slot_valid[slot] && slot_tag[slot*TAG_BITS +: TAG_BITS] == TAG_BITS'(entry)) begin
          write[entry] = ~flush;
        end
      end
    end
  end

  // Banked vstart write
  // The core dispatches consecutive tags, so the slots of one cycle fall in
  // different banks (tag modulo four) and each bank takes one write. This
  // saves a four-way select on every vstart bit.
  always_comb begin
    for (int bank = 0; bank < DISPATCH_WIDTH; bank++) begin
      bank_write[bank]  = 1'b0;
      bank_row[bank]    = '0;
      bank_vstart[bank] = '0;
      for (int slot = 0; slot < DISPATCH_WIDTH; slot++) begin
        if (slot_valid[slot] && slot_tag[slot*TAG_BITS +: BANK_BITS] == BANK_BITS'(bank)) begin
          bank_write[bank]  = ~flush;
          bank_row[bank]    = bank_row[bank] | slot_tag[slot*TAG_BITS+BANK_BITS +: ROW_BITS];
          bank_vstart[bank] = bank_vstart[bank] | slot_vstart[slot*ELEMENT_BITS +: ELEMENT_BITS];
        end
      end
    end
  end

  // Dispatch to a valid entry, dispatch to the head entry
  always_comb begin
    head_write = 1'b0;
    for (int slot = 0; slot < DISPATCH_WIDTH; slot++) begin
      if (slot_valid[slot] && slot_tag[slot*TAG_BITS +: TAG_BITS] == head_q) begin
        head_write = ~flush;
      end
    end
  end

  assign valid_tag_hit = |(write & entry_valid_q);

  // Window tags
  // The tags of the head and the four entries after it are kept in
  // registers, because UOP_ENTRIES need not be a power of two and the
  // modulo sum would otherwise sit in the one-cycle commit loop. The tags
  // five to eight after the head come from the last register, off the loop.
  assign head_q = window_q[0];

  always_comb begin
    for (int offset = 0; offset <= SCAN_WINDOW; offset++) begin
      offset_tag[offset] = window_q[offset];
    end
    for (int offset = SCAN_WINDOW + 1; offset <= 2 * SCAN_WINDOW; offset++) begin
      offset_tag[offset] = tag_after(window_q[SCAN_WINDOW], COUNT_WIDTH'(offset - SCAN_WINDOW));
    end
    for (int position = 0; position < SCAN_WINDOW; position++) begin
      window_tag[position] = window_q[position];
    end
  end

  // Commit scan
  assign ready = entry_eligible_q & done_q & ~fault_q;

  always_comb begin
    for (int position = 0; position < SCAN_WINDOW; position++) begin
      window_ready[position] = ready[window_tag[position]];
    end
    ready_run = COUNT_WIDTH'(SCAN_WINDOW);
    for (int position = SCAN_WINDOW - 1; position >= 0; position--) begin
      if (!window_ready[position]) begin
        ready_run = COUNT_WIDTH'(position);
      end
    end
    limit = COUNT_WIDTH'(retire_limit);
    if (limit > COUNT_WIDTH'(RETIRE_WIDTH)) begin
      limit = COUNT_WIDTH'(RETIRE_WIDTH);
    end
    count = ready_run < limit ? ready_run : limit;
  end

  // Retired entries
  always_comb begin
    retired = '0;
    for (int position = 0; position < RETIRE_WIDTH; position++) begin
      if (COUNT_WIDTH'(position) < count) begin
        retired[window_tag[position]] = 1'b1;
      end
    end
  end

  // Head update
  // With no valid entry the head follows the first dispatch, so the tag
  // sequence may start anywhere after a reset.
  always_comb begin
    any_slot       = |slot_valid & ~flush;
    first_slot_tag = slot_tag[TAG_BITS-1:0];
    for (int slot = DISPATCH_WIDTH - 1; slot >= 0; slot--) begin
      if (slot_valid[slot]) begin
        first_slot_tag = slot_tag[slot*TAG_BITS +: TAG_BITS];
      end
    end
    head_snap = empty & any_slot;
    for (int position = 0; position <= SCAN_WINDOW; position++) begin
      if (head_snap) begin
        window_next[position] = tag_after(first_slot_tag, COUNT_WIDTH'(position));
      end else begin
        window_next[position] = offset_tag[32'(count) + position];
      end
    end
  end

  assign empty      = ~|entry_valid_q;
  assign valid_next = write | (entry_valid_q & ~retired & ~{UOP_ENTRIES{flush}});

  // Entry state
  // An entry becomes eligible at the edge on which the reduced vectors first
  // reflect its own dispatch, four edges after its valid bit is set.
  always_ff @(posedge vclk) begin
    if (track_reset) begin
      entry_valid_q    <= '0;
      entry_eligible_q <= '0;
    end else begin
      entry_valid_q    <= valid_next;
      for (int entry = 0; entry < UOP_ENTRIES; entry++) begin
        entry_eligible_q[entry] <= valid_next[entry] & ~write[entry] & (&entry_age_q[entry]);
      end
    end
    for (int entry = 0; entry < UOP_ENTRIES; entry++) begin
      if (write[entry]) begin
        entry_age_q[entry] <= '0;
      end else if (!(&entry_age_q[entry])) begin
        entry_age_q[entry] <= entry_age_q[entry] + 2'd1;
      end
      if (bank_write[entry % DISPATCH_WIDTH] && bank_row[entry % DISPATCH_WIDTH] == ROW_BITS'(entry / DISPATCH_WIDTH)) begin
        entry_vstart_q[entry] <= bank_vstart[entry % DISPATCH_WIDTH];
      end
    end
  end

  // Reduced vectors
  always_ff @(posedge vclk) begin
    done_q  <= done_reduced;
    fault_q <= fault_reduced;
  end

  // Head, retire port and head broadcast
  assign head_vstart = entry_vstart_q[head_q];

  always_ff @(posedge vclk) begin
    if (track_reset) begin
      for (int position = 0; position <= SCAN_WINDOW; position++) begin
        window_q[position] <= TAG_BITS'(position);
      end
      retire_valid_q     <= '0;
      broadcast_head_q   <= '0;
      broadcast_count_q  <= '0;
      broadcast_vstart_q <= '0;
      head_eligible_q    <= 1'b0;
      head_moved_q       <= 1'b0;
      head_written_q     <= 1'b0;
    end else begin
      for (int position = 0; position <= SCAN_WINDOW; position++) begin
        window_q[position] <= window_next[position];
      end
      for (int position = 0; position < RETIRE_WIDTH; position++) begin
        retire_valid_q[position] <= COUNT_WIDTH'(position) < count;
      end
      broadcast_head_q   <= head_q;
      broadcast_count_q  <= count[2:0];
      broadcast_vstart_q <= head_vstart;
      head_eligible_q    <= entry_eligible_q[head_q];
      head_moved_q       <= head_snap | (count != '0);
      head_written_q     <= head_write;
    end
    for (int position = 0; position < RETIRE_WIDTH; position++) begin
      retire_tag_q[position*TAG_BITS +: TAG_BITS] <= window_tag[position];
    end
  end

  assign retire_valid     = retire_valid_q;
  assign retire_tag       = retire_tag_q;
  assign head_tag         = head_q;
  assign head_eligible    = head_eligible_q;
  assign broadcast_head   = broadcast_head_q;
  assign broadcast_count  = broadcast_count_q;
  assign broadcast_vstart = broadcast_vstart_q;
  assign valid_tag_event  = valid_tag_hit;

  // The broadcast lags the head by one cycle, so a head move or a write of
  // the head entry on the last edge means the lanes are about to get a new
  // head or vstart. Head eligibility is registered off the decision path. It
  // is a cycle old, which is safe because a head move also raises settling.
  assign head_settling = head_moved_q | head_written_q;

endmodule

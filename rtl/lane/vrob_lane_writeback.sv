// ===========================================================================
// vrob_lane_writeback.sv  One writeback port and its memory write
// ===========================================================================
module vrob_lane_writeback
  import vrob_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      reset,
  input  logic                      ready,

  input  logic                      wb_valid,
  input  logic [TAG_BITS-1:0]       wb_tag,
  input  logic [LANE_ELEMENTS-1:0]  wb_mask,
  input  logic                      wb_fault,
  input  logic [INDEX_BITS-1:0]     wb_fault_index,

  input  logic [UOP_ENTRIES-1:0]    entry_valid,
  input  logic [UOP_ENTRIES-1:0]    entry_retiring,
  input  logic [UOP_ENTRIES-1:0]    entry_flushed,
  input  logic [UOP_ENTRIES-1:0]    row_written,

  input  logic [LANE_ELEMENTS-1:0]  shared_mask,
  input  logic                      count_owner,

  output logic                      request_valid,
  output logic [TAG_BITS-1:0]       request_tag,

  output logic                      write_enable,
  output logic [TAG_BITS-1:0]       write_address,
  output logic [LANE_ELEMENTS-1:0]  write_data,
  output logic [LANE_ELEMENTS-1:0]  write_mask,

  output logic                      count_valid,
  output logic [TAG_BITS-1:0]       count_tag,
  output logic [COUNT_BITS-1:0]     count_increment,

  output logic                      drop_error,
  output logic                      tag_error
);

  logic                     data_clk;
  logic                     transfer_q;
  logic [TAG_BITS-1:0]      tag_q;
  logic [LANE_ELEMENTS-1:0] mask_q;

  // Input registers
  always_ff @(posedge clk) begin
    transfer_q <= wb_valid && ready;
  end

  vrob_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (wb_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // A faulting element is never complete
  // The core must not set the faulting element's own mask bit. The lane
  // clears it as well, because a set bit below a stale, higher restart
  // point would let that window complete and restart at the wrong element.
  logic [LANE_ELEMENTS-1:0] fault_bit;

  assign fault_bit = wb_fault ? LANE_ELEMENTS'(1) << wb_fault_index : '0;

  always_ff @(posedge data_clk) begin
    tag_q  <= wb_tag;
    mask_q <= wb_mask & ~fault_bit;
  end

  // Entry state at the tag
  // Retire acts ahead of writeback at one edge, so an entry that retires at
  // the edge that judges the request no longer counts as valid.
  logic in_range;
  logic tag_valid;
  logic tag_flushed;
  logic tag_written;

  assign in_range = 32'(tag_q) < UOP_ENTRIES;

  // Indexed selects map to multiplexer trees, which are shallower than a
  // decoder with a 128-input OR.
  logic [UOP_ENTRIES-1:0] valid_kept;
  logic [2**TAG_BITS-1:0] valid_padded;
  logic [2**TAG_BITS-1:0] flushed_padded;
  logic [2**TAG_BITS-1:0] written_padded;

  assign valid_kept     = entry_valid & ~entry_retiring;
  assign valid_padded   = (2**TAG_BITS)'(valid_kept);
  assign flushed_padded = (2**TAG_BITS)'(entry_flushed);
  assign written_padded = (2**TAG_BITS)'(row_written);
  assign tag_valid      = valid_padded[tag_q];
  assign tag_flushed    = flushed_padded[tag_q];
  assign tag_written    = written_padded[tag_q];

  assign request_valid = transfer_q && in_range;
  assign request_tag   = tag_q;

  // Memory write
  // The first write after dispatch sets every mask bit, which replaces
  // the row that the tag's previous uop left behind. A dropped writeback
  // still writes its row, which keeps the 128-way select off the clock
  // gate. That row belongs to no valid uop, and the next dispatch of the
  // tag clears its written bit, so the row is never counted.
  assign write_enable  = request_valid && !reset;
  assign write_address = tag_q;
  assign write_data    = mask_q;
  assign write_mask    = tag_written ? mask_q : '1;

  // Drops
  assign drop_error = request_valid && !tag_valid && !tag_flushed && !reset;
  assign tag_error  = transfer_q && !in_range && !reset;

  // Mask popcount
  // Higher ports that name the same tag pass their masks in as shared_mask
  // and are counted here. The ports of one uop never set the same bit, so
  // the OR counts every element once.
  logic [LANE_ELEMENTS-1:0] counted;

  assign counted = mask_q | shared_mask;

  // Byte counts feed a carry-save tree with one carry-propagate add at the
  // end. A tree of small ripple adders was about 300 ps slower at SS.
  function automatic logic [COUNT_BITS-1:0] byte_count(input logic [7:0] x);
    logic low_sum;
    logic low_carry;
    logic mid_sum;
    logic mid_carry;
    logic top_sum;
    logic top_carry;
    logic one_sum;
    logic one_carry;
    logic two_sum;
    logic two_carry;
    low_sum   = x[0] ^ x[1] ^ x[2];
    low_carry = (x[0] & x[1]) | (x[0] & x[2]) | (x[1] & x[2]);
    mid_sum   = x[3] ^ x[4] ^ x[5];
    mid_carry = (x[3] & x[4]) | (x[3] & x[5]) | (x[4] & x[5]);
    top_sum   = x[6] ^ x[7] ^ low_sum;
    top_carry = (x[6] & x[7]) | (x[6] & low_sum) | (x[7] & low_sum);
    one_sum   = mid_sum ^ top_sum;
    one_carry = mid_sum & top_sum;
    two_sum   = low_carry ^ mid_carry ^ top_carry;
    two_carry = (low_carry & mid_carry) | (low_carry & top_carry) | (mid_carry & top_carry);
    return COUNT_BITS'({two_carry, two_sum, one_sum}) + COUNT_BITS'({one_carry, 1'b0});
  endfunction

  function automatic logic [2*COUNT_BITS-1:0] compress(input logic [COUNT_BITS-1:0] a,
                                                      input logic [COUNT_BITS-1:0] b,
                                                      input logic [COUNT_BITS-1:0] c);
    logic [COUNT_BITS-1:0] sum;
    logic [COUNT_BITS-2:0] carry;
    sum   = a ^ b ^ c;
    carry = (a[COUNT_BITS-2:0] & b[COUNT_BITS-2:0]) | (a[COUNT_BITS-2:0] & c[COUNT_BITS-2:0])
          | (b[COUNT_BITS-2:0] & c[COUNT_BITS-2:0]);
    return {sum, carry, 1'b0};
  endfunction

  logic [7:0][COUNT_BITS-1:0] bytes;
  logic [COUNT_BITS-1:0]      sum_1;
  logic [COUNT_BITS-1:0]      carry_1;
  logic [COUNT_BITS-1:0]      sum_2;
  logic [COUNT_BITS-1:0]      carry_2;
  logic [COUNT_BITS-1:0]      sum_3;
  logic [COUNT_BITS-1:0]      carry_3;
  logic [COUNT_BITS-1:0]      sum_4;
  logic [COUNT_BITS-1:0]      carry_4;
  logic [COUNT_BITS-1:0]      sum_5;
  logic [COUNT_BITS-1:0]      carry_5;
  logic [COUNT_BITS-1:0]      sum_6;
  logic [COUNT_BITS-1:0]      carry_6;
  logic [COUNT_BITS-1:0]      popcount;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bytes[b] = byte_count(counted[8*b +: 8]);
    end
  end

  assign {sum_1, carry_1} = compress(bytes[0], bytes[1], bytes[2]);
  assign {sum_2, carry_2} = compress(bytes[3], bytes[4], bytes[5]);
  assign {sum_3, carry_3} = compress(sum_1, carry_1, sum_2);
  assign {sum_4, carry_4} = compress(carry_2, bytes[6], bytes[7]);
  assign {sum_5, carry_5} = compress(sum_3, carry_3, sum_4);
  assign {sum_6, carry_6} = compress(sum_5, carry_5, carry_4);
  assign popcount         = sum_6 + carry_6;

  // Increment register
  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= write_enable && tag_valid && count_owner;
    end
    count_tag       <= tag_q;
    count_increment <= popcount;
  end

endmodule

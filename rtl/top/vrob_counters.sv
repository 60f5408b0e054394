// ===========================================================================
// vrob_counters.sv  Event counters and fault status on vclk
// ===========================================================================
module vrob_counters
  import vrob_pkg::*;
(
  input  logic                      vclk,
  input  logic                      track_reset,
  input  logic                      track_reset_early,

  // Tracking events
  input  logic [RETIRE_WIDTH-1:0]   retire_valid,
  input  logic                      restart_valid,
  input  logic [TAG_BITS-1:0]       restart_tag,
  input  logic [ELEMENT_BITS-1:0]   restart_element,
  input  logic                      dispatch_event,
  input  logic                      tag_event,
  input  logic                      writeback_event,

  // From the configuration registers
  input  logic                      clear_toggle,
  input  logic                      clear_hold,
  input  logic [2:0]                ctrl_retire_limit,

  // To the configuration registers
  output logic [31:0]               retire_count,
  output logic [31:0]               restart_count,
  output logic                      fault_valid,
  output logic [TAG_BITS-1:0]       fault_tag,
  output logic [ELEMENT_BITS-1:0]   fault_element,
  output logic [1:0]                dispatch_count,
  output logic [1:0]                tag_count,
  output logic [1:0]                writeback_count,

  // To the commit scan
  output logic [2:0]                retire_limit
);

  logic                    clear_seen_q;
  logic                    clear;
  logic [31:0]             retire_count_q;
  logic [31:0]             restart_count_q;
  logic                    fault_valid_q;
  logic [TAG_BITS-1:0]     fault_tag_q;
  logic [ELEMENT_BITS-1:0] fault_element_q;
  logic [1:0]              dispatch_count_q;
  logic [1:0]              tag_count_q;
  logic [1:0]              writeback_count_q;
  logic [1:0]              dispatch_next;
  logic [1:0]              tag_next;
  logic [1:0]              writeback_next;
  logic [2:0]              retire_limit_q;
  logic [2:0]              retired;

  // Counter clear, a toggle from cfg_clk detected by edge
  // While either domain is in reset the copy follows the toggle, so neither
  // reset can create or repeat a clear. The configuration side gives its
  // reset as clear_hold, a cfg_clk register, so no asynchronous reset
  // reaches these flops.
  always_ff @(posedge vclk) begin
    clear_seen_q <= clear_toggle;
  end

  assign clear = (clear_toggle != clear_seen_q) & ~track_reset & ~clear_hold;

  // Retire and restart counters
  // An event in the cycle of a clear is counted after the clear.
  always_comb begin
    retired = '0;
    for (int position = 0; position < RETIRE_WIDTH; position++) begin
      retired = retired + 3'(retire_valid[position]);
    end
  end

  always_ff @(posedge vclk) begin
    if (track_reset) begin
      retire_count_q  <= '0;
      restart_count_q <= '0;
    end else if (clear) begin
      retire_count_q  <= 32'(retired);
      restart_count_q <= 32'(restart_valid);
    end else begin
      retire_count_q  <= retire_count_q + 32'(retired);
      restart_count_q <= restart_count_q + 32'(restart_valid);
    end
  end

  // Fault status
  always_ff @(posedge vclk) begin
    if (track_reset) begin
      fault_valid_q   <= 1'b0;
      fault_tag_q     <= '0;
      fault_element_q <= '0;
    end else if (restart_valid) begin
      fault_valid_q   <= 1'b1;
      fault_tag_q     <= restart_tag;
      fault_element_q <= restart_element;
    end else if (clear) begin
      fault_valid_q   <= 1'b0;
      fault_tag_q     <= '0;
      fault_element_q <= '0;
    end
  end

  // Error event counts, compared on cfg_clk
  // These clear one cycle ahead of the tracking reset, so they are already
  // zero on every cfg_clk edge at which the tracking reset is seen. The
  // configuration side compares the next count, so an event in the cycle
  // that ends on a cfg_clk edge is seen on that edge.
  assign dispatch_next  = track_reset_early ? 2'd0 : dispatch_count_q + 2'(dispatch_event);
  assign tag_next       = track_reset_early ? 2'd0 : tag_count_q + 2'(tag_event);
  assign writeback_next = track_reset_early ? 2'd0 : writeback_count_q + 2'(writeback_event);

  always_ff @(posedge vclk) begin
    dispatch_count_q  <= dispatch_next;
    tag_count_q       <= tag_next;
    writeback_count_q <= writeback_next;
  end

  // Retire limit, registered so the commit scan starts from a vclk flop
  always_ff @(posedge vclk) begin
    retire_limit_q <= ctrl_retire_limit;
  end

  assign retire_count    = retire_count_q;
  assign restart_count   = restart_count_q;
  assign fault_valid     = fault_valid_q;
  assign fault_tag       = fault_tag_q;
  assign fault_element   = fault_element_q;
  assign dispatch_count  = dispatch_next;
  assign tag_count       = tag_next;
  assign writeback_count = writeback_next;
  assign retire_limit    = retire_limit_q;

endmodule

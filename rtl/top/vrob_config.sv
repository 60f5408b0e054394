// ===========================================================================
// vrob_config.sv  AXI4-Lite slave and configuration registers
// ===========================================================================
module vrob_config
  import vrob_pkg::*;
(
  input  logic                    vclk,
  input  logic                    cfg_clk,
  input  logic                    cfg_reset,
  input  logic                    track_reset_seen,

  // AXI4-Lite slave
  input  logic                    axil_awvalid,
  output logic                    axil_awready,
  input  logic [11:0]             axil_awaddr,
  input  logic                    axil_wvalid,
  output logic                    axil_wready,
  input  logic [31:0]             axil_wdata,
  input  logic [3:0]              axil_wstrb,
  output logic                    axil_bvalid,
  input  logic                    axil_bready,
  output logic [1:0]              axil_bresp,
  input  logic                    axil_arvalid,
  output logic                    axil_arready,
  input  logic [11:0]             axil_araddr,
  output logic                    axil_rvalid,
  input  logic                    axil_rready,
  output logic [31:0]             axil_rdata,
  output logic [1:0]              axil_rresp,

  // From the vclk domain
  input  logic                    empty,
  input  logic [31:0]             retire_count,
  input  logic [31:0]             restart_count,
  input  logic                    fault_valid,
  input  logic [TAG_BITS-1:0]     fault_tag,
  input  logic [ELEMENT_BITS-1:0] fault_element,
  input  logic [1:0]              dispatch_count,
  input  logic [1:0]              tag_count,
  input  logic [1:0]              writeback_count,

  // To the vclk domain
  output logic [2:0]              ctrl_retire_limit,
  output logic                    clear_toggle,
  output logic                    clear_hold
);

  // Register words
  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_CTRL          = 10'h001;
  localparam logic [9:0] WORD_STATUS        = 10'h002;
  localparam logic [9:0] WORD_ERROR_STATUS  = 10'h003;
  localparam logic [9:0] WORD_COUNTER_CLEAR = 10'h004;
  localparam logic [9:0] WORD_RETIRE_COUNT  = 10'h005;
  localparam logic [9:0] WORD_RESTART_COUNT = 10'h006;
  localparam logic [9:0] WORD_FAULT_STATUS  = 10'h007;

  localparam logic [31:0] IDENTIFICATION = {16'h5652, 8'h01, 8'(UOP_ENTRIES)};
  localparam logic [1:0]  RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;

  logic        reset_held_q;
  logic        address_held_q;
  logic [9:0]  write_word_q;
  logic        data_held_q;
  logic [2:0]  write_data_q;
  logic        write_strobe_q;
  logic        bvalid_q;
  logic        bresp_error_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        rresp_error_q;
  logic [2:0]  retire_limit_q;
  logic [2:0]  error_status_q;
  logic        clear_toggle_q;
  logic [1:0]  dispatch_seen_q;
  logic [1:0]  tag_seen_q;
  logic [1:0]  writeback_seen_q;
  logic [1:0]  dispatch_local_q;
  logic [1:0]  tag_local_q;
  logic [1:0]  writeback_local_q;
  logic        track_reset_local_q;

  logic        write_now;
  logic        write_mapped;
  logic [9:0]  read_word;
  logic        read_mapped;
  logic [31:0] read_value;
  logic [2:0]  error_events;
  logic [2:0]  error_clear;

  // Channel handshakes
  assign axil_awready = ~cfg_reset & ~address_held_q & ~bvalid_q;
  assign axil_wready  = ~cfg_reset & ~data_held_q & ~bvalid_q;
  assign axil_bvalid  = ~cfg_reset & bvalid_q;
  assign axil_bresp   = bresp_error_q ? RESPONSE_SLVERR : RESPONSE_OKAY;
  assign axil_arready = ~cfg_reset & ~rvalid_q;
  assign axil_rvalid  = ~cfg_reset & rvalid_q;
  assign axil_rdata   = rdata_q;
  assign axil_rresp   = rresp_error_q ? RESPONSE_SLVERR : RESPONSE_OKAY;

  // Write channel
  // A write takes effect on the edge after both address and data are held.
  // Only the low byte of a write has fields, so only it is held.
  assign write_now    = address_held_q & data_held_q;
  assign write_mapped = write_word_q <= WORD_FAULT_STATUS;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      address_held_q <= 1'b0;
      data_held_q    <= 1'b0;
      bvalid_q       <= 1'b0;
      bresp_error_q  <= 1'b0;
    end else begin
      if (axil_awvalid && axil_awready) begin
        address_held_q <= 1'b1;
      end else if (write_now) begin
        address_held_q <= 1'b0;
      end
      if (axil_wvalid && axil_wready) begin
        data_held_q <= 1'b1;
      end else if (write_now) begin
        data_held_q <= 1'b0;
      end
      if (write_now) begin
        bvalid_q      <= 1'b1;
        bresp_error_q <= ~write_mapped;
      end else if (axil_bready) begin
        bvalid_q      <= 1'b0;
      end
    end
    // The held fields load without the reset term, which reaches only the
    // held flags, so an asserting reset never leaves them partly loaded.
    if (axil_awvalid && !address_held_q && !bvalid_q) begin
      write_word_q <= axil_awaddr[11:2];
    end
    if (axil_wvalid && !data_held_q && !bvalid_q) begin
      write_data_q   <= axil_wdata[2:0];
      write_strobe_q <= axil_wstrb[0];
    end
  end

  // Read channel
  // Data is sampled on the address edge, before any write on that edge.
  assign read_word   = axil_araddr[11:2];
  assign read_mapped = read_word <= WORD_FAULT_STATUS;

  always_comb begin
    case (read_word)
      WORD_ID:            read_value = IDENTIFICATION;
      WORD_CTRL:          read_value = {29'd0, retire_limit_q};
      WORD_STATUS:        read_value = {30'd0, empty, track_reset_seen};
      WORD_ERROR_STATUS:  read_value = {29'd0, error_status_q};
      WORD_RETIRE_COUNT:  read_value = retire_count;
      WORD_RESTART_COUNT: read_value = restart_count;
      WORD_FAULT_STATUS:  read_value = {fault_valid, 8'd0, fault_tag, 7'd0, fault_element};
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      rvalid_q      <= 1'b0;
      rresp_error_q <= 1'b0;
    end else if (axil_arvalid && axil_arready) begin
      rvalid_q      <= 1'b1;
      rresp_error_q <= ~read_mapped;
    end else if (axil_rready) begin
      rvalid_q      <= 1'b0;
    end
    if (axil_arvalid && !rvalid_q) begin
      rdata_q <= read_value;
    end
  end

  // Control register
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      retire_limit_q <= 3'(RETIRE_WIDTH);
    end else if (write_now && write_word_q == WORD_CTRL && write_strobe_q) begin
      retire_limit_q <= write_data_q[2:0];
    end
  end

  // Counter clear toggle
  // The vclk counters compare the toggle on every vclk edge, so they must
  // see no asynchronous reset. The toggle is reset from a register of the
  // configuration reset, and the same register holds off the clear, which
  // covers every toggle change that the reset makes.
  always_ff @(posedge cfg_clk) begin
    reset_held_q <= cfg_reset;
  end

  always_ff @(posedge cfg_clk) begin
    if (reset_held_q) begin
      clear_toggle_q <= 1'b0;
    end else if (write_now && write_word_q == WORD_COUNTER_CLEAR && write_strobe_q && write_data_q[0]) begin
      clear_toggle_q <= ~clear_toggle_q;
    end
  end

  // Error status
  // Each vclk error source is a two-bit event count, so two events between
  // cfg_clk edges still differ from the copy. While either domain is in
  // reset the copy follows and nothing is set.
  //
  // The counts and the tracking reset are registered on vclk beside the
  // crossing first, so that the long wire from the counters ends on a vclk
  // register and only a short path crosses to cfg_clk.
  always_ff @(posedge vclk) begin
    dispatch_local_q    <= dispatch_count;
    tag_local_q         <= tag_count;
    writeback_local_q   <= writeback_count;
    track_reset_local_q <= track_reset_seen;
  end

  always_ff @(posedge cfg_clk) begin
    dispatch_seen_q  <= dispatch_local_q;
    tag_seen_q       <= tag_local_q;
    writeback_seen_q <= writeback_local_q;
  end

  assign error_events = {writeback_local_q != writeback_seen_q,
                         tag_local_q       != tag_seen_q,
                         dispatch_local_q  != dispatch_seen_q} & ~{3{cfg_reset | track_reset_local_q}};

  assign error_clear  = (write_now && write_word_q == WORD_ERROR_STATUS && write_strobe_q)
                        ? write_data_q[2:0] : 3'd0;

  // A new event wins over a clearing write on the same edge
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      error_status_q <= '0;
    end else begin
      error_status_q <= (error_status_q & ~error_clear) | error_events;
    end
  end

  assign ctrl_retire_limit = retire_limit_q;
  assign clear_toggle      = clear_toggle_q;
  assign clear_hold        = reset_held_q;

endmodule

// ===========================================================================
// vrob_reset_tb.sv  Four-state reset check of the control outputs
// ===========================================================================
`timescale 1ns/1ps

module vrob_reset_tb;

  // Control outputs
  // A handshake or valid bit is acted on by its receiver in every cycle, so
  // an unknown value there is a false transfer or a hang at the core, the
  // lanes' neighbours or the interconnect. Tags, masks, read data and
  // responses are qualified by one of these bits and are not checked.
  localparam int VCLK_BITS = 1 + 3 * 8 + 4 + 1 + 8;
  localparam int CFG_BITS  = 5;

  // Reset latency
  // The ready outputs must be low from the second vclk edge after vrst_n is
  // asserted. The other outputs have no stated edge, so they are held to
  // edge 0 of the first release and to every cycle after it.
  localparam int READY_LATENCY = 2;
  localparam int READY_BITS    = 1 + 3 * 8;

  // Sequence lengths in vclk cycles
  localparam int HOLD_CYCLES  = 8;
  localparam int IDLE_CYCLES  = 40;

  logic vclk;
  logic cfg_clk;
  logic vrst_n;
  logic cfg_rst_n;

  // Idle inputs
  logic         scan_en              = 1'b0;
  logic [35:0]  scan_in              = '0;
  logic [3:0]   disp_valid           = '0;
  logic [27:0]  disp_tag             = '0;
  logic [35:0]  disp_vstart          = '0;
  logic [39:0]  disp_vl              = '0;
  logic [7:0]   wb_arith_valid       = '0;
  logic [55:0]  wb_arith_tag         = '0;
  logic [511:0] wb_arith_mask        = '0;
  logic [7:0]   wb_load_valid        = '0;
  logic [55:0]  wb_load_tag          = '0;
  logic [511:0] wb_load_mask         = '0;
  logic [7:0]   wb_load_fault        = '0;
  logic [47:0]  wb_load_fault_index  = '0;
  logic [7:0]   wb_store_valid       = '0;
  logic [55:0]  wb_store_tag         = '0;
  logic [511:0] wb_store_mask        = '0;
  logic [7:0]   wb_store_fault       = '0;
  logic [47:0]  wb_store_fault_index = '0;
  logic         axil_awvalid         = 1'b0;
  logic [11:0]  axil_awaddr          = '0;
  logic         axil_wvalid          = 1'b0;
  logic [31:0]  axil_wdata           = '0;
  logic [3:0]   axil_wstrb           = '0;
  logic         axil_bready          = 1'b1;
  logic         axil_arvalid         = 1'b0;
  logic [11:0]  axil_araddr          = '0;
  logic         axil_rready          = 1'b1;

  // Outputs
  logic [35:0]  scan_out;
  logic         disp_ready;
  logic [7:0]   wb_arith_ready;
  logic [7:0]   wb_load_ready;
  logic [7:0]   wb_store_ready;
  logic [3:0]   retire_valid;
  logic [27:0]  retire_tag;
  logic         restart_valid;
  logic [6:0]   restart_tag;
  logic [8:0]   restart_element;
  logic [7:0]   trim_valid;
  logic [511:0] trim_mask;
  logic         axil_awready;
  logic         axil_wready;
  logic         axil_bvalid;
  logic [1:0]   axil_bresp;
  logic         axil_arready;
  logic         axil_rvalid;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  vrob dut (.*);

  // Clocks
  // cfg_clk rises on every second vclk rising edge, as the clock controller
  // divides it.
  initial begin
    vclk = 1'b0;
    #0.625;
    forever begin
      vclk = 1'b1;
      #0.625;
      vclk = 1'b0;
      #0.625;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #0.625;
    forever begin
      cfg_clk = 1'b1;
      #1.25;
      cfg_clk = 1'b0;
      #1.25;
    end
  end

  // Checked bits, named for the report
  logic [VCLK_BITS-1:0] vclk_control;
  logic [CFG_BITS-1:0]  cfg_control;

  assign vclk_control = {disp_ready, wb_arith_ready, wb_load_ready, wb_store_ready,
                         retire_valid, restart_valid, trim_valid};
  assign cfg_control  = {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid};

  function automatic string vclk_name(input int bit_index);
    int position;
    position = VCLK_BITS - 1 - bit_index;
    if (position == 0)  return "disp_ready";
    if (position < 9)   return $sformatf("wb_arith_ready[%0d]", 8 - position);
    if (position < 17)  return $sformatf("wb_load_ready[%0d]", 16 - position);
    if (position < 25)  return $sformatf("wb_store_ready[%0d]", 24 - position);
    if (position < 29)  return $sformatf("retire_valid[%0d]", 28 - position);
    if (position == 29) return "restart_valid";
    return $sformatf("trim_valid[%0d]", 37 - position);
  endfunction

  function automatic string cfg_name(input int bit_index);
    case (bit_index)
      4:       return "axil_awready";
      3:       return "axil_wready";
      2:       return "axil_arready";
      1:       return "axil_bvalid";
      default: return "axil_rvalid";
    endcase
  endfunction

  // Edges since the first assertion, and the first release
  int   vclk_edges    = -1;
  logic vclk_released = 1'b0;
  logic cfg_released  = 1'b0;
  int   failures      = 0;
  int   checks        = 0;
  logic [VCLK_BITS-1:0] vclk_reported = '0;
  logic [CFG_BITS-1:0]  cfg_reported  = '0;

  always @(posedge vclk) begin
    if (vclk_edges >= 0) begin
      vclk_edges <= vclk_edges + 1;
      if (vrst_n) begin
        vclk_released <= 1'b1;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (vclk_edges >= 0 && cfg_rst_n) begin
      cfg_released <= 1'b1;
    end
  end

  // Checks at mid-cycle, when every register and gate has settled
  always @(negedge vclk) begin
    for (int b = 0; b < VCLK_BITS; b++) begin
      if (vclk_released || (b >= VCLK_BITS - READY_BITS && vclk_edges >= READY_LATENCY)) begin
        checks++;
        if ($isunknown(vclk_control[b]) && !vclk_reported[b]) begin
          $display("FOUR-STATE FAIL %s is %b at %0.3f ns, vclk edge %0d after the first assertion",
                   vclk_name(b), vclk_control[b], $realtime, vclk_edges);
          vclk_reported[b] = 1'b1;
          failures++;
        end
      end
    end
  end

  always @(negedge cfg_clk) begin
    for (int b = 0; b < CFG_BITS; b++) begin
      if (cfg_released) begin
        checks++;
        if ($isunknown(cfg_control[b]) && !cfg_reported[b]) begin
          $display("FOUR-STATE FAIL %s is %b at %0.3f ns, after the first cfg_rst_n release",
                   cfg_name(b), cfg_control[b], $realtime);
          cfg_reported[b] = 1'b1;
          failures++;
        end
      end
    end
  end

  // Reset sequence
  // Both resets from power-up, then each alone, each asserted and released
  // between clock edges.
  task automatic cycles(input int count);
    repeat (count) @(posedge vclk);
    #0.3;
  endtask

  initial begin
    vrst_n    = 1'b1;
    cfg_rst_n = 1'b1;
    #0.3;

    // Both from power-up
    vrst_n     = 1'b0;
    cfg_rst_n  = 1'b0;
    vclk_edges = 0;
    cycles(HOLD_CYCLES);
    vrst_n    = 1'b1;
    cfg_rst_n = 1'b1;
    cycles(IDLE_CYCLES);

    // vrst_n alone
    vrst_n = 1'b0;
    cycles(HOLD_CYCLES);
    vrst_n = 1'b1;
    cycles(IDLE_CYCLES);

    // cfg_rst_n alone
    cfg_rst_n = 1'b0;
    cycles(HOLD_CYCLES);
    cfg_rst_n = 1'b1;
    cycles(IDLE_CYCLES);

    $display("FOUR-STATE %0d control bits, %0d bit samples", VCLK_BITS + CFG_BITS, checks);
    if (failures == 0 && checks > 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL %0d control bits unknown", failures);
    end
    $finish;
  end

endmodule

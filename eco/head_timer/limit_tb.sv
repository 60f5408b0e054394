// ===========================================================================
// limit_tb.sv  Head timer at its largest limit
// ===========================================================================
module limit_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  localparam real PERIOD_NS = 1.25;

  logic vclk       = 1'b0;
  logic cfg_clk    = 1'b0;
  int   edge_count = 0;

  // cfg_clk rises on even vclk edges, in the same step as vclk
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      edge_count = edge_count + 1;
      vclk       = 1'b1;
      cfg_clk    = (edge_count % 2 == 0);
      #(PERIOD_NS / 2.0);
      vclk       = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         vrst_n    = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [35:0]  scan_out;

  logic [3:0]   disp_valid  = '0;
  logic         disp_ready;
  logic [27:0]  disp_tag    = '0;
  logic [35:0]  disp_vstart = '0;
  logic [39:0]  disp_vl     = '0;

  logic [7:0]   wb_arith_valid = '0;
  logic [7:0]   wb_arith_ready;
  logic [55:0]  wb_arith_tag   = '0;
  logic [511:0] wb_arith_mask  = '0;
  logic [7:0]   wb_load_ready;
  logic [7:0]   wb_store_ready;

  logic [3:0]   retire_valid;
  logic [27:0]  retire_tag;
  logic         restart_valid;
  logic [6:0]   restart_tag;
  logic [8:0]   restart_element;
  logic [7:0]   trim_valid;
  logic [511:0] trim_mask;

  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr  = '0;
  logic         axil_wvalid  = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata   = '0;
  logic [3:0]   axil_wstrb   = '0;
  logic         axil_bvalid;
  logic         axil_bready  = 1'b1;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr  = '0;
  logic         axil_rvalid;
  logic         axil_rready  = 1'b1;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  vrob dut (
    .vclk                 (vclk),
    .cfg_clk              (cfg_clk),
    .vrst_n               (vrst_n),
    .cfg_rst_n            (cfg_rst_n),
    .scan_en              (1'b0),
    .scan_in              (36'd0),
    .scan_out             (scan_out),
    .disp_valid           (disp_valid),
    .disp_ready           (disp_ready),
    .disp_tag             (disp_tag),
    .disp_vstart          (disp_vstart),
    .disp_vl              (disp_vl),
    .wb_arith_valid       (wb_arith_valid),
    .wb_arith_ready       (wb_arith_ready),
    .wb_arith_tag         (wb_arith_tag),
    .wb_arith_mask        (wb_arith_mask),
    .wb_load_valid        (8'd0),
    .wb_load_ready        (wb_load_ready),
    .wb_load_tag          (56'd0),
    .wb_load_mask         (512'd0),
    .wb_load_fault        (8'd0),
    .wb_load_fault_index  (48'd0),
    .wb_store_valid       (8'd0),
    .wb_store_ready       (wb_store_ready),
    .wb_store_tag         (56'd0),
    .wb_store_mask        (512'd0),
    .wb_store_fault       (8'd0),
    .wb_store_fault_index (48'd0),
    .retire_valid         (retire_valid),
    .retire_tag           (retire_tag),
    .restart_valid        (restart_valid),
    .restart_tag          (restart_tag),
    .restart_element      (restart_element),
    .trim_valid           (trim_valid),
    .trim_mask            (trim_mask),
    .axil_awvalid         (axil_awvalid),
    .axil_awready         (axil_awready),
    .axil_awaddr          (axil_awaddr),
    .axil_wvalid          (axil_wvalid),
    .axil_wready          (axil_wready),
    .axil_wdata           (axil_wdata),
    .axil_wstrb           (axil_wstrb),
    .axil_bvalid          (axil_bvalid),
    .axil_bready          (axil_bready),
    .axil_bresp           (axil_bresp),
    .axil_arvalid         (axil_arvalid),
    .axil_arready         (axil_arready),
    .axil_araddr          (axil_araddr),
    .axil_rvalid          (axil_rvalid),
    .axil_rready          (axil_rready),
    .axil_rdata           (axil_rdata),
    .axil_rresp           (axil_rresp)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_ERROR_STATUS = 12'h00C;
  localparam int          HEAD_TIMEOUT_BIT = 3;

  int head_timeout = 15;
  int limit        = 0;
  int errors       = 0;
  int cycle_limit  = 0;

  task automatic fail(input string text);
    errors++;
    $display("LIMIT ERROR cycle %0d: %s", edge_count, text);
  endtask

  // Inputs change on the falling vclk edge. After edge k this is cycle k + 1.
  task automatic next_cycle();
    @(negedge vclk);
    if (edge_count > cycle_limit) begin
      fail($sformatf("watchdog: ran past %0d cycles", cycle_limit));
      $display("LIMIT FAIL %0d errors", errors);
      $finish;
    end
  endtask

  task automatic until_edge(input int e);
    while (edge_count < e) begin
      next_cycle();
    end
  endtask

  // Write with address and data at cfg_clk edge at_edge
  task automatic write_at(input logic [11:0] address, input logic [31:0] data, input int at_edge);
    until_edge(at_edge - 1);
    axil_awvalid = 1'b1;
    axil_awaddr  = address;
    axil_wvalid  = 1'b1;
    axil_wdata   = data;
    axil_wstrb   = 4'hF;
    if (axil_awready !== 1'b1 || axil_wready !== 1'b1) begin
      fail($sformatf("write to %h not accepted at edge %0d", address, at_edge));
    end
    next_cycle();
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    while (axil_bvalid !== 1'b1) begin
      next_cycle();
    end
    if (axil_bresp !== 2'd0) begin
      fail($sformatf("write to %h answered %0d", address, axil_bresp));
    end
    next_cycle();
  endtask

  // Read of ERROR_STATUS.HEAD_TIMEOUT with its address at cfg_clk edge at_edge
  task automatic read_at(input int at_edge, input bit expected, input string what);
    until_edge(at_edge - 1);
    axil_arvalid = 1'b1;
    axil_araddr  = REG_ERROR_STATUS;
    if (axil_arready !== 1'b1) begin
      fail($sformatf("read not accepted at edge %0d", at_edge));
    end
    next_cycle();
    axil_arvalid = 1'b0;
    while (axil_rvalid !== 1'b1) begin
      next_cycle();
    end
    if (axil_rdata[HEAD_TIMEOUT_BIT] !== expected || axil_rresp !== 2'd0) begin
      fail($sformatf("%s: ERROR_STATUS read at edge %0d is %h, HEAD_TIMEOUT expected %0d",
                     what, at_edge, axil_rdata, expected));
    end
  endtask

  function automatic int load_edge(input int c);
    return (c % 2 == 0) ? c + 2 : c + 1;
  endfunction

  // ==========================================================================
  // One stall
  // ==========================================================================
  // A uop of elements 0 to 7, one a lane, dispatched at edge d into the empty
  // block and written back at edge w = d + counted - 3, so that it stalls
  // for the given number of counted cycles when it retires in cycle w + 6.
  // The event is due in cycle d + L + 2 exactly when counted reaches L.
  task automatic stall(input int tag, input int counted);
    int dispatch_edge;
    int last_edge;
    int event_edge;
    bit reach;

    // Dispatch
    next_cycle();
    while (disp_ready !== 1'b1) begin
      next_cycle();
    end
    disp_valid       = 4'b0001;
    disp_tag[6:0]    = 7'(tag);
    disp_vstart[8:0] = 9'd0;
    disp_vl[9:0]     = 10'd8;
    dispatch_edge    = edge_count + 1;
    next_cycle();
    disp_valid = '0;

    last_edge  = dispatch_edge + counted - 3;
    event_edge = dispatch_edge + limit + 2;
    reach      = counted >= limit;
    $display("LIMIT stall of %0d cycles under n %0d: dispatch at edge %0d, writeback at %0d, %s",
             counted, head_timeout, dispatch_edge, last_edge, reach ? "event due" : "no event due");

    // Well before the limit
    read_at(load_edge(event_edge) - 40, 1'b0, "before the limit");

    // Writeback of every element
    until_edge(last_edge - 1);
    for (int l = 0; l < 8; l++) begin
      wb_arith_valid[l]           = 1'b1;
      wb_arith_tag[7 * l +: 7]    = 7'(tag);
      wb_arith_mask[64 * l +: 64] = 64'd1;
    end
    if (wb_arith_ready !== 8'hFF) begin
      fail("writeback not ready");
    end
    next_cycle();
    wb_arith_valid = '0;

    // Retire in cycle w + 6
    while (retire_valid[0] !== 1'b1 && edge_count < last_edge + 20) begin
      next_cycle();
    end
    if (edge_count + 1 != last_edge + 6 || retire_tag[6:0] !== 7'(tag)) begin
      fail($sformatf("tag %0d retired in cycle %0d as tag %0d, last writeback at edge %0d",
                     tag, edge_count + 1, retire_tag[6:0], last_edge));
    end

    // The event loads the bit at the first cfg_clk edge after its cycle
    read_at(load_edge(event_edge), 1'b0, "at the loading edge");
    read_at(load_edge(event_edge) + 4, reach, "after the loading edge");
    read_at(load_edge(event_edge) + 40, reach, "after the retire");

    // Clear
    write_at(REG_ERROR_STATUS, 32'(1) << HEAD_TIMEOUT_BIT, load_edge(edge_count + 4));
    read_at(load_edge(edge_count + 4), 1'b0, "after the clear");
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================
  initial begin
    if (!$value$plusargs("head_timeout=%d", head_timeout)) begin
      head_timeout = 15;
    end
    limit = 1 << (head_timeout + 5);
    if ($value$plusargs("expected_limit=%d", limit)) begin
      $display("LIMIT expecting a limit of %0d cycles", limit);
    end
    cycle_limit = 2 * limit + 4000;

    // Both domains from reset
    repeat (8) @(posedge vclk);
    #(PERIOD_NS * 0.3);
    vrst_n    = 1'b1;
    cfg_rst_n = 1'b1;
    until_edge(20);

    // HEAD_TIMEOUT n, RETIRE_LIMIT 4
    write_at(REG_CTRL, 32'(16 * head_timeout + 4), 24);

    // Just missed, then reached
    stall(0, limit - 1);
    stall(1, limit);

    if (errors == 0) begin
      $display("LIMIT PASS n %0d, limit %0d cycles, %0d cycles simulated", head_timeout, limit, edge_count);
    end else begin
      $display("LIMIT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

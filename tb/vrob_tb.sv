// ===========================================================================
// vrob_tb.sv  Self-checking top-level testbench of vrob
// ===========================================================================
module vrob_tb;

  import vrob_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  period_ns  = 1.25;
  logic vclk       = 1'b0;
  logic cfg_clk    = 1'b0;
  int   edge_count = 0;

  // cfg_clk rises on even vclk edges. Both clocks change in one step, so
  // crossing registers see one edge.
  //
  // The cycle engine runs on a tick of this process after the falling edge.
  // The simulator skips a process on negedge vclk in a time step in which a
  // test resumes from a delay on the falling edge, and the inputs of the
  // cycle before would then stay on the ports for a second edge.
  logic engine_tick = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever begin
      #(period_ns / 2.0);
      edge_count  = edge_count + 1;
      vclk        = 1'b1;
      cfg_clk     = (edge_count % 2 == 0);
      #(period_ns / 2.0);
      vclk        = 1'b0;
      engine_tick = !engine_tick;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         vrst_n    = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         scan_en   = 1'b0;
  logic [35:0]  scan_in   = '0;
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

  logic [7:0]   wb_load_valid       = '0;
  logic [7:0]   wb_load_ready;
  logic [55:0]  wb_load_tag         = '0;
  logic [511:0] wb_load_mask        = '0;
  logic [7:0]   wb_load_fault       = '0;
  logic [47:0]  wb_load_fault_index = '0;

  logic [7:0]   wb_store_valid       = '0;
  logic [7:0]   wb_store_ready;
  logic [55:0]  wb_store_tag         = '0;
  logic [511:0] wb_store_mask        = '0;
  logic [7:0]   wb_store_fault       = '0;
  logic [47:0]  wb_store_fault_index = '0;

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
  logic         axil_bready  = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr  = '0;
  logic         axil_rvalid;
  logic         axil_rready  = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  vrob dut (
    .vclk                 (vclk),
    .cfg_clk              (cfg_clk),
    .vrst_n               (vrst_n),
    .cfg_rst_n            (cfg_rst_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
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
    .wb_load_valid        (wb_load_valid),
    .wb_load_ready        (wb_load_ready),
    .wb_load_tag          (wb_load_tag),
    .wb_load_mask         (wb_load_mask),
    .wb_load_fault        (wb_load_fault),
    .wb_load_fault_index  (wb_load_fault_index),
    .wb_store_valid       (wb_store_valid),
    .wb_store_ready       (wb_store_ready),
    .wb_store_tag         (wb_store_tag),
    .wb_store_mask        (wb_store_mask),
    .wb_store_fault       (wb_store_fault),
    .wb_store_fault_index (wb_store_fault_index),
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
  // Run state
  // ==========================================================================
  string test_name    = "smoke";
  int    seed         = 1;
  int    errors       = 0;
  int    max_errors   = 3;
  int    cycle_limit  = 20000;
  int    current_edge = 0;
  bit    finishing    = 1'b0;

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  // Figures
  int retire_latency_worst  = 0;
  int restart_latency_worst = 0;
  int drain_cycles          = 0;
  int drain_retired         = 0;
  int drain_remaining       = 0;
  int full_rate_cycles      = 0;
  int full_rate_retired     = 0;
  bit full_rate_on          = 1'b0;

  // Case files
  localparam int CASE_LIMIT     = 256;
  localparam int REGISTER_LIMIT = 64;

  logic [1215:0] element_case [CASE_LIMIT];
  logic [127:0]  register_row [REGISTER_LIMIT];
  int            case_count     = 0;
  int            register_count = 0;

  // Uop table
  tag_state_t   tag_state         [ENTRIES];
  int           uop_number        [ENTRIES];
  uop_request_t uop_request       [ENTRIES];
  int           uop_vstart        [ENTRIES];
  int           uop_vl            [ENTRIES];
  logic [63:0]  uop_active        [ENTRIES][LANES];
  logic [63:0]  uop_done          [ENTRIES][LANES];
  int           uop_fault         [ENTRIES][LANES];
  int           uop_point         [ENTRIES];
  int           uop_point_edge    [ENTRIES];
  int           uop_pending       [ENTRIES];
  int           uop_below         [ENTRIES];
  int           uop_dispatch_edge [ENTRIES];
  int           uop_complete_edge [ENTRIES];
  int           uop_head_edge     [ENTRIES];
  int           uop_among_edge    [ENTRIES];
  int           element_edge      [ENTRIES][MAX_ELEMENTS];
  logic [63:0]  uop_reported      [ENTRIES][LANES];

  int head_tag            = 0;
  int valid_count         = 0;
  int uop_serial          = 0;
  int older_complete_edge = 0;
  int empty_change_edge   = 0;
  int retire_tag_from     = LATER;
  int last_restart_edge   = NEVER;
  int last_restart_point  = NO_FAULT;

  // Traffic
  profile_t        profile;
  uop_request_t    dispatch_queue  [$];
  // Loop bounds held in variables, so that Verilator does not copy the
  // writeback and dispatch steps into every lane, port and slot, which made
  // the bench's C++ too large to compile in reasonable time
  int lane_count    = LANES;
  int port_count    = PORTS;
  int slot_count    = 4;
  int element_count = LANE_ELEMENTS;

  // Pending writebacks of each lane port. Ring buffers, because Verilator
  // merges an array of queues indexed by a variable into one queue.
  localparam int SLOTS = 1024;

  writeback_item_t item_slot [QUEUES][SLOTS];
  bit              item_live [QUEUES][SLOTS];
  int              item_head [QUEUES];
  int              item_tail [QUEUES];

  bit dispatch_on     = 1'b1;
  bit replay_none     = 1'b0;
  bit traffic_on      = 1'b0;
  bit poll_on         = 1'b0;
  int pause_until     = 0;
  int retired_now     = 0;
  int probes_sent     = 0;
  int stale_sent      = 0;
  int last_probe_edge = NEVER;

  // Dispatch offer, held while disp_ready is low
  bit           offer_held         = 1'b0;
  bit           offer_forced       = 1'b0;
  bit           offer_when_blocked = 1'b0;
  logic [3:0]   offer_valid        = '0;
  int           offer_tag          [4];
  uop_request_t offer_request      [4];
  int           blocked_offer_edge = NEVER;

  // Dispatch port in the cycle before, for the hold rule
  logic [3:0]   port_valid_before  = '0;
  logic [27:0]  port_tag_before    = '0;
  logic [35:0]  port_vstart_before = '0;
  logic [39:0]  port_vl_before     = '0;
  bit           port_open_before   = 1'b0;

  // Directed cases
  int           accepted_tag       = 0;
  int           accepted_edge      = NEVER;
  int           retire_width_seen  [5];
  int           group_tags         [$];

  // Forced dispatch for the meeting-request cases
  bit              forced_pending  = 1'b0;
  bit              forced_absolute = 1'b0;
  logic [3:0]      forced_valid    = '0;
  logic [3:0][6:0] forced_tag      = '0;
  uop_request_t    forced_request  [4];

  // Outcome of a directed case
  int           case_resolved = 0;
  int           case_point    = NO_FAULT;
  logic [511:0] case_trim     = '0;

  // ERROR_STATUS events and clears, by bit
  int error_last_event  [3];
  int error_first_after [3];
  bit error_unsure      [3];
  int error_events      [3];

  // Event counters
  int retire_total         = 0;
  int restart_total        = 0;
  int retire_history       [64];
  int restart_history      [64];
  int counter_clear_edge   = 0;
  int retire_base_before   = 0;
  int retire_base_after    = 0;
  int restart_base_before  = 0;
  int restart_base_after   = 0;
  int counter_capture_edge = NEVER;
  int restart_event_edge   [$];
  int restart_event_value  [$];

  // Retire limit
  int control_value     = 4;
  int limit_now         = 4;
  int limit_before      = 4;
  int limit_change_edge = NEVER;
  int limit_full_since  = 0;

  // Resets
  int vrst_first_edge    = NEVER;
  int vrst_release_edge  = NEVER;
  int vrst_change_edge   = 0;
  bit vrst_cleared       = 1'b0;
  int cfg_first_edge     = NEVER;
  int cfg_release_edge   = NEVER;
  bit config_in_reset    = 1'b0;
  int config_assert_edge = NEVER;

  // First cycles of a tracking reset
  bit ready_checks_on    = 1'b0;
  bit restart_checks_on  = 1'b0;
  int reset_offer_edge   = NEVER;
  int reset_offer_tag    = 0;
  int planned_reset_edge = NEVER;
  int restart_due_edge   = NEVER;

  // Cycle before
  bit   previous_normal  = 1'b0;
  bit   previous_restart = 1'b0;
  logic previous_ready   = 1'b0;

  // AXI4-Lite master
  axi_op_t write_queue [$];
  axi_op_t read_queue  [$];

  bit          write_busy      = 1'b0;
  axi_op_t     write_op;
  int          write_age       = 0;
  bit          address_sent    = 1'b0;
  bit          data_sent       = 1'b0;
  bit          address_raised  = 1'b0;
  bit          data_raised     = 1'b0;
  int          response_wait   = 0;
  bit          read_busy       = 1'b0;
  axi_op_t     read_op;
  int          read_age        = 0;
  bit          read_sent       = 1'b0;
  bit          read_raised     = 1'b0;
  int          writes_issued   = 0;
  int          writes_done     = 0;
  int          reads_issued    = 0;
  int          reads_done      = 0;
  int          write_waited    = 0;
  int          read_waited     = 0;
  int          same_edge_reads = 0;
  int          last_ar_edge    = NEVER;
  logic [31:0] last_read_data  = '0;

  // AXI4-Lite slave as the specification describes it
  bit          slave_address_held = 1'b0;
  bit          slave_data_held    = 1'b0;
  bit          slave_response     = 1'b0;
  bit          slave_read         = 1'b0;
  logic [1:0]  slave_bresp        = OKAY;
  logic [11:0] slave_address      = '0;
  logic [31:0] slave_data         = '0;
  logic [3:0]  slave_strobe       = '0;

  // Expectation for the read in flight
  localparam int READ_MASKED  = 0;
  localparam int READ_COUNTER = 1;
  localparam int READ_CHOICE  = 2;

  int          read_kind    = READ_MASKED;
  logic [31:0] read_value   = '0;
  logic [31:0] read_mask    = '0;
  logic [31:0] read_low     = '0;
  logic [31:0] read_high    = '0;
  logic [31:0] read_choice  [3];
  logic [1:0]  read_resp    = OKAY;
  logic [11:0] read_address = '0;

  // ==========================================================================
  // Run control
  // ==========================================================================
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[43:12];
  endfunction

  function automatic int random_below(input int bound);
    if (bound <= 1) begin
      return 0;
    end
    return int'(random_word() % 32'(bound));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    $display("FIGURE cycles %0d", current_edge);
    if (retire_latency_worst > 0) begin
      $display("FIGURE retire_latency %0d", retire_latency_worst);
    end
    if (drain_cycles > 0) begin
      $display("FIGURE retire_rate %0.2f", real'(drain_retired) / real'(drain_cycles));
    end
    if (full_rate_cycles > 0) begin
      $display("FIGURE full_uop_rate %0.2f", real'(full_rate_retired) / real'(full_rate_cycles));
    end
    if (restart_latency_worst > 0) begin
      $display("FIGURE restart_latency %0d", restart_latency_worst);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string text);
    errors = errors + 1;
    $display("ERROR %s cycle %0d: %s", test_name, current_edge, text);
    if (errors >= max_errors) begin
      finish_run();
    end
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  task automatic load_cases();
    for (int i = 0; i < CASE_LIMIT; i++) begin
      element_case[i] = '0;
    end
    for (int i = 0; i < REGISTER_LIMIT; i++) begin
      register_row[i] = '1;
    end
    $readmemh("tests/cases/elements.hex", element_case);
    $readmemh("tests/cases/registers.hex", register_row);
    case_count = 0;
    while (case_count < CASE_LIMIT && int'(element_case[case_count][1215:1188]) == case_count
           && (case_count == 0 || element_case[case_count] != '0)) begin
      case_count++;
    end
    register_count = 0;
    while (register_count < REGISTER_LIMIT && register_row[register_count][103:96] == 8'h00) begin
      register_count++;
    end
    if (case_count < 20 || register_count < 8) begin
      fail($sformatf("case files incomplete: %0d element cases, %0d registers", case_count, register_count));
    end
  endtask

  function automatic int register_index(input logic [11:0] address);
    for (int i = 0; i < register_count; i++) begin
      if (register_row[i][127:116] == address) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic logic [1:0] register_read_response(input logic [11:0] address);
    int row;
    row = register_index(address);
    return (row < 0) ? SLVERR : register_row[row][109:108];
  endfunction

  function automatic logic [1:0] register_write_response(input logic [11:0] address);
    int row;
    row = register_index(address);
    return (row < 0) ? SLVERR : register_row[row][105:104];
  endfunction

  // ==========================================================================
  // Uop status
  // ==========================================================================
  function automatic int next_tag();
    return (head_tag + valid_count) % ENTRIES;
  endfunction

  function automatic bit retire_ready(input int tag);
    return tag_state[tag] == TAG_VALID && uop_pending[tag] == 0 && uop_point[tag] == NO_FAULT;
  endfunction

  function automatic bit restart_ready(input int tag);
    return tag_state[tag] == TAG_VALID && uop_point[tag] != NO_FAULT && uop_below[tag] == 0;
  endfunction

  function automatic int last_below_edge(input int tag);
    int last;
    int stop;
    last = NEVER;
    stop = minimum(effective_vl(uop_vl[tag]), uop_point[tag]);
    for (int e = uop_vstart[tag]; e < stop; e++) begin
      last = maximum(last, element_edge[tag][e]);
    end
    return last;
  endfunction

  function automatic int restart_origin(input int tag);
    return maximum(maximum(uop_point_edge[tag], last_below_edge(tag)), uop_head_edge[tag]);
  endfunction

  task automatic recount_below(input int tag);
    int stop;
    uop_below[tag] = 0;
    stop = minimum(effective_vl(uop_vl[tag]), uop_point[tag]);
    for (int e = uop_vstart[tag]; e < stop; e++) begin
      if (!uop_done[tag][e % 8][e / 8]) begin
        uop_below[tag]++;
      end
    end
  endtask

  // ==========================================================================
  // Traffic settings
  // ==========================================================================
  function automatic profile_t quiet_profile();
    profile_t p;
    p.min_length           = 1;
    p.max_length           = 8;
    p.long_percent         = 0;
    p.empty_percent        = 0;
    p.fault_percent        = 0;
    p.max_faults           = 1;
    p.delay_min            = 0;
    p.delay_span           = 3;
    p.slow_percent         = 0;
    p.slow_hold            = 0;
    p.chunk_max            = 1;
    p.one_port_percent     = 0;
    p.hole_percent         = 0;
    p.burst                = 4;
    p.burst_spread         = 3;
    p.stale_percent        = 0;
    p.pause_max            = 0;
    p.replay_fault_percent = 0;
    p.lane_fault_percent   = 50;
    return p;
  endfunction

  function automatic uop_request_t blank_request(input int vstart, input int vl);
    uop_request_t request;
    request            = '0;
    request.vstart     = 9'(vstart);
    request.vl         = 10'(vl);
    request.delay_span = 8'd2;
    request.chunk_max  = 2'd1;
    return request;
  endfunction

  function automatic uop_request_t random_request();
    uop_request_t request;
    int           length;
    int           vstart;
    int           vl;
    int           faults;
    int           last;
    int           element;
    int           group;
    bit           store;
    vstart = random_below(MAX_ELEMENTS);
    if (chance(profile.empty_percent)) begin
      vl = chance(50) ? vstart : random_below(vstart + 1);
    end else if (chance(profile.long_percent)) begin
      vstart = random_below(64);
      vl     = minimum(1023, vstart + 64 + random_below(MAX_ELEMENTS + 64));
    end else begin
      length = profile.min_length + random_below(profile.max_length - profile.min_length + 1);
      vl     = vstart + length;
    end
    request            = blank_request(vstart, vl);
    request.delay_min  = 8'(profile.delay_min);
    request.delay_span = 8'(profile.delay_span);
    request.chunk_max  = 2'(minimum(profile.chunk_max, 3));
    request.one_port   = chance(profile.one_port_percent);
    request.port       = 2'(random_below(3));
    last = effective_vl(vl);
    if (last > vstart && chance(profile.fault_percent) && chance(profile.lane_fault_percent)) begin
      element = vstart + random_below(last - vstart);
      if (last > 504 && chance(20)) begin
        element = maximum(vstart, 504) + random_below(last - maximum(vstart, 504));
      end
      store = chance(50);
      request.fault_count      = 3'd1;
      request.fault_element[0] = 9'(element);
      request.fault_store[0]   = store;
      element = element + 8 * (1 + random_below(8));
      store   = chance(50);
      group   = 1 + random_below(3);
      if (element < last && chance(60)) begin
        request.fault_count      = 3'd2;
        request.fault_element[1] = 9'(element);
        request.fault_store[1]   = store;
        request.fault_group[1]   = 2'(group);
      end
    end else if (last > vstart && chance(profile.fault_percent)) begin
      faults = 1 + random_below(profile.max_faults);
      request.fault_count = 3'(faults);
      for (int f = 0; f < faults; f++) begin
        element = vstart + random_below(last - vstart);
        store   = chance(50);
        group   = random_below(4);
        request.fault_element[f] = 9'(element);
        request.fault_store[f]   = store;
        request.fault_group[f]   = 2'(group);
        for (int g = 0; g < f; g++) begin
          if (request.fault_element[g] == request.fault_element[f]) begin
            request.fault_count = 3'(g + 1);
          end
        end
      end
    end else if (chance(profile.slow_percent)) begin
      request.slow = 1'b1;
      request.hold = 8'(profile.slow_hold);
    end
    return request;
  endfunction

  // ==========================================================================
  // Error and counter bookkeeping
  // ==========================================================================
  task automatic error_event(input int bit_index, input int event_edge);
    error_last_event[bit_index] = event_edge;
    error_events[bit_index]++;
    if (config_in_reset) begin
      error_unsure[bit_index] = 1'b1;
    end else if (error_first_after[bit_index] == NEVER) begin
      error_first_after[bit_index] = event_edge;
    end
  endtask

  // An event in the window before a clear may land on either side of it.
  task automatic error_clear(input int bit_index, input int clear_edge);
    int last;
    last = error_last_event[bit_index];
    error_first_after[bit_index] = (last == clear_edge) ? last : NEVER;
    error_unsure[bit_index]      = last < clear_edge && last > clear_edge - ERROR_SEEN;
  endtask

  // 1 or 0, or -1 where either is allowed, for a read address at edge a
  function automatic int error_expected(input int bit_index, input int a);
    int first;
    first = error_first_after[bit_index];
    if (first != NEVER && first + ERROR_SEEN <= a) begin
      return 1;
    end
    if (error_unsure[bit_index] || (first != NEVER && first <= a - 2)) begin
      return -1;
    end
    return 0;
  endfunction

  task automatic counter_clear(input int clear_edge);
    counter_clear_edge   = clear_edge;
    retire_base_before   = retire_history[(clear_edge - 1) % 64];
    restart_base_before  = restart_history[(clear_edge - 1) % 64];
    counter_capture_edge = clear_edge + CONTROL_SETTLE;
  endtask

  function automatic logic [31:0] fault_status_at(input int a, input int age);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < restart_event_edge.size(); i++) begin
      if (restart_event_edge[i] <= a - age && restart_event_edge[i] > counter_clear_edge + CONTROL_SETTLE) begin
        value = 32'(restart_event_value[i]);
      end
    end
    return value;
  endfunction

  // A restart close to a counter clear leaves FAULT_STATUS open until the
  // next restart.
  function automatic bit fault_status_unsure(input int a);
    int latest;
    latest = NEVER;
    for (int i = 0; i < restart_event_edge.size(); i++) begin
      if (restart_event_edge[i] <= a) begin
        latest = restart_event_edge[i];
      end
    end
    return latest >= counter_clear_edge - 1 && latest <= counter_clear_edge + CONTROL_SETTLE;
  endfunction

  // ==========================================================================
  // Retire limit
  // ==========================================================================
  function automatic int limit_of(input int value);
    return (value > 4) ? 4 : value;
  endfunction

  task automatic limit_change(input int value, input int change_edge);
    limit_before      = limit_now;
    limit_now         = limit_of(value);
    limit_change_edge = change_edge;
    if (limit_now < 4) begin
      limit_full_since = LATER;
    end else if (limit_before < 4) begin
      limit_full_since = change_edge + CONTROL_SETTLE;
    end
  endtask

  function automatic int limit_allowed(input int t);
    if (t <= limit_change_edge + CONTROL_SETTLE) begin
      return maximum(limit_before, limit_now);
    end
    return limit_now;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  function automatic reset_phase_t track_phase(input int t);
    if (vrst_first_edge == NEVER) begin
      return PHASE_NORMAL;
    end
    if (t <= vrst_first_edge + 2) begin
      return PHASE_ASSERTING;
    end
    if (vrst_release_edge < vrst_first_edge || t < vrst_release_edge + 4) begin
      return PHASE_IN_RESET;
    end
    return PHASE_NORMAL;
  endfunction

  function automatic reset_phase_t config_phase(input int t);
    if (cfg_first_edge == NEVER) begin
      return PHASE_NORMAL;
    end
    if (t <= cfg_first_edge + 2) begin
      return PHASE_ASSERTING;
    end
    if (cfg_release_edge < cfg_first_edge || t < cfg_release_edge + 4) begin
      return PHASE_IN_RESET;
    end
    return PHASE_NORMAL;
  endfunction

  function automatic int next_config_edge();
    int next_edge;
    next_edge = edge_count + 1;
    return (next_edge % 2 == 0) ? next_edge : next_edge + 1;
  endfunction

  task automatic assert_tracking_reset();
    vrst_n            = 1'b0;
    vrst_first_edge   = edge_count + 1;
    vrst_release_edge = NEVER;
    vrst_change_edge  = edge_count;
    vrst_cleared      = 1'b0;
  endtask

  task automatic release_tracking_reset();
    vrst_n            = 1'b1;
    vrst_release_edge = edge_count + 1;
    vrst_change_edge  = edge_count;
  endtask

  task automatic cancel_axi();
    writes_done  = writes_done + write_queue.size() + int'(write_busy);
    reads_done   = reads_done + read_queue.size() + int'(read_busy);
    write_queue.delete();
    read_queue.delete();
    write_busy   = 1'b0;
    read_busy    = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b0;
    axil_arvalid = 1'b0;
    axil_rready  = 1'b0;
  endtask

  task automatic assert_config_reset();
    cfg_rst_n          = 1'b0;
    cfg_first_edge     = next_config_edge();
    cfg_release_edge   = NEVER;
    config_in_reset    = 1'b1;
    config_assert_edge = edge_count;
    cancel_axi();
    slave_address_held = 1'b0;
    slave_data_held    = 1'b0;
    slave_response     = 1'b0;
    slave_read         = 1'b0;
    control_value      = 4;
    limit_change(4, cfg_first_edge + 2);
  endtask

  task automatic release_config_reset();
    cfg_rst_n        = 1'b1;
    cfg_release_edge = next_config_edge();
    config_in_reset  = 1'b0;
    for (int b = 0; b < 3; b++) begin
      error_first_after[b] = NEVER;
      error_unsure[b]      = error_last_event[b] > config_assert_edge - ERROR_SEEN;
    end
  endtask

  // A tracking reset removes every uop and clears the event counters.
  task automatic clear_tracking(input int t);
    for (int tag = 0; tag < ENTRIES; tag++) begin
      if (tag_state[tag] == TAG_REMOVED || tag_state[tag] == TAG_UNKNOWN) begin
        tag_state[tag] = TAG_UNKNOWN;
      end else begin
        tag_state[tag] = TAG_FREE;
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      item_head[q] = 0;
      item_tail[q] = 0;
    end
    if (valid_count != 0) begin
      empty_change_edge = t;
    end
    head_tag             = 0;
    valid_count          = 0;
    older_complete_edge  = t;
    forced_pending       = 1'b0;
    drain_remaining      = 0;
    counter_clear_edge   = t;
    retire_base_before   = retire_total;
    retire_base_after    = retire_total;
    restart_base_before  = restart_total;
    restart_base_after   = restart_total;
    counter_capture_edge = NEVER;
    restart_event_edge.delete();
    restart_event_value.delete();
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  task automatic push_item(input int q, input writeback_item_t item);
    if (item_tail[q] - item_head[q] >= SLOTS) begin
      fail($sformatf("testbench writeback queue %0d overflowed", q));
      return;
    end
    item_slot[q][item_tail[q] % SLOTS] = item;
    item_live[q][item_tail[q] % SLOTS] = 1'b1;
    item_tail[q]++;
  endtask

  task automatic plan_writebacks(input int tag, input uop_request_t request, input int t);
    logic [63:0]     fault_bits [LANES];
    logic [63:0]     rest;
    logic [63:0]     chunk [4];
    writeback_item_t item;
    int              base;
    int              chunks;
    int              lane;
    int              port;
    int              mask_start;
    int              pick;
    if (request.manual) begin
      return;
    end
    for (int l = 0; l < LANES; l++) begin
      fault_bits[l] = '0;
    end
    base       = t + 3 + int'(request.delay_min) + int'(request.hold);
    mask_start = request.faults_first ? base + 8 : base;

    // Fault reports
    for (int f = 0; f < int'(request.fault_count); f++) begin
      lane = int'(request.fault_element[f]) % 8;
      fault_bits[lane][int'(request.fault_element[f]) / 8] = 1'b1;
      item          = '0;
      item.uop      = uop_number[tag];
      item.tag      = 7'(tag);
      item.fault    = 1'b1;
      item.index    = 6'(int'(request.fault_element[f]) / 8);
      item.earliest = base + 2 * int'(request.fault_group[f]);
      if (!request.faults_first) begin
        item.earliest += random_below(int'(request.delay_span) + 1);
      end
      port = request.fault_store[f] ? PORT_STORE : PORT_LOAD;
      push_item(lane * PORTS + port, item);
    end

    // Elements below late_until go last, in one writeback a lane
    if (request.late_until != '0) begin
      for (int l = 0; l < LANES; l++) begin
        rest = uop_active[tag][l] & ~fault_bits[l] & ~lane_trim(int'(request.late_until), l);
        if (rest != '0) begin
          item          = '0;
          item.uop      = uop_number[tag];
          item.tag      = 7'(tag);
          item.mask     = rest;
          item.earliest = mask_start + int'(request.delay_span) + 10;
          push_item(l * PORTS + random_below(PORTS), item);
          fault_bits[l] = fault_bits[l] | rest;
        end
      end
    end

    // Element completions
    for (int l = 0; l < LANES; l++) begin
      rest = uop_active[tag][l] & ~fault_bits[l];
      if (rest == '0) begin
        continue;
      end
      chunks = request.together ? PORTS : 1 + random_below(int'(request.chunk_max) + 1);
      for (int c = 0; c < 4; c++) begin
        chunk[c] = '0;
      end
      for (int j = 0; j < LANE_ELEMENTS; j++) begin
        if (rest[j]) begin
          pick = request.together ? j % PORTS : random_below(chunks);
          chunk[pick][j] = 1'b1;
        end
      end
      for (int c = 0; c < chunks; c++) begin
        if (chunk[c] == '0) begin
          continue;
        end
        item          = '0;
        item.uop      = uop_number[tag];
        item.tag      = 7'(tag);
        item.mask     = chunk[c];
        item.earliest = mask_start;
        if (request.together) begin
          port = c;
        end else begin
          item.earliest += random_below(int'(request.delay_span) + 1);
          port = request.one_port ? int'(request.port) : random_below(PORTS);
        end
        if (request.late && l == int'(request.late_lane)) begin
          item.earliest += (request.late_by != '0) ? int'(request.late_by) : 10;
        end
        push_item(l * PORTS + port, item);
      end
    end
  endtask

  task automatic start_uop(input int tag, input uop_request_t request, input int t);
    uop_serial++;
    uop_number[tag]        = uop_serial;
    uop_request[tag]       = request;
    tag_state[tag]         = TAG_VALID;
    uop_vstart[tag]        = int'(request.vstart);
    uop_vl[tag]            = int'(request.vl);
    uop_point[tag]         = NO_FAULT;
    uop_point_edge[tag]    = NEVER;
    uop_pending[tag]       = 0;
    uop_below[tag]         = 0;
    uop_dispatch_edge[tag] = t;
    uop_head_edge[tag]     = NEVER;
    uop_among_edge[tag]    = NEVER;
    for (int l = 0; l < LANES; l++) begin
      uop_active[tag][l]   = lane_active(uop_vstart[tag], uop_vl[tag], l);
      uop_done[tag][l]     = '0;
      uop_reported[tag][l] = '0;
      uop_fault[tag][l]    = NO_INDEX;
      uop_pending[tag]     += ones(uop_active[tag][l]);
    end
    uop_complete_edge[tag] = (uop_pending[tag] == 0) ? t : NEVER;
    plan_writebacks(tag, request, t);
  endtask

  task automatic accept_uop(input int tag, input uop_request_t request, input int t);
    if (tag_state[tag] == TAG_VALID) begin
      fail($sformatf("testbench dispatched valid tag %0d outside a forced case", tag));
    end
    if (valid_count == 0) begin
      empty_change_edge = t;
    end
    start_uop(tag, request, t);
    valid_count++;
    accepted_tag  = tag;
    accepted_edge = t;
  endtask

  function automatic int forced_slot_tag(input int k);
    return forced_absolute ? int'(forced_tag[k]) : (next_tag() + int'(forced_tag[k])) % ENTRIES;
  endfunction

  task automatic accept_forced(input int t);
    bit seen [TAG_SPACE];
    int tag;
    for (int i = 0; i < TAG_SPACE; i++) begin
      seen[i] = 1'b0;
    end
    for (int k = 0; k < slot_count; k++) begin
      if (!offer_valid[k]) begin
        continue;
      end
      tag = offer_tag[k];
      if (tag >= ENTRIES) begin
        error_event(TAG_ERROR, t);
        continue;
      end
      if (seen[tag]) begin
        error_event(DISPATCH_ERROR, t);
        continue;
      end
      seen[tag] = 1'b1;
      if (tag_state[tag] == TAG_VALID) begin
        error_event(DISPATCH_ERROR, t);
        start_uop(tag, offer_request[k], t);
      end else begin
        if (tag != next_tag()) begin
          fail($sformatf("testbench forced tag %0d out of order", tag));
        end
        accept_uop(tag, offer_request[k], t);
      end
    end
  endtask

  // A new offer from the forced slots or the head of the dispatch queue
  task automatic build_offer(input int t);
    int slot_of [4];
    int count;
    int room;
    int slot;
    bit open;

    offer_valid = '0;
    open        = !offer_when_blocked || disp_ready === 1'b0;
    room        = ENTRIES - valid_count - retired_now;

    if (forced_pending && room >= 4 && open) begin
      for (int k = 0; k < 4; k++) begin
        offer_tag[k]     = forced_slot_tag(k);
        offer_request[k] = forced_request[k];
      end
      offer_valid  = forced_valid;
      offer_forced = 1'b1;
      offer_held   = 1'b1;
      return;
    end

    count = 0;
    if ((dispatch_on || offer_when_blocked) && open && !forced_pending && t >= pause_until) begin
      count = profile.burst - random_below(profile.burst_spread + 1);
      count = minimum(minimum(dispatch_queue.size(), room), maximum(count, 1));
    end

    // Slots in order, with holes
    slot = 0;
    for (int i = 0; i < count; i++) begin
      if (slot < 4 - (count - i) && chance(profile.hole_percent)) begin
        slot++;
      end
      slot_of[i] = slot;
      slot++;
    end

    for (int i = 0; i < count; i++) begin
      offer_valid[slot_of[i]]   = 1'b1;
      offer_tag[slot_of[i]]     = (next_tag() + i) % ENTRIES;
      offer_request[slot_of[i]] = dispatch_queue[i];
    end
    offer_forced = 1'b0;
    offer_held   = count > 0;
    if (offer_held && offer_when_blocked) begin
      blocked_offer_edge = t;
    end
  endtask

  task automatic accept_offer(input int t);
    uop_request_t request;
    if (offer_forced) begin
      accept_forced(t);
      forced_pending = 1'b0;
      return;
    end
    for (int k = 0; k < slot_count; k++) begin
      if (!offer_valid[k]) begin
        continue;
      end
      request = dispatch_queue.pop_front();
      if (request != offer_request[k] || offer_tag[k] != next_tag()) begin
        fail($sformatf("testbench offer of tag %0d no longer matches its dispatch queue", offer_tag[k]));
      end
      accept_uop(next_tag(), request, t);
    end
  endtask

  // Hold rule on the testbench's own dispatch
  task automatic check_dispatch_hold(input bit normal);
    if (normal && previous_normal && port_valid_before != '0 && !port_open_before && !previous_restart) begin
      if (disp_valid !== port_valid_before) begin
        fail($sformatf("source: disp_valid went from %b to %b while disp_ready was low", port_valid_before, disp_valid));
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (disp_valid[k] && (disp_tag[7 * k +: 7] !== port_tag_before[7 * k +: 7]
                                || disp_vstart[9 * k +: 9] !== port_vstart_before[9 * k +: 9]
                                || disp_vl[10 * k +: 10] !== port_vl_before[10 * k +: 10])) begin
            fail($sformatf("source: dispatch slot %0d changed its fields while disp_ready was low", k));
          end
        end
      end
    end
    port_valid_before  = disp_valid;
    port_tag_before    = disp_tag;
    port_vstart_before = disp_vstart;
    port_vl_before     = disp_vl;
    port_open_before   = disp_ready === 1'b1;
  endtask

  task automatic dispatch_step(input int t, input bit normal);
    logic [63:0] noise;

    noise       = {random_word(), random_word()};
    disp_tag    = noise[27:0];
    disp_vstart = noise[63:28];
    noise       = {random_word(), random_word()};
    disp_vl     = noise[39:0];

    if (traffic_on) begin
      while (dispatch_queue.size() < 8) begin
        dispatch_queue.push_back(random_request());
      end
    end

    // An offer stands until it is accepted, cancelled by restart_valid in
    // the cycle before, or dropped by a reset.
    if (!normal) begin
      offer_held = 1'b0;
    end else begin
      if (offer_held && previous_restart) begin
        offer_held = 1'b0;
      end
      if (!offer_held) begin
        build_offer(t);
      end
    end

    disp_valid = '0;
    if (offer_held) begin
      disp_valid = offer_valid;
      for (int k = 0; k < 4; k++) begin
        if (offer_valid[k]) begin
          disp_tag[7 * k +: 7]    = 7'(offer_tag[k]);
          disp_vstart[9 * k +: 9] = offer_request[k].vstart;
          disp_vl[10 * k +: 10]   = offer_request[k].vl;
        end
      end
    end
    check_dispatch_hold(normal);

    if (offer_held && disp_ready === 1'b1) begin
      accept_offer(t);
      offer_held = 1'b0;
    end
  endtask

  // ==========================================================================
  // Writeback
  // ==========================================================================
  task automatic apply_writeback(input int lane, input int port, input writeback_item_t item, input int t);
    logic [63:0] counted;
    int          tag;
    int          element;
    int          position;
    tag = int'(item.tag);
    if (item.probe || item.range_probe) begin
      error_event(item.probe ? WRITEBACK_ERROR : TAG_ERROR, t);
      probes_sent++;
      last_probe_edge = t;
      return;
    end

    // Each active element reported exactly once
    for (int j = 0; j < LANE_ELEMENTS; j++) begin
      if (item.mask[j] && (!uop_active[tag][lane][j] || uop_reported[tag][lane][j])) begin
        fail($sformatf("source: element %0d of tag %0d reported twice or outside [%0d, %0d)",
                       8 * j + lane, tag, uop_vstart[tag], uop_vl[tag]));
      end
    end
    uop_reported[tag][lane] = uop_reported[tag][lane] | item.mask;

    if (tag_state[tag] != TAG_VALID) begin
      stale_sent++;
      return;
    end

    // The lane never counts a faulting element as complete
    counted = item.mask;
    if (item.fault && port != PORT_ARITH) begin
      counted[item.index] = 1'b0;
    end
    for (int j = 0; j < LANE_ELEMENTS; j++) begin
      if (!counted[j] || !uop_active[tag][lane][j] || uop_done[tag][lane][j]) begin
        continue;
      end
      element = 8 * j + lane;
      uop_done[tag][lane][j]     = 1'b1;
      element_edge[tag][element] = t;
      uop_pending[tag]--;
      if (element < uop_point[tag]) begin
        uop_below[tag]--;
      end
      uop_complete_edge[tag] = t;
    end
    if (item.fault && port != PORT_ARITH && int'(item.index) < uop_fault[tag][lane]) begin
      uop_fault[tag][lane] = int'(item.index);
      position = 8 * int'(item.index) + lane;
      if (position < uop_point[tag]) begin
        uop_point[tag]      = position;
        uop_point_edge[tag] = t;
        recount_below(tag);
      end
    end
  endtask

  // Items of a uop whose tag was dispatched again are never sent.
  function automatic bit item_obsolete(input writeback_item_t item);
    int tag;
    tag = int'(item.tag);
    if (item.range_probe) begin
      return 1'b0;
    end
    if (item.probe) begin
      return tag_state[tag] != TAG_FREE && tag_state[tag] != TAG_RETIRED;
    end
    return uop_number[tag] != item.uop || tag_state[tag] == TAG_RETIRED
           || tag_state[tag] == TAG_FREE || tag_state[tag] == TAG_UNKNOWN;
  endfunction

  // Attempt and fault rules on the testbench's own writebacks
  task automatic check_presented(input int lane, input int port, input writeback_item_t item);
    int tag;
    if (item.probe || item.range_probe) begin
      return;
    end
    tag = int'(item.tag);
    if (item.uop != uop_number[tag]) begin
      fail($sformatf("source: writeback of a removed attempt of tag %0d presented at or after its dispatch again", tag));
    end
    if (port != PORT_ARITH && item.fault && item.mask[item.index] && !item.own_bit) begin
      fail($sformatf("source: fault at element %0d of tag %0d with its own mask bit set",
                     8 * int'(item.index) + lane, tag));
    end
  endtask

  task automatic writeback_step(input int t, input bit normal);
    writeback_item_t item;
    logic            valid [PORTS][LANES];
    logic [6:0]      tag   [PORTS][LANES];
    logic [63:0]     mask  [PORTS][LANES];
    logic            fault [PORTS][LANES];
    logic [5:0]      index [PORTS][LANES];
    logic            ready;
    int              q;
    int              i;
    int              looked;

    for (int p = 0; p < port_count; p++) begin
      for (int l = 0; l < lane_count; l++) begin
        q = l * PORTS + p;
        valid[p][l] = 1'b0;
        tag[p][l]   = 7'(random_word());
        mask[p][l]  = {random_word(), random_word()};
        fault[p][l] = random_word() % 2 == 0;
        index[p][l] = 6'(random_word());
        case (p)
          PORT_ARITH: ready = wb_arith_ready[l];
          PORT_LOAD:  ready = wb_load_ready[l];
          default:    ready = wb_store_ready[l];
        endcase
        if (!normal) begin
          continue;
        end
        looked = 0;
        for (i = item_head[q]; i < item_tail[q] && looked < 8; i++) begin
          if (!item_live[q][i % SLOTS]) begin
            continue;
          end
          item = item_slot[q][i % SLOTS];
          if ((!item.probe || item.earliest <= t) && item_obsolete(item)) begin
            item_live[q][i % SLOTS] = 1'b0;
            continue;
          end
          looked++;
          if (item.earliest <= t) begin
            check_presented(l, p, item);
            valid[p][l] = 1'b1;
            tag[p][l]   = item.tag;
            mask[p][l]  = item.mask;
            fault[p][l] = item.fault;
            index[p][l] = item.index;
            if (ready === 1'b1) begin
              item_live[q][i % SLOTS] = 1'b0;
              apply_writeback(l, p, item, t);
            end
            break;
          end
        end
        while (item_head[q] < item_tail[q] && !item_live[q][item_head[q] % SLOTS]) begin
          item_head[q]++;
        end
      end
    end

    for (int l = 0; l < LANES; l++) begin
      wb_arith_valid[l]                = valid[PORT_ARITH][l];
      wb_arith_tag[7 * l +: 7]         = tag[PORT_ARITH][l];
      wb_arith_mask[64 * l +: 64]      = mask[PORT_ARITH][l];
      wb_load_valid[l]                 = valid[PORT_LOAD][l];
      wb_load_tag[7 * l +: 7]          = tag[PORT_LOAD][l];
      wb_load_mask[64 * l +: 64]       = mask[PORT_LOAD][l];
      wb_load_fault[l]                 = fault[PORT_LOAD][l];
      wb_load_fault_index[6 * l +: 6]  = index[PORT_LOAD][l];
      wb_store_valid[l]                = valid[PORT_STORE][l];
      wb_store_tag[7 * l +: 7]         = tag[PORT_STORE][l];
      wb_store_mask[64 * l +: 64]      = mask[PORT_STORE][l];
      wb_store_fault[l]                = fault[PORT_STORE][l];
      wb_store_fault_index[6 * l +: 6] = index[PORT_STORE][l];
    end
  endtask

  // ==========================================================================
  // Retire and restart
  // ==========================================================================
  task automatic check_retire(input int t, output int count);
    int tag;
    int cumulative;
    int origin;
    count = 0;
    case (retire_valid)
      4'b0000: count = 0;
      4'b0001: count = 1;
      4'b0011: count = 2;
      4'b0111: count = 3;
      4'b1111: count = 4;
      default: begin
        fail($sformatf("retire_valid %b is not a thermometer code", retire_valid));
        count = 0;
      end
    endcase
    if (count > limit_allowed(t)) begin
      fail($sformatf("%0d uops retired with RETIRE_LIMIT %0d", count, limit_allowed(t)));
    end
    for (int k = 0; k < count; k++) begin
      tag = (head_tag + k) % ENTRIES;
      if (!retire_ready(tag)) begin
        fail($sformatf("slot %0d retired tag %0d, which is not ready (state %0d, %0d elements pending, R %0d)",
                       k, tag, tag_state[tag], uop_pending[tag], uop_point[tag]));
      end
    end
    if (t >= retire_tag_from) begin
      for (int k = 0; k < 4; k++) begin
        if (retire_tag[7 * k +: 7] !== 7'((head_tag + k) % ENTRIES)) begin
          fail($sformatf("retire_tag slot %0d is %0d, head is %0d", k, retire_tag[7 * k +: 7], head_tag));
        end
      end
    end

    // Retire bound, counted from the later of the completion of this uop
    // and every older one and its first edge among the four oldest
    cumulative = older_complete_edge;
    for (int k = 0; k < minimum(4, valid_count); k++) begin
      tag = (head_tag + k) % ENTRIES;
      if (!retire_ready(tag) || limit_full_since == LATER) begin
        break;
      end
      cumulative = maximum(cumulative, uop_complete_edge[tag]);
      origin = maximum(maximum(cumulative, uop_among_edge[tag]), limit_full_since);
      if (k < count) begin
        retire_latency_worst = maximum(retire_latency_worst, t - origin);
      end else if (uop_among_edge[tag] != NEVER && t >= origin + RETIRE_BOUND) begin
        fail($sformatf("retire bound: tag %0d ready at edge %0d and not retired by cycle %0d", tag, origin, t));
      end
    end

    // Drain rate while four or more ready uops wait at the head
    if (drain_remaining == 0 && count > 0 && uop_request[head_tag].slow && limit_full_since < t) begin
      drain_remaining = 1;
      for (int k = 1; k < valid_count; k++) begin
        tag = (head_tag + k) % ENTRIES;
        if (!retire_ready(tag) || uop_complete_edge[tag] > uop_complete_edge[head_tag] - 8
            || uop_dispatch_edge[tag] > uop_complete_edge[head_tag] - 8) begin
          break;
        end
        drain_remaining++;
      end
      if (drain_remaining < 4) begin
        drain_remaining = 0;
      end
    end
    if (drain_remaining >= 4) begin
      drain_cycles++;
      drain_retired += count;
      if (count != 4) begin
        fail($sformatf("drain retired %0d uops with %0d ready at the head", count, drain_remaining));
      end
    end
    drain_remaining = maximum(0, drain_remaining - count);
    if (full_rate_on) begin
      full_rate_cycles++;
      full_rate_retired += count;
    end
  endtask

  task automatic apply_retire(input int count, input int t);
    int tag;
    retire_width_seen[count]++;
    for (int k = 0; k < count; k++) begin
      tag = head_tag;
      for (int l = 0; l < LANES; l++) begin
        if (uop_reported[tag][l] !== uop_active[tag][l]) begin
          fail($sformatf("source: tag %0d retired with lane %0d reported %h, active %h",
                         tag, l, uop_reported[tag][l], uop_active[tag][l]));
        end
      end
      older_complete_edge = maximum(older_complete_edge, uop_complete_edge[tag]);
      tag_state[tag] = TAG_RETIRED;
      head_tag = (head_tag + 1) % ENTRIES;
      valid_count--;
      retire_total++;
      if (uop_request[tag].case_number != 0) begin
        case_resolved = int'(uop_request[tag].case_number);
        case_point    = NO_FAULT;
      end
    end
    if (count > 0 && valid_count == 0) begin
      empty_change_edge = t;
    end
  endtask

  task automatic check_restart(input int t);
    int tag;
    int point;
    tag = head_tag;
    if (restart_valid === 1'b1) begin
      if (!restart_ready(tag)) begin
        fail($sformatf("restart_valid with head tag %0d not faulted and complete below R (state %0d, R %0d, %0d below)",
                       tag, tag_state[tag], uop_point[tag], uop_below[tag]));
        return;
      end
      point = uop_point[tag];
      if (restart_tag !== 7'(tag)) begin
        fail($sformatf("restart_tag %0d, head is %0d", restart_tag, tag));
      end
      if (restart_element !== 9'(point)) begin
        fail($sformatf("restart_element %0d, R of tag %0d is %0d", restart_element, tag, point));
      end
      if (trim_valid !== 8'hFF) begin
        fail($sformatf("trim_valid %b during restart", trim_valid));
      end
      for (int l = 0; l < LANES; l++) begin
        if (trim_mask[64 * l +: 64] !== lane_trim(point, l)) begin
          fail($sformatf("trim_mask lane %0d is %h for R %0d", l, trim_mask[64 * l +: 64], point));
        end
      end
      if (disp_ready !== 1'b0) begin
        fail("disp_ready high in the restart cycle");
      end
      if (previous_normal && previous_ready !== 1'b0) begin
        fail("disp_ready high in the cycle before restart_valid");
      end
    end else begin
      if (restart_valid !== 1'b0) begin
        fail("restart_valid unknown");
      end
      if (trim_valid !== 8'h00) begin
        fail($sformatf("trim_valid %b without a restart", trim_valid));
      end
      if (previous_normal && !previous_restart && previous_ready !== 1'b1) begin
        fail("disp_ready low outside reset and restart");
      end
      if (restart_ready(tag) && t >= restart_origin(tag) + RESTART_BOUND) begin
        fail($sformatf("restart bound: head tag %0d restartable at edge %0d, no restart by cycle %0d",
                       tag, restart_origin(tag), t));
      end
    end
  endtask

  task automatic apply_restart(input int t);
    int           tag;
    int           point;
    int           last;
    int           i;
    int           element;
    bit           store;
    uop_request_t replay;
    tag   = head_tag;
    point = uop_point[tag];
    restart_latency_worst = maximum(restart_latency_worst, t - restart_origin(tag));
    restart_total++;
    last_restart_edge  = t;
    last_restart_point = point;
    restart_event_edge.push_back(t);
    restart_event_value.push_back(int'({1'b1, 8'd0, 7'(tag), 7'd0, 9'(point)}));
    if (restart_event_edge.size() > 4) begin
      void'(restart_event_edge.pop_front());
      void'(restart_event_value.pop_front());
    end
    if (uop_request[tag].case_number != 0) begin
      case_resolved = int'(uop_request[tag].case_number);
      case_point    = point;
      case_trim     = trim_mask;
    end

    // Replay from R
    last                = effective_vl(uop_vl[tag]);
    replay              = blank_request(point, uop_vl[tag]);
    replay.delay_min    = 8'(profile.delay_min);
    replay.delay_span   = 8'(profile.delay_span);
    replay.chunk_max    = 2'(minimum(profile.chunk_max, 3));
    if (last > point && chance(profile.replay_fault_percent)) begin
      element                 = point + random_below(last - point);
      store                   = chance(50);
      replay.fault_count      = 3'd1;
      replay.fault_element[0] = 9'(element);
      replay.fault_store[0]   = store;
    end

    for (int k = 0; k < valid_count; k++) begin
      tag_state[(head_tag + k) % ENTRIES] = TAG_REMOVED;
    end
    valid_count         = 0;
    empty_change_edge   = t;
    older_complete_edge = t;
    drain_remaining     = 0;
    if (!replay_none) begin
      dispatch_queue.push_front(replay);
    end
    pause_until = t + 1 + random_below(profile.pause_max + 1);

    // Late writebacks of removed uops, sent until the tag is dispatched again
    for (int q = 0; q < QUEUES; q++) begin
      for (i = item_head[q]; i < item_tail[q]; i++) begin
        if (!item_live[q][i % SLOTS] || item_slot[q][i % SLOTS].probe || item_slot[q][i % SLOTS].range_probe
            || item_slot[q][i % SLOTS].keep || tag_state[int'(item_slot[q][i % SLOTS].tag)] != TAG_REMOVED) begin
          continue;
        end
        if (chance(profile.stale_percent)) begin
          element = t + 1 + random_below(6);
          item_slot[q][i % SLOTS].earliest = element;
        end else begin
          item_live[q][i % SLOTS] = 1'b0;
        end
      end
    end
  endtask

  task automatic update_positions(input int t);
    int tag;
    for (int k = 0; k < minimum(4, valid_count); k++) begin
      tag = (head_tag + k) % ENTRIES;
      if (uop_among_edge[tag] == NEVER) begin
        uop_among_edge[tag] = t;
      end
      if (k == 0 && uop_head_edge[tag] == NEVER) begin
        uop_head_edge[tag] = t;
      end
    end
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================
  task automatic expect_read(input logic [11:0] address, input int a);
    int          row;
    int          expected;
    logic [31:0] value;
    logic [31:0] mask;
    read_address = address;
    read_kind    = READ_MASKED;
    read_resp    = register_read_response(address);
    value        = '0;
    mask         = '1;
    row          = register_index(address);
    case (address)
      REG_ID: begin
        value = register_row[row][95:64];
      end
      REG_CTRL: begin
        value = 32'(control_value);
      end
      REG_STATUS: begin
        value[0] = !vrst_n;
        mask[0]  = a - vrst_change_edge >= STATUS_SETTLE;
        value[1] = valid_count == 0;
        mask[1]  = a - empty_change_edge >= STATUS_SETTLE && a - vrst_change_edge >= STATUS_SETTLE;
      end
      REG_ERROR_STATUS: begin
        for (int b = 0; b < 3; b++) begin
          expected = error_expected(b, a);
          value[b] = expected == 1;
          mask[b]  = expected != -1;
        end
      end
      REG_COUNTER_CLEAR: begin
        mask = register_row[row][63:32];
      end
      REG_RETIRE_COUNT: begin
        if (a < counter_clear_edge + CONTROL_SETTLE + 4) begin
          mask = '0;
        end else begin
          read_kind = READ_COUNTER;
          read_low  = 32'(retire_history[(a - 2) % 64] - retire_base_after);
          read_high = 32'(retire_history[a % 64] - retire_base_before);
        end
      end
      REG_RESTART_COUNT: begin
        if (a < counter_clear_edge + CONTROL_SETTLE + 4) begin
          mask = '0;
        end else begin
          read_kind = READ_COUNTER;
          read_low  = 32'(restart_history[(a - 2) % 64] - restart_base_after);
          read_high = 32'(restart_history[a % 64] - restart_base_before);
        end
      end
      REG_FAULT_STATUS: begin
        if (a < counter_clear_edge + CONTROL_SETTLE + 4 || fault_status_unsure(a)) begin
          mask = '0;
        end else begin
          read_kind      = READ_CHOICE;
          read_choice[0] = fault_status_at(a, 0);
          read_choice[1] = fault_status_at(a, 1);
          read_choice[2] = fault_status_at(a, 2);
        end
      end
      default: begin
        value = '0;
      end
    endcase
    read_value = value;
    read_mask  = mask;
  endtask

  task automatic check_read_data();
    if (axil_rresp !== read_resp) begin
      fail($sformatf("rresp %0d for address %h, expected %0d", axil_rresp, read_address, read_resp));
    end
    case (read_kind)
      READ_COUNTER: begin
        if (axil_rdata < read_low || axil_rdata > read_high) begin
          fail($sformatf("counter at %h reads %0d, expected %0d to %0d", read_address, axil_rdata, read_low, read_high));
        end
      end
      READ_CHOICE: begin
        if (axil_rdata !== read_choice[0] && axil_rdata !== read_choice[1] && axil_rdata !== read_choice[2]) begin
          fail($sformatf("FAULT_STATUS reads %h, expected %h or %h", axil_rdata, read_choice[2], read_choice[0]));
        end
      end
      default: begin
        if ((axil_rdata & read_mask) !== (read_value & read_mask)) begin
          fail($sformatf("register %h reads %h, expected %h under mask %h", read_address, axil_rdata, read_value, read_mask));
        end
      end
    endcase
  endtask

  task automatic write_effect(input int w);
    slave_bresp = register_write_response(slave_address);
    case (slave_address)
      REG_CTRL: begin
        if (slave_strobe[0]) begin
          control_value = int'(slave_data[2:0]);
          limit_change(control_value, w);
        end
      end
      REG_ERROR_STATUS: begin
        for (int b = 0; b < 3; b++) begin
          if (slave_data[b]) begin
            error_clear(b, w);
          end
        end
      end
      REG_COUNTER_CLEAR: begin
        if (slave_data[0]) begin
          counter_clear(w);
        end
      end
      default: begin
      end
    endcase
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  task automatic axi_step(input int t);
    reset_phase_t phase;
    axi_op_t      op;
    bit           aw_transfer;
    bit           w_transfer;
    bit           b_transfer;
    bit           ar_transfer;
    bit           r_transfer;
    bit           effect;

    phase = config_phase(t);
    if (phase != PHASE_NORMAL) begin
      axil_awvalid = 1'b0;
      axil_wvalid  = 1'b0;
      axil_arvalid = 1'b0;
      axil_bready  = 1'b0;
      axil_rready  = 1'b0;
      if (phase == PHASE_IN_RESET) begin
        if ({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} !== 5'b0) begin
          fail($sformatf("AXI awready wready arready bvalid rvalid %b during cfg_rst_n reset",
                         {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid}));
        end

        // An address offered in release cycles 0 and 1 must wait for cycle 2.
        if (cfg_release_edge != NEVER && t >= cfg_release_edge && read_queue.size() > 0) begin
          axil_arvalid = 1'b1;
          axil_araddr  = read_queue[0].address;
        end
      end
      return;
    end

    // Ports against the slave model
    if (axil_awready !== (!slave_address_held && !slave_response)) begin
      fail($sformatf("awready %b, expected %b", axil_awready, !slave_address_held && !slave_response));
    end
    if (axil_wready !== (!slave_data_held && !slave_response)) begin
      fail($sformatf("wready %b, expected %b", axil_wready, !slave_data_held && !slave_response));
    end
    if (axil_bvalid !== slave_response) begin
      fail($sformatf("bvalid %b, expected %b", axil_bvalid, slave_response));
    end else if (slave_response && axil_bresp !== slave_bresp) begin
      fail($sformatf("bresp %0d for address %h, expected %0d", axil_bresp, slave_address, slave_bresp));
    end
    if (axil_arready !== !slave_read) begin
      fail($sformatf("arready %b, expected %b", axil_arready, !slave_read));
    end
    if (axil_rvalid !== slave_read) begin
      fail($sformatf("rvalid %b, expected %b", axil_rvalid, slave_read));
    end else if (slave_read) begin
      check_read_data();
    end

    // Write channel
    if (!write_busy && write_queue.size() > 0 && write_queue[0].at_edge <= t) begin
      write_op       = write_queue.pop_front();
      write_busy     = 1'b1;
      write_age      = 0;
      address_sent   = 1'b0;
      data_sent      = 1'b0;
      address_raised = 1'b0;
      data_raised    = 1'b0;
      response_wait  = 0;
      if (write_op.at_edge != 0 && write_op.at_edge != t) begin
        fail($sformatf("testbench started a write scheduled for edge %0d at %0d", write_op.at_edge, t));
      end
    end
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_awaddr  = 12'(random_word());
    axil_wdata   = random_word();
    axil_wstrb   = 4'(random_word());
    axil_bready  = chance(30);
    if (write_busy) begin
      if (!address_sent && (address_raised || write_age >= int'(write_op.address_delay) || write_op.at_edge != 0)) begin
        address_raised = 1'b1;
        axil_awvalid   = 1'b1;
        axil_awaddr    = write_op.address;
      end
      if (!data_sent && (data_raised || write_age >= int'(write_op.data_delay) || write_op.at_edge != 0)) begin
        data_raised = 1'b1;
        axil_wvalid = 1'b1;
        axil_wdata  = write_op.data;
        axil_wstrb  = write_op.strobe;
      end
      if (axil_bvalid === 1'b1) begin
        response_wait++;
      end
      axil_bready = int'(write_op.response_delay) == 0 || response_wait > int'(write_op.response_delay);
      write_age++;
    end

    // Read channel
    if (!read_busy && read_queue.size() > 0 && read_queue[0].at_edge <= t) begin
      read_op     = read_queue.pop_front();
      read_busy   = 1'b1;
      read_age    = 0;
      read_sent   = 1'b0;
      read_raised = 1'b0;
      if (read_op.at_edge != 0 && read_op.at_edge != t) begin
        fail($sformatf("testbench started a read scheduled for edge %0d at %0d", read_op.at_edge, t));
      end
    end
    axil_arvalid = 1'b0;
    axil_araddr  = 12'(random_word());
    axil_rready  = chance(30);
    if (read_busy) begin
      if (!read_sent && (read_raised || read_age >= int'(read_op.address_delay) || read_op.at_edge != 0)) begin
        read_raised  = 1'b1;
        axil_arvalid = 1'b1;
        axil_araddr  = read_op.address;
      end
      axil_rready = int'(read_op.response_delay) == 0 || (read_sent && read_age > int'(read_op.response_delay));
      read_age++;
    end

    // Transfers at edge t
    aw_transfer = axil_awvalid && axil_awready === 1'b1;
    w_transfer  = axil_wvalid && axil_wready === 1'b1;
    b_transfer  = axil_bready && axil_bvalid === 1'b1;
    ar_transfer = axil_arvalid && axil_arready === 1'b1;
    r_transfer  = axil_rready && axil_rvalid === 1'b1;

    if (write_busy && write_op.at_edge == t && t != 0 && !(aw_transfer && w_transfer)) begin
      fail($sformatf("scheduled write to %h missed edge %0d", write_op.address, t));
    end
    if (read_busy && read_op.at_edge == t && t != 0 && !ar_transfer) begin
      fail($sformatf("scheduled read of %h missed edge %0d", read_op.address, t));
    end

    // A read stands as the registers did at its address edge, before a
    // write that takes effect at that edge.
    if (ar_transfer) begin
      expect_read(read_op.address, t);
      if (read_op.exact) begin
        read_kind  = READ_MASKED;
        read_value = read_op.expect_value;
        read_mask  = read_op.expect_mask;
      end
      if (slave_address_held && slave_data_held && slave_address == read_op.address) begin
        same_edge_reads++;
      end
      last_ar_edge = t;
    end

    // Slave model
    effect = slave_address_held && slave_data_held;
    if (effect) begin
      write_effect(t);
      slave_address_held = 1'b0;
      slave_data_held    = 1'b0;
    end else begin
      if (aw_transfer) begin
        slave_address_held = 1'b1;
        slave_address      = write_op.address;
      end
      if (w_transfer) begin
        slave_data_held = 1'b1;
        slave_data      = write_op.data;
        slave_strobe    = write_op.strobe;
      end
    end
    slave_response = (slave_response && !b_transfer) || effect;
    slave_read     = (slave_read && !r_transfer) || ar_transfer;

    // Master bookkeeping
    if (aw_transfer) begin
      address_sent = 1'b1;
    end
    if (w_transfer) begin
      data_sent = 1'b1;
    end
    if (b_transfer && write_busy) begin
      write_busy = 1'b0;
      writes_done++;
    end
    if (ar_transfer) begin
      read_sent = 1'b1;
    end
    if (r_transfer && read_busy) begin
      read_busy      = 1'b0;
      last_read_data = axil_rdata;
      reads_done++;
    end

    // Background reads
    if (poll_on && !read_busy && read_queue.size() == 0) begin
      op = '0;
      case (random_below(6))
        0:       op.address = REG_STATUS;
        1:       op.address = REG_ERROR_STATUS;
        2:       op.address = REG_RETIRE_COUNT;
        3:       op.address = REG_RESTART_COUNT;
        4:       op.address = REG_FAULT_STATUS;
        default: op.address = REG_CTRL;
      endcase
      op.address_delay  = 4'(random_below(2));
      op.response_delay = 4'(random_below(3));
      read_queue.push_back(op);
      reads_issued++;
    end
  endtask

  // ==========================================================================
  // First cycles of a tracking reset
  // ==========================================================================
  // Cycle a is the one in which vrst_n falls. Every ready output is low from
  // cycle a + 2, restart_valid and trim_valid from cycle a + 3, and a restart
  // in cycles a to a + 2 carries its trim masks in every lane.
  task automatic check_reset_start(input int t);
    int tag;
    int point;
    if (ready_checks_on && t == vrst_first_edge + 2
        && (disp_ready !== 1'b0 || wb_arith_ready !== 8'h00 || wb_load_ready !== 8'h00 || wb_store_ready !== 8'h00)) begin
      fail($sformatf("ready outputs high in cycle %0d after vrst_n asserted in cycle %0d: disp %b arith %b load %b store %b",
                     t, vrst_first_edge, disp_ready, wb_arith_ready, wb_load_ready, wb_store_ready));
    end

    if (!restart_checks_on) begin
      return;
    end
    tag   = head_tag;
    point = uop_point[tag];
    if (restart_valid === 1'b1) begin
      if (!restart_ready(tag)) begin
        fail($sformatf("restart_valid in cycle %0d of a vrst_n reset asserted in cycle %0d, head tag %0d not restartable",
                       t, vrst_first_edge, tag));
        return;
      end
      if (restart_tag !== 7'(tag) || restart_element !== 9'(point) || trim_valid !== 8'hFF) begin
        fail($sformatf("restart in cycle %0d of a vrst_n reset asserted in cycle %0d: tag %0d element %0d trim_valid %b, expected tag %0d element %0d trim_valid 11111111",
                       t, vrst_first_edge, restart_tag, restart_element, trim_valid, tag, point));
      end
      for (int l = 0; l < LANES; l++) begin
        if (trim_mask[64 * l +: 64] !== lane_trim(point, l)) begin
          fail($sformatf("trim_mask lane %0d is %h for R %0d in cycle %0d of a vrst_n reset asserted in cycle %0d",
                         l, trim_mask[64 * l +: 64], point, t, vrst_first_edge));
        end
      end
    end else if (restart_valid !== 1'b0 || trim_valid !== 8'h00) begin
      fail($sformatf("restart_valid %b trim_valid %b in cycle %0d of a vrst_n reset asserted in cycle %0d",
                     restart_valid, trim_valid, t, vrst_first_edge));
    end
  endtask

  // Retires and restarts in the first cycles of a tracking reset are
  // complete, and the event counters and FAULT_STATUS take them until the
  // tracking reset clears them, so the register view counts them too. A
  // reset asserted while the block was not tracking (at power-up, or within
  // another reset) has no such events: the outputs before it are unknown.
  bit reset_from_normal = 1'b0;

  task automatic count_reset_start_events(input int t);
    if (t == vrst_first_edge) begin
      reset_from_normal = previous_normal;
    end
    if (!reset_from_normal) begin
      return;
    end
    for (int position = 0; position < 4; position++) begin
      if (retire_valid[position] === 1'b1) begin
        retire_total++;
      end
    end
    if (restart_valid === 1'b1) begin
      restart_total++;
      restart_event_edge.push_back(t);
      restart_event_value.push_back(int'({1'b1, 8'd0, restart_tag, 7'd0, restart_element}));
      if (restart_event_edge.size() > 4) begin
        void'(restart_event_edge.pop_front());
        void'(restart_event_value.pop_front());
      end
    end
  endtask

  task automatic check_planned_restart(input int t);
    if (t == restart_due_edge && restart_valid !== 1'b1) begin
      fail($sformatf("restart due in cycle %0d missing, vrst_n asserted in cycle %0d", t, planned_reset_edge));
    end
  endtask

  function automatic bit reset_offering(input int t);
    return reset_offer_edge != NEVER && t >= reset_offer_edge
           && (t == reset_offer_edge || track_phase(t) != PHASE_NORMAL);
  endfunction

  // A dispatch of a free tag and a writeback of a valid tag on every lane
  // port, offered from cycle a to the end of the reset. The model is not
  // told of a transfer at edge a or a + 1, because the reset removes it.
  task automatic reset_offer_step(input int t);
    logic [63:0] mask;
    int          tag;

    offer_held  = 1'b0;
    tag         = next_tag();
    disp_valid  = 4'b0001;
    disp_tag    = 28'(tag);
    disp_vstart = '0;
    disp_vl     = 40'd8;

    for (int l = 0; l < lane_count; l++) begin
      wb_arith_tag[7 * l +: 7]         = 7'(reset_offer_tag);
      wb_load_tag[7 * l +: 7]          = 7'(reset_offer_tag);
      wb_store_tag[7 * l +: 7]         = 7'(reset_offer_tag);
      mask                             = 64'(1) << ((3 * (t - reset_offer_edge)) % LANE_ELEMENTS);
      wb_arith_mask[64 * l +: 64]      = mask;
      wb_load_mask[64 * l +: 64]       = mask << 1;
      wb_store_mask[64 * l +: 64]      = mask << 2;
      wb_load_fault[l]                 = 1'b0;
      wb_load_fault_index[6 * l +: 6]  = '0;
      wb_store_fault[l]                = 1'b0;
      wb_store_fault_index[6 * l +: 6] = '0;
    end
    wb_arith_valid = 8'hFF;
    wb_load_valid  = 8'hFF;
    wb_store_valid = 8'hFF;

    if (t == reset_offer_edge + 1 && vrst_first_edge != reset_offer_edge) begin
      fail($sformatf("testbench asserted vrst_n for edge %0d, planned for %0d", vrst_first_edge, reset_offer_edge));
    end
    if (t == reset_offer_edge && track_phase(t) == PHASE_NORMAL && disp_ready !== 1'b1) begin
      fail($sformatf("disp_ready low in cycle %0d before vrst_n fell", t));
    end
    if (t > reset_offer_edge + 1 && disp_ready !== 1'b0) begin
      fail($sformatf("dispatch of tag %0d taken at edge %0d, vrst_n asserted in cycle %0d", tag, t, reset_offer_edge));
    end
    if (t > reset_offer_edge + 1 && (wb_arith_ready !== 8'h00 || wb_load_ready !== 8'h00 || wb_store_ready !== 8'h00)) begin
      fail($sformatf("writebacks of tag %0d taken at edge %0d, vrst_n asserted in cycle %0d: arith %b load %b store %b",
                     reset_offer_tag, t, reset_offer_edge, wb_arith_ready, wb_load_ready, wb_store_ready));
    end
  endtask

  // ==========================================================================
  // Cycle engine
  // ==========================================================================
  // Inputs are driven and outputs sampled at the falling vclk edge in the
  // middle of each cycle, so the transfers of the next rising edge are known
  // when the inputs are chosen.
  always @(engine_tick) begin
    if (edge_count > 0) begin
      engine_step();
    end
  end

  task automatic engine_step();
    reset_phase_t phase;
    int           t;
    int           count;
    bit           normal;

    t = edge_count + 1;
    if (current_edge != 0 && t != current_edge + 1) begin
      fail($sformatf("testbench engine ran for edge %0d after edge %0d", t, current_edge));
    end
    current_edge = t;
    if (t > cycle_limit) begin
      fail($sformatf("watchdog: ran past %0d cycles", cycle_limit));
      finish_run();
    end
    phase       = track_phase(t);
    normal      = phase == PHASE_NORMAL;
    count       = 0;
    retired_now = 0;

    check_planned_restart(t);
    if (phase == PHASE_ASSERTING) begin
      check_reset_start(t);
      count_reset_start_events(t);
    end

    if (phase == PHASE_IN_RESET) begin
      if (!vrst_cleared) begin
        clear_tracking(t);
        vrst_cleared = 1'b1;
      end
      retire_tag_from = (vrst_release_edge == NEVER) ? LATER : vrst_release_edge + 4;
      if (disp_ready !== 1'b0 || wb_arith_ready !== 8'h00 || wb_load_ready !== 8'h00 || wb_store_ready !== 8'h00) begin
        fail($sformatf("ready outputs high during vrst_n reset: disp %b arith %b load %b store %b",
                       disp_ready, wb_arith_ready, wb_load_ready, wb_store_ready));
      end
      // The specification gives no cycle for the valid outputs to fall, so
      // they are judged one cycle after the ready outputs.
      if (t > vrst_first_edge + 3 && (retire_valid !== 4'h0 || restart_valid !== 1'b0 || trim_valid !== 8'h00)) begin
        fail($sformatf("valid outputs during vrst_n reset asserted before edge %0d: retire %b restart %b trim %b",
                       vrst_first_edge, retire_valid, restart_valid, trim_valid));
      end
      if (restart_checks_on && t == vrst_first_edge + 3 && (restart_valid !== 1'b0 || trim_valid !== 8'h00)) begin
        fail($sformatf("restart_valid %b trim_valid %b in cycle %0d after vrst_n asserted in cycle %0d",
                       restart_valid, trim_valid, t, vrst_first_edge));
      end
    end else if (phase == PHASE_NORMAL) begin
      if (wb_arith_ready !== 8'hFF || wb_load_ready !== 8'hFF || wb_store_ready !== 8'hFF) begin
        fail($sformatf("writeback ready low out of reset: arith %b load %b store %b",
                       wb_arith_ready, wb_load_ready, wb_store_ready));
      end
      check_retire(t, count);
      check_restart(t);
      if (restart_valid === 1'b1 && restart_ready(head_tag)) begin
        apply_restart(t);
      end else begin
        apply_retire(count, t);
        retired_now = count;
      end
    end

    if (reset_offering(t)) begin
      reset_offer_step(t);
      update_positions(t);
    end else begin
      dispatch_step(t, normal);
      update_positions(t);
      writeback_step(t, normal);
    end

    previous_normal  = normal;
    previous_restart = restart_valid === 1'b1;
    previous_ready   = disp_ready;

    // Event history for the counter registers
    retire_history[t % 64]  = retire_total;
    restart_history[t % 64] = restart_total;
    if (t == counter_capture_edge) begin
      retire_base_after  = retire_total;
      restart_base_after = restart_total;
    end

    if (t % 2 == 0) begin
      axi_step(t);
    end
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================
  task automatic cycles(input int count);
    repeat (count) @(posedge vclk);
  endtask

  task automatic wait_idle(input int limit = 3000);
    int start;
    start = edge_count;
    while (valid_count != 0 || dispatch_queue.size() != 0 || forced_pending
           || track_phase(edge_count + 1) != PHASE_NORMAL) begin
      @(posedge vclk);
      if (edge_count - start > limit) begin
        fail($sformatf("watchdog: block not idle after %0d cycles (%0d valid, head %0d)", limit, valid_count, head_tag));
        finish_run();
      end
    end
    cycles(2);
  endtask

  task automatic wait_axi();
    int start;
    start = edge_count;
    while (writes_done < write_waited || reads_done < read_waited) begin
      @(posedge vclk);
      if (edge_count - start > 600) begin
        fail("watchdog: AXI transfer not complete after 600 cycles");
        finish_run();
      end
    end
  endtask

  function automatic axi_op_t make_op(input bit write, input logic [11:0] address, input logic [31:0] data,
                                      input logic [3:0] strobe);
    axi_op_t op;
    op                = '0;
    op.write          = write;
    op.address        = address;
    op.data           = data;
    op.strobe         = strobe;
    op.address_delay  = 4'(random_below(3));
    op.data_delay     = 4'(random_below(3));
    op.response_delay = 4'(random_below(3));
    return op;
  endfunction

  // Transfers complete in order, so a test waits for the last it issued.
  task automatic queue_write(input axi_op_t op);
    write_queue.push_back(op);
    writes_issued++;
    write_waited = writes_issued;
  endtask

  task automatic queue_read(input axi_op_t op);
    read_queue.push_back(op);
    reads_issued++;
    read_waited = reads_issued;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    queue_write(make_op(1'b1, address, data, strobe));
    wait_axi();
  endtask

  task automatic axi_read(input logic [11:0] address);
    queue_read(make_op(1'b0, address, '0, '0));
    wait_axi();
  endtask

  task automatic axi_read_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input int at_edge = 0);
    axi_op_t op;
    op              = make_op(1'b0, address, '0, '0);
    op.exact        = 1'b1;
    op.expect_value = value;
    op.expect_mask  = mask;
    op.at_edge      = at_edge;
    queue_read(op);
  endtask

  task automatic axi_write_at(input logic [11:0] address, input logic [31:0] data, input int at_edge);
    axi_op_t op;
    op                = make_op(1'b1, address, data, 4'hF);
    op.at_edge        = at_edge;
    op.response_delay = 4'd0;
    queue_write(op);
  endtask

  task automatic axi_read_at(input logic [11:0] address, input int at_edge);
    axi_op_t op;
    op                = make_op(1'b0, address, '0, '0);
    op.at_edge        = at_edge;
    op.response_delay = 4'd0;
    queue_read(op);
  endtask

  task automatic push_uop(input uop_request_t request);
    dispatch_queue.push_back(request);
  endtask

  task automatic push_random(input int count);
    for (int i = 0; i < count; i++) begin
      dispatch_queue.push_back(random_request());
    end
  endtask

  task automatic clear_errors();
    axi_write(REG_ERROR_STATUS, 32'h7);
  endtask

  task automatic force_dispatch(input bit absolute, input logic [3:0] valid, input logic [3:0][6:0] tags,
                                input uop_request_t r0, input uop_request_t r1,
                                input uop_request_t r2, input uop_request_t r3);
    int start;
    forced_absolute   = absolute;
    forced_valid      = valid;
    forced_tag        = tags;
    forced_request[0] = r0;
    forced_request[1] = r1;
    forced_request[2] = r2;
    forced_request[3] = r3;
    forced_pending    = 1'b1;
    start             = edge_count;
    while (forced_pending) begin
      @(posedge vclk);
      if (edge_count - start > 400) begin
        fail("watchdog: forced dispatch not accepted");
        finish_run();
      end
    end
  endtask

  // A writeback to a tag that is not valid, or with range set to a tag at
  // or above UOP_ENTRIES
  task automatic send_probe(input int tag, input int lane, input int port, input int at_edge = 0, input bit range = 1'b0);
    writeback_item_t item;
    item             = '0;
    item.tag         = 7'(tag);
    item.mask        = 64'(1) << random_below(64);
    item.fault       = port != PORT_ARITH && chance(50);
    item.index       = 6'(random_below(64));
    item.probe       = !range;
    item.range_probe = range;
    item.earliest    = at_edge;
    push_item(lane * PORTS + port, item);
  endtask

  function automatic int free_tag();
    int tag;
    for (int k = 64; k < 64 + ENTRIES; k++) begin
      tag = (next_tag() + k) % ENTRIES;
      if (tag_state[tag] == TAG_FREE || tag_state[tag] == TAG_RETIRED) begin
        return tag;
      end
    end
    return -1;
  endfunction

  // Resets of one domain, asserted and released at a fraction of the cycle
  task automatic pulse_tracking_reset(input int low_cycles, input int assert_percent, input int release_percent);
    assert_percent  = 5 + assert_percent * 90 / 100;
    release_percent = 5 + release_percent * 90 / 100;
    @(posedge vclk);
    #(period_ns * real'(assert_percent) / 100.0);
    assert_tracking_reset();
    repeat (low_cycles) @(posedge vclk);
    #(period_ns * real'(release_percent) / 100.0);
    release_tracking_reset();
  endtask

  task automatic pulse_config_reset(input int low_cycles, input int assert_percent, input int release_percent);
    assert_percent  = 5 + assert_percent * 90 / 100;
    release_percent = 5 + release_percent * 90 / 100;
    @(posedge vclk);
    #(period_ns * real'(assert_percent) / 100.0);
    assert_config_reset();
    repeat (low_cycles) @(posedge vclk);
    #(period_ns * real'(release_percent) / 100.0);
    release_config_reset();
  endtask

  task automatic wait_tracking_ready();
    while (track_phase(edge_count + 1) != PHASE_NORMAL) begin
      @(posedge vclk);
    end
  endtask

  task automatic wait_config_ready();
    while (config_phase(next_config_edge()) != PHASE_NORMAL) begin
      @(posedge vclk);
    end
  endtask

  task automatic power_on_reset();
    #(0.1);
    assert_tracking_reset();
    assert_config_reset();
    repeat (8) @(posedge vclk);
    #(period_ns * 0.3);
    release_config_reset();
    release_tracking_reset();
    wait_tracking_ready();
    wait_config_ready();
  endtask

  task automatic set_limit(input int value);
    axi_write(REG_CTRL, 32'(value));
    cycles(CONTROL_SETTLE + 2);
  endtask

  task automatic expect_true(input bit condition, input string text);
    if (!condition) begin
      fail(text);
    end
  endtask

  function automatic uop_request_t fault_request(input int vstart, input int vl, input int element, input bit store);
    uop_request_t request;
    request                  = blank_request(vstart, vl);
    request.fault_count      = 3'd1;
    request.fault_element[0] = 9'(element);
    request.fault_store[0]   = store;
    return request;
  endfunction

  // Directed uops with writebacks sent by the test
  function automatic uop_request_t manual_request(input int vstart, input int vl, input int number);
    uop_request_t request;
    request             = blank_request(vstart, vl);
    request.manual      = 1'b1;
    request.case_number = 16'(number);
    return request;
  endfunction

  function automatic logic [511:0] element_range(input int first, input int last);
    logic [511:0] elements;
    elements = '0;
    for (int e = first; e < last; e++) begin
      elements[e] = 1'b1;
    end
    return elements;
  endfunction

  task automatic dispatch_one(input uop_request_t request, output int tag, output int dispatch_edge);
    push_uop(request);
    while (dispatch_queue.size() != 0) begin
      @(posedge vclk);
    end
    tag           = accepted_tag;
    dispatch_edge = accepted_edge;
  endtask

  // One writeback of the tag's current attempt. Returns the queue and slot.
  task automatic send_writeback(input int tag, input int lane, input int port, input logic [63:0] mask,
                                input bit fault, input int index, input int at_edge,
                                output int queue, output int position);
    writeback_item_t item;
    item          = '0;
    item.uop      = uop_number[tag];
    item.tag      = 7'(tag);
    item.mask     = mask;
    item.fault    = fault;
    item.index    = 6'(index);
    item.earliest = at_edge;
    item.keep     = 1'b1;
    queue         = lane * PORTS + port;
    position      = item_tail[queue];
    push_item(queue, item);
  endtask

  // The given elements, one writeback a lane on one port
  task automatic send_elements(input int tag, input int port, input logic [511:0] elements, input int at_edge);
    logic [63:0] mask;
    int          queue;
    int          position;
    for (int l = 0; l < lane_count; l++) begin
      for (int j = 0; j < element_count; j++) begin
        mask[j] = elements[8 * j + l];
      end
      if (mask != '0) begin
        send_writeback(tag, l, port, mask, 1'b0, 0, at_edge, queue, position);
      end
    end
  endtask

  task automatic send_fault(input int tag, input int element, input bit store, input int at_edge);
    int queue;
    int position;
    send_writeback(tag, element % 8, store ? PORT_STORE : PORT_LOAD, '0, 1'b1, element / 8, at_edge, queue, position);
  endtask

  // A fault that also reports its own element, against interface section 2.3
  task automatic send_own_fault(input int tag, input int element, input bit store, input logic [63:0] mask,
                                input int at_edge);
    int queue;
    int position;
    send_writeback(tag, element % 8, store ? PORT_STORE : PORT_LOAD, mask | (64'(1) << (element / 8)),
                   1'b1, element / 8, at_edge, queue, position);
    item_slot[queue][position % SLOTS].own_bit = 1'b1;
  endtask

  task automatic wait_resolved(input int number);
    int start;
    start = edge_count;
    while (case_resolved != number) begin
      @(posedge vclk);
      if (edge_count - start > 400) begin
        fail($sformatf("watchdog: directed case %0d neither retired nor restarted", number));
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_smoke();
    cycle_limit = 2500;
    axi_read(REG_ID);
    axi_read(REG_CTRL);
    axi_read(REG_STATUS);
    push_random(24);
    wait_idle();
    push_uop(fault_request(0, 64, 20, 1'b0));
    push_random(6);
    wait_idle();
    cycles(12);
    axi_read(REG_RETIRE_COUNT);
    axi_read(REG_RESTART_COUNT);
    axi_read(REG_FAULT_STATUS);
    axi_read(REG_ERROR_STATUS);
    expect_true(restart_total == 1, $sformatf("smoke saw %0d restarts, not 1", restart_total));
  endtask

  task automatic test_workload();
    uop_request_t request;
    cycle_limit = 6000;
    poll_on     = 1'b1;
    profile.min_length    = 1;
    profile.max_length    = 6;
    profile.empty_percent = 4;
    profile.delay_min     = 0;
    profile.delay_span    = 3;
    profile.slow_percent  = 1;
    profile.slow_hold     = 30;
    profile.hole_percent  = 10;
    profile.burst         = 4;
    profile.burst_spread  = 0;
    traffic_on = 1'b1;
    cycles(3000);
    traffic_on = 1'b0;
    wait_idle();

    // Port limit: uops with elements in every lane
    for (int i = 0; i < 360; i++) begin
      request          = blank_request(0, 512);
      request.one_port = 1'b1;
      request.port     = 2'(i % 3);
      request.chunk_max  = 2'd0;
      request.delay_span = 8'd0;
      push_uop(request);
      if (i == 120) begin
        full_rate_on = 1'b1;
      end
      if (i == 300) begin
        full_rate_on = 1'b0;
      end
      if (dispatch_queue.size() > 16) begin
        @(posedge vclk);
      end
    end
    wait_idle();
    expect_true(drain_cycles > 0, "workload measured no drain window");
  endtask

  task automatic test_faults();
    uop_request_t request;
    cycle_limit = 7000;
    poll_on     = 1'b1;
    profile.min_length           = 1;
    profile.max_length           = 40;
    profile.long_percent         = 8;
    profile.empty_percent        = 5;
    profile.fault_percent        = 10;
    profile.max_faults           = 3;
    profile.delay_span           = 10;
    profile.slow_percent         = 5;
    profile.slow_hold            = 20;
    profile.chunk_max            = 3;
    profile.one_port_percent     = 20;
    profile.hole_percent         = 20;
    profile.stale_percent        = 60;
    profile.pause_max            = 6;
    profile.replay_fault_percent = 10;
    traffic_on = 1'b1;
    cycles(3000);
    traffic_on = 1'b0;
    wait_idle();

    // A uop faults long before it becomes the head
    for (int round = 0; round < 6; round++) begin
      request      = blank_request(8 * round, 8 * round + 16);
      request.slow = 1'b1;
      request.hold = 8'(24 + 4 * round);
      push_uop(request);
      push_random(round);
      push_uop(fault_request(0, 64 + round, 3 + round, round % 2 == 1));
      push_random(5);
      wait_idle();
    end

    // Replay dispatched in the cycle after the restart
    profile.pause_max = 0;
    for (int round = 0; round < 6; round++) begin
      push_uop(fault_request(round, 200, 100 + round, 1'b0));
      push_random(8);
    end
    wait_idle();

    // A removed tag dispatched again once its slow load is back
    for (int round = 0; round < 8; round++) begin
      redispatch_case(200 + round, 1 + round % 4, 1 + round / 4, round % 2 == 1);
    end
    wait_idle();
    expect_true(restart_total >= 30, $sformatf("faults run saw only %0d restarts", restart_total));
  endtask

  // Tag dispatched again after a slow load
  // The removed attempt's element 28 arrives between restart_valid and the
  // new dispatch, and must not count for the new attempt.
  task automatic redispatch_case(input int number, input int delivery, input int gap, input bit refault);
    logic [511:0] elements;
    int           tag;
    int           dispatch_edge;
    int           again_tag;
    int           again_edge;
    int           restart_edge;
    int           queue;
    int           position;
    int           mark;
    int           stale_mark;
    replay_none = 1'b1;
    mark        = restart_total;

    // First attempt
    dispatch_one(manual_request(0, 32, 0), tag, dispatch_edge);
    elements     = element_range(0, 32);
    elements[20] = 1'b0;
    elements[28] = 1'b0;
    send_elements(tag, PORT_LOAD, elements, dispatch_edge + 3);
    send_fault(tag, 20, 1'b0, dispatch_edge + 4);
    send_writeback(tag, 4, PORT_LOAD, 64'(1) << 3, 1'b0, 0, LATER, queue, position);
    while (restart_total == mark) begin
      @(posedge vclk);
    end
    restart_edge = last_restart_edge;
    stale_mark   = stale_sent;
    expect_true(last_restart_point == 20, $sformatf("first attempt restarted at %0d, not 20", last_restart_point));

    // Old element 28, then the tag again
    item_slot[queue][position % SLOTS].earliest = restart_edge + delivery;
    dispatch_on = 1'b0;
    push_uop(manual_request(20, 32, refault ? 0 : number));
    while (edge_count < restart_edge + delivery + gap - 1) begin
      @(posedge vclk);
    end
    dispatch_on = 1'b1;
    while (dispatch_queue.size() != 0) begin
      @(posedge vclk);
    end
    again_tag  = accepted_tag;
    again_edge = accepted_edge;
    expect_true(again_tag == tag && again_edge == restart_edge + delivery + gap,
                $sformatf("tag %0d dispatched again as %0d at edge %0d, planned %0d",
                          tag, again_tag, again_edge, restart_edge + delivery + gap));
    expect_true(stale_sent == stale_mark + 1, "old element 28 was not delivered before the dispatch");

    // Second attempt
    elements = element_range(20, 32);
    if (refault) begin
      elements[20] = 1'b0;
      send_fault(tag, 20, 1'b0, again_edge + 3);
      send_elements(tag, PORT_LOAD, elements, again_edge + 4);
      mark = restart_total;
      while (restart_total == mark) begin
        @(posedge vclk);
      end
      expect_true(last_restart_point == 20, $sformatf("second attempt restarted at %0d, not 20", last_restart_point));
      dispatch_one(manual_request(20, 32, number), tag, again_edge);
      elements = element_range(20, 32);
    end
    elements[28] = 1'b0;
    send_elements(tag, PORT_LOAD, elements, again_edge + 3);
    send_writeback(tag, 4, PORT_LOAD, 64'(1) << 3, 1'b0, 0, again_edge + 6, queue, position);
    wait_resolved(number);
    expect_true(case_point == NO_FAULT, $sformatf("redispatched tag %0d restarted at %0d", tag, case_point));
    replay_none = 1'b0;
  endtask

  // Fault below a stale restart point
  // Element 10 faults at an offset from the last completion below 20, which
  // is itself last_after cycles after element 20's fault. R must become 10.
  task automatic stale_point_case(input int number, input int last_after, input int offset);
    logic [511:0] elements;
    int           tag;
    int           dispatch_edge;
    int           fault_edge;
    int           last_edge;
    dispatch_one(manual_request(0, 40, number), tag, dispatch_edge);
    fault_edge = dispatch_edge + 12;
    last_edge  = fault_edge + last_after;
    elements     = element_range(0, 20);
    elements[10] = 1'b0;
    send_elements(tag, PORT_STORE, element_range(21, 40), dispatch_edge + 3);
    send_fault(tag, 20, 1'b0, fault_edge);
    send_elements(tag, PORT_ARITH, elements, last_edge);
    send_fault(tag, 10, 1'b1, last_edge + offset);
    wait_resolved(number);
    expect_true(case_point == 10, $sformatf("stale point case %0d (C = F + %0d, X = C %0d) restarted at %0d",
                                            number, last_after, offset, case_point));
  endtask

  // Faults with their own mask bit set
  // Element 20 faults with the rest of lane 4, and element 10 later faults
  // with its own bit and two elements above 20. Only element 10 is then
  // missing below 20, so a lane that counted it would complete the stale
  // window. R must become 10, and the uop must never retire.
  task automatic own_bit_case(input int number, input int last_after, input int offset, input bit store_first);
    logic [511:0] elements;
    int           tag;
    int           dispatch_edge;
    int           fault_edge;
    int           last_edge;
    dispatch_one(manual_request(0, 40, number), tag, dispatch_edge);
    fault_edge = dispatch_edge + 12;
    last_edge  = fault_edge + last_after;

    elements = element_range(21, 40);
    for (int e = 4; e < 40; e += 8) begin
      elements[e] = 1'b0;
    end
    elements[26] = 1'b0;
    elements[34] = 1'b0;
    send_elements(tag, store_first ? PORT_STORE : PORT_LOAD, elements, dispatch_edge + 3);
    send_own_fault(tag, 20, store_first, 64'h1F, fault_edge);

    elements     = element_range(0, 20);
    elements[4]  = 1'b0;
    elements[10] = 1'b0;
    elements[12] = 1'b0;
    send_elements(tag, PORT_ARITH, elements, last_edge);
    send_own_fault(tag, 10, !store_first, 64'h18, last_edge + offset);
    wait_resolved(number);
    expect_true(case_point == 10, $sformatf("own bit case %0d (C = F + %0d, X = C %0d) restarted at %0d",
                                            number, last_after, offset, case_point));
  endtask

  // Dispatch held through a restart
  task automatic offer_through_restart(input int width, input int holes);
    uop_request_t request;
    int           mark;
    int           errors_before;
    profile_t     saved;
    saved         = profile;
    mark          = restart_total;
    errors_before = error_events[DISPATCH_ERROR];
    profile.pause_max     = 0;
    profile.stale_percent = 0;
    push_uop(fault_request(0, 32, 12, 1'b0));
    for (int i = 0; i < 5; i++) begin
      request      = blank_request(8 * i, 8 * i + 12);
      request.hold = 8'd30;
      push_uop(request);
    end
    while (dispatch_queue.size() != 0) begin
      @(posedge vclk);
    end

    dispatch_on           = 1'b0;
    offer_when_blocked    = 1'b1;
    blocked_offer_edge    = NEVER;
    profile.burst         = width;
    profile.burst_spread  = 0;
    profile.hole_percent  = holes;
    for (int i = 0; i < width; i++) begin
      push_uop(blank_request(3 * i, 3 * i + 20));
    end
    push_random(12);
    while (restart_total == mark) begin
      @(posedge vclk);
    end
    offer_when_blocked = 1'b0;
    dispatch_on        = 1'b1;
    profile            = saved;
    expect_true(blocked_offer_edge == last_restart_edge - 1,
                $sformatf("offer made at edge %0d, restart at %0d", blocked_offer_edge, last_restart_edge));
    wait_idle();
    cycles(12);
    axi_read(REG_ERROR_STATUS);
    expect_true(error_events[DISPATCH_ERROR] == errors_before, "dispatch error during the held offer");
  endtask

  // Masked-off and tail elements
  task automatic masked_uops(input int number);
    logic [511:0] active;
    logic [511:0] masked;
    int           tag;
    int           dispatch_edge;

    // Elements 4 to 7 masked off and reported last
    dispatch_one(manual_request(0, 8, number), tag, dispatch_edge);
    send_elements(tag, PORT_LOAD, element_range(0, 4), dispatch_edge + 3);
    send_elements(tag, PORT_ARITH, element_range(4, 8), dispatch_edge + 6);
    wait_resolved(number);
    expect_true(case_point == NO_FAULT, "masked uop did not retire");

    // Masked-off elements first
    dispatch_one(manual_request(0, 8, number + 1), tag, dispatch_edge);
    send_elements(tag, PORT_STORE, element_range(4, 8), dispatch_edge + 3);
    send_elements(tag, PORT_ARITH, element_range(0, 4), dispatch_edge + 7);
    wait_resolved(number + 1);
    expect_true(case_point == NO_FAULT, "uop with masked-off elements first did not retire");

    // Odd groups of eight masked off, tail from element 56
    dispatch_one(manual_request(5, 61, number + 2), tag, dispatch_edge);
    active = element_range(5, 61);
    masked = '0;
    for (int e = 5; e < 56; e++) begin
      masked[e] = (e / 8) % 2 == 1;
    end
    send_elements(tag, PORT_STORE, element_range(56, 61), dispatch_edge + 3);
    send_elements(tag, PORT_ARITH, masked, dispatch_edge + 4);
    send_elements(tag, PORT_LOAD, active & ~masked & ~element_range(56, 61), dispatch_edge + 6);
    wait_resolved(number + 2);
    expect_true(case_point == NO_FAULT, "uop with masked and tail elements did not retire");
  endtask

  // Tags at or above UOP_ENTRIES
  task automatic range_tags();
    uop_request_t eight;
    int           tags  [$];
    int           lanes [$];
    if (ENTRIES >= TAG_SPACE) begin
      $display("NOTE no tag at or above UOP_ENTRIES (%0d), so the range case sends nothing", ENTRIES);
      return;
    end
    eight = blank_request(0, 8);
    clear_errors();
    cycles(12);
    for (int tag = ENTRIES; tag < TAG_SPACE; tag++) begin
      force_dispatch(1'b1, 4'(1 << (tag % 4)), {4{7'(tag)}}, eight, eight, eight, eight);
      cycles(ERROR_SEEN + 2);
      axi_read_expect(REG_ERROR_STATUS, 32'h2, 32'h7);
      wait_axi();
      clear_errors();
    end
    for (int tag = ENTRIES; tag < TAG_SPACE; tag++) begin
      for (int port = 0; port < PORTS; port++) begin
        tags.push_back(tag);
        lanes.push_back((tag + 3 * port) % LANES);
      end
    end
    probe_sweep(tags.size(), tags, lanes, TAG_ERROR);
    wait_idle();
    expect_true(valid_count == 0, "a tag at or above UOP_ENTRIES was taken as a uop");
  endtask

  task automatic test_cases();
    logic [1215:0] word;
    uop_request_t  request;
    int            vstart;
    int            vl;
    int            point;
    int            faults;
    logic [15:0]   field;
    cycle_limit = 8000;
    poll_on     = 1'b1;
    profile.stale_percent = 50;
    profile.pause_max     = 3;
    for (int i = 0; i < case_count; i++) begin
      word   = element_case[i];
      vstart = int'(word[1187:1176]);
      vl     = int'(word[1175:1164]);
      point  = int'(word[1163:1152]);

      // The testbench's element functions against the model
      for (int l = 0; l < LANES; l++) begin
        if (lane_active(vstart, vl, l) !== word[512 + 64 * l +: 64] || ones(lane_active(vstart, vl, l)) != int'(word[1088 + 8 * l +: 8])) begin
          fail($sformatf("case %0d: testbench and model disagree on lane %0d active elements", i, l));
        end
        if (point != NO_FAULT && lane_trim(point, l) !== word[64 * l +: 64]) begin
          fail($sformatf("case %0d: testbench and model disagree on lane %0d trim", i, l));
        end
      end

      request = blank_request(vstart, vl);
      faults  = 0;
      for (int f = 0; f < 4; f++) begin
        field = word[1024 + 16 * f +: 16];
        if (field[15]) begin
          request.fault_element[faults] = 9'(8 * int'(field[7:0]) + int'(field[11:8]));
          request.fault_store[faults]   = field[14];
          request.fault_group[faults]   = field[13:12];
          faults++;
        end
      end
      request.fault_count  = 3'(faults);
      request.faults_first = 1'b1;
      request.delay_min    = 8'(random_below(3));
      request.delay_span   = 8'(random_below(5));
      request.chunk_max    = 2'(random_below(4));
      request.case_number  = 16'(i + 1);
      case_resolved = 0;
      push_random(random_below(3));
      push_uop(request);
      push_random(random_below(3));
      wait_idle();
      if (case_resolved != i + 1) begin
        fail($sformatf("case %0d was neither retired nor restarted", i));
      end else if (case_point != point) begin
        fail($sformatf("case %0d resolved with R %0d, model gives %0d", i, case_point, point));
      end else if (point != NO_FAULT && case_trim !== word[511:0]) begin
        fail($sformatf("case %0d: trim masks differ from the model", i));
      end
    end

    // A fault below a stale restart point, swept against the fault that set
    // it and against the last completion below it
    replay_none = 1'b1;
    for (int offset = -8; offset <= 8; offset++) begin
      stale_point_case(1000 + offset + 8, 0, offset);
      stale_point_case(1100 + offset + 8, 10, offset);
    end

    // The same with both faults reporting their own mask bit
    for (int offset = -8; offset <= 8; offset++) begin
      own_bit_case(1200 + offset + 8, 0, offset, offset[0]);
      own_bit_case(1300 + offset + 8, 10, offset, !offset[0]);
    end
    replay_none = 1'b0;
    wait_idle();

    // Restart against a tracking reset asserted up to four cycles before it
    reset_restart_cases();
  endtask

  task automatic test_contracts();
    uop_request_t request;
    uop_request_t empty;
    uop_request_t eight;
    uop_request_t slot_request [4];
    int           tag;
    int           mark;
    int           stale_mark;
    int           edge_at;
    cycle_limit = 7000;
    empty = blank_request(0, 0);
    eight = blank_request(0, 8);

    // Two and three writeback ports of a lane on one tag in one cycle
    for (int round = 0; round < 4; round++) begin
      request          = blank_request(8 * round, 8 * round + 16 + 8 * (round % 2));
      request.together = 1'b1;
      push_uop(request);
      push_random(2);
    end
    wait_idle();

    // Load and store faults in one lane and one cycle, and a later higher index
    request = fault_request(0, 512, 8 * 9 + 4, 1'b0);
    request.fault_count      = 3'd2;
    request.fault_element[1] = 9'(8 * 4 + 4);
    request.fault_store[1]   = 1'b1;
    request.faults_first     = 1'b1;
    request.case_number      = 16'd1;
    push_uop(request);
    wait_idle();
    expect_true(case_point == 36, $sformatf("load and store faults in one cycle gave R %0d, not 36", case_point));
    request.fault_element[0] = 9'(8 * 4 + 4);
    request.fault_element[1] = 9'(8 * 9 + 4);
    request.case_number      = 16'd2;
    push_uop(request);
    wait_idle();
    expect_true(case_point == 36, $sformatf("store and load faults in one cycle gave R %0d, not 36", case_point));
    request = fault_request(0, 512, 8 * 2 + 3, 1'b0);
    request.fault_count      = 3'd2;
    request.fault_element[1] = 9'(8 * 10 + 3);
    request.fault_group[1]   = 2'd1;
    request.faults_first     = 1'b1;
    request.case_number      = 16'd3;
    push_uop(request);
    wait_idle();
    expect_true(case_point == 19, $sformatf("a later higher fault index moved R to %0d", case_point));

    // Two dispatch slots name one tag: the lowest slot is used
    clear_errors();
    mark = error_events[DISPATCH_ERROR];
    for (int first = 0; first < 3; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        for (int variant = 0; variant < 2; variant++) begin
          for (int k = 0; k < 4; k++) begin
            slot_request[k] = eight;
          end
          slot_request[first]  = variant ? eight : empty;
          slot_request[second] = variant ? empty : eight;
          force_dispatch(1'b0, 4'((1 << first) | (1 << second)), '0,
                         slot_request[0], slot_request[1], slot_request[2], slot_request[3]);
          wait_idle();
        end
      end
    end
    force_dispatch(1'b0, 4'b1101, {7'd1, 7'd0, 7'd0, 7'd0}, eight, empty, empty, eight);
    wait_idle();

    // The repeated slot's vstart must not reach the restart window
    for (int first = 0; first < 3; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        for (int k = 0; k < 4; k++) begin
          slot_request[k] = empty;
        end
        slot_request[first]             = fault_request(8, 64, 40, 1'b0);
        slot_request[first].late_until  = 9'd24;
        slot_request[first].faults_first = 1'b1;
        slot_request[second]            = blank_request(16, 64);
        force_dispatch(1'b0, 4'((1 << first) | (1 << second)), '0,
                       slot_request[0], slot_request[1], slot_request[2], slot_request[3]);
        wait_idle();
      end
    end
    cycles(12);
    axi_read(REG_ERROR_STATUS);
    expect_true(error_events[DISPATCH_ERROR] == mark + 19, "duplicate slots were not dispatched");
    clear_errors();
    cycles(12);
    axi_read(REG_ERROR_STATUS);

    // A dispatch names a tag that is still valid: the entry is re-initialised
    request      = eight;
    request.hold = 8'd40;
    push_uop(request);
    while (valid_count == 0) begin
      @(posedge vclk);
    end
    tag = (next_tag() + ENTRIES - 1) % ENTRIES;
    force_dispatch(1'b1, 4'b0001, {7'd0, 7'd0, 7'd0, 7'(tag)}, empty, empty, empty, empty);
    wait_idle();
    push_uop(empty);
    while (valid_count == 0) begin
      @(posedge vclk);
    end
    tag = (next_tag() + ENTRIES - 1) % ENTRIES;
    force_dispatch(1'b1, 4'b0001, {7'd0, 7'd0, 7'd0, 7'(tag)}, eight, empty, empty, empty);
    wait_idle();
    push_random(3);
    push_uop(eight);
    while (valid_count < 4) begin
      @(posedge vclk);
    end
    tag = (head_tag + 1) % ENTRIES;
    if (tag_state[tag] == TAG_VALID) begin
      force_dispatch(1'b1, 4'b0001, {7'd0, 7'd0, 7'd0, 7'(tag)}, blank_request(100, 140), empty, empty, empty);
    end
    wait_idle();
    cycles(12);
    axi_read(REG_ERROR_STATUS);
    clear_errors();

    // Writebacks to tags that are not valid
    send_probe(free_tag(), 3, PORT_LOAD);
    cycles(2);
    tag = (head_tag + ENTRIES - 1) % ENTRIES;
    expect_true(tag_state[tag] == TAG_RETIRED, "no retired tag for the writeback probe");
    send_probe(tag, 6, PORT_ARITH);
    send_probe(tag, 6, PORT_STORE);
    cycles(16);
    axi_read(REG_ERROR_STATUS);
    clear_errors();
    cycles(12);
    axi_read(REG_ERROR_STATUS);

    // Writebacks to removed uops are dropped without an error, including
    // those of uops dispatched in the last cycle before the restart, and
    // the tags carry nothing into their next uops
    profile.stale_percent = 100;
    profile.pause_max     = 0;
    stale_mark = stale_sent;
    mark       = restart_total;
    request      = fault_request(0, 64, 0, 1'b1);
    request.hold = 8'd4;
    push_uop(request);
    for (int i = 0; i < 60; i++) begin
      request            = random_request();
      request.hold       = 8'(12 + i % 16);
      request.delay_span = 8'd8;
      push_uop(request);
    end
    while (restart_total == mark) begin
      @(posedge vclk);
    end
    dispatch_on = 1'b0;
    cycles(14);
    expect_true(stale_sent > stale_mark, "no writeback reached a removed uop");
    dispatch_on = 1'b1;
    wait_idle();
    cycles(12);
    axi_read(REG_ERROR_STATUS);

    // Writeback in the first cycle it may be presented
    for (int i = 0; i < 8; i++) begin
      request            = blank_request(8 * i, 8 * i + 24);
      request.delay_span = 8'd0;
      push_uop(request);
    end
    wait_idle();

    // Dispatch offered through a restart is not accepted
    for (int width = 1; width <= 4; width++) begin
      offer_through_restart(width, (width == 3) ? 100 : 0);
    end

    // Masked-off and tail elements reported in writebacks of their own
    masked_uops(500);

    // Tags at or above UOP_ENTRIES on the dispatch and writeback ports
    range_tags();

    // Tags wrap and are dispatched again
    push_random(300);
    wait_idle();

    // AXI write and read of one register at one edge
    for (int round = 0; round < 2; round++) begin
      wait_axi();
      edge_at = next_config_edge() + 8;
      axi_write_at(REG_CTRL, 32'(round + 2), edge_at);
      axi_read_at(REG_CTRL, edge_at + 2);
      wait_axi();
      axi_read(REG_CTRL);
      set_limit(4);
    end
    send_probe(free_tag(), 1, PORT_ARITH);
    cycles(16);
    wait_axi();
    edge_at = next_config_edge() + 8;
    axi_write_at(REG_ERROR_STATUS, 32'h4, edge_at);
    axi_read_at(REG_ERROR_STATUS, edge_at + 2);
    wait_axi();
    cycles(8);
    axi_read(REG_ERROR_STATUS);
    expect_true(same_edge_reads >= 3, $sformatf("only %0d reads met a write at one edge", same_edge_reads));
  endtask

  // Error event at one edge
  task automatic cause_error(input int bit_index, input int at_edge);
    uop_request_t empty;
    empty = blank_request(0, 0);
    if (bit_index == WRITEBACK_ERROR) begin
      send_probe(free_tag(), 2, PORT_ARITH, at_edge);
    end else begin
      while (edge_count + 1 < at_edge) begin
        @(posedge vclk);
      end
      forced_absolute   = 1'b0;
      forced_valid      = 4'b0011;
      forced_tag        = '0;
      forced_request[0] = empty;
      forced_request[1] = empty;
      forced_pending    = 1'b1;
    end
  endtask

  // The edge at which an event reaches ERROR_STATUS cannot be seen at the
  // ports, so it is found by reading, and the clear is then placed around it.
  task automatic event_against_clear(input int bit_index);
    int event_edge;
    int landing [2];
    int read_edge;
    int clear_edge;
    bit seen;
    logic [31:0] expected;

    // Landing edge for each phase of the event
    for (int parity = 0; parity < 2; parity++) begin
      landing[parity] = NEVER;
      for (int offset = 2; offset <= 2 * ERROR_SEEN + 2 && landing[parity] == NEVER; offset += 2) begin
        clear_errors();
        wait_idle();
        cycles(12);
        event_edge = next_config_edge() + 10 + parity;
        read_edge  = event_edge - parity + offset;
        cause_error(bit_index, event_edge);
        axi_read_at(REG_ERROR_STATUS, read_edge);
        wait_axi();
        seen = last_read_data[bit_index];
        if (seen) begin
          landing[parity] = read_edge - 2;
        end
      end
      if (landing[parity] == NEVER) begin
        fail($sformatf("ERROR_STATUS bit %0d never seen after its event", bit_index));
        return;
      end
      landing[parity] = landing[parity] - (event_edge);
    end

    // Clear two edges before, on and two edges after the landing edge
    for (int parity = 0; parity < 2; parity++) begin
      for (int shift = -2; shift <= 2; shift += 2) begin
        clear_errors();
        wait_idle();
        cycles(12);
        event_edge = next_config_edge() + 12 + parity;
        clear_edge = event_edge + landing[parity] + shift;
        axi_write_at(REG_ERROR_STATUS, 32'(1) << bit_index, clear_edge - 2);
        cause_error(bit_index, event_edge);
        wait_axi();
        cycles(20);
        expected = (shift <= 0) ? (32'(1) << bit_index) : 32'h0;
        axi_read_expect(REG_ERROR_STATUS, expected, 32'(1) << bit_index);
        wait_axi();
      end
    end
  endtask

  task automatic test_axi();
    axi_op_t     op;
    logic [31:0] data;
    cycle_limit = 9000;
    cycles(16);

    // Every address at its reset value
    for (int i = 0; i < register_count; i++) begin
      axi_read_expect(register_row[i][127:116], register_row[i][95:64], register_row[i][63:32]);
      wait_axi();
    end

    // Every address written with ones, then read back
    for (int i = 0; i < register_count; i++) begin
      axi_write(register_row[i][127:116], 32'hFFFF_FFFF);
      axi_read(register_row[i][127:116]);
    end
    for (int i = 0; i < register_count; i++) begin
      axi_write(register_row[i][127:116], 32'h0);
      axi_read(register_row[i][127:116]);
    end
    set_limit(4);

    // Byte strobes on CTRL
    for (int strobe = 0; strobe < 16; strobe++) begin
      axi_write(REG_CTRL, random_word(), 4'(strobe));
      axi_read(REG_CTRL);
    end
    set_limit(4);

    // Address and data in either order, responses held
    for (int round = 0; round < 24; round++) begin
      op                = make_op(1'b1, (round % 3 == 0) ? REG_CTRL : 12'(4 * random_below(1024)), random_word(), 4'(random_word()));
      op.address_delay  = 4'(random_below(5));
      op.data_delay     = 4'(random_below(5));
      op.response_delay = 4'(random_below(4));
      queue_write(op);
      op                = make_op(1'b0, 12'(4 * random_below(12)), '0, '0);
      op.address_delay  = 4'(random_below(4));
      op.response_delay = 4'(random_below(4));
      queue_read(op);
    end
    wait_axi();
    set_limit(4);

    // Every RETIRE_LIMIT value
    for (int value = 0; value < 8; value++) begin
      set_limit((value + 5) % 8);
      push_random(20);
      for (int i = 0; i < 12; i++) begin
        push_uop(blank_request(0, 0));
      end
      cycles(60);
      if (limit_of((value + 5) % 8) == 0) begin
        expect_true(valid_count > 0, "RETIRE_LIMIT 0 did not hold retire");
      end
      set_limit(4);
      wait_idle();
    end

    // Reads and writes of one register at one edge
    for (int round = 0; round < 3; round++) begin
      wait_axi();
      data = 32'(1 + random_below(7));
      axi_write_at(REG_CTRL, data, next_config_edge() + 6);
      axi_read_at(REG_CTRL, next_config_edge() + 8);
      wait_axi();
      axi_read(REG_CTRL);
    end
    set_limit(4);

    // A new error event against a clearing write
    event_against_clear(WRITEBACK_ERROR);
    event_against_clear(DISPATCH_ERROR);

    // Counter clear: bit 0 only, in mid-traffic
    profile.delay_span = 4;
    traffic_on = 1'b1;
    cycles(40);
    axi_write(REG_COUNTER_CLEAR, 32'hFFFF_FFFE);
    for (int i = 0; i < 4; i++) begin
      cycles(10);
      axi_read(REG_RETIRE_COUNT);
    end
    axi_write(REG_COUNTER_CLEAR, 32'h1);
    for (int i = 0; i < 6; i++) begin
      cycles(7);
      axi_read(REG_RETIRE_COUNT);
      axi_read(REG_RESTART_COUNT);
    end
    traffic_on = 1'b0;
    wait_idle();
    axi_read(REG_RETIRE_COUNT);
    expect_true(same_edge_reads >= 3, $sformatf("only %0d reads met a write at one edge", same_edge_reads));
  endtask

  task automatic test_resets();
    uop_request_t request;
    axi_op_t      op;
    int           tag;
    cycle_limit = 8000;

    // Ready outputs from the cycle after assertion, the first at cycle 20
    reset_ready_cases();

    // Tracking reset alone keeps the configuration
    axi_write(REG_CTRL, 32'h3);
    send_probe(free_tag(), 5, PORT_STORE);
    push_random(12);
    wait_idle();
    @(posedge vclk);
    #(period_ns * 0.2);
    assert_tracking_reset();
    cycles(14);
    axi_read(REG_STATUS);
    #(period_ns * 0.4);
    release_tracking_reset();
    wait_tracking_ready();
    axi_read(REG_CTRL);
    cycles(12);
    axi_read(REG_ERROR_STATUS);
    axi_read(REG_RETIRE_COUNT);
    axi_read(REG_STATUS);
    set_limit(4);
    clear_errors();

    // A tracking reset sets no error bit, after events of either kind
    for (int round = 0; round < 4; round++) begin
      if (round % 2 == 0) begin
        send_probe(free_tag(), round, PORT_ARITH);
      end else begin
        force_dispatch(1'b0, 4'b0011, '0, blank_request(0, 0), blank_request(0, 0),
                       blank_request(0, 0), blank_request(0, 0));
      end
      cycles(16);
      clear_errors();
      wait_idle();
      cycles(4 + round);
      pulse_tracking_reset(3 + round, 20 * round, 90 - 20 * round);
      wait_tracking_ready();
      cycles(12);
      axi_read(REG_ERROR_STATUS);
    end

    // First dispatch and writeback at edge 4 after the release
    for (int i = 0; i < 4; i++) begin
      request            = blank_request(8 * i, 8 * i + 40);
      request.delay_span = 8'd0;
      push_uop(request);
    end
    dispatch_on = 1'b0;
    @(posedge vclk);
    #(period_ns * 0.6);
    assert_tracking_reset();
    cycles(4);
    send_probe(free_tag(), 2, PORT_LOAD);
    dispatch_on = 1'b1;
    cycles(2);
    #(period_ns * 0.1);
    release_tracking_reset();
    wait_tracking_ready();
    cycles(2);
    expect_true(uop_dispatch_edge[0] == vrst_release_edge + 4,
                $sformatf("first dispatch at edge %0d, release edge %0d", uop_dispatch_edge[0], vrst_release_edge));
    expect_true(last_probe_edge == vrst_release_edge + 4,
                $sformatf("first writeback at edge %0d, release edge %0d", last_probe_edge, vrst_release_edge));
    wait_idle();
    cycles(12);
    axi_read(REG_ERROR_STATUS);
    clear_errors();

    // Tracking reset in mid-traffic, at several phases
    profile.fault_percent = 8;
    profile.max_length    = 24;
    profile.delay_span    = 8;
    profile.stale_percent = 50;
    profile.pause_max     = 3;
    poll_on = 1'b1;
    for (int round = 0; round < 4; round++) begin
      traffic_on = 1'b1;
      cycles(120 + random_below(60));
      pulse_tracking_reset(3 + round, 10 + 25 * round, 90 - 25 * round);
      wait_tracking_ready();
      cycles(60);
      traffic_on = 1'b0;
      wait_idle();
      cycles(14);
    end
    poll_on = 1'b0;
    wait_axi();

    // Tracking reset while a restart is due
    push_uop(fault_request(0, 64, 12, 1'b1));
    push_random(6);
    while (!restart_ready(head_tag)) begin
      @(posedge vclk);
    end
    cycles(random_below(6));
    pulse_tracking_reset(4, 50, 50);
    wait_tracking_ready();
    wait_idle();
    cycles(12);
    axi_read(REG_RETIRE_COUNT);
    axi_read(REG_FAULT_STATUS);

    // Configuration reset alone returns CTRL and ERROR_STATUS to reset values
    axi_write(REG_CTRL, 32'h2);
    send_probe(free_tag(), 0, PORT_ARITH);
    cycles(16);
    pulse_config_reset(7, 30, 70);
    op               = make_op(1'b0, REG_CTRL, '0, '0);
    op.address_delay = 4'd0;
    queue_read(op);
    wait_config_ready();
    wait_axi();
    expect_true(last_ar_edge == cfg_release_edge + 4,
                $sformatf("first read address at edge %0d, cfg release edge %0d", last_ar_edge, cfg_release_edge));
    cycles(12);
    axi_read(REG_ERROR_STATUS);
    queue_write(make_op(1'b1, REG_CTRL, 32'h4, 4'hF));
    pulse_config_reset(4, 80, 20);
    queue_write(make_op(1'b1, REG_CTRL, 32'h3, 4'hF));
    wait_config_ready();
    wait_axi();
    axi_read(REG_CTRL);
    set_limit(4);

    // Configuration reset in mid-traffic with transfers in progress
    poll_on = 1'b1;
    traffic_on = 1'b1;
    set_limit(1);
    cycles(40);
    op_in_flight();
    pulse_config_reset(9, 55, 45);
    wait_config_ready();
    cycles(40);
    axi_read(REG_CTRL);
    axi_read(REG_RETIRE_COUNT);

    // Counter clear followed by a reset of either domain
    axi_write(REG_COUNTER_CLEAR, 32'h1);
    cycles(60);
    pulse_config_reset(6, 15, 85);
    wait_config_ready();
    for (int i = 0; i < 4; i++) begin
      cycles(9);
      axi_read(REG_RETIRE_COUNT);
    end
    axi_write(REG_COUNTER_CLEAR, 32'h1);
    cycles(30);
    pulse_tracking_reset(4, 35, 65);
    wait_tracking_ready();
    for (int i = 0; i < 6; i++) begin
      cycles(5);
      axi_read(REG_RETIRE_COUNT);
    end

    // Both domains, overlapping either way
    pulse_overlap(1'b0);
    pulse_overlap(1'b1);
    traffic_on = 1'b0;
    wait_idle();
    cycles(16);
    axi_read(REG_ERROR_STATUS);
    axi_read(REG_RETIRE_COUNT);
  endtask

  task automatic op_in_flight();
    axi_op_t op;
    op                = make_op(1'b1, REG_CTRL, 32'h2, 4'hF);
    op.address_delay  = 4'd0;
    op.data_delay     = 4'd15;
    queue_write(op);
    op                = make_op(1'b0, REG_STATUS, '0, '0);
    op.response_delay = 4'd15;
    queue_read(op);
    cycles(6);
  endtask

  task automatic pulse_overlap(input bit tracking_first);
    @(posedge vclk);
    #(period_ns * 0.4);
    if (tracking_first) begin
      assert_tracking_reset();
    end else begin
      assert_config_reset();
    end
    cycles(3);
    #(period_ns * 0.2);
    if (tracking_first) begin
      assert_config_reset();
    end else begin
      assert_tracking_reset();
    end
    cycles(5);
    #(period_ns * 0.7);
    if (tracking_first) begin
      release_tracking_reset();
    end else begin
      release_config_reset();
    end
    cycles(4);
    #(period_ns * 0.1);
    if (tracking_first) begin
      release_config_reset();
    end else begin
      release_tracking_reset();
    end
    wait_tracking_ready();
    wait_config_ready();
    cycles(30);
  endtask

  task automatic test_backlog();
    uop_request_t request;
    cycle_limit = 7000;
    poll_on     = 1'b1;
    profile.delay_span = 2;

    // A backlog of 16 behind a slow head
    request      = blank_request(3, 9);
    request.slow = 1'b1;
    request.hold = 8'd30;
    push_uop(request);
    push_random(16);
    wait_idle();

    // Every entry in flight behind a slow head, then in rounds of every size
    for (int round = 0; round < 9; round++) begin
      request      = blank_request(random_below(500), 0);
      request.vl   = 10'(int'(request.vstart) + 1 + random_below(8));
      request.slow = 1'b1;
      request.hold = 8'(40 + random_below(40));
      push_uop(request);
      push_random((round == 0) ? 160 : 4 + random_below(124));
      wait_idle();
    end

    // Backlog under a lower RETIRE_LIMIT
    set_limit(2);
    push_uop(request);
    push_random(40);
    wait_idle();
    set_limit(3);
    push_uop(request);
    push_random(40);
    wait_idle();
    set_limit(4);
    expect_true(drain_cycles >= 40, $sformatf("backlog drained in only %0d measured cycles", drain_cycles));
  endtask

  // Stale rows against writebacks to other tags
  // A tag faults at index 63 of one lane in a writeback that also completes
  // the rest of that lane, so a lane that clears any other bit of it never
  // completes the window. Every other lane but the held one completes, and
  // the held lane's rows still hold the fill's ones. Writebacks to a tag in
  // the same group of 16 and to one with the same low four bits reach every
  // port of the held lane first, so that an entry select that matches on one
  // tag field alone marks the stale rows written.
  task automatic stale_row_case(input int number);
    writeback_item_t item;
    logic [511:0]    elements;
    logic [511:0]    held;
    logic [63:0]     mask;
    int              tag;
    int              dispatch_edge;
    int              fault_lane;
    int              held_lane;
    int              point;
    int              queue;
    int              position;
    bit              store;
    fault_lane = number % LANES;
    store      = (number / LANES) % 2 == 1;
    held_lane  = (fault_lane + 1 + (number / 16) % 7) % LANES;
    point      = 8 * 63 + fault_lane;
    dispatch_one(manual_request(0, point + 1, 2000 + number), tag, dispatch_edge);

    mask = lane_active(0, point + 1, fault_lane) & ~(64'(1) << 63);
    send_writeback(tag, fault_lane, store ? PORT_STORE : PORT_LOAD, mask, 1'b1, 63, dispatch_edge + 3,
                   queue, position);

    elements = element_range(0, point);
    held     = '0;
    for (int j = 0; j < LANE_ELEMENTS; j++) begin
      elements[8 * j + fault_lane] = 1'b0;
      held[8 * j + held_lane]      = elements[8 * j + held_lane];
      elements[8 * j + held_lane]  = 1'b0;
    end
    send_elements(tag, number % PORTS, elements, dispatch_edge + 3);

    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 2; k++) begin
        item          = '0;
        item.tag      = 7'((k == 0) ? tag ^ 1 : (tag + 16) % ENTRIES);
        item.mask     = '1;
        item.probe    = 1'b1;
        item.earliest = dispatch_edge + 4 + k;
        push_item(held_lane * PORTS + p, item);
      end
    end

    send_elements(tag, (number + 1) % PORTS, held, dispatch_edge + 24);
    wait_resolved(2000 + number);
    expect_true(case_point == point, $sformatf("stale row case %0d restarted at %0d, not %0d",
                                               number, case_point, point));
    push_uop(blank_request(0, 0));
  endtask

  task automatic test_reuse();
    uop_request_t request;
    int           number;
    cycle_limit = 15000;
    poll_on     = 1'b1;
    profile.stale_percent = 40;
    profile.pause_max     = 2;

    // Every row of every status memory filled with ones
    for (int port = 0; port < PORTS; port++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        request            = blank_request(0, 512);
        request.one_port   = 1'b1;
        request.port       = 2'(port);
        request.chunk_max  = 2'd0;
        request.delay_span = 8'd1;
        push_uop(request);
      end
      wait_idle();
    end

    // Every tag over stale rows, with writebacks to other tags
    replay_none = 1'b1;
    for (int i = 0; i < ENTRIES; i++) begin
      stale_row_case(i);
    end
    wait_idle();
    wait_axi();
    cycles(16);
    clear_errors();
    replay_none = 1'b0;

    // The same tags again, faulting high, with one lane completing last so
    // that its old rows alone could make the window look complete
    for (int i = 0; i < 64; i++) begin
      request = fault_request(0, 512, 64 + random_below(448), chance(50));
      request.faults_first = 1'b1;
      request.delay_span   = 8'd4;
      request.chunk_max    = 2'd3;
      request.late         = 1'b1;
      request.late_lane    = 3'(random_below(LANES));
      request.case_number  = 16'(i + 1);
      push_uop(request);
      while (case_resolved != i + 1) begin
        @(posedge vclk);
      end
    end
    wait_idle();

    // Tags dispatched again in the cycle after they retire
    request      = blank_request(0, 4);
    request.slow = 1'b1;
    request.hold = 8'd50;
    push_uop(request);
    profile.max_length = 64;
    push_random(200);
    wait_idle();

    // Removed tags dispatched again at once with new status
    profile.fault_percent        = 25;
    profile.max_length           = 80;
    profile.delay_span           = 6;
    profile.pause_max            = 0;
    profile.replay_fault_percent = 20;
    traffic_on = 1'b1;
    cycles(600);
    traffic_on = 1'b0;
    wait_idle();

    // Removed tags retired again, then written back in each lane alone
    poll_on              = 1'b0;
    replay_none          = 1'b1;
    profile.burst_spread = 0;
    cycles(16);
    clear_errors();
    number = 62000;
    for (int lane = 0; lane < LANES; lane++) begin
      removed_tag_sweep(lane, number);
    end
    replay_none = 1'b0;
  endtask

  // Every tag removed by a restart of the full block, dispatched again and
  // retired one at a time, then written back in the given lane in the cycle
  // after its retire_valid. The lane judges that writeback at the edge at
  // which the entry retires, the last edge at which a removed mark left over
  // from before the dispatch could still hide the error. ERROR_STATUS is the
  // OR of all lanes, so every writeback gets its own read and clear.
  task automatic removed_tag_sweep(input int lane, inout int number);
    axi_op_t op;
    int      first;
    int      tag;
    int      element;
    int      retire_edge;
    int      probe_edge;
    int      read_edge;
    int      planned;
    int      latency;
    int      send_edges [$];

    // Full block behind a head that faults at element 0
    number++;
    push_uop(manual_request(0, 1, number));
    for (int i = 1; i < ENTRIES; i++) begin
      push_uop(blank_request(0, 0));
    end
    while (dispatch_queue.size() != 0) begin
      @(posedge vclk);
    end
    first = head_tag;
    expect_true(valid_count == ENTRIES, $sformatf("%0d tags valid before the fault at head %0d, not %0d",
                                                  valid_count, first, ENTRIES));
    send_fault(first, 0, lane % 2 == 1, edge_count + 1);
    wait_resolved(number);
    expect_true(case_point == 0, $sformatf("full block at head %0d restarted at %0d, not 0", first, case_point));

    // Every tag dispatched again, completed by one element in the next lane
    element = (lane + 1) % LANES;
    for (int i = 0; i < ENTRIES; i++) begin
      push_uop(manual_request(element, element + 1, number + 1 + i));
    end
    while (dispatch_queue.size() != 0) begin
      @(posedge vclk);
    end

    // Retires spaced by the read of the previous writeback
    // A writeback on a cfg_clk edge is read six edges later, and one between
    // cfg_clk edges seven, with the response taken at once so that the next
    // read can start six edges later. Each completion is sent two retires
    // ahead, at the latency of the last retire, so that the next writeback
    // lands on the edge of the read and clear before it.
    send_edges.delete();
    send_edges.push_back(edge_count + 1);
    send_elements(first, 0, element_range(element, element + 1), send_edges[0]);
    read_edge = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      tag = (first + i) % ENTRIES;
      wait_resolved(number + 1 + i);
      retire_edge = current_edge;
      latency     = retire_edge - send_edges.pop_front();
      if (i > 0) begin
        expect_true(last_probe_edge == probe_edge,
                    $sformatf("writeback to tag %0d in lane %0d presented at edge %0d, planned for %0d",
                              (tag + ENTRIES - 1) % ENTRIES, lane, last_probe_edge, probe_edge));
      end
      expect_true(retire_edge + 1 >= read_edge,
                  $sformatf("tag %0d retired in cycle %0d, before the read at edge %0d", tag, retire_edge, read_edge));

      probe_edge = retire_edge + 1;
      read_edge  = probe_edge + ((probe_edge % 2 == 0) ? 6 : 7);
      send_probe(tag, lane, (tag + lane) % PORTS, probe_edge);
      op                = make_op(1'b0, REG_ERROR_STATUS, '0, '0);
      op.exact          = 1'b1;
      op.expect_value   = 32'h4;
      op.expect_mask    = 32'h7;
      op.at_edge        = read_edge;
      op.response_delay = 4'd0;
      queue_read(op);
      axi_write_at(REG_ERROR_STATUS, 32'h4, read_edge);

      if (i == 0) begin
        send_edges.push_back(maximum(edge_count + 1, read_edge - 1 - latency));
        send_elements((tag + 1) % ENTRIES, 1, element_range(element, element + 1), send_edges[0]);
      end
      if (i + 2 < ENTRIES) begin
        planned = send_edges[0] + latency + 1;
        send_edges.push_back(planned + ((planned % 2 == 0) ? 6 : 7) - 1 - latency);
        send_elements((tag + 2) % ENTRIES, (i + 2) % PORTS, element_range(element, element + 1), send_edges[1]);
      end
    end

    while (edge_count < read_edge) begin
      @(posedge vclk);
    end
    expect_true(last_probe_edge == probe_edge,
                $sformatf("writeback to tag %0d in lane %0d presented at edge %0d, planned for %0d",
                          tag, lane, last_probe_edge, probe_edge));
    wait_axi();
    number += ENTRIES;
  endtask

  // Probes queued back to back, each read alone a spacing of edges after
  // its event and cleared at the edge of the read. Events fall on cfg_clk
  // edges, where the bit must be readable six edges later. A spacing of six
  // needs the read response taken at once, or the next read misses its edge.
  task automatic queue_probes(input int count, input int tags [$], input int lanes [$], input int bit_index,
                              inout int start, input int port = -1, input int spacing = 8);
    logic [31:0] status_bit;
    axi_op_t     op;
    status_bit = 32'(1) << bit_index;
    start      = maximum(start, next_config_edge() + 8);
    for (int i = 0; i < count; i++) begin
      send_probe(tags[i], lanes[i], (port < 0) ? i % PORTS : port, start, bit_index == TAG_ERROR);
      if (spacing < 8) begin
        op                = make_op(1'b0, REG_ERROR_STATUS, '0, '0);
        op.exact          = 1'b1;
        op.expect_value   = status_bit;
        op.expect_mask    = status_bit;
        op.at_edge        = start + spacing;
        op.response_delay = 4'd0;
        queue_read(op);
      end else begin
        axi_read_expect(REG_ERROR_STATUS, status_bit, status_bit, start + spacing);
      end
      axi_write_at(REG_ERROR_STATUS, status_bit, start + spacing);
      start = start + spacing;
    end
  endtask

  task automatic probe_sweep(input int count, input int tags [$], input int lanes [$],
                             input int bit_index = WRITEBACK_ERROR);
    int start;
    wait_axi();
    start = 0;
    queue_probes(count, tags, lanes, bit_index, start);
    cycles(8 * count);
    wait_axi();
    cycles(16);
    clear_errors();
  endtask

  // Group behind a head that the test completes
  task automatic push_group(input int width, input int number);
    push_uop(manual_request(0, 1, number));
    for (int k = 1; k < width; k++) begin
      push_uop(blank_request(0, 0));
    end
  endtask

  // Groups of one width over the given laps of tags
  // Each group must retire in one cycle with the next group's head still
  // pending behind it. Tags from the given position of their group on are
  // kept in group_tags for probes.
  task automatic retire_groups(input int width, input int laps, input int from_position, inout int number);
    int widths [$];
    int heads  [$];
    int tag;
    int left;
    int seen;
    tag  = next_tag();
    left = laps * ENTRIES;
    while (left > 0) begin
      widths.push_back(minimum(width, left));
      heads.push_back(tag);
      tag  = (tag + widths[widths.size() - 1]) % ENTRIES;
      left = left - widths[widths.size() - 1];
    end

    push_group(widths[0], number + 1);
    for (int g = 0; g < widths.size(); g++) begin
      if (g + 1 < widths.size()) begin
        push_group(widths[g + 1], number + g + 2);
      end
      while (dispatch_queue.size() != 0) begin
        @(posedge vclk);
      end
      if (g == 0) begin
        cycles(6);
      end
      seen = retire_width_seen[widths[g]];
      send_elements(heads[g], g % PORTS, element_range(0, 1), edge_count + 1);
      wait_resolved(number + g + 1);
      expect_true(retire_width_seen[widths[g]] == seen + 1,
                  $sformatf("group of %0d at tag %0d not retired in one cycle", widths[g], heads[g]));
      for (int k = from_position; k < widths[g]; k++) begin
        group_tags.push_back((heads[g] + k) % ENTRIES);
      end
    end
    number += widths.size();
  endtask

  task automatic test_entries();
    uop_request_t request;
    int           tags  [$];
    int           lanes [$];
    int           first;
    int           base;
    int           low;
    int           high;
    int           prep;
    int           lane;
    int           next_lane;
    int           swept;
    int           number;
    int           start;
    int           seen;
    bit           store;
    cycle_limit = 45000;
    profile.delay_span = 1;

    // Retire groups with pending followers
    // A lane that retires too many entries hangs the followers, and one that
    // retires too few drops no writeback to the retired tags.
    for (int width = 1; width <= 4; width++) begin
      request      = blank_request(0, 3);
      request.slow = 1'b1;
      request.hold = 8'd16;
      first        = next_tag();
      seen         = retire_width_seen[width];
      push_uop(request);
      for (int i = 1; i < 12; i++) begin
        request = blank_request(8 + 3 * i, 11 + 3 * i);
        if (i >= width) begin
          request.slow = 1'b1;
          request.hold = 8'(40 + i);
        end
        push_uop(request);
      end
      wait_idle();
      expect_true(retire_width_seen[width] > seen, $sformatf("no retire of %0d uops at once", width));
      tags.delete();
      lanes.delete();
      for (int position = 0; position < width; position++) begin
        for (int l = 0; l < LANES; l++) begin
          tags.push_back((first + position) % ENTRIES);
          lanes.push_back(l);
        end
      end
      probe_sweep(tags.size(), tags, lanes);
    end

    // First fault and stale rows of every entry, one lane per uop
    // Each uop reports a fault above the low index first, which the low one
    // must replace, and a higher one after it, which must be ignored. It also
    // faults one index higher in the next lane, so that the next uop's first
    // report there is not below the index the entry holds. Its window holds
    // an element that the uop before completed on the same row, and it is
    // written back only after a restart could be decided. The low index
    // steps with the tag, so that in every lane the window starts and ends
    // at every index below 62.
    replay_none = 1'b1;
    start       = 0;
    number      = 0;
    for (int t = 0; t < ENTRIES; t++) begin
      base = minimum(7 * ((t / 8) % 9), 55);
      for (int k = 0; k < LANES; k++) begin
        lane      = (k + t) % LANES;
        next_lane = (lane + 1) % LANES;
        low       = base + k;
        prep      = low + 1;
        high      = low + 1 + random_below(63 - low);
        store     = chance(50);
        request   = fault_request((k == 0) ? 8 * low + lane : 8 * (low - 1) + lane,
                                  maximum(8 * high + lane, 8 * prep + next_lane) + 1, 8 * low + lane, store);
        request.fault_count      = 3'd4;
        request.fault_group[0]   = 2'd1;
        request.fault_element[1] = 9'(8 * high + lane);
        request.fault_store[1]   = !store;
        request.fault_group[1]   = 2'd2;
        request.fault_element[2] = 9'(8 * prep + next_lane);
        request.fault_store[2]   = chance(50);
        request.fault_group[2]   = 2'd0;
        request.fault_element[3] = 9'(8 * (low + 1 + random_below(high - low)) + lane);
        request.fault_store[3]   = chance(50);
        request.fault_group[3]   = 2'd0;
        request.faults_first     = k == 0;
        request.late             = k != 0;
        request.late_lane        = 3'(lane);
        request.late_by          = 8'd14;
        request.delay_span       = 8'd0;
        request.chunk_max        = 2'd0;
        request.one_port         = 1'b1;
        request.port             = 2'(t % PORTS);
        number++;
        request.case_number      = 16'(number);
        push_uop(request);
        wait_resolved(number);
        expect_true(case_point == 8 * low + lane,
                    $sformatf("fault sweep at lane %0d gave R %0d, not %0d", lane, case_point, 8 * low + lane));
      end
      // Retire the tag and probe it in every lane during the next tag
      swept = head_tag;
      push_uop(blank_request(0, 0));
      tags.delete();
      lanes.delete();
      for (int l = 0; l < LANES; l++) begin
        tags.push_back(swept);
        lanes.push_back(l);
      end
      start = maximum(start, next_config_edge() + 16);
      queue_probes(LANES, tags, lanes, WRITEBACK_ERROR, start, (t + 2) % PORTS);
    end
    wait_idle();
    wait_axi();
    cycles(16);
    clear_errors();
    replay_none = 1'b0;

    // Retire groups at every head position
    // Four laps of four-uop groups, each started one tag later, retire every
    // tag once at each position of a group. After each lap the third and
    // fourth uop of every group are written back in every lane, so every tag
    // is probed after it retired third and after it retired fourth. Groups
    // of three then start at every tag, in one stream of three laps.
    for (int shift = 0; shift < 4; shift++) begin
      if (shift != 0) begin
        push_uop(blank_request(0, 0));
        wait_idle();
      end
      group_tags.delete();
      retire_groups(4, 1, 2, number);
      wait_idle();
      wait_axi();
      start = 0;
      for (int i = 0; i < group_tags.size(); i++) begin
        tags.delete();
        lanes.delete();
        for (int l = 0; l < LANES; l++) begin
          tags.push_back(group_tags[i]);
          lanes.push_back(l);
        end
        queue_probes(LANES, tags, lanes, WRITEBACK_ERROR, start, -1, 6);
        while (edge_count < start - 6 * LANES) begin
          @(posedge vclk);
        end
      end
      while (edge_count < start) begin
        @(posedge vclk);
      end
      wait_axi();
      cycles(16);
      clear_errors();
    end
    retire_groups(3, 3, 3, number);
    wait_idle();

    // Writebacks in the cycle after retire
    retired_writebacks();
  endtask

  task automatic test_random();
    int action;
    int tag;
    cycle_limit = 12000;
    poll_on     = 1'b1;
    profile.min_length           = 1;
    profile.max_length           = 2 + random_below(60);
    profile.long_percent         = random_below(10);
    profile.empty_percent        = random_below(10);
    profile.fault_percent        = 2 + random_below(10);
    profile.max_faults           = 1 + random_below(4);
    profile.delay_min            = random_below(3);
    profile.delay_span           = random_below(16);
    profile.slow_percent         = random_below(6);
    profile.slow_hold            = 10 + random_below(40);
    profile.chunk_max            = random_below(4);
    profile.one_port_percent     = random_below(50);
    profile.hole_percent         = random_below(30);
    profile.burst                = 1 + random_below(4);
    profile.burst_spread         = random_below(profile.burst);
    profile.stale_percent        = random_below(100);
    profile.pause_max            = random_below(8);
    profile.replay_fault_percent = random_below(20);
    traffic_on = 1'b1;
    for (int step = 0; step < 16; step++) begin
      cycles(100 + random_below(150));
      action = random_below(9);
      case (action)
        0: begin
          set_limit(random_below(8));
          cycles(20 + random_below(30));
          set_limit(4);
        end
        1: axi_write(REG_COUNTER_CLEAR, 32'h1);
        2: clear_errors();
        3: begin
          tag = free_tag();
          if (tag >= 0) begin
            send_probe(tag, random_below(LANES), random_below(PORTS));
          end
        end
        4: pulse_tracking_reset(3 + random_below(6), random_below(100), random_below(100));
        5: pulse_config_reset(2 + random_below(8), random_below(100), random_below(100));
        6: force_dispatch(1'b0, 4'b0011, '0, blank_request(0, 0), blank_request(0, 8),
                          blank_request(0, 0), blank_request(0, 0));
        7: begin
          traffic_on = 1'b0;
          cycles(random_below(80));
          traffic_on = 1'b1;
        end
        default: profile.fault_percent = random_below(20);
      endcase
    end
    traffic_on = 1'b0;
    wait_idle();
    cycles(16);
    axi_read(REG_ERROR_STATUS);
    axi_read(REG_RETIRE_COUNT);
    axi_read(REG_RESTART_COUNT);
  endtask

  // A writeback to a tag that is no longer valid, at a given edge, and a
  // read of ERROR_STATUS that must show WRITEBACK_ERROR alone
  task automatic stale_writeback(input int tag, input int lane, input int port, input logic [63:0] mask,
                                 input bit fault, input int at_edge, input int read_edge);
    writeback_item_t item;
    item          = '0;
    item.tag      = 7'(tag);
    item.mask     = mask;
    item.fault    = fault;
    item.index    = 6'(random_below(LANE_ELEMENTS));
    item.probe    = 1'b1;
    item.earliest = at_edge;
    push_item(lane * PORTS + port, item);
    axi_read_expect(REG_ERROR_STATUS, 32'h4, 32'h7, read_edge);
    axi_write_at(REG_ERROR_STATUS, 32'h4, read_edge);
    while (edge_count < at_edge) begin
      @(posedge vclk);
    end
    expect_true(last_probe_edge == at_edge,
                $sformatf("writeback to tag %0d in lane %0d port %0d presented at edge %0d, planned for %0d",
                          tag, lane, port, last_probe_edge, at_edge));
    wait_axi();
  endtask

  function automatic int read_edge_after(input int event_edge);
    int edge_number;
    edge_number = event_edge + ERROR_SEEN + 1;
    return (edge_number % 2 == 0) ? edge_number : edge_number + 1;
  endfunction

  task automatic retired_writebacks();
    uop_request_t request;
    logic [63:0]  mask;
    int           tag;
    int           dispatch_edge;
    int           retire_edge;
    int           number;
    int           head;

    // Tag 2 alone in the block, then a load writeback to it at edge r + 1
    for (int i = (ENTRIES + 2 - next_tag()) % ENTRIES; i > 0; i--) begin
      push_uop(blank_request(0, 0));
    end
    wait_idle();
    number = 60000;
    dispatch_one(manual_request(0, 1, number), tag, dispatch_edge);
    send_elements(tag, PORT_ARITH, element_range(0, 1), dispatch_edge + 3);
    wait_resolved(number);
    expect_true(tag == 2, $sformatf("first case on tag %0d, not 2", tag));
    retire_edge = current_edge;
    stale_writeback(tag, 3, PORT_LOAD, 64'h1, 1'b0, retire_edge + 1, read_edge_after(retire_edge + 1));

    // Every port and lane at edge r + 1, masks of one element, a random
    // element and every element, and memory writebacks with a fault report
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        number++;
        request = manual_request(0, 8 * (1 + lane), number);
        dispatch_one(request, tag, dispatch_edge);
        send_elements(tag, (port + lane) % PORTS, element_range(0, 8 * (1 + lane)), dispatch_edge + 3);
        wait_resolved(number);
        case (lane % 3)
          0:       mask = 64'h1;
          1:       mask = 64'(1) << random_below(LANE_ELEMENTS);
          default: mask = '1;
        endcase
        retire_edge = current_edge;
        stale_writeback(tag, lane, port, mask, port != PORT_ARITH && lane % 2 == 1, retire_edge + 1,
                        read_edge_after(retire_edge + 1));
      end
    end

    // Tags in slots 1 to 3 of a group retired in one cycle
    for (int slot = 1; slot < 4; slot++) begin
      number++;
      head = next_tag();
      push_group(4, number);
      while (dispatch_queue.size() != 0) begin
        @(posedge vclk);
      end
      send_elements(head, PORT_ARITH, element_range(0, 1), maximum(uop_dispatch_edge[head] + 3, edge_count + 1));
      wait_resolved(number);
      retire_edge = current_edge;
      stale_writeback((head + slot) % ENTRIES, (3 * slot) % LANES, slot % PORTS, 64'(1) << slot, 1'b0,
                      retire_edge + 1, read_edge_after(retire_edge + 1));
    end

    // Edge r + 2 on every port
    for (int port = 0; port < PORTS; port++) begin
      number++;
      dispatch_one(manual_request(0, 1, number), tag, dispatch_edge);
      send_elements(tag, PORT_ARITH, element_range(0, 1), dispatch_edge + 3);
      wait_resolved(number);
      retire_edge = current_edge;
      stale_writeback(tag, 5, port, 64'h1, 1'b0, retire_edge + 2, read_edge_after(retire_edge + 2));
    end
    wait_idle();
    cycles(16);
    axi_read(REG_ERROR_STATUS);
  endtask

  // Dispatch and writebacks offered in every cycle of a tracking reset
  // asserted at several phases of cycle a, the first with a = 20
  task automatic reset_ready_cases();
    int tag;
    int dispatch_edge;
    int reset_edge;
    ready_checks_on   = 1'b1;
    restart_checks_on = 1'b1;
    for (int round = 0; round < 8; round++) begin
      traffic_on = 1'b0;
      dispatch_one(manual_request(0, 512, round + 1), tag, dispatch_edge);
      traffic_on = 1'b1;
      reset_edge = (round == 0) ? 20 : edge_count + 8 + random_below(24);
      if (edge_count >= reset_edge - 1) begin
        fail($sformatf("testbench at edge %0d, past the reset planned for cycle %0d", edge_count, reset_edge));
        return;
      end
      reset_offer_tag  = tag;
      reset_offer_edge = reset_edge;
      while (edge_count < reset_edge - 1) begin
        @(posedge vclk);
      end
      #(period_ns * real'(10 + 25 * (round % 4)) / 100.0);
      assert_tracking_reset();
      repeat (2 + round) @(posedge vclk);
      #(period_ns * real'(random_below(90) + 5) / 100.0);
      release_tracking_reset();
      wait_tracking_ready();
      reset_offer_edge = NEVER;
      cycles(4 + random_below(12));
    end
    traffic_on = 1'b0;
    wait_idle();
    cycles(12);
    axi_read(REG_ERROR_STATUS);
  endtask

  // A restart due in cycle a + offset, for a tracking reset asserted in
  // cycle a. Each is timed first by the same restart without a reset.
  task automatic reset_restart_cases();
    int tag;
    int dispatch_edge;
    int point;
    int latency;
    int due;
    int reset_edge;
    int number;
    restart_checks_on = 1'b1;
    replay_none       = 1'b1;
    number            = 60000;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 0; offset < 5; offset++) begin
        point = 8 * (1 + (5 * lane + 3 * offset) % 60) + lane;

        // Restart cycle without a reset
        number++;
        dispatch_one(manual_request(0, 512, number), tag, dispatch_edge);
        send_elements(tag, PORT_ARITH, element_range(0, point), dispatch_edge + 3);
        send_fault(tag, point, 1'b0, dispatch_edge + 3);
        wait_resolved(number);
        expect_true(case_point == point, $sformatf("restart at R %0d, not %0d", case_point, point));
        latency = last_restart_edge - (dispatch_edge + 3);
        cycles(2);

        // The same restart with vrst_n falling offset cycles before it
        number++;
        dispatch_one(manual_request(0, 512, number), tag, dispatch_edge);
        send_elements(tag, PORT_ARITH, element_range(0, point), dispatch_edge + 3);
        send_fault(tag, point, 1'b0, dispatch_edge + 3);
        due        = dispatch_edge + 3 + latency;
        reset_edge = due - offset;
        if (edge_count >= reset_edge - 1) begin
          fail($sformatf("testbench at edge %0d, past the reset planned for cycle %0d", edge_count, reset_edge));
          return;
        end
        planned_reset_edge = reset_edge;
        restart_due_edge   = (offset <= 2) ? due : NEVER;
        while (edge_count < reset_edge - 1) begin
          @(posedge vclk);
        end
        #(period_ns * (((lane + offset) % 2 == 0) ? 0.2 : 0.7));
        assert_tracking_reset();
        repeat (3) @(posedge vclk);
        #(period_ns * 0.4);
        release_tracking_reset();
        wait_tracking_ready();
        restart_due_edge   = NEVER;
        planned_reset_edge = NEVER;
        cycles(2);
      end
    end
    wait_idle();
    cycles(12);
    axi_read(REG_ERROR_STATUS);
  endtask

  task automatic run_test();
    case (test_name)
      "smoke":     test_smoke();
      "workload":  test_workload();
      "faults":    test_faults();
      "cases":     test_cases();
      "contracts": test_contracts();
      "resets":    test_resets();
      "axi":       test_axi();
      "backlog":   test_backlog();
      "reuse":     test_reuse();
      "random":    test_random();
      "entries":   test_entries();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================
  initial begin
    for (int tag = 0; tag < ENTRIES; tag++) begin
      tag_state[tag]   = TAG_FREE;
      uop_number[tag]  = 0;
      uop_request[tag] = '0;
      uop_point[tag]   = NO_FAULT;
    end
    for (int i = 0; i < 64; i++) begin
      retire_history[i]  = 0;
      restart_history[i] = 0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      item_head[q] = 0;
      item_tail[q] = 0;
    end
    for (int w = 0; w < 5; w++) begin
      retire_width_seen[w] = 0;
    end
    for (int b = 0; b < 3; b++) begin
      error_last_event[b]  = NEVER;
      error_first_after[b] = NEVER;
      error_unsure[b]      = 1'b0;
      error_events[b]      = 0;
    end
    profile = quiet_profile();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    load_cases();
    power_on_reset();
    run_test();
    finish_run();
  end

endmodule

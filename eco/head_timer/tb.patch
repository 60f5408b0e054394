diff -ruN a/tb/vrob_tb.sv b/tb/vrob_tb.sv
--- a/tb/vrob_tb.sv
+++ b/tb/vrob_tb.sv
@@ -297,6 +297,30 @@
   int restart_event_edge   [$];
   int restart_event_value  [$];
 
+  // Head timer as the specification describes it, judged two cycles late
+  // because a cycle counts only if no restart follows within two cycles
+  localparam int TIMER_HISTORY = 8;
+
+  int           control_view          = 4;
+  int           control_next_edge     [$];
+  int           control_next_value    [$];
+  int           uop_seen_edge         [ENTRIES];
+  int           uop_retire_edge       [ENTRIES];
+  bit           timer_seen            [TIMER_HISTORY];
+  bit           timer_retire          [TIMER_HISTORY];
+  bit           timer_restart         [TIMER_HISTORY];
+  int           timer_control         [TIMER_HISTORY];
+  reset_phase_t timer_phase           [TIMER_HISTORY];
+  int           timer_count           = 0;
+  bit           timer_expired         = 1'b0;
+  int           timeout_events        = 0;
+  int           timeout_event_edge    = NEVER;
+  int           timeout_loading_edge  = NEVER;
+  bit           timeout_loading_loose = 1'b0;
+  int           timeout_clear_edge    = NEVER;
+  bit           timeout_bit           = 1'b0;
+  bit           timeout_unsure        = 1'b0;
+
   // Retire limit
   int control_value     = 4;
   int limit_now         = 4;
@@ -443,8 +467,8 @@
     for (int i = 0; i < REGISTER_LIMIT; i++) begin
       register_row[i] = '1;
     end
-    $readmemh("tests/cases/elements.hex", element_case);
-    $readmemh("tests/cases/registers.hex", register_row);
+    $readmemh("build/eco/head_timer/tests/cases/elements.hex", element_case);
+    $readmemh("build/eco/head_timer/tests/cases/registers.hex", register_row);
     case_count = 0;
     while (case_count < CASE_LIMIT && int'(element_case[case_count][1215:1188]) == case_count
            && (case_count == 0 || element_case[case_count] != '0)) begin
@@ -456,6 +480,9 @@
     end
     if (case_count < 20 || register_count < 8) begin
       fail($sformatf("case files incomplete: %0d element cases, %0d registers", case_count, register_count));
+    end else if (register_row[register_index(REG_ID)][79:72] != VERSION) begin
+      fail($sformatf("case files give ID.VERSION %0d, the testbench expects %0d",
+                     register_row[register_index(REG_ID)][79:72], VERSION));
     end
   endtask
 
@@ -717,6 +744,90 @@
   endfunction
 
   // ==========================================================================
+  // Head timer
+  // ==========================================================================
+  task automatic control_change(input int value, input int change_edge);
+    control_next_edge.push_back(change_edge);
+    control_next_value.push_back(value);
+  endtask
+
+  // Events close to a reset may be lost, so they are not judged.
+  function automatic bit timer_near_reset(input int c);
+    bit config_near;
+    bit track_near;
+    config_near = c >= config_assert_edge - 2 && (cfg_release_edge < config_assert_edge || c <= cfg_release_edge + 8);
+    track_near  = c >= vrst_first_edge - 3 && (vrst_release_edge < vrst_first_edge || c <= vrst_release_edge + 6);
+    return config_near || track_near;
+  endfunction
+
+  task automatic timeout_event(input int c);
+    timeout_events++;
+    timeout_event_edge    = c;
+    timeout_loading_edge  = load_edge(c);
+    timeout_loading_loose = timer_near_reset(c);
+  endtask
+
+  task automatic timer_judge(input int c);
+    int  slot;
+    int  head_timeout;
+    bit  counted;
+    slot         = c % TIMER_HISTORY;
+    head_timeout = (timer_control[slot] >> 4) & 15;
+    counted      = timer_seen[slot] && !timer_retire[slot] && !timer_restart[slot]
+                   && !timer_restart[(c + 1) % TIMER_HISTORY] && !timer_restart[(c + 2) % TIMER_HISTORY]
+                   && (timer_control[slot] & 7) != 0 && head_timeout != 0 && timer_phase[slot] != PHASE_IN_RESET;
+    if (!counted) begin
+      timer_count   = 0;
+      timer_expired = 1'b0;
+    end else if (!timer_expired) begin
+      if (timer_count + 1 >= timeout_limit(head_timeout)) begin
+        timer_expired = 1'b1;
+        timeout_event(c);
+      end else begin
+        timer_count++;
+      end
+    end
+  endtask
+
+  // ERROR_STATUS.HEAD_TIMEOUT after cfg_clk edge e. An event loads the bit
+  // and wins over a clearing write at the same edge.
+  task automatic timeout_edge(input int e);
+    if (timeout_loading_edge == e) begin
+      if (timeout_loading_loose) begin
+        timeout_unsure = 1'b1;
+      end else begin
+        timeout_bit = 1'b1;
+      end
+    end else if (timeout_clear_edge == e) begin
+      timeout_bit    = 1'b0;
+      timeout_unsure = 1'b0;
+    end
+    if (e > config_assert_edge && (cfg_release_edge < config_assert_edge || e < cfg_release_edge + 4)) begin
+      timeout_bit = 1'b0;
+    end
+  endtask
+
+  task automatic timer_step(input int t);
+    int slot;
+    while (control_next_edge.size() > 0 && control_next_edge[0] + TIMER_VIEW <= t) begin
+      control_view = control_next_value.pop_front();
+      void'(control_next_edge.pop_front());
+    end
+    slot = t % TIMER_HISTORY;
+    timer_seen[slot]    = valid_count > 0 && uop_seen_edge[head_tag] + 3 <= t;
+    timer_retire[slot]  = retire_valid[0] === 1'b1;
+    timer_restart[slot] = restart_valid === 1'b1;
+    timer_control[slot] = control_view;
+    timer_phase[slot]   = track_phase(t);
+    if (t >= 2) begin
+      timer_judge(t - 2);
+    end
+    if (t % 2 == 0) begin
+      timeout_edge(t - 2);
+    end
+  endtask
+
+  // ==========================================================================
   // Resets
   // ==========================================================================
   function automatic reset_phase_t track_phase(input int t);
@@ -792,6 +903,7 @@
     slave_read         = 1'b0;
     control_value      = 4;
     limit_change(4, cfg_first_edge + 2);
+    control_change(4, config_assert_edge);
   endtask
 
   task automatic release_config_reset();
@@ -973,6 +1085,7 @@
       empty_change_edge = t;
     end
     start_uop(tag, request, t);
+    uop_seen_edge[tag] = t;
     valid_count++;
     accepted_tag  = tag;
     accepted_edge = t;
@@ -1413,7 +1526,8 @@
         end
       end
       older_complete_edge = maximum(older_complete_edge, uop_complete_edge[tag]);
-      tag_state[tag] = TAG_RETIRED;
+      tag_state[tag]       = TAG_RETIRED;
+      uop_retire_edge[tag] = t;
       head_tag = (head_tag + 1) % ENTRIES;
       valid_count--;
       retire_total++;
@@ -1590,6 +1704,8 @@
           value[b] = expected == 1;
           mask[b]  = expected != -1;
         end
+        value[HEAD_TIMEOUT] = timeout_bit;
+        mask[HEAD_TIMEOUT]  = !timeout_unsure;
       end
       REG_COUNTER_CLEAR: begin
         mask = register_row[row][63:32];
@@ -1658,8 +1774,9 @@
     case (slave_address)
       REG_CTRL: begin
         if (slave_strobe[0]) begin
-          control_value = int'(slave_data[2:0]);
-          limit_change(control_value, w);
+          control_value = int'(slave_data & CTRL_FIELDS);
+          limit_change(int'(slave_data[2:0]), w);
+          control_change(control_value, w);
         end
       end
       REG_ERROR_STATUS: begin
@@ -1668,6 +1785,9 @@
             error_clear(b, w);
           end
         end
+        if (slave_strobe[0] && slave_data[HEAD_TIMEOUT]) begin
+          timeout_clear_edge = w;
+        end
       end
       REG_COUNTER_CLEAR: begin
         if (slave_data[0]) begin
@@ -2015,6 +2135,7 @@
     normal      = phase == PHASE_NORMAL;
     count       = 0;
     retired_now = 0;
+    timer_step(t);
 
     check_planned_restart(t);
     if (phase == PHASE_ASSERTING) begin
@@ -2190,7 +2311,7 @@
   endtask
 
   task automatic clear_errors();
-    axi_write(REG_ERROR_STATUS, 32'h7);
+    axi_write(REG_ERROR_STATUS, 32'hF);
   endtask
 
   task automatic force_dispatch(input bit absolute, input logic [3:0] valid, input logic [3:0][6:0] tags,
@@ -2396,10 +2517,132 @@
     end
   endtask
 
+  // Head timer steps
+  task automatic set_control(input int limit, input int head_timeout);
+    axi_write(REG_CTRL, 32'(16 * head_timeout + limit));
+    cycles(CONTROL_SETTLE + 2);
+  endtask
+
+  // CTRL written at a cfg_clk edge, in effect two edges later
+  task automatic control_at(input int limit, input int head_timeout, input int at_edge);
+    axi_write_at(REG_CTRL, 32'(16 * head_timeout + limit), at_edge);
+  endtask
+
+  task automatic read_exact(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
+                            input int at_edge);
+    axi_op_t op;
+    op                = make_op(1'b0, address, '0, '0);
+    op.exact          = 1'b1;
+    op.expect_value   = value;
+    op.expect_mask    = mask;
+    op.at_edge        = at_edge;
+    op.response_delay = 4'd0;
+    queue_read(op);
+  endtask
+
+  task automatic timeout_read_at(input int at_edge, input bit expected);
+    read_exact(REG_ERROR_STATUS, 32'(expected) << HEAD_TIMEOUT, 32'(1) << HEAD_TIMEOUT, at_edge);
+  endtask
+
+  // Reads around the edge at which an event of cycle c loads the bit. The
+  // read at that edge still sees 0. Either the next edge sees 1, with 0 two
+  // edges before, or the read four edges later sees 1.
+  task automatic expect_timeout(input int c, input bit next_edge);
+    if (next_edge) begin
+      timeout_read_at(load_edge(c) - 2, 1'b0);
+      timeout_read_at(load_edge(c) + 2, 1'b1);
+    end else begin
+      timeout_read_at(load_edge(c), 1'b0);
+      timeout_read_at(load_edge(c) + 4, 1'b1);
+    end
+  endtask
+
+  task automatic expect_no_timeout(input int c);
+    timeout_read_at(load_edge(c), 1'b0);
+    timeout_read_at(load_edge(c) + 4, 1'b0);
+  endtask
+
+  // Directed reads need the read channel at exact edges.
+  task automatic quiet_axi();
+    poll_on = 1'b0;
+    wait_axi();
+    while (read_busy || read_queue.size() != 0 || write_busy || write_queue.size() != 0) begin
+      @(posedge vclk);
+    end
+  endtask
+
+  task automatic clear_timeout();
+    wait_axi();
+    clear_errors();
+    cycles(4);
+  endtask
+
+  // A uop of eight elements, one a lane, dispatched into an empty block at
+  // an edge of the given parity
+  task automatic dispatch_stall(input int number, input int parity, output int tag, output int dispatch_edge);
+    wait_idle();
+    while ((edge_count + 1) % 2 != parity) begin
+      @(posedge vclk);
+    end
+    dispatch_one(manual_request(0, 8, number), tag, dispatch_edge);
+  endtask
+
+  task automatic complete_stall(input int tag, input int at_edge);
+    send_elements(tag, PORT_ARITH, element_range(0, 8), at_edge);
+  endtask
+
+  // Retire in cycle w + 6 is what the stall formula of the head timer
+  // assumes, so a later retire is reported with the case.
+  task automatic check_stall_retire(input int tag, input int number, input int last_edge);
+    wait_resolved(number);
+    expect_true(uop_complete_edge[tag] == last_edge,
+                $sformatf("stall %0d: last writeback at edge %0d, planned %0d", number, uop_complete_edge[tag], last_edge));
+    expect_true(uop_retire_edge[tag] == last_edge + 6,
+                $sformatf("stall %0d: retire in cycle %0d, last writeback at edge %0d", number,
+                          uop_retire_edge[tag], last_edge));
+  endtask
+
+  // A stall of the given counted cycles under HEAD_TIMEOUT n, from the
+  // dispatch edge d into an empty block to the retire: w - d + 3 cycles.
+  // The event is due in cycle d + L + 2 when the stall reaches L.
+  task automatic limit_case(input int n, input int counted, input int number, input int parity, input bit next_edge);
+    int tag;
+    int dispatch_edge;
+    int last_edge;
+    int event_edge;
+    int mark;
+    quiet_axi();
+    clear_timeout();
+    mark = timeout_events;
+    dispatch_stall(number, parity, tag, dispatch_edge);
+    last_edge  = dispatch_edge + counted - 3;
+    event_edge = dispatch_edge + timeout_limit(n) + 2;
+    complete_stall(tag, last_edge);
+    if (counted >= timeout_limit(n)) begin
+      expect_timeout(event_edge, next_edge);
+    end else begin
+      expect_no_timeout(event_edge);
+    end
+    check_stall_retire(tag, number, last_edge);
+    wait_axi();
+    cycles(6);
+    axi_read(REG_ERROR_STATUS);
+    if (counted >= timeout_limit(n)) begin
+      expect_true(timeout_events == mark + 1 && timeout_event_edge == event_edge,
+                  $sformatf("n %0d stall %0d: testbench timer gave %0d events, last in cycle %0d, not %0d",
+                            n, counted, timeout_events - mark, timeout_event_edge, event_edge));
+    end else begin
+      expect_true(timeout_events == mark, $sformatf("n %0d stall %0d: testbench timer raised an event", n, counted));
+    end
+  endtask
+
   // ==========================================================================
   // Tests
   // ==========================================================================
   task automatic test_smoke();
+    int tag;
+    int dispatch_edge;
+    int mark;
     cycle_limit = 2500;
     axi_read(REG_ID);
     axi_read(REG_CTRL);
@@ -2415,6 +2658,22 @@
     axi_read(REG_FAULT_STATUS);
     axi_read(REG_ERROR_STATUS);
     expect_true(restart_total == 1, $sformatf("smoke saw %0d restarts, not 1", restart_total));
+
+    // Block version
+    read_exact(REG_ID, 32'(VERSION) << 8, 32'h0000_FF00, 0);
+    wait_axi();
+
+    // Head timer at its reset value: a stall past the limits of n = 1 to 3
+    mark = timeout_events;
+    dispatch_stall(4000, 0, tag, dispatch_edge);
+    complete_stall(tag, dispatch_edge + 300);
+    expect_no_timeout(dispatch_edge + timeout_limit(1) + 2);
+    expect_no_timeout(dispatch_edge + timeout_limit(3) + 2);
+    check_stall_retire(tag, 4000, dispatch_edge + 300);
+    wait_axi();
+    cycles(6);
+    axi_read(REG_ERROR_STATUS);
+    expect_true(timeout_events == mark, "testbench timer raised an event with HEAD_TIMEOUT 0");
   endtask
 
   task automatic test_workload();
@@ -2508,6 +2767,99 @@
     end
     wait_idle();
     expect_true(restart_total >= 30, $sformatf("faults run saw only %0d restarts", restart_total));
+
+    timer_faults();
+  endtask
+
+  // Restart point 12 reported at once, and element 5 below it written back
+  // the given number of cycles after the dispatch
+  task automatic dispatch_fault_stall(input int number, input int parity, input int below_after,
+                                      output int tag, output int dispatch_edge, output int below_edge);
+    logic [511:0] elements;
+    wait_idle();
+    while ((edge_count + 1) % 2 != parity) begin
+      @(posedge vclk);
+    end
+    dispatch_one(manual_request(0, 16, number), tag, dispatch_edge);
+    elements     = element_range(0, 16);
+    elements[5]  = 1'b0;
+    elements[12] = 1'b0;
+    send_elements(tag, PORT_ARITH, elements, dispatch_edge + 3);
+    send_fault(tag, 12, 1'b0, dispatch_edge + 3);
+    below_edge = dispatch_edge + below_after;
+    send_elements(tag, PORT_ARITH, element_range(5, 6), below_edge);
+  endtask
+
+  // Head timer against faults and restarts
+  task automatic timer_faults();
+    int tag;
+    int dispatch_edge;
+    int again_edge;
+    int below_edge;
+    int latency;
+    int limit;
+    int mark;
+    int number;
+    quiet_axi();
+    replay_none = 1'b1;
+    number      = 4400;
+    limit       = timeout_limit(1);
+    set_control(4, 1);
+
+    // A faulting head that waits for an element below its restart point
+    // counts, and its restart latency places the next cases
+    clear_timeout();
+    mark = timeout_events;
+    dispatch_fault_stall(number, 0, 100, tag, dispatch_edge, below_edge);
+    expect_timeout(dispatch_edge + limit + 2, 1'b0);
+    wait_resolved(number);
+    latency = last_restart_edge - below_edge;
+    expect_true(case_point == 12, $sformatf("faulting head restarted at %0d, not 12", case_point));
+    wait_axi();
+    expect_true(timeout_events == mark + 1 && timeout_event_edge == dispatch_edge + limit + 2,
+                $sformatf("faulting head: testbench timer event in cycle %0d, not %0d",
+                          timeout_event_edge, dispatch_edge + limit + 2));
+    number++;
+
+    // A restart in cycle r clears cycles r - 2 to r. Restarts in cycles
+    // d + L + 4 and d + L + 5 leave L - 1 and L counted cycles.
+    for (int reach = 0; reach < 2; reach++) begin
+      clear_timeout();
+      mark = timeout_events;
+      dispatch_fault_stall(number, reach, limit + 4 + reach - latency, tag, dispatch_edge, below_edge);
+      if (reach == 1) begin
+        expect_timeout(dispatch_edge + limit + 2, 1'b1);
+      end else begin
+        expect_no_timeout(dispatch_edge + limit + 2);
+      end
+      wait_resolved(number);
+      expect_true(last_restart_edge == dispatch_edge + limit + 4 + reach,
+                  $sformatf("restart in cycle %0d, planned %0d from a restart latency of %0d",
+                            last_restart_edge, dispatch_edge + limit + 4 + reach, latency));
+      wait_axi();
+      expect_true(timeout_events == mark + reach, $sformatf("restart case %0d: testbench timer gave %0d events",
+                                                            reach, timeout_events - mark));
+      number++;
+    end
+
+    // A restart at a count near 40, then the uop dispatched again from its
+    // restart point and stalled 53 cycles
+    clear_timeout();
+    mark = timeout_events;
+    dispatch_fault_stall(number, 0, 30, tag, dispatch_edge, below_edge);
+    wait_resolved(number);
+    dispatch_one(manual_request(12, 16, number + 1), tag, again_edge);
+    send_elements(tag, PORT_ARITH, element_range(12, 16), again_edge + 50);
+    expect_no_timeout(again_edge + 30);
+    wait_resolved(number + 1);
+    expect_true(case_point == NO_FAULT, "uop dispatched again did not retire");
+    wait_axi();
+    cycles(6);
+    axi_read(REG_ERROR_STATUS);
+    expect_true(timeout_events == mark, "testbench timer raised an event across a restart");
+    set_control(4, 0);
+    clear_timeout();
+    replay_none = 1'b0;
   endtask
 
   // Tag dispatched again after a slow load
@@ -3033,6 +3385,112 @@
     cycles(8);
     axi_read(REG_ERROR_STATUS);
     expect_true(same_edge_reads >= 3, $sformatf("only %0d reads met a write at one edge", same_edge_reads));
+
+    timer_contracts();
+  endtask
+
+  // Head timer against clearing writes and CTRL changes in mid-count
+  // A CTRL write at edge a takes effect at a + 2, so the timer sees it from
+  // cycle a + 5. The stall's count in cycle c is c - d - 3.
+  task automatic timer_contracts();
+    int tag;
+    int dispatch_edge;
+    int event_edge;
+    int write_edge;
+    int mark;
+    int number;
+    quiet_axi();
+    number = 4200;
+
+    // Clearing write taking effect at the edge that loads the event, and
+    // at the next edge. The stall then runs past three limits, and its
+    // expired timer raises no second event.
+    set_control(4, 1);
+    for (int later = 0; later < 2; later++) begin
+      clear_timeout();
+      mark = timeout_events;
+      dispatch_stall(number, later, tag, dispatch_edge);
+      event_edge = dispatch_edge + timeout_limit(1) + 2;
+      axi_write_at(REG_ERROR_STATUS, 32'(1) << HEAD_TIMEOUT, load_edge(event_edge) - 2 + 2 * later);
+      if (later == 0) begin
+        timeout_read_at(load_edge(event_edge), 1'b0);
+        timeout_read_at(load_edge(event_edge) + 4, 1'b1);
+      end else begin
+        timeout_read_at(load_edge(event_edge) + 2, 1'b1);
+        timeout_read_at(load_edge(event_edge) + 6, 1'b0);
+      end
+      timeout_read_at(load_edge(dispatch_edge + 196), later == 0);
+      complete_stall(tag, dispatch_edge + 200);
+      check_stall_retire(tag, number, dispatch_edge + 200);
+      wait_axi();
+      cycles(6);
+      axi_read(REG_ERROR_STATUS);
+      expect_true(timeout_events == mark + 1 && timeout_event_edge == event_edge,
+                  $sformatf("clear case %0d: testbench timer gave %0d events, last in cycle %0d, not %0d",
+                            later, timeout_events - mark, timeout_event_edge, event_edge));
+      number++;
+    end
+
+    // Limit lowered from 256 to 64 at a count of 64 or 65, and of 100 or 101:
+    // the event comes in the first cycle of the new view
+    for (int below = 0; below < 2; below++) begin
+      set_control(4, 3);
+      clear_timeout();
+      mark = timeout_events;
+      dispatch_stall(number, 0, tag, dispatch_edge);
+      write_edge = dispatch_edge + ((below == 0) ? 62 : 98);
+      write_edge = write_edge + write_edge % 2;
+      event_edge = write_edge + 2 + TIMER_VIEW;
+      control_at(4, 1, write_edge);
+      expect_timeout(event_edge, below == 0);
+      complete_stall(tag, event_edge + 20);
+      check_stall_retire(tag, number, event_edge + 20);
+      wait_axi();
+      expect_true(timeout_events == mark + 1 && timeout_event_edge == event_edge,
+                  $sformatf("lowered limit at count %0d: testbench timer gave %0d events, last in cycle %0d, not %0d",
+                            event_edge - dispatch_edge - 3, timeout_events - mark, timeout_event_edge, event_edge));
+      number++;
+    end
+
+    // Limit lowered from 256 to 64 at a count of about 30, with RETIRE_LIMIT
+    // from 4 to 2: the count goes on to 64
+    set_control(4, 3);
+    clear_timeout();
+    mark = timeout_events;
+    dispatch_stall(number, 1, tag, dispatch_edge);
+    write_edge = dispatch_edge + 28;
+    write_edge = write_edge + write_edge % 2;
+    event_edge = dispatch_edge + timeout_limit(1) + 2;
+    control_at(2, 1, write_edge);
+    expect_timeout(event_edge, 1'b0);
+    complete_stall(tag, event_edge + 20);
+    check_stall_retire(tag, number, event_edge + 20);
+    wait_axi();
+    expect_true(timeout_events == mark + 1 && timeout_event_edge == event_edge,
+                $sformatf("lowered limit above the count: testbench timer event in cycle %0d, not %0d",
+                          timeout_event_edge, event_edge));
+    number++;
+
+    // Limit raised from 64 to 128 at a count of about 30, and a counter
+    // clear: no event at 64, the event at 128
+    set_control(4, 1);
+    clear_timeout();
+    mark = timeout_events;
+    dispatch_stall(number, 0, tag, dispatch_edge);
+    write_edge = dispatch_edge + 28;
+    write_edge = write_edge + write_edge % 2;
+    event_edge = dispatch_edge + timeout_limit(2) + 2;
+    control_at(4, 2, write_edge);
+    axi_write_at(REG_COUNTER_CLEAR, 32'h1, write_edge + 20);
+    expect_no_timeout(dispatch_edge + timeout_limit(1) + 2);
+    expect_timeout(event_edge, 1'b1);
+    complete_stall(tag, event_edge + 20);
+    check_stall_retire(tag, number, event_edge + 20);
+    wait_axi();
+    expect_true(timeout_events == mark + 1 && timeout_event_edge == event_edge,
+                $sformatf("raised limit: testbench timer event in cycle %0d, not %0d", timeout_event_edge, event_edge));
+    set_control(4, 0);
+    clear_timeout();
   endtask
 
   // Error event at one edge
@@ -3110,7 +3568,7 @@
   task automatic test_axi();
     axi_op_t     op;
     logic [31:0] data;
-    cycle_limit = 9000;
+    cycle_limit = 12000;
     cycles(16);
 
     // Every address at its reset value
@@ -3201,6 +3659,17 @@
     wait_idle();
     axi_read(REG_RETIRE_COUNT);
     expect_true(same_edge_reads >= 3, $sformatf("only %0d reads met a write at one edge", same_edge_reads));
+
+    // Head timer limits of n = 1 to 3, reached and just missed, with the
+    // event in cycles of either parity
+    for (int n = 1; n <= 3; n++) begin
+      set_control(4, n);
+      limit_case(n, timeout_limit(n), 4100 + 4 * n, n % 2, 1'b0);
+      limit_case(n, timeout_limit(n), 4101 + 4 * n, (n + 1) % 2, 1'b1);
+      limit_case(n, timeout_limit(n) - 1, 4102 + 4 * n, n % 2, 1'b0);
+      limit_case(n, timeout_limit(n) - 1, 4103 + 4 * n, (n + 1) % 2, 1'b1);
+    end
+    set_control(4, 0);
   endtask
 
   task automatic test_resets();
@@ -3372,6 +3841,88 @@
     cycles(16);
     axi_read(REG_ERROR_STATUS);
     axi_read(REG_RETIRE_COUNT);
+
+    timer_resets();
+  endtask
+
+  // Each reset alone at a count near 30 under a limit of 64
+  task automatic timer_resets();
+    int tag;
+    int dispatch_edge;
+    int first_edge;
+    int event_edge;
+    int mark;
+    quiet_axi();
+    set_control(4, 1);
+    clear_timeout();
+    mark = timeout_events;
+
+    // Tracking reset: the uop is removed, CTRL keeps its value, and a read
+    // at the first cfg_clk edge of the release sees it. The next stall,
+    // dispatched at release edge 4, raises its event at d + L + 2.
+    dispatch_stall(4500, 0, tag, dispatch_edge);
+    while (edge_count < dispatch_edge + 33) begin
+      @(posedge vclk);
+    end
+    #(period_ns * 0.3);
+    assert_tracking_reset();
+    cycles(4);
+    push_uop(manual_request(0, 8, 4501));
+    cycles(2);
+    #(period_ns * 0.2);
+    release_tracking_reset();
+    first_edge = vrst_release_edge + vrst_release_edge % 2;
+    read_exact(REG_CTRL, 32'h14, CTRL_FIELDS, first_edge);
+    timeout_read_at(first_edge + 4, 1'b0);
+    while (dispatch_queue.size() != 0) begin
+      @(posedge vclk);
+    end
+    tag           = accepted_tag;
+    dispatch_edge = accepted_edge;
+    expect_true(dispatch_edge == vrst_release_edge + 4,
+                $sformatf("first dispatch at edge %0d, release edge %0d", dispatch_edge, vrst_release_edge));
+    event_edge = dispatch_edge + timeout_limit(1) + 2;
+    expect_timeout(event_edge, 1'b0);
+    complete_stall(tag, event_edge + 10);
+    check_stall_retire(tag, 4501, event_edge + 10);
+    wait_axi();
+    expect_true(timeout_events == mark + 1 && timeout_event_edge == event_edge,
+                $sformatf("tracking reset: testbench timer gave %0d events, last in cycle %0d, not %0d",
+                          timeout_events - mark, timeout_event_edge, event_edge));
+    clear_timeout();
+
+    // Configuration reset: HEAD_TIMEOUT returns to 0 and the uop stays.
+    // CTRL is written again in the first cycle in which the slave accepts
+    // an address, with a read of ERROR_STATUS at the same edge.
+    mark = timeout_events;
+    dispatch_stall(4502, 1, tag, dispatch_edge);
+    while (edge_count < dispatch_edge + 23) begin
+      @(posedge vclk);
+    end
+    pulse_config_reset(3, 30, 30);
+    first_edge = cfg_release_edge + 4;
+    control_at(4, 1, first_edge);
+    timeout_read_at(first_edge, 1'b0);
+    event_edge = first_edge + 2 + TIMER_VIEW + timeout_limit(1) - 1;
+    expect_timeout(event_edge, 1'b1);
+    complete_stall(tag, event_edge + 10);
+    check_stall_retire(tag, 4502, event_edge + 10);
+    wait_axi();
+    expect_true(timeout_events == mark + 1 && timeout_event_edge == event_edge,
+                $sformatf("configuration reset: testbench timer gave %0d events, last in cycle %0d, not %0d",
+                          timeout_events - mark, timeout_event_edge, event_edge));
+    clear_timeout();
+
+    // Tracking reset after two events of the run, so that an event count
+    // of two returns to zero, with the bit clear
+    pulse_tracking_reset(4, 30, 30);
+    wait_tracking_ready();
+    cycles(12);
+    timeout_read_at(load_edge(edge_count + 2), 1'b0);
+    wait_axi();
+    axi_read(REG_ERROR_STATUS);
+    set_control(4, 0);
+    clear_timeout();
   endtask
 
   task automatic op_in_flight();
@@ -3456,6 +4007,121 @@
     wait_idle();
     set_limit(4);
     expect_true(drain_cycles >= 40, $sformatf("backlog drained in only %0d measured cycles", drain_cycles));
+
+    timer_clearing();
+  endtask
+
+  // Cycles that clear the head timer's count
+  task automatic timer_clearing();
+    int tag;
+    int second;
+    int dispatch_edge;
+    int first_edge;
+    int second_edge;
+    int event_edge;
+    int write_edge;
+    int mark;
+    int number;
+    quiet_axi();
+    number = 4300;
+
+    // Ready uops held by RETIRE_LIMIT 0 for 150 cycles, over twice the limit
+    set_control(0, 1);
+    clear_timeout();
+    mark = timeout_events;
+    for (int i = 0; i < 4; i++) begin
+      push_uop(blank_request(8 * i, 8 * i + 8));
+    end
+    cycles(150);
+    expect_true(valid_count == 4, $sformatf("RETIRE_LIMIT 0 held %0d uops, not 4", valid_count));
+    read_exact(REG_ERROR_STATUS, 32'h0, 32'(1) << HEAD_TIMEOUT, 0);
+    wait_axi();
+    set_control(4, 1);
+    wait_idle();
+    cycles(8);
+    axi_read(REG_ERROR_STATUS);
+    expect_true(timeout_events == mark, "testbench timer raised an event for a retire held by RETIRE_LIMIT 0");
+
+    // A retire clears the count. The first uop stalls 43 cycles and retires
+    // in cycle w + 6, and the second then stalls 63 or 64 more.
+    for (int reach = 0; reach < 2; reach++) begin
+      clear_timeout();
+      wait_idle();
+      mark = timeout_events;
+      push_uop(manual_request(0, 8, number));
+      push_uop(manual_request(0, 8, number + 1));
+      while (dispatch_queue.size() != 0) begin
+        @(posedge vclk);
+      end
+      tag           = head_tag;
+      second        = (head_tag + 1) % ENTRIES;
+      dispatch_edge = uop_dispatch_edge[tag];
+      first_edge    = dispatch_edge + 40;
+      second_edge   = first_edge + timeout_limit(1) + reach;
+      event_edge    = first_edge + 6 + timeout_limit(1);
+      complete_stall(tag, first_edge);
+      complete_stall(second, second_edge);
+      if (reach == 1) begin
+        expect_timeout(event_edge, 1'b0);
+      end else begin
+        expect_no_timeout(event_edge);
+      end
+      check_stall_retire(tag, number, first_edge);
+      check_stall_retire(second, number + 1, second_edge);
+      wait_axi();
+      expect_true(timeout_events == mark + reach, $sformatf("retire case %0d: testbench timer gave %0d events",
+                                                            reach, timeout_events - mark));
+      number += 2;
+    end
+
+    // No uop seen: a stall of 40 cycles, the block empty for 80, a stall of 53
+    clear_timeout();
+    mark = timeout_events;
+    dispatch_stall(number, 0, tag, dispatch_edge);
+    complete_stall(tag, dispatch_edge + 37);
+    check_stall_retire(tag, number, dispatch_edge + 37);
+    cycles(80);
+    dispatch_stall(number + 1, 0, tag, dispatch_edge);
+    complete_stall(tag, dispatch_edge + 50);
+    expect_no_timeout(dispatch_edge + 30);
+    check_stall_retire(tag, number + 1, dispatch_edge + 50);
+    wait_axi();
+    cycles(6);
+    axi_read(REG_ERROR_STATUS);
+    expect_true(timeout_events == mark, "testbench timer raised an event across an empty block");
+    number += 2;
+
+    // RETIRE_LIMIT 0, then HEAD_TIMEOUT 0, for 8 cycles at a count of about
+    // 40, and again after the event: the count starts again each time
+    for (int field = 0; field < 2; field++) begin
+      set_control(4, 1);
+      clear_timeout();
+      mark = timeout_events;
+      dispatch_stall(number, field, tag, dispatch_edge);
+      write_edge = dispatch_edge + 36;
+      write_edge = write_edge + write_edge % 2;
+      control_at((field == 0) ? 0 : 4, (field == 0) ? 1 : 0, write_edge);
+      control_at(4, 1, write_edge + 8);
+      event_edge = write_edge + 8 + 2 + TIMER_VIEW + timeout_limit(1) - 1;
+      expect_no_timeout(dispatch_edge + timeout_limit(1) + 2);
+      expect_timeout(event_edge, field == 1);
+      write_edge = load_edge(event_edge) + 8;
+      axi_write_at(REG_ERROR_STATUS, 32'(1) << HEAD_TIMEOUT, write_edge);
+      control_at((field == 0) ? 0 : 4, (field == 0) ? 1 : 0, write_edge + 8);
+      control_at(4, 1, write_edge + 16);
+      first_edge = event_edge;
+      event_edge = write_edge + 16 + 2 + TIMER_VIEW + timeout_limit(1) - 1;
+      expect_timeout(event_edge, field == 0);
+      complete_stall(tag, event_edge + 10);
+      check_stall_retire(tag, number, event_edge + 10);
+      wait_axi();
+      expect_true(timeout_events == mark + 2 && timeout_event_edge == event_edge,
+                  $sformatf("field %0d at 0: testbench timer gave %0d events, last in cycle %0d, not %0d",
+                            field, timeout_events - mark, timeout_event_edge, event_edge));
+      number++;
+    end
+    set_control(4, 0);
+    clear_timeout();
   endtask
 
   // Stale rows against writebacks to other tags
@@ -4226,10 +4892,19 @@
   // ==========================================================================
   initial begin
     for (int tag = 0; tag < ENTRIES; tag++) begin
-      tag_state[tag]   = TAG_FREE;
-      uop_number[tag]  = 0;
-      uop_request[tag] = '0;
-      uop_point[tag]   = NO_FAULT;
+      tag_state[tag]       = TAG_FREE;
+      uop_number[tag]      = 0;
+      uop_request[tag]     = '0;
+      uop_point[tag]       = NO_FAULT;
+      uop_seen_edge[tag]   = 0;
+      uop_retire_edge[tag] = NEVER;
+    end
+    for (int i = 0; i < TIMER_HISTORY; i++) begin
+      timer_seen[i]    = 1'b0;
+      timer_retire[i]  = 1'b0;
+      timer_restart[i] = 1'b0;
+      timer_control[i] = 4;
+      timer_phase[i]   = PHASE_NORMAL;
     end
     for (int i = 0; i < 64; i++) begin
       retire_history[i]  = 0;
diff -ruN a/tb/vrob_tb_pkg.sv b/tb/vrob_tb_pkg.sv
--- a/tb/vrob_tb_pkg.sv
+++ b/tb/vrob_tb_pkg.sv
@@ -40,6 +40,10 @@
   // STATUS is judged only once its source has been steady this long.
   localparam int STATUS_SETTLE  = 12;
 
+  // A CTRL write that takes effect at cfg_clk edge E enters the head
+  // timer's view in vclk cycle E + 3.
+  localparam int TIMER_VIEW     = 3;
+
   // --------------------------------------------------------------------------
   // Registers
   // --------------------------------------------------------------------------
@@ -55,6 +59,10 @@
   localparam int DISPATCH_ERROR  = 0;
   localparam int TAG_ERROR       = 1;
   localparam int WRITEBACK_ERROR = 2;
+  localparam int HEAD_TIMEOUT    = 3;
+
+  localparam logic [7:0]  VERSION     = 8'h02;
+  localparam logic [31:0] CTRL_FIELDS = 32'h0000_00F7;
 
   localparam logic [1:0] OKAY   = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
@@ -188,6 +196,16 @@
     return count;
   endfunction
 
+  // Head timer limit of CTRL.HEAD_TIMEOUT n, in counted cycles
+  function automatic int timeout_limit(input int head_timeout);
+    return 1 << (head_timeout + 5);
+  endfunction
+
+  // First cfg_clk edge after vclk edge c, cfg_clk rising on even edges
+  function automatic int load_edge(input int c);
+    return (c % 2 == 0) ? c + 2 : c + 1;
+  endfunction
+
   function automatic int maximum(input int a, input int b);
     return (a > b) ? a : b;
   endfunction

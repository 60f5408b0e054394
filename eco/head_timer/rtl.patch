diff -ruN a/rtl/top/vrob.sv b/rtl/top/vrob.sv
--- a/rtl/top/vrob.sv
+++ b/rtl/top/vrob.sv
@@ -123,6 +123,8 @@
   logic [1:0]              tag_count;
   logic [1:0]              writeback_count;
   logic [2:0]              ctrl_retire_limit;
+  logic [3:0]              ctrl_head_timeout;
+  logic [1:0]              timeout_count;
   logic                    clear_toggle;
   logic                    clear_hold;
 
@@ -348,6 +350,20 @@
     .retire_limit      (retire_limit)
   );
 
+  vrob_head_timer u_head_timer (
+    .vclk              (vclk),
+    .track_reset       (track_reset),
+    .track_reset_early (track_reset_early),
+    .empty             (empty),
+    .retire_first      (retire_valid[0]),
+    .flush_request     (flush_request),
+    .flush_entries     (flush_entries),
+    .restart_valid     (restart_valid),
+    .ctrl_retire_limit (ctrl_retire_limit),
+    .ctrl_head_timeout (ctrl_head_timeout),
+    .timeout_count     (timeout_count)
+  );
+
   vrob_config u_config (
     .vclk              (vclk),
     .cfg_clk           (cfg_clk),
@@ -379,7 +395,9 @@
     .dispatch_count    (dispatch_count),
     .tag_count         (tag_count),
     .writeback_count   (writeback_count),
+    .timeout_count     (timeout_count),
     .ctrl_retire_limit (ctrl_retire_limit),
+    .ctrl_head_timeout (ctrl_head_timeout),
     .clear_toggle      (clear_toggle),
     .clear_hold        (clear_hold)
   );
diff -ruN a/rtl/top/vrob_config.sv b/rtl/top/vrob_config.sv
--- a/rtl/top/vrob_config.sv
+++ b/rtl/top/vrob_config.sv
@@ -38,9 +38,11 @@
   input  logic [1:0]              dispatch_count,
   input  logic [1:0]              tag_count,
   input  logic [1:0]              writeback_count,
+  input  logic [1:0]              timeout_count,
 
   // To the vclk domain
   output logic [2:0]              ctrl_retire_limit,
+  output logic [3:0]              ctrl_head_timeout,
   output logic                    clear_toggle,
   output logic                    clear_hold
 );
@@ -55,7 +57,7 @@
   localparam logic [9:0] WORD_RESTART_COUNT = 10'h006;
   localparam logic [9:0] WORD_FAULT_STATUS  = 10'h007;
 
-  localparam logic [31:0] IDENTIFICATION = {16'h5652, 8'h01, 8'(UOP_ENTRIES)};
+  localparam logic [31:0] IDENTIFICATION = {16'h5652, 8'h02, 8'(UOP_ENTRIES)};
   localparam logic [1:0]  RESPONSE_OKAY   = 2'b00;
   localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;
 
@@ -63,7 +65,7 @@
   logic        address_held_q;
   logic [9:0]  write_word_q;
   logic        data_held_q;
-  logic [2:0]  write_data_q;
+  logic [7:0]  write_data_q;
   logic        write_strobe_q;
   logic        bvalid_q;
   logic        bresp_error_q;
@@ -71,14 +73,17 @@
   logic [31:0] rdata_q;
   logic        rresp_error_q;
   logic [2:0]  retire_limit_q;
-  logic [2:0]  error_status_q;
+  logic [3:0]  head_timeout_q;
+  logic [3:0]  error_status_q;
   logic        clear_toggle_q;
   logic [1:0]  dispatch_seen_q;
   logic [1:0]  tag_seen_q;
   logic [1:0]  writeback_seen_q;
+  logic [1:0]  timeout_seen_q;
   logic [1:0]  dispatch_local_q;
   logic [1:0]  tag_local_q;
   logic [1:0]  writeback_local_q;
+  logic [1:0]  timeout_local_q;
   logic        track_reset_local_q;
 
   logic        write_now;
@@ -86,8 +91,8 @@
   logic [9:0]  read_word;
   logic        read_mapped;
   logic [31:0] read_value;
-  logic [2:0]  error_events;
-  logic [2:0]  error_clear;
+  logic [3:0]  error_events;
+  logic [3:0]  error_clear;
 
   // Channel handshakes
   assign axil_awready = ~cfg_reset & ~address_held_q & ~bvalid_q;
@@ -135,7 +140,7 @@
       write_word_q <= axil_awaddr[11:2];
     end
     if (axil_wvalid && !data_held_q && !bvalid_q) begin
-      write_data_q   <= axil_wdata[2:0];
+      write_data_q   <= axil_wdata[7:0];
       write_strobe_q <= axil_wstrb[0];
     end
   end
@@ -148,9 +153,9 @@
   always_comb begin
     case (read_word)
       WORD_ID:            read_value = IDENTIFICATION;
-      WORD_CTRL:          read_value = {29'd0, retire_limit_q};
+      WORD_CTRL:          read_value = {24'd0, head_timeout_q, 1'b0, retire_limit_q};
       WORD_STATUS:        read_value = {30'd0, empty, track_reset_seen};
-      WORD_ERROR_STATUS:  read_value = {29'd0, error_status_q};
+      WORD_ERROR_STATUS:  read_value = {28'd0, error_status_q};
       WORD_RETIRE_COUNT:  read_value = retire_count;
       WORD_RESTART_COUNT: read_value = restart_count;
       WORD_FAULT_STATUS:  read_value = {fault_valid, 8'd0, fault_tag, 7'd0, fault_element};
@@ -177,8 +182,10 @@
   always_ff @(posedge cfg_clk) begin
     if (cfg_reset) begin
       retire_limit_q <= 3'(RETIRE_WIDTH);
+      head_timeout_q <= 4'd0;
     end else if (write_now && write_word_q == WORD_CTRL && write_strobe_q) begin
       retire_limit_q <= write_data_q[2:0];
+      head_timeout_q <= write_data_q[7:4];
     end
   end
 
@@ -211,6 +218,7 @@
     dispatch_local_q    <= dispatch_count;
     tag_local_q         <= tag_count;
     writeback_local_q   <= writeback_count;
+    timeout_local_q     <= timeout_count;
     track_reset_local_q <= track_reset_seen;
   end
 
@@ -218,14 +226,16 @@
     dispatch_seen_q  <= dispatch_local_q;
     tag_seen_q       <= tag_local_q;
     writeback_seen_q <= writeback_local_q;
+    timeout_seen_q   <= timeout_local_q;
   end
 
-  assign error_events = {writeback_local_q != writeback_seen_q,
+  assign error_events = {timeout_local_q   != timeout_seen_q,
+                         writeback_local_q != writeback_seen_q,
                          tag_local_q       != tag_seen_q,
-                         dispatch_local_q  != dispatch_seen_q} & ~{3{cfg_reset | track_reset_local_q}};
+                         dispatch_local_q  != dispatch_seen_q} & ~{4{cfg_reset | track_reset_local_q}};
 
   assign error_clear  = (write_now && write_word_q == WORD_ERROR_STATUS && write_strobe_q)
-                        ? write_data_q[2:0] : 3'd0;
+                        ? write_data_q[3:0] : 4'd0;
 
   // A new event wins over a clearing write on the same edge
   always_ff @(posedge cfg_clk) begin
@@ -237,6 +247,7 @@
   end
 
   assign ctrl_retire_limit = retire_limit_q;
+  assign ctrl_head_timeout = head_timeout_q;
   assign clear_toggle      = clear_toggle_q;
   assign clear_hold        = reset_held_q;
 
diff -ruN a/rtl/top/vrob_head_timer.sv b/rtl/top/vrob_head_timer.sv
--- a/rtl/top/vrob_head_timer.sv
+++ b/rtl/top/vrob_head_timer.sv
@@ -0,0 +1,82 @@
+// ===========================================================================
+// vrob_head_timer.sv  Head stall timer on vclk
+// ===========================================================================
+module vrob_head_timer (
+  input  logic       vclk,
+  input  logic       track_reset,
+  input  logic       track_reset_early,
+
+  // Commit and restart state, from registers outside the commit scan
+  input  logic       empty,
+  input  logic       retire_first,
+  input  logic       flush_request,
+  input  logic       flush_entries,
+  input  logic       restart_valid,
+
+  // From the configuration registers
+  input  logic [2:0] ctrl_retire_limit,
+  input  logic [3:0] ctrl_head_timeout,
+
+  // Event count, compared on cfg_clk
+  output logic [1:0] timeout_count
+);
+
+  localparam int COUNT_BITS = 20;
+
+  logic                  valid_q;
+  logic                  retire_enabled_copy_q;
+  logic [3:0]            head_timeout_copy_q;
+  logic                  retire_enabled_q;
+  logic [3:0]            head_timeout_q;
+  logic [COUNT_BITS-1:0] count_q;
+  logic                  expired_q;
+  logic [1:0]            timeout_count_q;
+
+  logic                  counted;
+  logic [COUNT_BITS-1:0] limit_last;
+  logic                  expire;
+  logic [1:0]            timeout_next;
+
+  // Inputs of cycle c - 1
+  // The entry valid bits, the retire port and the restart pipeline give the
+  // commit unit's state one cycle late, so the CTRL copies are registered
+  // twice to judge the same cycle. The retire limit is copied as a nonzero
+  // flag, because a plain copy equals the commit scan's own copy and
+  // synthesis would merge the two, loading the scan's register.
+  always_ff @(posedge vclk) begin
+    valid_q               <= ~empty;
+    retire_enabled_copy_q <= ctrl_retire_limit != 3'd0;
+    head_timeout_copy_q   <= ctrl_head_timeout;
+    retire_enabled_q      <= retire_enabled_copy_q;
+    head_timeout_q        <= head_timeout_copy_q;
+  end
+
+  // Counted cycles
+  assign counted = valid_q & ~retire_first & ~(flush_request | flush_entries | restart_valid)
+                   & retire_enabled_q & (head_timeout_q != 4'd0);
+
+  // Limit minus one, n + 5 ones, so the largest limit of 2^20 fits 20 bits
+  assign limit_last = COUNT_BITS'((21'd1 << (5 + head_timeout_q)) - 21'd1);
+  assign expire     = counted & ~expired_q & (count_q >= limit_last);
+
+  always_ff @(posedge vclk) begin
+    if (track_reset || !counted) begin
+      count_q   <= '0;
+      expired_q <= 1'b0;
+    end else if (expire) begin
+      expired_q <= 1'b1;
+    end else if (!expired_q) begin
+      count_q   <= count_q + COUNT_BITS'(1);
+    end
+  end
+
+  // Event count, cleared with the other error counts
+  assign timeout_next = track_reset_early ? 2'd0 : timeout_count_q + 2'(expire);
+
+  always_ff @(posedge vclk) begin
+    timeout_count_q <= timeout_next;
+  end
+
+  assign timeout_count = timeout_next;
+
+endmodule

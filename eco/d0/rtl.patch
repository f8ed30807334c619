--- a/rtl/ide_csr_regs.sv
+++ b/rtl/ide_csr_regs.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic        clk,
   input  logic        rst,
+  input  logic        csr_rst,
   input  logic        core_req,
   input  logic        core_we,
   input  logic [5:0]  core_word,
@@ -24,23 +25,28 @@
   logic [31:0] scratch_q;
   logic [15:0] count_q [10];
   logic        access;
+  logic        hold;
   logic [31:0] read_value;
   logic [3:0]  counter_index;
 
+  // Revision D0: the request's synchronizer and ack_q keep, through the core
+  // reset, that an access was answered and its request has not fallen yet.
+  // The register-port reset, synchronized into clk (csr_rst), and the core
+  // reset both hold the core side: no access is carried out and ack_q does
+  // not rise while either acts, and ack_q still falls with the request.
   ide_sync u_sync_req (
     .clk (clk),
-    .rst (rst),
+    .rst (1'b0),
     .d   (core_req),
     .q   (req_sync)
   );
 
-  assign access = req_sync && !ack_q;
+  assign hold   = rst || csr_rst;
+  assign access = req_sync && !ack_q && !hold;
 
   // Answer each request once, then wait for its release
   always_ff @(posedge clk) begin
-    if (rst) begin
-      ack_q <= 1'b0;
-    end else if (access) begin
+    if (access) begin
       ack_q <= 1'b1;
     end else if (!req_sync) begin
       ack_q <= 1'b0;
--- a/rtl/ide_framer.sv
+++ b/rtl/ide_framer.sv
@@ -34,6 +34,7 @@
   input  logic [7:0]   allocated_count,
   input  logic         replay_closing,
   input  logic [255:0] tag_written,
+  input  logic [255:0] logged,
   input  logic         tag_write_busy,
   input  logic [7:0]   tag_write_seq,
   input  logic         alloc_valid,
@@ -158,10 +159,11 @@
     end
   end
 
-  // Check a replayed number against the window as its first beat enters
+  // Check a replayed number as its first beat enters: it must be in the window and logged for its
+  // present allocation, which a number that a sequence jump skipped is not
   always_ff @(posedge clk) begin
     if (load) begin
-      allocated_q <= (head_user[14:7] - oldest) < allocated_count;
+      allocated_q <= (head_user[14:7] - oldest) < allocated_count && logged[head_user[14:7]];
       f_index_q   <= count_q;
       f_first_q   <= count_q == 4'd0;
       f_trailer_q <= count_q == 4'd15;
--- a/rtl/ide_ing_skid.sv
+++ b/rtl/ide_ing_skid.sv
@@ -42,7 +42,9 @@
   logic             port_mark_q;
   logic             port_take;
 
-  assign push       = in_valid && ready_q;
+  // The synchronized reset holds ready low in the cycle before its first edge, so that no beat
+  // is taken on the edge that clears the buffer
+  assign push       = in_valid && ready_q && !rst;
   assign count_next = count_q + {1'b0, push} - {1'b0, out_pop};
 
   // Store each beat behind its own clock gate. The gate opens on registered state alone, because
@@ -98,7 +100,7 @@
     end
   end
 
-  assign in_ready  = ready_q;
+  assign in_ready  = ready_q && !rst;
   assign out_valid = count_q != 2'd0;
   assign out_data  = entry[rd_ptr_q];
   assign out_mark  = mark_q[rd_ptr_q];
--- a/rtl/ide_mask_port.sv
+++ b/rtl/ide_mask_port.sv
@@ -32,6 +32,7 @@
   logic [2:0]  inflight_q;
   logic [2:0]  pending_q;
   logic        rsp_ready_q;
+  logic        rsp_take;
   logic        answer;
   logic [3:0]  wait_valid_q;
   logic [6:0]  wait_stream_q [4];
@@ -71,9 +72,12 @@
     end
   end
 
-  // Count requests sent and not answered; an answer to none is stray
-  assign answer      = msk_rsp_valid && rsp_ready_q && inflight_q != 3'd0;
-  assign event_stray = msk_rsp_valid && rsp_ready_q && inflight_q == 3'd0;
+  // Count requests sent and not answered; an answer to none is stray. The synchronized reset holds
+  // msk_rsp_ready low in the cycle before its first edge, so that no response is taken on the edge
+  // that clears the count.
+  assign rsp_take    = msk_rsp_valid && rsp_ready_q && !rst;
+  assign answer      = rsp_take && inflight_q != 3'd0;
+  assign event_stray = rsp_take && inflight_q == 3'd0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -133,7 +137,7 @@
   assign msk_req_valid   = out_valid_q;
   assign msk_req_stream  = out_stream_q;
   assign msk_req_counter = out_counter_q;
-  assign msk_rsp_ready   = rsp_ready_q;
+  assign msk_rsp_ready   = rsp_ready_q && !rst;
 
   // Check that no more masks are owed than the response queue holds. A closing trailer that waits at the
   // hold-line exit stops allocation, so at most three are owed for any depth up to 31.
--- a/rtl/ide_rekey_port.sv
+++ b/rtl/ide_rekey_port.sv
@@ -117,7 +117,9 @@
     end
   end
 
-  assign rky_ready    = ready_q;
+  // The synchronized reset holds rky_ready low in the cycle before its first edge, so that no rekey
+  // is taken on the edge that discards it
+  assign rky_ready    = ready_q && !rst;
   assign stream       = stream_q;
   assign stream_next  = capture ? rky_stream : stream_q;
   assign counter_read = read_q;
--- a/rtl/ide_replay_log.sv
+++ b/rtl/ide_replay_log.sv
@@ -19,7 +19,12 @@
   output logic [7:0]   tag_write_seq,
   input  logic         alloc_new,
   input  logic [7:0]   alloc_seq,
-  output logic [255:0] tag_written
+  input  logic [7:0]   alloc_next,
+  input  logic [7:0]   alloc_oldest,
+  input  logic         ack_valid,
+  input  logic [7:0]   ack_seq,
+  output logic [255:0] tag_written,
+  output logic [255:0] logged
 );
 
   logic         write_q;
@@ -27,6 +32,28 @@
   logic [127:0] write_data_q;
   logic         write_clk;
   logic [255:0] written_q;
+  logic         jump_q;
+  logic [7:0]   jump_from_q;
+  logic [7:0]   jump_to_q;
+  logic [15:0]  from_hi_gt;
+  logic [15:0]  from_hi_eq;
+  logic [15:0]  from_lo_ge;
+  logic [15:0]  to_hi_gt;
+  logic [15:0]  to_hi_eq;
+  logic [15:0]  to_lo_ge;
+  logic [255:0] at_or_after_from;
+  logic [255:0] at_or_after_to;
+  logic [255:0] skipped;
+  logic [15:0]  oldest_hi_gt;
+  logic [15:0]  oldest_hi_eq;
+  logic [15:0]  oldest_lo_ge;
+  logic [15:0]  ack_hi_gt;
+  logic [15:0]  ack_hi_eq;
+  logic [15:0]  ack_lo_gt;
+  logic [255:0] at_or_after_oldest;
+  logic [255:0] after_ack;
+  logic [255:0] acked;
+  logic [255:0] logged_q;
 
   // Counter and stream by sequence number
   ide_ram_ctrlog u_counter_log (
@@ -82,6 +109,75 @@
     end
   end
 
+  // Logged bits: a number's bit is set when a new flit is allocated to it, which writes its
+  // counter-log entry. It is cleared at the core reset, when a sequence jump allocates the number
+  // with no flit, and when an acknowledgement takes the number out of the window. An allocation
+  // beyond next skips the numbers from next up to its own, and those are cleared in the cycle after
+  // it, since the next first beat comes 16 beats later. An allocation behind next skips none.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      jump_q <= 1'b0;
+    end else begin
+      jump_q <= alloc_new && 8'(alloc_seq - alloc_oldest) > 8'(alloc_next - alloc_oldest);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (alloc_new) begin
+      jump_from_q <= alloc_next;
+      jump_to_q   <= alloc_seq;
+    end
+  end
+
+  // Compare every number with both ends of the skipped range by nibbles
+  for (genvar n = 0; n < 16; n++) begin : g_nibble
+    assign from_hi_gt[n] = 4'(n) > jump_from_q[7:4];
+    assign from_hi_eq[n] = 4'(n) == jump_from_q[7:4];
+    assign from_lo_ge[n] = 4'(n) >= jump_from_q[3:0];
+    assign to_hi_gt[n]   = 4'(n) > jump_to_q[7:4];
+    assign to_hi_eq[n]   = 4'(n) == jump_to_q[7:4];
+    assign to_lo_ge[n]   = 4'(n) >= jump_to_q[3:0];
+  end
+
+  for (genvar i = 0; i < 256; i++) begin : g_skip
+    assign at_or_after_from[i] = from_hi_gt[i / 16] || (from_hi_eq[i / 16] && from_lo_ge[i % 16]);
+    assign at_or_after_to[i]   = to_hi_gt[i / 16] || (to_hi_eq[i / 16] && to_lo_ge[i % 16]);
+    // From next up to the new number, across the wrap when the new number is below next
+    assign skipped[i] = jump_to_q >= jump_from_q ? at_or_after_from[i] && !at_or_after_to[i]
+                                                 : at_or_after_from[i] || !at_or_after_to[i];
+  end
+
+  // Clear the acknowledged numbers, oldest up to ack_seq, on the edge on which oldest moves. Once a
+  // new flit behind next has let oldest pass next, the window wraps over these numbers, so their
+  // old entries must not count as logged.
+  for (genvar n = 0; n < 16; n++) begin : g_ack_nibble
+    assign oldest_hi_gt[n] = 4'(n) > alloc_oldest[7:4];
+    assign oldest_hi_eq[n] = 4'(n) == alloc_oldest[7:4];
+    assign oldest_lo_ge[n] = 4'(n) >= alloc_oldest[3:0];
+    assign ack_hi_gt[n]    = 4'(n) > ack_seq[7:4];
+    assign ack_hi_eq[n]    = 4'(n) == ack_seq[7:4];
+    assign ack_lo_gt[n]    = 4'(n) > ack_seq[3:0];
+  end
+
+  for (genvar i = 0; i < 256; i++) begin : g_ack
+    assign at_or_after_oldest[i] = oldest_hi_gt[i / 16] || (oldest_hi_eq[i / 16] && oldest_lo_ge[i % 16]);
+    assign after_ack[i]          = ack_hi_gt[i / 16] || (ack_hi_eq[i / 16] && ack_lo_gt[i % 16]);
+    assign acked[i] = ack_seq >= alloc_oldest ? at_or_after_oldest[i] && !after_ack[i]
+                                              : at_or_after_oldest[i] || !after_ack[i];
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      logged_q <= 256'd0;
+    end else begin
+      logged_q <= logged_q & ~(jump_q ? skipped : 256'd0) & ~(ack_valid ? acked : 256'd0);
+      if (alloc_new) begin
+        logged_q[alloc_seq] <= 1'b1;
+      end
+    end
+  end
+
+  assign logged         = logged_q;
   assign tag_write_busy = write_q;
   assign tag_write_seq  = write_seq_q;
   assign tag_written    = written_q;
@@ -91,6 +187,7 @@
     if (!rst) begin
       assert (!(ctrlog_read && ctrlog_write));
       assert (!(taglog_read && write_q));
+      assert (!(jump_q && alloc_new));
     end
   end
 
--- a/rtl/ide_retry_ctrl.sv
+++ b/rtl/ide_retry_ctrl.sv
@@ -18,6 +18,8 @@
   input  logic [7:0] sent_seq,
   output logic [7:0] oldest,
   output logic [7:0] next,
+  output logic       ack_valid,
+  output logic [7:0] ack_seq,
   output logic [7:0] allocated_count,
   output logic       window_full,
   output logic       event_rty_drop,
@@ -54,7 +56,9 @@
   logic [7:0] count_q;
   logic       full_q;
 
-  assign take = rty_valid && ready_q;
+  // The synchronized reset holds rty_ready low in the cycle before its first edge, so that no retry
+  // is taken on the edge that clears the port
+  assign take = rty_valid && ready_q && !rst;
 
   // Register each transfer before judging it, because rty_seq arrives late
   always_ff @(posedge clk) begin
@@ -141,11 +145,13 @@
     end
   end
 
-  assign rty_ready       = ready_q;
+  assign rty_ready       = ready_q && !rst;
   assign ing_rpl_valid   = rpl_valid_q;
   assign ing_rpl_seq     = rpl_seq_q;
   assign ing_new_ready   = new_ready_q;
   assign oldest          = oldest_q;
+  assign ack_valid       = acknowledge;
+  assign ack_seq         = cap_seq_q;
   assign next            = next_q;
   assign allocated_count = count_q;
   assign window_full     = full_q;
--- a/rtl/ide_tx.sv
+++ b/rtl/ide_tx.sv
@@ -53,6 +53,7 @@
   // Resets
   logic         rst;
   logic         rst_csr;
+  logic         rst_csr_core;
 
   // Ingress and framer
   logic         head_valid;
@@ -127,6 +128,8 @@
 
   // Window
   logic [7:0]   oldest;
+  logic         ack_valid;
+  logic [7:0]   ack_seq;
   logic [7:0]   next;
   logic [7:0]   allocated_count;
   logic         window_full;
@@ -145,6 +148,7 @@
   logic         tag_write_busy;
   logic [7:0]   tag_write_seq;
   logic [255:0] tag_written;
+  logic [255:0] logged;
   logic         sent_valid;
 
   // Register port
@@ -176,6 +180,15 @@
     .rst       (rst_csr)
   );
 
+  // Revision D0: the register-port reset into clk, for the core side of the
+  // register handshake
+  ide_reset_sync u_rst_sync_csr_core (
+    .clk       (clk),
+    .rst_n_in  (rst_csr_n),
+    .test_mode (test_mode),
+    .rst       (rst_csr_core)
+  );
+
   // Ingress
   ide_ing_skid #(
     .WIDTH (146)
@@ -232,6 +245,7 @@
     .allocated_count   (allocated_count),
     .replay_closing    (replay_closing),
     .tag_written       (tag_written),
+    .logged            (logged),
     .tag_write_busy    (tag_write_busy),
     .tag_write_seq     (tag_write_seq),
     .alloc_valid       (alloc_new_q),
@@ -317,7 +331,12 @@
     .tag_write_seq  (tag_write_seq),
     .alloc_new      (alloc_new_q),
     .alloc_seq      (alloc_seq_q),
-    .tag_written    (tag_written)
+    .alloc_next     (next),
+    .alloc_oldest   (oldest),
+    .ack_valid      (ack_valid),
+    .ack_seq        (ack_seq),
+    .tag_written    (tag_written),
+    .logged         (logged)
   );
 
   // Acknowledge window and retries
@@ -339,6 +358,8 @@
     .sent_seq        (egress_data[143:136]),
     .oldest          (oldest),
     .next            (next),
+    .ack_valid       (ack_valid),
+    .ack_seq         (ack_seq),
     .allocated_count (allocated_count),
     .window_full     (window_full),
     .event_rty_drop  (events[0]),
@@ -513,6 +534,7 @@
   ) u_csr_regs (
     .clk        (clk),
     .rst        (rst),
+    .csr_rst    (rst_csr_core),
     .core_req   (core_req),
     .core_we    (core_we),
     .core_word  (core_word),

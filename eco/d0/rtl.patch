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
--- a/rtl/ide_tx.sv
+++ b/rtl/ide_tx.sv
@@ -53,6 +53,7 @@
   // Resets
   logic         rst;
   logic         rst_csr;
+  logic         rst_csr_core;
 
   // Ingress and framer
   logic         head_valid;
@@ -176,6 +177,15 @@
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
@@ -513,6 +523,7 @@
   ) u_csr_regs (
     .clk        (clk),
     .rst        (rst),
+    .csr_rst    (rst_csr_core),
     .core_req   (core_req),
     .core_we    (core_we),
     .core_word  (core_word),

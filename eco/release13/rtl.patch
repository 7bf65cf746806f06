--- a/rtl/accept_queue.sv
+++ b/rtl/accept_queue.sv
@@ -19,7 +19,8 @@
   output logic [5:0]  start_depth,
   output logic [2:0]  start_octant,
   output logic [7:0]  dropped_full,
-  output logic [7:0]  dropped_stale
+  output logic [7:0]  dropped_stale,
+  output logic        history_full
 );
 
   localparam int ENTRIES = 4;
@@ -85,6 +86,8 @@
 
   assign full_event = request && !voter_restart && !unwritten && full;
 
+  assign history_full = written_count[6];
+
   // written crossings since the last start
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
--- a/rtl/config_unit.sv
+++ b/rtl/config_unit.sv
@@ -9,6 +9,7 @@
   input  logic [11:0] crossing_now,
   input  logic [7:0]  dropped_full,
   input  logic [7:0]  dropped_stale,
+  input  logic        history_full,
   input  logic [7:0]  flush_losses,
   input  logic        status_grant,
   output logic [5:0]  cfg_depth,
@@ -50,6 +51,7 @@
     .cfg_mask         (cfg_mask),
     .dropped_full     (dropped_full),
     .dropped_stale    (dropped_stale),
+    .history_full     (history_full),
     .flush_losses     (flush_losses),
     .command_errors   (command_errors),
     .status_request   (status_request),
--- a/rtl/history.sv
+++ b/rtl/history.sv
@@ -17,7 +17,8 @@
   output logic          copy_word_cancel,
   output logic [31:0]   copy_word,
   output logic [7:0]    dropped_full,
-  output logic [7:0]    dropped_stale
+  output logic [7:0]    dropped_stale,
+  output logic          history_full
 );
 
   logic         write_running;
@@ -145,7 +146,8 @@
     .start_depth    (start_depth),
     .start_octant   (start_octant),
     .dropped_full   (dropped_full),
-    .dropped_stale  (dropped_stale)
+    .dropped_stale  (dropped_stale),
+    .history_full   (history_full)
   );
 
   copy_engine u_copy (
--- a/rtl/octant_concentrator.sv
+++ b/rtl/octant_concentrator.sv
@@ -637,6 +637,7 @@
   logic [31:0]   copy_word;
   logic [7:0]    dropped_full;
   logic [7:0]    dropped_stale;
+  logic          history_full;
   logic          status_grant;
   logic          status_request;
   logic          status_word_valid;
@@ -662,7 +663,8 @@
     .copy_word_cancel(copy_word_cancel),
     .copy_word       (copy_word),
     .dropped_full    (dropped_full),
-    .dropped_stale   (dropped_stale)
+    .dropped_stale   (dropped_stale),
+    .history_full    (history_full)
   );
 
   readout u_readout (
@@ -698,6 +700,7 @@
     .crossing_now     (crossing_now),
     .dropped_full     (dropped_full),
     .dropped_stale    (dropped_stale),
+    .history_full     (history_full),
     .flush_losses     (flush_losses),
     .status_grant     (status_grant),
     .cfg_depth        (cfg_depth),
--- a/rtl/status_writer.sv
+++ b/rtl/status_writer.sv
@@ -12,6 +12,7 @@
   input  logic [9:0]  cfg_mask,
   input  logic [7:0]  dropped_full,
   input  logic [7:0]  dropped_stale,
+  input  logic        history_full,
   input  logic [7:0]  flush_losses,
   input  logic [7:0]  command_errors,
   output logic        status_request,
@@ -25,6 +26,7 @@
   logic [29:0] word1;
   logic [29:0] word2;
   logic [30:0] word3;
+  logic        word3_history_full;
   logic [31:0] word4;
 
   // pending request, merged with any further request until granted
@@ -57,6 +59,7 @@
       word1 <= {link_flags[39:30], link_flags[29:20], link_flags[9:0]};
       word2 <= {link_flags[59:50], link_flags[49:40], link_flags[19:10]};
       word3 <= {voter_running, link_flags[69:60], links_up, cfg_mask};
+      word3_history_full <= history_full;
       word4 <= {dropped_full, dropped_stale, flush_losses, command_errors};
     end
   end
@@ -69,7 +72,7 @@
     end else if (next_word[1]) begin
       status_word <= {2'b00, word2};
     end else if (next_word[2]) begin
-      status_word <= {word3[30], 1'b0, word3[29:0]};
+      status_word <= {word3[30], word3_history_full, word3[29:0]};
     end else if (next_word[3]) begin
       status_word <= word4;
     end

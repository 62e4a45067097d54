--- a/rtl/fhp_dl_parser.sv
+++ b/rtl/fhp_dl_parser.sv
@@ -120,11 +120,18 @@
   end
 
   // CLOCK GATE
-  logic parse_clk;
+  // While DL_ENABLE is clear the gate also opens as long as a stream holds an expectation, so that the
+  // sequence clear below is clocked without a beat. Every other register on parse_clk is written only
+  // under a beat_valid term, so these extra edges leave it unchanged.
+  logic       parse_clk;
+  logic [3:0] seq_seen;
+  logic       seq_forget;
+
+  assign seq_forget = ~dl_enable & (|seq_seen);
 
   fhp_clock_gate u_parse_gate (
     .clk(clk),
-    .enable(beat_valid | ~rst_n),
+    .enable(beat_valid | ~rst_n | seq_forget),
     .test_en(scan_en),
     .gclk(parse_clk)
   );
@@ -216,7 +223,8 @@
   end
 
   // SEQUENCE CHECK
-  logic [3:0]      seq_seen;
+  // Every expectation is forgotten on each edge while DL_ENABLE is clear, ahead of a check at beat 2, so a
+  // packet in flight at the clear cannot set one again.
   logic [3:0][7:0] seq_expect;
   logic            seq_check;
   logic            seq_error_now;
@@ -226,7 +234,7 @@
   assign seq_error_now = seq_seen[packet_stream] & (packet_seq != seq_expect[packet_stream]);
 
   always_ff @(posedge parse_clk) begin
-    if (!rst_n) begin
+    if (!rst_n || !dl_enable) begin
       seq_seen <= '0;
     end else if (seq_check) begin
       seq_seen[packet_stream] <= 1'b1;

--- a/tb/fhp_tb_pkg.sv
+++ b/tb/fhp_tb_pkg.sv
@@ -307,6 +307,11 @@
       epoch_first_record = records.size();
     endfunction
 
+    // Clearing DL_ENABLE forgets what every stream expects.
+    function void forget_sequences();
+      for (int s = 0; s < STREAMS; s++) seq_known[s] = 1'b0;
+    endfunction
+
     function dl_record new_record();
       dl_record r = new();
       r.id = records.size();
--- a/tb/sennar_fhp_tb.sv
+++ b/tb/sennar_fhp_tb.sv
@@ -414,6 +414,7 @@
     reg_write(REG_CONTROL, {30'b0, dl_enable, ul_enable});
     cfg.ul_enable = ul_enable;
     cfg.dl_enable = dl_enable;
+    if (!dl_enable) dl_board.forget_sequences();
     ul_board.enable_changed($realtime, ul_enable);
   endtask
 
@@ -1474,7 +1475,8 @@
 
   // TEST: DOWNLINK FORMAT
   // Well-formed packets with gaps in tvalid, each header fault, an unknown eAxC, SEQ_ID faults,
-  // early tlast, trailing bytes, numPrbu 0, exponents above 7, a PRB left out and DL_ENABLE low.
+  // early tlast, trailing bytes, numPrbu 0, exponents above 7, a PRB left out, DL_ENABLE low with packets
+  // discarded, and DL_ENABLE cleared and set again with no beat between.
   task automatic dl_spoiled(int stream, symbol_time_t symbol, int kind);
     fh_packet packet;
     dl_record r = dl_packet(stream, symbol, 0, 3, "header fault", packet);
@@ -1565,15 +1567,20 @@
           dl_send(0, next, 4, 4, 0, 1'b0, "after the missing PRB");
         end
         6: begin
+          // The discarded packets use up the SEQ_ID that each stream expects, so each stream comes back one
+          // past it. Only a clear that forgets the expectations leaves DL_SEQERR where it was.
           set_control(1'b0, 1'b0);
-          for (int s = 0; s < STREAMS; s++) begin
-            dl_seq[s] = dl_seq[s] - 8'd1;
-            dl_send(s, next, 0, 8, 0, 1'b0, "downlink disabled");
-          end
+          for (int s = 0; s < STREAMS; s++) dl_send(s, next, 0, 8, 0, 1'b0, "downlink disabled");
           dl_drain();
           set_control(1'b0, 1'b1);
           if (dl_ready_while_disabled == 0) fail("no beat taken while DL_ENABLE was 0");
         end
+        8: begin
+          set_control(1'b0, 1'b0);
+          set_control(1'b0, 1'b1);
+          for (int s = 0; s < STREAMS; s++) dl_seq[s] = dl_seq[s] + 8'd100;
+          dl_send_symbol(next, 5 * k, 1'b0, "after a clear with no beat");
+        end
         default: dl_send_symbol(next, 5 * k, 1'b0, "well formed");
       endcase
     end

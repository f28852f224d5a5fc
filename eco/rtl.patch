--- a/rtl/hpd_dump_reader.sv
+++ b/rtl/hpd_dump_reader.sv
@@ -5,6 +5,8 @@
 // clk_sys reset, or at the first slot boundary after a clk_adc reset was seen,
 // we raise the restart request and clear the read pointer when it is
 // answered. Nothing is read until the four-phase handshake has completed.
+// The first slot read after a restart that a clk_adc reset started is marked
+// restart here as well as by the writer.
 module hpd_dump_reader
   import hpd_pkg::*;
 (
@@ -54,6 +56,9 @@
   logic       restart_ack_sync;
   logic       restart_needed;
   logic       restart_pending;
+  logic       restart_quiet;
+  logic       refill_pending;
+  logic       refill_mark;
 
   logic [5:0] write_gray_sync;
   logic [5:0] write_gray_stage3;
@@ -131,6 +136,30 @@
     end
   end
 
+  // A clk_adc reset seen, kept until the first slot after the FIFO restart
+  // that it starts has been read: the restart clears the read pointer, and
+  // bit 0 of the Gray pointer is first set when that slot's last lane moves.
+  // The writer marks the first epoch after its own reset restart, but when the
+  // request was answered before the reset ended (clk_sys stopped), that epoch
+  // is written ahead of the second restart that this reset starts, which drops
+  // it. So every lane of the first slot read after the restart is marked here.
+  // The reset synchronizer shows a clk_adc reset after a clk_sys reset too, where
+  // the mark changes nothing, because the sections restart every lane anyway.
+  assign restart_quiet = !restart_needed && !restart_req;
+  assign refill_mark = refill_pending && restart_quiet;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      refill_pending <= 1'b0;
+    end else begin
+      if (!adc_running) begin
+        refill_pending <= 1'b1;
+      end else if (restart_quiet && read_gray[0]) begin
+        refill_pending <= 1'b0;
+      end
+    end
+  end
+
   // slot sequence and restart handshake
   assign move = (state == HOLD) && (!out_valid || out_ready);
   assign read_count_next = read_count + 1'b1;
@@ -240,7 +269,7 @@
         out_last <= (lane == LAST_LANE);
         out_i <= capture_i[SAMPLE_BITS-1:0];
         out_q <= capture_q[SAMPLE_BITS-1:0];
-        out_restart <= capture_i[SAMPLE_BITS+1];
+        out_restart <= capture_i[SAMPLE_BITS+1] || refill_mark;
         out_lost <= capture_i[SAMPLE_BITS];
         out_ovr <= capture_q[SAMPLE_BITS];
       end

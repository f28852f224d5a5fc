--- a/rtl/hpd.sv
+++ b/rtl/hpd.sv
@@ -350,6 +350,7 @@
     .clk        (clk_sys_root),
     .rst_n      (rst_sys_sync_n),
     .adc_reset_n(rst_adc_n),
+    .test_mode  (test_mode),
     .write_gray (dump_write_gray),
     .read_gray  (dump_read_gray),
     .restart_req(dump_restart_req),
--- a/rtl/hpd_dump_reader.sv
+++ b/rtl/hpd_dump_reader.sv
@@ -6,13 +6,15 @@
 // we raise the restart request and clear the read pointer when it is
 // answered. Nothing is read until the four-phase handshake has completed.
 // The first slot read after a restart that a clk_adc reset started is marked
-// restart here as well as by the writer.
+// restart here as well as by the writer. The clk_adc reset pin clears a flop
+// that clk_sys sets again, so a reset is seen even while clk_sys is stopped.
 module hpd_dump_reader
   import hpd_pkg::*;
 (
   input  logic                   clk,
   input  logic                   rst_n,
   input  logic                   adc_reset_n,
+  input  logic                   test_mode,
 
   input  logic [5:0]             write_gray,
   output logic [5:0]             read_gray,
@@ -52,6 +54,8 @@
 
   state_t state;
 
+  logic       adc_reset_clear_n;
+  logic       adc_reset_seen_n;
   logic       adc_running;
   logic       restart_ack_sync;
   logic       restart_needed;
@@ -59,6 +63,7 @@
   logic       restart_quiet;
   logic       refill_pending;
   logic       refill_mark;
+  logic       slot_mark;
 
   logic [5:0] write_gray_sync;
   logic [5:0] write_gray_stage3;
@@ -75,11 +80,26 @@
   logic [9:0]             rd_data_i_unused;
   logic [10:0]            rd_data_q_unused;
 
+  // A clk_adc reset that lies wholly inside a clk_sys stop would pass a plain
+  // synchronizer unseen. The pin clears this flop and the next clk_sys edge
+  // sets it, so the synchronizer sees at least one low cycle. Test mode holds
+  // the clear off, so in shift and capture this is a plain scan flop and
+  // rst_adc_n reaches no clk_sys flop.
+  assign adc_reset_clear_n = adc_reset_n || test_mode;
+
+  always_ff @(posedge clk or negedge adc_reset_clear_n) begin
+    if (!adc_reset_clear_n) begin
+      adc_reset_seen_n <= 1'b0;
+    end else begin
+      adc_reset_seen_n <= 1'b1;
+    end
+  end
+
   // clk_adc reset pin, acknowledge and write pointer
   hpd_sync u_adc_reset_sync (
     .clk     (clk),
     .rst_n   (rst_n),
-    .async_in(adc_reset_n),
+    .async_in(adc_reset_seen_n),
     .sync_out(adc_running)
   );
 
@@ -146,7 +166,7 @@
   // The reset synchronizer shows a clk_adc reset after a clk_sys reset too, where
   // the mark changes nothing, because the sections restart every lane anyway.
   assign restart_quiet = !restart_needed && !restart_req;
-  assign refill_mark = refill_pending && restart_quiet;
+  assign refill_mark = refill_pending && restart_quiet && !read_gray[0];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -160,6 +180,20 @@
     end
   end
 
+  // The mark of a slot is taken in IDLE, up to the edge that issues its first
+  // read. A clk_adc reset seen later, during the slot's reads, raises
+  // restart_needed and would drop refill_mark for the slot's last lanes. The
+  // mark ends with read_gray[0], which rises as the first slot's last lane
+  // moves, because refill_pending clears only on the next edge, which can
+  // already issue a waiting second slot.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slot_mark <= 1'b0;
+    end else if (state == IDLE) begin
+      slot_mark <= refill_mark;
+    end
+  end
+
   // slot sequence and restart handshake
   assign move = (state == HOLD) && (!out_valid || out_ready);
   assign read_count_next = read_count + 1'b1;
@@ -269,7 +303,7 @@
         out_last <= (lane == LAST_LANE);
         out_i <= capture_i[SAMPLE_BITS-1:0];
         out_q <= capture_q[SAMPLE_BITS-1:0];
-        out_restart <= capture_i[SAMPLE_BITS+1] || refill_mark;
+        out_restart <= capture_i[SAMPLE_BITS+1] || slot_mark;
         out_lost <= capture_i[SAMPLE_BITS];
         out_ovr <= capture_q[SAMPLE_BITS];
       end

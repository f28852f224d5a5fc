--- a/rtl/hpd.sv
+++ b/rtl/hpd.sv
@@ -98,6 +98,20 @@
     .rst_n    (rst_reg_sync_n)
   );
 
+  // The register handshake is cleared only while all three reset pins are low,
+  // as at power-up, because a bank may still be finishing a transfer.
+  logic rst_all_pin_n;
+  logic rst_handshake_n;
+
+  assign rst_all_pin_n = rst_sys_n || rst_adc_n || rst_reg_n;
+
+  hpd_reset_sync u_rst_all (
+    .clk      (clk_reg_root),
+    .rst_pin_n(rst_all_pin_n),
+    .test_mode(test_mode),
+    .rst_n    (rst_handshake_n)
+  );
+
   // scan chains are stitched in the flow
   assign scan_out = '0;
 
@@ -123,6 +137,7 @@
   hpd_regport u_regport (
     .clk       (clk_reg_root),
     .rst_n     (rst_reg_sync_n),
+    .handshake_rst_n(rst_handshake_n),
     .reg_req   (reg_req),
     .reg_we    (reg_we),
     .reg_addr  (reg_addr),
@@ -527,6 +542,7 @@
   logic                   c_last;
   logic [SAMPLE_BITS-1:0] c_i;
   logic [SAMPLE_BITS-1:0] c_q;
+  logic                   c_restart;
   logic                   c_filling;
   logic                   c_lost;
   logic                   c_ovr;
@@ -563,7 +579,7 @@
     .out_last    (c_last),
     .out_i       (c_i),
     .out_q       (c_q),
-    .out_restart (),
+    .out_restart (c_restart),
     .out_filling (c_filling),
     .out_lost    (c_lost),
     .out_ovr     (c_ovr),
@@ -613,6 +629,7 @@
     .in_last        (c_last),
     .in_i           (c_i),
     .in_q           (c_q),
+    .in_restart     (c_restart),
     .in_filling     (c_filling),
     .in_lost        (c_lost),
     .in_ovr         (c_ovr),
--- a/rtl/hpd_bridge_target.sv
+++ b/rtl/hpd_bridge_target.sv
@@ -1,8 +1,7 @@
 // Target end of the register bridge, one in each of clk_sys and clk_adc.
 // It synchronizes the request level from clk_reg, runs one bus access on the
 // held address and data, keeps the read data and holds its acknowledge level
-// high until the request falls. A request that falls before the access has
-// finished (a clk_reg reset) still lets the access complete.
+// high until the request falls.
 module hpd_bridge_target (
   input  logic        clk,
   input  logic        rst_n,
--- a/rtl/hpd_combiner.sv
+++ b/rtl/hpd_combiner.sv
@@ -20,6 +20,7 @@
   input  logic                           in_last,
   input  logic signed [SAMPLE_BITS-1:0]  in_i,
   input  logic signed [SAMPLE_BITS-1:0]  in_q,
+  input  logic                           in_restart,
   input  logic                           in_filling,
   input  logic                           in_lost,
   input  logic                           in_ovr,
@@ -113,6 +114,8 @@
   lane_tag_t            incoming;
   lane_tag_t            head;
   logic [19:0]          head_phase;
+  logic [DEPTH-1:0]     restart_entry;
+  logic                 head_restart;
 
   assign incoming.lane = in_lane;
   assign incoming.first = in_first;
@@ -129,6 +132,7 @@
         tag_entry[slot] <= '0;
         phase_entry[slot] <= '0;
       end
+      restart_entry <= '0;
       tag_slot <= '0;
       phase_slot <= '0;
       head_slot <= '0;
@@ -136,6 +140,7 @@
     end else begin
       if (accept) begin
         tag_entry[tag_slot] <= incoming;
+        restart_entry[tag_slot] <= in_restart;
         tag_slot <= next_slot(tag_slot);
       end
       if (phase_valid) begin
@@ -150,6 +155,7 @@
   end
 
   assign head = tag_entry[head_slot];
+  assign head_restart = restart_entry[head_slot];
   assign head_phase = phase_entry[head_slot];
 
   // Lane step sequence. A step starts in cycle 0 and issues the count there,
@@ -288,8 +294,10 @@
 
   assign rho_final = acquire ? '0 : product[55:16];
 
-  // An epoch whose first lane is filling is an acquisition, locked or not, and
-  // its prediction must be zero when that lane's count is issued. A lane that
+  // An epoch whose first lane is filling or carries the dump's restart mark is
+  // an acquisition, locked or not, and its prediction must be zero when that
+  // lane's count is issued. The mark matters where no lane fills (N = 1 in
+  // both sections), since the NCO phases have moved. A lane that
   // is already waiting at the epoch end clears it there. One that comes later
   // waits at least 16 cycles for its phase, and meanwhile the prediction loads
   // the product. That is zero whenever no step runs and no rate result is due,
@@ -300,7 +308,7 @@
     if (!rst_n) begin
       restart_waiting <= 1'b0;
     end else begin
-      restart_waiting <= (admitted != '0) && head.first && head.filling;
+      restart_waiting <= (admitted != '0) && head.first && (head.filling || head_restart);
     end
   end
 
@@ -315,7 +323,7 @@
       locked <= 1'b0;
     end else begin
       if (start && head.first) begin
-        acquire <= !locked || head.filling;
+        acquire <= !locked || head.filling || head_restart;
       end
       if (time_result || clear_prediction) begin
         tau_p <= product[55:16];
--- a/rtl/hpd_regport.sv
+++ b/rtl/hpd_regport.sv
@@ -3,11 +3,15 @@
 // clk_adc bank through a four-phase handshake with held address and data.
 // A new transfer starts only when both synchronized acknowledges are low, so
 // the held flops never change under an access that a target is still making.
+// rst_reg_n clears only the answer and SCRATCH. The handshake runs on through
+// it, because a bank finishes a transfer on its own clock, and only a reset
+// of all three domains (handshake_rst_n) clears it.
 module hpd_regport
   import hpd_pkg::*;
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        handshake_rst_n,
 
   input  logic        reg_req,
   input  logic        reg_we,
@@ -52,23 +56,20 @@
   // acknowledge synchronizers
   hpd_sync u_sys_ack_sync (
     .clk     (clk),
-    .rst_n   (rst_n),
+    .rst_n   (handshake_rst_n),
     .async_in(sys_ack),
     .sync_out(sys_ack_sync)
   );
 
   hpd_sync u_adc_ack_sync (
     .clk     (clk),
-    .rst_n   (rst_n),
+    .rst_n   (handshake_rst_n),
     .async_in(adc_ack),
     .sync_out(adc_ack_sync)
   );
 
   // accept
-  // A clk_reg reset drops the request levels, and its minimum length of
-  // 8 cycles outlasts any bank access, so both acknowledges are low again
-  // when the port leaves reset and a local access answers at once.
-  assign start = (state == IDLE) && armed && reg_req && !sys_ack_sync && !adc_ack_sync;
+  assign start = rst_n && (state == IDLE) && armed && reg_req && !sys_ack_sync && !adc_ack_sync;
 
   // held transfer flops, no reset
   always_ff @(posedge clk) begin
@@ -93,58 +94,74 @@
   assign target_rdata = adc_req ? adc_rdata : sys_rdata;
 
   // transfer sequence
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // It stands still while rst_reg_n is low. A request that falls while its
+  // transfer is under way (the controller reset with the port) re-arms the
+  // port, and that transfer then ends without an answer, leaving reg_rdata.
+  always_ff @(posedge clk or negedge handshake_rst_n) begin
+    if (!handshake_rst_n) begin
       state <= IDLE;
       armed <= 1'b1;
       sys_req <= 1'b0;
       adc_req <= 1'b0;
-      reg_ack <= 1'b0;
-      reg_rdata <= '0;
-      scratch <= '0;
     end else begin
-      reg_ack <= 1'b0;
-
       if (start) begin
         armed <= 1'b0;
       end else if (!reg_req) begin
         armed <= 1'b1;
       end
 
-      case (state)
-        IDLE: begin
-          if (start) begin
-            state <= DECODE;
+      if (rst_n) begin
+        case (state)
+          IDLE: begin
+            if (start) begin
+              state <= DECODE;
+            end
           end
-        end
-        DECODE: begin
-          // 0xC0 and up local, below 0x40 clk_adc, the rest clk_sys
-          if (xfer_addr[7:6] == 2'b11) begin
-            state <= IDLE;
-            reg_ack <= 1'b1;
-            reg_rdata <= xfer_we ? '0 : local_rdata;
-            if (xfer_we && xfer_addr == SCRATCH_ADDR) begin
-              scratch <= xfer_wdata;
+          DECODE: begin
+            // 0xC0 and up local, below 0x40 clk_adc, the rest clk_sys
+            if (xfer_addr[7:6] == 2'b11) begin
+              state <= IDLE;
+            end else begin
+              state <= WAIT_ACK;
+              adc_req <= (xfer_addr[7:6] == 2'b00);
+              sys_req <= (xfer_addr[7:6] != 2'b00);
             end
-          end else begin
-            state <= WAIT_ACK;
-            adc_req <= (xfer_addr[7:6] == 2'b00);
-            sys_req <= (xfer_addr[7:6] != 2'b00);
           end
-        end
-        WAIT_ACK: begin
-          if (target_ack) begin
+          WAIT_ACK: begin
+            if (target_ack) begin
+              state <= IDLE;
+              sys_req <= 1'b0;
+              adc_req <= 1'b0;
+            end
+          end
+          default: begin
             state <= IDLE;
-            reg_ack <= 1'b1;
-            reg_rdata <= xfer_we ? '0 : target_rdata;
-            sys_req <= 1'b0;
-            adc_req <= 1'b0;
           end
+        endcase
+      end
+    end
+  end
+
+  // answer and local registers
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reg_ack <= 1'b0;
+      reg_rdata <= '0;
+      scratch <= '0;
+    end else begin
+      reg_ack <= 1'b0;
+      if (state == DECODE && xfer_addr[7:6] == 2'b11) begin
+        if (!armed) begin
+          reg_ack <= 1'b1;
+          reg_rdata <= xfer_we ? '0 : local_rdata;
         end
-        default: begin
-          state <= IDLE;
+        if (xfer_we && xfer_addr == SCRATCH_ADDR) begin
+          scratch <= xfer_wdata;
         end
-      endcase
+      end else if (state == WAIT_ACK && target_ack && !armed) begin
+        reg_ack <= 1'b1;
+        reg_rdata <= xfer_we ? '0 : target_rdata;
+      end
     end
   end
 

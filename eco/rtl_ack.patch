--- a/rtl/hpd_regport.sv
+++ b/rtl/hpd_regport.sv
@@ -5,7 +5,9 @@
 // the held flops never change under an access that a target is still making.
 // rst_reg_n clears only the answer and SCRATCH. The handshake runs on through
 // it, because a bank finishes a transfer on its own clock, and only a reset
-// of all three domains (handshake_rst_n) clears it.
+// of all three domains (handshake_rst_n) clears it. Whether the held request
+// has been answered, and whether a reset took its acknowledge away before the
+// controller could sample it, is kept through every reset.
 module hpd_regport
   import hpd_pkg::*;
 (
@@ -52,6 +54,13 @@
   logic [31:0] target_rdata;
   logic [31:0] scratch;
   logic [31:0] local_rdata;
+  logic answer;
+  logic answered;
+  logic ack_raised;
+  logic ack_owed;
+  logic resend;
+  logic [31:0] kept_rdata;
+  logic [31:0] rdata_next;
 
   // acknowledge synchronizers
   hpd_sync u_sys_ack_sync (
@@ -69,7 +78,7 @@
   );
 
   // accept
-  assign start = rst_n && (state == IDLE) && armed && reg_req && !sys_ack_sync && !adc_ack_sync;
+  assign start = rst_n && (state == IDLE) && armed && !answered && reg_req && !sys_ack_sync && !adc_ack_sync;
 
   // held transfer flops, no reset
   always_ff @(posedge clk) begin
@@ -142,6 +151,45 @@
     end
   end
 
+  // Acknowledge lost to a reset
+  // A reset in the acknowledge's cycle clears reg_ack before the controller
+  // samples it, and the controller then keeps the request. The port raises
+  // the acknowledge again once it leaves reset, with the data of the access
+  // already made, and repeats a SCRATCH write that the reset undid. The flags
+  // follow reg_req, so they need it low at one clk_reg edge after power-up.
+  assign answer = !armed && ((state == DECODE && xfer_addr[7:6] == 2'b11) || (state == WAIT_ACK && target_ack));
+  assign resend = rst_n && ack_owed && reg_req;
+
+  always_comb begin
+    if (resend) begin
+      rdata_next = kept_rdata;
+    end else if (answer) begin
+      rdata_next = xfer_we ? '0 : (state == DECODE && xfer_addr[7:6] == 2'b11 ? local_rdata : target_rdata);
+    end else begin
+      rdata_next = reg_rdata;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reg_req) begin
+      answered <= 1'b0;
+      ack_owed <= 1'b0;
+    end else begin
+      if (rst_n && answer) begin
+        answered <= 1'b1;
+      end
+      if (!rst_n && ack_raised) begin
+        ack_owed <= 1'b1;
+      end else if (resend) begin
+        ack_owed <= 1'b0;
+      end
+    end
+    ack_raised <= rst_n && (answer || resend);
+    if (rst_n) begin
+      kept_rdata <= rdata_next;
+    end
+  end
+
   // answer and local registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -149,18 +197,10 @@
       reg_rdata <= '0;
       scratch <= '0;
     end else begin
-      reg_ack <= 1'b0;
-      if (state == DECODE && xfer_addr[7:6] == 2'b11) begin
-        if (!armed) begin
-          reg_ack <= 1'b1;
-          reg_rdata <= xfer_we ? '0 : local_rdata;
-        end
-        if (xfer_we && xfer_addr == SCRATCH_ADDR) begin
-          scratch <= xfer_wdata;
-        end
-      end else if (state == WAIT_ACK && target_ack && !armed) begin
-        reg_ack <= 1'b1;
-        reg_rdata <= xfer_we ? '0 : target_rdata;
+      reg_ack <= answer || resend;
+      reg_rdata <= rdata_next;
+      if ((resend || (state == DECODE && xfer_addr[7:6] == 2'b11)) && xfer_we && xfer_addr == SCRATCH_ADDR) begin
+        scratch <= xfer_wdata;
       end
     end
   end

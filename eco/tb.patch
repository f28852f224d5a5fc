--- a/tb/hpd_tb.sv
+++ b/tb/hpd_tb.sv
@@ -1754,9 +1754,14 @@
   // rst_adc_n twice, the second while the FIFO restart request after the first is still unanswered, and
   // clk_sys stopped from the middle of the second reset until three epochs after it. The clk_sys side has
   // seen the second reset, so it restarts the FIFO once more and no epoch written while it stood still
-  // gives a record.
+  // gives a record. The records after the restart must still refill and acquire as after any reset.
   task automatic reset_in_fifo_restart();
     int first;
+    int length1;
+    int length2;
+    int filling_records;
+    int start_epoch;
+    int index;
     longint restart_ps;
     port_acquire();
     @(negedge clk_reg);
@@ -1798,6 +1803,34 @@
     restart_mapping();
     latency_check = 1;
     wait_record(record_count + 2, 4.0 * EPOCH_NS, "records with the latency check again");
+
+    // refill after the restart
+    length1 = int'(model_value[ADDR_MA1_LENGTH]) + 1;
+    length2 = int'(model_value[ADDR_MA2_LENGTH]) + 1;
+    filling_records = length1 + length2 - 2;
+    if ((filling_records > 0 && !record_word[first][FILLING]) || !record_word[first][ACQUIRE])
+      fail($sformatf("first record after the second rst_adc_n: %s, expected %s", record_text(record_word[first]),
+                     filling_records > 0 ? "filling and acquire" : "acquire"));
+    check_refill(first, filling_records, filling_records, "refill after the second rst_adc_n");
+    for (int r = first + 1; r < first + filling_records && r < record_count; r++)
+      if (record_word[r][FILLING] && !record_word[r][ACQUIRE])
+        fail($sformatf("record %0d in the refill after the second rst_adc_n: %s, expected filling and acquire", r,
+                       record_text(record_word[r])));
+
+    // registers, then the case from a new start
+    check_model(1, 1, 1, "after the second rst_adc_n");
+    reg_expect(ADDR_NCO_START, 0, "NCO_START after the second rst_adc_n");
+    for (int i = 0; i < case_write_count; i++)
+      if (case_writes[i][39:32] < 8'h40)
+        reg_write(case_writes[i][39:32], case_writes[i][31:0]);
+    start_nco(-1, start_epoch);
+    wait_case_record(case_length1 + case_length2 + 9, "after the second rst_adc_n", index);
+    if (index < 0)
+      return;
+    for (int r = first + filling_records + 2; r < compare_first_record - 1; r++)
+      if (record_word[r][FILLING] || record_word[r][ACQUIRE] || record_word[r][LOST])
+        fail($sformatf("record %0d after the refill that follows the second rst_adc_n: %s, expected plain", r,
+                       record_text(record_word[r])));
   endtask
 
   task automatic run_reset_reg();

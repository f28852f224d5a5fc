--- a/tb/hpd_tb.sv
+++ b/tb/hpd_tb.sv
@@ -1834,6 +1834,271 @@
                        record_text(record_word[r])));
   endtask
 
+  // rst_adc_n wholly inside a clk_sys stop. The clk_sys side cannot sample the reset pin while its clock
+  // stands still, yet it must restart the FIFO once the clock runs again, and the records after that must
+  // refill as after any clk_adc reset.
+  task automatic reset_in_sys_stop(input real lead_ns, input real width_ns, input real tail_ns, input string what);
+    int stop_record;
+    int first;
+    int reset_epoch;
+    int next_epoch;
+    int dropped;
+    int start_epoch;
+    int index;
+    int refill;
+    logic [31:0] value;
+    longint restart_ps;
+    longint deadline;
+
+    // stop, reset, run again
+    wait_record(record_count, 2.0 * EPOCH_NS, what);
+    port_acquire();
+    latency_check = 0;
+    sys_clock_enable = 0;
+    if (clk_sys)
+      @(negedge clk_sys);
+    #(lead_ns);
+    move_off_edges(width_ns);
+    assert_resets(0, 1, 0);
+    reset_epoch = generation_base[adc_generation % 256];
+    #(width_ns);
+    release_resets();
+    #(tail_ns);
+    sys_clock_enable = 1;
+    restart_ps = now_ps();
+    stop_record = record_count;
+    port_release();
+
+    // first record of the new epochs
+    first = -1;
+    deadline = now_ps() + 8 * EPOCH_PS;
+    while (first < 0 && now_ps() < deadline) begin
+      @(negedge clk_reg);
+      for (int r = stop_record; r < record_count && first < 0; r++)
+        if (record_word[r][LOST])
+          first = r;
+    end
+    if (first < 0) begin
+      fail($sformatf("%s: no record carries lost within 8 epochs of the clk_sys restart (%0d records came)", what,
+                     record_count - stop_record));
+      return;
+    end
+    if (first - stop_record > 3)
+      fail($sformatf("%s: %0d records between the clk_sys restart and the first record after rst_adc_n", what,
+                     first - stop_record));
+    next_epoch = reset_epoch;
+    while (next_epoch < epoch_count && epoch_end_ps[next_epoch] <= restart_ps)
+      next_epoch++;
+    if (next_epoch >= epoch_count || record_ps[first] <= epoch_end_ps[next_epoch])
+      fail($sformatf("%s: record %0d came before the first epoch that ended after the clk_sys restart", what,
+                     first));
+
+    // refill
+    refill = case_length1 + case_length2 - 2;
+    if (!record_word[first][FILLING] || !record_word[first][ACQUIRE])
+      fail($sformatf("%s: first record after rst_adc_n: %s, expected lost, filling and acquire", what,
+                     record_text(record_word[first])));
+    check_refill(first, refill, refill, what);
+    for (int r = first + 1; r < record_count; r++)
+      if (record_ps[r] - record_ps[r-1] < EPOCH_PS - 28_000)
+        fail($sformatf("%s: records %0d and %0d only %0d ps apart", what, r - 1, r, record_ps[r] - record_ps[r-1]));
+    restart_mapping();
+    latency_check = 1;
+
+    // Every epoch that ended before clk_sys ran again is dropped, and the restart handshake may drop two more.
+    dropped = 0;
+    for (int e = reset_epoch; e < epoch_count && epoch_end_ps[e] <= restart_ps; e++)
+      dropped++;
+    reg_read(ADDR_DUMP_LOST_COUNT, value);
+    if (value < dropped || value > dropped + 2)
+      fail($sformatf("%s: DUMP_LOST_COUNT reads %0d with %0d epochs ended during the stop", what, value, dropped));
+    check_adc_epoch(what);
+
+    // shadows and the case from a new start
+    for (int i = 0; i < case_write_count; i++)
+      if (case_writes[i][39:32] < 8'h40)
+        reg_write(case_writes[i][39:32], case_writes[i][31:0]);
+    start_nco(-1, start_epoch);
+    wait_case_record(case_length1 + case_length2 + 1, what, index);
+    note($sformatf("%s: %0d records before the first new one, %0d epochs dropped", what, first - stop_record,
+                   value));
+  endtask
+
+  task automatic run_reset_adc_stop(input bit fresh);
+    int acquired;
+    real lead [0:5] = '{100.0, 100.0, 1400.0, 300.0, 50.0, 2.0 * EPOCH_NS};
+    real width [0:5] = '{RESET_NS, RESET_NS, RESET_NS, 700.0, 2500.0, 6400.0};
+    real tail [0:5] = '{100.0, 3.0 * EPOCH_NS, 50.0, 400.0, 1000.0, 30.0};
+    if (fresh)
+      prologue("workload", acquired);
+    for (int i = 0; i < 6; i++) begin
+      reset_in_sys_stop(lead[i], width[i], tail[i],
+                        $sformatf("rst_adc_n of %0.0f ns, %0.0f ns into a clk_sys stop of %0.0f ns", width[i],
+                                  lead[i], lead[i] + width[i] + tail[i]));
+      if (failures > 0)
+        return;
+    end
+  endtask
+
+  // The double rst_adc_n of reset_in_fifo_restart, then a third one at the given time after the last sample
+  // of the first epoch written after the FIFO restart. The writer's restart mark of that epoch went with the
+  // dropped epochs, so the clk_sys side must mark every lane of its slot, even when the third reset comes
+  // during the slot's reads. While section 1 fills it holds section 2 at zero, so that record and its
+  // history do not depend on the samples and must equal the case's first record, apart from overrange.
+  task automatic third_reset_trial(input real offset_ns, output bit slot_recorded);
+    int restart_record;
+    int first;
+    int slot_epoch;
+    int slot_sample;
+    int start_epoch;
+    int index;
+    logic [47:0] expected;
+    logic [31:0] low_word;
+    logic [31:0] high_word;
+    string what = $sformatf("third rst_adc_n %0.1f ns after the first slot's epoch", offset_ns);
+    slot_recorded = 0;
+
+    // two resets as in reset_adc
+    port_acquire();
+    @(negedge clk_reg);
+    #(reg_half_ns / 2.0);
+    move_off_edges(RESET_NS);
+    assert_resets(0, 1, 0);
+    #(RESET_NS);
+    release_resets();
+    #30.0;
+    move_off_edges(RESET_NS);
+    assert_resets(0, 1, 0);
+    #(RESET_NS / 2.0);
+    latency_check = 0;
+    sys_clock_enable = 0;
+    #(RESET_NS / 2.0);
+    release_resets();
+
+    // clk_sys again early in the fourth epoch, which is then the first one written
+    do
+      @(negedge clk_reg);
+    while (!(sample_now >= 192 && sample_now % 64 >= 16 && sample_now % 64 <= 19));
+    slot_sample = sample_now - sample_now % 64;
+    slot_epoch = generation_base[adc_generation % 256] + slot_sample / 64;
+    restart_record = record_count;
+    sys_clock_enable = 1;
+
+    // third reset
+    wait (epoch_count > slot_epoch);
+    expected = case_records[0];
+    expected[OVERRANGE] = overrange_at(slot_sample + 63) != overrange_at(slot_sample - 1);
+    while (now_ps() < epoch_end_ps[slot_epoch] + longint'(offset_ns * 1000.0))
+      #0.1;
+    move_off_edges(RESET_NS);
+    assert_resets(0, 1, 0);
+    #(RESET_NS);
+    release_resets();
+    port_release();
+
+    // record and history of the slot, when it was read
+    wait_record(restart_record, 5.0 * EPOCH_NS, what);
+    if (record_count <= restart_record)
+      return;
+    first = restart_record;
+    slot_recorded = record_ps[first] - epoch_end_ps[slot_epoch] < LATENCY_LIMIT_PS;
+    if (slot_recorded) begin
+      if (!record_word[first][LOST] || !record_matches(record_word[first], expected, compare_mask))
+        fail($sformatf("%s: record %0d of the slot: got %s, expected lost and %s", what, first,
+                       record_text(record_word[first]), record_text(expected)));
+      reg_write(ADDR_HIST_INDEX, (record_since_reset[first] % 64) << 3);
+      for (int k = 0; k < harmonics; k++) begin
+        reg_read(ADDR_HIST_DATA_LO, low_word);
+        reg_read(ADDR_HIST_DATA_HI, high_word);
+        if ({high_word, low_word} != case_history[k])
+          fail($sformatf("%s: history of record %0d lane %0d: got %h, expected %h", what, first, k,
+                         {high_word, low_word}, case_history[k]));
+      end
+      first++;
+    end
+
+    // first record after the third reset
+    wait_record(first, 5.0 * EPOCH_NS, what);
+    if (record_count <= first)
+      return;
+    if (!record_word[first][LOST] || !record_word[first][FILLING] || !record_word[first][ACQUIRE])
+      fail($sformatf("%s: first record after it: %s, expected lost, filling and acquire", what,
+                     record_text(record_word[first])));
+    restart_mapping();
+    latency_check = 1;
+
+    // shadows and the case from a new start
+    for (int i = 0; i < case_write_count; i++)
+      if (case_writes[i][39:32] < 8'h40)
+        reg_write(case_writes[i][39:32], case_writes[i][31:0]);
+    start_nco(-1, start_epoch);
+    wait_case_record(case_length1 + case_length2 + 1, what, index);
+  endtask
+
+  task automatic run_reset_adc_third(input bit fresh);
+    int acquired;
+    int recorded = 0;
+    int trials = 0;
+    bit slot_recorded;
+    if (fresh)
+      prologue("workload", acquired);
+    if (case_length1 < 2)
+      fail("case workload needs N1 of at least 2");
+    for (real offset = 85.0; offset < 245.0; offset += 5.3) begin
+      third_reset_trial(offset, slot_recorded);
+      trials++;
+      recorded += slot_recorded;
+    end
+    if (recorded == 0 || recorded == trials)
+      fail($sformatf("the slot was recorded in %0d of %0d trials, so the sweep missed its reads", recorded, trials));
+    note($sformatf("%0d trials, the slot recorded in %0d", trials, recorded));
+  endtask
+
+  // rst_adc_n with clk_sys running, then clk_sys stopped for three epochs shortly after it ends, so that the
+  // first slots after the FIFO restart wait for the reader together and only the first is marked
+  task automatic backlog_trial(input real gap_ns);
+    int stop_record;
+    int first;
+    string what = $sformatf("clk_sys stop %0.1f ns after rst_adc_n", gap_ns);
+    wait_record(record_count, 2.0 * EPOCH_NS, what);
+    port_acquire();
+    latency_check = 0;
+    stop_record = record_count;
+    @(negedge clk_reg);
+    move_off_edges(RESET_NS);
+    assert_resets(0, 1, 0);
+    #(RESET_NS);
+    release_resets();
+    #(gap_ns);
+    sys_clock_enable = 0;
+    #(3.0 * EPOCH_NS);
+    sys_clock_enable = 1;
+    port_release();
+    first = -1;
+    for (int n = 0; n < 12 && first < 0; n++) begin
+      wait_record(record_count, 2.0 * EPOCH_NS, what);
+      for (int r = stop_record; r < record_count && first < 0; r++)
+        if (record_word[r][LOST])
+          first = r;
+    end
+    if (first < 0) begin
+      fail($sformatf("%s: no record carries lost", what));
+      return;
+    end
+    check_refill(first, case_length1 + case_length2 - 2, case_length1 + case_length2 - 2, what);
+    restart_mapping();
+    latency_check = 1;
+    wait_record(record_count + 4, 8.0 * EPOCH_NS, what);
+  endtask
+
+  task automatic run_reset_adc_backlog(input bit fresh);
+    int acquired;
+    if (fresh)
+      prologue("workload", acquired);
+    for (real gap = 0.0; gap < 700.0; gap += 35.0)
+      backlog_trial(gap);
+  endtask
+
   task automatic run_reset_reg();
     int acquired;
     int index;
@@ -2613,7 +2878,10 @@
       "ecc": set_run(3943, 250.0);
       "ecc_sweep": set_run(5563, 300.0);
       "reset_sys": set_run(5119, 250.0);
-      "reset_adc": set_run(6377, 250.0);
+      "reset_adc": set_run(6377, 2000.0);
+      "reset_adc_stop": set_run(3299, 400.0);
+      "reset_adc_third": set_run(7057, 900.0);
+      "reset_adc_backlog": set_run(4931, 500.0);
       "reset_reg": set_run(7731, 200.0);
       "reset_min": set_run(8189, 300.0);
       "acquire": set_run(9413, 150.0);
@@ -2630,7 +2898,15 @@
       "ecc": run_ecc();
       "ecc_sweep": run_ecc_sweep();
       "reset_sys": run_reset_sys();
-      "reset_adc": run_reset_adc();
+      "reset_adc": begin
+        run_reset_adc();
+        run_reset_adc_stop(0);
+        run_reset_adc_third(0);
+        run_reset_adc_backlog(0);
+      end
+      "reset_adc_stop": run_reset_adc_stop(1);
+      "reset_adc_third": run_reset_adc_third(1);
+      "reset_adc_backlog": run_reset_adc_backlog(1);
       "reset_reg": run_reset_reg();
       "reset_min": run_reset_min();
       "acquire": run_acquire();

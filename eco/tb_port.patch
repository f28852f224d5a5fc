--- a/tb/hpd_tb.sv
+++ b/tb/hpd_tb.sv
@@ -159,6 +159,7 @@
   real adc_phase_ns = 1.237;
   real reg_phase_ns = 3.5;
   bit sys_clock_enable = 1;
+  bit adc_clock_enable = 1;
   bit reg_clock_enable = 1;
   real scan_half_ns = 20.0;
   bit scan_clock_enable = 0;
@@ -176,7 +177,7 @@
     wait (clocks_started);
     #(adc_phase_ns);
     forever begin
-      clk_adc = 1;
+      clk_adc = adc_clock_enable;
       #(adc_half_ns);
       clk_adc = 0;
       #(adc_half_ns);
@@ -327,10 +328,13 @@
   int stream_shift = 0;
   int stream_next_shift = 0;
   int stream_next_from = -1;
+  bit stream_tones = 0;
+  int tone_harmonic [0:3] = '{1, 20, 21, 23};
 
   initial generation_base[0] = 0;
 
-  always @(posedge clk_adc) begin : adc_log
+  // Cleared at the pin too, since clk_adc can be stopped for a whole reset.
+  always @(posedge clk_adc or negedge rst_adc_n) begin : adc_log
     int sample;
     if (!rst_adc_n) begin
       adc_edges = 0;
@@ -365,7 +369,9 @@
       stream_shift = stream_next_shift;
       stream_next_from = -1;
     end
-    if (index < 0 || stream_random || case_sample_count == 0) begin
+    if (index >= 0 && stream_tones) begin
+      word = {4'b0, tone_sample(index)};
+    end else if (index < 0 || stream_random || case_sample_count == 0) begin
       word = {3'b0, $urandom_range(63) == 0, 12'($urandom)};
     end else begin
       position = index - stream_shift;
@@ -377,6 +383,19 @@
     adc_data = word[11:0];
   end
 
+  // Lane k's tone is 170 cos(2 pi M_k (3 s / 64 + 0.3)), three whole cycles of harmonic M_k per epoch, so
+  // its phase is M_k * 0.3 cycles against an NCO that starts on an epoch boundary. The sum gets a few LSB
+  // of noise.
+  function automatic logic [11:0] tone_sample(int sample);
+    real value = 0.0;
+    real cycles;
+    for (int k = 0; k < 4; k++) begin
+      cycles = real'((longint'(tone_harmonic[k]) * 3 * sample) % 64) / 64.0 + 0.3 * tone_harmonic[k];
+      value += 170.0 * $cos(2.0 * 3.141592653589793 * cycles);
+    end
+    return 12'(int'(value) + int'($urandom_range(6)) - 3);
+  endfunction
+
   function automatic int overrange_at(int sample);
     if (sample < 0)
       return 0;
@@ -400,7 +419,8 @@
   int mapped_epoch = -1;
   bit verbose = 0;
 
-  always @(posedge clk_sys)
+  // Cleared at the pin too, since clk_sys can be stopped for a whole reset.
+  always @(posedge clk_sys or negedge rst_sys_n)
     sys_edges = rst_sys_n ? sys_edges + 1 : 0;
 
   always @(negedge clk_sys) begin : sys_monitor
@@ -530,28 +550,18 @@
                      record_ps[index] - epoch_end_ps[epoch]));
   endfunction
 
-  // The start epoch restarts every lane. If its first lane fills, it is an acquisition from zero as after a
-  // reset. With N = 1 in both sections no lane fills, so a combiner that was locked tracks it, and then only
-  // its flags are known.
+  // The start epoch carries restart, so it is an acquisition from zero as after a reset, whatever the lock
+  // state before it, and its record equals the case's first.
   function automatic void check_start_record(int index);
-    bit locked_before;
     if (index < 0 || record_since_reset[index + 1] == 0) begin
       fail("no record of the start epoch before the first compared record");
       return;
     end
-    locked_before = record_since_reset[index] != 0 && !record_word[index-1][FILLING];
     if (compare_latency)
       check_latency(index, compare_anchor_epoch - 1, "start record");
-    if (!locked_before || case_records[0][FILLING]) begin
-      if (!record_matches(record_word[index], case_records[0], compare_mask))
-        fail($sformatf("record %0d (case record 0): got %s, expected %s", index, record_text(record_word[index]),
-                       record_text(case_records[0])));
-    end else if (record_word[index][FILLING] || record_word[index][ACQUIRE]
-                 || record_word[index][OVERRANGE] != case_records[0][OVERRANGE]) begin
-      fail($sformatf("record %0d at the restart of a locked combiner: got %s, expected no filling, no acquire, %s",
-                     index, record_text(record_word[index]),
-                     case_records[0][OVERRANGE] ? "overrange" : "no overrange"));
-    end
+    if (!record_matches(record_word[index], case_records[0], compare_mask))
+      fail($sformatf("record %0d (case record 0): got %s, expected %s", index, record_text(record_word[index]),
+                     record_text(case_records[0])));
     compared++;
   endfunction
 
@@ -628,6 +638,7 @@
   int request_posedge = 0;
   int answer_cycles = 0;
   int ack_count = 0;
+  int acks_seen = 0;
   logic [31:0] ack_data = 0;
   longint ack_ps = 0;
   bit ack_timed_out = 0;
@@ -653,6 +664,7 @@
         ack_before = 0;
       end else begin
         if (reg_ack) begin
+          acks_seen++;
           if (ack_before) begin
             fail("reg_ack high for more than one cycle");
           end else if (!request_pending) begin
@@ -674,7 +686,8 @@
         ack_before = reg_ack;
       end
       if (request_pending && rst_sys_n && rst_adc_n && rst_reg_n
-          && (sys_clock_enable || reg_addr < 8'h40 || reg_addr >= 8'hC0)) begin
+          && (sys_clock_enable || reg_addr < 8'h40 || reg_addr >= 8'hC0)
+          && (adc_clock_enable || reg_addr >= 8'h40)) begin
         pending_cycles++;
         if (pending_cycles > TRANSFER_LIMIT_CYCLES) begin
           fail($sformatf("no reg_ack within %0d clk_reg cycles for address %02h", TRANSFER_LIMIT_CYCLES, reg_addr));
@@ -814,6 +827,15 @@
     end
   endtask
 
+  // The controller may give up a request that has no acknowledge while rst_reg_n is low.
+  function automatic void withdraw_request();
+    reg_req = 0;
+    request_pending = 0;
+    ack_timed_out = 1;
+    ack_data = 0;
+    ack_count++;
+  endfunction
+
   task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
     port_acquire();
@@ -2099,12 +2121,239 @@
       backlog_trial(gap);
   endtask
 
+  // bank trial values
+  localparam logic [31:0] VALUE_BEFORE = 32'h2003;
+  localparam logic [31:0] VALUE_AFTER = 32'h479B;
+  localparam real OVERLAP_NS = 3.0;
+
+  // A HIST_DATA_HI read of slot 10 lane 0 with rst_reg_n falling three quarters of a cycle after the given
+  // clk_reg rising edge after its acceptance. The request stays up through the reset, so it must act and be
+  // acknowledged once, and the index moves by one lane.
+  task automatic held_read_trial(input int reset_edge, input logic [31:0] high_word);
+    logic [31:0] value;
+    int seen;
+    longint assert_ps = 0;
+    string what = $sformatf("HIST_DATA_HI held through rst_reg_n from edge %0d", reset_edge);
+    reg_write(ADDR_HIST_INDEX, 32'h050);
+    reg_read(ADDR_HIST_DATA_LO, value);
+    port_acquire();
+    @(negedge clk_reg);
+    seen = acks_seen;
+    fork
+      transfer_now(0, ADDR_HIST_DATA_HI, 0, value);
+      begin
+        repeat (reset_edge + 1)
+          @(negedge clk_reg);
+        #(reg_half_ns / 2.0);
+        move_off_edges(RESET_NS);
+        assert_ps = now_ps();
+        assert_resets(0, 0, 1);
+        #(RESET_NS);
+        release_resets();
+      end
+    join
+    repeat (8)
+      @(negedge clk_reg);
+    port_release();
+
+    if (acks_seen - seen != 1)
+      fail($sformatf("%s: %0d acknowledges, expected one", what, acks_seen - seen));
+    if (acknowledge_ps > assert_ps && acknowledge_ps < release_ps + 2 * longint'(reg_half_ns * 2000.0))
+      fail($sformatf("%s: acknowledged before the port left reset", what));
+    if (value != high_word)
+      fail($sformatf("%s: acknowledged with %h, expected %h", what, value, high_word));
+    reg_expect(ADDR_HIST_INDEX, 32'h051, what);
+  endtask
+
+  // The controller keeps reg_req up after the acknowledge, with the fields changed to a write of SCRATCH
+  // when change is set, and rst_reg_n falls a cycle later. Nothing may be taken until reg_req has been low.
+  task automatic answered_request_trial(input logic [7:0] address, input bit change, input string what);
+    logic [31:0] value;
+    int count;
+    int seen;
+    release_delay = 24;
+    port_acquire();
+    @(negedge clk_reg);
+    count = ack_count;
+    fork
+      transfer_now(0, address, 0, value);
+      begin
+        wait (ack_count != count);
+        if (change) begin
+          reg_we = 1;
+          reg_addr = ADDR_SCRATCH;
+          reg_wdata = $urandom | 1;
+        end
+        seen = acks_seen;
+        timed_reset(1, 0, 0, 1);
+        repeat (12)
+          @(negedge clk_reg);
+        if (acks_seen != seen)
+          fail($sformatf("%s: %0d acknowledges after rst_reg_n with reg_req never low", what, acks_seen - seen));
+      end
+    join
+    release_delay = 0;
+    port_release();
+  endtask
+
+  // A bank read with the bank's clock stopped low at the given clk_reg rising edge after its acceptance,
+  // or in the cycle in which reg_ack rises (edge below 0), and rst_reg_n during the stop. A read left
+  // without an acknowledge is given up during the reset. Then a write is raised so that the port can take it
+  // in its first cycle after the reset, and it must wait for the clock and land.
+  task automatic stopped_bank_trial(input bit adc_bank, input logic [7:0] address, input int stop_edge);
+    logic [31:0] value;
+    int count;
+    int index;
+    bit acknowledged = 0;
+    string what;
+    reg_write(address, VALUE_BEFORE);
+    port_acquire();
+    @(negedge clk_reg);
+    count = ack_count;
+    fork
+      transfer_now(0, address, 0, value);
+      begin
+        if (stop_edge < 0)
+          @(posedge reg_ack);
+        else
+          repeat (stop_edge + 1)
+            @(posedge clk_reg);
+        if (adc_bank)
+          adc_clock_enable = 0;
+        else
+          sys_clock_enable = 0;
+        @(negedge clk_reg);
+        #(reg_half_ns / 2.0);
+        move_off_edges(RESET_NS);
+        acknowledged = ack_count != count;
+        assert_resets(0, 0, 1);
+        if (!acknowledged)
+          withdraw_request();
+        #(RESET_NS);
+        release_resets();
+      end
+    join
+    what = $sformatf("%s stopped %s, then rst_reg_n", adc_bank ? "clk_adc" : "clk_sys",
+                     acknowledged ? "as reg_ack rose for a read" : $sformatf("at edge %0d of an unanswered read",
+                                                                             stop_edge));
+
+    // write in the first cycle after the reset
+    index = reg_posedges;
+    while (reg_posedges < index + 2)
+      @(negedge clk_reg);
+    count = ack_count;
+    fork
+      transfer_now(1, address, VALUE_AFTER, value);
+      begin
+        repeat (12)
+          @(negedge clk_reg);
+        if (ack_count != count)
+          fail($sformatf("%s: the next write was acknowledged with the clock still stopped", what));
+        adc_clock_enable = 1;
+        sys_clock_enable = 1;
+      end
+    join
+    port_release();
+    reg_expect(address, VALUE_AFTER, what);
+  endtask
+
+  task automatic stopped_bank_sweep(input bit adc_bank, input logic [7:0] address);
+    logic [31:0] value;
+    int answer_edge;
+    reg_write(address, VALUE_BEFORE);
+    reg_read(address, value);
+    answer_edge = answer_cycles - 1;
+    for (int stop_edge = 1; stop_edge < answer_edge; stop_edge++)
+      stopped_bank_trial(adc_bank, address, stop_edge);
+    stopped_bank_trial(adc_bank, address, -1);
+  endtask
+
+  // A bank write handed over but not yet made, then all three resets low together with the controller reset
+  // too. The write must be dropped without an acknowledge, and the register keeps its reset value. In the
+  // long form the bank's clock is stopped from before the request until after a minimum-length reset. In the
+  // short form the bank is held in its own reset, and the other two resets fall just after a clk_reg rising
+  // edge, OVERLAP_NS before the bank's reset rises. The bank then sees the request within that clk_reg
+  // cycle, so the clear has to act on the reset pins rather than at the next clk_reg edge.
+  task automatic all_reset_trial(input bit adc_bank, input bit short_overlap);
+    logic [7:0] address = adc_bank ? ADDR_NCO_OFS + 8'(2 * (harmonics - 1)) : ADDR_GAIN_T + 8'(harmonics - 1);
+    logic [31:0] value;
+    int seen;
+    string clock_name = adc_bank ? "clk_adc" : "clk_sys";
+    string reset_name = adc_bank ? "rst_adc_n" : "rst_sys_n";
+    string what;
+    if (short_overlap)
+      what = $sformatf("write to %02h in %s, then all three resets for the last %0.0f ns of it", address,
+                       reset_name, OVERLAP_NS);
+    else
+      what = $sformatf("write to %02h with %s stopped, then all three resets", address, clock_name);
+    reg_write(address, VALUE_BEFORE);
+    port_acquire();
+
+    // bank unable to take the write
+    @(negedge clk_reg);
+    if (short_overlap) begin
+      #(reg_half_ns / 2.0);
+      move_off_edges(RESET_NS);
+      assert_resets(!adc_bank, adc_bank, 0);
+      @(negedge clk_reg);
+    end else if (adc_bank) begin
+      adc_clock_enable = 0;
+    end else begin
+      sys_clock_enable = 0;
+    end
+
+    // write handed over, then the resets
+    seen = acks_seen;
+    fork
+      transfer_now(1, address, VALUE_AFTER, value);
+      begin
+        if (short_overlap) begin
+          #(RESET_NS);
+          @(posedge clk_reg);
+          #1.0;
+          move_off_edges(OVERLAP_NS);
+          assert_resets(adc_bank, !adc_bank, 1);
+          withdraw_request();
+          #(OVERLAP_NS);
+          if (adc_bank)
+            rst_adc_n = 1;
+          else
+            rst_sys_n = 1;
+        end else begin
+          repeat (4)
+            @(negedge clk_reg);
+          #(reg_half_ns / 2.0);
+          move_off_edges(RESET_NS);
+          assert_resets(1, 1, 1);
+          withdraw_request();
+        end
+        #(RESET_NS);
+        move_off_edges(0.0);
+        release_resets();
+      end
+    join
+
+    // clock again, no answer, no write
+    repeat (2)
+      @(negedge clk_reg);
+    adc_clock_enable = 1;
+    sys_clock_enable = 1;
+    repeat (16)
+      @(negedge clk_reg);
+    port_release();
+    if (acks_seen != seen)
+      fail($sformatf("%s: %0d acknowledges for the dropped write", what, acks_seen - seen));
+    reg_expect(address, reset_value(address), what);
+  endtask
+
   task automatic run_reset_reg();
     int acquired;
     int index;
     logic [31:0] value;
     logic [31:0] pattern = $urandom;
     logic [31:0] target = 32'($urandom_range(511));
+    logic [31:0] high_word;
+    int answer_edge;
     prologue("workload", acquired);
     reg_write(ADDR_SCRATCH, pattern);
     reg_expect(ADDR_SCRATCH, pattern, "SCRATCH");
@@ -2145,6 +2394,48 @@
     wait_case_record(compared + 4, "records across rst_reg_n", index);
     if (compare_state != COMPARE_RUN && compare_state != COMPARE_DONE)
       fail("the record comparison stopped across rst_reg_n");
+    compare_stop_epoch = epoch_of_record(record_count);
+
+    // requests answered before rst_reg_n
+    answered_request_trial(ADDR_SCRATCH, 1, "SCRATCH read held after its acknowledge and changed to a write");
+    reg_expect(ADDR_SCRATCH, 0, "SCRATCH after a write raised with reg_req never low");
+    reg_write(ADDR_HIST_CTRL, 1);
+    for (int i = 0; i < 8; i++) begin
+      reg_read(ADDR_HIST_CTRL, value);
+      if (value[1])
+        break;
+    end
+    if (value != 3)
+      fail($sformatf("HIST_CTRL reads %h after the freeze request", value));
+    reg_write(ADDR_HIST_INDEX, 32'h050);
+    reg_read(ADDR_HIST_DATA_LO, value);
+    answered_request_trial(ADDR_HIST_DATA_HI, 0, "HIST_DATA_HI held after its acknowledge");
+    reg_expect(ADDR_HIST_INDEX, 32'h051, "HIST_DATA_HI held after its acknowledge through rst_reg_n");
+
+    // requests held through rst_reg_n
+    reg_write(ADDR_HIST_INDEX, 32'h050);
+    reg_read(ADDR_HIST_DATA_LO, value);
+    reg_read(ADDR_HIST_DATA_HI, high_word);
+    answer_edge = answer_cycles - 1;
+    for (int reset_edge = 2; reset_edge < answer_edge; reset_edge++)
+      held_read_trial(reset_edge, high_word);
+    reg_write(ADDR_HIST_CTRL, 0);
+
+    // bank clock stopped across rst_reg_n
+    latency_check = 0;
+    compare_latency = 0;
+    stopped_bank_sweep(0, ADDR_GAIN_T + 8'(harmonics - 1));
+    stopped_bank_sweep(1, ADDR_NCO_OFS + 8'(2 * (harmonics - 1)));
+
+    // all three resets across a bank write
+    for (int form = 0; form < 2; form++) begin
+      all_reset_trial(0, form);
+      all_reset_trial(1, form);
+    end
+    wait_epochs(8);
+    restart_mapping();
+    latency_check = 1;
+    wait_record(record_count + 3, 5.0 * EPOCH_NS, "records after the clock stops");
   endtask
 
   // random state and reset sweep
@@ -2296,6 +2587,89 @@
     end
   endtask
 
+  function automatic real record_cycles(int index);
+    return real'($signed(record_word[index][39:0])) / real'(1 << 24);
+  endfunction
+
+  function automatic bit near_time(int index, real expected);
+    real difference = record_cycles(index) - expected;
+    return difference < 0.005 && difference > -0.005;
+  endfunction
+
+  // The tones give a time of 0.3 cycles. After an acquisition at N = 2 both sections go to N = 1, so no lane
+  // fills, and new offsets of M_k * 0.1 cycles with an NCO start move the time to 0.2 cycles. Tracking from
+  // 0.3 would resolve the cycle counts of the higher lanes wrongly and settle near 0.24, so the start epoch
+  // must be an acquisition.
+  task automatic start_at_length_one();
+    logic [31:0] value;
+    int epoch;
+    int start_epoch;
+    int moved = -1;
+    string what = "NCO start at N = 1";
+    if (harmonics != 4) begin
+      fail($sformatf("%s: the tones need H = 4", what));
+      return;
+    end
+    stream_tones = 1;
+    for (int k = 0; k < 4; k++) begin
+      reg_write(ADDR_HARM_M + 8'(k), tone_harmonic[k]);
+      reg_write(ADDR_SCALE + 8'(k), ((1 << 24) + tone_harmonic[k] / 2) / tone_harmonic[k]);
+      reg_write(ADDR_GAIN_T + 8'(k), 32'h4000);
+      reg_write(ADDR_GAIN_R + 8'(k), 0);
+      reg_write(ADDR_NCO_INC + 8'(2 * k), 32'(longint'(tone_harmonic[k]) * 3 * (1 << 26)));
+      reg_write(ADDR_NCO_OFS + 8'(2 * k), 0);
+    end
+    reg_write(ADDR_MA1_LENGTH, 1);
+    reg_write(ADDR_MA2_LENGTH, 1);
+    reg_write(ADDR_NCO_START, 1);
+    wait_record(request_records + 8, 10.0 * EPOCH_NS, "tones at N = 2");
+
+    // tracking at N = 1
+    reg_write(ADDR_MA1_LENGTH, 0);
+    reg_write(ADDR_MA2_LENGTH, 0);
+    wait_record(request_records + 6, 8.0 * EPOCH_NS, "tones at N = 1");
+    for (int r = record_count - 3; r < record_count; r++)
+      if (!near_time(r, 0.3) || (record_word[r][47:40] & 8'h03) != 0)
+        fail($sformatf("%s: record %0d before the start reads %0.4f cycles (%s), expected 0.300 unflagged", what,
+                       r, record_cycles(r), record_text(record_word[r])));
+    for (int k = 0; k < 4; k++)
+      reg_write(ADDR_NCO_OFS + 8'(2 * k), 32'(longint'(real'(tone_harmonic[k]) * 0.1 * 4294967296.0)));
+
+    // start at the next epoch
+    port_acquire();
+    wait_epoch_sample(8, 11);
+    epoch = sample_now / 64 + 1;
+    start_epoch = generation_base[adc_generation % 256] + epoch;
+    transfer_now(1, ADDR_NCO_START, 1, value);
+    port_release();
+    if (acknowledge_sample >= 64 * epoch - 1)
+      fail($sformatf("%s: NCO_START acknowledged after sample %0d, too late for epoch %0d", what, 64 * epoch - 1,
+                     epoch));
+    wait_record(request_records + 9, 12.0 * EPOCH_NS, what);
+
+    // The first record that leaves 0.3 is the start epoch's.
+    for (int r = request_records; r < record_count && moved < 0; r++)
+      if (!near_time(r, 0.3))
+        moved = r;
+    if (moved < 0 || moved + 5 >= record_count) begin
+      fail($sformatf("%s: the records do not leave 0.3 cycles", what));
+      return;
+    end
+    if (start_epoch >= epoch_count || record_ps[moved] <= epoch_end_ps[start_epoch]
+        || record_ps[moved] - epoch_end_ps[start_epoch] >= LATENCY_LIMIT_PS)
+      fail($sformatf("%s: record %0d, the first to leave 0.3 cycles, is not the start epoch's", what, moved));
+    if (!record_word[moved][ACQUIRE] || record_word[moved][FILLING])
+      fail($sformatf("%s: record %0d of the start epoch is not an acquisition (%s)", what, moved,
+                     record_text(record_word[moved])));
+    for (int r = moved; r <= moved + 5; r++) begin
+      if (!near_time(r, 0.2))
+        fail($sformatf("%s: record %0d reads %0.4f cycles, expected 0.200", what, r, record_cycles(r)));
+      if (r > moved && (record_word[r][47:40] & 8'h03) != 0)
+        fail($sformatf("%s: record %0d after the acquisition still flagged (%s)", what, r,
+                       record_text(record_word[r])));
+    end
+  endtask
+
   task automatic run_restart();
     int acquired;
     int start_epoch;
@@ -2349,6 +2723,7 @@
     wait_case_record(case_length1 + case_length2 + 1, "after the restart", index);
     reg_expect(ADDR_NCO_START, 0, "NCO_START after the start applied");
     start_at_boundaries();
+    start_at_length_one();
   endtask
 
   task automatic run_fifo();

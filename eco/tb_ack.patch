--- a/tb/hpd_tb.sv
+++ b/tb/hpd_tb.sv
@@ -647,9 +647,12 @@
   bit reset_in_transfer = 0;
   longint release_ps = 0;
   int release_delay = 0;
+  longint reg_edge_ps = 0;
 
-  always @(posedge clk_reg)
+  always @(posedge clk_reg) begin
     reg_posedges++;
+    reg_edge_ps = now_ps();
+  end
 
   // The acknowledge is taken here and reg_req dropped in the same falling edge, so a driver waiting on
   // ack_count never misses it.
@@ -2196,6 +2199,117 @@
     port_release();
   endtask
 
+  // rst_reg_n falls delay_ns after the clk_reg edge that raises reg_ack, so the reset clears the acknowledge
+  // before the controller samples it, and the controller keeps the request. The port then owes one
+  // acknowledge after the reset, with the data of the access already made. With withdraw set the request is
+  // dropped during the reset instead and gets none. bank_reset 1 or 2 first holds clk_sys or clk_adc in reset
+  // from before the acceptance, so the request waits for its bank.
+  task automatic lost_ack_trial(input bit write, input logic [7:0] address, input logic [31:0] data,
+                                input logic [31:0] expected, input real delay_ns, input real length_ns,
+                                input bit withdraw, input int bank_reset, input string what);
+    logic [31:0] value = 0;
+    logic [31:0] mask = rw_mask(address);
+    int seen;
+    int start_edge;
+    int release_edge;
+    int answer_edge = 0;
+    bit answered = 0;
+    longint target_ps;
+    longint assert_ps;
+    port_acquire();
+    @(negedge clk_reg);
+
+    // The monitor sees the acknowledge that the reset takes away when the reset falls late in its cycle, so
+    // it must not drop reg_req itself.
+    release_delay = 1 << 20;
+    reg_addr = address;
+    reg_we = write;
+    reg_wdata = data;
+    pending_cycles = 0;
+    request_posedge = reg_posedges;
+    request_pending = 1;
+    reg_req = 1;
+    start_edge = reg_posedges;
+
+    // bank reset ahead of the acceptance
+    if (bank_reset != 0) begin
+      #(reg_half_ns / 2.0);
+      move_off_edges(RESET_NS);
+      assert_resets(bank_reset == 1, bank_reset == 2, 0);
+      #(RESET_NS);
+      if (bank_reset == 1)
+        rst_sys_n = 1;
+      else
+        rst_adc_n = 1;
+    end
+
+    // acknowledge taken away
+    while (!reg_ack && reg_posedges - start_edge < TRANSFER_LIMIT_CYCLES)
+      @(posedge clk_reg or posedge reg_ack);
+    if (!reg_ack) begin
+      fail($sformatf("%s: no acknowledge before rst_reg_n", what));
+      reg_req = 0;
+      request_pending = 0;
+      release_delay = 0;
+      port_release();
+      return;
+    end
+    target_ps = reg_edge_ps + longint'(delay_ns * 1000.0);
+    if (target_ps > now_ps())
+      #(real'(target_ps - now_ps()) / 1000.0);
+    move_off_edges(length_ns);
+    assert_ps = now_ps();
+    seen = acks_seen;
+    assert_resets(0, 0, 1);
+    request_pending = 1;
+    pending_cycles = 0;
+    if (withdraw) begin
+      repeat (2)
+        @(negedge clk_reg);
+      reg_req = 0;
+      request_pending = 0;
+    end
+    #(real'(assert_ps + longint'(length_ns * 1000.0) - now_ps()) / 1000.0);
+    release_resets();
+    release_edge = reg_posedges;
+
+    // answer after the reset
+    while (reg_posedges - release_edge < 40 && !(answered && reg_posedges - answer_edge >= 12)) begin
+      @(negedge clk_reg);
+      if (reg_ack && !answered) begin
+        answered = 1;
+        answer_edge = reg_posedges;
+        value = reg_rdata;
+        reg_req = 0;
+      end
+    end
+    reg_req = 0;
+    request_pending = 0;
+    release_delay = 0;
+    port_release();
+
+    if (withdraw) begin
+      if (acks_seen != seen)
+        fail($sformatf("%s: %0d acknowledges for a request withdrawn during rst_reg_n", what, acks_seen - seen));
+    end else if (!answered) begin
+      fail($sformatf("%s: no acknowledge within 40 clk_reg cycles after rst_reg_n rose", what));
+    end else begin
+      if (acks_seen - seen != 1)
+        fail($sformatf("%s: %0d acknowledges after rst_reg_n, expected one", what, acks_seen - seen));
+      if (answer_edge - release_edge != 3)
+        fail($sformatf("%s: acknowledged at clk_reg edge %0d after rst_reg_n rose, expected edge 3", what,
+                       answer_edge - release_edge));
+      if (value !== expected)
+        fail($sformatf("%s: acknowledged after rst_reg_n with %h, expected %h", what, value, expected));
+    end
+
+    // A bank write completes in its bank even when withdrawn.
+    if (write && mask != 0 && (!withdraw || address < 8'hC0)) begin
+      model_value[address] = data & mask;
+      model_known[address] = 1;
+    end
+  endtask
+
   // A bank read with the bank's clock stopped low at the given clk_reg rising edge after its acceptance,
   // or in the cycle in which reg_ack rises (edge below 0), and rst_reg_n during the stop. A read left
   // without an acknowledge is given up during the reset. Then a write is raised so that the port can take it
@@ -2346,6 +2460,130 @@
     reg_expect(address, reset_value(address), what);
   endtask
 
+  // A read answered and then held, with the fields changed to a write, through a reset of all three domains.
+  // The resets rise together, or rst_reg_n reg_lag_ns after the other two. Nothing may be taken until reg_req
+  // has been low, so both registers keep their reset values.
+  task automatic answered_all_reset_trial(input logic [7:0] address, input logic [7:0] next_address,
+                                          input logic [31:0] next_data, input real length_ns, input real reg_lag_ns);
+    int count;
+    int seen;
+    string what = $sformatf("read of %02h answered, then held as a write of %h to %02h through all three resets",
+                            address, next_data, next_address);
+    if (reg_lag_ns > 0.0)
+      what = {what, $sformatf(" with rst_reg_n last by %0.0f ns", reg_lag_ns)};
+    reg_write(address, VALUE_BEFORE);
+    port_acquire();
+    @(negedge clk_reg);
+
+    // read, fields changed at its acknowledge
+    release_delay = 1 << 20;
+    reg_addr = address;
+    reg_we = 0;
+    reg_wdata = 0;
+    pending_cycles = 0;
+    request_posedge = reg_posedges;
+    count = ack_count;
+    request_pending = 1;
+    reg_req = 1;
+    wait (ack_count != count);
+    reg_we = 1;
+    reg_addr = next_address;
+    reg_wdata = next_data;
+    seen = acks_seen;
+    if (ack_data != VALUE_BEFORE)
+      fail($sformatf("%s: the read returned %h, expected %h", what, ack_data, VALUE_BEFORE));
+
+    // all three resets, reg_req still high
+    @(negedge clk_reg);
+    #(reg_half_ns / 2.0);
+    move_off_edges(length_ns);
+    assert_resets(1, 1, 1);
+    #(length_ns);
+    if (reg_lag_ns > 0.0) begin
+      rst_sys_n = 1;
+      rst_adc_n = 1;
+      #(reg_lag_ns);
+      move_off_edges(0.0);
+    end
+    release_resets();
+    repeat (24)
+      @(negedge clk_reg);
+    if (acks_seen != seen)
+      fail($sformatf("%s: %0d acknowledges after the resets with reg_req never low", what, acks_seen - seen));
+    reg_req = 0;
+    request_pending = 0;
+    release_delay = 0;
+    port_release();
+
+    reg_expect(next_address, reset_value(next_address), what);
+    if (address != next_address)
+      reg_expect(address, reset_value(address), what);
+  endtask
+
+  // A bank write that has no acknowledge when all three resets fall, held through them. Either the bank's
+  // clock is stopped from before the request until after the reset, so the transfer is dropped, or the
+  // request rises during the reset. Either way it is served once after the reset and lands.
+  task automatic held_all_reset_trial(input bit adc_bank, input bit raise_in_reset);
+    logic [7:0] address = adc_bank ? ADDR_NCO_OFS + 8'(2 * (harmonics - 1)) : ADDR_GAIN_T + 8'(harmonics - 1);
+    logic [31:0] value;
+    int seen;
+    longint assert_ps;
+    string what;
+    if (raise_in_reset)
+      what = $sformatf("write to %02h raised during all three resets", address);
+    else
+      what = $sformatf("write to %02h with %s stopped, held through all three resets", address,
+                       adc_bank ? "clk_adc" : "clk_sys");
+    reg_write(address, VALUE_BEFORE);
+    port_acquire();
+    @(negedge clk_reg);
+    seen = acks_seen;
+
+    if (raise_in_reset) begin
+      #(reg_half_ns / 2.0);
+      move_off_edges(RESET_NS);
+      assert_ps = now_ps();
+      assert_resets(1, 1, 1);
+      repeat (3)
+        @(negedge clk_reg);
+      fork
+        transfer_now(1, address, VALUE_AFTER, value);
+        begin
+          #(real'(assert_ps + longint'(RESET_NS * 1000.0) - now_ps()) / 1000.0);
+          release_resets();
+        end
+      join
+    end else begin
+      if (adc_bank)
+        adc_clock_enable = 0;
+      else
+        sys_clock_enable = 0;
+      fork
+        transfer_now(1, address, VALUE_AFTER, value);
+        begin
+          repeat (4)
+            @(negedge clk_reg);
+          #(reg_half_ns / 2.0);
+          move_off_edges(RESET_NS);
+          assert_resets(1, 1, 1);
+          #(RESET_NS);
+          release_resets();
+          repeat (2)
+            @(negedge clk_reg);
+          adc_clock_enable = 1;
+          sys_clock_enable = 1;
+        end
+      join
+    end
+
+    repeat (12)
+      @(negedge clk_reg);
+    port_release();
+    if (acks_seen - seen != 1)
+      fail($sformatf("%s: %0d acknowledges, expected one", what, acks_seen - seen));
+    reg_expect(address, VALUE_AFTER, what);
+  endtask
+
   task automatic run_reset_reg();
     int acquired;
     int index;
@@ -2354,6 +2592,8 @@
     logic [31:0] target = 32'($urandom_range(511));
     logic [31:0] high_word;
     int answer_edge;
+    real lost_delay [0:6] = '{5.0, 33.0, 12.0, 9.0, 37.0, 22.0, 35.0};
+    string what;
     prologue("workload", acquired);
     reg_write(ADDR_SCRATCH, pattern);
     reg_expect(ADDR_SCRATCH, pattern, "SCRATCH");
@@ -2419,7 +2659,40 @@
     answer_edge = answer_cycles - 1;
     for (int reset_edge = 2; reset_edge < answer_edge; reset_edge++)
       held_read_trial(reset_edge, high_word);
+
+    // rst_reg_n in the acknowledge's cycle
+    for (int i = 0; i < 3; i++) begin
+      what = $sformatf("HIST_DATA_HI with rst_reg_n %0.1f ns after reg_ack rose", lost_delay[i]);
+      if (i == 2)
+        what = {what, ", withdrawn"};
+      reg_write(ADDR_HIST_INDEX, 32'h050);
+      reg_read(ADDR_HIST_DATA_LO, value);
+      lost_ack_trial(0, ADDR_HIST_DATA_HI, 0, high_word, lost_delay[i], RESET_NS + 100.0 * i, i == 2, 0, what);
+      reg_expect(ADDR_HIST_INDEX, 32'h051, what);
+    end
     reg_write(ADDR_HIST_CTRL, 0);
+    lost_ack_trial(0, ADDR_ID, 0, ID_BASE + 32'(harmonics), 1.5, RESET_NS, 0, 0,
+                   "ID with rst_reg_n 1.5 ns after reg_ack rose");
+    lost_ack_trial(0, ADDR_ID, 0, ID_BASE + 32'(harmonics), 29.0, RESET_NS + 200.0, 0, 0,
+                   "ID with rst_reg_n 29 ns after reg_ack rose");
+    for (int i = 0; i < 2; i++) begin
+      pattern = $urandom | 32'h1;
+      what = $sformatf("SCRATCH write of %h with rst_reg_n %0.1f ns after reg_ack rose", pattern, lost_delay[3 + i]);
+      lost_ack_trial(1, ADDR_SCRATCH, pattern, 0, lost_delay[3 + i], RESET_NS + 40.0 + 80.0 * i, 0, 0, what);
+      reg_expect(ADDR_SCRATCH, pattern, what);
+    end
+    pattern = $urandom | 32'h1;
+    reg_write(ADDR_NCO_INC, pattern);
+    lost_ack_trial(0, ADDR_NCO_INC, 0, pattern, 19.0, RESET_NS + 160.0, 0, 0,
+                   "NCO_INC_0 read with rst_reg_n 19 ns after reg_ack rose");
+    for (int i = 0; i < 2; i++) begin
+      pattern = $urandom | 32'h1;
+      what = $sformatf("NCO_OFS_0 write of %h with rst_reg_n %0.1f ns after reg_ack rose", pattern, lost_delay[5 + i]);
+      if (i == 1)
+        what = {what, ", withdrawn"};
+      lost_ack_trial(1, ADDR_NCO_OFS, pattern, 0, lost_delay[5 + i], RESET_NS + 80.0 * i, i == 1, 0, what);
+      reg_expect(ADDR_NCO_OFS, pattern, what);
+    end
 
     // bank clock stopped across rst_reg_n
     latency_check = 0;
@@ -2432,6 +2705,16 @@
       all_reset_trial(0, form);
       all_reset_trial(1, form);
     end
+    for (int form = 0; form < 2; form++) begin
+      held_all_reset_trial(0, form);
+      held_all_reset_trial(1, form);
+    end
+
+    // answered requests held through all three resets
+    answered_all_reset_trial(ADDR_SCRATCH, ADDR_SCRATCH, 32'hA5A5_A5A5, RESET_NS, 0.0);
+    answered_all_reset_trial(ADDR_GAIN_T, ADDR_GAIN_T + 8'd1, 32'h1357, 620.0, 0.0);
+    answered_all_reset_trial(ADDR_NCO_INC, ADDR_NCO_OFS, 32'hA5A5_A5A5, 450.0, 90.0);
+    answered_all_reset_trial(ADDR_GAIN_T, ADDR_GAIN_T + 8'd1, 32'h1357, RESET_NS, 50.0);
     wait_epochs(8);
     restart_mapping();
     latency_check = 1;
@@ -2502,6 +2785,9 @@
     int length;
     int trials = 0;
     string kind_name [0:3] = '{"rst_sys_n", "rst_adc_n", "rst_reg_n", "all resets"};
+    real delay;
+    logic [31:0] data;
+    string what;
     stream_random = 1;
     bring_up();
     random_configuration();
@@ -2522,6 +2808,22 @@
         end
     end
 
+    // bank reset first, then rst_reg_n in the acknowledge's cycle
+    for (int i = 0; i < 4; i++) begin
+      if (i < 2)
+        address = ADDR_GAIN_R + 8'($urandom_range(harmonics - 1));
+      else
+        address = ADDR_NCO_INC + 8'(2 * $urandom_range(harmonics - 1));
+      data = ($urandom | 32'h1) & rw_mask(address);
+      delay = i % 2 == 0 ? real'($urandom_range(190, 10)) / 10.0 : real'($urandom_range(370, 210)) / 10.0;
+      length = $urandom_range(200);
+      what = $sformatf("write of %h to %02h met by %s, then by rst_reg_n %0.1f ns after reg_ack rose", data,
+                       address, i < 2 ? "rst_sys_n" : "rst_adc_n", delay);
+      lost_ack_trial(1, address, data, 0, delay, RESET_NS + real'(length), 0, i < 2 ? 1 : 2, what);
+      reg_expect(address, data, what);
+      trials++;
+    end
+
     for (int i = 0; i < 4; i++)
       reg_expect(ADDR_ECC_MA1_SINGLE + 8'(i), 0, "error counter after the resets");
     wait_record(record_count + 2, 4.0 * EPOCH_NS, "records after the resets");

// Netlist testbench of the clk_sys and clk_adc clock controllers
`timescale 1ns/10ps

module occ_pulse_monitor (
  input logic clk_raw,
  input logic clk_out,
  input logic settling
);

  real min_high_ns = 0.0;
  real min_low_ns = 0.0;
  real last_rise_ns = 0.0;
  real last_fall_ns = 0.0;
  real shortest_high_ns;
  int  raw_edges = 0;
  int  rises;
  int  falls;
  int  short_highs;
  int  short_lows;
  int  unknowns;
  int  settle_edges;
  int  first_rise_edge;

  function automatic void clear();
    rises = 0;
    falls = 0;
    short_highs = 0;
    short_lows = 0;
    unknowns = 0;
    settle_edges = 0;
    first_rise_edge = -1;
    shortest_high_ns = 1.0e9;
  endfunction

  initial clear();

  always @(posedge clk_raw) raw_edges++;

  always @(clk_out) begin
    if (settling) begin
      settle_edges++;
    end
    if ($isunknown(clk_out)) begin
      unknowns++;
    end else if (clk_out) begin
      rises++;
      if (first_rise_edge < 0) begin
        first_rise_edge = raw_edges;
      end
      if ($realtime - last_fall_ns < min_low_ns) begin
        short_lows++;
      end
      last_rise_ns = $realtime;
    end else begin
      falls++;
      if ($realtime - last_rise_ns < min_high_ns) begin
        short_highs++;
      end
      if ($realtime - last_rise_ns < shortest_high_ns) begin
        shortest_high_ns = $realtime - last_rise_ns;
      end
      last_fall_ns = $realtime;
    end
  end

endmodule

module occ_netlist_tb;

  localparam real SYS_PERIOD_NS = 7.0;
  localparam real ADC_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real FULL_WIDTH = 0.45;
  localparam int  OFFSETS = 64;
  localparam int  SHIFT_CYCLES = 3;

  logic clk_sys = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_sys_n = 1'b0;
  logic rst_adc_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_shot = 1'b0;
  logic test_shot_sel = 1'b1;
  logic settling = 1'b0;
  logic clk_sys_out;
  logic clk_adc_out;

  int  passed = 0;
  int  failed = 0;
  bit  break_protocol = 1'b0;
  int  edge_count[2][8];
  real shortest_capture_ns[2];

  // free-running pin clocks with an arbitrary phase between them
  always #(SYS_PERIOD_NS / 2.0) clk_sys = !clk_sys;

  initial begin
    #1.3;
    forever #(ADC_PERIOD_NS / 2.0) clk_adc = !clk_adc;
  end

  hpd_occ_netlist dut (
    .clk_sys      (clk_sys),
    .clk_adc      (clk_adc),
    .clk_scan     (clk_scan),
    .rst_sys_n    (rst_sys_n),
    .rst_adc_n    (rst_adc_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_shot    (test_shot),
    .test_shot_sel(test_shot_sel)
  );

  // controller outputs, taken at the mux output inverters
  assign clk_sys_out = dut.\u_occ_sys.u_mux.u_out_inv .Y;
  assign clk_adc_out = dut.\u_occ_adc.u_mux.u_out_inv .Y;

  occ_pulse_monitor monitor_sys (
    .clk_raw (clk_sys),
    .clk_out (clk_sys_out),
    .settling(settling)
  );

  occ_pulse_monitor monitor_adc (
    .clk_raw (clk_adc),
    .clk_out (clk_adc_out),
    .settling(settling)
  );

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %.1f ns: %s", $realtime, what);
    end
  endtask

  task automatic set_widths(input real sys_ns, input real adc_ns);
    monitor_sys.min_high_ns = FULL_WIDTH * sys_ns;
    monitor_sys.min_low_ns = FULL_WIDTH * sys_ns;
    monitor_adc.min_high_ns = FULL_WIDTH * adc_ns;
    monitor_adc.min_low_ns = FULL_WIDTH * adc_ns;
  endtask

  task automatic clear_monitors();
    monitor_sys.clear();
    monitor_adc.clear();
  endtask

  task automatic check_clean(input string phase);
    check(monitor_sys.short_highs == 0 && monitor_sys.short_lows == 0,
          $sformatf("%s: clk_sys output has %0d short high and %0d short low intervals (shortest high %.2f ns)",
                    phase, monitor_sys.short_highs, monitor_sys.short_lows, monitor_sys.shortest_high_ns));
    check(monitor_adc.short_highs == 0 && monitor_adc.short_lows == 0,
          $sformatf("%s: clk_adc output has %0d short high and %0d short low intervals (shortest high %.2f ns)",
                    phase, monitor_adc.short_highs, monitor_adc.short_lows, monitor_adc.shortest_high_ns));
    check(monitor_sys.unknowns == 0 && monitor_adc.unknowns == 0,
          $sformatf("%s: unknown value on a controller output (clk_sys %0d, clk_adc %0d)",
                    phase, monitor_sys.unknowns, monitor_adc.unknowns));
  endtask

  // Every pin clock edge must pass, each pulse at full width
  task automatic function_window(input string phase, input int cycles);
    int sys_edges;
    int adc_edges;
    int sys_rises;
    int adc_rises;
    set_widths(SYS_PERIOD_NS, ADC_PERIOD_NS);
    clear_monitors();
    fork
      begin
        @(negedge clk_sys);
        sys_edges = monitor_sys.raw_edges;
        sys_rises = monitor_sys.rises;
        repeat (cycles) @(negedge clk_sys);
        sys_edges = monitor_sys.raw_edges - sys_edges;
        sys_rises = monitor_sys.rises - sys_rises;
      end
      begin
        @(negedge clk_adc);
        adc_edges = monitor_adc.raw_edges;
        adc_rises = monitor_adc.rises;
        repeat (cycles) @(negedge clk_adc);
        adc_edges = monitor_adc.raw_edges - adc_edges;
        adc_rises = monitor_adc.rises - adc_rises;
      end
    join
    check(sys_rises == sys_edges,
          $sformatf("%s: clk_sys output gave %0d pulses for %0d pin clock edges", phase, sys_rises, sys_edges));
    check(adc_rises == adc_edges,
          $sformatf("%s: clk_adc output gave %0d pulses for %0d pin clock edges", phase, adc_rises, adc_edges));
    check_clean(phase);
    $display("%s: %0d clk_sys and %0d clk_adc pulses, shortest high %.2f and %.2f ns",
             phase, sys_rises, adc_rises, monitor_sys.shortest_high_ns, monitor_adc.shortest_high_ns);
  endtask

  // scan_en changes only with clk_scan low and both gates closed
  task automatic change_scan_en(input logic value);
    monitor_sys.settle_edges = 0;
    monitor_adc.settle_edges = 0;
    settling = 1'b1;
    #10.0;
    scan_en = value;
    #20.0;
    settling = 1'b0;
    check(monitor_sys.settle_edges == 0 && monitor_adc.settle_edges == 0,
          $sformatf("scan_en %b: edges while scan_en settles (clk_sys %0d, clk_adc %0d)",
                    value, monitor_sys.settle_edges, monitor_adc.settle_edges));
  endtask

  // One pattern: scan_en rise, shift burst, scan_en fall, then a shot at the
  // given offset after a pin clock edge. test_shot also rises during the
  // shift burst, where the controllers must ignore it.
  task automatic shot(input bit select_sys, input real offset_ns, input int index);
    real period_ns;
    int  base;
    int  first_edge;
    int  selected_rises;
    int  other_rises;
    int  other_falls;
    real shortest_ns;
    period_ns = select_sys ? SYS_PERIOD_NS : ADC_PERIOD_NS;

    change_scan_en(1'b1);

    // shift burst
    set_widths(SCAN_PERIOD_NS, SCAN_PERIOD_NS);
    clear_monitors();
    test_shot_sel = select_sys;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      clk_scan = 1'b1;
      if (break_protocol && cycle == SHIFT_CYCLES - 1) begin
        #(SCAN_PERIOD_NS / 4.0);
        scan_en = 1'b0;
        #(SCAN_PERIOD_NS / 4.0);
      end else begin
        #(SCAN_PERIOD_NS / 2.0);
      end
      clk_scan = 1'b0;
      test_shot = (cycle == 0);
      #(SCAN_PERIOD_NS / 2.0);
    end
    test_shot = 1'b0;
    check(monitor_sys.rises == SHIFT_CYCLES && monitor_adc.rises == SHIFT_CYCLES,
          $sformatf("shift: %0d clk_scan pulses gave %0d on clk_sys and %0d on clk_adc",
                    SHIFT_CYCLES, monitor_sys.rises, monitor_adc.rises));
    check_clean("shift");
    change_scan_en(1'b0);

    // capture
    set_widths(SYS_PERIOD_NS, ADC_PERIOD_NS);
    clear_monitors();
    if (select_sys) begin
      repeat (2) @(posedge clk_sys);
      #(offset_ns);
      base = monitor_sys.raw_edges;
    end else begin
      repeat (2) @(posedge clk_adc);
      #(offset_ns);
      base = monitor_adc.raw_edges;
    end
    test_shot = 1'b1;
    if (select_sys) begin
      repeat (12) @(posedge clk_sys);
    end else begin
      repeat (12) @(posedge clk_adc);
    end
    test_shot = 1'b0;
    #(6.0 * period_ns);

    // The idle time also moves the next scan grid against both pin clocks.
    #((index * 23 % 100) / 10.0);

    if (select_sys) begin
      selected_rises = monitor_sys.rises;
      first_edge = monitor_sys.first_rise_edge - base;
      shortest_ns = monitor_sys.shortest_high_ns;
      other_rises = monitor_adc.rises;
      other_falls = monitor_adc.falls;
    end else begin
      selected_rises = monitor_adc.rises;
      first_edge = monitor_adc.first_rise_edge - base;
      shortest_ns = monitor_adc.shortest_high_ns;
      other_rises = monitor_sys.rises;
      other_falls = monitor_sys.falls;
    end
    check(selected_rises == 2,
          $sformatf("capture %s offset %.3f ns: %0d pulses", select_sys ? "clk_sys" : "clk_adc", offset_ns,
                    selected_rises));
    check(selected_rises == 0 || (first_edge >= 3 && first_edge <= 5),
          $sformatf("capture %s offset %.3f ns: first pulse on pin clock edge %0d", select_sys ? "clk_sys" : "clk_adc",
                    offset_ns, first_edge));
    check(other_rises == 0 && other_falls == 0,
          $sformatf("capture %s offset %.3f ns: %0d edges on the other controller", select_sys ? "clk_sys" : "clk_adc",
                    offset_ns, other_rises + other_falls));
    check_clean(select_sys ? "capture clk_sys" : "capture clk_adc");
    if (selected_rises > 0 && first_edge >= 0 && first_edge < 8) begin
      edge_count[select_sys][first_edge]++;
    end
    if (shortest_ns < shortest_capture_ns[select_sys]) begin
      shortest_capture_ns[select_sys] = shortest_ns;
    end
  endtask

  task automatic sweep(input bit select_sys);
    real period_ns;
    string name;
    period_ns = select_sys ? SYS_PERIOD_NS : ADC_PERIOD_NS;
    name = select_sys ? "clk_sys" : "clk_adc";
    for (int index = 0; index < OFFSETS; index++) begin
      shot(select_sys, index * period_ns / OFFSETS, index);
    end
    $display("capture %s: %0d offsets, first pulse on edge 3/4/5: %0d/%0d/%0d, shortest high %.2f ns of %.1f ns",
             name, OFFSETS, edge_count[select_sys][3], edge_count[select_sys][4], edge_count[select_sys][5],
             shortest_capture_ns[select_sys], period_ns);
  endtask

  initial begin
    break_protocol = $test$plusargs("scan_en_while_clk_scan_high");
    shortest_capture_ns[0] = 1.0e9;
    shortest_capture_ns[1] = 1.0e9;

    // function mode after reset
    #40.0;
    rst_sys_n = 1'b1;
    rst_adc_n = 1'b1;
    #40.0;
    function_window("function after reset", 40);

    // Enter test mode in the middle of a clk_sys high phase, where a plain
    // AND gate would cut the pulse short.
    set_widths(SYS_PERIOD_NS, ADC_PERIOD_NS);
    clear_monitors();
    @(posedge clk_sys);
    #(SYS_PERIOD_NS / 4.0);
    test_mode = 1'b1;
    #100.0;
    check_clean("test mode entry");
    check(monitor_sys.rises <= 1 && monitor_adc.rises <= 1,
          $sformatf("test mode entry: gates still open (clk_sys %0d, clk_adc %0d pulses)",
                    monitor_sys.rises, monitor_adc.rises));
    $display("test mode entry: %0d and %0d pulses after test_mode rose", monitor_sys.rises, monitor_adc.rises);

    sweep(1'b1);
    sweep(1'b0);

    // back to function mode in the middle of a clk_adc high phase
    set_widths(SYS_PERIOD_NS, ADC_PERIOD_NS);
    clear_monitors();
    @(posedge clk_adc);
    #(ADC_PERIOD_NS / 4.0);
    test_mode = 1'b0;
    #50.0;
    check_clean("test mode exit");
    function_window("function after test mode", 40);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

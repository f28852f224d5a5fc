// Four-state reset check of hpd, with every flop starting at X
`timescale 1ns / 1ps

module reset_four_state;

  localparam real MIN_RESET_NS = 320.0;
  localparam real ASSERT_NS = 20.0;
  localparam real SETTLE_NS = 0.001;

  // Both sections start at length 32, so the first delay-line reads come after 64 epochs (41 us).
  localparam real MIN_WATCH_NS = 50_000.0;

  // ports
  logic clk_sys = 0;
  logic clk_adc = 0;
  logic clk_reg = 0;
  logic clk_scan = 0;
  logic rst_sys_n = 1;
  logic rst_adc_n = 1;
  logic rst_reg_n = 1;
  logic [143:0] link_in_data = '0;
  wire [143:0] link_out_data;
  logic [11:0] adc_data = '0;
  logic adc_ovr = 0;
  wire est_valid;
  wire [47:0] est_data;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic test_mode = 0;
  logic scan_en = 0;
  logic test_shot = 0;
  logic test_shot_sel = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  hpd dut (.*);

  // clk_scan stays low in function mode
  always #3.5 clk_sys = ~clk_sys;
  always #5.0 clk_adc = ~clk_adc;
  always #20.0 clk_reg = ~clk_reg;

  // watched outputs
  localparam int OUTPUTS = 6;
  localparam int CONTROL_OUTPUTS = 3;
  string names [OUTPUTS] = '{"est_valid", "reg_ack", "scan_out", "est_data", "link_out_data", "reg_rdata"};
  int widths [OUTPUTS] = '{1, 1, 8, 48, 144, 32};
  bit [143:0] reported [OUTPUTS];
  int unknown_bits [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  realtime control_start;
  realtime data_start;
  bit watching = 0;
  int records = 0;
  int tracking_records = 0;
  realtime first_tracking;
  int passed = 0;
  int failed = 0;

  function automatic logic [143:0] output_value(input int index);
    case (index)
      0: return 144'(est_valid);
      1: return 144'(reg_ack);
      2: return 144'(scan_out);
      3: return 144'(est_data);
      4: return link_out_data;
      default: return 144'(reg_rdata);
    endcase
  endfunction

  function automatic void inspect();
    logic [143:0] value;
    realtime start;
    for (int index = 0; index < OUTPUTS; index++) begin
      start = index < CONTROL_OUTPUTS ? control_start : data_start;
      if ($realtime < start) continue;
      value = output_value(index);
      for (int position = 0; position < widths[index]; position++) begin
        if ($isunknown(value[position]) && !reported[index][position]) begin
          reported[index][position] = 1'b1;
          if (unknown_bits[index] == 0) first_unknown[index] = $realtime;
          unknown_bits[index]++;
          $display("unknown %s[%0d] = %b at %.3f ns", names[index], position, value[position], $realtime);
        end
      end
    end
  endfunction

  // Checks run one picosecond after each change, so values that only pass through X within a time step are not flagged.
  always @(est_valid, reg_ack, scan_out, est_data, link_out_data, reg_rdata) begin
    if (watching) begin
      #(SETTLE_NS);
      inspect();
    end
  end

  always @(posedge clk_sys) begin
    if (watching && $realtime >= data_start && est_valid === 1'b1) begin
      records++;
      if (est_data[41:40] === 2'b00) begin
        if (tracking_records == 0) first_tracking = $realtime;
        tracking_records++;
      end
    end
  end

  task automatic report(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s%s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s%s", name, detail);
    end
  endtask

  initial begin
    real reset_ns;
    real watch_ns;
    string skip;
    bit skip_sys;
    bit skip_adc;
    bit skip_reg;
    int expected_records;

    if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = MIN_RESET_NS;
    if (!$value$plusargs("watch_ns=%f", watch_ns)) watch_ns = 60_000.0;
    if (!$value$plusargs("reset_skip=%s", skip)) skip = "none";
    skip_sys = skip == "sys";
    skip_adc = skip == "adc";
    skip_reg = skip == "reg";
    $display("reset %.1f ns, watch %.1f ns, reset left out: %s", reset_ns, watch_ns, skip);
    report("settings", reset_ns >= MIN_RESET_NS && watch_ns >= MIN_WATCH_NS && (skip == "none" || skip_sys || skip_adc || skip_reg),
           $sformatf(" (reset %.1f ns, watch %.1f ns, reset_skip %s)", reset_ns, watch_ns, skip));

    // The pins start high, so the assertion below is a real falling edge and the X flops are cleared only by it.
    #(ASSERT_NS);
    if (!skip_sys) rst_sys_n = 0;
    if (!skip_adc) rst_adc_n = 0;
    if (!skip_reg) rst_reg_n = 0;
    control_start = $realtime + SETTLE_NS;
    data_start = $realtime + reset_ns;
    watching = 1;
    #(SETTLE_NS);
    inspect();

    #(reset_ns - SETTLE_NS);
    rst_sys_n = 1;
    rst_adc_n = 1;
    rst_reg_n = 1;
    #(SETTLE_NS);
    inspect();

    #(watch_ns - SETTLE_NS);
    inspect();
    watching = 0;

    // results
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_bits[index] == 0)
        report(names[index], 1'b1, "");
      else
        report(names[index], 1'b0, $sformatf(": %0d unknown bits, first at %.3f ns", unknown_bits[index], first_unknown[index]));
    end

    // One record per 640 ns epoch, less the first 3 us for the synchronizers, the first epoch and the record latency.
    expected_records = int'((watch_ns - 3_000.0) / 640.0);
    if (expected_records < 1) expected_records = 1;
    report("records", records >= expected_records, $sformatf(": %0d est_valid pulses, at least %0d expected", records, expected_records));

    if (tracking_records > 0)
      report("tracking", 1'b1, $sformatf(": %0d records with filling and acquire clear, first at %.3f ns", tracking_records, first_tracking));
    else
      report("tracking", 1'b0, ": no record with filling and acquire clear");

    $display("%0d passed, %0d failed", passed, failed);
    $finish_and_return(failed == 0 ? 0 : 1);
  end

endmodule

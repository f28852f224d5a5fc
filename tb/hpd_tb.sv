// Self-checking top-level testbench of hpd
module hpd_tb;

  // log sizes
  localparam int SAMPLE_LIMIT = 1 << 17;
  localparam int EPOCH_LIMIT = 8192;
  localparam int RECORD_LIMIT = 8192;
  localparam int CASE_SAMPLE_LIMIT = 1 << 16;
  localparam int CASE_RECORD_LIMIT = 1024;
  localparam int CASE_WRITE_LIMIT = 256;
  localparam int PRINT_LIMIT = 200;

  // interface timing
  localparam longint LATENCY_LIMIT_PS = 1_500_000;
  localparam longint EPOCH_PS = 640_000;
  localparam real EPOCH_NS = 640.0;
  localparam real RESET_NS = 320.0;
  localparam int LAG_SAMPLES = 8;
  localparam int TRANSFER_LIMIT_CYCLES = 64;
  localparam int LOCAL_ANSWER_CYCLES = 3;
  // A bank transfer takes about ten clk_reg cycles, and we fail one that takes more than 16.
  localparam int BRIDGE_ANSWER_CYCLES = 16;

  // register map
  localparam logic [7:0] ADDR_NCO_START = 8'h00;
  localparam logic [7:0] ADDR_ADC_OVR_COUNT = 8'h01;
  localparam logic [7:0] ADDR_DUMP_LOST_COUNT = 8'h02;
  localparam logic [7:0] ADDR_ADC_EPOCH = 8'h03;
  localparam logic [7:0] ADDR_NCO_INC = 8'h10;
  localparam logic [7:0] ADDR_NCO_OFS = 8'h11;
  localparam logic [7:0] ADDR_MA1_LENGTH = 8'h40;
  localparam logic [7:0] ADDR_MA2_LENGTH = 8'h41;
  localparam logic [7:0] ADDR_ECC_MA1_SINGLE = 8'h42;
  localparam logic [7:0] ADDR_ECC_MA1_DOUBLE = 8'h43;
  localparam logic [7:0] ADDR_ECC_MA2_SINGLE = 8'h44;
  localparam logic [7:0] ADDR_ECC_MA2_DOUBLE = 8'h45;
  localparam logic [7:0] ADDR_ECC_INJECT = 8'h46;
  localparam logic [7:0] ADDR_HARM_M = 8'h48;
  localparam logic [7:0] ADDR_SCALE = 8'h50;
  localparam logic [7:0] ADDR_GAIN_T = 8'h58;
  localparam logic [7:0] ADDR_GAIN_R = 8'h60;
  localparam logic [7:0] ADDR_EST_COUNT = 8'h68;
  localparam logic [7:0] ADDR_HIST_CTRL = 8'h70;
  localparam logic [7:0] ADDR_HIST_LAST = 8'h71;
  localparam logic [7:0] ADDR_HIST_INDEX = 8'h72;
  localparam logic [7:0] ADDR_HIST_DATA_LO = 8'h73;
  localparam logic [7:0] ADDR_HIST_DATA_HI = 8'h74;
  localparam logic [7:0] ADDR_ID = 8'hC0;
  localparam logic [7:0] ADDR_SCRATCH = 8'hC1;
  localparam logic [31:0] ID_BASE = 32'h4850_4400;

  // status bits in est_data
  localparam int FILLING = 40;
  localparam int ACQUIRE = 41;
  localparam int LOST = 42;
  localparam int CORRECTED = 43;
  localparam int UNCORRECTABLE = 44;
  localparam int OVERRANGE = 45;
  localparam logic [7:0] STATUS_COMPARED = 8'b0011_1011;

  // ports
  logic clk_sys = 0;
  logic clk_adc = 0;
  logic clk_reg = 0;
  logic clk_scan = 0;
  logic rst_sys_n = 0;
  logic rst_adc_n = 0;
  logic rst_reg_n = 0;
  logic [143:0] link_in_data = 0;
  wire [143:0] link_out_data;
  logic [11:0] adc_data = 0;
  logic adc_ovr = 0;
  wire est_valid;
  wire [47:0] est_data;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [7:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic test_mode = 0;
  logic scan_en = 0;
  logic test_shot = 0;
  logic test_shot_sel = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  hpd dut (
    .clk_sys(clk_sys),
    .clk_adc(clk_adc),
    .clk_reg(clk_reg),
    .clk_scan(clk_scan),
    .rst_sys_n(rst_sys_n),
    .rst_adc_n(rst_adc_n),
    .rst_reg_n(rst_reg_n),
    .link_in_data(link_in_data),
    .link_out_data(link_out_data),
    .adc_data(adc_data),
    .adc_ovr(adc_ovr),
    .est_valid(est_valid),
    .est_data(est_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_shot(test_shot),
    .test_shot_sel(test_shot_sel),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // register test data
  logic [31:0] pattern_list [0:4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0123_4567};
  logic [7:0] unused_list [0:13] = '{8'h04, 8'h0F, 8'h20, 8'h3F, 8'h47, 8'h69, 8'h6F, 8'h75, 8'h80, 8'hBF, 8'hC2,
                                      8'hD0, 8'hFE, 8'hFF};

  // run control
  string test_name = "";
  int failures = 0;
  bit checking = 0;
  bit clocks_started = 0;
  real watchdog_us = 200.0;
  int harmonics = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= PRINT_LIMIT)
      $display("%t ERROR %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void note(string text);
    $display("%t NOTE %s: %s", $realtime, test_name, text);
  endfunction

  task automatic finish_bench();
    if (failures > PRINT_LIMIT)
      $display("%0d further failures not printed", failures - PRINT_LIMIT);
    $display("%0d failed checks", failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    #1;
  endtask

  // clocks
  real sys_half_ns = 3.5;
  real adc_half_ns = 5.0;
  real reg_half_ns = 20.0;
  real adc_phase_ns = 1.237;
  real reg_phase_ns = 3.5;
  bit sys_clock_enable = 1;
  bit reg_clock_enable = 1;
  real scan_half_ns = 20.0;
  bit scan_clock_enable = 0;

  initial begin : sys_clock
    wait (clocks_started);
    forever begin
      #(sys_half_ns);
      if (clk_sys || sys_clock_enable)
        clk_sys = ~clk_sys;
    end
  end

  initial begin : adc_clock
    wait (clocks_started);
    #(adc_phase_ns);
    forever begin
      clk_adc = 1;
      #(adc_half_ns);
      clk_adc = 0;
      #(adc_half_ns);
    end
  end

  initial begin : reg_clock
    wait (clocks_started);
    #(reg_phase_ns);
    forever begin
      clk_reg = reg_clock_enable;
      #(reg_half_ns);
      clk_reg = 0;
      #(reg_half_ns);
    end
  end

  // clk_scan stops low
  initial begin : scan_clock
    forever begin
      wait (scan_clock_enable);
      #(scan_half_ns);
      clk_scan = scan_clock_enable;
      #(scan_half_ns);
      clk_scan = 0;
    end
  end

  initial begin : watchdog
    wait (clocks_started);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0.0f us", watchdog_us));
    finish_bench();
  end

  // A reset edge that falls on a clock edge would leave our own edge counts in doubt, so every reset
  // change is moved off the edges of all three clocks.
  function automatic bit near_edge(longint time_ps);
    longint sys_ps = longint'(sys_half_ns * 1000.0);
    longint adc_ps = longint'(adc_half_ns * 1000.0);
    longint reg_ps = longint'(reg_half_ns * 1000.0);
    longint adc_offset = longint'(adc_phase_ns * 1000.0);
    longint reg_offset = longint'(reg_phase_ns * 1000.0);
    longint distance;
    distance = time_ps % sys_ps;
    if (distance < 100 || distance > sys_ps - 100)
      return 1;
    distance = (time_ps - adc_offset) % adc_ps;
    if (distance < 100 || distance > adc_ps - 100)
      return 1;
    distance = (time_ps - reg_offset) % reg_ps;
    if (distance < 100 || distance > reg_ps - 100)
      return 1;
    return 0;
  endfunction

  task automatic move_off_edges(input real length_ns);
    longint length_ps = longint'(length_ns * 1000.0);
    while (near_edge(now_ps()) || near_edge(now_ps() + length_ps))
      #0.137;
  endtask

  // case data
  logic [31:0] case_meta [0:11];
  logic [15:0] case_samples [0:CASE_SAMPLE_LIMIT-1];
  logic [39:0] case_writes [0:CASE_WRITE_LIMIT-1];
  logic [47:0] case_records [0:CASE_RECORD_LIMIT-1];
  logic [63:0] case_history [0:CASE_RECORD_LIMIT*8-1];
  int case_sample_count = 0;
  int case_write_count = 0;
  int case_start_epoch = 0;
  int case_record_count = 0;
  int case_harmonics = 0;
  int case_length1 = 0;
  int case_length2 = 0;

  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 12; i++)
      case_meta[i] = '1;
    for (int i = 0; i < CASE_SAMPLE_LIMIT; i++)
      case_samples[i] = '1;
    for (int i = 0; i < CASE_WRITE_LIMIT; i++)
      case_writes[i] = '1;
    for (int i = 0; i < CASE_RECORD_LIMIT; i++)
      case_records[i] = '1;
    for (int i = 0; i < CASE_RECORD_LIMIT * 8; i++)
      case_history[i] = '1;
    $readmemh({folder, "meta.hex"}, case_meta);
    $readmemh({folder, "samples.hex"}, case_samples);
    $readmemh({folder, "regs.hex"}, case_writes);
    $readmemh({folder, "expect_est.hex"}, case_records);
    $readmemh({folder, "expect_hist.hex"}, case_history);

    if (case_meta[10] === '1) begin
      fail($sformatf("case %s: meta.hex is missing or short", name));
      return;
    end
    case_sample_count = case_meta[0];
    case_write_count = case_meta[1];
    case_start_epoch = case_meta[2];
    case_record_count = case_meta[3];
    case_harmonics = case_meta[4];
    case_length1 = case_meta[9];
    case_length2 = case_meta[10];
    if (case_sample_count < 64 || case_sample_count > CASE_SAMPLE_LIMIT || case_write_count > CASE_WRITE_LIMIT
        || case_record_count < 2 || case_record_count > CASE_RECORD_LIMIT || case_harmonics < 1 || case_harmonics > 8
        || case_length1 < 1 || case_length1 > 32 || case_length2 < 1 || case_length2 > 32) begin
      fail($sformatf("case %s: meta.hex holds sizes out of range", name));
      case_record_count = 0;
      return;
    end
    if (case_samples[case_sample_count-1] === '1 || (case_write_count > 0 && case_writes[case_write_count-1] === '1)
        || case_records[case_record_count-1] === '1) begin
      fail($sformatf("case %s: a data file is missing or shorter than meta.hex says", name));
      case_record_count = 0;
      return;
    end
    for (int j = 0; j < case_record_count; j++)
      for (int k = 0; k < case_harmonics; k++)
        if (case_history[j * case_harmonics + k][5:3] != 3'(k)) begin
          fail($sformatf("case %s: expect_hist.hex is missing or its record %0d lane %0d is malformed", name, j, k));
          case_record_count = 0;
          return;
        end
    note($sformatf("case %s: %0d samples, %0d writes, start epoch %0d, %0d records, H %0d, N1 %0d, N2 %0d",
                   name, case_sample_count, case_write_count, case_start_epoch, case_record_count, case_harmonics,
                   case_length1, case_length2));
  endtask

  function automatic logic [31:0] case_register(logic [7:0] address);
    for (int i = case_write_count - 1; i >= 0; i--)
      if (case_writes[i][39:32] == address)
        return case_writes[i][31:0];
    return 0;
  endfunction

  // ADC stream and epochs at the pins
  int adc_edges = 0;
  int adc_generation = 0;
  int generation_base [0:255];
  int sample_now = -1;
  longint sample_ps [0:SAMPLE_LIMIT-1];
  int overrange_total [0:SAMPLE_LIMIT-1];
  longint epoch_end_ps [0:EPOCH_LIMIT-1];
  int epoch_count = 0;
  bit stream_random = 0;
  int stream_shift = 0;
  int stream_next_shift = 0;
  int stream_next_from = -1;

  initial generation_base[0] = 0;

  always @(posedge clk_adc) begin : adc_log
    int sample;
    if (!rst_adc_n) begin
      adc_edges = 0;
    end else begin
      adc_edges++;
      sample = adc_edges - 3;
      if (sample >= 0 && sample < SAMPLE_LIMIT) begin
        sample_now = sample;
        sample_ps[sample] = now_ps();
        overrange_total[sample] = (sample == 0 ? 0 : overrange_total[sample-1]) + (adc_ovr ? 1 : 0);
        if (sample % 64 == 63) begin
          if (epoch_count < EPOCH_LIMIT) begin
            epoch_end_ps[epoch_count] = now_ps();
            epoch_count++;
          end else if (epoch_count == EPOCH_LIMIT) begin
            fail("epoch log full");
            epoch_count++;
          end
        end
      end else if (sample == SAMPLE_LIMIT) begin
        fail("sample log full");
      end
    end
  end

  always @(negedge clk_adc) begin : adc_drive
    int index;
    int position;
    logic [15:0] word;
    index = rst_adc_n ? adc_edges - 2 : -3;
    if (stream_next_from >= 0 && index >= stream_next_from) begin
      stream_shift = stream_next_shift;
      stream_next_from = -1;
    end
    if (index < 0 || stream_random || case_sample_count == 0) begin
      word = {3'b0, $urandom_range(63) == 0, 12'($urandom)};
    end else begin
      position = index - stream_shift;
      if (position < 0)
        position = index;
      word = case_samples[position % case_sample_count];
    end
    adc_ovr = word[12];
    adc_data = word[11:0];
  end

  function automatic int overrange_at(int sample);
    if (sample < 0)
      return 0;
    if (sample >= SAMPLE_LIMIT)
      sample = SAMPLE_LIMIT - 1;
    return overrange_total[sample];
  endfunction

  // link pass-through, estimate records
  int sys_edges = 0;
  logic [143:0] link_now = 0;
  logic [143:0] link_before = 0;
  logic [47:0] est_held = 0;

  logic [47:0] record_word [0:RECORD_LIMIT-1];
  longint record_ps [0:RECORD_LIMIT-1];
  int record_since_reset [0:RECORD_LIMIT-1];
  int record_count = 0;
  int records_since_reset = 0;
  bit latency_check = 1;
  int mapped_epoch = -1;
  bit verbose = 0;

  always @(posedge clk_sys)
    sys_edges = rst_sys_n ? sys_edges + 1 : 0;

  always @(negedge clk_sys) begin : sys_monitor
    if (checking) begin
      if (scan_out != 0)
        fail($sformatf("scan_out reads %h in function mode", scan_out));

      if (!rst_sys_n || sys_edges <= 3) begin
        if (link_out_data != 0)
          fail("link_out_data is not zero while the link stages are in reset");
      end else if (link_out_data != link_before) begin
        fail($sformatf("link_out_data %h differs from the word %h given two edges before", link_out_data, link_before));
      end

      if (!rst_sys_n || sys_edges <= 2) begin
        if (est_valid)
          fail("est_valid high during rst_sys_n");
        if (est_data != 0)
          fail("est_data not cleared by rst_sys_n");
        est_held = 0;
      end else if (est_valid) begin
        take_record(est_data);
      end else if (est_data != est_held) begin
        fail($sformatf("est_data changed to %h without est_valid", est_data));
        est_held = est_data;
      end
    end
    link_before = link_now;
    link_now = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
    link_in_data = link_now;
  end

  // Greedy mapping of records to epochs: a record must follow the last sample of a later epoch than the
  // previous record's by less than 1,500 ns.
  function automatic int map_record(longint time_ps);
    for (int i = mapped_epoch + 1; i < epoch_count && i < EPOCH_LIMIT; i++) begin
      if (epoch_end_ps[i] >= time_ps)
        return -1;
      if (time_ps - epoch_end_ps[i] < LATENCY_LIMIT_PS)
        return i;
    end
    return -1;
  endfunction

  function automatic void restart_mapping();
    longint limit = now_ps() - LATENCY_LIMIT_PS;
    mapped_epoch = -1;
    for (int i = 0; i < epoch_count && i < EPOCH_LIMIT; i++)
      if (epoch_end_ps[i] <= limit)
        mapped_epoch = i;
  endfunction

  function automatic void take_record(logic [47:0] word);
    int index = record_count;
    int epoch;
    if (index >= RECORD_LIMIT) begin
      if (index == RECORD_LIMIT)
        fail("record log full");
      record_count++;
      return;
    end
    record_word[index] = word;
    record_ps[index] = now_ps();
    record_since_reset[index] = records_since_reset;
    if (records_since_reset == 0) begin
      if (word[47:46] != 0)
        fail($sformatf("first record after rst_sys_n has sequence %0d", word[47:46]));
      if (!word[LOST])
        fail("first record after rst_sys_n does not carry lost");
    end else if (word[47:46] != 2'(record_word[index-1][47:46] + 2'd1)) begin
      fail($sformatf("record %0d has sequence %0d after %0d", index, word[47:46], record_word[index-1][47:46]));
    end
    records_since_reset++;
    est_held = word;
    record_count++;
    if (verbose)
      note($sformatf("record %0d %s, last epoch at the pins %0d ended %0d ps before", index, record_text(word),
                     epoch_count - 1, epoch_count > 0 ? record_ps[index] - epoch_end_ps[epoch_count-1] : 0));

    if (latency_check) begin
      epoch = map_record(record_ps[index]);
      if (epoch < 0)
        fail($sformatf("record %0d (%h) follows no unrecorded epoch's last sample by less than 1500 ns", index, word));
      else
        mapped_epoch = epoch;
    end
    compare_record(index);
  endfunction

  // case record comparison
  int compare_state = 0;
  int compare_anchor_epoch = 0;
  int compare_first_record = 0;
  int compare_stop_epoch = 1 << 30;
  logic [7:0] compare_mask = STATUS_COMPARED;
  bit compare_stop_on_lost = 0;
  bit compare_latency = 1;
  int compared = 0;
  int lost_record = -1;

  localparam int COMPARE_IDLE = 0;
  localparam int COMPARE_SEARCH = 1;
  localparam int COMPARE_RUN = 2;
  localparam int COMPARE_DONE = 3;

  function automatic bit record_matches(logic [47:0] got, logic [47:0] expected, logic [7:0] mask);
    return got[39:0] == expected[39:0] && (got[47:40] & mask) == (expected[47:40] & mask);
  endfunction

  function automatic string record_text(logic [47:0] word);
    return $sformatf("status %02h time %010h", word[47:40], word[39:0]);
  endfunction

  function automatic int epoch_of_record(int index);
    return compare_anchor_epoch + (index - compare_first_record);
  endfunction

  function automatic int record_of_epoch(int epoch);
    return compare_first_record + (epoch - compare_anchor_epoch);
  endfunction

  function automatic void check_latency(int index, int epoch, string what);
    if (epoch >= epoch_count)
      fail($sformatf("%s: record %0d came before the last sample of its epoch", what, index));
    else if (record_ps[index] - epoch_end_ps[epoch] >= LATENCY_LIMIT_PS)
      fail($sformatf("%s: record %0d came %0d ps after the last sample of its epoch", what, index,
                     record_ps[index] - epoch_end_ps[epoch]));
  endfunction

  // The start epoch's record depends on the combiner state before the start only when the combiner
  // was locked, and then only its flags are known.
  function automatic void check_start_record(int index);
    bit locked_before;
    if (index < 0 || record_since_reset[index + 1] == 0) begin
      fail("no record of the start epoch before the first compared record");
      return;
    end
    locked_before = record_since_reset[index] != 0 && !record_word[index-1][FILLING];
    if (compare_latency)
      check_latency(index, compare_anchor_epoch - 1, "start record");
    if (!locked_before) begin
      if (!record_matches(record_word[index], case_records[0], compare_mask))
        fail($sformatf("record %0d (case record 0): got %s, expected %s", index, record_text(record_word[index]),
                       record_text(case_records[0])));
    end else if (!record_word[index][FILLING] || record_word[index][ACQUIRE]
                 || record_word[index][OVERRANGE] != case_records[0][OVERRANGE]) begin
      fail($sformatf("record %0d at the restart of a locked combiner: got %s, expected filling, no acquire, %s",
                     index, record_text(record_word[index]),
                     case_records[0][OVERRANGE] ? "overrange" : "no overrange"));
    end
    compared++;
  endfunction

  // While section 1 fills, every record of the case can be the same, so the search is for the first case
  // record that differs from the one before it. It can only match the record of its own epoch, and the
  // records between the start and it are checked once it is found.
  int compare_key = 1;

  function automatic int first_distinct_record();
    for (int j = 1; j < case_record_count; j++)
      if (!record_matches(case_records[j], case_records[j-1], compare_mask))
        return j;
    return -1;
  endfunction

  function automatic void compare_one(int index, int position, int epoch);
    if (!record_matches(record_word[index], case_records[position], compare_mask))
      fail($sformatf("record %0d (case record %0d): got %s, expected %s", index, position,
                     record_text(record_word[index]), record_text(case_records[position])));
    if (compare_latency)
      check_latency(index, epoch, "compared record");
    compared++;
  endfunction

  function automatic void compare_record(int index);
    int offset;
    int position;
    int epoch;
    int key_epoch = compare_anchor_epoch + compare_key - 1;
    longint age;
    if (compare_state == COMPARE_SEARCH) begin
      if (compare_key < 1) begin
        fail("the case has no record that differs from the one before it");
        compare_state = COMPARE_IDLE;
      end else if (key_epoch < epoch_count && record_ps[index] > epoch_end_ps[key_epoch]) begin
        age = record_ps[index] - epoch_end_ps[key_epoch];
        if (age < LATENCY_LIMIT_PS && record_matches(record_word[index], case_records[compare_key], compare_mask)) begin
          compare_state = COMPARE_RUN;
          compare_first_record = index - (compare_key - 1);
          if (compare_first_record < 1 || record_since_reset[compare_first_record] < 1) begin
            fail("the records of the start epoch and after it are missing");
            compare_state = COMPARE_IDLE;
            return;
          end
          check_start_record(compare_first_record - 1);
          for (int j = 1; j <= compare_key; j++)
            compare_one(compare_first_record + j - 1, j, compare_anchor_epoch + j - 1);
        end else if (age >= LATENCY_LIMIT_PS) begin
          fail($sformatf("no record within 1500 ns of epoch %0d matches case record %0d (%s)", key_epoch, compare_key,
                         record_text(case_records[compare_key])));
          compare_state = COMPARE_IDLE;
        end
      end
    end else if (compare_state == COMPARE_RUN) begin
      offset = index - compare_first_record;
      position = 1 + offset;
      epoch = compare_anchor_epoch + offset;
      if (compare_stop_on_lost && record_word[index][LOST]) begin
        compare_state = COMPARE_DONE;
        lost_record = index;
      end else if (epoch >= compare_stop_epoch || position >= case_record_count) begin
        compare_state = COMPARE_DONE;
      end else begin
        compare_one(index, position, epoch);
      end
    end
  endfunction

  // register port monitor
  bit port_busy = 0;
  bit request_pending = 0;
  int pending_cycles = 0;
  int reg_posedges = 0;
  int request_posedge = 0;
  int answer_cycles = 0;
  int ack_count = 0;
  logic [31:0] ack_data = 0;
  longint ack_ps = 0;
  bit ack_timed_out = 0;
  logic [31:0] rdata_held = 0;
  bit ack_before = 0;
  bit reset_in_transfer = 0;
  longint release_ps = 0;
  int release_delay = 0;

  always @(posedge clk_reg)
    reg_posedges++;

  // The acknowledge is taken here and reg_req dropped in the same falling edge, so a driver waiting on
  // ack_count never misses it.
  always @(negedge clk_reg) begin : reg_monitor
    if (checking) begin
      if (!rst_reg_n) begin
        if (reg_ack)
          fail("reg_ack high during rst_reg_n");
        if (reg_rdata != 0)
          fail("reg_rdata not cleared by rst_reg_n");
        rdata_held = 0;
        ack_before = 0;
      end else begin
        if (reg_ack) begin
          if (ack_before) begin
            fail("reg_ack high for more than one cycle");
          end else if (!request_pending) begin
            fail("reg_ack without a request");
          end else begin
            ack_data = reg_rdata;
            ack_ps = now_ps() - longint'(reg_half_ns * 1000.0);
            answer_cycles = reg_posedges - request_posedge;
            if (release_delay == 0)
              reg_req = 0;
            request_pending = 0;
            ack_count++;
          end
          rdata_held = reg_rdata;
        end else if (reg_rdata != rdata_held) begin
          fail($sformatf("reg_rdata changed from %h to %h between acknowledges", rdata_held, reg_rdata));
          rdata_held = reg_rdata;
        end
        ack_before = reg_ack;
      end
      if (request_pending && rst_sys_n && rst_adc_n && rst_reg_n
          && (sys_clock_enable || reg_addr < 8'h40 || reg_addr >= 8'hC0)) begin
        pending_cycles++;
        if (pending_cycles > TRANSFER_LIMIT_CYCLES) begin
          fail($sformatf("no reg_ack within %0d clk_reg cycles for address %02h", TRANSFER_LIMIT_CYCLES, reg_addr));
          reg_req = 0;
          request_pending = 0;
          ack_timed_out = 1;
          ack_data = 0;
          ack_count++;
        end
      end
    end
  end

  // model of the RW registers
  logic [31:0] model_value [0:255];
  bit model_known [0:255];

  function automatic int lane_of(logic [7:0] address, logic [7:0] base, int stride);
    int offset = int'(address) - int'(base);
    if (offset < 0 || offset % stride != 0)
      return -1;
    return offset / stride;
  endfunction

  function automatic bit lane_register(logic [7:0] address, logic [7:0] base, int stride, int span);
    int lane = lane_of(address, base, stride);
    return lane >= 0 && lane < span;
  endfunction

  function automatic logic [31:0] rw_mask(logic [7:0] address);
    if (lane_register(address, ADDR_NCO_INC, 2, harmonics) || lane_register(address, ADDR_NCO_OFS, 2, harmonics))
      return 32'hFFFF_FFFF;
    if (address == ADDR_MA1_LENGTH || address == ADDR_MA2_LENGTH)
      return 32'h1F;
    if (lane_register(address, ADDR_HARM_M, 1, harmonics))
      return 32'h3F;
    if (lane_register(address, ADDR_SCALE, 1, harmonics))
      return 32'h1FF_FFFF;
    if (lane_register(address, ADDR_GAIN_T, 1, harmonics) || lane_register(address, ADDR_GAIN_R, 1, harmonics))
      return 32'hFFFF;
    if (address == ADDR_HIST_CTRL)
      return 32'h1;
    if (address == ADDR_SCRATCH)
      return 32'hFFFF_FFFF;
    return 0;
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] address);
    if (address == ADDR_MA1_LENGTH || address == ADDR_MA2_LENGTH)
      return 31;
    return 0;
  endfunction

  function automatic void model_reset(bit sys, bit adc, bit reg_domain);
    for (int a = 0; a < 256; a++)
      if ((adc && a < 'h40) || (sys && a >= 'h40 && a < 'hC0) || (reg_domain && a >= 'hC0)) begin
        model_value[a] = reset_value(8'(a));
        model_known[a] = rw_mask(8'(a)) != 0;
      end
  endfunction

  // register port driver
  longint request_ps = 0;
  int request_records = 0;
  int request_records_since_reset = 0;
  int request_sample = -1;
  int request_epochs = 0;
  longint acknowledge_ps = 0;
  int acknowledge_records = 0;
  int acknowledge_records_since_reset = 0;
  int acknowledge_sample = -1;
  int acknowledge_epochs = 0;

  task automatic port_acquire();
    while (port_busy)
      @(negedge clk_reg);
    port_busy = 1;
  endtask

  task automatic port_release();
    port_busy = 0;
  endtask

  // The caller holds the port and calls at a clk_reg falling edge after reg_req was low at a rising edge.
  task automatic transfer_now(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int count = ack_count;
    bit local_register = address >= 8'hC0;
    logic [31:0] mask;
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    pending_cycles = 0;
    ack_timed_out = 0;
    reset_in_transfer = !rst_sys_n || !rst_adc_n || !rst_reg_n || now_ps() - release_ps < 400_000;
    request_posedge = reg_posedges;
    request_ps = now_ps();
    request_records = record_count;
    request_records_since_reset = records_since_reset;
    request_sample = sample_now;
    request_epochs = epoch_count;
    request_pending = 1;
    reg_req = 1;

    wait (ack_count != count);
    if (release_delay > 0) begin
      repeat (release_delay)
        @(negedge clk_reg);
      reg_req = 0;
    end
    read_data = ack_data;
    acknowledge_ps = ack_ps;
    acknowledge_records = record_count;
    acknowledge_records_since_reset = records_since_reset;
    acknowledge_sample = sample_now;
    acknowledge_epochs = epoch_count;
    reg_addr = 8'($urandom);
    reg_we = 1'($urandom);
    reg_wdata = $urandom;
    if (verbose)
      note($sformatf("%s %02h data %h, %0d cycles", write ? "write" : "read", address, write ? data : read_data,
                     answer_cycles));
    if (ack_timed_out)
      return;
    if (write && read_data != 0)
      fail($sformatf("write to %02h acknowledged with reg_rdata %h, not 0", address, read_data));
    if (answer_cycles < 1)
      fail($sformatf("access to %02h acknowledged in the cycle of its request", address));
    if (!reset_in_transfer && local_register && answer_cycles > LOCAL_ANSWER_CYCLES)
      fail($sformatf("local register %02h answered in %0d cycles", address, answer_cycles));
    if (!reset_in_transfer && !local_register && answer_cycles > BRIDGE_ANSWER_CYCLES)
      fail($sformatf("bank register %02h answered in %0d cycles", address, answer_cycles));
    mask = rw_mask(address);
    if (write && mask != 0) begin
      model_value[address] = data & mask;
      model_known[address] = 1;
    end
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    port_acquire();
    @(negedge clk_reg);
    transfer_now(write, address, data, read_data);
    port_release();
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(0, address, 0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic check_model(input bit sys, input bit adc, input bit reg_domain, input string what);
    for (int a = 0; a < 256; a++)
      if (model_known[a] && a != ADDR_HIST_CTRL
          && ((adc && a < 'h40) || (sys && a >= 'h40 && a < 'hC0) || (reg_domain && a >= 'hC0)))
        reg_expect(8'(a), model_value[a], what);
  endtask

  // Counters are checked against what the pins saw between request and acknowledge.
  function automatic bit within16(logic [31:0] value, int low, int high);
    if (value[31:16] != 0)
      return 0;
    for (int x = low; x <= high; x++)
      if (value[15:0] == 16'(x))
        return 1;
    return 0;
  endfunction

  int overrange_base_low = 0;
  int overrange_base_high = 0;
  int lost_baseline = 0;

  task automatic check_est_count(input string what);
    logic [31:0] value;
    reg_read(ADDR_EST_COUNT, value);
    if (!within16(value, request_records_since_reset, acknowledge_records_since_reset))
      fail($sformatf("%s: EST_COUNT reads %0d with %0d to %0d records since reset", what, value,
                     request_records_since_reset, acknowledge_records_since_reset));
  endtask

  task automatic check_adc_epoch(input string what);
    logic [31:0] value;
    int low;
    int high;
    reg_read(ADDR_ADC_EPOCH, value);
    low = (request_sample + 1 - LAG_SAMPLES) < 0 ? 0 : (request_sample + 1 - LAG_SAMPLES) / 64;
    high = (acknowledge_sample + 1) / 64;
    if (!within16(value, low, high))
      fail($sformatf("%s: ADC_EPOCH reads %0d with %0d to %0d epochs at the pins", what, value, low, high));
  endtask

  task automatic check_overrange_count(input string what);
    logic [31:0] value;
    int low;
    int high;
    reg_read(ADDR_ADC_OVR_COUNT, value);
    low = overrange_at(request_sample - LAG_SAMPLES) - overrange_base_high;
    high = overrange_at(acknowledge_sample) - overrange_base_low;
    if (low < 0)
      low = 0;
    if (!within16(value, low, high))
      fail($sformatf("%s: ADC_OVR_COUNT reads %0d with %0d to %0d over-range samples", what, value, low, high));
  endtask

  task automatic clear_overrange_count();
    reg_write(ADDR_ADC_OVR_COUNT, $urandom);
    overrange_base_low = overrange_at(request_sample - LAG_SAMPLES);
    overrange_base_high = overrange_at(acknowledge_sample);
  endtask

  // resets
  task automatic assert_resets(input bit sys, input bit adc, input bit reg_domain);
    if (request_pending)
      reset_in_transfer = 1;
    if (sys) begin
      rst_sys_n = 0;
      records_since_reset = 0;
      if (compare_state != COMPARE_IDLE)
        compare_state = COMPARE_DONE;
    end
    if (adc) begin
      rst_adc_n = 0;
      sample_now = -1;
      adc_generation++;
      generation_base[adc_generation % 256] = epoch_count;
      overrange_base_low = 0;
      overrange_base_high = 0;
      if (compare_state != COMPARE_IDLE)
        compare_state = COMPARE_DONE;
    end
    if (reg_domain)
      rst_reg_n = 0;
    model_reset(sys, adc, reg_domain);
  endtask

  task automatic release_resets();
    if (request_pending)
      reset_in_transfer = 1;
    rst_sys_n = 1;
    rst_adc_n = 1;
    rst_reg_n = 1;
    release_ps = now_ps();
  endtask

  task automatic wait_sys_edges(input int count);
    while (sys_edges < count)
      @(posedge clk_sys);
  endtask

  task automatic wait_adc_edges(input int count);
    while (adc_edges < count)
      @(posedge clk_adc);
  endtask

  // bring-up
  task automatic bring_up();
    logic [31:0] id;
    model_reset(1, 1, 1);
    repeat (10)
      @(negedge clk_reg);
    #(reg_half_ns / 2.0);
    move_off_edges(0.0);
    checking = 1;
    release_resets();
    repeat (3)
      @(negedge clk_reg);
    reg_read(ADDR_ID, id);
    if (id[31:8] != ID_BASE[31:8] || id[7:0] < 4 || id[7:0] > 8) begin
      fail($sformatf("ID reads %h, expected %h plus H of 4 to 8", id, ID_BASE));
      harmonics = 6;
    end else begin
      harmonics = id[7:0];
    end
    model_reset(1, 1, 1);
  endtask

  task automatic configure_case();
    for (int i = 0; i < case_write_count; i++)
      reg_write(case_writes[i][39:32], case_writes[i][31:0]);
  endtask

  // NCO start timed so that it applies at the wanted epoch, or at the next one that can still be reached
  // (wanted below 0). The case stream is moved so that the case's start epoch lands on it, since records
  // depend only on samples from the start on.
  task automatic start_nco(input int wanted, output int start_epoch);
    logic [31:0] ignored;
    int epoch;
    int first_sample;
    port_acquire();
    do
      @(negedge clk_reg);
    while (!(rst_adc_n && sample_now >= 0 && sample_now % 64 >= 8 && sample_now % 64 < 12
             && sample_now / 64 + 1 >= wanted));
    epoch = sample_now / 64 + 1;
    first_sample = 64 * epoch;
    stream_next_shift = first_sample - 64 * case_start_epoch;
    stream_next_from = first_sample;
    start_epoch = generation_base[adc_generation % 256] + epoch;
    compare_anchor_epoch = start_epoch + 1;
    compare_key = first_distinct_record();
    compare_state = COMPARE_SEARCH;
    compared = 0;
    lost_record = -1;
    transfer_now(1, ADDR_NCO_START, 1, ignored);
    port_release();
    if (acknowledge_sample >= first_sample - 1 && sample_ps[first_sample-1] <= acknowledge_ps)
      fail($sformatf("NCO_START acknowledged after sample %0d, too late for epoch %0d", first_sample - 1, epoch));
    note($sformatf("NCO start at ADC epoch %0d for case epoch %0d", epoch, case_start_epoch));
  endtask

  task automatic start_case_run(input string name, output int start_epoch);
    string chosen;
    if ($value$plusargs("case=%s", chosen))
      name = chosen;
    load_case(name);
    if (case_record_count == 0)
      finish_bench();
    stream_random = 0;
    bring_up();
    if (case_harmonics != harmonics)
      fail($sformatf("case %s was made for H = %0d, the design has H = %0d", name, case_harmonics, harmonics));
    configure_case();
    start_nco(case_start_epoch, start_epoch);
  endtask

  // waits
  task automatic wait_record(input int index, input real limit_ns, input string what);
    longint deadline = now_ps() + longint'(limit_ns * 1000.0);
    while (record_count <= index) begin
      @(negedge clk_reg);
      if (now_ps() > deadline) begin
        fail($sformatf("%s: record %0d did not come within %0.0f ns", what, index, limit_ns));
        return;
      end
    end
  endtask

  task automatic wait_case_record(input int position, input string what, output int index);
    longint deadline = now_ps() + longint'((position + compare_key + 6) * EPOCH_PS);
    index = -1;
    while (compare_state == COMPARE_SEARCH) begin
      @(negedge clk_reg);
      if (now_ps() > deadline) begin
        fail($sformatf("%s: no record matched case record 1", what));
        return;
      end
    end
    if (compare_state == COMPARE_IDLE)
      return;
    index = compare_first_record - 1 + position;
    wait_record(index, real'(deadline - now_ps()) / 1000.0 + 4.0 * EPOCH_NS, what);
  endtask

  // A clk_reg falling edge at which the last sample at the pins lies in the given part of its epoch.
  task automatic wait_epoch_sample(input int low, input int high);
    do
      @(negedge clk_reg);
    while (!(rst_adc_n && sample_now >= 0 && sample_now % 64 >= low && sample_now % 64 <= high));
  endtask

  task automatic wait_epochs(input int count);
    #(count * EPOCH_NS);
  endtask

  task automatic wait_port_idle();
    port_acquire();
    port_release();
  endtask

  // A refill is a run of filling records, one acquisition record and then a plain record.
  task automatic check_refill(input int first, input int low, input int high, input string what);
    int index = first;
    int run = 0;
    wait_record(first, 3.0 * EPOCH_NS, what);
    while (record_count > index && record_word[index][FILLING] && run <= high) begin
      run++;
      index++;
      wait_record(index, 3.0 * EPOCH_NS, what);
    end
    if (record_count <= index)
      return;
    if (run < low || run > high) begin
      fail($sformatf("%s: %0d filling records from record %0d, expected %0d to %0d", what, run, first, low, high));
      return;
    end
    if (!record_word[index][ACQUIRE])
      fail($sformatf("%s: record %0d after the filling run is not an acquisition (%s)", what, index,
                     record_text(record_word[index])));
    wait_record(index + 1, 3.0 * EPOCH_NS, what);
    if (record_count > index + 1 && (record_word[index + 1][ACQUIRE] || record_word[index + 1][FILLING]))
      fail($sformatf("%s: record %0d after the acquisition still flagged (%s)", what, index + 1,
                     record_text(record_word[index + 1])));
  endtask

  // runs

  bit background_run = 0;

  task automatic background_traffic();
    logic [31:0] value;
    logic [31:0] pattern;
    int step = 0;
    while (background_run) begin
      case (step % 7)
        0: check_est_count("background");
        1: check_adc_epoch("background");
        2: check_overrange_count("background");
        3: reg_read(ADDR_HIST_DATA_LO, value);
        4: reg_read(ADDR_HIST_DATA_HI, value);
        5: begin
          pattern = $urandom;
          reg_write(ADDR_SCRATCH, pattern);
          reg_expect(ADDR_SCRATCH, pattern, "background");
        end
        default: begin
          reg_read(ADDR_ECC_MA1_SINGLE + 8'(step % 4), value);
          if (value != case_meta[5 + step % 4] && value != 0)
            fail($sformatf("error counter %02h reads %0d", ADDR_ECC_MA1_SINGLE + 8'(step % 4), value));
        end
      endcase
      step++;
    end
  endtask

  task automatic run_workload();
    int start_epoch;
    int index;
    int first;
    int last;
    logic [31:0] value;
    longint interval;
    start_case_run("workload", start_epoch);
    reg_read(ADDR_DUMP_LOST_COUNT, value);
    lost_baseline = value;
    if (value > 2)
      fail($sformatf("DUMP_LOST_COUNT reads %0d after reset", value));
    background_run = 1;
    fork
      background_traffic();
    join_none
    wait_case_record(case_record_count - 1, "workload", index);
    background_run = 0;
    wait_port_idle();
    if (compared != case_record_count)
      fail($sformatf("%0d of %0d case records compared", compared, case_record_count));

    first = compare_first_record - 1 + case_length1 + case_length2 - 1;
    last = compare_first_record - 1 + case_record_count - 1;
    if (index < 0 || last - first < 100) begin
      fail($sformatf("only %0d records after the acquisition to measure the interval", last - first + 1));
    end else begin
      interval = (record_ps[last] - record_ps[first]) / (last - first);
      $display("FIGURE record_interval_ps %0d", interval);
      note($sformatf("mean interval over %0d records after the acquisition", last - first + 1));
    end

    for (int i = 0; i < 4; i++)
      reg_expect(ADDR_ECC_MA1_SINGLE + 8'(i), case_meta[5 + i], "error counter at the end");
    reg_expect(ADDR_DUMP_LOST_COUNT, lost_baseline, "no epoch lost in the workload");
    check_est_count("end");
  endtask

  task automatic run_history();
    int start_epoch;
    int index;
    int case_zero;
    int requested;
    int acknowledged;
    int last_slot;
    int last_record;
    int slot;
    int record;
    int position;
    int history_compared = 0;
    logic [31:0] value;
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [63:0] history;
    start_case_run("workload", start_epoch);
    wait_case_record(68, "history fill", index);
    if (index < 0)
      return;
    case_zero = record_since_reset[compare_first_record] - 1;

    // unfrozen reads of settled slots
    record = records_since_reset - 8;
    reg_write(ADDR_HIST_INDEX, (record % 64) << 3);
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < harmonics; k++) begin
        reg_read(ADDR_HIST_DATA_LO, low_word);
        reg_read(ADDR_HIST_DATA_HI, high_word);
        position = record + i - case_zero;
        if ({high_word, low_word} != case_history[position * harmonics + k])
          fail($sformatf("history slot %0d lane %0d read without a freeze (case record %0d): got %h, expected %h",
                         (record + i) % 64, k, position, {high_word, low_word},
                         case_history[position * harmonics + k]));
        history_compared++;
      end

    // freeze in mid-epoch
    wait_record(record_count, 2.0 * EPOCH_NS, "freeze");
    repeat (2)
      @(negedge clk_reg);
    reg_write(ADDR_HIST_CTRL, 1);
    requested = request_records_since_reset;
    acknowledged = acknowledge_records_since_reset;
    for (int i = 0; i < 8; i++) begin
      reg_read(ADDR_HIST_CTRL, value);
      if (value[1])
        break;
    end
    if (value != 3)
      fail($sformatf("HIST_CTRL reads %h after the freeze request", value));

    reg_read(ADDR_HIST_LAST, value);
    last_slot = value[5:0];
    last_record = records_since_reset - 1;
    while (last_record % 64 != last_slot)
      last_record--;
    if (value[31:9] != 0 || value[7:6] != 0 || !value[8])
      fail($sformatf("HIST_LAST reads %h", value));
    if (last_record < requested - 1 || last_record > acknowledged)
      fail($sformatf("HIST_LAST slot %0d is record %0d, the freeze came between records %0d and %0d", last_slot,
                     last_record, requested, acknowledged));
    if (last_record - 63 < case_zero)
      fail("the frozen history reaches back before the case start");

    // 64 slots, oldest first
    slot = (last_slot + 1) % 64;
    reg_write(ADDR_HIST_INDEX, slot << 3);
    reg_expect(ADDR_HIST_INDEX, slot << 3, "HIST_INDEX write");
    for (int i = 0; i < 64; i++) begin
      record = last_record - 63 + i;
      position = record - case_zero;
      for (int k = 0; k < harmonics; k++) begin
        reg_read(ADDR_HIST_DATA_LO, low_word);
        reg_read(ADDR_HIST_DATA_HI, high_word);
        history = {high_word, low_word};
        if (position >= 0 && position < case_record_count) begin
          if (history != case_history[position * harmonics + k])
            fail($sformatf("history slot %0d lane %0d (case record %0d): got %h, expected %h", (slot + i) % 64, k,
                           position, history, case_history[position * harmonics + k]));
          history_compared++;
        end else if (history[5:3] != 3'(k)) begin
          fail($sformatf("history slot %0d lane %0d holds lane %0d", (slot + i) % 64, k, history[5:3]));
        end
      end
      if (i == 0 || i == 31)
        reg_expect(ADDR_HIST_INDEX, ((slot + i + 1) % 64) << 3, "HIST_INDEX advance");
    end
    reg_expect(ADDR_HIST_INDEX, slot << 3, "HIST_INDEX after 64 slots");
    if (history_compared != 68 * harmonics)
      fail($sformatf("%0d of %0d history records compared", history_compared, 68 * harmonics));
    reg_read(ADDR_HIST_LAST, value);
    if (value[5:0] != 6'(last_slot))
      fail($sformatf("HIST_LAST moved from %0d to %0d during the freeze", last_slot, value[5:0]));

    // release
    reg_write(ADDR_HIST_CTRL, 0);
    for (int i = 0; i < 8; i++) begin
      reg_read(ADDR_HIST_CTRL, value);
      if (!value[1])
        break;
    end
    if (value != 0)
      fail($sformatf("HIST_CTRL reads %h after the release", value));
    wait_record(record_count + 1, 3.0 * EPOCH_NS, "history release");
    reg_read(ADDR_HIST_LAST, value);
    if (!value[8] || ((acknowledge_records_since_reset - 1 - int'(value[5:0])) % 64 + 64) % 64 > 2)
      fail($sformatf("HIST_LAST reads slot %0d after the release, %0d records since reset", value[5:0],
                     acknowledge_records_since_reset));
    note($sformatf("%0d history records compared", history_compared));
  endtask

  // error injection
  int window_first [0:15];
  int window_last [0:15];
  bit window_error [0:15];
  int window_count = 0;
  int injection_floor = 0;

  // The injected word is the lane's first new-sample write after the arming lands. Epochs whose records
  // came more than 1,500 ns before the request were written before it, and epochs that end after the
  // acknowledge are written after it, which bounds the epochs whose read shows the error.
  task automatic inject(input int section, input int lane, input int bit_a, input int bit_b, input bit two,
                        input bit expect_error);
    logic [31:0] value;
    logic [31:0] readback;
    int length = section == 0 ? case_length1 : case_length2;
    int first;
    value = (32'(two) << 17) | (32'(bit_b) << 11) | (32'(bit_a) << 5) | (32'(lane) << 2) | (32'(section) << 1) | 1;
    reg_write(ADDR_ECC_INJECT, value);
    first = injection_floor;
    while (first < acknowledge_epochs && epoch_end_ps[first] <= request_ps - LATENCY_LIMIT_PS)
      first++;
    window_first[window_count] = first + length;
    window_last[window_count] = acknowledge_epochs + length;
    window_error[window_count] = expect_error;
    window_count++;
    for (int i = 0; i < 8; i++) begin
      reg_read(ADDR_ECC_INJECT, readback);
      if (!readback[0])
        break;
    end
    if (readback[0])
      fail("ECC_INJECT stays armed");
    if (readback[31:1] != value[31:1])
      fail($sformatf("ECC_INJECT reads %h after the injection of %h", readback, value));
    wait_epoch_settled(window_last[window_count-1] - length);
  endtask

  // once an epoch is this old, its record has come and no later injection can reach it
  task automatic wait_epoch_settled(input int epoch);
    wait_epoch(epoch, "injection");
    while (now_ps() < epoch_end_ps[epoch] + LATENCY_LIMIT_PS)
      @(negedge clk_reg);
  endtask

  task automatic wait_epoch(input int epoch, input string what);
    longint deadline = now_ps() + (epoch - epoch_count + 4) * EPOCH_PS;
    while (epoch_count <= epoch && now_ps() < deadline)
      @(negedge clk_reg);
    if (epoch_count <= epoch)
      fail($sformatf("%s: epoch %0d did not end", what, epoch));
  endtask

  // history of one epoch: the error and filling flags only on the given lane
  task automatic check_lane_flags(input int record, input int lane, input bit refill, input string what);
    logic [31:0] low_word;
    logic [31:0] high_word;
    reg_write(ADDR_HIST_INDEX, (record_since_reset[record] % 64) << 3);
    for (int k = 0; k < harmonics; k++) begin
      reg_read(ADDR_HIST_DATA_LO, low_word);
      reg_read(ADDR_HIST_DATA_HI, high_word);
      if (low_word[5:3] != 3'(k) || low_word[0] != (k == lane) || low_word[2] != (k == lane && refill))
        fail($sformatf("%s error on lane %0d: history of record %0d lane %0d has flags %h", what, lane, record, k,
                       low_word[5:0]));
    end
  endtask

  task automatic run_ecc();
    int start_epoch;
    int index;
    int acquired;
    int seen;
    int hits;
    int corrected_record;
    int double_record;
    logic [31:0] value;
    start_case_run("long32", start_epoch);
    compare_mask = STATUS_COMPARED & ~8'h08;
    injection_floor = start_epoch;
    if (case_length2 < 2 || case_length1 < 8 || case_record_count < case_length1 + 58)
      fail("case long32 needs N1 of at least 8, N2 of at least 2 and N1 + 58 records");
    acquired = case_length1 + case_length2 - 2;
    for (int i = 0; i < 4; i++)
      reg_expect(ADDR_ECC_MA1_SINGLE + 8'(i), 0, "error counters after reset");

    // Section 1 errors go in while it fills, so that a corrected word written back over the new sample at
    // N = 32 is read again while records are still compared.
    wait_epoch(start_epoch + 1, "ecc start");
    inject(0, 0, 0, 0, 0, 1);
    inject(0, harmonics / 2, 17, 0, 0, 1);
    inject(0, harmonics - 1, 46, 0, 0, 1);
    reg_expect(ADDR_ECC_MA1_SINGLE, 0, "section 1 errors before their words are read");
    wait_case_record(acquired + 1, "ecc acquisition", index);
    if (index < 0)
      return;

    // section 2 errors once section 1 reads are over, then bit 47
    wait_epoch_settled(window_last[2] - case_length2);
    inject(1, 1, 5, 0, 0, 1);
    inject(1, 3, 32, 0, 0, 1);
    inject(1, harmonics - 1, 40, 0, 0, 1);
    inject(1, 2, 47, 0, 0, 0);
    wait_record(record_of_epoch(window_last[window_count-1]) + 1, 8.0 * EPOCH_NS, "section 2 reads");
    reg_expect(ADDR_ECC_MA1_SINGLE, 3, "section 1 single errors");
    reg_expect(ADDR_ECC_MA2_SINGLE, 3, "section 2 single errors");
    reg_expect(ADDR_ECC_MA1_DOUBLE, 0, "section 1 double errors");
    reg_expect(ADDR_ECC_MA2_DOUBLE, 0, "section 2 double errors");

    // corrected flag per injection
    seen = record_count;
    corrected_record = -1;
    for (int w = 0; w < window_count; w++)
      for (int v = w + 1; v < window_count; v++)
        if (window_error[w] && window_error[v]
            && window_first[v] <= window_last[w] && window_first[w] <= window_last[v])
          fail($sformatf("injection windows %0d and %0d overlap", w, v));
    for (int r = compare_first_record; r < seen; r++) begin
      bit in_window = 0;
      for (int w = 0; w < window_count; w++)
        if (window_error[w] && epoch_of_record(r) >= window_first[w] && epoch_of_record(r) <= window_last[w])
          in_window = 1;
      if (record_word[r][CORRECTED] && !in_window)
        fail($sformatf("record %0d carries corrected outside every injection window", r));
    end
    hits = 0;
    for (int r = compare_first_record; r < seen; r++)
      hits += record_word[r][CORRECTED] ? 1 : 0;
    note($sformatf("%0d records carry corrected after %0d injections", hits, window_count));
    for (int w = 0; w < window_count; w++) begin
      hits = 0;
      for (int e = window_first[w]; e <= window_last[w]; e++)
        if (record_of_epoch(e) < seen && record_word[record_of_epoch(e)][CORRECTED]) begin
          hits++;
          if (w == 5)
            corrected_record = record_of_epoch(e);
        end
      if (window_error[w] && hits != 1)
        fail($sformatf("injection %0d: %0d records carry corrected in epochs %0d to %0d", w, hits, window_first[w],
                       window_last[w]));
    end
    if (corrected_record >= 0)
      check_lane_flags(corrected_record, harmonics - 1, 0, "single");

    // clear on write
    reg_write(ADDR_ECC_MA1_SINGLE, $urandom);
    reg_expect(ADDR_ECC_MA1_SINGLE, 0, "ECC_MA1_SINGLE after clear");
    reg_write(ADDR_ECC_MA2_SINGLE, $urandom);
    reg_expect(ADDR_ECC_MA2_SINGLE, 0, "ECC_MA2_SINGLE after clear");

    // double error and refill, late enough that words written back over new samples are read again first
    wait_epoch(window_last[2] + case_length1, "second reads of section 1");
    compare_stop_epoch = epoch_count + case_length2 - 3;
    inject(1, 2, 9, 30, 1, 1);
    wait_record(record_of_epoch(window_last[window_count-1]) + 1, 8.0 * EPOCH_NS, "double error");
    double_record = -1;
    for (int e = window_first[window_count-1]; e <= window_last[window_count-1]; e++)
      if (record_word[record_of_epoch(e)][UNCORRECTABLE]) begin
        if (double_record >= 0)
          fail("more than one record carries uncorrectable");
        double_record = record_of_epoch(e);
      end
    if (double_record < 0) begin
      fail("no record carries uncorrectable after the double-error injection");
      return;
    end
    for (int r = compare_first_record; r < double_record; r++)
      if (record_word[r][UNCORRECTABLE])
        fail($sformatf("record %0d carries uncorrectable before the double error", r));
    if (record_word[double_record][ACQUIRE])
      fail("the record of the double error is an acquisition");
    reg_expect(ADDR_ECC_MA2_DOUBLE, 1, "section 2 double errors");
    reg_expect(ADDR_ECC_MA2_SINGLE, 0, "section 2 single errors after the double error");
    reg_expect(ADDR_ECC_MA1_DOUBLE, 0, "section 1 double errors after the double error");
    check_refill(double_record, case_length2 - 1, case_length2 - 1, "refill after the double error");
    check_lane_flags(double_record, 2, 1, "double");
    note($sformatf("double error in epoch %0d, %0d case records compared", epoch_of_record(double_record), compared));
  endtask

  // Every code position of both sections, one arming at a time, while records are compared exactly.
  // A section 2 word written while section 1 fills is never read, so that section starts later.
  task automatic run_ecc_sweep();
    int start_epoch;
    int last_epoch = 0;
    int tries;
    logic [31:0] value;
    logic [31:0] readback;
    start_case_run("workload", start_epoch);
    compare_mask = STATUS_COMPARED & ~8'h08;
    wait_epoch(start_epoch + 1, "sweep start");
    for (int section = 0; section < 2; section++) begin
      if (section == 1)
        wait_epoch(start_epoch + case_length1, "section 2 sweep start");
      for (int position = 0; position < 47; position++) begin
        value = (32'(position) << 5) | (32'(position % harmonics) << 2) | (32'(section) << 1) | 32'h1;
        reg_write(ADDR_ECC_INJECT, value);
        tries = 0;
        do begin
          reg_read(ADDR_ECC_INJECT, readback);
          tries++;
        end while (readback[0] && tries < 8);
        if (readback[0])
          fail($sformatf("ECC_INJECT stays armed for section %0d position %0d", section + 1, position));
        last_epoch = acknowledge_epochs;
      end
    end
    last_epoch += case_length1 > case_length2 ? case_length1 : case_length2;
    wait_epoch(last_epoch, "sweep reads");
    if (compare_state != COMPARE_RUN)
      fail("the sweep ran past the compared records");
    wait_record(record_of_epoch(last_epoch) + 1, 4.0 * EPOCH_NS, "sweep reads");
    reg_expect(ADDR_ECC_MA1_SINGLE, 47, "section 1 single errors after the sweep");
    reg_expect(ADDR_ECC_MA2_SINGLE, 47, "section 2 single errors after the sweep");
    reg_expect(ADDR_ECC_MA1_DOUBLE, 0, "section 1 double errors after the sweep");
    reg_expect(ADDR_ECC_MA2_DOUBLE, 0, "section 2 double errors after the sweep");
    note($sformatf("sweep read by epoch %0d, %0d case records compared", last_epoch, compared));
  endtask

  // With N = 1 a double error in section 1 restarts the lane with the new sample, which is what the sum
  // holds anyway, so every record stays exact apart from its uncorrectable flag.
  task automatic run_acquire();
    int start_epoch;
    int index;
    int double_record = -1;
    start_case_run("acquire", start_epoch);
    injection_floor = start_epoch;
    if (case_length1 != 1 || case_record_count < case_length1 + case_length2 + 12)
      fail("case acquire needs N1 of 1 and N1 + N2 + 12 records");
    wait_case_record(case_length1 + case_length2 + 1, "acquire", index);
    if (index < 0)
      return;

    // section 1 double error at N = 1
    compare_mask = STATUS_COMPARED & ~8'h10;
    inject(0, harmonics - 1, 9, 30, 1, 1);
    wait_record(record_of_epoch(window_last[0]) + 1, 8.0 * EPOCH_NS, "section 1 double error");
    for (int r = compare_first_record; r < record_count; r++)
      if (record_word[r][UNCORRECTABLE]) begin
        if (epoch_of_record(r) < window_first[0] || epoch_of_record(r) > window_last[0] || double_record >= 0)
          fail($sformatf("record %0d carries uncorrectable", r));
        double_record = r;
      end
    if (double_record < 0)
      fail("no record carries uncorrectable after the section 1 double error");
    reg_expect(ADDR_ECC_MA1_DOUBLE, 1, "section 1 double errors");
    reg_expect(ADDR_ECC_MA1_SINGLE, 0, "section 1 single errors");

    wait_case_record(case_record_count - 1, "acquire", index);
    if (compared != case_record_count)
      fail($sformatf("%0d of %0d case records compared", compared, case_record_count));
  endtask

  // case start through the acquisition
  task automatic prologue(input string name, output int acquired);
    int start_epoch;
    start_case_run(name, start_epoch);
    wait_case_record(case_length1 + case_length2 + 1, "prologue", acquired);
  endtask

  // A minimum-length reset that starts a quarter cycle after the given clk_reg falling edge.
  task automatic timed_reset(input int cycles, input bit sys, input bit adc, input bit reg_domain);
    repeat (cycles)
      @(negedge clk_reg);
    #(reg_half_ns / 2.0);
    move_off_edges(RESET_NS);
    assert_resets(sys, adc, reg_domain);
    #(RESET_NS);
    release_resets();
  endtask

  task automatic run_reset_sys();
    int acquired;
    int start_epoch;
    int index;
    int first;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] pattern = $urandom;
    prologue("workload", acquired);
    reg_write(ADDR_SCRATCH, pattern);

    // rst_sys_n across a bank read
    old_value = model_value[ADDR_SCALE];
    port_acquire();
    @(negedge clk_reg);
    fork
      transfer_now(0, ADDR_SCALE, 0, value);
      timed_reset(3, 1, 0, 0);
    join
    port_release();
    if (value != old_value && value != 0)
      fail($sformatf("SCALE_0 read across rst_sys_n returns %h, neither %h nor 0", value, old_value));
    first = record_count;
    wait_record(first + 1, 8.0 * EPOCH_NS, "records after rst_sys_n");
    if (record_count > first && (!record_word[first][FILLING] || record_since_reset[first] != 0))
      fail($sformatf("first record after rst_sys_n: %s", record_text(record_word[first])));

    // The second reset comes 25 samples after its transfer starts, a few samples after an epoch
    // boundary. It falls into a dump burst, and the exact comparison at the end shows that the lanes
    // stayed aligned.
    port_acquire();
    wait_epoch_sample(42, 45);
    fork
      transfer_now(0, ADDR_NCO_INC, 0, value);
      timed_reset(6, 1, 0, 0);
    join
    if (value != model_value[ADDR_NCO_INC])
      fail($sformatf("NCO_INC_0 read during rst_sys_n returns %h, expected %h", value, model_value[ADDR_NCO_INC]));
    wait_sys_edges(2);
    @(negedge clk_reg);
    transfer_now(0, ADDR_MA1_LENGTH, 0, value);
    port_release();
    if (value != 31)
      fail($sformatf("MA1_LENGTH in the first cycle after rst_sys_n reads %h", value));

    // registers after rst_sys_n
    check_model(1, 1, 1, "after rst_sys_n");
    for (int i = 0; i < 4; i++)
      reg_expect(ADDR_ECC_MA1_SINGLE + 8'(i), 0, "error counter after rst_sys_n");
    reg_expect(ADDR_ECC_INJECT, 0, "ECC_INJECT after rst_sys_n");
    reg_expect(ADDR_HIST_INDEX, 0, "HIST_INDEX after rst_sys_n");
    reg_expect(ADDR_HIST_CTRL, 0, "HIST_CTRL after rst_sys_n");
    check_est_count("after rst_sys_n");
    check_adc_epoch("after rst_sys_n");
    for (int r = record_count - records_since_reset; r < record_count; r++)
      if (!record_word[r][FILLING])
        fail($sformatf("record %0d after rst_sys_n is not filling", r));

    // configuration and start again
    for (int i = 0; i < case_write_count; i++)
      if (case_writes[i][39:32] >= 8'h40)
        reg_write(case_writes[i][39:32], case_writes[i][31:0]);
    start_nco(-1, start_epoch);
    wait_case_record(case_length1 + case_length2 + 1, "after rst_sys_n", index);
    if (index < 0)
      return;
    reset_in_lane_step();
  endtask

  // A clk_sys reset in the last lane step of an epoch, with a history freeze requested through the reset.
  // The freeze takes effect at the first epoch after the reset, so the history memories must still hold
  // what they held before it.
  task automatic reset_in_lane_step();
    logic [63:0] kept [0:7];
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [31:0] value;
    longint next_record_ps;
    int last;
    wait_port_idle();
    if (records_since_reset < 2 || records_since_reset > 60)
      fail($sformatf("%0d records since rst_sys_n, so history slot 0 may be written during its reads",
                     records_since_reset));
    reg_write(ADDR_HIST_INDEX, 0);
    for (int k = 0; k < harmonics; k++) begin
      reg_read(ADDR_HIST_DATA_LO, low_word);
      reg_read(ADDR_HIST_DATA_HI, high_word);
      kept[k] = {high_word, low_word};
    end

    // A lane step takes ten cycles, and the record leaves at the end of the last one, so a reset five
    // cycles before the next record lands inside that step.
    port_acquire();
    last = record_count;
    wait_record(last, 2.0 * EPOCH_NS, "record before the reset");
    next_record_ps = record_ps[last] + EPOCH_PS - 5 * longint'(2000.0 * sys_half_ns);
    while (now_ps() < next_record_ps)
      #0.5;
    move_off_edges(RESET_NS);
    fork
      begin
        assert_resets(1, 0, 0);
        #(RESET_NS);
        release_resets();
      end
      begin
        @(negedge clk_reg);
        transfer_now(1, ADDR_HIST_CTRL, 1, value);
      end
    join
    port_release();
    if (record_count != last + 1)
      fail($sformatf("record %0d came before the timed rst_sys_n", last + 1));

    for (int i = 0; i < 20; i++) begin
      reg_read(ADDR_HIST_CTRL, value);
      if (value[1])
        break;
    end
    if (value != 3)
      fail($sformatf("HIST_CTRL reads %h after a freeze requested through rst_sys_n", value));
    reg_expect(ADDR_HIST_LAST, 0, "HIST_LAST frozen at the first epoch after rst_sys_n");
    reg_write(ADDR_HIST_INDEX, 0);
    for (int k = 0; k < harmonics; k++) begin
      reg_read(ADDR_HIST_DATA_LO, low_word);
      reg_read(ADDR_HIST_DATA_HI, high_word);
      if ({high_word, low_word} != kept[k])
        fail($sformatf("history slot 0 lane %0d holds %h after rst_sys_n and a freeze, %h before", k,
                       {high_word, low_word}, kept[k]));
    end
    reg_write(ADDR_HIST_CTRL, 0);
  endtask

  task automatic run_reset_adc();
    int acquired;
    int start_epoch;
    int index;
    int first_new;
    int reset_epoch;
    int reset_record;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] pattern = $urandom;
    longint interval;
    longint deadline;
    prologue("workload", acquired);
    reg_write(ADDR_SCRATCH, pattern);

    // rst_adc_n across a bank read
    old_value = model_value[ADDR_NCO_OFS];
    reset_record = record_count;
    port_acquire();
    @(negedge clk_reg);
    fork
      transfer_now(0, ADDR_NCO_OFS, 0, value);
      timed_reset(3, 0, 1, 0);
    join
    port_release();
    if (value != old_value && value != 0)
      fail($sformatf("NCO_OFS_0 read across rst_adc_n returns %h, neither %h nor 0", value, old_value));

    // refill without replay
    reset_epoch = generation_base[adc_generation % 256];
    first_new = -1;
    deadline = now_ps() + 6 * EPOCH_PS;
    while (first_new < 0 && now_ps() < deadline) begin
      @(negedge clk_reg);
      for (int r = reset_record; r < record_count; r++)
        if (first_new < 0 && record_word[r][LOST])
          first_new = r;
    end
    if (first_new < 0) begin
      fail("no record carries lost after rst_adc_n");
      return;
    end
    if (first_new - reset_record > 3)
      fail($sformatf("%0d records between rst_adc_n and the first record after it", first_new - reset_record));
    if (reset_epoch >= epoch_count || record_ps[first_new] <= epoch_end_ps[reset_epoch])
      fail("the first record after rst_adc_n came before the first epoch after it ended");
    if (!record_word[first_new][FILLING])
      fail($sformatf("first record after rst_adc_n: %s, expected filling", record_text(record_word[first_new])));
    check_refill(first_new, case_length1 + case_length2 - 2, case_length1 + case_length2 - 2, "refill after rst_adc_n");
    for (int r = first_new + 1; r < record_count; r++) begin
      interval = record_ps[r] - record_ps[r-1];
      if (interval < EPOCH_PS - 28_000)
        fail($sformatf("records %0d and %0d only %0d ps apart after rst_adc_n", r - 1, r, interval));
    end

    // rst_adc_n in a dump burst
    port_acquire();
    wait_epoch_sample(42, 45);
    fork
      transfer_now(0, ADDR_HARM_M + 1, 0, value);
      timed_reset(6, 0, 1, 0);
    join
    if (value != model_value[ADDR_HARM_M + 1])
      fail($sformatf("HARM_M_1 read during rst_adc_n returns %h, expected %h", value, model_value[ADDR_HARM_M + 1]));
    wait_adc_edges(2);
    @(negedge clk_reg);
    transfer_now(0, ADDR_ADC_EPOCH, 0, value);
    port_release();
    if (value != 0)
      fail($sformatf("ADC_EPOCH in the first cycle after rst_adc_n reads %h", value));

    check_model(1, 1, 1, "after rst_adc_n");
    reg_expect(ADDR_NCO_START, 0, "NCO_START after rst_adc_n");
    reg_read(ADDR_DUMP_LOST_COUNT, value);
    if (value > 2)
      fail($sformatf("DUMP_LOST_COUNT reads %0d after rst_adc_n", value));
    check_adc_epoch("after rst_adc_n");
    check_overrange_count("after rst_adc_n");

    // shadows and start again
    for (int i = 0; i < case_write_count; i++)
      if (case_writes[i][39:32] < 8'h40)
        reg_write(case_writes[i][39:32], case_writes[i][31:0]);
    start_nco(-1, start_epoch);
    wait_case_record(case_length1 + case_length2 + 1, "after rst_adc_n", index);
    if (index < 0)
      return;
    reset_in_fifo_restart();
  endtask

  // rst_adc_n twice, the second while the FIFO restart request after the first is still unanswered, and
  // clk_sys stopped from the middle of the second reset until three epochs after it. The clk_sys side has
  // seen the second reset, so it restarts the FIFO once more and no epoch written while it stood still
  // gives a record.
  task automatic reset_in_fifo_restart();
    int first;
    longint restart_ps;
    port_acquire();
    @(negedge clk_reg);
    #(reg_half_ns / 2.0);
    move_off_edges(RESET_NS);
    assert_resets(0, 1, 0);
    #(RESET_NS);
    release_resets();

    // The second reset must start while the restart request after the first is still unanswered, which is
    // from about 10 to 50 ns after the release.
    #30.0;
    move_off_edges(RESET_NS);
    assert_resets(0, 1, 0);
    #(RESET_NS / 2.0);
    latency_check = 0;
    sys_clock_enable = 0;
    #(RESET_NS / 2.0);
    release_resets();
    wait_epochs(3);
    sys_clock_enable = 1;
    restart_ps = now_ps();
    port_release();

    first = record_count;
    wait_record(first + 4, 10.0 * EPOCH_NS, "records after the second rst_adc_n");
    if (record_count <= first + 4)
      return;
    if (!record_word[first][LOST])
      fail($sformatf("first record after the second rst_adc_n: %s, expected lost",
                     record_text(record_word[first])));
    if (record_ps[first] - restart_ps < EPOCH_PS)
      fail($sformatf("record %0d came %0d ps after clk_sys restarted, before a new epoch could end", first,
                     record_ps[first] - restart_ps));
    for (int r = first + 1; r <= first + 4; r++)
      if (record_ps[r] - record_ps[r-1] < EPOCH_PS - 28_000)
        fail($sformatf("records %0d and %0d only %0d ps apart after the second rst_adc_n", r - 1, r,
                       record_ps[r] - record_ps[r-1]));
    restart_mapping();
    latency_check = 1;
    wait_record(record_count + 2, 4.0 * EPOCH_NS, "records with the latency check again");
  endtask

  task automatic run_reset_reg();
    int acquired;
    int index;
    logic [31:0] value;
    logic [31:0] pattern = $urandom;
    logic [31:0] target = 32'($urandom_range(511));
    prologue("workload", acquired);
    reg_write(ADDR_SCRATCH, pattern);
    reg_expect(ADDR_SCRATCH, pattern, "SCRATCH");
    reg_read(ADDR_ID, value);

    // rst_reg_n across a bank write
    port_acquire();
    @(negedge clk_reg);
    fork
      transfer_now(1, ADDR_HIST_INDEX, target, value);
      timed_reset(4, 0, 0, 1);
    join
    port_release();
    if (acknowledge_ps < release_ps + 2 * longint'(reg_half_ns * 2000.0))
      fail("a write held through rst_reg_n was acknowledged before the port left reset");
    reg_expect(ADDR_HIST_INDEX, target, "HIST_INDEX written across rst_reg_n");
    reg_expect(ADDR_SCRATCH, 0, "SCRATCH after rst_reg_n");

    // rst_reg_n with the port idle
    reg_write(ADDR_SCRATCH, pattern);
    reg_read(ADDR_ID, value);
    port_acquire();
    timed_reset(1, 0, 0, 1);
    index = reg_posedges;
    while (reg_posedges < index + 2)
      @(negedge clk_reg);
    transfer_now(0, ADDR_SCRATCH, 0, value);
    port_release();
    if (value != 0)
      fail($sformatf("SCRATCH in the first cycle after rst_reg_n reads %h", value));
    if (answer_cycles > LOCAL_ANSWER_CYCLES)
      fail($sformatf("SCRATCH in the first cycle after rst_reg_n answered in %0d cycles", answer_cycles));

    check_model(1, 1, 1, "after rst_reg_n");
    check_est_count("after rst_reg_n");
    check_adc_epoch("after rst_reg_n");
    index = compared;
    wait_case_record(compared + 4, "records across rst_reg_n", index);
    if (compare_state != COMPARE_RUN && compare_state != COMPARE_DONE)
      fail("the record comparison stopped across rst_reg_n");
  endtask

  // random state and reset sweep
  task automatic random_configuration();
    for (int k = 0; k < harmonics; k++) begin
      reg_write(ADDR_NCO_INC + 8'(2 * k), $urandom);
      reg_write(ADDR_NCO_OFS + 8'(2 * k), $urandom);
      reg_write(ADDR_HARM_M + 8'(k), 32'($urandom_range(63, 1)));
      reg_write(ADDR_SCALE + 8'(k), $urandom);
      reg_write(ADDR_GAIN_T + 8'(k), $urandom);
      reg_write(ADDR_GAIN_R + 8'(k), $urandom);
    end
    reg_write(ADDR_MA1_LENGTH, 32'($urandom_range(31)));
    reg_write(ADDR_MA2_LENGTH, 32'($urandom_range(31)));
    reg_write(ADDR_SCRATCH, $urandom);
    reg_write(ADDR_NCO_START, 1);
  endtask

  task automatic reset_trial(input logic [7:0] address, input int kind, input int offset, input string what);
    logic [31:0] value;
    logic [31:0] new_value = $urandom & rw_mask(address);
    logic [7:0] other = address < 8'h40 ? ADDR_NCO_OFS + 8'(2 * (harmonics - 1)) : ADDR_GAIN_R + 8'(harmonics - 1);
    bit sys = kind == 0 || kind == 3;
    bit adc = kind == 1 || kind == 3;
    bit reg_domain = kind == 2 || kind == 3;
    bit target_reset = (address < 8'h40) ? adc : sys;
    longint assert_ps;
    port_acquire();
    @(negedge clk_reg);
    fork
      transfer_now(1, address, new_value, value);
      begin
        #(offset * reg_half_ns * 2.0 + reg_half_ns / 2.0);
        move_off_edges(RESET_NS);
        assert_ps = now_ps();
        assert_resets(sys, adc, reg_domain);
        #(RESET_NS);
        release_resets();
      end
    join
    if (reg_domain && acknowledge_ps > assert_ps && acknowledge_ps < release_ps)
      fail($sformatf("%s: acknowledge during rst_reg_n", what));
    repeat (3)
      @(negedge clk_reg);
    transfer_now(0, address, 0, value);
    if (value != new_value && !(target_reset && value == reset_value(address)))
      fail($sformatf("%s: register %02h reads %h after a write of %h across the reset", what, address, value,
                     new_value));
    model_value[address] = value;
    @(negedge clk_reg);
    transfer_now(0, other, 0, value);
    if (value != model_value[other])
      fail($sformatf("%s: register %02h reads %h, expected %h", what, other, value, model_value[other]));
    @(negedge clk_reg);
    transfer_now(0, ADDR_SCRATCH, 0, value);
    if (value != model_value[ADDR_SCRATCH])
      fail($sformatf("%s: SCRATCH reads %h, expected %h", what, value, model_value[ADDR_SCRATCH]));
    port_release();
  endtask

  task automatic run_reset_min();
    logic [31:0] value;
    logic [7:0] address;
    int length;
    int trials = 0;
    string kind_name [0:3] = '{"rst_sys_n", "rst_adc_n", "rst_reg_n", "all resets"};
    stream_random = 1;
    bring_up();
    random_configuration();
    wait_epochs(4);

    for (int target = 0; target < 2; target++) begin
      if (target == 0)
        address = ADDR_NCO_INC + 8'(2 * $urandom_range(harmonics - 1));
      else
        address = ADDR_GAIN_T + 8'($urandom_range(harmonics - 1));
      reg_write(address, $urandom);
      length = answer_cycles;
      for (int kind = 0; kind < 4; kind++)
        for (int offset = 0; offset <= length; offset++) begin
          reset_trial(address, kind, offset,
                      $sformatf("%s at cycle %0d of a write to %02h", kind_name[kind], offset, address));
          trials++;
        end
    end

    for (int i = 0; i < 4; i++)
      reg_expect(ADDR_ECC_MA1_SINGLE + 8'(i), 0, "error counter after the resets");
    wait_record(record_count + 2, 4.0 * EPOCH_NS, "records after the resets");
    note($sformatf("%0d reset trials", trials));
  endtask

  // a write that restarts lanes, and the refill that follows within three records
  task automatic restart_refill(input logic [7:0] address, input logic [31:0] value, input int low, input int high,
                                input string what);
    reg_write(address, value);
    refill_after_request(low, high, what);
  endtask

  // the refill that follows the last register write within three records
  task automatic refill_after_request(input int low, input int high, input string what);
    int first = request_records;
    wait_record(first + 3, 5.0 * EPOCH_NS, what);
    while (first < request_records + 3 && first < record_count - 1 && !record_word[first][FILLING])
      first++;
    if (!record_word[first][FILLING]) begin
      fail($sformatf("%s: no filling record follows", what));
      return;
    end
    check_refill(first, low, high, what);
  endtask

  // NCO_START requests in every clk_reg cycle of the last quarter of an epoch, at all four phases of the
  // epochs against clk_reg, so that one bank access lands in the cycle before the block's epoch boundary.
  // Section lengths of 1 and 2 make a start show as exactly one filling record, and a second start as two.
  task automatic start_at_boundaries();
    logic [31:0] value;
    int first;
    int sample;
    compare_stop_epoch = epoch_of_record(record_count);
    reg_write(ADDR_MA1_LENGTH, 0);
    reg_write(ADDR_MA2_LENGTH, 1);
    wait_record(request_records + 3, 5.0 * EPOCH_NS, "lengths 1 and 2");
    for (int phase = 0; phase < 4; phase++) begin
      // rst_adc_n moves the epochs by one clk_adc cycle against clk_reg
      port_acquire();
      @(negedge clk_reg);
      #(reg_half_ns / 2.0 + 2.0 * adc_half_ns * phase);
      move_off_edges(RESET_NS);
      first = record_count;
      assert_resets(0, 1, 0);
      #(RESET_NS);
      release_resets();
      port_release();
      wait_record(first + 4, 10.0 * EPOCH_NS, "records after rst_adc_n");
      while (first < record_count - 1 && !record_word[first][LOST])
        first++;
      check_refill(first, 1, 1, "refill after rst_adc_n at lengths 1 and 2");

      for (int position = 48; position < 64; position += 4) begin
        port_acquire();
        wait_epoch_sample(position, position + 3);
        sample = sample_now % 64;
        transfer_now(1, ADDR_NCO_START, 1, value);
        port_release();
        refill_after_request(1, 1, $sformatf("NCO_START at sample %0d of the epoch, phase %0d", sample, phase));
        wait_record(record_count, 2.0 * EPOCH_NS, "start sweep");
      end
    end
  endtask

  task automatic run_restart();
    int acquired;
    int start_epoch;
    int index;
    int first;
    logic [31:0] value;
    logic [7:0] increment = ADDR_NCO_INC;
    logic [7:0] offset_address;
    prologue("workload", acquired);
    offset_address = ADDR_NCO_OFS + 8'(2 * (harmonics - 1));

    // writes without effect
    reg_write(increment, $urandom);
    reg_write(offset_address, $urandom);
    reg_write(ADDR_GAIN_T, case_register(ADDR_GAIN_T));
    reg_write(ADDR_SCALE + 1, case_register(ADDR_SCALE + 1));
    reg_write(ADDR_HARM_M + 8'(harmonics - 1), case_register(ADDR_HARM_M + 8'(harmonics - 1)));
    wait_case_record(compared + 3, "shadows written", index);
    if (compare_state != COMPARE_RUN)
      fail("the comparison stopped after shadow writes");

    // length writes restart their section
    compare_stop_epoch = epoch_of_record(record_count);
    restart_refill(ADDR_MA1_LENGTH, case_length1 - 1, case_length1 + case_length2 - 2,
                   case_length1 + case_length2 - 1, "MA1_LENGTH rewritten");
    restart_refill(ADDR_MA1_LENGTH, 16, 17 + case_length2 - 2, 17 + case_length2 - 1, "MA1_LENGTH of 17");
    restart_refill(ADDR_MA2_LENGTH, case_length2 - 1, case_length2 - 1, case_length2, "MA2_LENGTH rewritten");

    // With N = 1 section 1 is full at once, so section 2 goes on and nothing is flagged.
    reg_write(ADDR_MA1_LENGTH, 0);
    first = request_records;
    wait_record(first + 3, 5.0 * EPOCH_NS, "MA1_LENGTH of 1");
    for (int r = first; r <= first + 3 && r < record_count; r++)
      if (record_word[r][FILLING] || record_word[r][ACQUIRE])
        fail($sformatf("record %0d after MA1_LENGTH of 1 is flagged (%s)", r, record_text(record_word[r])));
    restart_refill(ADDR_MA1_LENGTH, case_length1 - 1, case_length1 + case_length2 - 2,
                   case_length1 + case_length2 - 1, "MA1_LENGTH back to the case");

    // one start for a write close to an epoch boundary
    reg_write(increment, case_register(increment));
    reg_write(offset_address, case_register(offset_address));
    port_acquire();
    wait_epoch_sample(56, 59);
    port_release();
    restart_refill(ADDR_NCO_START, 1, case_length1 + case_length2 - 2, case_length1 + case_length2 - 2,
                   "NCO_START at an epoch boundary");

    // the case again
    compare_stop_epoch = 1 << 30;
    start_nco(-1, start_epoch);
    wait_case_record(case_length1 + case_length2 + 1, "after the restart", index);
    reg_expect(ADDR_NCO_START, 0, "NCO_START after the start applied");
    start_at_boundaries();
  endtask

  task automatic run_fifo();
    int acquired;
    int index;
    int backlog;
    int settled;
    int baseline_epochs;
    int baseline_records;
    int stop_epochs;
    int low;
    int high;
    int balance;
    logic [31:0] value;
    longint stop_ps;
    longint restart_ps;
    longint deadline;
    longint interval;
    prologue("workload", acquired);
    compare_stop_on_lost = 1;
    reg_read(ADDR_DUMP_LOST_COUNT, value);
    lost_baseline = value;
    baseline_epochs = acknowledge_epochs;
    baseline_records = acknowledge_records;

    // stop clk_sys low for 35 epochs
    wait_record(record_count, 2.0 * EPOCH_NS, "fifo");
    latency_check = 0;
    compare_latency = 0;
    sys_clock_enable = 0;
    if (clk_sys)
      @(negedge clk_sys);
    stop_ps = now_ps();
    stop_epochs = epoch_count;
    wait_epochs(35);
    reg_read(ADDR_DUMP_LOST_COUNT, value);
    low = lost_baseline + (request_epochs - stop_epochs) - 34;
    high = lost_baseline + (acknowledge_epochs - stop_epochs) - 29;
    if (value <= lost_baseline || int'(value) < low || int'(value) > high)
      fail($sformatf("DUMP_LOST_COUNT reads %0d with clk_sys stopped, expected %0d to %0d", value, low, high));
    sys_clock_enable = 1;
    restart_ps = now_ps();
    index = record_count;

    // backlog, then lost
    deadline = now_ps() + 80 * EPOCH_PS;
    while (lost_record < 0 && now_ps() < deadline)
      @(negedge clk_reg);
    if (lost_record < 0) begin
      fail("no record carries lost after the FIFO overflowed");
      return;
    end
    backlog = lost_record - index;
    if (backlog < 32)
      fail($sformatf("only %0d records before the lost one, the FIFO holds 32 epochs", backlog));
    for (int r = index; r < lost_record; r++)
      if (record_word[r][LOST])
        fail($sformatf("backlog record %0d carries lost", r));

    // one record per epoch again
    settled = 0;
    while (settled < 6 && now_ps() < deadline) begin
      wait_record(record_count, 2.0 * EPOCH_NS, "fifo drain");
      interval = record_ps[record_count - 1] - record_ps[record_count - 2];
      settled = (interval > EPOCH_PS - 28_000 && interval < EPOCH_PS + 28_000) ? settled + 1 : 0;
    end
    if (settled < 6) begin
      fail("records did not return to one per epoch within 80 epochs of the restart");
      return;
    end
    restart_mapping();
    latency_check = 1;
    wait_record(record_count + 5, 8.0 * EPOCH_NS, "after the drain");

    // epoch balance
    reg_read(ADDR_DUMP_LOST_COUNT, value);
    balance = (acknowledge_epochs - baseline_epochs) - (acknowledge_records - baseline_records)
              - (int'(value) - lost_baseline);
    if (balance < -4 || balance > 4)
      fail($sformatf("%0d epochs, %0d records and %0d lost do not balance", acknowledge_epochs - baseline_epochs,
                     acknowledge_records - baseline_records, int'(value) - lost_baseline));
    note($sformatf("backlog of %0d records, %0d epochs lost", backlog, int'(value) - lost_baseline));
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] inject_value;
    logic [7:0] unused [$];
    logic [7:0] address;
    stream_random = 1;
    bring_up();
    if (harmonics != 0)
      reg_expect(ADDR_ID, ID_BASE + 32'(harmonics), "ID");

    // reset values
    check_model(1, 1, 1, "reset value");
    for (int i = 0; i < 4; i++)
      reg_expect(ADDR_ECC_MA1_SINGLE + 8'(i), 0, "error counter after reset");
    reg_expect(ADDR_ECC_INJECT, 0, "ECC_INJECT after reset");
    reg_expect(ADDR_HIST_CTRL, 0, "HIST_CTRL after reset");
    reg_expect(ADDR_HIST_INDEX, 0, "HIST_INDEX after reset");
    reg_expect(ADDR_NCO_START, 0, "NCO_START after reset");
    reg_read(ADDR_DUMP_LOST_COUNT, value);
    if (value > 2)
      fail($sformatf("DUMP_LOST_COUNT reads %0d after reset", value));
    check_adc_epoch("after reset");
    check_overrange_count("after reset");
    check_est_count("after reset");

    // SCRATCH patterns, back to back
    foreach (pattern_list[i]) begin
      reg_write(ADDR_SCRATCH, pattern_list[i]);
      reg_expect(ADDR_SCRATCH, pattern_list[i], "SCRATCH pattern");
    end

    // RW, missing lanes, unused addresses
    for (int k = 0; k < harmonics; k++) begin
      reg_write(ADDR_NCO_INC + 8'(2 * k), $urandom);
      reg_write(ADDR_NCO_OFS + 8'(2 * k), $urandom);
      reg_write(ADDR_HARM_M + 8'(k), $urandom);
      reg_write(ADDR_SCALE + 8'(k), $urandom);
      reg_write(ADDR_GAIN_T + 8'(k), $urandom);
      reg_write(ADDR_GAIN_R + 8'(k), $urandom);
    end
    reg_write(ADDR_MA1_LENGTH, $urandom);
    reg_write(ADDR_MA2_LENGTH, $urandom);
    reg_write(ADDR_SCRATCH, $urandom);
    for (int k = harmonics; k < 8; k++) begin
      unused.push_back(ADDR_NCO_INC + 8'(2 * k));
      unused.push_back(ADDR_NCO_OFS + 8'(2 * k));
      unused.push_back(ADDR_HARM_M + 8'(k));
      unused.push_back(ADDR_SCALE + 8'(k));
      unused.push_back(ADDR_GAIN_T + 8'(k));
      unused.push_back(ADDR_GAIN_R + 8'(k));
    end
    foreach (unused_list[i])
      unused.push_back(unused_list[i]);
    foreach (unused[i])
      reg_write(unused[i], $urandom);
    foreach (unused[i])
      reg_expect(unused[i], 0, "unused address");
    check_model(1, 1, 1, "read back");

    // read-only registers ignore writes
    reg_write(ADDR_ID, $urandom);
    reg_expect(ADDR_ID, ID_BASE + 32'(harmonics), "ID after a write");
    reg_write(ADDR_ADC_EPOCH, 32'hFFFF);
    check_adc_epoch("ADC_EPOCH after a write");
    reg_write(ADDR_EST_COUNT, 32'hFFFF);
    check_est_count("EST_COUNT after a write");
    reg_write(ADDR_HIST_LAST, 32'h13F);
    reg_read(ADDR_HIST_LAST, value);
    if (value[31:9] != 0 || value[7:6] != 0 || (request_records_since_reset > 0 && !value[8]))
      fail($sformatf("HIST_LAST reads %h after a write", value));
    reg_write(ADDR_HIST_CTRL, 2);
    reg_expect(ADDR_HIST_CTRL, 0, "HIST_CTRL bit 1 after a write");
    reg_write(ADDR_HIST_DATA_LO, $urandom);
    reg_write(ADDR_HIST_DATA_HI, $urandom);
    check_model(1, 1, 1, "after writes to read-only registers");

    // counters clear on write
    clear_overrange_count();
    check_overrange_count("ADC_OVR_COUNT after clear");
    reg_write(ADDR_DUMP_LOST_COUNT, $urandom);
    reg_expect(ADDR_DUMP_LOST_COUNT, 0, "DUMP_LOST_COUNT after clear");

    // ECC_INJECT fields
    inject_value = $urandom & 32'h3FFFE;
    reg_write(ADDR_ECC_INJECT, inject_value);
    reg_expect(ADDR_ECC_INJECT, inject_value, "ECC_INJECT fields");
    inject_value = (32'h1 << 17) | (32'd40 << 11) | (32'd3 << 5) | (32'($urandom_range(harmonics - 1)) << 2) | 32'h3;
    reg_write(ADDR_ECC_INJECT, inject_value);
    for (int i = 0; i < 8; i++) begin
      reg_read(ADDR_ECC_INJECT, value);
      if (!value[0])
        break;
    end
    if (value != (inject_value & ~32'h1))
      fail($sformatf("ECC_INJECT reads %h after an injection of %h", value, inject_value));

    // NCO start pending
    reg_write(ADDR_NCO_START, 1);
    wait_epochs(2);
    reg_expect(ADDR_NCO_START, 0, "NCO_START after the start applied");
    check_model(0, 1, 0, "shadows after the start");

    // freeze request
    reg_write(ADDR_HIST_CTRL, 1);
    for (int i = 0; i < 8; i++) begin
      reg_read(ADDR_HIST_CTRL, value);
      if (value[1])
        break;
    end
    if (value != 3)
      fail($sformatf("HIST_CTRL reads %h after a freeze request", value));
    reg_write(ADDR_HIST_CTRL, 0);
    for (int i = 0; i < 8; i++) begin
      reg_read(ADDR_HIST_CTRL, value);
      if (!value[1])
        break;
    end
    if (value != 0)
      fail($sformatf("HIST_CTRL reads %h after the release", value));

    // HIST_INDEX advance
    reg_write(ADDR_HIST_INDEX, (32'd63 << 3) | 32'(harmonics - 1));
    reg_read(ADDR_HIST_DATA_LO, value);
    reg_read(ADDR_HIST_DATA_HI, value);
    reg_expect(ADDR_HIST_INDEX, 0, "HIST_INDEX wraps after lane H-1 of slot 63");
    reg_read(ADDR_HIST_DATA_LO, value);
    reg_read(ADDR_HIST_DATA_HI, value);
    reg_expect(ADDR_HIST_INDEX, 1, "HIST_INDEX advances by one lane");

    // A request still held after its acknowledge must not be taken again.
    release_delay = 6;
    reg_write(ADDR_HIST_INDEX, 32'd5 << 3);
    reg_read(ADDR_HIST_DATA_LO, value);
    reg_read(ADDR_HIST_DATA_HI, value);
    pattern = $urandom;
    reg_write(ADDR_SCRATCH, pattern);
    reg_read(ADDR_SCRATCH, value);
    check_adc_epoch("held request");
    release_delay = 0;
    if (value != pattern)
      fail($sformatf("SCRATCH reads %h with held requests, expected %h", value, pattern));
    reg_expect(ADDR_HIST_INDEX, (32'd5 << 3) | 32'd1, "HIST_INDEX after a held HIST_DATA_HI request");

    // reg_rdata held while idle
    reg_read(ADDR_ID, value);
    repeat (20)
      @(negedge clk_reg);
    if (reg_rdata != value)
      fail("reg_rdata not held between acknowledges");

    run_capture();
  endtask

  // capture mode
  // A clk_adc controller that also fired on the 32 clk_sys shots would add 64 samples, which moves
  // ADC_EPOCH off its expected value.
  localparam int SYS_SHOTS = 32;
  localparam int ADC_SHOTS = 48;
  localparam int SHOT_HIGH_EDGES = 8;
  localparam int SHOT_LOW_EDGES = 6;
  localparam int HELD_SHOT_EDGES = 40;
  // Pulses that need not show as samples yet: up to three before sample 0, and the lag of the block's
  // own epoch boundary.
  localparam int CAPTURE_SAMPLE_SLACK = LAG_SAMPLES + 3;
  localparam int CAPTURE_EPOCH = 1;

  int sys_pin_edges = 0;
  logic [143:0] link_at_edge [0:255];
  logic [143:0] stage_first = 0;
  logic [143:0] stage_second = 0;
  bit stage_known = 0;
  bit link_hold_check = 0;
  int adc_shots_started = 0;
  int adc_shots_done = 0;
  int capture_request_pulses = 0;
  int capture_ack_pulses = 0;
  int capture_answer_cycles = 0;

  always @(posedge clk_sys) begin : sys_pin_log
    sys_pin_edges++;
    link_at_edge[sys_pin_edges % 256] = link_in_data;
  end

  always @(negedge clk_sys) begin : link_hold
    if (link_hold_check && link_out_data != stage_second) begin
      fail($sformatf("link_out_data moved to %h during clk_adc shots", link_out_data));
      link_hold_check = 0;
    end
  end

  // The link stages see only the controller's pulses. Two pulses from the third to fifth edge after
  // test_shot rises leave stage 2 holding the word of the first pulse, and nothing moves after that.
  task automatic sys_shot(input int high_edges, input string what);
    int span = high_edges + SHOT_LOW_EDGES;
    int start;
    int first_pulse = 0;
    bit match;
    logic [143:0] expected;
    logic [143:0] seen [0:63];
    string moves = "";
    @(negedge clk_sys);
    #(sys_half_ns / 2.0);
    start = sys_pin_edges;
    test_shot = 1;
    for (int n = 1; n <= span; n++) begin
      @(negedge clk_sys);
      seen[n] = link_out_data;
      if (n == high_edges)
        test_shot = 0;
    end

    for (int p = 3; p <= 5 && first_pulse == 0; p++) begin
      match = 1;
      for (int n = 1; n <= span; n++) begin
        expected = n < p ? stage_second : n == p ? stage_first : link_at_edge[(start + p) % 256];
        if (seen[n] != expected && !(n == p && !stage_known))
          match = 0;
      end
      if (match)
        first_pulse = p;
    end

    if (first_pulse > 0) begin
      stage_second = link_at_edge[(start + first_pulse) % 256];
      stage_first = link_at_edge[(start + first_pulse + 1) % 256];
      stage_known = 1;
    end else begin
      seen[0] = stage_second;
      for (int n = 1; n <= span; n++)
        if (seen[n] != seen[n-1])
          moves = $sformatf("%s %0d", moves, n);
      if (moves == "")
        fail($sformatf("%s: link_out_data did not move, expected two pulses from the third to fifth edge", what));
      else
        fail($sformatf("%s: link_out_data moved after clk_sys edges%s of the shot, expected two pulses from %s",
                       what, moves, "the third to fifth edge"));
      stage_second = seen[span];
      stage_known = 0;
    end
  endtask

  task automatic adc_shot();
    @(posedge clk_adc);
    #(adc_half_ns / 2.0);
    test_shot = 1;
    adc_shots_started++;
    repeat (SHOT_HIGH_EDGES)
      @(posedge clk_adc);
    #(adc_half_ns / 2.0);
    test_shot = 0;
    repeat (SHOT_LOW_EDGES)
      @(posedge clk_adc);
    adc_shots_done++;
  endtask

  // In capture the port runs on clk_scan. A clk_adc bank register answers only while its domain gets
  // pulses, so with fire_adc set the shots go on until the acknowledge and a few beyond it, to let the
  // handshake return to idle.
  task automatic capture_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                input bit fire_adc, output logic [31:0] read_data);
    bit done = 0;
    int cycles = 0;
    read_data = 0;
    @(negedge clk_scan);
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1;
    capture_request_pulses = 2 * adc_shots_done;
    fork
      begin
        while (!done) begin
          @(negedge clk_scan);
          cycles++;
          if (reg_ack) begin
            read_data = reg_rdata;
            capture_ack_pulses = 2 * adc_shots_started;
            done = 1;
          end else if (cycles > TRANSFER_LIMIT_CYCLES) begin
            capture_ack_pulses = 2 * adc_shots_started;
            fail($sformatf("no reg_ack within %0d clk_scan cycles for address %02h in capture", TRANSFER_LIMIT_CYCLES,
                           address));
            done = 1;
          end
        end
        reg_req = 0;
      end
      if (fire_adc) begin
        while (!done)
          adc_shot();
        repeat (3)
          adc_shot();
      end
    join
    capture_answer_cycles = cycles;
  endtask

  task automatic run_capture();
    logic [31:0] value;
    logic [31:0] pattern = $urandom;
    int low;
    int high;
    int first;

    // enter capture with every domain in reset
    wait_port_idle();
    @(negedge clk_reg);
    #(reg_half_ns / 2.0);
    move_off_edges(RESET_NS);
    checking = 0;
    reg_clock_enable = 0;
    assert_resets(1, 1, 1);
    test_mode = 1;
    test_shot_sel = 1;
    scan_clock_enable = 1;
    #(RESET_NS);
    release_resets();
    stage_first = 0;
    stage_second = 0;
    stage_known = 1;

    // clk_reg domain on clk_scan
    capture_access(1, ADDR_SCRATCH, pattern, 0, value);
    capture_access(0, ADDR_SCRATCH, 0, 0, value);
    if (value != pattern)
      fail($sformatf("SCRATCH reads %h in capture, expected %h", value, pattern));
    if (capture_answer_cycles > LOCAL_ANSWER_CYCLES)
      fail($sformatf("SCRATCH answered in %0d clk_scan cycles in capture", capture_answer_cycles));

    // clk_sys shots
    sys_shot(HELD_SHOT_EDGES, "clk_sys shot with test_shot held high");
    for (int i = 1; i < SYS_SHOTS; i++)
      sys_shot(SHOT_HIGH_EDGES, $sformatf("clk_sys shot %0d", i));

    // clk_adc shots, counted by ADC_EPOCH
    repeat (SHOT_LOW_EDGES)
      @(posedge clk_adc);
    test_shot_sel = 0;
    repeat (SHOT_LOW_EDGES)
      @(posedge clk_adc);
    link_hold_check = 1;
    repeat (ADC_SHOTS)
      adc_shot();
    capture_access(0, ADDR_ADC_EPOCH, 0, 1, value);
    link_hold_check = 0;
    low = (capture_request_pulses - CAPTURE_SAMPLE_SLACK) / 64;
    high = capture_ack_pulses / 64;
    note($sformatf("ADC_EPOCH reads %0d in capture after %0d to %0d clk_adc pulses, %0d clk_scan cycles", value,
                   capture_request_pulses, capture_ack_pulses, capture_answer_cycles));
    if (low != CAPTURE_EPOCH || high != CAPTURE_EPOCH)
      fail($sformatf("%0d to %0d clk_adc pulses in capture do not give ADC_EPOCH %0d with a margin",
                     capture_request_pulses, capture_ack_pulses, CAPTURE_EPOCH));
    if (value != CAPTURE_EPOCH)
      fail($sformatf("ADC_EPOCH reads %0d after %0d to %0d clk_adc pulses in capture, expected %0d", value,
                     capture_request_pulses, capture_ack_pulses, CAPTURE_EPOCH));

    // back to function mode through a reset of every domain
    scan_clock_enable = 0;
    #(2.0 * scan_half_ns);
    move_off_edges(RESET_NS);
    assert_resets(1, 1, 1);
    test_mode = 0;
    reg_clock_enable = 1;
    checking = 1;
    #(RESET_NS);
    release_resets();
    first = record_count;
    repeat (3)
      @(negedge clk_reg);
    reg_write(ADDR_SCRATCH, pattern);
    reg_expect(ADDR_SCRATCH, pattern, "SCRATCH after capture");
    reg_expect(ADDR_MA1_LENGTH, 31, "MA1_LENGTH after capture");
    check_adc_epoch("after capture");
    wait_record(first, 6.0 * EPOCH_NS, "first record after capture");
    if (record_count > first && !record_word[first][FILLING])
      fail($sformatf("first record after capture: %s", record_text(record_word[first])));
  endtask

  // clk_adc phase and watchdog
  task automatic set_run(input int phase_ps, input real limit_us);
    int value;
    int reg_ps;
    if ($value$plusargs("adc_phase_ps=%d", value))
      phase_ps = value;
    phase_ps = phase_ps % 10000;
    reg_ps = phase_ps + 2263;
    while (reg_ps % 500 < 60 || reg_ps % 500 > 440)
      reg_ps += 100;
    adc_phase_ns = real'(phase_ps) / 1000.0;
    reg_phase_ns = real'(reg_ps) / 1000.0;
    watchdog_us = limit_us;
  endtask

  initial begin : main
    real period;
    int seed;
    $timeformat(-9, 3, " ns", 14);
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", period) && period > 0.0) begin
      sys_half_ns = period / 2.0;
      adc_half_ns = period * 10.0 / 7.0 / 2.0;
    end
    case (test_name)
      "workload": set_run(1237, 300.0);
      "history": set_run(2681, 600.0);
      "ecc": set_run(3943, 250.0);
      "ecc_sweep": set_run(5563, 300.0);
      "reset_sys": set_run(5119, 250.0);
      "reset_adc": set_run(6377, 250.0);
      "reset_reg": set_run(7731, 200.0);
      "reset_min": set_run(8189, 300.0);
      "acquire": set_run(9413, 150.0);
      "restart": set_run(4567, 300.0);
      "fifo": set_run(2213, 250.0);
      "regs": set_run(6851, 250.0);
      default: set_run(1237, 10.0);
    endcase
    clocks_started = 1;

    case (test_name)
      "workload": run_workload();
      "history": run_history();
      "ecc": run_ecc();
      "ecc_sweep": run_ecc_sweep();
      "reset_sys": run_reset_sys();
      "reset_adc": run_reset_adc();
      "reset_reg": run_reset_reg();
      "reset_min": run_reset_min();
      "acquire": run_acquire();
      "restart": run_restart();
      "fifo": run_fifo();
      "regs": run_regs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_port_idle();
    finish_bench();
  end

endmodule

// One moving-average section. Every lane keeps a running sum of its last N samples, and the samples
// themselves sit in a SECDED-protected delay line of 32 words per lane in the section's SRAM.
// A lane step takes four SRAM cycles: read the word N samples back, let it reach the capture flops,
// write back a corrected word, then write the new sample. The sum is finished in the fourth cycle
// and leaves with the output item, so a new lane can start every four cycles.
module hpd_moving_average
  import hpd_pkg::*;
#(
  parameter int SECTION = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // input stream
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [2:0]             in_lane,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic [SAMPLE_BITS-1:0] in_i,
  input  logic [SAMPLE_BITS-1:0] in_q,
  input  logic                   in_restart,
  input  logic                   in_filling,
  input  logic                   in_lost,
  input  logic                   in_ovr,
  input  logic                   in_single,
  input  logic                   in_double,

  // output stream
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [2:0]             out_lane,
  output logic                   out_first,
  output logic                   out_last,
  output logic [SAMPLE_BITS-1:0] out_i,
  output logic [SAMPLE_BITS-1:0] out_q,
  output logic                   out_restart,
  output logic                   out_filling,
  output logic                   out_lost,
  output logic                   out_ovr,
  output logic                   out_single,
  output logic                   out_double,

  // length
  input  logic [4:0]             length_m1,
  input  logic                   length_write,

  // error injection
  input  logic                   inj_arm,
  input  logic                   inj_section,
  input  logic [2:0]             inj_lane,
  input  logic [5:0]             inj_bit_a,
  input  logic [5:0]             inj_bit_b,
  input  logic                   inj_two,
  output logic                   inj_done,

  // error events
  output logic                   single_event,
  output logic                   double_event,

  // delay-line SRAM
  output logic                   mem_enable,
  output logic                   mem_write,
  output logic [7:0]             mem_addr,
  output logic [47:0]            mem_wdata,
  input  logic [47:0]            mem_rdata
);

  localparam logic SECOND_SECTION = (SECTION == 2);

  // lane state
  logic [HARMONICS-1:0][SUM_BITS-1:0] lane_sum_i;
  logic [HARMONICS-1:0][SUM_BITS-1:0] lane_sum_q;
  logic [HARMONICS-1:0][5:0]          lane_fill;
  logic [HARMONICS-1:0]               lane_length_restart;
  logic [4:0]                         tap;

  // step sequence
  logic                               busy;
  logic [1:0]                         phase;
  logic                               accept;
  logic                               finish;

  // step registers
  logic [2:0]                         item_lane;
  logic                               item_first;
  logic                               item_last;
  logic [SAMPLE_BITS-1:0]             item_i;
  logic [SAMPLE_BITS-1:0]             item_q;
  logic                               item_restart;
  logic                               item_filling;
  logic                               item_lost;
  logic                               item_ovr;
  logic                               item_single;
  logic                               item_double;
  logic                               item_hold;
  logic                               item_slide;
  logic                               item_long;
  logic [4:0]                         read_tap;
  logic [4:0]                         write_tap;
  logic [SUM_BITS-1:0]                work_i;
  logic [SUM_BITS-1:0]                work_q;
  logic [SAMPLE_BITS-1:0]             old_i;
  logic [SAMPLE_BITS-1:0]             old_q;
  logic [5:0]                         fill_next;
  logic                               filling_next;
  logic                               found_single;
  logic                               found_double;
  logic [47:0]                        read_word;

  // lane select at acceptance
  logic [SUM_BITS-1:0]                current_sum_i;
  logic [SUM_BITS-1:0]                current_sum_q;
  logic [5:0]                         current_fill;
  logic                               current_length_restart;
  logic                               hold;
  logic                               start;
  logic                               full;

  always_comb begin
    current_sum_i = '0;
    current_sum_q = '0;
    current_fill = '0;
    current_length_restart = 1'b0;
    for (int k = 0; k < HARMONICS; k++) begin
      if (in_lane == k[2:0]) begin
        current_sum_i = lane_sum_i[k];
        current_sum_q = lane_sum_q[k];
        current_fill = lane_fill[k];
        current_length_restart = lane_length_restart[k];
      end
    end
  end

  // Section 2 holds a lane while section 1 is still filling it
  assign hold = SECOND_SECTION && in_filling;
  // The length register already holds the new value in the cycle of its write pulse, so a lane taken then restarts at once.
  assign start = in_restart || current_length_restart || length_write || current_fill == 6'd0;
  assign full = current_fill > {1'b0, length_m1};

  // flow control
  // A step waits in its last cycle while the previous output is still held, and the new-sample write then
  // repeats with the same word and address, which leaves the delay line unchanged.
  assign finish = busy && phase == 2'd3 && (!out_valid || out_ready);
  assign in_ready = !busy || finish;
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= 2'd0;
    end else if (accept) begin
      busy <= 1'b1;
      phase <= 2'd0;
    end else if (finish) begin
      busy <= 1'b0;
    end else if (busy && phase != 2'd3) begin
      phase <= phase + 2'd1;
    end
  end

  // step registers loaded at acceptance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_lane <= '0;
      item_first <= 1'b0;
      item_last <= 1'b0;
      item_i <= '0;
      item_q <= '0;
      item_restart <= 1'b0;
      item_filling <= 1'b0;
      item_lost <= 1'b0;
      item_ovr <= 1'b0;
      item_single <= 1'b0;
      item_double <= 1'b0;
      item_hold <= 1'b0;
      item_slide <= 1'b0;
      item_long <= 1'b0;
      read_tap <= '0;
      write_tap <= '0;
    end else if (accept) begin
      item_lane <= in_lane;
      item_first <= in_first;
      item_last <= in_last;
      item_i <= in_i;
      item_q <= in_q;
      item_restart <= in_restart;
      item_filling <= in_filling;
      item_lost <= in_lost;
      item_ovr <= in_ovr;
      item_single <= in_single;
      item_double <= in_double;
      item_hold <= hold;
      item_slide <= !hold && !start && full;
      item_long <= length_m1 != 5'd0;
      read_tap <= tap + ~length_m1;
      write_tap <= tap;
    end
  end

  // tap pointer, one step per epoch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= '0;
    end else if (accept && in_last) begin
      tap <= tap + 5'd1;
    end
  end

  // pending restarts from a length write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_length_restart <= '0;
    end else begin
      for (int k = 0; k < HARMONICS; k++) begin
        if (accept && in_lane == k[2:0]) begin
          lane_length_restart[k] <= 1'b0;
        end else if (length_write) begin
          lane_length_restart[k] <= 1'b1;
        end
      end
    end
  end

  // running sum and fill count
  // A double error replaces the sum by the new sample in the third cycle, so the bad word is never subtracted.
  logic                   phase_add;
  logic                   phase_decode;
  logic [SUM_BITS-1:0]    sample_i;
  logic [SUM_BITS-1:0]    sample_q;
  logic [SUM_BITS-1:0]    result_i;
  logic [SUM_BITS-1:0]    result_q;
  logic [39:0]            read_data;
  logic [46:0]            read_corrected;
  logic                   read_single;
  logic                   read_double;

  assign phase_add = busy && phase == 2'd0;
  assign phase_decode = busy && phase == 2'd2;
  assign sample_i = {{(SUM_BITS - SAMPLE_BITS){item_i[SAMPLE_BITS-1]}}, item_i};
  assign sample_q = {{(SUM_BITS - SAMPLE_BITS){item_q[SAMPLE_BITS-1]}}, item_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_i <= '0;
      work_q <= '0;
      fill_next <= '0;
      filling_next <= 1'b0;
    end else if (accept) begin
      work_i <= (hold || start) ? '0 : current_sum_i;
      work_q <= (hold || start) ? '0 : current_sum_q;
      if (hold) begin
        fill_next <= 6'd0;
        filling_next <= 1'b1;
      end else if (start) begin
        fill_next <= 6'd1;
        filling_next <= length_m1 != 5'd0;
      end else if (full) begin
        fill_next <= current_fill;
        filling_next <= 1'b0;
      end else begin
        fill_next <= current_fill + 6'd1;
        filling_next <= current_fill < {1'b0, length_m1};
      end
    end else if (phase_add && !item_hold) begin
      work_i <= work_i + sample_i;
      work_q <= work_q + sample_q;
    end else if (phase_decode && item_slide && read_double) begin
      work_i <= sample_i;
      work_q <= sample_q;
      fill_next <= 6'd1;
      filling_next <= item_long;
    end
  end

  assign result_i = work_i - {{(SUM_BITS - SAMPLE_BITS){old_i[SAMPLE_BITS-1]}}, old_i};
  assign result_q = work_q - {{(SUM_BITS - SAMPLE_BITS){old_q[SAMPLE_BITS-1]}}, old_q};

  // new-sample word with injection
  logic [47:0] sample_code;
  logic [47:0] inject_mask;
  logic        inject;
  logic        item_inject;
  logic [5:0]  item_bit_a;
  logic [5:0]  item_bit_b;
  logic        item_two;

  assign inject = phase_add && inj_arm && inj_section == SECOND_SECTION && inj_lane == item_lane;
  assign inj_done = inject;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_inject <= 1'b0;
      item_bit_a <= '0;
      item_bit_b <= '0;
      item_two <= 1'b0;
    end else if (phase_add) begin
      item_inject <= inject;
      item_bit_a <= inj_bit_a;
      item_bit_b <= inj_bit_b;
      item_two <= inj_two;
    end
  end

  // With both bits equal the two inversions cancel, and bit numbers above 47 invert nothing
  always_comb begin
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      inject_mask[bit_index] = item_inject && ((item_bit_a == bit_index[5:0]) != (item_two && item_bit_b == bit_index[5:0]));
    end
  end

  hpd_secded_encode u_encode (
    .data(  {item_i, item_q}),
    .code(  sample_code)
  );

  // SRAM read capture, straight from the macro outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= mem_rdata;
    end
  end

  hpd_secded_decode u_decode (
    .code(        read_word),
    .data(        read_data),
    .corrected(   read_corrected),
    .single_error(read_single),
    .double_error(read_double)
  );

  // decode results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_i <= '0;
      old_q <= '0;
      found_single <= 1'b0;
      found_double <= 1'b0;
      single_event <= 1'b0;
      double_event <= 1'b0;
    end else begin
      single_event <= phase_decode && item_slide && read_single;
      double_event <= phase_decode && item_slide && read_double;
      if (accept) begin
        old_i <= '0;
        old_q <= '0;
        found_single <= 1'b0;
        found_double <= 1'b0;
      end else if (phase_decode && item_slide) begin
        old_i <= read_double ? '0 : read_data[39:20];
        old_q <= read_double ? '0 : read_data[19:0];
        found_single <= read_single;
        found_double <= read_double;
      end
    end
  end

  // SRAM port
  logic read_cycle;
  logic writeback_cycle;
  logic write_cycle;

  assign read_cycle = phase_add && item_slide;
  assign writeback_cycle = phase_decode && item_slide && read_single;
  assign write_cycle = busy && phase == 2'd3;

  assign mem_enable = read_cycle || writeback_cycle || write_cycle;
  assign mem_write = writeback_cycle || write_cycle;
  assign mem_addr = {item_lane, write_cycle ? write_tap : read_tap};
  assign mem_wdata = write_cycle ? sample_code ^ inject_mask : {1'b0, read_corrected};

  // lane state update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sum_i <= '0;
      lane_sum_q <= '0;
      lane_fill <= '0;
    end else if (finish) begin
      for (int k = 0; k < HARMONICS; k++) begin
        if (item_lane == k[2:0]) begin
          lane_sum_i[k] <= result_i;
          lane_sum_q[k] <= result_q;
          lane_fill[k] <= fill_next;
        end
      end
    end
  end

  // output item
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_lane <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_i <= '0;
      out_q <= '0;
      out_restart <= 1'b0;
      out_filling <= 1'b0;
      out_lost <= 1'b0;
      out_ovr <= 1'b0;
      out_single <= 1'b0;
      out_double <= 1'b0;
    end else if (finish) begin
      out_valid <= 1'b1;
      out_lane <= item_lane;
      out_first <= item_first;
      out_last <= item_last;
      out_i <= result_i[SUM_BITS-1:SUM_BITS-SAMPLE_BITS];
      out_q <= result_q[SUM_BITS-1:SUM_BITS-SAMPLE_BITS];
      out_restart <= item_restart;
      out_filling <= item_filling || filling_next;
      out_lost <= item_lost;
      out_ovr <= item_ovr;
      out_single <= item_single || found_single;
      out_double <= item_double || found_double;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule

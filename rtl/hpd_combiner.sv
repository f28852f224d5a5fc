// Harmonic combiner
//
// Section 2's lane outputs pass the CORDIC into a phase buffer, and in_ready
// admits an item only while the buffer has room for everything in flight.
// Each lane step takes ten cycles and issues four multiply-adds to the shared
// multiplier: the cycle count, the innovation, the time update and the rate
// update. After the last lane of an epoch the estimate record goes out, and
// the prediction for the next epoch is formed in the cycle after.
module hpd_combiner
  import hpd_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // lane stream from section 2
  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic [LANE_BITS-1:0]           in_lane,
  input  logic                           in_first,
  input  logic                           in_last,
  input  logic signed [SAMPLE_BITS-1:0]  in_i,
  input  logic signed [SAMPLE_BITS-1:0]  in_q,
  input  logic                           in_filling,
  input  logic                           in_lost,
  input  logic                           in_ovr,
  input  logic                           in_single,
  input  logic                           in_double,

  // lane settings
  input  logic [HARMONICS-1:0][5:0]      m,
  input  logic [HARMONICS-1:0][24:0]     scale,
  input  logic [HARMONICS-1:0][15:0]     gain_t,
  input  logic [HARMONICS-1:0][15:0]     gain_r,

  // estimate record
  output logic                           est_valid,
  output logic [47:0]                    est_data,

  // history records
  output logic                           rec_valid,
  output logic [LANE_BITS-1:0]           rec_lane,
  output logic [63:0]                    rec_data,
  output logic                           rec_epoch_start,
  output logic                           rec_epoch_done
);

  localparam int DEPTH = HARMONICS;

  typedef struct packed {
    logic [LANE_BITS-1:0] lane;
    logic                 first;
    logic                 last;
    logic                 filling;
    logic                 lost;
    logic                 ovr;
    logic                 corrected;
    logic                 uncorrectable;
  } lane_tag_t;

  function automatic int index_bits(input int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int SLOT_BITS = index_bits(DEPTH);

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  // admission by credit
  logic               accept;
  logic               pop;
  logic [SLOT_BITS:0] admitted;

  assign accept = in_valid && in_ready;
  assign in_ready = (admitted < (SLOT_BITS + 1)'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admitted <= '0;
    end else begin
      admitted <= admitted + (SLOT_BITS + 1)'(accept) - (SLOT_BITS + 1)'(pop);
    end
  end

  // CORDIC
  logic        phase_valid;
  logic [19:0] phase;

  hpd_cordic u_cordic (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (accept),
    .in_i     (in_i),
    .in_q     (in_q),
    .out_valid(phase_valid),
    .out_phase(phase)
  );

  // Phase buffer. An item's tag is written when it is admitted and its phase
  // when the CORDIC returns it. Both come in order, so they meet in one slot.
  lane_tag_t            tag_entry [DEPTH];
  logic [19:0]          phase_entry [DEPTH];
  logic [SLOT_BITS-1:0] tag_slot;
  logic [SLOT_BITS-1:0] phase_slot;
  logic [SLOT_BITS-1:0] head_slot;
  logic [SLOT_BITS:0]   phases_ready;
  lane_tag_t            incoming;
  lane_tag_t            head;
  logic [19:0]          head_phase;

  assign incoming.lane = in_lane;
  assign incoming.first = in_first;
  assign incoming.last = in_last;
  assign incoming.filling = in_filling;
  assign incoming.lost = in_lost;
  assign incoming.ovr = in_ovr;
  assign incoming.corrected = in_single;
  assign incoming.uncorrectable = in_double;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        tag_entry[slot] <= '0;
        phase_entry[slot] <= '0;
      end
      tag_slot <= '0;
      phase_slot <= '0;
      head_slot <= '0;
      phases_ready <= '0;
    end else begin
      if (accept) begin
        tag_entry[tag_slot] <= incoming;
        tag_slot <= next_slot(tag_slot);
      end
      if (phase_valid) begin
        phase_entry[phase_slot] <= phase;
        phase_slot <= next_slot(phase_slot);
      end
      if (pop) begin
        head_slot <= next_slot(head_slot);
      end
      phases_ready <= phases_ready + (SLOT_BITS + 1)'(phase_valid) - (SLOT_BITS + 1)'(pop);
    end
  end

  assign head = tag_entry[head_slot];
  assign head_phase = phase_entry[head_slot];

  // Lane step sequence. A step starts in cycle 0 and issues the count there,
  // the innovation in 3, the time update in 6 and the rate update in 7. A
  // result shows in product for one cycle only, three cycles after its issue,
  // so the time result is taken in cycle 9 and the rate result in the cycle
  // after, which may already be cycle 0 of the next step.
  localparam logic [3:0] STEP_INNOVATION = 4'd3;
  localparam logic [3:0] STEP_TIME = 4'd6;
  localparam logic [3:0] STEP_RATE = 4'd7;
  localparam logic [3:0] STEP_LAST = 4'd9;

  logic       stepping;
  logic [3:0] step;
  logic       start;
  logic       issue_count;
  logic       issue_innovation;
  logic       issue_time;
  logic       issue_rate;
  logic       time_result;
  logic       rate_result;
  logic       last_lane;
  logic       epoch_end;

  assign start = !stepping && !epoch_end && (phases_ready != '0);
  assign issue_count = start;
  assign issue_innovation = stepping && (step == STEP_INNOVATION);
  assign issue_time = stepping && (step == STEP_TIME);
  assign issue_rate = stepping && (step == STEP_RATE);
  assign time_result = stepping && (step == STEP_LAST);
  assign epoch_end = rate_result && last_lane;
  assign pop = issue_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      step <= '0;
      rate_result <= 1'b0;
    end else begin
      if (start) begin
        stepping <= 1'b1;
        step <= 4'd1;
      end else if (time_result) begin
        stepping <= 1'b0;
        step <= '0;
      end else if (stepping) begin
        step <= step + 4'd1;
      end
      rate_result <= time_result;
    end
  end

  // settings of the lane, read when its step starts
  logic [24:0] scale_step;
  logic [15:0] gain_t_step;
  logic [15:0] gain_r_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_step <= '0;
      gain_t_step <= '0;
      gain_r_step <= '0;
    end else if (start) begin
      scale_step <= scale[head.lane];
      gain_t_step <= gain_t[head.lane];
      gain_r_step <= gain_r[head.lane];
    end
  end

  // Multiplier operands, each result taken modulo 2^60:
  //
  // count:      M * tau_p + 2^23 - 16 * phi, with n in bits 45:24
  // innovation: F * C - 2^20 * tau_p, with e in bits 59:20
  // time:       e * KT + 2^16 * tau_p, with the new tau_p in bits 55:16
  // rate:       e * KR + 2^16 * rho, with the new rho in bits 55:16
  //
  // Subtrahends enter as their ones' complement with the carry-in set. The
  // rate update reuses the innovation already held as the multiplicand,
  // because the product register only shows it for one cycle.
  logic signed [39:0] tau_p;
  logic signed [39:0] rho;
  logic               acquire;
  logic [59:16]       product;
  logic [41:0]        operand_a;
  logic [24:0]        operand_b;
  logic [59:0]        operand_d;
  logic               carry_in;
  logic signed [39:0] innovation;

  assign innovation = product[59:20];

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    operand_d = '0;
    carry_in = 1'b0;
    if (issue_count) begin
      operand_a = 42'(tau_p);
      operand_b = 25'(m[head.lane]);
      operand_d = 60'(signed'({head_phase[19], ~head_phase[18:0], 4'hF}));
      carry_in = 1'b1;
    end else if (issue_innovation) begin
      operand_a = {product[45:24], head_phase};
      operand_b = scale_step;
      operand_d = {~tau_p, 20'hFFFFF};
      carry_in = 1'b1;
    end else if (issue_time) begin
      operand_a = 42'(innovation);
      operand_b = acquire ? 25'h10000 : 25'(gain_t_step);
      operand_d = 60'(signed'({tau_p, 16'h0000}));
    end else if (issue_rate) begin
      operand_b = 25'(gain_r_step);
      operand_d = 60'(signed'({rho, 16'h0000}));
    end
  end

  hpd_multiplier u_multiplier (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (operand_a),
    .a_hold  (issue_rate),
    .b       (operand_b),
    .d       (operand_d),
    .carry_in(carry_in),
    .product (product)
  );

  // Kalman state. At the epoch end tau_p holds tau, and it is replaced by
  // the prediction for the next epoch.
  logic               locked;
  logic               any_filling;
  logic signed [39:0] rho_final;

  assign rho_final = acquire ? '0 : product[55:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tau_p <= '0;
      rho <= '0;
      acquire <= 1'b0;
      locked <= 1'b0;
    end else begin
      if (start && head.first) begin
        acquire <= !locked;
      end
      if (time_result) begin
        tau_p <= product[55:16];
      end
      if (epoch_end) begin
        rho <= rho_final;
        locked <= !any_filling;
        tau_p <= any_filling ? '0 : tau_p + rho_final;
      end else if (rate_result && !acquire) begin
        rho <= product[55:16];
      end
    end
  end

  // history record of the lane
  logic signed [15:0] innovation_record;

  always_comb begin
    if (innovation[39:23] == {17{innovation[39]}}) begin
      innovation_record = innovation[23:8];
    end else begin
      innovation_record = innovation[39] ? 16'h8000 : 16'h7FFF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_data <= '0;
      rec_epoch_start <= 1'b0;
    end else begin
      rec_valid <= issue_time;
      rec_epoch_start <= start && head.first;
      if (issue_innovation) begin
        rec_data[43:22] <= product[45:24];
      end
      if (issue_time) begin
        rec_data[63:44] <= head_phase;
        rec_data[21:6] <= innovation_record;
        rec_data[5:3] <= head.lane;
        rec_data[2] <= head.filling;
        rec_data[1] <= acquire;
        rec_data[0] <= head.corrected || head.uncorrectable;
      end
    end
  end

  assign rec_lane = rec_data[5:3];

  // epoch status and estimate record
  logic       any_lost;
  logic       any_ovr;
  logic       any_single;
  logic       any_double;
  logic       after_reset;
  logic [1:0] sequence_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_filling <= 1'b0;
      any_lost <= 1'b0;
      any_ovr <= 1'b0;
      any_single <= 1'b0;
      any_double <= 1'b0;
      last_lane <= 1'b0;
    end else begin
      if (pop) begin
        any_filling <= head.filling || (any_filling && !head.first);
        any_lost <= head.lost || (any_lost && !head.first);
        any_ovr <= head.ovr || (any_ovr && !head.first);
        any_single <= head.corrected || (any_single && !head.first);
        any_double <= head.uncorrectable || (any_double && !head.first);
        last_lane <= head.last;
      end else if (epoch_end) begin
        last_lane <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      est_data <= '0;
      rec_epoch_done <= 1'b0;
      after_reset <= 1'b1;
      sequence_count <= '0;
    end else begin
      est_valid <= 1'b0;
      rec_epoch_done <= 1'b0;
      if (time_result && last_lane) begin
        est_valid <= 1'b1;
        est_data <= {sequence_count, any_ovr, any_double, any_single, any_lost || after_reset,
                     acquire, any_filling, product[55:16]};
        rec_epoch_done <= 1'b1;
        after_reset <= 1'b0;
        sequence_count <= sequence_count + 2'd1;
      end
    end
  end

endmodule

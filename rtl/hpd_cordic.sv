// Vectoring CORDIC for the lane phases
//
// Takes one (I, Q) pair per cycle and returns the angle of (I, -Q) in cycles,
// 20 bits unsigned, CORDIC_LATENCY cycles later. The first stage folds the
// left half-plane onto the right one and runs iteration 0. Iterations 1 to 12
// take a stage each, and 13 to 16, where y is narrow, go two to a stage. The
// angle of the last iteration in a stage is added in the next stage, so every
// angle adder starts from register outputs.
module hpd_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [19:0] in_i,
  input  logic signed [19:0] in_q,
  output logic               out_valid,
  output logic [19:0]        out_phase
);

  localparam int CORDIC_LATENCY = 16;
  localparam int STAGES = CORDIC_LATENCY - 1;
  localparam int SINGLE_LAST = 2 * STAGES - 18;

  // atan(2^-i) in 2^-20 cycles
  function automatic logic [19:0] angle(input int iteration);
    case (iteration)
      0:       return 20'd131072;
      1:       return 20'd77376;
      2:       return 20'd40884;
      3:       return 20'd20753;
      4:       return 20'd10417;
      5:       return 20'd5213;
      6:       return 20'd2607;
      7:       return 20'd1304;
      8:       return 20'd652;
      9:       return 20'd326;
      10:      return 20'd163;
      11:      return 20'd81;
      12:      return 20'd41;
      13:      return 20'd20;
      14:      return 20'd10;
      15:      return 20'd5;
      16:      return 20'd3;
      default: return 20'd1;
    endcase
  endfunction

  function automatic int first_iteration(input int stage);
    return (stage <= SINGLE_LAST) ? stage : 2 * stage - SINGLE_LAST - 1;
  endfunction

  function automatic int last_iteration(input int stage);
    return (stage <= SINGLE_LAST) ? stage : 2 * stage - SINGLE_LAST;
  endfunction

  // The vector length stays below 9768400, so after iteration i we have
  // |y| <= (9768400 >> i) + 181, where 181 covers the truncation of every
  // shift. We keep y in one bit more than that bound needs, and x, which
  // never goes negative, in 24 bits. Both are exact.
  function automatic int y_width(input int iteration);
    int bound;
    int width;
    bound = (9768400 >> iteration) + 181;
    width = 2;
    while ((1 << (width - 2)) <= bound) begin
      width++;
    end
    return width;
  endfunction

  function automatic logic [19:0] angle_step(input logic clockwise, input int iteration);
    return clockwise ? angle(iteration) : 20'(-angle(iteration));
  endfunction

  function automatic logic [23:0] rotate_x(input logic [23:0] x,
                                           input logic signed [25:0] y,
                                           input int shift);
    logic [23:0] step;
    step = 24'(y >>> shift);
    return (y >= 0) ? x + step : x - step;
  endfunction

  function automatic logic signed [25:0] rotate_y(input logic [23:0] x,
                                                  input logic signed [25:0] y,
                                                  input int shift);
    logic signed [25:0] step;
    step = 26'(x >> shift);
    return (y >= 0) ? y - step : y + step;
  endfunction

  // Fold and iteration 0. This gives x = 8 * (|I| + |Q|) and y = 8 * (+-|Q| -+ |I|),
  // and we form each with one carry chain by taking every negation as an
  // inversion plus a carry-in.
  localparam int Y0_WIDTH = y_width(0);

  logic                       fold;
  logic                       negative_q;
  logic                       zero_q;
  logic                       clockwise;
  logic                       negate_i;
  logic                       negate_q;
  logic [20:0]                magnitude_sum;
  logic signed [21:0]         difference;
  logic [23:0]                x_first;
  logic signed [Y0_WIDTH-1:0] y_first;
  logic [19:0]                z_first;
  logic                       pending_first;
  logic                       valid_first;

  assign fold = in_i[19];
  assign negative_q = in_q[19];
  assign zero_q = (in_q == '0);
  assign clockwise = fold ? !negative_q : (negative_q || zero_q);
  assign negate_i = fold ^ clockwise;
  assign negate_q = negative_q ^ !clockwise;
  assign magnitude_sum = 21'(in_i ^ {20{fold}}) + 21'(in_q ^ {20{negative_q}})
                       + 21'(fold) + 21'(negative_q);
  assign difference = 22'(signed'(in_q ^ {20{negate_q}})) + 22'(signed'(in_i ^ {20{negate_i}}))
                    + 22'(negate_q) + 22'(negate_i);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_first <= '0;
      y_first <= '0;
      z_first <= '0;
      pending_first <= 1'b0;
      valid_first <= 1'b0;
    end else begin
      x_first <= {magnitude_sum, 3'b000};
      y_first <= Y0_WIDTH'(difference) <<< 3;
      z_first <= fold ? 20'h80000 : 20'h00000;
      pending_first <= clockwise;
      valid_first <= in_valid;
    end
  end

  // iteration stages
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = first_iteration(stage);
    localparam int LAST = last_iteration(stage);
    localparam int Y_IN_WIDTH = y_width(FIRST - 1);
    localparam int Y_WIDTH = y_width(LAST);

    logic [23:0]                  x_in;
    logic signed [Y_IN_WIDTH-1:0] y_in;
    logic [19:0]                  z_in;
    logic                         pending_in;
    logic                         valid_in;

    if (stage == 1) begin : g_from_first
      assign x_in = x_first;
      assign y_in = y_first;
      assign z_in = z_first;
      assign pending_in = pending_first;
      assign valid_in = valid_first;
    end else begin : g_from_stage
      assign x_in = g_stage[stage-1].g_x.x_q;
      assign y_in = g_stage[stage-1].y_q;
      assign z_in = g_stage[stage-1].z_q;
      assign pending_in = g_stage[stage-1].pending_q;
      assign valid_in = g_stage[stage-1].valid_q;
    end

    logic signed [Y_WIDTH-1:0] y_next;
    logic [19:0]               z_step;
    logic                      pending_next;

    if (FIRST == LAST) begin : g_single
      assign y_next = Y_WIDTH'(rotate_y(x_in, 26'(y_in), FIRST));
      assign z_step = angle_step(pending_in, FIRST - 1);
      assign pending_next = (y_in >= 0);
    end else begin : g_double
      localparam int Y_MID_WIDTH = y_width(FIRST);

      logic [23:0]                   x_mid;
      logic signed [Y_MID_WIDTH-1:0] y_mid;

      assign x_mid = rotate_x(x_in, 26'(y_in), FIRST);
      assign y_mid = Y_MID_WIDTH'(rotate_y(x_in, 26'(y_in), FIRST));
      assign y_next = Y_WIDTH'(rotate_y(x_mid, 26'(y_mid), LAST));
      assign z_step = angle_step(pending_in, FIRST - 1) + angle_step(y_in >= 0, FIRST);
      assign pending_next = (y_mid >= 0);
    end

    logic signed [Y_WIDTH-1:0] y_q;
    logic [19:0]               z_q;
    logic                      pending_q;
    logic                      valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        y_q <= '0;
        z_q <= '0;
        pending_q <= 1'b0;
        valid_q <= 1'b0;
      end else begin
        y_q <= y_next;
        z_q <= z_in + z_step;
        pending_q <= pending_next;
        valid_q <= valid_in;
      end
    end

    // the last stage passes on only the sign of y
    if (stage < STAGES - 1) begin : g_x
      logic [23:0] x_next;
      logic [23:0] x_q;

      if (FIRST == LAST) begin : g_one
        assign x_next = rotate_x(x_in, 26'(y_in), FIRST);
      end else begin : g_two
        logic [23:0] step;
        logic [23:0] x_up;
        logic [23:0] x_down;

        // Both candidates are formed before the sign of y is known, which
        // keeps a second carry chain off the critical path of the stage.
        assign step = 24'(g_double.y_mid >>> LAST);
        assign x_up = g_double.x_mid + step;
        assign x_down = g_double.x_mid + ~step + 24'd1;
        assign x_next = (g_double.y_mid >= 0) ? x_up : x_down;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          x_q <= '0;
        end else begin
          x_q <= x_next;
        end
      end
    end
  end

  // iterations 16 and 17 on z
  logic [19:0] z_last;

  assign z_last = angle_step(g_stage[STAGES-1].pending_q, 16) + angle_step(g_stage[STAGES-1].y_q >= 0, 17);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_phase <= '0;
    end else begin
      out_valid <= g_stage[STAGES-1].valid_q;
      out_phase <= g_stage[STAGES-1].z_q + z_last;
    end
  end

endmodule

// Lane NCO on clk_adc: phase accumulator and quarter-wave cosine and sine.
// We keep the sum of accumulator and offset as one register, which gives the
// same phase for every sample because a start always clears the accumulator
// when it loads a new offset.
module hpd_nco
  import hpd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       start,
  input  logic [31:0]                start_inc,
  input  logic [31:0]                start_ofs,

  output logic signed [NCO_BITS-1:0] cosine,
  output logic signed [NCO_BITS-1:0] sine
);

  logic [31:0] phase;
  logic [31:0] increment;
  logic [31:0] theta;
  logic [31:0] step;
  logic [7:0]  angle;

  logic [1:0]  quadrant;
  logic [5:0]  index;
  logic [10:0] rising;
  logic [10:0] falling;
  logic signed [NCO_BITS-1:0] rising_signed;
  logic signed [NCO_BITS-1:0] falling_signed;
  logic signed [NCO_BITS-1:0] cosine_next;
  logic signed [NCO_BITS-1:0] sine_next;

  // phase of this sample
  assign theta = start ? start_ofs : phase;
  assign step = start ? start_inc : increment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      increment <= '0;
      angle <= '0;
    end else begin
      phase <= theta + step;
      if (start) begin
        increment <= start_inc;
      end
      angle <= theta[31:24];
    end
  end

  // quarter-wave lookup
  assign quadrant = angle[7:6];
  assign index = angle[5:0];

  hpd_sine_table u_rising (
    .index({1'b0, index}),
    .value(rising)
  );

  hpd_sine_table u_falling (
    .index(7'd64 - {1'b0, index}),
    .value(falling)
  );

  assign rising_signed = signed'({1'b0, rising});
  assign falling_signed = signed'({1'b0, falling});

  always_comb begin
    case (quadrant)
      2'd0: begin
        sine_next = rising_signed;
        cosine_next = falling_signed;
      end
      2'd1: begin
        sine_next = falling_signed;
        cosine_next = -rising_signed;
      end
      2'd2: begin
        sine_next = -rising_signed;
        cosine_next = -falling_signed;
      end
      default: begin
        sine_next = -falling_signed;
        cosine_next = rising_signed;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
    end else begin
      cosine <= cosine_next;
      sine <= sine_next;
    end
  end

endmodule

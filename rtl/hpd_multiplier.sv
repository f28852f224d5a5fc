// Shared multiply-add of the combiner
//
// Computes a * b + d + carry_in modulo 2^P_WIDTH, with a signed and b
// unsigned, three cycles after the operands are presented, and with a_hold
// set it uses the previous a again. The operands are registered, b is recoded
// in radix-4 Booth digits, and the partial products, d and one constant row
// are reduced by a carry-save tree in the second cycle. The third cycle is
// the carry-propagate adder. Bits below OUT_LSB only matter for their carries,
// so they are not brought out.
module hpd_multiplier #(
  parameter int A_WIDTH = 42,
  parameter int B_WIDTH = 25,
  parameter int P_WIDTH = 60,
  parameter int OUT_LSB = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [A_WIDTH-1:0]       a,
  input  logic                     a_hold,
  input  logic [B_WIDTH-1:0]       b,
  input  logic [P_WIDTH-1:0]       d,
  input  logic                     carry_in,
  output logic [P_WIDTH-1:OUT_LSB] product
);

  localparam int DIGITS = B_WIDTH / 2 + 1;
  localparam int ROWS = DIGITS + 2;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  // Each partial product row carries its sign bit inverted. The rows' missing
  // sign extensions then add up to this one constant.
  function automatic logic [P_WIDTH-1:0] sign_constant();
    logic [P_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (2 * digit + A_WIDTH < P_WIDTH) begin
        total = total - (P_WIDTH'(1) << (2 * digit + A_WIDTH));
      end
    end
    return total;
  endfunction

  localparam int LEVELS = tree_depth();
  localparam logic [P_WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  // operand registers
  logic [A_WIDTH-1:0] a_q;
  logic [B_WIDTH-1:0] b_q;
  logic [P_WIDTH-1:0] d_q;
  logic               carry_in_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
      d_q <= '0;
      carry_in_q <= 1'b0;
    end else begin
      if (!a_hold) begin
        a_q <= a;
      end
      b_q <= b;
      d_q <= d;
      carry_in_q <= carry_in;
    end
  end

  // Booth digits and partial products. The +1 of a negated digit goes into
  // a free low bit of the next row, and the last one into the constant row
  // together with carry_in.
  logic [2*DIGITS:0]  b_window;
  logic [A_WIDTH+1:0] a_window;
  logic [P_WIDTH-1:0] rows [ROWS];

  assign b_window = {{(2 * DIGITS - B_WIDTH){1'b0}}, b_q, 1'b0};
  assign a_window = {a_q[A_WIDTH-1], a_q, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic               one;
    logic               two;
    logic               negative;
    logic [A_WIDTH:0]   partial;
    logic [P_WIDTH-1:0] row;

    assign one = b_window[2*digit+1] ^ b_window[2*digit];
    assign two = (b_window[2*digit+2] & ~b_window[2*digit+1] & ~b_window[2*digit])
               | (~b_window[2*digit+2] & b_window[2*digit+1] & b_window[2*digit]);
    assign negative = b_window[2*digit+2];
    assign partial = (({(A_WIDTH + 1){one}} & a_window[A_WIDTH+1:1])
                    | ({(A_WIDTH + 1){two}} & a_window[A_WIDTH:0]))
                   ^ {(A_WIDTH + 1){negative}};
    assign row = P_WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * digit);

    if (digit == 0) begin : g_first
      assign rows[digit] = row;
    end else begin : g_next
      assign rows[digit] = row | (P_WIDTH'(g_digit[digit-1].negative) << (2 * digit - 2));
    end
  end

  assign rows[DIGITS] = SIGN_CONSTANT
                      | (P_WIDTH'(g_digit[DIGITS-1].negative) << (2 * DIGITS - 2))
                      | P_WIDTH'(carry_in_q);
  assign rows[DIGITS+1] = d_q;

  // carry-save tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    logic [P_WIDTH-1:0] level_in [COUNT];
    logic [P_WIDTH-1:0] level_out [rows_after(level + 1)];

    if (level == 0) begin : g_first
      assign level_in = rows;
    end else begin : g_next
      assign level_in = g_level[level-1].level_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [P_WIDTH-1:0] in_a;
      logic [P_WIDTH-1:0] in_b;
      logic [P_WIDTH-1:0] in_c;
      assign in_a = level_in[3*group];
      assign in_b = level_in[3*group+1];
      assign in_c = level_in[3*group+2];
      assign level_out[2*group] = in_a ^ in_b ^ in_c;
      assign level_out[2*group+1] = ((in_a & in_b) | (in_a & in_c) | (in_b & in_c)) << 1;
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign level_out[2*GROUPS+rest] = level_in[3*GROUPS+rest];
    end
  end

  logic [P_WIDTH-1:0] sum_q;
  logic [P_WIDTH-1:0] carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      carry_q <= '0;
    end else begin
      sum_q <= g_level[LEVELS-1].level_out[0];
      carry_q <= g_level[LEVELS-1].level_out[1];
    end
  end

  // final adder
  logic [P_WIDTH-1:OUT_LSB] total;
  logic [OUT_LSB-1:0]       total_unused;

  assign {total, total_unused} = sum_q + carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= total;
    end
  end

endmodule

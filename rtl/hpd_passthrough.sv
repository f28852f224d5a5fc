// Link bus pass-through, two register stages on clk_sys
module hpd_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] link_in_data,
  output logic [143:0] link_out_data
);

  logic [143:0] link_stage1;

  // west stage near the input pins, east stage near the output pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_stage1 <= '0;
      link_out_data <= '0;
    end else begin
      link_stage1 <= link_in_data;
      link_out_data <= link_stage1;
    end
  end

endmodule

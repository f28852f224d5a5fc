// Reset synchronizer, asynchronous assertion and synchronized release.
// In test mode the pin drives the domain reset directly, so that shifting
// through the chains can never reset a domain.
module hpd_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  assign rst_n = test_mode ? rst_pin_n : reset_stage2;

endmodule

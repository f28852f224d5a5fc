// On-chip clock controller for one functional clock.
// In function mode the gate is open and the pin clock passes. In capture a
// rising edge of test_shot, synchronized on the raw pin clock, opens the gate
// for exactly two functional cycles. During shift the mux passes clk_scan.
module hpd_occ #(
  parameter logic SHOT_SELECT = 1'b1
) (
  input  logic clk,
  input  logic clk_scan,
  input  logic rst_pin_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic test_shot,
  input  logic test_shot_sel,
  output logic clk_out
);

  logic rst_n;
  logic shot_sync;
  logic shot_delayed;
  logic scan_en_sync;
  logic fire;
  logic [1:0] pulse_window;
  logic gate_enable;
  logic gated_clk;

  // own reset on the raw clock
  hpd_reset_sync u_rst (
    .clk      (clk),
    .rst_pin_n(rst_pin_n),
    .test_mode(test_mode),
    .rst_n    (rst_n)
  );

  // trigger and shift enable synchronizers
  // The trigger path resets high, so a test_shot already high at reset
  // release gives no shot.
  hpd_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_shot_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(test_shot),
    .sync_out(shot_sync)
  );

  hpd_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_scan_en_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(scan_en),
    .sync_out(scan_en_sync)
  );

  // edge detect and two-cycle window
  assign fire = shot_sync && !shot_delayed && !scan_en_sync && (test_shot_sel == SHOT_SELECT) && (pulse_window == 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_delayed <= 1'b1;
      pulse_window <= 2'b00;
    end else begin
      shot_delayed <= shot_sync;
      if (fire) begin
        pulse_window <= 2'b11;
      end else begin
        pulse_window <= {1'b0, pulse_window[1]};
      end
    end
  end

  assign gate_enable = !test_mode || pulse_window[0];

  // The gate's test enable stays low. On scan_en it would pass the pin clock
  // during shift, and the mux would cut a pulse when scan_en falls.
  hpd_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(1'b0),
    .gated_clk  (gated_clk)
  );

  // The plain AND-OR mux is safe because the gate is closed and clk_scan is
  // low whenever scan_en changes.
  hpd_clock_mux u_mux (
    .clk_a   (gated_clk),
    .clk_b   (clk_scan),
    .select_b(scan_en),
    .clk_out (clk_out)
  );

endmodule

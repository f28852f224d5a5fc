// SDF annotation of the clock controller netlist, next to the shared testbench
`timescale 1ns/1ps

module occ_sdf_annotate;

  real sys_pin_ns = 0.0;
  real adc_pin_ns = 0.0;
  real sys_insertion_ns = 0.0;
  real adc_insertion_ns = 0.0;

  initial $sdf_annotate(`OCC_SDF, occ_netlist_tb.dut);

  // pin to controller output in function mode, so the log shows the delays in force
  always @(posedge occ_netlist_tb.clk_sys) sys_pin_ns = $realtime;
  always @(posedge occ_netlist_tb.clk_adc) adc_pin_ns = $realtime;

  always @(posedge occ_netlist_tb.clk_sys_out) begin
    if (!occ_netlist_tb.test_mode) begin
      sys_insertion_ns = $realtime - sys_pin_ns;
    end
  end

  always @(posedge occ_netlist_tb.clk_adc_out) begin
    if (!occ_netlist_tb.test_mode) begin
      adc_insertion_ns = $realtime - adc_pin_ns;
    end
  end

  initial begin
    @(posedge occ_netlist_tb.test_mode);
    $display("insertion in function mode: clk_sys %.3f ns, clk_adc %.3f ns", sys_insertion_ns, adc_insertion_ns);
  end

endmodule

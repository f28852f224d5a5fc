# Bad input for the placed-design check, read alone: function mode without clk_reg and with only
# the link bus budgeted, which leaves the register-port flops unclocked and their inputs unconstrained

create_clock -name clk_sys -period 7.0 [get_ports clk_sys]
create_clock -name clk_adc -period 10.0 [get_ports clk_adc]

# test_mode low selects clk_reg on u_mux_reg and the synchronized domain resets
set_case_analysis 0 [get_ports test_mode]
# scan_en low passes the functional clocks through the OCC muxes
set_case_analysis 0 [get_ports scan_en]

set_input_delay -clock clk_sys -max 3.5 [get_ports link_in_data*]
set_input_delay -clock clk_sys -min 0.0 [get_ports link_in_data*]
set_output_delay -clock clk_sys -max 3.5 [get_ports link_out_data*]
set_output_delay -clock clk_sys -min 0.0 [get_ports link_out_data*]

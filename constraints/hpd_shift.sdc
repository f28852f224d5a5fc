# Scan shift mode (read after hpd_common.sdc)

# Mode pins
# clk_sys and clk_adc still time the OCC control flops, which run on the raw pin clocks.
# test_mode high selects clk_scan on u_mux_reg and takes each domain reset from its pin
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects clk_scan on the OCC muxes and the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# Scan ports
set_input_delay {*}[at_mean_arrival clk_scan] -max 16.0 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk_scan] -min 0.0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk_scan] -max 16.0 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk_scan] -min 0.0 [get_ports scan_out*]

# Functional ports, driven and sampled on clk_scan while shifting
set_input_delay {*}[at_mean_arrival clk_scan] -max 16.0 [get_ports {link_in_data* adc_data* adc_ovr reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}[at_mean_arrival clk_scan] -min 0.0 [get_ports {link_in_data* adc_data* adc_ovr reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}[at_mean_arrival clk_scan] -max 16.0 [get_ports {link_out_data* est_* reg_ack reg_rdata*}]
set_output_delay {*}[at_mean_arrival clk_scan] -min 0.0 [get_ports {link_out_data* est_* reg_ack reg_rdata*}]

# Asynchronous inputs
# In test_mode each domain reset comes straight from its pin, asserted and released by the tester with the clocks stopped
set_max_delay 7.0 -from [get_ports {rst_sys_n rst_adc_n rst_reg_n}]
# Released with the clocks stopped, so no hold requirement
set_false_path -hold -from [get_ports {rst_sys_n rst_adc_n rst_reg_n}]
# The capture trigger enters each OCC through a two-flop synchronizer on the raw clock
set_max_delay 7.0 -from [get_ports test_shot]
# Synchronized trigger, so no hold requirement
set_false_path -hold -from [get_ports test_shot]
# The shot select is static during a pattern and is only used with the synchronized trigger
set_max_delay 7.0 -from [get_ports test_shot_sel]
# Static select, so no hold requirement
set_false_path -hold -from [get_ports test_shot_sel]

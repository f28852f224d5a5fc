# Generated from constraints/hpd_common.sdc and constraints/hpd_shift.sdc by flow/handoff/sdc.tcl (make handoff)
# Estevan-HPD, scan shift mode, final layout

# clk_sys
create_clock -name clk_sys -period 7.0 [get_ports clk_sys]
set_clock_uncertainty -setup 0.21 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]

# clk_adc
create_clock -name clk_adc -period 10.0 [get_ports clk_adc]
set_clock_uncertainty -setup 0.30 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_adc]

# clk_reg
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# clk_scan
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode pins
# clk_sys and clk_adc still time the OCC control flops, which run on the raw pin clocks.
# test_mode high selects clk_scan on u_mux_reg and takes each domain reset from its pin
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects clk_scan on the OCC muxes and the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]

# The clock trees are built, so every clock is propagated. Port budgets count from the clock pin
# of the register nearest each clock's mean arrival at both corners of this layout.
set_propagated_clock [all_clocks]

# Scan ports
set_input_delay -clock clk_scan -reference_pin [get_pins {u_ma_sec1.lane_sum_i[35]$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports scan_in*]
set_input_delay -clock clk_scan -reference_pin [get_pins {u_ma_sec1.lane_sum_i[35]$_DFFE_PN0P_/CLK}] -min 0.0 [get_ports scan_in*]
set_output_delay -clock clk_scan -reference_pin [get_pins {u_ma_sec1.lane_sum_i[35]$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports scan_out*]
set_output_delay -clock clk_scan -reference_pin [get_pins {u_ma_sec1.lane_sum_i[35]$_DFFE_PN0P_/CLK}] -min 0.0 [get_ports scan_out*]

# Functional ports, driven and sampled on clk_scan while shifting
set_input_delay -clock clk_scan -reference_pin [get_pins {u_ma_sec1.lane_sum_i[35]$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports {link_in_data* adc_data* adc_ovr reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay -clock clk_scan -reference_pin [get_pins {u_ma_sec1.lane_sum_i[35]$_DFFE_PN0P_/CLK}] -min 0.0 [get_ports {link_in_data* adc_data* adc_ovr reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay -clock clk_scan -reference_pin [get_pins {u_ma_sec1.lane_sum_i[35]$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports {link_out_data* est_* reg_ack reg_rdata*}]
set_output_delay -clock clk_scan -reference_pin [get_pins {u_ma_sec1.lane_sum_i[35]$_DFFE_PN0P_/CLK}] -min 0.0 [get_ports {link_out_data* est_* reg_ack reg_rdata*}]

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

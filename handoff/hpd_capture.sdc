# Generated from constraints/hpd_common.sdc and constraints/hpd_capture.sdc by flow/handoff/sdc.tcl (make handoff)
# Estevan-HPD, at-speed capture mode, final layout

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
# test_mode high selects clk_scan on u_mux_reg and takes each domain reset from its pin
set_case_analysis 1 [get_ports test_mode]
# scan_en low passes the OCC-gated functional clocks and the functional input of every scan flop
set_case_analysis 0 [get_ports scan_en]

# The clock trees are built, so every clock is propagated. Port budgets count from the clock pin
# of the register nearest each clock's mean arrival at both corners of this layout.
set_propagated_clock [all_clocks]

# Link bus
set_input_delay -clock clk_sys -reference_pin [get_pins {u_ma_sec2.read_tap[3]$_DFFE_PN0P_/CLK}] -max 3.5 [get_ports link_in_data*]
set_input_delay -clock clk_sys -reference_pin [get_pins {u_ma_sec2.read_tap[3]$_DFFE_PN0P_/CLK}] -min 0.0 [get_ports link_in_data*]
set_output_delay -clock clk_sys -reference_pin [get_pins {u_ma_sec2.read_tap[3]$_DFFE_PN0P_/CLK}] -max 3.5 [get_ports link_out_data*]
set_output_delay -clock clk_sys -reference_pin [get_pins {u_ma_sec2.read_tap[3]$_DFFE_PN0P_/CLK}] -min 0.0 [get_ports link_out_data*]

# Estimate record
set_output_delay -clock clk_sys -reference_pin [get_pins {u_ma_sec2.read_tap[3]$_DFFE_PN0P_/CLK}] -max 2.8 [get_ports est_*]
set_output_delay -clock clk_sys -reference_pin [get_pins {u_ma_sec2.read_tap[3]$_DFFE_PN0P_/CLK}] -min 0.0 [get_ports est_*]

# ADC bus, forwarded with clk_adc, so it counts from the clk_adc pin
set_input_delay -clock clk_adc -max 4.5 [get_ports {adc_data* adc_ovr}]
set_input_delay -clock clk_adc -min 0.0 [get_ports {adc_data* adc_ovr}]

# Register port, on clk_scan with the rest of the clk_reg domain
set_input_delay -clock clk_scan -reference_pin [get_pins {u_regport.reg_rdata[2]$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay -clock clk_scan -reference_pin [get_pins {u_regport.reg_rdata[2]$_DFFE_PN0P_/CLK}] -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay -clock clk_scan -reference_pin [get_pins {u_regport.reg_rdata[2]$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay -clock clk_scan -reference_pin [get_pins {u_regport.reg_rdata[2]$_DFFE_PN0P_/CLK}] -min 0.0 [get_ports {reg_ack reg_rdata*}]

# Scan inputs, each timed on the domain of its chain's first flop
set_input_delay -clock clk_sys -reference_pin [get_pins {u_ma_sec2.read_tap[3]$_DFFE_PN0P_/CLK}] -max 2.8 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay -clock clk_sys -reference_pin [get_pins {u_ma_sec2.read_tap[3]$_DFFE_PN0P_/CLK}] -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay -clock clk_adc -reference_pin [get_pins {g_lane[2].u_nco.sine[5]$_DFF_PN0_/CLK}] -max 4.0 [get_ports {scan_in[5] scan_in[6]}]
set_input_delay -clock clk_adc -reference_pin [get_pins {g_lane[2].u_nco.sine[5]$_DFF_PN0_/CLK}] -min 0.0 [get_ports {scan_in[5] scan_in[6]}]
set_input_delay -clock clk_scan -reference_pin [get_pins {u_regport.reg_rdata[2]$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports {scan_in[7]}]
set_input_delay -clock clk_scan -reference_pin [get_pins {u_regport.reg_rdata[2]$_DFFE_PN0P_/CLK}] -min 0.0 [get_ports {scan_in[7]}]

# Scan outputs, each timed on the domain of its chain's last flop (chains 0 to 4 clk_sys, 5 and 6 clk_adc, 7 clk_reg on clk_scan)
set_output_delay -clock clk_sys -reference_pin [get_pins {u_ma_sec2.read_tap[3]$_DFFE_PN0P_/CLK}] -max 2.8 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay -clock clk_sys -reference_pin [get_pins {u_ma_sec2.read_tap[3]$_DFFE_PN0P_/CLK}] -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay -clock clk_adc -reference_pin [get_pins {g_lane[2].u_nco.sine[5]$_DFF_PN0_/CLK}] -max 4.0 [get_ports {scan_out[5] scan_out[6]}]
set_output_delay -clock clk_adc -reference_pin [get_pins {g_lane[2].u_nco.sine[5]$_DFF_PN0_/CLK}] -min 0.0 [get_ports {scan_out[5] scan_out[6]}]
set_output_delay -clock clk_scan -reference_pin [get_pins {u_regport.reg_rdata[2]$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports {scan_out[7]}]
set_output_delay -clock clk_scan -reference_pin [get_pins {u_regport.reg_rdata[2]$_DFFE_PN0P_/CLK}] -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous inputs
# In test_mode each domain reset comes straight from its pin, asserted and released by the tester with the clocks stopped
set_max_delay 7.0 -from [get_ports {rst_sys_n rst_adc_n rst_reg_n}]
# Released with the clocks stopped, so no hold requirement
set_false_path -hold -from [get_ports {rst_sys_n rst_adc_n rst_reg_n}]
# The capture trigger enters each OCC through a two-flop synchronizer and edge detector
set_max_delay 7.0 -from [get_ports test_shot]
# Synchronized trigger, so no hold requirement
set_false_path -hold -from [get_ports test_shot]
# The shot select is static during a pattern and is only used with the synchronized trigger
set_max_delay 7.0 -from [get_ports test_shot_sel]
# Static select, so no hold requirement
set_false_path -hold -from [get_ports test_shot_sel]

# clk_adc and clk_sys: dump FIFO Gray pointers and the register bridge handshakes
# Gray-coded write pointer and clk_adc handshakes into clk_sys, bounded to one clk_sys period
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_sys]
# Synchronized in clk_sys, so no hold requirement
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_sys]
# Gray-coded read pointer into clk_adc for overflow detection, bounded to one clk_sys period
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks clk_adc]
# Synchronized in clk_adc, so no hold requirement
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_adc]

# clk_scan in place of clk_reg: four-phase request and acknowledge with held address and data
# Request and held write data into clk_sys
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks clk_sys]
# Request synchronized in clk_sys and data held until acknowledged, so no hold requirement
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks clk_sys]
# Request and held write data into clk_adc
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks clk_adc]
# Request synchronized in clk_adc and data held until acknowledged, so no hold requirement
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks clk_adc]
# Acknowledge and held read data from clk_sys
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks clk_scan]
# Acknowledge synchronized in the clk_reg domain and read data held, so no hold requirement
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_scan]
# Acknowledge and held read data from clk_adc
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_scan]
# Acknowledge synchronized in the clk_reg domain and read data held, so no hold requirement
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_scan]

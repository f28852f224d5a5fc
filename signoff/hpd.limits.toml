# Estevan-HPD specification limits, level hpd (the whole block, flat)

kind = "block"
kit = "ihp-sg13g2"

# planned size 33,000 placed cells; ceiling at twice that
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# one clk_sys period bounds every crossing and asynchronous input
max_delay_ns = 7.0

# clocks: setup uncertainty 3% of each period, hold 50 ps
# The OCC flops run on the raw pin clocks in every mode, so each clock's entry covers all three.

[[timing.clock]]
name = ["clk_sys"]
modes = ["func", "shift", "capture"]
period_ns = 7.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["clk_adc"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk_scan"]
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ports by interface

[[timing.port]]
name = ["link_in_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["link_out_*"]
modes = ["func", "capture"]
output_ns = [0.0, 3.5]

# forwarded ADC clock: the budget counts from the clk_adc pin
[[timing.port]]
name = ["adc_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.5]
against = "pin"

[[timing.port]]
name = ["est_*"]
modes = ["func", "capture"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# any other timed port, in any mode
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained throughput: one estimate record per 64 ADC samples (640 ns)
[[goal]]
figure = "bench_record_interval_ps"
min = 639000
max = 641000

# outline, fixed at RTL freeze: 1.6:1 long east-west, 53% starting utilization of the
# frozen netlist (cells and macros over the core), a die of 1,886.88 x 1,179.36 um
[[goal]]
figure = "die_area_um2"
min = 2214000
max = 2237000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61

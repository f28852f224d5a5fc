# Pin order on each side: south and north run west to east, west and east run south to north

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Link bus enters and leaves in the corridor between the middle and north macro rows
set pins_west [bus link_in_data 144]
set pins_east [bus link_out_data 144]

# ADC and test ports in the gap between the dump SRAMs, clocks at the centre
set pins_south [concat \
  [bus scan_in 8] test_mode scan_en test_shot_sel test_shot \
  [lrange [bus adc_data 12] 0 5] clk_adc clk_scan [lrange [bus adc_data 12] 6 11] adc_ovr rst_adc_n \
  [bus scan_out 8]]

# Estimate and register port in the gap between the history SRAMs, clocks at the centre
set pins_north [concat \
  [bus est_data 48] est_valid reg_req reg_we [bus reg_addr 8] rst_sys_n rst_reg_n reg_ack \
  clk_sys clk_reg \
  [bus reg_wdata 32] [bus reg_rdata 32]]

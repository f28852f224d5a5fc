# Power grid

set flow_dir [file dirname [file normalize [info script]]]
set build $::env(FLOW_BUILD)
source $flow_dir/settings.tcl
source $flow_dir/views.tcl
read_db $build/scan.odb

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Each Metal5 pitch holds one VDD and one VSS strap, evenly spaced, which keeps them to
# 2 x 1.6 / 30.24 = 10.6% of Metal5 over the link corridor. The straps sit midway between
# Metal1 rails, because a strap over a rail of the other net blocks that rail's via stack to TopMetal1.
set metal5_spacing [expr {$metal5_strap_pitch / 2 - $metal5_strap_width}]
set metal5_offset [expr {2.5 * $row_height}]
set topmetal1_spacing [expr {$topmetal1_strap_pitch / 2 - $topmetal1_strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $followpin_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -spacing $metal5_spacing -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -spacing $topmetal1_spacing -offset [expr {$topmetal1_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid: the core's Metal5 straps cross each macro's VDD!, VDDARRAY! and VSS! stripes on Metal4
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -spacing $metal5_spacing -offset $metal5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Cells are not placed yet, so only the grid itself is checked here
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/reports/pdn_$net.rpt
}

write_db $build/pdn.odb

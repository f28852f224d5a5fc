# Placement wire estimate of a routed database, for the calibration of the wire RC against extraction

set flow_dir [file dirname [file normalize [info script]]]
set constraints_dir [file normalize $flow_dir/../constraints]
source $flow_dir/settings.tcl
source $flow_dir/views.tcl
read_db $::env(CAL_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $constraints_dir/hpd_common.sdc
read_sdc $constraints_dir/hpd_func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement -spef_file $::env(CAL_OUT)/placement_stock.spef

# Clock nets, for the net classes
set clock_nets [open $::env(CAL_OUT)/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $clock_nets [$net getName]
  }
}
close $clock_nets

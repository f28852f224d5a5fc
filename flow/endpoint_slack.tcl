# Setup slack at slow of a list of endpoints on one database with one kind of parasitics
# Environment: ES_DB, ES_PARASITICS (stock, calibrated, global_routing or a SPEF prefix),
# ES_ENDPOINTS (read, or written with the 20 worst endpoints when missing), ES_OUT

set flow_dir [file dirname [file normalize [info script]]]
set constraints_dir [file normalize $flow_dir/../constraints]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
read_db $::env(ES_DB)
source $platform_dir/setRC.tcl

# Ideal clocks before the tree, as the placement stage times them
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $constraints_dir/hpd_common.sdc
read_sdc $constraints_dir/hpd_func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_routing_layers -signal $signal_layers -clock $signal_layers
set kind $::env(ES_PARASITICS)
switch $kind {
  stock {
    estimate_parasitics -placement
  }
  calibrated {
    set_wire_rc -signal -resistance [lindex $wire_rc_signal 0] -capacitance [lindex $wire_rc_signal 1]
    set_wire_rc -clock -resistance [lindex $wire_rc_clock 0] -capacitance [lindex $wire_rc_clock 1]
    estimate_parasitics -placement
  }
  global_routing {
    if {![grt::have_routes]} {
      error "endpoint_slack: $::env(ES_DB) holds no global routes"
    }
    estimate_parasitics -global_routing
  }
  default {
    read_spef -corner slow ${kind}_slow.spef
    read_spef -corner fast ${kind}_fast.spef
  }
}

if {![file exists $::env(ES_ENDPOINTS)]} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  set names {}
  foreach path $paths {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  set listing [open $::env(ES_ENDPOINTS) w]
  puts $listing [join [lrange $names 0 19] \n]
  close $listing
}

set listing [open $::env(ES_ENDPOINTS)]
set endpoints [split [string trim [read $listing]] \n]
close $listing
set out [open $::env(ES_OUT) w]
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    puts $out "$name missing"
    continue
  }
  set paths [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1]
  if {![llength $paths]} {
    puts $out "$name unconstrained"
    continue
  }
  puts $out [format "%s %.3f" $name [get_property [lindex $paths 0] slack]]
}
close $out

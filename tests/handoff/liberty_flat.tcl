# Port figures of the flat layout at one corner, for the comparison with its timing model

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/handoff/common.tcl
set corner $::env(HANDOFF_CORNER)
set checks $out/checks
file mkdir $checks

read_corner_liberty $corner
read_db $from/final.odb
read_spef $from/final_$corner.spef
read_sdc $out/hpd_func.sdc
# write_timing_model sets the derates aside, so the model is nominal and both sides are timed without them.
unset_timing_derate
report_checks -path_delay min_max -group_path_count 1 > /dev/null
set block [ord::get_db_block]

set figures [open $checks/flat_$corner.txt w]

# Arrival of each reference pin, which the model's session adds to the budgets
set channel [open $out/hpd_func.sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $channel]]]
close $channel
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> name
  set pin [get_pins $name]
  puts $figures [list reference $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Signal ports, clock sources and the wrapper netlist
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  puts $figures [list port $name $direction [expr {$name in $clock_ports}]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    dict set bus_direction $bus $direction
  } else {
    dict set buses $name {}
    dict set bus_direction $name $direction
  }
}
set wrapper [open $checks/hpd_wrapper_$corner.v w]
puts $wrapper "module hpd_wrapper ([join [lsort [dict keys $buses]] {, }]);"
set connections {}
foreach bus [lsort [dict keys $buses]] {
  set bits [dict get $buses $bus]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $wrapper "  [dict get $bus_direction $bus] $range$bus;"
  lappend connections ".$bus\($bus\)"
}
puts $wrapper "  hpd u_hpd ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

source $root/tests/handoff/port_figures.tcl
port_figures $figures
close $figures

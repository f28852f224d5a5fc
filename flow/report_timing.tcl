# Placed timing of one mode at the slow corner

set flow_dir [file dirname [file normalize [info script]]]
set constraints_dir [file normalize $flow_dir/../constraints]
set build $::env(FLOW_BUILD)
set mode $::env(TIMING_MODE)
source $flow_dir/settings.tcl
source $flow_dir/views.tcl
read_db $build/place.odb
source $platform_dir/setRC.tcl
set_wire_rc -signal -resistance [lindex $wire_rc_signal 0] -capacitance [lindex $wire_rc_signal 1]
set_wire_rc -clock -resistance [lindex $wire_rc_clock 0] -capacitance [lindex $wire_rc_clock 1]
read_sdc $constraints_dir/hpd_common.sdc
read_sdc $constraints_dir/hpd_$mode.sdc
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

# Slack per path group (one group per capture clock, plus the exception and asynchronous groups)
proc group_slack {group delay} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $paths]]
}

set summary [open $build/reports/timing_${mode}_slow.rpt w]
puts $summary "Placed timing, mode $mode, corner slow_1p08V_125C, parasitics from placement with the calibrated wire RC, 5% derates"
puts $summary ""
puts $summary [format "%-16s %-6s %10s %10s %8s %9s" group check worst_ns total_ns failing endpoints]
foreach group [sta::path_group_names] {
  foreach delay {max min} {
    lassign [group_slack $group $delay] worst total failing count
    if {$count == 0} {
      continue
    }
    puts $summary [format "%-16s %-6s %10.3f %10.3f %8d %9d" $group \
      [expr {$delay eq "max" ? "setup" : "hold"}] $worst $total $failing $count]
  }
}
close $summary

# Worst paths per group
set paths_file $build/reports/timing_${mode}_slow_paths.rpt
set channel [open $paths_file w]
close $channel
foreach group [sta::path_group_names] {
  report_checks -path_group [list $group] -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $paths_file
}

# Timing model of one corner in a one-cell wrapper, against the flat layout's port figures

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/handoff/common.tcl
set corner $::env(HANDOFF_CORNER)
set model $::env(CHECK_LIB)
set checks $out/checks
set tolerance 0.010

set passed 0
set failed 0
proc check {condition line} {
  global passed failed
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $line"
    incr passed
  } else {
    puts "FAIL $line"
    incr failed
  }
}

# Flat figures
set references [dict create]
set ports [dict create]
set flat [dict create]
set channel [open $checks/flat_$corner.txt]
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    reference { dict set references [lindex $line 1] [lrange $line 2 3] }
    port { dict set ports [lindex $line 1] [lrange $line 2 3] }
    figure { dict set flat [lindex $line 1] [lindex $line 2] [lindex $line 3] }
  }
}
close $channel

# The driving cell of the constraints comes from the kit's view of the corner
lassign [dict get $corner_views $corner] corner_name stdcell_view
read_liberty $platform_dir/lib/$stdcell_view.lib
read_liberty $model
read_verilog $checks/hpd_wrapper_$corner.v
link_design hpd_wrapper

# Pins, directions and clocks. A bus of the model stands for its bits.
set mismatched {}
set unmatched $ports
foreach pin [get_lib_pins -of_objects [get_lib_cells */hpd]] {
  set name [get_full_name $pin]
  set flags [list [get_property $pin direction] [get_property $pin is_clock]]
  if {[dict exists $ports $name]} {
    if {[dict get $ports $name] ne $flags} {
      lappend mismatched "$name [join $flags /]"
    }
    dict unset unmatched $name
  } elseif {[llength [dict filter $ports key "$name\\\[*"]] == 0} {
    lappend mismatched "$name not in the layout"
  }
}
foreach name [dict keys $unmatched] {
  lappend mismatched "$name not in the model"
}
check {[llength $mismatched] == 0} "model pins: directions and clock flags as in the layout[expr {[llength $mismatched] ? ", except [join [lrange $mismatched 0 5] {, }]" : ""}]"

# Hand-off constraints, with each reference pin inside the block replaced by its arrival in the flat layout
set channel [open $out/hpd_func.sdc]
set constraints [read $channel]
close $channel
set wrapped {}
foreach line [split $constraints \n] {
  if {[regexp {^(set_(input|output)_delay .*)-reference_pin \[get_pins \{([^\}]+)\}\] -(max|min) (\S+) (.*)$} $line -> head kind pin side value tail]} {
    lassign [dict get $references $pin] late early
    set arrival [expr {$side eq "max" ? $late : $early}]
    set value [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
    set line "$head-$side [format %.6f $value] $tail"
  }
  lappend wrapped $line
}
set channel [open $checks/wrapper_$corner.sdc w]
puts $channel [join $wrapped \n]
close $channel
read_sdc $checks/wrapper_$corner.sdc
unset_timing_derate
report_checks -path_delay min_max -group_path_count 1 > /dev/null

# Same figures around the model
source $root/tests/handoff/port_figures.tcl
set channel [open $checks/model_$corner.txt w]
port_figures $channel
close $channel

set channel [open $checks/model_$corner.txt]
set wrapper_figures [dict create]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "figure"} {
    dict set wrapper_figures [lindex $line 1] [lindex $line 2] [lindex $line 3]
  }
}
close $channel

# Worst difference of each kind of figure. Unconstrained (INF) or missing figures must agree exactly.
# The model carries the latest clock-to-output only, so the earliest may come sooner in the
# layout by as much as the model's header states, and never later.
set number {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$}
set channel [open $model]
set header [read $channel 1000]
close $channel
set spread ""
regexp {arrives up to ([0-9.]+) ns sooner} $header -> spread
check {$spread ne ""} "model header states the earliest clock-to-output[expr {$spread ne "" ? ", up to $spread ns sooner" : ", but it is missing"}]"
foreach kind {setup_rise setup_fall hold_rise hold_fall output_max_rise output_max_fall output_min_rise output_min_fall} {
  set low [expr {-$tolerance}]
  set high $tolerance
  if {[string match output_min_* $kind] && $spread ne ""} {
    set high [expr {$spread + $tolerance}]
  }
  set worst 0.0
  set worst_port ""
  set count 0
  set over {}
  dict for {port figures} $flat {
    if {![dict exists $figures $kind]} {
      continue
    }
    set expected [dict get $figures $kind]
    set actual none
    if {[dict exists $wrapper_figures $port $kind]} {
      set actual [dict get $wrapper_figures $port $kind]
    }
    incr count
    if {![regexp $number $expected] || ![regexp $number $actual]} {
      if {$expected ne $actual} {
        lappend over "$port flat $expected, model $actual"
      }
      continue
    }
    set difference [expr {$actual - $expected}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_port $port
    }
    if {$difference < $low || $difference > $high} {
      lappend over "$port flat [format %.3f $expected], model [format %.3f $actual]"
    }
  }
  check {[llength $over] == 0} [format "%-16s %3d ports, model minus layout %+.4f ns at worst (%s), %d outside %+.3f to %+.3f ns%s" \
    $kind $count $worst $worst_port [llength $over] $low $high [expr {[llength $over] ? ": [join [lrange $over 0 4] {; }]" : ""}]]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]

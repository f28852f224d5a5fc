# Legalization with a report of the cells it moves furthest

proc legalize_with_report {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set before [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      dict set before $inst [$inst getLocation]
    }
  }
  detailed_placement
  set moves {}
  dict for {inst location} $before {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    if {$distance > 0} {
      lappend moves [list $distance [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
  }
  set moves [lsort -real -decreasing -index 0 $moves]
  set far 0
  foreach move $moves {
    if {[lindex $move 0] > 10.0} {
      incr far
    }
  }
  set report [open $path w]
  puts $report "Legalization: [llength $moves] of [dict size $before] cells moved, $far by more than 10 um"
  puts $report [format "%10s  %-50s %-22s %9s %9s" move_um instance master x_um y_um]
  foreach move [lrange $moves 0 39] {
    puts $report [format "%10.2f  %-50s %-22s %9.2f %9.2f" {*}$move]
  }
  close $report
  puts "Legalization: [llength $moves] cells moved, $far by more than 10 um, see $path"
}

# Hand-off SDC of one mode on the hand-off netlist, and its slack against constraints/

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/handoff/common.tcl
set mode $::env(CHECK_MODE)
set sdc_file $::env(CHECK_SDC)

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

# Stands alone
set channel [open $sdc_file]
set text [read $channel]
close $channel
set sourced [regexp -all -line -inline {^\s*source\s.*$} $text]
check {[llength $sourced] == 0 && ![string match */opt/* $text]} \
  "$mode stands alone[expr {[llength $sourced] ? ", but reads [join $sourced {, }]" : ""}]"

# Reads on the hand-off netlist with no message at all, so no query matches nothing
read_corner_liberty slow
read_verilog $out/hpd.v
link_design hpd
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc_file} message]
set messages [sta::redirect_string_end]
if {$read_error} {
  append messages $message
}
set messages [lsearch -all -inline -regexp [split $messages \n] {Warning|Error}]
set unmatched [lsearch -all -inline $messages {* not found*}]
check {[llength $messages] == 0} \
  "$mode reads cleanly on the hand-off netlist[expr {[llength $messages] ? ", but [llength $messages] messages, [llength $unmatched] of them objects not found: [join [lrange $messages 0 2] {; }]" : ""}]"

# Worst slack and endpoints per path group, check and corner, against constraints/
proc read_report {file_name} {
  set rows [dict create]
  set channel [open $file_name]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(.+?)\s+(slow|fast)\s+(setup|hold)\s+(\S+)\s+(\S+)\s+(\d+)$} $line -> group corner check worst total endpoints]} {
      dict set rows "$group $corner $check" [list $worst $endpoints]
    }
  }
  close $channel
  return $rows
}
set reference [read_report $::env(CHECK_REFERENCE)]
set handoff [read_report $::env(CHECK_REPORT)]
check {[dict size $reference] > 0} "$mode reference report has [dict size $reference] rows"
set differences {}
set worst_difference 0.0
dict for {key row} $reference {
  if {![dict exists $handoff $key]} {
    lappend differences "$key missing"
    continue
  }
  lassign $row worst endpoints
  lassign [dict get $handoff $key] handoff_worst handoff_endpoints
  set difference [expr {abs($handoff_worst - $worst)}]
  set worst_difference [expr {max($worst_difference, $difference)}]
  if {$difference > 0.001 || $endpoints != $handoff_endpoints} {
    lappend differences "$key $handoff_worst ns on $handoff_endpoints endpoints against $worst ns on $endpoints"
  }
}
foreach key [dict keys $handoff] {
  if {![dict exists $reference $key]} {
    lappend differences "$key not in constraints/"
  }
}
check {[llength $differences] == 0} [format "%s worst slack and endpoints of %d groups and corners as constraints/, largest difference %.3f ns%s" \
  $mode [dict size $reference] $worst_difference [expr {[llength $differences] ? ", but [join [lrange $differences 0 3] {; }]" : ""}]]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]

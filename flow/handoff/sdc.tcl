# Stand-alone constraints of one mode (HANDOFF_MODE) for chip integration, from constraints/

set handoff_dir [file dirname [file normalize [info script]]]
source $handoff_dir/common.tcl
source $root/flow/corners.tcl
set mode $::env(HANDOFF_MODE)
set common_file constraints/hpd_common.sdc
set mode_file constraints/hpd_$mode.sdc

# Both corners with their parasitics, as the flow stages time them
read_db $from/final.odb
read_spef -corner slow $from/final_slow.spef
read_spef -corner fast $from/final_fast.spef
set ::clock_tree_built 1
read_sdc $root/$common_file
read_sdc $root/$mode_file

# Reference pin of each clock, picked by the same procedure that the constraints call
set references [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set reference "-clock $name"
  if {[lsearch -exact $words -reference_pin] >= 0} {
    append reference " -reference_pin \[get_pins {[get_full_name [lindex $words end]]}\]"
  }
  dict set references $name $reference
  puts "$name: $reference"
}

proc read_lines {file_name} {
  set channel [open $file_name]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

# Text of both files, each without its title line
set text {}
lappend text "# Generated from $common_file and $mode_file by flow/handoff/sdc.tcl (make handoff)"
lappend text "# Estevan-HPD, [dict get {func function shift {scan shift} capture {at-speed capture}} $mode] mode, final layout"
foreach file_name [list $common_file $mode_file] {
  lappend text ""
  set body [lrange [read_lines $root/$file_name] 1 end]
  while {[lindex $body 0] eq ""} {
    set body [lrange $body 1 end]
  }
  foreach line $body {
    if {[regexp {^\s*source\s} $line]} {
      lappend text "# The clock trees are built, so every clock is propagated. Port budgets count from the clock pin"
      lappend text "# of the register nearest each clock's mean arrival at both corners of this layout."
      lappend text "set_propagated_clock \[all_clocks\]"
      continue
    }
    while {[regexp {\{\*\}\[at_mean_arrival (\w+)\]} $line match clock]} {
      if {![dict exists $references $clock]} {
        error "$file_name: no clock $clock in mode $mode"
      }
      set line [string map [list $match [dict get $references $clock]] $line]
    }
    lappend text $line
  }
}

# Nothing of the sign-off procedures may remain
foreach line $text {
  if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}|^\s*source\s|/opt/} $line]} {
    error "left in the hand-off constraints: $line"
  }
}

set channel [open $out/hpd_$mode.sdc w]
puts $channel [join $text \n]
close $channel

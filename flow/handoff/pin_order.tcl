# Pin order table of the final layout, with each pin's domain and function-mode budget

set handoff_dir [file dirname [file normalize [info script]]]
source $handoff_dir/common.tcl
read_corner_liberty slow
read_db $from/final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Domain and budget of each port, from the hand-off function-mode constraints
set domain [dict create]
set budget [dict create]
proc ports_of {line} {
  if {![regexp {\[get_ports (.+)\]\s*$} $line -> pattern]} {
    error "no ports in: $line"
  }
  set names {}
  foreach port [get_ports {*}$pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}
read_sdc $out/hpd_func.sdc
set channel [open $out/hpd_func.sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
    foreach port [ports_of $line] {
      dict set domain $port $clock
      dict set budget $port "clock, period $period"
    }
  } elseif {[regexp {^set_(input|output)_delay -clock (\S+) (.*)-(max|min) (\S+) \[get_ports} $line -> direction clock reference side value]} {
    set from [expr {[string match *-reference_pin* $reference] ? "mean" : "pin"}]
    foreach port [ports_of $line] {
      dict set domain $port $clock
      dict set budget $port $side "$direction $value"
      dict set budget $port from $from
    }
  } elseif {[regexp {^set_max_delay (\S+) -from \[get_ports} $line -> value]} {
    foreach port [ports_of $line] {
      dict set domain $port asynchronous
      dict set budget $port "max delay $value"
    }
  } elseif {[regexp {^set_case_analysis (\S+) } $line -> value]} {
    foreach port [ports_of $line] {
      dict set domain $port static
      dict set budget $port "constant $value"
    }
  }
}
close $channel

proc microns {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# Side, layer and position of each pin
set rows {}
set straps {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] == [$die yMin]} {
        set side south
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] $name $layer [$box yMin] [$box yMax]]
        continue
      }
      if {![dict exists $budget $name]} {
        set text none
      } elseif {[dict exists $budget $name max]} {
        set text "[dict get $budget $name max] max, [lindex [dict get $budget $name min] 1] min"
        if {[dict get $budget $name from] eq "pin"} {
          append text ", from the clock pin"
        }
      } else {
        set text [dict get $budget $name]
      }
      set clock [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
      lappend rows [list $side $position $name $direction $layer $clock $text]
    }
  }
}

set channel [open $out/hpd_pin_order.txt w]
puts $channel "# Generated from the final database and hpd_func.sdc by flow/handoff/pin_order.tcl (make handoff)"
puts $channel ""
puts $channel "Estevan-HPD pins, die [microns [$die dx]] x [microns [$die dy]] um"
puts $channel ""
puts $channel "South and north pins run west to east, west and east pins south to north. The position is"
puts $channel "the pin centre along its edge, from the south-west corner. Budgets are the function-mode"
puts $channel "input and output delays in ns, counted from the mean clock arrival at the registers unless"
puts $channel "they say otherwise."
puts $channel ""
set format "%-5s %9s  %-18s %-7s %-10s %-13s %s"
puts $channel [format $format side position pin dir layer domain budget]
foreach side {south east north west} {
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side position name direction layer clock text
    puts $channel [format $format $side [microns $position] $name $direction $layer $clock $text]
  }
}
puts $channel ""
puts $channel "Supply straps, full height of the core"
puts $channel ""
set format "%-4s %-9s %9s %9s %9s"
puts $channel [format $format net layer x y_from y_to]
foreach strap [lsort -integer -index 0 $straps] {
  lassign $strap x name layer y_from y_to
  puts $channel [format $format $name $layer [microns $x] [microns $y_from] [microns $y_to]]
}
close $channel

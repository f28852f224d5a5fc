# Hand-off LEF read back with the kit's technology LEF, against the final DEF

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/handoff/common.tcl
set lef_file $out/hpd.lef
if {[info exists ::env(CHECK_LEF)]} {
  set lef_file $::env(CHECK_LEF)
}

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

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_lef $lef_file
read_def $from/final.def
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set abstract [$db findMaster hpd]
if {$abstract eq "NULL"} {
  puts "FAIL no macro hpd in $lef_file"
  exit 1
}

# Size
set die [$block getDieArea]
check {[$die xMin] == 0 && [$die yMin] == 0 && [$abstract getWidth] == [$die dx] && [$abstract getHeight] == [$die dy]} \
  "size [$abstract getWidth] x [$abstract getHeight] against the die [$die dx] x [$die dy] (database units)"
check {[$abstract getType] eq "BLOCK"} "class [$abstract getType]"

# Pins: name, direction, use and every shape with its layer
proc shapes {boxes} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}
set layout [dict create]
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  dict set layout [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [shapes $boxes]]
}
set view [dict create]
foreach mterm [$abstract getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  dict set view [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [shapes $boxes]]
}
set missing {}
set extra {}
set directions {}
set moved {}
dict for {name pin} $layout {
  if {![dict exists $view $name]} {
    lappend missing $name
    continue
  }
  lassign $pin io signal boxes
  lassign [dict get $view $name] view_io view_signal view_boxes
  if {$io ne $view_io || $signal ne $view_signal} {
    lappend directions "$name $view_io $view_signal"
  }
  if {$boxes ne $view_boxes} {
    lappend moved "$name [lindex $view_boxes 0 0]"
  }
}
foreach name [dict keys $view] {
  if {![dict exists $layout $name]} {
    lappend extra $name
  }
}
check {[llength $missing] == 0 && [llength $extra] == 0} \
  "pins: [dict size $view] in the LEF, [dict size $layout] in the DEF[expr {[llength $missing] ? ", missing [lrange $missing 0 4]" : ""}][expr {[llength $extra] ? ", extra [lrange $extra 0 4]" : ""}]"
check {[llength $directions] == 0} "pin directions and uses as in the DEF[expr {[llength $directions] ? ", except [lrange $directions 0 4]" : ""}]"
check {[llength $moved] == 0} "pin shapes and layers as in the DEF[expr {[llength $moved] ? ", except [llength $moved]: [lrange $moved 0 4]" : ""}]"

# Layers of the pins
set layers [dict create]
dict for {name pin} $view {
  foreach box [lindex $pin 2] {
    dict set layers [lindex $pin 1] [lindex $box 0] 1
  }
}
check {[lsort [dict keys [dict get $layers SIGNAL]]] eq {Metal3 Metal4}} "signal pins on [lsort [dict keys [dict get $layers SIGNAL]]]"
foreach use {POWER GROUND} {
  set on [expr {[dict exists $layers $use] ? [lsort [dict keys [dict get $layers $use]]] : "nothing"}]
  check {$on eq "TopMetal1"} "[string tolower $use] pin on $on"
}

# Obstructions: each of Metal1 to Metal5 and TopMetal1 covered except within its spacing of a pin,
# no pin covered, and nothing on TopMetal2 or any other layer
set obstructed [dict create]
foreach box [$abstract getObstructions] {
  dict lappend obstructed [[$box getTechLayer] getName] $box
}
set layer_names {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
check {[lsort [dict keys $obstructed]] eq [lsort $layer_names]} "obstructions on [lsort [dict keys $obstructed]]"
proc union {boxes} {
  set result [odb::newSetFromRect 0 0 0 0]
  foreach box $boxes {
    set result [odb::orSet $result [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  return $result
}
proc area {set} {
  set total 0
  foreach rect [odb::getRectangles $set] {
    incr total [expr {wide([$rect dx]) * [$rect dy]}]
  }
  return $total
}
set outline [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach layer_name $layer_names {
  if {![dict exists $obstructed $layer_name]} {
    continue
  }
  set layer [$tech findLayer $layer_name]
  set cover [union [dict get $obstructed $layer_name]]
  set pins {}
  foreach mterm [$abstract getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend pins $box
        }
      }
    }
  }
  set pin_set [union $pins]
  set clearance [odb::bloatSet $pin_set [$layer getSpacing]]
  set over_pins [area [odb::andSet $cover $pin_set]]
  set outside [area [odb::subtractSet $cover $outline]]
  set open [area [odb::subtractSet [odb::subtractSet $outline $cover] $clearance]]
  check {$over_pins == 0 && $outside == 0 && $open == 0} \
    "$layer_name obstruction around [llength $pins] pins: [format %.1f [expr {$open / 1e6}]] um2 open away from pins, [format %.1f [expr {$over_pins / 1e6}]] um2 over pins, [format %.1f [expr {$outside / 1e6}]] um2 outside the die"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]

# Procedures shared by the ECO stages on a routed database (flow/func_eco.tcl, flow/clock_power_eco.tcl).
# Fill cells that a placement takes out are collected in ::removed_fill.

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# A place for INST at the fill cells nearest (X, Y): a run of abutting fill cells in one row that is
# at least as wide, which are removed. What is left of the run is filled again after routing.
proc place_in_fill {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set fillers {}
  foreach other [$block getInsts] {
    if {[string match sg13g2_fill_* [[$other getMaster] getName]]} {
      lappend fillers [list [distance $other $x $y] $other]
    }
  }
  set row_fill [dict create]
  foreach entry $fillers {
    set filler [lindex $entry 1]
    lassign [$filler getLocation] fx fy
    dict set row_fill $fy,$fx $filler
  }
  foreach entry [lsort -integer -index 0 $fillers] {
    set first [lindex $entry 1]
    lassign [$first getLocation] fx fy
    set run [list $first]
    set span [[$first getMaster] getWidth]
    while {$span < $width && [dict exists $row_fill $fy,[expr {$fx + $span}]]} {
      set next [dict get $row_fill $fy,[expr {$fx + $span}]]
      lappend run $next
      incr span [[$next getMaster] getWidth]
    }
    if {$span < $width} {
      continue
    }
    set orient [$first getOrient]
    foreach filler $run {
      lappend ::removed_fill [$filler getName]
      odb::dbInst_destroy $filler
    }
    $inst setOrient $orient
    $inst setLocation $fx $fy
    $inst setPlacementStatus PLACED
    return
  }
  error "eco: no fill wide enough for [$inst getName]"
}

# Net, instance and pin of each gate pin that a check_antennas report names
proc antenna_pins {report} {
  set pins {}
  set net ""
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net $name
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin]} {
      lappend pins $net $inst_name $pin
    }
  }
  close $channel
  return $pins
}

# Antennas of the rerouted nets: a diode PREFIX_N into fill beside each gate pin that check_antennas
# names, and that net routed again, in up to three rounds. Rerouted nets join the dict TOUCHED_VAR;
# returns the diodes added.
proc repair_eco_antennas {antenna_report drc_report prefix touched_var tag} {
  upvar 1 $touched_var touched
  set block [ord::get_db_block]
  set diodes 0
  for {set round 1} {[check_antennas -report_file $antenna_report] && $round <= 3} {incr round} {
    global_route -start_incremental
    set rerouted [dict create]
    foreach {net_name inst_name pin} [antenna_pins $antenna_report] {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
      }
      set gate [$block findInst $inst_name]
      if {$gate eq "NULL"} {
        set gate [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$net eq "NULL" || $gate eq "NULL"} {
        error "$tag: antenna report names $net_name and $inst_name, which are not in the database"
      }
      set name ${prefix}[incr diodes]
      if {[$block findInst $name] ne "NULL"} {
        error "$tag: $name exists already"
      }
      set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::antenna_cell] $name]
      [$diode findITerm A] connect $net
      place_in_fill $diode {*}[$gate getLocation]
      dict set rerouted $net_name $net
    }
    global_connect
    dict for {name net} $rerouted {
      dict set touched $name $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "$tag: antenna round $round, diodes on [dict keys $rerouted]"
    global_route -end_incremental -allow_congestion
    detailed_route \
      -output_drc $drc_report \
      -or_seed 1 \
      -verbose 1
  }
  return $diodes
}

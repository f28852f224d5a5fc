# Antenna diodes at the SRAMs, on the routed database of the third ECO round (ANTENNA_FROM), written as
# ANTENNA_TO with its DEF, netlist and parasitics, for a fourth ECO round (flow/eco.tcl in func mode)
# that repairs the setup that the rerouting cost.
#
# OpenROAD's abstract of an SRAM holds no antenna values for the macro's own wire and gates, so a net
# into or out of an SRAM can break the kit's rule in the GDS while check_antennas passes. The stage
# puts an sg13g2_antennanp into fill beside each SRAM input, tied or driven, and beside each cell
# input that an SRAM output drives, then routes those nets again. A diode protects the gate from the
# metal that joins it on, so it stands in the nearest fill, where the route to the pin is shortest.
# Tied inputs get one too: their tie cells stand up to 99 um from the pin (median 22 um, run 21's
# placement), so a tie cell is not always beside its pin.

set flow_dir [file dirname [file normalize [info script]]]
set constraints_dir [file normalize $flow_dir/../constraints]
set build $::env(FLOW_BUILD)
set from $::env(ANTENNA_FROM)
set to $::env(ANTENNA_TO)
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
source $flow_dir/slack_report.tcl
source $flow_dir/eco_procs.tcl

read_db $build/$from.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $constraints_dir/hpd_common.sdc
read_sdc $constraints_dir/hpd_func.sdc
set_routing_layers -signal $signal_layers -clock $signal_layers
read_spef -corner slow $build/${from}_slow.spef
read_spef -corner fast $build/${from}_fast.spef
write_slack_report $build/reports/sram_antennas_before.rpt \
  "Routed timing before the SRAM antenna diodes, mode func, extracted parasitics, 5% derates" \
  [llength [$block getInsts]]

proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

# Diode places: a net and the point that its diode goes beside, for each SRAM input and each cell
# input that an SRAM output drives, in name order
set places {}
set tied_places {}
foreach sram [lsort -command by_name [$block getInsts]] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  foreach iterm [lsort -command by_name [$sram getITerms]] {
    set net [signal_net $iterm]
    if {$net eq "NULL"} {
      continue
    }
    set pin [$sram getName]/[[$iterm getMTerm] getName]
    switch [[$iterm getMTerm] getIoType] {
      INPUT {
        set tied 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            set tied 1
          }
        }
        if {$tied} {
          lappend tied_places $net {*}[iterm_center $iterm] $pin
        } else {
          lappend places $net {*}[iterm_center $iterm] $pin
        }
      }
      OUTPUT {
        foreach other [lsort -command by_name [$net getITerms]] {
          if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
            lappend places $net {*}[iterm_center $other] [[$other getInst] getName]/[[$other getMTerm] getName]
          }
        }
      }
    }
  }
}
set driven [expr {[llength $places] / 4}]
set tied_inputs [expr {[llength $tied_places] / 4}]
puts "sram_antennas: $driven diode places on driven nets, $tied_inputs on tied inputs"
# The nets that cells drive take the nearest fill first, the tied inputs what is left
set places [concat $places $tied_places]

# Fill by row, for a place beside each point: the nearest run of abutting fill cells in one row that is
# as wide as the diode. The cells of the run come out, and what is left is filled again after routing.
set fill_at [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lassign [$inst getLocation] fx fy
    dict set fill_at $fy $fx $inst
  }
}
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_width [$diode_master getWidth]
proc fill_beside {x y} {
  global fill_at diode_width
  set best {}
  set best_distance inf
  set rows {}
  foreach row [dict keys $fill_at] {
    lappend rows [list [expr {abs($row - $y)}] $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry row_distance row
    if {$row_distance >= $best_distance} {
      break
    }
    set row_fill [dict get $fill_at $row]
    dict for {fx filler} $row_fill {
      set d [expr {abs($fx - $x) + $row_distance}]
      if {$d >= $best_distance} {
        continue
      }
      set run [list $filler]
      set span [[$filler getMaster] getWidth]
      while {$span < $diode_width && [dict exists $row_fill [expr {$fx + $span}]]} {
        set next [dict get $row_fill [expr {$fx + $span}]]
        lappend run $next
        incr span [[$next getMaster] getWidth]
      }
      if {$span >= $diode_width} {
        set best [list $fx $row $run]
        set best_distance $d
      }
    }
  }
  if {$best eq {}} {
    error "sram_antennas: no fill wide enough beside ($x, $y)"
  }
  return $best
}

# The incremental global route is opened before the first edit, as in the other ECO stages
global_route -start_incremental
set touched [dict create]
set diodes 0
set farthest 0
set farthest_driven 0
set removed_fill {}
set placed [open $build/reports/sram_antennas_diodes.txt w]
puts $placed "# diode net pin distance_um (Manhattan, from the diode's origin to the pin's centre)"
foreach {net x y pin} $places {
  lassign [fill_beside $x $y] fx fy run
  set name sram_antenna_[incr diodes]
  if {[$block findInst $name] ne "NULL"} {
    error "sram_antennas: $name exists already"
  }
  set orient [[lindex $run 0] getOrient]
  foreach filler $run {
    lappend removed_fill [$filler getName]
    dict unset fill_at $fy [lindex [$filler getLocation] 0]
    odb::dbInst_destroy $filler
  }
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  $diode setOrient $orient
  $diode setLocation $fx $fy
  $diode setPlacementStatus PLACED
  set d [expr {(abs($fx - $x) + abs($fy - $y)) / double($dbu)}]
  set farthest [expr {max($farthest, $d)}]
  if {$diodes <= $driven} {
    set farthest_driven [expr {max($farthest_driven, $d)}]
  }
  puts $placed [format "%s %s %s %.2f" $name [$net getName] $pin $d]
  dict set touched [$net getName] $net
}
close $placed
global_connect
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/sram_antennas_congestion.rpt
detailed_route \
  -output_drc $build/reports/sram_antennas_drc.rpt \
  -or_seed 1 \
  -verbose 1

# Antennas that check_antennas still sees, in up to three rounds of diodes into fill
set fixes [repair_eco_antennas $build/reports/sram_antennas_antennas.rpt $build/reports/sram_antennas_drc.rpt \
  sram_antenna_fix_ touched sram_antennas]

filler_placement $fill_cells
global_connect
check_placement -verbose

set changes [open $build/reports/sram_antennas.rpt w]
puts $changes "SRAM antenna diodes on $from"
puts $changes "diodes beside SRAM inputs and beside cell inputs that SRAM outputs drive: $diodes"
puts $changes "  on nets that a cell or an SRAM drives: $driven, farthest from its pin [format %.2f $farthest_driven] um"
puts $changes "  on SRAM inputs tied off: $tied_inputs, farthest of all diodes from its pin [format %.2f $farthest] um"
puts $changes "diodes added where check_antennas still reported a net: $fixes"
puts $changes "nets rerouted: [dict size $touched]"
close $changes
puts [exec cat $build/reports/sram_antennas.rpt]

write_db $build/$to.odb
write_def $build/$to.def
write_verilog -remove_cells $fill_cells $build/$to.v

write_corner_spefs $build/$to
read_spef -corner slow $build/${to}_slow.spef
read_spef -corner fast $build/${to}_fast.spef
write_slack_report $build/reports/sram_antennas_after.rpt \
  "Routed timing after the SRAM antenna diodes, mode func, extracted parasitics, 5% derates" \
  [llength [$block getInsts]]

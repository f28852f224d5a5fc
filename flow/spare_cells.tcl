# Spare-cell groups in the fill space of release 1.2's routed database: the base layers of release
# 1.3 (doc/plan.rst, Spare cells). No cell of release 1.2 moves, changes size or is removed. The
# groups' tie nets are routed incrementally, and the nets that the detailed router moves around them
# are counted against release 1.2's DEF by scripts/def_net_changes.py.
# SPARE_FROM is release 1.2's folder and SPARE_BUILD the stage's.

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(SPARE_BUILD)
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco_procs.tcl
file mkdir $out/reports

# Group
# Two registers a group, since release 1.1's patch took 15 cells, two of them registers. Every
# domain's registers are sg13g2_sdfrbpq_1.
set spare_group {
  flop1 sg13g2_sdfrbpq_1
  flop2 sg13g2_sdfrbpq_1
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  and2 sg13g2_and2_1
  or2 sg13g2_or2_1
  inv sg13g2_inv_1
  mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1
  buf sg13g2_buf_2
  delay sg13g2_dlygate4sd3_1
  tie_hi sg13g2_tiehi
  tie_lo sg13g2_tielo
}
# Inputs that the tie-high cell holds, so that the registers stay out of reset; the rest tie low
set spare_high_pins {RESET_B}

# Grid
set spare_columns 10
set spare_rows 7

read_db $::env(SPARE_FROM)/final.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# Fill cells by row, for the nearest run of free sites
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lassign [$inst getLocation] x y
    dict lappend fill_by_row $y [list $x $inst]
  }
}
dict for {y fillers} $fill_by_row {
  dict set fill_by_row $y [lsort -integer -index 0 $fillers]
}

# Place INST at the run of abutting fill cells nearest (X, Y) that is wide enough; the run's fill
# cells are removed and the rest of the space is filled again at the end
proc run_width {fillers first width} {
  lassign [lindex $fillers $first] start
  set span 0
  for {set last $first} {$last < [llength $fillers]} {incr last} {
    lassign [lindex $fillers $last] fx filler
    if {$fx != $start + $span} {
      return ""
    }
    incr span [[$filler getMaster] getWidth]
    if {$span >= $width} {
      return $last
    }
  }
  return ""
}
proc place_near {inst x y} {
  global fill_by_row
  set width [[$inst getMaster] getWidth]
  set rows [lsort -integer -index 0 [lmap row [dict keys $fill_by_row] {list [expr {abs($row - $y)}] $row}]]
  set best ""
  set best_distance ""
  foreach entry $rows {
    lassign $entry row_distance row
    if {$best_distance ne "" && $row_distance >= $best_distance} {
      break
    }
    set fillers [dict get $fill_by_row $row]
    set middle [lsearch -sorted -integer -index 0 -bisect $fillers $x]
    foreach step {1 -1} {
      set first [expr {$step == 1 ? max($middle, 0) : $middle - 1}]
      for {} {$first >= 0 && $first < [llength $fillers]} {incr first $step} {
        set distance [expr {$row_distance + abs([lindex $fillers $first 0] - $x)}]
        if {$best_distance ne "" && $distance >= $best_distance} {
          break
        }
        set last [run_width $fillers $first $width]
        if {$last ne ""} {
          set best [list $row $first $last]
          set best_distance $distance
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "spare_cells: no fill wide enough for [$inst getName]"
  }
  lassign $best row first last
  set fillers [dict get $fill_by_row $row]
  set first_filler [lindex $fillers $first 1]
  set fx [lindex $fillers $first 0]
  set orient [$first_filler getOrient]
  foreach entry [lrange $fillers $first $last] {
    odb::dbInst_destroy [lindex $entry 1]
  }
  dict set fill_by_row $row [lreplace $fillers $first $last]
  $inst setOrient $orient
  $inst setLocation $fx $row
  $inst setPlacementStatus PLACED
}

# Grid points: the middle of each of the grid's cells over the core. A point inside a macro's
# keep-out moves to the macro's pin edge, one keep-out outside it, so that the logic at every
# SRAM's pins has a group.
set core [$block getCoreArea]
set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
set halo_x [expr {round($macro_halo_x * 1000)}]
set halo_y [expr {round($macro_halo_y * 1000)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set points {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    foreach macro $macros {
      set box [$macro getBBox]
      if {$x >= [$box xMin] - $halo_x && $x <= [$box xMax] + $halo_x
          && $y >= [$box yMin] - $halo_y && $y <= [$box yMax] + $halo_y} {
        # Pins face the logic: the bottom edge in R0, the top edge when mirrored (MX)
        if {[$macro getOrient] eq "R0"} {
          set y [expr {[$box yMin] - $halo_y}]
        } else {
          set y [expr {[$box yMax] + $halo_y}]
        }
      }
    }
    lappend points [list $column $row $x $y]
  }
}

# Groups
set tie_nets {}
foreach point $points {
  lassign $point column row x y
  set prefix spare_${column}_${row}
  set cells [dict create]
  foreach {kind master_name} $spare_group {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare_cells: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    place_near $inst $x $y
    dict set cells $kind $inst
  }
  # Tie nets are named apart from the tie cells: a net and a cell of one name make the SPEF's names
  # ambiguous, and the timing tool then reads the net's nodes as pins of the cell
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  [[dict get $cells tie_lo] findITerm L_LO] connect $low
  [[dict get $cells tie_hi] findITerm L_HI] connect $high
  dict for {kind inst} $cells {
    if {$kind in {tie_hi tie_lo}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {[[$iterm getMTerm] getName] in $spare_high_pins} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
    }
  }
  lappend tie_nets [$low getName] [$high getName]
}
global_connect

# Release 1.2's cells where they were
set changed {}
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $entry} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "spare_cells: release 1.2 cells changed: [lrange $changed 0 9]"
}

set listing [open $out/spare_nets.txt w]
puts $listing [join [lsort $tie_nets] \n]
close $listing
set listing [open $out/reports/spare_points.rpt w]
puts $listing "Spare groups: $spare_columns by $spare_rows grid points, pitch [format %.1f [expr {$pitch_x / 1000}]] by [format %.1f [expr {$pitch_y / 1000}]] um"
foreach point $points {
  lassign $point column row x y
  puts $listing [format "spare_%d_%d %10.2f %10.2f" $column $row [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $listing

# Routing of the tie nets
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/spare_congestion.rpt
detailed_route \
  -output_drc $out/reports/spare_drc.rpt \
  -or_seed 1 \
  -verbose 1
set channel [open $out/reports/spare_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$violations > 0} {
  error "spare_cells: $violations routing violations"
}
set antennas [check_antennas -report_file $out/reports/spare_antennas.rpt]
if {$antennas > 0} {
  error "spare_cells: $antennas antenna violations on the tie nets"
}

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
write_corner_spefs $out/final

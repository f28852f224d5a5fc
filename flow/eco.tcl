# ECO round on a routed database: timing repair at extracted parasitics, then routing of the touched nets

set flow_dir [file dirname [file normalize [info script]]]
set constraints_dir [file normalize $flow_dir/../constraints]
set build $::env(FLOW_BUILD)
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
source $flow_dir/slack_report.tcl

# Rounds run from ECO_FROM to ECO_TO, each a database with its parasitics at both corners
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
read_db $build/$eco_from.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $constraints_dir/hpd_common.sdc
# A round repairs in func mode, or hold only in shift mode with func's crossing bounds kept.
# The round that writes the final database is the shift round unless ECO_MODE says otherwise.
set eco_mode [expr {$eco_to eq "final" ? "shift" : "func"}]
if {[info exists ::env(ECO_MODE)]} {
  set eco_mode $::env(ECO_MODE)
}
if {$eco_mode ni {func shift}} {
  error "ECO_MODE $eco_mode is neither func nor shift"
}
read_sdc $constraints_dir/hpd_$eco_mode.sdc
if {$eco_mode eq "shift"} {
  source $flow_dir/crossing_bounds.tcl
}
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers -clock $signal_layers
read_spef -corner slow $build/${eco_from}_slow.spef
read_spef -corner fast $build/${eco_from}_fast.spef
write_slack_report $build/reports/${eco_to}_before.rpt \
  "Routed timing before the ECO, mode $eco_mode, extracted parasitics, 5% derates" \
  [llength [$block getInsts]]

# Cells and connections before the ECO
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair
# Fill comes out so that new and resized cells can be legalized, and goes back after routing.
# The incremental global route has to be open before the first edit, or the resizer's
# callbacks reach a router that holds no routes and crash (signal 11 in addDirtyNet).
# Long crossings between the bands were timed 0.9 ns better at global route than extracted,
# on buf_1 drivers of 0.3 pF. Buffering here stops on routes that no longer match the global
# ones (RSZ-0074), so this round only sizes and swaps. The setup margin of 0.1 ns covers the
# drift of rerouting: on the first routed run a repair to -0.028 ns came out at -0.184 ns. Run 06
# repaired to +0.100 ns and read -0.291 ns after rerouting 419 nets, so a second round follows.
remove_fillers
global_route -start_incremental
# The shift round repairs hold only, at the hold stage's margin: the func round's sizing on the
# crossings took shift hold at fast to -0.029 ns (run 10, u_regport.xfer_addr to u_sys_regs).
if {$eco_mode eq "func"} {
  repair_design -cap_margin 15 -slew_margin 10
  repair_timing -setup -skip_last_gasp -sequence "sizeup,swap" -setup_margin 0.1
  repair_timing -hold -hold_margin $hold_margin
} else {
  repair_timing -hold -hold_margin [expr {2 * $hold_margin}]
}

# Only new and resized cells move in legalization
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend moved $inst
  } elseif {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO cells new, resized or moved: [llength $moved]"

# Nets of the changed cells, and nets whose pins changed, lose their wires and are routed again
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL" && [lindex [dict get $before $name] 0] ni $fill_cells} {
    puts "ECO removed $name"
  }
}
puts "ECO nets rerouted: [dict size $touched]"
set net_list [open $build/reports/${eco_to}_nets.txt w]
puts $net_list [join [lsort [dict keys $touched]] \n]
close $net_list

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The incremental router counts the routed design's congestion as its own and stops (GRT-0116),
# so the few rerouted nets may pass over it and detailed routing settles them.
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/${eco_to}_congestion.rpt
detailed_route \
  -output_drc $build/reports/${eco_to}_drc.rpt \
  -or_seed 1 \
  -verbose 1

# Antennas of the rerouted nets, in rounds of diodes and routing as in the routing stage. Each
# round opens an incremental global route of its own, so that the nets that get a diode are routed
# from guides of their own: detailed routing straight after repair_antennas stopped on the stale
# guides of the ECO's route (DRT-0352, run 04).
# A round that stops is reported, and sign-off's antenna and routing checks judge what it left.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  set stopped [catch {
    global_route -start_incremental
    repair_antennas $antenna_cell -ratio_margin 30
    detailed_placement
    global_route -end_incremental -allow_congestion
    detailed_route \
      -output_drc $build/reports/${eco_to}_drc.rpt \
      -or_seed 1 \
      -verbose 1
  } message]
  if {$stopped} {
    puts "ECO antenna round $round stopped: $message"
    break
  }
}
check_antennas -report_file $build/reports/${eco_to}_antennas.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/$eco_to.odb
write_def $build/$eco_to.def
write_verilog -remove_cells $fill_cells $build/$eco_to.v

# Parasitics for the next round and the own clock report
write_corner_spefs $build/$eco_to
read_spef -corner slow $build/${eco_to}_slow.spef
read_spef -corner fast $build/${eco_to}_fast.spef
write_slack_report $build/reports/${eco_to}_after.rpt \
  "Routed timing after the ECO, mode $eco_mode, extracted parasitics, 5% derates" \
  [llength [$block getInsts]]

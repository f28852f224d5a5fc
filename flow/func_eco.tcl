# Functional ECO: a patch list (ECO_PATCH) on a release's routed database in FLOW_BUILD, release 1.0's
# unless ECO_START names another

set flow_dir [file dirname [file normalize [info script]]]
set constraints_dir [file normalize $flow_dir/../constraints]
set build $::env(FLOW_BUILD)
set eco_build $::env(ECO_BUILD)
set patch_file $::env(ECO_PATCH)
set start_name [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "release 1.0"}]
# Antenna diodes of a later ECO take a prefix of their own, since release 1.1's are named eco_antenna_*
set antenna_prefix [expr {[info exists ::env(ECO_ANTENNA_PREFIX)] ? $::env(ECO_ANTENNA_PREFIX) : "eco_antenna_"}]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
source $flow_dir/slack_report.tcl
source $flow_dir/eco_procs.tcl
file mkdir $eco_build/reports

read_db $build/final.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $constraints_dir/hpd_common.sdc
read_sdc $constraints_dir/hpd_func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers -clock $signal_layers
# A patch can be judged for its logic alone (ECO_LOGIC_ONLY), without parasitics, placement or routing
set logic_only [info exists ::env(ECO_LOGIC_ONLY)]
if {!$logic_only} {
  read_spef -corner slow $build/final_slow.spef
  read_spef -corner fast $build/final_fast.spef
  write_slack_report $eco_build/reports/func_eco_before.rpt \
    "Routed timing of [string totitle $start_name 0 0], mode func, extracted parasitics, 5% derates" \
    [llength [$block getInsts]]
}

# Cells, pins and wires before the patch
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

# Patch procedures
set db [ord::get_db]
set patch_cells {}
set patch_nets {}
set patch_targets [dict create]
set patch_removed {}

# The database keeps bus brackets in names escaped. A name may come escaped already (a new register
# of a bus, created under its database name).
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "func_eco: no instance $name"
  }
  return $inst
}
proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "func_eco: no master $name"
  }
  return $master
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "func_eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A source is {register NAME} (its Q net), {cell NAME} (a patch cell's output), {gate NAME} (the
# output of a gate of the start database) or {net NAME}
proc source_net {source} {
  lassign $source kind name
  switch $kind {
    register { return [pin_net [find_inst $name] Q] }
    cell { return [output_net $name] }
    gate {
      set inst [find_inst $name]
      return [pin_net $inst [output_pin $inst]]
    }
    net {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        error "func_eco: no net $name"
      }
      return $net
    }
    default { error "func_eco: unknown source $source" }
  }
}
proc output_net {name} {
  set block [ord::get_db_block]
  if {[string match eco_* $name]} {
    set name ${name}_out
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    lappend ::patch_nets $net
  }
  return $net
}
proc new_inst {name master_name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "func_eco: $name exists already"
  }
  set inst [odb::dbInst_create $block [find_master $master_name] $name]
  lappend ::patch_cells $inst
  return $inst
}
proc connect_pins {inst pins} {
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "func_eco: [[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect [source_net $source]
  }
}
proc output_pin {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "func_eco: [$inst getName] has no output"
}

proc patch_cell {name master pins} {
  set inst [new_inst $name $master]
  connect_pins $inst $pins
  [$inst findITerm [output_pin $inst]] connect [output_net $name]
}

# A new register: scan flop with the functional pins given, reset as REFERENCE's, and clock, scan
# enable and scan input taken over from the nearest flop of its domain, which then shifts from it
proc patch_register {name master pins reference} {
  set inst [new_inst $name $master]
  connect_pins $inst $pins
  $inst setPlacementStatus NONE
  set q_net [[ord::get_db_block] findNet [string map {"$_DFFE_PN0P_" "" "$_DFF_PN0_" ""} $name]]
  if {$q_net eq "NULL"} {
    set q_net [output_net [string map {"$_DFFE_PN0P_" "" "$_DFF_PN0_" ""} $name]]
  }
  [$inst findITerm Q] connect $q_net
  dict set ::patch_registers $name $reference
}

# A new gate whose pins may take the source {old}, the net OLD; returns its output net
proc old_source_gate {name master pins old} {
  set inst [new_inst $name $master]
  set resolved {}
  foreach {pin source} $pins {
    if {$source eq "old"} {
      [$inst findITerm $pin] connect $old
    } else {
      lappend resolved $pin $source
    }
  }
  connect_pins $inst $resolved
  set out [output_net $name]
  [$inst findITerm [output_pin $inst]] connect $out
  return $out
}

# A gate in front of PIN of the start database's gate GATE, whose net must be EXPECTED's output; that
# net becomes the source {old}
proc patch_gate_input {gate pin expected name master pins} {
  set inst [find_inst $gate]
  set old [pin_net $inst $pin]
  if {$old ne [source_net $expected]} {
    error "func_eco: $gate/$pin is on [$old getName], not on $expected"
  }
  set out [old_source_gate $name $master $pins $old]
  [$inst findITerm $pin] disconnect
  [$inst findITerm $pin] connect $out
  puts "func_eco: $gate/$pin moved from [$old getName] to $name"
}

# A gate that takes over every load of the start database's gate GATE, whose output becomes the source {old}
proc patch_gate_loads {gate name master pins} {
  set old [source_net [list gate $gate]]
  set loads {}
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set out [old_source_gate $name $master $pins $old]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
    puts "func_eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$old getName] to $name"
  }
}

# A gate in front of a load mux input of REGISTER's D; the pin's old net becomes the source {old}
proc patch_mux_input {register mux_pin expected name master pins} {
  set d_net [pin_net [find_inst $register] D]
  set mux [net_driver $d_net]
  if {$mux eq "" || ![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
    error "func_eco: $register/D is not driven by a mux"
  }
  set old [pin_net $mux $mux_pin]

  # The old input must come from EXPECTED's Q, through buffers at most. The gate takes that Q
  # itself, and buffers left with no load are removed.
  set expected_inst [find_inst $expected]
  set net $old
  set buffers {}
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "func_eco: [$mux getName]/$mux_pin has no driver"
    }
    if {$driver eq $expected_inst} {
      break
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      error "func_eco: [$mux getName]/$mux_pin is not driven by $expected"
    }
    lappend buffers $driver
    set net [pin_net $driver A]
  }
  set mux_net $old
  set old $net

  set out [old_source_gate $name $master $pins $old]
  [$mux findITerm $mux_pin] disconnect
  [$mux findITerm $mux_pin] connect $out
  puts "func_eco: [$mux getName]/$mux_pin moved from [$mux_net getName] to $name, which takes [$old getName]"
  foreach buffer $buffers {
    set buffer_out [pin_net $buffer X]
    if {[sink_count $buffer_out] > 0} {
      break
    }
    puts "func_eco: removed [$buffer getName] ([[$buffer getMaster] getName]), which drove only [$mux getName]/$mux_pin"
    lappend ::patch_removed [$buffer getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_out
  }
}

# Root net of a buffer tree, with the number of inverters on the way modulo 2
proc clock_root {net} {
  set inverted 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return [list [$net getName] $inverted]
    }
    set net [pin_net $driver A]
  }
}
# The net on PIN of the flop nearest (X, Y) whose net has REFERENCE's root and room for one more sink
proc nearest_net {reference pin x y} {
  set root [clock_root [pin_net $reference $pin]]
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $::patch_cells || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set net [pin_net $inst $pin]
    if {[sink_count $net] >= 8 || [clock_root $net] ne $root} {
      continue
    }
    set d [distance $inst $x $y]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "func_eco: no net of $root on $pin has room for one more sink"
  }
  return $best
}
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
# Where a cell goes: the mean place of the placed drivers of its inputs and loads of its output,
# so that a wide net's far loads do not pull it away
proc target_of {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      if {[$iterm isInputSignal] ? ![$other isOutputSignal] : ![$other isInputSignal]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Patch
# The incremental global route has to be open before the first edit, as in the ECO rounds, so that
# it routes the nets that the patch changes.
global_route -start_incremental
set patch_registers [dict create]
set removed_fill {}
source $patch_file

# Scan chains: the first flop of each chain and each chain's length. A flop shifts from the flop whose
# Q reaches its SCD through buffers or delay cells at most, or from a port. A spare flop, whose SCD is
# tied, is on no chain.
proc scan_chains {} {
  set previous [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_in [$inst findITerm SCD]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [$scan_in getNet] eq "NULL"} {
      continue
    }
    set net [$scan_in getNet]
    while 1 {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_sdf* $master] || [string match sg13g2_tie* $master]} {
        break
      }
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        error "func_eco: [$inst getName] shifts from [$driver getName] ($master)"
      }
      set net [pin_net $driver A]
    }
    if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      continue
    }
    dict set previous $inst $driver
  }
  set head [dict create]
  set length [dict create]
  dict for {inst driver} $previous {
    if {[dict exists $head $inst]} {
      continue
    }
    set path [list $inst]
    while {$driver ne "" && ![dict exists $head $driver]} {
      lappend path $driver
      set driver [dict get $previous $driver]
    }
    set first [expr {$driver eq "" ? [lindex $path end] : [dict get $head $driver]}]
    foreach flop $path {
      dict set head $flop $first
      dict incr length $first
    }
  }
  return [list $head $length]
}

# Each new register joins the nearest flop of its domain on a leaf with room for one more sink, among
# the domain's shortest chains, so that the domain's chains stay within one flop of each other
dict for {name reference} $patch_registers {
  set inst [find_inst $name]
  set reference_inst [find_inst $reference]
  set root [clock_root [pin_net $reference_inst CLK]]
  lassign [$reference_inst getLocation] rx ry
  lassign [scan_chains] chain_head chain_length
  set shortest ""
  dict for {flop first} $chain_head {
    if {[clock_root [pin_net $flop CLK]] eq $root} {
      set flops [dict get $chain_length $first]
      if {$shortest eq "" || $flops < $shortest} {
        set shortest $flops
      }
    }
  }
  set best ""
  foreach other [$block getInsts] {
    if {$other in $patch_cells || ![string match sg13g2_sdf* [[$other getMaster] getName]]} {
      continue
    }
    set clock [pin_net $other CLK]
    if {[sink_count $clock] >= 8 || [clock_root $clock] ne $root} {
      continue
    }
    if {[dict get $chain_length [dict get $chain_head $other]] > $shortest} {
      continue
    }
    set d [distance $other $rx $ry]
    if {$best eq "" || $d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "func_eco: no leaf of $root has room for $name"
  }
  [$inst findITerm CLK] connect [pin_net $best CLK]
  foreach pin {RESET_B SCE} {
    [$inst findITerm $pin] connect [nearest_net $reference_inst $pin $rx $ry]
  }
  set scan_in [pin_net $best SCD]
  [$inst findITerm SCD] connect $scan_in
  [$best findITerm SCD] disconnect
  [$best findITerm SCD] connect [pin_net $inst Q]
  puts "func_eco: $name on clock leaf [[pin_net $best CLK] getName] ahead of [$best getName] in a chain of\
    $shortest flops, shifting from [$scan_in getName]"
}

if {$logic_only} {
  write_db $eco_build/final.odb
  exit
}

# Placement into fill, registers first, then each gate by its placed neighbours
foreach inst $patch_cells {
  $inst setPlacementStatus NONE
}
set order {}
foreach inst $patch_cells {
  if {[dict exists $patch_registers [$inst getName]]} {
    set order [linsert $order 0 $inst]
  } else {
    lappend order $inst
  }
}
foreach inst $order {
  if {[dict exists $patch_targets [$inst getName]]} {
    set target [[dict get $patch_targets [$inst getName]] getLocation]
  } else {
    set target [target_of $inst]
  }
  if {$target eq ""} {
    error "func_eco: no placed neighbour for [$inst getName]"
  }
  place_in_fill $inst {*}$target
  lassign [$inst getLocation] x y
  puts [format "func_eco: placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "func_eco: fill cells taken out: [lsort $removed_fill]"
global_connect

# Nets whose pins changed lose their wires and are routed again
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
set net_list [open $eco_build/reports/func_eco_nets.txt w]
puts $net_list [join [lsort [dict keys $touched]] \n]
close $net_list
puts "func_eco: nets with changed pins: [dict size $touched]"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $eco_build/reports/func_eco_congestion.rpt
detailed_route \
  -output_drc $eco_build/reports/func_eco_drc.rpt \
  -or_seed 1 \
  -verbose 1

# Antennas of the rerouted nets, in up to three rounds of diodes into fill
set diodes [repair_eco_antennas $eco_build/reports/func_eco_antennas.rpt $eco_build/reports/func_eco_drc.rpt \
  $antenna_prefix touched func_eco]

filler_placement $fill_cells
global_connect
check_placement -verbose

# Changes against the start database
set added {}
set moved {}
set resized {}
set removed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    if {$master ni $fill_cells} {
      lappend added $name
    }
    continue
  }
  lassign [dict get $before $name] old_master old_x old_y old_orient
  if {$old_master ne $master} {
    lappend resized $name
  }
  if {[list $old_x $old_y $old_orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set swept {}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL" && [lindex [dict get $before $name] 0] ni $fill_cells} {
    if {$name in $patch_removed} {
      lappend swept $name
    } else {
      lappend removed $name
    }
  }
}
set changes [open $eco_build/reports/func_eco_changes.rpt w]
puts $changes "Functional ECO against $start_name"
puts $changes "cells added: [llength $added] ([join [lsort $added] {, }])"
puts $changes "cells removed by the patch: [llength $swept] ([join [lsort $swept] {, }])"
puts $changes "other cells removed: [llength $removed] ([join [lsort $removed] {, }])"
puts $changes "cells resized: [llength $resized] ([join [lsort $resized] {, }])"
puts $changes "cells moved: [llength $moved] ([join [lsort $moved] {, }])"
puts $changes "fill cells taken out: [llength $removed_fill] ([join [lsort $removed_fill] {, }])"
puts $changes "nets with changed pins, rerouted: [dict size $touched]"
close $changes
puts [exec cat $eco_build/reports/func_eco_changes.rpt]
if {[llength $moved] > 0 || [llength $removed] > 0 || [llength $resized] > 0} {
  error "func_eco: cells outside the patch changed"
}

write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog -remove_cells $fill_cells $eco_build/final.v

# Parasitics and timing after the patch, in func and in shift
write_corner_spefs $eco_build/final
read_spef -corner slow $eco_build/final_slow.spef
read_spef -corner fast $eco_build/final_fast.spef
write_slack_report $eco_build/reports/func_eco_after.rpt \
  "Routed timing after the functional ECO, mode func, extracted parasitics, 5% derates" \
  [llength [$block getInsts]]
report_checks -path_delay max -through [get_pins eco_*/*] -format full_clock_expanded \
  > $eco_build/reports/func_eco_patch_setup.rpt
report_checks -path_delay min -through [get_pins eco_*/*] -format full_clock_expanded \
  > $eco_build/reports/func_eco_patch_hold.rpt

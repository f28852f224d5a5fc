# Metal-only ECO on the spare-cell database: the patch list METAL_PATCH is mapped onto the nearest
# free spare cells, and only connections change (doc/plan.rst, Release 1.3 metal-only ECO).
#
# METAL_STEP=patch   the spare-cell database (METAL_FROM): the patch, then patched.def and the lists
#                    for routing with every other net held (flow/held_route.py, scripts/def_splice.py)
# METAL_STEP=finish  the spliced DEF: antenna check, and the final database, DEF, netlist and parasitics
# METAL_BUILD is the stage's folder.

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(METAL_BUILD)
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
file mkdir $out/reports

if {$::env(METAL_STEP) eq "finish"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  read_def $out/spliced.def
  set antennas [check_antennas -report_file $out/reports/metal_antennas.rpt]
  if {$antennas > 0} {
    error "metal_eco: $antennas antenna violations"
  }
  write_db $out/final.odb
  write_def $out/final.def
  write_verilog -remove_cells $fill_cells $out/final.v
  write_corner_spefs $out/final
  exit
}

read_db $::env(METAL_FROM)/final.odb
set block [ord::get_db_block]

# Spares by group and kind, from their names (doc/plan.rst, Spare cells)
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_(\w+)$} [$inst getName] -> group kind]} {
    lappend spares [list [$inst getName] $group [regsub {^flop\d+$} $kind flop]]
  }
}
if {[llength $spares] == 0} {
  error "metal_eco: no spare cells in $::env(METAL_FROM)/final.odb"
}
proc spare_free {inst group} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || [$net getName] ni [list ${group}_low ${group}_high]} {
      return 0
    }
  }
  return 1
}

# Connection changes by net: pins removed and pins added, and the nets that the patch creates
set removed_pins [dict create]
set added_pins [dict create]
set new_nets {}
set mapping {}
proc pin_name {iterm} {
  return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $name"
  }
  return $inst
}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict lappend ::removed_pins [$old getName] [pin_name $iterm]
    $iterm disconnect
  }
  $iterm connect $net
  dict lappend ::added_pins [$net getName] [pin_name $iterm]
}
# A net of the patch by name, created on first use
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    lappend ::new_nets $name
  }
  return $net
}
# A source: {pin INST PIN} (the net at a pin now), {net NAME}, high or low (the spare's tie cells)
proc source_net {source group} {
  lassign $source kind name pin
  switch -- $kind {
    pin {
      set net [[[find_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "metal_eco: $name/$pin has no net"
      }
      return $net
    }
    net {
      return [patch_net $name]
    }
    high {
      return [[ord::get_db_block] findNet ${group}_high]
    }
    low {
      return [[ord::get_db_block] findNet ${group}_low]
    }
  }
  error "metal_eco: source $source"
}

# spare LABEL KIND INPUTS OUTPUT_PIN OUTPUT_NET: the nearest free spare of KIND to the cells that
# INPUTS name, its inputs rewired from the tie nets and its output driving OUTPUT_NET
proc spare {label kind inputs output_pin output_net} {
  set xs {}
  set ys {}
  foreach {pin source} $inputs {
    if {[lindex $source 0] eq "pin"} {
      lassign [[find_inst [lindex $source 1]] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "metal_eco: $label names no placed cell"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  foreach entry $::spares {
    lassign $entry name group spare_kind
    set inst [find_inst $name]
    if {$spare_kind ne $kind || ![spare_free $inst $group]} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst $group]
    }
  }
  if {$best eq ""} {
    error "metal_eco: no free $kind spare for $label"
  }
  lassign $best distance inst group
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal_eco: [$inst getName] has no pin $pin"
    }
    reconnect $iterm [source_net $source $group]
  }
  set driven [patch_net $output_net]
  foreach iterm [$driven getITerms] {
    if {[$iterm isOutputSignal]} {
      error "metal_eco: $output_net is driven already by [pin_name $iterm]"
    }
  }
  reconnect [$inst findITerm $output_pin] $driven
  # Every input of a used spare is named, so that none stays on a tie net by mistake
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] in [list ${group}_low ${group}_high]
        && [lsearch -exact $inputs [[$iterm getMTerm] getName]] < 0} {
      error "metal_eco: $label leaves [pin_name $iterm] tied"
    }
  }
  lappend ::mapping [list $label $kind [$inst getName] [format %.1f [expr {$distance / 1000.0}]]]
}
# move INST PIN NET: an existing cell's pin to a net of the patch
proc move {name pin net_name} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: $name has no pin $pin"
  }
  reconnect $iterm [patch_net $net_name]
}

set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
source $::env(METAL_PATCH)

# No cell added, removed, moved or resized
if {[llength [$block getInsts]] != [dict size $before_insts]} {
  error "metal_eco: the patch changed the number of cells"
}
foreach inst [$block getInsts] {
  if {[dict get $before_insts [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "metal_eco: [$inst getName] changed"
  }
}

# Routing classes. Nets that the patch creates, and changed nets whose wires stay on Metal1 to
# Metal3, are routed again whole. A changed net with wires above Metal3 keeps them: it is cut back on
# Metal1 to Metal3 from the pins it leaves, and its new pins are joined to it by a branch net from one
# of its old pins, so that no layer above Metal3 changes.
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  # Decoder opcodes: 0 to 3 open a path on a layer, 6 and 7 are a block via and a tech via, 12 ends
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode <= 3} {
      lappend layers [[$decoder getLayer] getName]
    } elseif {$opcode == 6} {
      lappend layers [[[$decoder getVia] getTopLayer] getName]
    } elseif {$opcode == 7} {
      lappend layers [[[$decoder getTechVia] getTopLayer] getName]
    }
  }
  return [lsort -unique $layers]
}
proc pin_box {iterm} {
  set box [$iterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set changed [lsort -unique [concat [dict keys $removed_pins] [dict keys $added_pins]]]
set whole {}
set cuts {}
set branches {}
set anchors {}
foreach name $changed {
  set net [$block findNet $name]
  set high [lmap layer [wire_layers $net] {expr {$layer in {Metal4 Metal5 TopMetal1 TopMetal2} ? $layer : [continue]}}]
  if {$name in $new_nets || [llength $high] == 0} {
    lappend whole $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    error "metal_eco: $name reaches a port and has wires on [join $high]"
  }
  set added [expr {[dict exists $added_pins $name] ? [dict get $added_pins $name] : {}}]
  set gone [expr {[dict exists $removed_pins $name] ? [dict get $removed_pins $name] : {}}]
  foreach pin $gone {
    if {$pin ni $added} {
      lassign $pin inst_name pin_name
      lappend cuts [list $name Metal1 {*}[pin_box [[find_inst $inst_name] findITerm $pin_name]] removed]
    }
  }
  set old {}
  foreach iterm [$net getITerms] {
    if {[pin_name $iterm] ni $added} {
      lappend old $iterm
      lappend cuts [list $name Metal1 {*}[pin_box $iterm] kept]
    }
  }
  set new [lmap pin $added {expr {$pin in $gone ? [continue] : $pin}}]
  if {[llength $new] == 0} {
    continue
  }
  # Anchor: the old pin nearest the new pins
  set xs {}
  set ys {}
  foreach pin $new {
    lassign [[find_inst [lindex $pin 0]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set anchor ""
  foreach iterm $old {
    lassign [[$iterm getInst] getLocation] ax ay
    set distance [expr {abs($ax - $x) + abs($ay - $y)}]
    if {$anchor eq "" || $distance < [lindex $anchor 0]} {
      set anchor [list $distance $iterm]
    }
  }
  set anchor_iterm [lindex $anchor 1]
  set fields [list ${name}__branch $name {*}[pin_name $anchor_iterm]]
  foreach pin $new {
    lappend fields {*}$pin
  }
  lappend branches $fields
  lappend anchors [list $name {*}[pin_box $anchor_iterm]]
}

proc write_lines {path lines} {
  set channel [open $path w]
  foreach line $lines {
    puts $channel [join $line]
  }
  close $channel
}
write_lines $out/route_nets.txt [lmap name [lsort $whole] {list $name}]
write_lines $out/cuts.txt $cuts
write_lines $out/branches.txt $branches
write_lines $out/anchors.txt $anchors
write_lines $out/empty.txt {}

set report [open $out/reports/metal_patch.rpt w]
puts $report "Spares used"
foreach entry $mapping {
  lassign $entry label kind spare distance
  puts $report [format "  %-20s %-6s %-22s %7s um from its cells" $label $kind $spare $distance]
}
puts $report "Nets routed again whole: [llength $whole] ([join [lsort $whole] {, }])"
puts $report "Nets that keep their wires above Metal3, with cuts and branches:"
foreach name $changed {
  if {$name ni $whole} {
    set added [expr {[dict exists $added_pins $name] ? [dict get $added_pins $name] : {}}]
    set gone [expr {[dict exists $removed_pins $name] ? [dict get $removed_pins $name] : {}}]
    puts $report "  $name: removed [llength $gone] pins, added [llength $added]"
  }
}
close $report
puts [exec cat $out/reports/metal_patch.rpt]
write_def $out/patched.def

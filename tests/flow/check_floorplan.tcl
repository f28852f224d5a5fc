# Placed design and flow settings against the floorplan and scan targets

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/settings.tcl
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Utilization at the floorplan: cells and macros over the core, reported only, since the outline
# is fixed and the figure follows the netlist
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_DB)
set dbu [[$floorplan_db getTech] getDbUnitsPerMicron]
set block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$used / $core_area}]
puts [format "utilization at the floorplan %.4f" $utilization]
odb::dbDatabase_destroy $floorplan_db

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set core_height [expr {$core_y1 - $core_y0}]

# Outline: the fixed die of the flow settings
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.2f x %.2f um, aspect %.4f" [microns [$die dx]] [microns [$die dy]] $aspect]
if {abs([microns [$die dx]] - $die_width) > 0.001 || abs([microns [$die dy]] - $die_height) > 0.001} {
  fail [format "die %.2f x %.2f um, fixed outline %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] $die_width $die_height]
}

# Macros: master, orientation and place of each instance
set tolerance 0.01
set macro_targets {
  u_dump_i.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist MX south west
  u_dump_q.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist MX south east
  u_ma1.u_ram RM_IHPSG13_1P_256x48_c2_bm_bist MX middle west
  u_ma2.u_ram RM_IHPSG13_1P_256x48_c2_bm_bist MX middle east
  u_hist0.u_ram RM_IHPSG13_1P_256x64_c2_bm_bist R0 north west
  u_hist1.u_ram RM_IHPSG13_1P_256x64_c2_bm_bist R0 north east
}
set boxes {}
foreach {name master orient row side} $macro_targets {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "macro $name is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name is [[$inst getMaster] getName], not $master"
  }
  if {[$inst getOrient] ne $orient} {
    fail "$name is oriented [$inst getOrient], not $orient"
  }
  set box [$inst getBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
  dict set boxes $name [list $x0 $y0 $x1 $y1]
  switch $row {
    south {
      if {abs($y0 - $core_y0) > $tolerance} {
        fail "$name is not flush with the south core edge"
      }
    }
    north {
      if {abs($y1 - $core_y1) > $tolerance} {
        fail "$name is not flush with the north core edge"
      }
    }
    middle {
      set height_fraction [expr {(($y0 + $y1) / 2 - $core_y0) / $core_height}]
      if {abs($height_fraction - 0.40) > 0.02} {
        fail [format "$name sits %.3f up the core, target 0.40" $height_fraction]
      }
      set end_gap [expr {$side eq "west" ? $x0 - $core_x0 : $core_x1 - $x1}]
      if {$end_gap < 250.0} {
        fail [format "$name leaves %.1f um at its end, under 250 um" $end_gap]
      }
    }
  }
  if {$row ne "middle"} {
    if {$side eq "west" && abs($x0 - $core_x0) > $tolerance} {
      fail "$name is not in the west corner"
    }
    if {$side eq "east" && abs($x1 - $core_x1) > $tolerance} {
      fail "$name is not in the east corner"
    }
  }
}
if {[dict exists $boxes u_ma1.u_ram] && [dict exists $boxes u_ma2.u_ram]} {
  if {[lindex [dict get $boxes u_ma1.u_ram] 1] != [lindex [dict get $boxes u_ma2.u_ram] 1]} {
    fail "the middle row is not level"
  }
  if {[lindex [dict get $boxes u_ma1.u_ram] 2] > [lindex [dict get $boxes u_ma2.u_ram] 0]} {
    fail "u_ma1.u_ram does not lie west of u_ma2.u_ram"
  }
}

# Keep-outs: no row and no cell within 5 um of a macro, except along the core edge
set keep_out 5.0
foreach {name box} $boxes {
  lassign $box x0 y0 x1 y1
  set x0 [expr {$x0 - $keep_out}]
  set y0 [expr {$y0 - $keep_out}]
  set x1 [expr {$x1 + $keep_out}]
  set y1 [expr {$y1 + $keep_out}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[microns [$row_box xMin]] < $x1 && [microns [$row_box xMax]] > $x0 && [microns [$row_box yMin]] < $y1 && [microns [$row_box yMax]] > $y0} {
      fail "row [$row getName] enters the keep-out of $name"
      break
    }
  }
}

# Pins: each port on its side, in its band, on a signal layer
set pin_sides {
  west {link_in_data*}
  east {link_out_data*}
  south {adc_data* adc_ovr clk_adc rst_adc_n clk_scan test_mode scan_en test_shot test_shot_sel scan_in* scan_out*}
  north {est_valid est_data* reg_* clk_sys clk_reg rst_sys_n rst_reg_n}
}
set south_band [list [lindex [dict get $boxes u_dump_i.u_ram] 2] [lindex [dict get $boxes u_dump_q.u_ram] 0]]
set north_band [list [lindex [dict get $boxes u_hist0.u_ram] 2] [lindex [dict get $boxes u_hist1.u_ram] 0]]
set corridor [list [lindex [dict get $boxes u_ma1.u_ram] 3] [lindex [dict get $boxes u_hist0.u_ram] 1]]
set signal_layer_names {Metal2 Metal3 Metal4 Metal5}
set port_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr port_count
  set side ""
  foreach {candidate patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $candidate
      }
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "port $name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$layer ni $signal_layer_names} {
    fail "port $name is on $layer"
  }
  set found [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  if {$found ne $side} {
    fail "port $name is on the $found side, not $side"
    continue
  }
  set band [dict get {south south_band north north_band west corridor east corridor} $side]
  set position [expr {$side in {south north} ? $x : $y}]
  lassign [set $band] low high
  if {$position < $low || $position > $high} {
    fail [format "port $name at %.2f um lies outside its band %.2f to %.2f" $position $low $high]
  }
}
puts "signal ports $port_count"

# Supply pins and grid layers: TopMetal1 pins, Metal5 straps under 15% of the link corridor, no TopMetal2
set corridor_area [expr {($core_x1 - $core_x0) * ([lindex $corridor 1] - [lindex $corridor 0])}]
set strap_area 0.0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne "TopMetal1"} {
    fail "$net_name pins are on [lsort -unique $pin_layers], not TopMetal1 alone"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        fail "$net_name has a TopMetal2 shape"
      }
      if {$layer eq "Metal5"} {
        set overlap_y [expr {min([microns [$box yMax]], [lindex $corridor 1]) - max([microns [$box yMin]], [lindex $corridor 0])}]
        set overlap_x [expr {min([microns [$box xMax]], $core_x1) - max([microns [$box xMin]], $core_x0)}]
        if {$overlap_x > 0 && $overlap_y > 0} {
          set strap_area [expr {$strap_area + $overlap_x * $overlap_y}]
        }
      }
    }
  }
}
set strap_share [expr {$strap_area / $corridor_area}]
puts [format "Metal5 straps over the link corridor %.1f%%" [expr {100 * $strap_share}]]
if {$strap_share >= 0.15} {
  fail [format "Metal5 straps take %.1f%% of the link corridor, limit 15%%" [expr {100 * $strap_share}]]
}

# Routing layers in the flow settings
if {[lindex [split $signal_layers -] end] ne "Metal5"} {
  fail "signal routing reaches [lindex [split $signal_layers -] end], limit Metal5"
}

# Scan flops: every flop but the OCC, clock-mux and reset-synchronizer flops, and the free spare
# flops, whose scan enable stays on their group's tie-low net until a fix uses them
set kept_patterns {u_occ_sys.* u_occ_adc.* u_mux_reg.* u_rst_sys.* u_rst_adc.* u_rst_reg.* u_rst_all.*}
set scan_count 0
set spare_free 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} {
    continue
  }
  if {[regexp {^(spare_\d+_\d+)_flop\d$} [$inst getName] -> group]} {
    set enable [[$inst findITerm SCE] getNet]
    if {$enable ne "NULL" && [$enable getName] eq "${group}_low"} {
      incr spare_free
      continue
    }
  }
  set kept 0
  foreach pattern $kept_patterns {
    if {[string match $pattern [$inst getName]]} {
      set kept 1
    }
  }
  set is_scan [string match sg13g2_sdf* $master]
  if {$kept && $is_scan} {
    fail "[$inst getName] is kept out of scan but is $master"
  } elseif {!$kept && !$is_scan} {
    fail "[$inst getName] is not a scan flop ($master)"
  } elseif {$is_scan} {
    incr scan_count
    if {[[$inst findITerm SCE] getNet] eq "NULL"} {
      fail "[$inst getName] has no scan enable"
    }
  }
}
puts "scan flops $scan_count, free spare flops $spare_free"

# Clock bands: every clk_adc register south of the middle row, and each dump SRAM read
# captured within 50 um of the SRAM
source $root/flow/views.tcl
read_sdc $root/constraints/hpd_common.sdc
read_sdc $root/constraints/hpd_func.sdc
set middle_bottom [lindex [dict get $boxes u_ma1.u_ram] 1]
set adc_registers 0
foreach cell [all_registers -clock clk_adc -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr adc_registers
  if {[microns [[$inst getBBox] yMax]] > $middle_bottom} {
    fail "clk_adc register [$inst getName] lies north of the middle row"
  }
}
set capture_count 0
foreach dump {u_dump_i.u_ram u_dump_q.u_ram} {
  lassign [dict get $boxes $dump] x0 y0 x1 y1
  foreach iterm [[$block findInst $dump] getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
      }
      incr capture_count
      set box [$inst getBBox]
      set dx [expr {max(0, max($x0 - [microns [$box xMax]], [microns [$box xMin]] - $x1))}]
      set dy [expr {max(0, max($y0 - [microns [$box yMax]], [microns [$box yMin]] - $y1))}]
      if {hypot($dx, $dy) > 50.0} {
        fail [format "capture flop [$inst getName] lies %.0f um from $dump" [expr {hypot($dx, $dy)}]]
      }
    }
  }
}
puts "clk_adc registers $adc_registers, dump capture flops $capture_count"

# Scan chains: scan_in[k] to scan_out[k] through scan flops of one domain each, chains 0 to 4 on
# clk_sys, 5 and 6 on clk_adc and 7 on clk_reg, lengths within a domain apart by one at most,
# every scan flop in one chain, and no chain ending on a synchronizer's first stage
array set flop_clock {}
foreach clock {clk_sys clk_adc clk_reg} {
  foreach cell [all_registers -clock $clock -cells] {
    set flop_clock([[sta::sta_to_db_inst $cell] getName]) $clock
  }
}

# Scan inputs and scan outputs that a net reaches through buffers, delay cells and the scan_out gates
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    # hold repair puts delay cells on scan links in the routed database
    if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]
        || ([string match sg13g2_and2* $master] && $pin eq "A")} {
      set found [concat $found [scan_loads [[$inst findITerm X] getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set chain_plan {clk_sys clk_sys clk_sys clk_sys clk_sys clk_adc clk_adc clk_reg}
set stitched {}
array set domain_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [lindex $chain_plan $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= 100000} {
    set loads [scan_loads $net]
    if {"scan_out\[$chain\]" in $loads} {
      set ended 1
      break
    }
    set flops [lsearch -all -inline -not -glob $loads scan_*]
    if {[llength $flops] != 1} {
      fail "scan chain $chain forks or breaks after [llength $stitched] flops ([llength $flops] scan loads)"
      break
    }
    set last [lindex $flops 0]
    set name [$last getName]
    if {![info exists flop_clock($name)] || $flop_clock($name) ne $clock} {
      fail "scan chain $chain reaches $name outside $clock"
    }
    lappend stitched $name
    incr length
    set net [[$last findITerm Q] getNet]
  }
  if {!$ended} {
    fail "scan chain $chain does not reach scan_out\[$chain\]"
  } elseif {[string match *sync_stage1* [$last getName]]} {
    fail "scan chain $chain ends on [$last getName]"
  }
  lappend domain_lengths($clock) $length
}
foreach clock [array names domain_lengths] {
  set lengths [lsort -integer $domain_lengths($clock)]
  if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    fail "$clock chains differ in length: $lengths"
  }
}
if {[llength $stitched] != $scan_count || [llength [lsort -unique $stitched]] != $scan_count} {
  fail "the chains hold [llength [lsort -unique $stitched]] of $scan_count scan flops"
}
puts "scan chains [array get domain_lengths]"

puts "check_floorplan: [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}

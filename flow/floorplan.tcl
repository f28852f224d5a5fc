# Floorplan of hpd

set flow_dir [file dirname [file normalize [info script]]]
set constraints_dir [file normalize $flow_dir/../constraints]
set build $::env(FLOW_BUILD)
source $flow_dir/settings.tcl
source $flow_dir/views.tcl
source $flow_dir/pin_order.tcl

read_kit_lefs
read_verilog $build/synth.v
link_design hpd
set block [ord::get_db_block]

# Netlist cleanup
# The tie cells are split per load before the ABC buffers go, because one tie can drive several buffers.
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
remove_buffers

# Measured area
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Outline
set core_x0 $margin_east_west
set core_y0 $margin_north_south
set core_x1 [expr {$die_width - $margin_east_west}]
set core_y1 [expr {$die_height - $margin_north_south}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area [expr {$core_width * $core_height}]
puts [format "Utilization at the floorplan: %.1f%% (%.0f um2 of cells, %.0f um2 of macros, %.0f um2 of core)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
set core [$block getCoreArea]

# Tracks on the cell grid, since the kit's default tracks miss it
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
# TopMetal1 on its own LEF pitch, for the grid
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# Macro rows
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set macro_place {}
foreach {master orient row} $macro_rows {
  set names [instances_of $master]
  if {[llength $names] != 2} {
    error "expected two instances of $master, found [llength $names]"
  }
  set lib_master [[ord::get_db] findMaster $master]
  set width [expr {double([$lib_master getWidth]) / $dbu}]
  set height [expr {double([$lib_master getHeight]) / $dbu}]
  switch $row {
    south {
      set y $core_y0
      set x_west $core_x0
      set x_east [expr {$core_x1 - $width}]
    }
    north {
      set y [expr {$core_y1 - $height}]
      set x_west $core_x0
      set x_east [expr {$core_x1 - $width}]
    }
    middle {
      set centre_y [expr {$core_y0 + $middle_row_fraction * $core_height}]
      set y [expr {$core_y0 + [snap [expr {$centre_y - $height / 2 - $core_y0}] $row_height]}]
      set row_width [expr {2 * $width + $middle_row_gap}]
      set x_west [expr {$core_x0 + [snap [expr {($core_width - $row_width) / 2}] $site_width]}]
      set x_east [expr {$x_west + $width + $middle_row_gap}]
      set end_gap [expr {$x_west - $core_x0}]
      if {$end_gap < $middle_row_end_min} {
        error "middle row leaves [format %.1f $end_gap] um at its ends, under $middle_row_end_min um"
      }
    }
  }
  lassign $names west east
  place_macro -macro_name $west -location [list $x_west $y] -orientation $orient -exact
  place_macro -macro_name $east -location [list $x_east $y] -orientation $orient -exact
  lappend macro_place $west $x_west $y $orient $east $x_east $y $orient
}

# Rows clear of the macros and their halos
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# clk_adc band
# Every clk_adc register sits south of the middle row, next to the clk_adc root, so the clk_adc tree
# never crosses the row. The placers treat a region as a fence, so the band's group holds the whole
# clk_adc domain: its registers, the logic that feeds nothing else, and the dump SRAM capture flops,
# which belong at the SRAM pins. A strip along the south pins stays outside the band for the buffers
# of the test ports.
read_sdc $constraints_dir/hpd_common.sdc
read_sdc $constraints_dir/hpd_func.sdc

set south 1
set north 2
set port 4
array set register_side {}
foreach cell [all_registers -clock clk_adc -cells] {
  set register_side([[sta::sta_to_db_inst $cell] getName]) $south
}
foreach clock {clk_sys clk_reg} {
  foreach cell [all_registers -clock $clock -cells] {
    set register_side([[sta::sta_to_db_inst $cell] getName]) $north
  }
}

# Sides reached by a cell's outputs. The two-port SRAM's A pins are clk_adc, and so are its tie-offs,
# which sit at its pins. Clock gates take the side of the registers they clock.
array set cell_side {}
proc side_of {inst} {
  global cell_side register_side south north port
  set name [$inst getName]
  if {[info exists cell_side($name)]} {
    return $cell_side($name)
  }
  set cell_side($name) 0
  set is_tie [string match sg13g2_tie* [[$inst getMaster] getName]]
  set sides 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      set sides [expr {$sides | $port}]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set load_master [$load_inst getMaster]
      if {[info exists register_side([$load_inst getName])]} {
        set sides [expr {$sides | $register_side([$load_inst getName])}]
      } elseif {[$load_master isBlock]} {
        set dump_side [expr {[string match RM_IHPSG13_2P* [$load_master getName]] && ($is_tie || [string match A_* [[$load getMTerm] getName]])}]
        set sides [expr {$sides | ($dump_side ? $south : $north)}]
      } else {
        set sides [expr {$sides | [side_of $load_inst]}]
      }
    }
  }
  set cell_side($name) $sides
  return $sides
}

set middle_box [[$block findInst [lindex [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist] 0]] getBBox]
set dump_west_box [[$block findInst [lindex [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] 0]] getBBox]
set dump_east_box [[$block findInst [lindex [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] 1]] getBBox]
set band_top [expr {[$middle_box yMin] - round($macro_halo_y * $dbu)}]
# The band is one rectangle above the dump SRAMs and their halos. Global placement keeps a group
# inside its region's bounding box, not its boxes, so a band that reached down between the dump
# SRAMs put 1,264 to 2,232 band cells on top of them, which legalization then moved up to 300 um
# (run 08's first placements).
set halo_y [expr {round($macro_halo_y * $dbu)}]
set band_bottom [expr {max([$dump_west_box yMax], [$dump_east_box yMax]) + $halo_y}]
set adc_region [odb::dbRegion_create $block clk_adc_band]
odb::dbBox_create $adc_region [$core xMin] $band_bottom [$core xMax] $band_top
set adc_group [odb::dbGroup_create $adc_region clk_adc_band]
set adc_registers 0
set adc_cells 0
set capture_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    continue
  }
  if {[info exists register_side($name)]} {
    set data_driver [[$inst findITerm D] getNet]
    set from_dump 0
    if {$data_driver ne "NULL"} {
      foreach driver [$data_driver getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
          set from_dump 1
        }
      }
    }
    if {$register_side($name) == $south} {
      $adc_group addInst $inst
      incr adc_registers
    } elseif {$from_dump} {
      $adc_group addInst $inst
      incr capture_flops
    }
  } elseif {[side_of $inst] == $south} {
    $adc_group addInst $inst
    incr adc_cells
  }
}

# Pin spans from the macro rows
proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
lassign [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] dump_west dump_east
lassign [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist] middle_west middle_east
lassign [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] north_west north_east
set south_span [list [lindex [macro_box $dump_west] 2] [lindex [macro_box $dump_east] 0]]
set north_span [list [lindex [macro_box $north_west] 2] [lindex [macro_box $north_east] 0]]
set corridor_span [list [lindex [macro_box $middle_west] 3] [lindex [macro_box $north_west] 1]]

# Pins
proc spread_pins {names span pitch} {
  global pin_inset
  lassign $span low high
  set low [expr {$low + $pin_inset}]
  set high [expr {$high - $pin_inset}]
  set step [expr {($high - $low) / [llength $names]}]
  if {$step < 2 * $pitch} {
    error "[llength $names] pins do not fit in [format %.1f [expr {$high - $low}]] um"
  }
  set places {}
  set index 0
  foreach name $names {
    lappend places $name [snap [expr {$low + ($index + 0.5) * $step}] $pitch]
    incr index
  }
  return $places
}

set pin_long 0.80
foreach {name x} [spread_pins $pins_south $south_span $track_pitch_x] {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -pin_size [list 0.20 $pin_long] -force_to_die_boundary
}
foreach {name x} [spread_pins $pins_north $north_span $track_pitch_x] {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_height] -pin_size [list 0.20 $pin_long] -force_to_die_boundary
}
foreach {name y} [spread_pins $pins_west $corridor_span $track_pitch_y] {
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -pin_size [list $pin_long 0.20] -force_to_die_boundary
}
foreach {name y} [spread_pins $pins_east $corridor_span $track_pitch_y] {
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $y] -pin_size [list $pin_long 0.20] -force_to_die_boundary
}

# Report
set report [open $build/reports/floorplan.rpt w]
puts $report "cells (no ABC buffers)  $cell_count"
puts $report "cell area um2           [format %.0f $cell_area]"
puts $report "macro area um2          [format %.0f $macro_area]"
puts $report "core um                 [format {%.2f x %.2f} $core_width $core_height]"
puts $report "die um                  [format {%.2f x %.2f} $die_width $die_height]"
puts $report "die aspect              [format %.4f [expr {$die_width / $die_height}]]"
puts $report "margins um (E/W, N/S)   [format {%.2f %.2f} $margin_east_west $margin_north_south]"
puts $report "utilization             [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "clk_adc band            $adc_registers registers, $adc_cells cells, $capture_flops dump capture flops"
foreach {name x y orient} $macro_place {
  puts $report "macro $name  [format {%.2f %.2f} $x $y] $orient"
}
close $report

write_db $build/floorplan.odb

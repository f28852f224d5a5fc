# Clock buffers by tree level: one line per buffer that drives a clock net, with its
# domain, level, loads, net capacitance, slews and arrival at one corner (one corner per session).
# LEVELS_DB, LEVELS_SPEF (prefix of PREFIX_CORNER.spef), LEVELS_CORNER (slow, typ or fast), LEVELS_OUT (TSV)

set root [file normalize [file dirname [info script]]/..]
set corner $::env(LEVELS_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  error "clock_levels: no corner $corner"
}
lassign [dict get $views $corner] stdcell_view sram_view
read_liberty $platform_dir/lib/$stdcell_view.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  set lib $sram_dir/lib/${master}_$sram_view.lib
  if {![file exists $lib]} {
    set lib $platform_dir/lib/${master}_$sram_view.lib
  }
  read_liberty $lib
}
read_db $::env(LEVELS_DB)
set ::clock_tree_built 1
read_sdc $root/constraints/hpd_common.sdc
read_sdc $root/constraints/hpd_func.sdc
read_spef $::env(LEVELS_SPEF)_$corner.spef
report_checks -path_delay max -group_path_count 1 > /dev/null

set block [ord::get_db_block]
source $root/flow/clock_power_table.tcl
proc is_clock_buffer {inst} {
  return [clock_power_is_buffer $inst]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc in_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Clock buffers and their classes (flow/clock_power_table.tcl). The controllers' output inverters
# count as sources.
set classes [clock_power_classes]
set buffers [dict keys $classes]

# Level: buffers from the tree root, which is the first buffer behind a gate, mux or port
proc tree_position {inst} {
  set level 0
  set cursor $inst
  while 1 {
    set net [in_net $cursor]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$driver eq "" || ![is_clock_buffer $driver]} {
      set source [expr {$net eq "NULL" ? "-" : [$net getName]}]
      return [list $level $source [expr {$driver eq "" ? "-" : [$driver getName]}]]
    }
    incr level
    set cursor $driver
  }
}

set out [open $::env(LEVELS_OUT) w]
puts $out [join {name master class level source_net source_driver parent buffer_loads sink_loads dummy_loads other_loads \
  pin_cap_ff wire_cap_ff input_slew_ps output_slew_ps input_arrival_ps output_arrival_ps x_um y_um} \t]
foreach inst $buffers {
  set name [$inst getName]
  lassign [tree_position $inst] level source source_driver
  set in [in_net $inst]
  set parent [driver_of $in]
  set parent [expr {$parent eq "" ? "-" : [$parent getName]}]
  set net [clock_power_output_net $inst]
  set buffer_loads 0
  set sink_loads 0
  set dummy_loads 0
  set other_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[clock_power_is_dummy $load]} {
      incr dummy_loads
    } elseif {[is_clock_buffer $load]} {
      incr buffer_loads
    } elseif {[$master isBlock] || [string match sg13g2_*df* [$master getName]] || [string match sg13g2_dl* [$master getName]]} {
      incr sink_loads
    } else {
      incr other_loads
    }
  }
  set out_pin ""
  set in_pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out_pin [get_pins $name/[[$iterm getMTerm] getName]] }
    if {[$iterm isInputSignal]} { set in_pin [get_pins $name/[[$iterm getMTerm] getName]] }
  }
  set sta_net [get_nets -of_objects $out_pin]
  set pin_cap [expr {[sta::Net_pin_capacitance $sta_net [sta::cmd_scene] max] * 1e15}]
  set wire_cap [expr {[sta::Net_wire_capacitance $sta_net [sta::cmd_scene] max] * 1e15}]
  # The worst slew among the net's loads
  set load_slew 0
  foreach pin [get_pins -of_objects $sta_net] {
    if {[get_property $pin direction] eq "input"} {
      set slew [get_property $pin slew_max]
      if {$slew > $load_slew} { set load_slew $slew }
    }
  }
  lassign [$inst getLocation] x y
  puts $out [join [list $name [[$inst getMaster] getName] [dict get $classes $inst] $level $source $source_driver \
    $parent $buffer_loads $sink_loads $dummy_loads $other_loads [format %.2f $pin_cap] [format %.2f $wire_cap] \
    [format %.1f [expr {[get_property $in_pin slew_max] * 1000}]] [format %.1f [expr {$load_slew * 1000}]] \
    [format %.1f [expr {[get_property $in_pin arrival_max_rise] * 1000}]] \
    [format %.1f [expr {[get_property $out_pin arrival_max_rise] * 1000}]] \
    [format %.2f [expr {$x / 1000.0}]] [format %.2f [expr {$y / 1000.0}]]] \t]
}
close $out
puts "clock_levels: [llength $buffers] clock buffers written to $::env(LEVELS_OUT)"

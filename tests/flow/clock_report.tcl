# Clock insertion, skew and dump-read branches of one mode at one corner

set root [file normalize [file dirname [info script]]/../..]
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

# Limits in ns
set insertion_limit 2.7
set skew_limit 0.6
set sram_skew_limit 0.3
# Tighter insertion limits of single domains, domain and limit pairs
set domain_insertion_limits {}
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  source $::env(CLOCK_LIMITS)
}

# Views of the one corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
  puts "FAIL corner $corner is neither slow nor fast"
  exit 1
}
lassign [dict get $corner_files $corner] stdcell_view sram_view
read_liberty $platform_dir/lib/$stdcell_view.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$sram_view.lib
}
read_db $::env(CLOCK_DB)
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_sdc $root/constraints/hpd_common.sdc
set_propagated_clock [all_clocks]
read_sdc $root/constraints/hpd_$mode.sdc
# Extracted parasitics of the corner on the routed database, placement estimates before it
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)_$corner.spef
  set parasitics "extracted parasitics"
} else {
  source $root/flow/settings.tcl
  set_wire_rc -signal -resistance [lindex $wire_rc_signal 0] -capacitance [lindex $wire_rc_signal 1]
  set_wire_rc -clock -resistance [lindex $wire_rc_clock 0] -capacitance [lindex $wire_rc_clock 1]
  estimate_parasitics -placement
  set parasitics "parasitics from placement, calibrated wire RC"
}
report_checks -path_delay min_max -group_path_count 1 > /dev/null

set passed 0
set failed 0
proc check {ok line} {
  global passed failed
  if {$ok} {
    puts "PASS $line"
    incr passed
  } else {
    puts "FAIL $line"
    incr failed
  }
}

# Late arrival in ns of the clock's rising edge at a pin, or "" when the clock does not reach it
proc insertion {pin clock} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set latest ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> source] || $source ne $clock} {
        continue
      }
      set arrival [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
  }
  return $latest
}

# Clock sinks: register clock pins and the SRAM clock pins
set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -clock_pins] {
  lappend sinks [get_full_name $pin]
}
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    if {[$inst findITerm $name] ne "NULL" && [[$inst findITerm $name] getNet] ne "NULL"} {
      lappend sinks "[$inst getName]/$name"
    }
  }
  lappend srams $inst
}
set sinks [lsort -unique $sinks]

# Domains by the clock at their tree in this mode. In shift clk_scan clocks every tree, so a sink
# belongs to the domain whose controller or clock mux its tree starts from.
set domains [dict create clk_sys clk_sys clk_adc clk_adc clk_reg clk_reg]
if {$mode eq "capture"} {
  dict set domains clk_reg clk_scan
} elseif {$mode eq "shift"} {
  set domains [dict create clk_sys clk_scan clk_adc clk_scan clk_reg clk_scan]
}
set tree_roots {u_occ_sys.* clk_sys u_occ_adc.* clk_adc u_mux_reg.* clk_reg}
proc sink_domain {name} {
  global tree_roots
  set block [ord::get_db_block]
  set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    foreach {pattern domain} $tree_roots {
      if {[string match $pattern [$driver getName]]} {
        return $domain
      }
    }
    # On through buffers, inverters and clock gates to the controller
    set net "NULL"
    foreach other [$driver getITerms] {
      set pin [[$other getMTerm] getName]
      if {[$other isInputSignal] && $pin in {A CLK}} {
        set net [$other getNet]
      }
    }
  }
  return ""
}

puts "Clock report, mode $mode, corner $corner, $parasitics, late arrivals with 5% derate"
dict for {domain clock} $domains {
  if {![llength [get_clocks -quiet $clock]]} {
    check 0 "$domain: clock $clock is not defined in $mode"
    continue
  }
  set latest ""
  set earliest ""
  set tree_latest ""
  set count 0
  set controller 0
  foreach name $sinks {
    set pin [get_pins $name]
    set time [insertion $pin $clock]
    if {$time eq "" || ($mode eq "shift" && [sink_domain $name] ne $domain)} {
      continue
    }
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time $name]
    }
    # The controller's own flops run on the pin clock ahead of the tree root, so skew leaves them out.
    if {[string match u_occ_* $name] || [string match u_mux_* $name]} {
      incr controller
      continue
    }
    incr count
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest [list $time $name]
    }
    if {$tree_latest eq "" || $time > [lindex $tree_latest 0]} {
      set tree_latest [list $time $name]
    }
  }
  if {$count == 0} {
    check 0 "$domain: no sink of $clock has a propagated arrival"
    continue
  }
  lassign $latest time name
  if {$mode eq "shift"} {
    # The insertion limit holds in func and capture; in shift it is reported
    puts [format "INFO %s insertion %.3f ns at %s, clock %s (no limit in shift)" $domain $time $name $clock]
  } else {
    set limit $insertion_limit
    if {[dict exists $domain_insertion_limits $domain]} {
      set limit [expr {min($limit, [dict get $domain_insertion_limits $domain])}]
    }
    check [expr {$time <= $limit}] [format "%s insertion %.4f ns (limit %s) at %s, clock %s" \
      $domain $time $limit $name $clock]
  }
  set skew [expr {[lindex $tree_latest 0] - [lindex $earliest 0]}]
  check [expr {$skew <= $skew_limit}] [format "%s skew %.3f ns (limit %.1f) over %d sinks, %.3f at %s to %.3f at %s" \
    $domain $skew $skew_limit $count [lindex $earliest 0] [lindex $earliest 1] [lindex $tree_latest 0] [lindex $tree_latest 1]]
}

# SRAM read branches: each SRAM's clock pin, the flops that capture its DOUT pins, and the worst
# slack of its read paths and of the paths into its inputs. The dump-read branches were the
# plan's trigger for moving the dump SRAMs; their insertion and read slack are reported here.
if {$mode eq "shift"} {
  puts "SRAM branches are reported in func and capture, where the SRAMs are read"
  set srams {}
} elseif {[llength $srams] != 6} {
  check 0 "[llength $srams] SRAMs found, not 6"
}
set dbu [$block getDbUnitsPerMicron]
foreach sram $srams {
  set name [$sram getName]
  lassign [$sram getLocation] x y
  set label [format "%s at (%.0f, %.0f) um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[string match RM_IHPSG13_2P_* [[$sram getMaster] getName]]} {
    set port B
  } else {
    set port A
  }
  set flops {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {[$load isInputSignal] && [string match sg13g2_*df* [[$flop getMaster] getName]]} {
        lappend flops "[$flop getName]/CLK"
      }
    }
  }
  set sram_time [insertion [get_pins "$name/${port}_CLK"] clk_sys]
  if {![llength $flops] || $sram_time eq ""} {
    check 0 "$label: no read clock arrival or no capture flop found"
    continue
  }
  set earliest $sram_time
  set latest $sram_time
  foreach flop $flops {
    set time [insertion [get_pins $flop] clk_sys]
    if {$time eq ""} {
      check 0 "$label: $flop has no clk_sys arrival"
      continue
    }
    set earliest [expr {min($earliest, $time)}]
    set latest [expr {max($latest, $time)}]
  }
  check [expr {$latest - $earliest <= $sram_skew_limit}] [format "%s: read clock %.3f ns, branch %.3f ns, capture flops to SRAM skew %.3f ns (limit %.1f), %d capture flops" \
    $label $sram_time $latest [expr {$latest - $earliest}] $sram_skew_limit [llength $flops]]

  # Read and input path slack at this corner
  set slacks {}
  foreach {kind delay pins} [list \
      read_setup max [get_pins $name/${port}_DOUT*] \
      read_hold min [get_pins $name/${port}_DOUT*] \
      input_setup max [get_pins $name/*] \
      input_hold min [get_pins $name/*]] {
    if {[string match read_* $kind]} {
      set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
    }
    if {![llength $paths]} {
      check 0 "$label: no $kind path found"
      continue
    }
    lappend slacks [format "%s %.3f" $kind [get_property [lindex $paths 0] slack]]
  }
  puts "SRAM $label: slack ns [join $slacks {, }]"
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}

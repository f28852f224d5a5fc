# Clock trees and post-tree repair

set flow_dir [file dirname [file normalize [info script]]]
set constraints_dir [file normalize $flow_dir/../constraints]
set build $::env(FLOW_BUILD)
source $flow_dir/settings.tcl

# Slow and fast corners
# views.tcl reads the slow views for every corner, so this stage reads both corners itself.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

read_db $build/place.odb
set block [ord::get_db_block]
set cells_placed [llength [$block getInsts]]
source $platform_dir/setRC.tcl
read_sdc $constraints_dir/hpd_common.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers -clock $signal_layers

# Test-mode nets
# Repair skips nets held by case analysis, which left scan_en on one buffer with over 5,000 loads.
# Its slew still reaches the OCC mux output through the held input and put 4 ns on the clk_sys
# root, so the mode nets are repaired here before the func constraints hold them.
estimate_parasitics -placement
repair_design
detailed_placement
read_sdc $constraints_dir/hpd_func.sdc

# Clock mux outputs
# Each clock mux ends in an inv_1 that drives the wire to its tree's root buffer. At the slow corner
# the inverter and that buffer took 0.85 ns on clk_sys, and 0.44 ns with the inverter at size 4.
set inverter [[ord::get_db] findMaster sg13g2_inv_4]
foreach mux {u_occ_sys.u_mux u_occ_adc.u_mux u_mux_reg} {
  [$block findInst $mux.u_out_inv] swapMaster $inverter
}

# SRAM clock pins
# The tree builder puts SRAMs on a macro tree of their own. Each clock pin leaves the clock net
# here and joins the leaf net of its nearest flop once the tree is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || $net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {![$load isInputSignal] || ![string match sg13g2_*df* [[$flop getMaster] getName]]} {
        continue
      }
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $load
        set best $distance
      }
    }
    if {$nearest eq ""} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no flop on its clock net [$net getName]"
    }
    lappend sram_pins $iterm $nearest
    $iterm disconnect
  }
}
puts "SRAM clock pins off the tree: [expr {[llength $sram_pins] / 2}]"

# Clock trees
# The kit's fanout limit of 8 also binds clock buffers. Leaf clusters hold at most 7 sinks within
# 60 um, which leaves room on a leaf net for an SRAM clock pin.
# Buffers every 200 um on the long runs, as budgeted for the clk_sys branch to the south SRAMs.
# A buf_16 at each root takes the OCC output into the first level.
# Delay buffers for macro latency are turned off. The latency balancer still puts a chain of them
# ahead of each OCC's own control flops (23 on clk_sys), which this option does not prevent.
# No non-default rule, since repair_timing after the tree can stop on it with ODB-0445.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 7 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -delay_buffer_derate 0 \
  -apply_ndr none

# SRAM clock pins onto the register tree
foreach {iterm flop_pin} $sram_pins {
  set leaf [$flop_pin getNet]
  $iterm connect $leaf
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName] with [[$flop_pin getInst] getName]"
}

# Constraints with the built tree
set ::clock_tree_built 1
read_sdc $constraints_dir/hpd_func.sdc

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Setup and hold at both corners
# Setup repair keeps to sizing and buffer removal, as in placement, because new rebuffer cells
# are moved far by the legalization that follows.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap"
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# Slack per clock and corner
proc group_slack {group delay corner} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
  set worst ""
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total [llength $paths]]
}

estimate_parasitics -placement
set summary [open $build/reports/cts_timing.rpt w]
puts $summary "Clock-tree timing, mode func, parasitics from placement, 5% derates"
puts $summary "cells: $cells_placed placed, [llength [$block getInsts]] after the tree and repair"
puts $summary ""
puts $summary [format "%-16s %-6s %-6s %10s %10s %9s" group corner check worst_ns total_ns endpoints]
foreach corner {slow fast} {
  foreach group [sta::path_group_names] {
    foreach delay {max min} {
      lassign [group_slack $group $delay $corner] worst total count
      if {$count == 0} {
        continue
      }
      puts $summary [format "%-16s %-6s %-6s %10.3f %10.3f %9d" $group $corner \
        [expr {$delay eq "max" ? "setup" : "hold"}] $worst $total $count]
    }
  }
}
close $summary

write_db $build/cts.odb

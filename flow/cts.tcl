# Clock trees and post-tree repair

set flow_dir [file dirname [file normalize [info script]]]
set constraints_dir [file normalize $flow_dir/../constraints]
set build $::env(FLOW_BUILD)
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
source $flow_dir/slack_report.tcl

read_db $build/place.odb
set block [ord::get_db_block]
set cells_placed [llength [$block getInsts]]
source $platform_dir/setRC.tcl
set_wire_rc -signal -resistance [lindex $wire_rc_signal 0] -capacitance [lindex $wire_rc_signal 1]
set_wire_rc -clock -resistance [lindex $wire_rc_clock 0] -capacitance [lindex $wire_rc_clock 1]
source $flow_dir/rebuffer_chains.tcl
source $flow_dir/legalize_report.tcl
source $flow_dir/occ_clock_chains.tcl
read_sdc $constraints_dir/hpd_common.sdc
read_sdc $constraints_dir/hpd_func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers -clock $signal_layers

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
# ahead of each OCC's own control flops (23 on clk_sys), which this option does not prevent, so
# the chains are taken out below.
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

remove_controller_chains

# SRAM clock pins onto the register tree
foreach {iterm flop_pin} $sram_pins {
  set leaf [$flop_pin getNet]
  $iterm connect $leaf
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName] with [[$flop_pin getInst] getName]"
}

# Clock nets over the kit's fanout limit of 8
# The tree builder drove 32 level-5 buffers of clk_reg from its root buffer. Such a net's loads,
# taken in order along x, go in groups of at most 8 to a buf_16 of their own at the group's centre.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * [llength $loads] / $groups}] \
      [expr {($group + 1) * [llength $loads] / $groups - 1}]]
    set split_net [odb::dbNet_create $block "[$net getName]_split$group"]
    $split_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $clock_buffer "[$net getName]_split_buffer$group"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $split_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  puts "[$net getName]: [llength $loads] loads split over $groups buffers"
}
global_connect

# Constraints with the built tree
set ::clock_tree_built 1
read_sdc $constraints_dir/hpd_func.sdc

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Setup and hold at both corners
# Buffer removal is left out, since it took out the buffers that placement puts on long crossings
# between the bands, which then missed by 0.9 to 1.7 ns once extracted.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -sequence "sizeup,swap,buffer"
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -skip_last_gasp -sequence "sizeup,swap"
}
repair_timing -hold -hold_margin 0.05
legalize_with_report $build/reports/cts_legalize.rpt
check_placement -verbose

# Slack per clock and corner
estimate_parasitics -placement
write_slack_report $build/reports/cts_timing.rpt \
  "Clock-tree timing, mode func, parasitics from placement, 5% derates" \
  "$cells_placed placed, [llength [$block getInsts]] after the tree and repair"

write_db $build/cts.odb

# Folders and kit views of the hand-off scripts

set root [file normalize [file dirname [info script]]/../..]
set from $root/build/flow
if {[info exists ::env(HANDOFF_FROM)]} {
  set from [file normalize $::env(HANDOFF_FROM)]
}
set out $root/build/handoff
if {[info exists ::env(HANDOFF_OUT)]} {
  set out [file normalize $::env(HANDOFF_OUT)]
}
file mkdir $out

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# Corner name, standard cell view and SRAM view. The kit has no SRAM view at -40 C,
# so the fast corner takes the one at -55 C, as the flow does.
set corner_views {
  slow {slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Liberty of one corner only, for sessions that must see no other
proc read_corner_liberty {corner} {
  global corner_views platform_dir sram_dir sram_masters
  if {![dict exists $corner_views $corner]} {
    error "corner $corner is neither slow nor fast"
  }
  lassign [dict get $corner_views $corner] name stdcell_view sram_view
  read_liberty $platform_dir/lib/$stdcell_view.lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_view.lib
  }
}

proc corner_name {corner} {
  global corner_views
  return [lindex [dict get $corner_views $corner] 0]
}

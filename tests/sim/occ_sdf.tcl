# Routed block delays at one corner, written as SDF for the clock controller simulation

set corner $::env(OCC_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set constraints_dir [file normalize [file dirname [info script]]/../../constraints]

# One corner per session, so every delay comes from that corner's Liberty
switch $corner {
  slow {
    set cell_suffix slow_1p08V_125C
    set sram_suffix slow_1p08V_125C
  }
  fast {
    set cell_suffix fast_1p32V_m40C
    set sram_suffix fast_1p32V_m55C
  }
  default {
    error "unknown corner $corner"
  }
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}

read_db $::env(OCC_DATABASE)

# Port drive and load from the shared constraints. The clocks are propagated,
# because with ideal clocks every flop's clock pin would see a zero slew.
read_sdc $constraints_dir/hpd_common.sdc
set_propagated_clock [all_clocks]

read_spef $::env(OCC_SPEF)

# Drivers left without parasitics, for the script to hold against the controller cells
report_parasitic_annotation -report_unannotated > $::env(OCC_UNANNOTATED)

write_sdf -no_timestamp -digits 4 $::env(OCC_SDF)

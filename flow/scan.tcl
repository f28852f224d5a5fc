# Scan replacement

set flow_dir [file dirname [file normalize [info script]]]
set build $::env(FLOW_BUILD)
source $flow_dir/views.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]

# Flops kept out of the chains: OCC control, clock muxes and reset synchronizers
# Flops are the kit's *df* cells, so clock gates and latches stay out of this count.
set kept_patterns {u_occ_sys.* u_occ_adc.* u_mux_reg.* u_rst_sys.* u_rst_adc.* u_rst_reg.*}

proc is_kept {name} {
  global kept_patterns
  foreach pattern $kept_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set kept {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*df* [[$inst getMaster] getName]] && [is_kept [$inst getName]]} {
    lappend kept $inst
  }
}
foreach inst $kept {
  $inst setDoNotTouch 1
}

# This stage runs before the power grid, because scan_replace crashes once the grid exists.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
foreach inst $kept {
  $inst setDoNotTouch 0
}

# Every flop is now a scan flop except the kept ones
set scan_count 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_*df* [$master getName]]} {
    continue
  }
  set is_scan [string match sg13g2_sdf* [$master getName]]
  if {$is_scan} {
    incr scan_count
  }
  if {$is_scan == [is_kept [$inst getName]]} {
    lappend plain "[$inst getName] [$master getName]"
  }
}
if {[llength $plain]} {
  error "scan replacement missed or overreached on [llength $plain] flops, first: [lindex $plain 0]"
}

# Scan enable reaches every scan flop now, so shift-mode case analysis holds before the chains are stitched
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $scan_enable
  }
}

set report [open $build/reports/scan.rpt w]
puts $report "scan flops    $scan_count"
puts $report "kept flops    [llength $kept]"
foreach inst $kept {
  puts $report "kept [$inst getName]"
}
close $report

write_db $build/scan.odb

# Verilog netlists of the final layout: one for simulation and timing, one with supplies for LVS

set handoff_dir [file dirname [file normalize [info script]]]
source $handoff_dir/common.tcl
read_db $from/final.odb
set block [ord::get_db_block]

# Cells with supply pins only (fill) are physical only
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "physical only: [lsort $physical]"

proc write_with_header {file_name header args} {
  write_verilog {*}$args $file_name.tmp
  set input [open $file_name.tmp]
  set output [open $file_name w]
  puts $output "// $header"
  fcopy $input $output
  close $input
  close $output
  file delete $file_name.tmp
}
write_with_header $out/hpd.v \
  "Generated from the final database by flow/handoff/netlist.tcl (make handoff), without physical-only cells" \
  -remove_cells $physical
write_with_header $out/hpd_lvs.v \
  "Generated from the final database by flow/handoff/netlist.tcl (make handoff), every cell with its supplies" \
  -include_pwr_gnd

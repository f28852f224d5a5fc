# Input transitions that the driving cell of the constraints gives at each input, for the timing model of one corner

set handoff_dir [file dirname [file normalize [info script]]]
source $handoff_dir/common.tcl
set corner $::env(HANDOFF_CORNER)
read_corner_liberty $corner
read_db $from/final.odb
read_spef $from/final_$corner.spef
read_sdc $out/hpd_func.sdc
report_checks -path_delay min_max -group_path_count 1 > /dev/null

file mkdir $out/work
set channel [open $out/work/hpd_[corner_name $corner]_slews.sdc w]
foreach port [all_inputs] {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      set slew [get_property $port slew_${side}_$edge]
      puts $channel [format "set_input_transition -%s -%s %.5f \[get_ports {%s}\]" $edge $side $slew $name]
    }
  }
}
close $channel

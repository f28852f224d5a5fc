# Port timing model of function mode at one corner (HANDOFF_CORNER)

set handoff_dir [file dirname [file normalize [info script]]]
source $handoff_dir/common.tcl
set corner $::env(HANDOFF_CORNER)
set name hpd_[corner_name $corner]

# Only this corner is loaded. With both, the model takes its clock-to-output from the
# worst path of either corner, so the fast model would carry the slow figures.
read_corner_liberty $corner
read_db $from/final.odb
read_spef $from/final_$corner.spef

# The model counts a clock port's driving cell into every arc, and the chip's own driver
# takes its place, so the constraints are read without set_driving_cell. The transitions
# that the driving cell gives at each input (port_slews.tcl) stand in for it, because
# the model's checks and clock-to-output keep no dependence on the input transition.
file mkdir $out/work
set channel [open $out/hpd_func.sdc]
set constraints [read $channel]
close $channel
set channel [open $out/work/${name}_model.sdc w]
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $channel $line
  }
}
close $channel
read_sdc $out/work/${name}_model.sdc
read_sdc $out/work/${name}_slews.sdc

write_timing_model -library_name $name -cell_name hpd $out/work/${name}_raw.lib

# Header, footprint area and supply pins
set channel [open $out/work/${name}_raw.lib]
set model [read $channel]
close $channel
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
if {![regsub {(\n\s+area : )[0-9.]+} $model "\\1$area" model]} {
  error "no cell area in the written model"
}
if {![regexp {\n  nom_voltage\s*: ([0-9.]+);\n} $model line voltage]} {
  error "no nominal voltage in the written model"
}
set model [string map [list $line "$line  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"] $model]
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pg "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
  if {![regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $model $pg model]} {
    error "no $supply pin in the written model"
  }
}

# Earliest clock-to-output
# The model keeps one clock-to-output arc per edge, from the latest path, so the spread
# to the earliest path goes into the header for the chip's hold checks.
unset_timing_derate
proc port_arrival {port edge side} {
  set path_end [find_timing_paths -${edge}_to $port -path_delay $side]
  if {[llength $path_end] == 0} {
    return ""
  }
  return [get_property [lindex [get_property $path_end points] end] arrival]
}
set spread 0.0
set spread_port ""
foreach port [all_outputs] {
  foreach edge {rise fall} {
    set late [port_arrival $port $edge max]
    set early [port_arrival $port $edge min]
    if {$late ne "" && $early ne "" && $late - $early > $spread} {
      set spread [expr {$late - $early}]
      set spread_port [get_full_name $port]
    }
  }
}

set channel [open $out/$name.lib w]
puts $channel "/* Generated from the final database, its $corner parasitics and hpd_func.sdc by flow/handoff/liberty.tcl (make handoff) */"
puts $channel "/* Function mode only. Clock-to-output arcs follow the latest path to each output, and the earliest"
puts $channel "   arrives up to [format %.3f $spread] ns sooner ($spread_port), which hold checks at the chip must allow for. */"
puts -nonewline $channel $model
close $channel

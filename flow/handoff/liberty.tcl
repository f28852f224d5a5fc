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

# The model is written with the driving cell of the constraints at every input, so that each
# arc holds the driver's delay into the pin's own net as the flat layout has it. A slew at the
# pin stands in for the driver only while the pin net is short. On a long one (clk_sys and
# rst_sys_n in run 09) the ideal source adds the net's whole wire delay and slew degradation.
# The chip adds its own driver's delay into the model's lumped pin capacitance, so that delay
# of the driving cell is taken out of the arcs below.
file mkdir $out/work
read_sdc $out/hpd_func.sdc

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

# Driver delay into the lumped load of each input
set_delay_calculator lumped_cap
report_checks -path_delay min_max -group_path_count 1 > /dev/null
set drive_delays [dict create]
foreach input [all_inputs] {
  set port [get_full_name $input]
  set port_pin [sta::get_port_pin $input]
  set load ""
  foreach pin [get_pins -of_objects [get_nets $port]] {
    if {[get_property $pin direction] eq "input"} {
      set load $pin
      break
    }
  }
  if {$load eq ""} {
    error "input $port drives no cell"
  }
  # Inputs held by case analysis or never timed have no arrival, and no arcs either
  foreach side {max min} {
    foreach edge {rise fall} {
      set from [get_property $port_pin arrival_${side}_$edge]
      set to [get_property $load arrival_${side}_$edge]
      if {[string is double -strict $from] && [string is double -strict $to] && abs($from) < 1e6 && abs($to) < 1e6} {
        dict set drive_delays $port $edge $side [expr {$to - $from}]
      }
    }
  }
}

# Shift of every delay and constraint table. Arcs from a clock come earlier by its driver's
# delay, and a setup check grows (a hold check shrinks) by the clock's less the data's.
proc drive_delay {port edge side} {
  global drive_delays
  set edge [string map {rising rise falling fall} $edge]
  if {![dict exists $drive_delays $port $edge $side]} {
    error "no $side $edge driver delay at $port"
  }
  return [dict get $drive_delays $port $edge $side]
}
set lines {}
set pin ""
set related ""
set type ""
set table ""
foreach line [split $model \n] {
  if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing\(\) \{} $line]} {
    set related $pin
    set type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\([^)]*\) \{} $line -> table]} {
  } elseif {$type ne "" && $table in {cell_rise cell_fall rise_constraint fall_constraint}
            && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values]} {
    set data_edge [lindex [split $table _] [expr {$table in {cell_rise cell_fall} ? 1 : 0}]]
    switch -regexp -matchvar match -- $type {
      {^(rising|falling)_edge$} {
        set shift [expr {-[drive_delay $related [lindex $match 1] max]}]
      }
      {^setup_(rising|falling)$} {
        set shift [expr {[drive_delay $related [lindex $match 1] max] - [drive_delay $pin $data_edge max]}]
      }
      {^hold_(rising|falling)$} {
        set shift [expr {[drive_delay $pin $data_edge min] - [drive_delay $related [lindex $match 1] min]}]
      }
      {^(max|min)_clock_tree_path$} {
        set shift [expr {-[drive_delay $pin $data_edge [lindex $match 1]]}]
      }
      default {
        error "timing type $type from $related to $pin is not handled"
      }
    }
    set shifted {}
    foreach value [split $values ,] {
      lappend shifted [format %.5f [expr {$value + $shift}]]
    }
    set line "${indent}values(\"[join $shifted ,]\");"
  }
  lappend lines $line
}
set model [join $lines \n]

set channel [open $out/$name.lib w]
puts $channel "/* Generated from the final database, its $corner parasitics and hpd_func.sdc by flow/handoff/liberty.tcl (make handoff) */"
puts $channel "/* Function mode only. Clock-to-output arcs follow the latest path to each output, and the earliest"
puts $channel "   arrives up to [format %.3f $spread] ns sooner ($spread_port), which hold checks at the chip must allow for. */"
puts -nonewline $channel $model
close $channel

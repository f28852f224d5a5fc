# Clock controller cone and its share of the routed SDF, renamed for Icarus
# usage: tclsh occ_sdf_cone.tcl MODELS CONE UNANNOTATED NETLIST_OUT SDF_OUT SDF [SDF ...]

proc fail {message} {
  puts stderr "occ_sdf_cone: $message"
  exit 1
}

proc read_lines {path} {
  if {[catch {open $path r} channel]} {
    fail "cannot read $path"
  }
  set text [read $channel]
  close $channel
  return [split $text \n]
}

proc plain_name {name} {
  return [regsub -all {[^A-Za-z0-9_]} $name _]
}

proc unescape {name} {
  return [regsub -all {\\(.)} $name {\1}]
}

if {[llength $argv] < 6} {
  fail "usage: occ_sdf_cone.tcl MODELS CONE UNANNOTATED NETLIST_OUT SDF_OUT SDF \[SDF ...\]"
}
lassign $argv model_file cone_file unannotated_file netlist_out sdf_out
set sdf_files [lrange $argv 5 end]
set probes {u_occ_sys.u_mux.u_out_inv u_occ_adc.u_mux.u_out_inv}

# Output pins of every kit cell
set outputs [dict create]
set module ""
foreach line [read_lines $model_file] {
  if {[regexp {^module\s+(\w+)} $line -> module]} {
    dict set outputs $module {}
  } elseif {[regexp {^\s*output\s+([^;]+);} $line -> names]} {
    foreach name [split $names ,] {
      dict lappend outputs $module [string trim $name]
    }
  }
}

# Cone netlist, instances renamed. Icarus splits an SDF instance path at every
# dot, escaped or not, so it cannot find the flat netlist's instances
# (u_occ_sys.u_mux.u_out_inv). We turn every non-word character of an instance
# name into an underscore, here and in the SDF. The shared testbench reads each
# controller at its output inverter's flat name, so a probe module of that name
# hangs on the inverter's output net.
set cell_type [dict create]
set new_name [dict create]
set taken [dict create]
set input_pins [dict create]
set probe_net [dict create]
set netlist {}
set instance ""
set top ""
foreach line [read_lines $cone_file] {
  regexp {^module\s+(\w+)} $line -> top
  if {[regexp {^  (sg13g2_\w+) (\\\S+ |\S+) \($} $line -> type raw]} {
    set instance [string trim $raw]
    if {[string index $instance 0] eq "\\"} {
      set instance [string range $instance 1 end]
    }
    if {![dict exists $outputs $type]} {
      fail "no kit model for $type ($instance)"
    }
    set plain [plain_name $instance]
    if {[dict exists $taken $plain]} {
      fail "renaming $instance gives $plain twice"
    }
    dict set taken $plain 1
    dict set new_name $instance $plain
    dict set cell_type $instance $type
    lappend netlist "  $type $plain ("
    continue
  }
  if {$instance ne "" && [regexp {^    \.(\w+)\((.*)\),?$} $line -> pin net]} {
    if {$pin ni [dict get $outputs [dict get $cell_type $instance]]} {
      dict set input_pins $instance/$pin 0
    } elseif {$instance in $probes} {
      dict set probe_net $instance $net
    }
  }
  if {[regexp {^  \);} $line]} {
    set instance ""
  }
  if {$line eq "endmodule"} {
    if {[dict size $probe_net] < [llength $probes]} {
      fail "output inverters not found in $cone_file"
    }
    lappend netlist "  // testbench probes at the output inverters' flat names"
    foreach probe $probes {
      lappend netlist "  occ_output_probe \\$probe  (.Y([dict get $probe_net $probe]));"
    }
  }
  lappend netlist $line
}
if {[dict size $cell_type] == 0} {
  fail "no cells in $cone_file"
}
set channel [open $netlist_out w]
puts $channel "`timescale 1ns/1ps"
puts $channel [join $netlist \n]
puts $channel "module occ_output_probe (input Y);"
puts $channel "endmodule"
close $channel

# Every driver in the cone must carry extracted parasitics
set lines [read_lines $unannotated_file]
if {![regexp {^Found \d+ unannotated drivers} [lindex $lines 0]]} {
  fail "no parasitic annotation report in $unannotated_file"
}
foreach line $lines {
  if {[regexp {^\s+(\S+)/(\w+)$} $line -> instance pin]} {
    if {[dict exists $cell_type [unescape $instance]]} {
      fail "$instance/$pin has no extracted parasitics"
    }
  }
}

# SDF entries of the cone cells: unconditional IOPATHs and the wires into cone pins.
# Icarus ignores COND, and the timing checks are not simulated, so both are left out.
set channel [open $sdf_out w]
set iopath_count [dict create]
set kept_iopaths 0
set kept_wires 0
set conditional 0
foreach sdf_file $sdf_files {
  set first_file [expr {$sdf_file eq [lindex $sdf_files 0]}]
  set depth 0
  set in_header 1
  set skip_depth -1
  set skip_next 0
  set number 0
  set file_entries 0
  foreach line [read_lines $sdf_file] {
    incr number
    set where "$sdf_file:$number"
    set trimmed [string trim $line]
    if {$trimmed eq "" || [string match //* $trimmed]} {
      continue
    }
    set before $depth
    incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]

    if {$skip_depth >= 0} {
      if {$depth <= $skip_depth} {
        set skip_depth -1
      }
      continue
    }
    if {$skip_next} {
      if {![regexp {^\(IOPATH } $trimmed]} {
        fail "$where: no IOPATH after COND"
      }
      set skip_next 0
      continue
    }

    if {$in_header} {
      if {$trimmed eq "(CELL"} {
        set in_header 0
      } else {
        if {[regexp {^\(TIMESCALE\s+(\S+)\)$} $trimmed -> scale] && $scale ne "1ns"} {
          fail "$where: timescale $scale, not 1ns"
        }
        if {[regexp {^\(DIVIDER\s+(\S+)\)$} $trimmed -> divider] && $divider ne "/"} {
          fail "$where: divider $divider, not /"
        }
        if {$first_file} {
          puts $channel $line
        }
        continue
      }
    }

    switch -regexp -matchvar match -- $trimmed {
      {^\(CELL$} {
        set celltype ""
        set instance ""
        set body {}
      }
      {^\(CELLTYPE "(\S+)"\)$} {
        set celltype [lindex $match 1]
      }
      {^\(INSTANCE\)$} {
        set instance ""
      }
      {^\(INSTANCE (\S+)\)$} {
        set instance [unescape [lindex $match 1]]
        if {!$first_file && ![dict exists $cell_type $instance]} {
          fail "$where: $instance is not in the cone"
        }
        if {[dict exists $cell_type $instance] && [dict get $cell_type $instance] ne $celltype} {
          fail "$where: $instance is a [dict get $cell_type $instance] in the netlist, a $celltype in the SDF"
        }
      }
      {^\((DELAY|ABSOLUTE)$} {
      }
      {^\(TIMINGCHECK$} {
        set skip_depth $before
      }
      {^\(COND } {
        if {$instance ne "" && [dict exists $cell_type $instance]} {
          incr conditional
        }
        set skip_next 1
      }
      {^\(IOPATH } {
        if {$instance ne "" && [dict exists $cell_type $instance]} {
          lappend body "    $trimmed"
          if {$first_file} {
            dict incr iopath_count $instance
          }
          incr kept_iopaths
          incr file_entries
        }
      }
      {^\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.+)\)$} {
        lassign $match -> source load values
        if {$instance ne ""} {
          fail "$where: INTERCONNECT inside cell $instance"
        }
        if {![regexp {^(.+)/(\w+)$} $load -> load_cell load_pin]} {
          continue
        }
        set load_cell [unescape $load_cell]
        if {![dict exists $cell_type $load_cell]} {
          continue
        }
        if {[regexp {^(.+)/(\w+)$} $source -> source_cell source_pin]} {
          set source_cell [unescape $source_cell]
          if {![dict exists $cell_type $source_cell]} {
            fail "$where: $load_cell/$load_pin is driven from $source_cell, which is not in the cone"
          }
          set source [dict get $new_name $source_cell]/$source_pin
        }
        if {![dict exists $input_pins $load_cell/$load_pin]} {
          fail "$where: $load_cell/$load_pin is no input pin of the cone"
        }
        if {$first_file} {
          dict incr input_pins $load_cell/$load_pin
        }
        lappend body "    (INTERCONNECT $source [dict get $new_name $load_cell]/$load_pin $values)"
        incr kept_wires
        incr file_entries
      }
      {^\)$} {
        if {$depth == 1 && [llength $body] > 0} {
          puts $channel " (CELL"
          if {$instance eq ""} {
            puts $channel "  (CELLTYPE \"$top\")"
            puts $channel "  (INSTANCE)"
          } else {
            puts $channel "  (CELLTYPE \"$celltype\")"
            puts $channel "  (INSTANCE [dict get $new_name $instance])"
          }
          puts $channel "  (DELAY"
          puts $channel "   (ABSOLUTE"
          puts $channel [join $body \n]
          puts $channel "   )"
          puts $channel "  )"
          puts $channel " )"
          set body {}
        }
      }
      default {
        fail "$where: unparsed line: $trimmed"
      }
    }
  }
  if {$depth != 0} {
    fail "$sdf_file: unbalanced parentheses"
  }
  if {$file_entries == 0} {
    fail "$sdf_file: no delay for the cone"
  }
}
puts $channel ")"
close $channel

# Every cone cell with inputs has its delays, every cone input its wire
dict for {pin count} $input_pins {
  if {$count != 1} {
    fail "$pin has $count wire delays in [lindex $sdf_files 0]"
  }
  regexp {^(.+)/\w+$} $pin -> instance
  if {![dict exists $iopath_count $instance]} {
    fail "$instance ([dict get $cell_type $instance]) has no cell delay in the SDF"
  }
}

puts "cone: [dict size $cell_type] cells, [dict size $input_pins] input pins;\
  SDF: $kept_iopaths IOPATHs, $kept_wires INTERCONNECTs, $conditional conditional IOPATHs left out"
